# fec_port floorplan: outline, macros, rows and pins

source [file join [file dirname [info script]] load.tcl]
load_stage [file join $build_dir results 1_synth.odb]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Synthesis buffers
# ABC adds buffers for its own load model, and timing-driven placement
# strips most of them again (2% of the area on the first run), which left
# the outline that much too large. They go before the area is measured. Only
# unnamed buffers are taken, because remove_buffers with no names strips
# every buffer, and the kit buffers that the RTL instantiates must stay.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {[string match _* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers]} {
  remove_buffers {*}$synthesis_buffers
}

# Synthesized area
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
    incr flop_count
  }
}

# Outline
# Utilization is standard cells and taps over the rows, and the rows stop at
# every macro and its keep-out, so the rows are sized first. The synthesized
# area grows by the scan flops (summed exactly above) and then by 8%, which
# puts the routed cells at the specification's 56%: in run clean-9 the cells
# grew 8.6% from the scan netlist to the final database (repair in
# placement, the tree and its trim, the rx inputs' hold delay, hold buffers
# and the ECO rounds), and an allowance of 10% left them at 54.98%.
set utilization 0.56
set growth 0.08
set final_area [expr {($cell_area + $scan_growth) * (1.0 + $growth)}]

# Keep-outs on the macro sides that face no pins, none on the pin edge
set halo 1.08
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  # FIFO macros sit in corners (one free side), buffer macros on an edge (two)
  set free_sides [expr {[$master getName] eq "fakeregfile_32x46" ? 1 : 2}]
  set macro_area [expr {$macro_area + $width * ($height + $free_sides * $halo)}]
}

# Eight partitions stand in one row under the top strip, so each is tall,
# 2.5 times as high as wide, which brings the top's die near 3:1. The width is a multiple of eight sites, the
# height an even number of rows. Every row gets an end cap at each end and a
# tap every 25 um, each 0.108 x 0.27 um, so their share of the rows follows
# from the width (0.66% at 95 um).
set aspect 2.5
set tap_area [expr {0.108 * $row_height}]
set core_width [expr {sqrt(($final_area / $utilization + $macro_area) / $aspect)}]
set tap_share [expr {(2 + $core_width / 25.0) * $tap_area / ($core_width * $row_height)}]
set row_area [expr {$final_area / ($utilization - $tap_share)}]
set core_area [expr {$row_area + $macro_area}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / 0.432) * 0.432}]
set core_height [expr {ceil($core_area / $core_width / 0.54) * 0.54}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "outline: cells %.1f um2 at synthesis, %d flops, scan +%.1f um2, expected %.1f um2" \
  $cell_area $flop_count $scan_growth $final_area]
puts [format "outline: taps %.2f%% of the rows" [expr {100 * $tap_share}]]
puts [format "outline: rows %.1f um2, macros and keep-outs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $row_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# Macros
# Pins are on the left edge in N. A macro on the west side is flipped (FN)
# so that its pins face east, toward the logic; one on the east side stays N.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]

# The macros' pins are on M4, and a pin off the M4 track grid leaves the
# router patching its access, which stalled detailed routing at some 2,000
# violations with 420 such pins. Each macro moves down to put its pins on
# the tracks.
set m4_tracks [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step

proc place_macro_at {inst side y} {
  global core_x0 core_x1 site track_origin track_step
  set width [[$inst getMaster] getWidth]
  if {$side eq "west"} {
    $inst setOrient MY
    set x $core_x0
  } else {
    $inst setOrient R0
    set x [expr {$core_x0 + (($core_x1 - $width - $core_x0) / $site) * $site}]
  }
  $inst setLocation $x $y
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step}]
    $inst setLocation $x [expr {$y - $offset}]
    break
  }
  $inst setPlacementStatus FIRM
}

proc macros_of {master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# FIFO macros in the south corners, rx logic between them
set fifo_macros [macros_of fakeregfile_32x46]
place_macro_at [lindex $fifo_macros 0] west $core_y0
place_macro_at [lindex $fifo_macros 1] east $core_y0

# Codeword buffer macros on the west and east edges at mid-height
set buffer_macros [macros_of fakeregfile_128x64]
set buffer_height [[[lindex $buffer_macros 0] getMaster] getHeight]
set buffer_y [expr {$core_y0 + (($core_y1 - $core_y0 - $buffer_height) / 2 / $row) * $row}]
place_macro_at [lindex $buffer_macros 0] west $buffer_y
place_macro_at [lindex $buffer_macros 1] east $buffer_y

if {[llength $macros] != 4 || [llength $fifo_macros] != 2 || [llength $buffer_macros] != 2} {
  error "expected two fakeregfile_32x46 and two fakeregfile_128x64, found [llength $macros] macros"
}

# Rows
# Each row is cut where a macro and its keep-out stand. The keep-out covers
# the sides without pins, so rows run right up to every pin edge.
set keep_out [expr {round($halo * $dbu)}]
set keep_out_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {$x0 == $core_x0 ? $x0 : $x0 - $keep_out}]
  } else {
    set x1 [expr {$x1 == $core_x1 ? $x1 : $x1 + $keep_out}]
  }
  set y0 [expr {[$box yMin] == $core_y0 ? $core_y0 : [$box yMin] - $keep_out}]
  set y1 [expr {[$box yMax] + $keep_out}]
  lappend keep_out_boxes [list $x0 $y0 $x1 $y1]
}

# A segment shorter than this gets no tap of its own
set shortest_row [expr {round(5.4 * $dbu)}]
foreach old_row [$block getRows] {
  set box [$old_row getBBox]
  set row_y0 [$box yMin]
  set row_y1 [$box yMax]
  set cuts {}
  foreach keep $keep_out_boxes {
    lassign $keep x0 y0 x1 y1
    if {$y0 < $row_y1 && $y1 > $row_y0} { lappend cuts [list $x0 $x1] }
  }
  if {![llength $cuts]} continue
  set row_name [$old_row getName]
  set row_site [$old_row getSite]
  set orient [$old_row getOrient]
  set start [$box xMin]
  set end [$box xMax]
  odb::dbRow_destroy $old_row
  set pieces {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    lappend pieces [list $start [expr {min($x0, $end)}]]
    set start [expr {max($start, $x1)}]
  }
  lappend pieces [list $start $end]
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    # Snap the start up to the site grid of the core
    set x0 [expr {$core_x0 + (($x0 - $core_x0 + $site - 1) / $site) * $site}]
    set sites [expr {($x1 - $x0) / $site}]
    if {$sites * $site < $shortest_row} continue
    odb::dbRow_create $block ${row_name}_$index $row_site $x0 $row_y0 $orient HORIZONTAL $sites $site
    incr index
  }
}

# Room for hold buffers in front of each pin edge. SRAM inputs need about
# five buffers each, some 25 um2 a macro. A soft blockage keeps global
# placement out of a 2.16 um strip, and legalization and repair may still
# fill it.
set strip [expr {round(2.16 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {$x0 + $strip}]
  } else {
    set x1 [$box xMin]
    set x0 [expr {$x1 - $strip}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

# Constant nets, one tie cell per load as the rest of the flow expects
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L

# Pins
# Receive ports on the south edge between the FIFO macros, in bit order.
# Everything else on the north edge, facing the port's elastic store.
set fifo_width [expr {double([[[lindex $fifo_macros 0] getMaster] getWidth]) / $dbu}]
set south_start [expr {$margin + $fifo_width + 4.32}]
set south_end [expr {$margin + $core_width - $fifo_width - 4.32}]
set rx_pins {rx_clk rx_rst_n rx_valid rx_cw_start}
for {set bit 0} {$bit < 80} {incr bit} { lappend rx_pins "rx_data\[$bit\]" }
set_io_pin_constraint -group -order -pin_names $rx_pins -region bottom:$south_start-$south_end

set north_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match rx_* $name] && ![string match {out_data*} $name]} { lappend north_pins $name }
}
set out_pins {}
for {set bit 0} {$bit < 64} {incr bit} { lappend out_pins "out_data\[$bit\]" }
set_io_pin_constraint -group -order -pin_names $out_pins -region top:*
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 4.32

write_db [file join $build_dir 2_floorplan.odb]
report_design_area
