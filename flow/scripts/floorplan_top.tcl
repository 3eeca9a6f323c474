# fec_top floorplan: partitions along the south edge, the top strip on the north

source [file join [file dirname [info script]] load.tcl]
load_stage [file join $build_dir results 1_synth.odb]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Partitions and memories, found by their masters
set partitions {}
set memories {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    fec_port { lappend partitions $inst }
    fakeregfile_128x64 { lappend memories $inst }
    default {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
if {[llength $partitions] != 8 || [llength $memories] != 8} {
  error "expected eight fec_port and eight fakeregfile_128x64, found [llength $partitions] and [llength $memories]"
}
proc by_name {insts} {
  set named [lmap inst $insts {list [$inst getName] $inst}]
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}
set partitions [by_name $partitions]
set memories [by_name $memories]

# Outline
# Eight partition columns with 8 um channels (the limit is 10) and a margin
# of 4.32 um under them for the top's wires to the rx pins. The top strip
# holds the top's own cells at the partitions' 56% after the same 15% of
# growth, less what the channels hold, and at least one memory with its
# keep-outs.
set port_master [[lindex $partitions 0] getMaster]
set port_width [microns [$port_master getWidth]]
set port_height [microns [$port_master getHeight]]
set memory_master [[lindex $memories 0] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set channel 8.0
set south 4.32
set margin 2.16
# Partition origins step by a multiple of 0.432 um, which lies on both the
# site grid and the 48 nm track grid, so the channel comes out a little over
# 8 um.
set port_step [expr {ceil(($port_width + $channel) / 0.432) * 0.432}]
set core_width [expr {ceil((7 * $port_step + $port_width) / 0.432) * 0.432}]
set row_area [expr {$cell_area * 1.15 / 0.56}]
set channel_area [expr {7 * ($port_step - $port_width) * $port_height}]
set strip [expr {max(($row_area - $channel_area) / $core_width, $memory_height + 2 * 2.16)}]
set core_height [expr {ceil(($south + $port_height + $strip) / 0.54) * 0.54}]
puts [format "outline: top cells %.1f um2, rows %.1f um2, strip %.2f um, core %.3f x %.3f um" \
  $cell_area $row_area $strip $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]
set m4_tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step

# Partitions
# One row along the south edge in port order, each on the site and row grid
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
# Every partition's origin lies on the M4 and M5 track grid (48 nm) as well
# as on the site grid, so that its pins meet the top's tracks.
set pitch [expr {round($port_step * $dbu)}]
set port_y [expr {[$core yMin] + (round($south * $dbu) / $row) * $row}]
set column 0
foreach inst $partitions {
  $inst setOrient R0
  $inst setLocation [expr {[$core xMin] + $column * $pitch}] $port_y
  $inst setPlacementStatus FIRM
  incr column
}

# Elastic stores
# One per column, on the north edge left of the column's centre, flipped so
# that the pins face the centre, where the counters and lane registers sit.
set memory_y [expr {[$core yMax] - (([$memory_master getHeight] + $row - 1) / $row) * $row}]
set column 0
foreach inst $memories {
  set centre [expr {[$core xMin] + $column * $pitch + [$port_master getWidth] / 2}]
  set x [expr {[$core xMin] + (($centre - [$memory_master getWidth] - [$core xMin]) / $site) * $site}]
  $inst setOrient MY
  $inst setLocation $x $memory_y
  # Pins onto the M4 tracks, as in the partition
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set offset [expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step}]
    $inst setLocation $x [expr {$memory_y - $offset}]
    break
  }
  $inst setPlacementStatus FIRM
  incr column
}

# Rows stop 1.08 um short of every block, which leaves 5.8 um of rows in
# each channel between partitions
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L

# Pins
# rx ports under their partition, lanes above their column, the rest west
set die [$block getDieArea]
for {set port 0} {$port < 8} {incr port} {
  set left [expr {[microns [$core xMin]] + $port * [microns $pitch]}]
  set right [expr {$left + $port_width}]
  set rx_pins [list "rx_clk\[$port\]" "rx_rst_n\[$port\]" "rx_valid\[$port\]" "rx_cw_start\[$port\]"]
  for {set bit [expr {80 * $port}]} {$bit < 80 * $port + 80} {incr bit} {
    lappend rx_pins "rx_data\[$bit\]"
  }
  set_io_pin_constraint -group -order -pin_names $rx_pins -region bottom:$left-$right
  set lane_pins [list "lane_valid\[$port\]" "lane_ready\[$port\]"]
  for {set bit [expr {64 * $port}]} {$bit < 64 * $port + 64} {incr bit} {
    lappend lane_pins "lane_data\[$bit\]"
  }
  set_io_pin_constraint -group -order -pin_names $lane_pins -region top:$left-$right
}
set west_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match rx_* $name] && ![string match lane_* $name]} { lappend west_pins $name }
}
# West pins stay on the top strip, clear of partition 0, so that the clock
# mux placed beside core_clk lands on the strip's rows
set strip_bottom [expr {[microns $port_y] + $port_height + 1.08}]
set strip_top [expr {[microns [$core yMax]] - 1.08}]
set_io_pin_constraint -pin_names $west_pins -region left:$strip_bottom-$strip_top
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.192 -corner_avoidance 2.16

# Capture clock gates
# The two gates on scan_clk stand on the row nearest its pin, 8 to 11 um
# in, clear of the row's end cap and first taps and of the core_clk mux
# that placement puts 4 um in. Every scan clock leaves from them.
set scan_pin_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_pin_y [expr {([$scan_pin_box yMin] + [$scan_pin_box yMax]) / 2}]
set gate_row ""
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] > [$core xMin] + 2000} continue
  set distance [expr {abs([$row_box yMin] - $scan_pin_y)}]
  if {$gate_row eq "" || $distance < $gate_distance} {
    set gate_row $row
    set gate_distance $distance
  }
}
set gate_x [expr {[[$gate_row getBBox] xMin] + 8000}]
set gates 0
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set spacing [$gate_row getSpacing]
  $gate setLocation [expr {($gate_x / $spacing) * $spacing}] [[$gate_row getBBox] yMin]
  $gate setOrient [$gate_row getOrient]
  $gate setPlacementStatus FIRM
  incr gate_x 3000
  incr gates
}
if {$gates != 2} {
  error "found $gates clock gates on scan_clk, not 2"
}

write_db [file join $build_dir 2_floorplan.odb]
report_design_area
