# Placement of either level: taps, scan flops, global placement, first timing

source [file join [file dirname [info script]] load.tcl]
load_stage [file join $build_dir 3_pdn.odb]
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers

set db [ord::get_db]
set block [ord::get_db_block]

# Taps
# Rows already stop at the macros and their keep-outs, so tapcell must not
# cut them again.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

# Scan flops
# ORFS scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the SDFH of
# the same drive under the same name. Both give QN = !D while SE is low, so
# no inversion is needed. DFFHQx4 has Q and no scan twin; synthesis leaves
# it out, and finding one here is an error. The reset synchronizer flops
# (DFFASRHQN) have no scan twin either and stay off the chains.
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQx* $master_name] || [string match DFFLQx* $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  set connections {}
  foreach pin {D CLK QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  lappend scan_flops $scan_flop
}
puts "scan: [llength $scan_flops] flops swapped to SDFH"
global_connect

# Clock root of the top
# The mux that selects scan_clk for core_clk stands beside the core_clk pin
# and stays there, so that no placement stretches the clock's way in. Left
# free, it landed 300 ps of buffered wire away from the pin.
if {$design eq "fec_top"} {
  set root_net [[[$block findInst u_port0] findITerm core_clk] getNet]
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set core_box [$block getCoreArea]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set mux [$iterm getInst]
    # On the row nearest the pin, 4 um in from the row's start
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] > [$core_box xMin] + 2000} continue
      set distance [expr {abs([$row_box yMin] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    set row_box [$best getBBox]
    $mux setLocation [expr {[$row_box xMin] + (4000 / [$best getSpacing]) * [$best getSpacing]}] [$row_box yMin]
    $mux setOrient [$best getOrient]
    $mux setPlacementStatus FIRM
    puts "place: clock mux [$mux getName] fixed beside the core_clk pin"
  }
}

# Global placement
# SI stays open here, so that the chains do not pull the flops together.
# Timing-driven placement keeps the buffers it adds, so scan_en is kept from
# it until its own tree is built below.
set_dont_touch [get_nets [$scan_en_net getName]]
global_placement -density 0.62 -timing_driven -pad_left 1 -pad_right 1
write_db [file join $build_dir 4_1_global_place.odb]

# Scan chains
# Stitched by location once the flops have their places. The chain list
# is the reference for the scan shift simulation.
source [file join [file dirname [info script]] scan_stitch.tcl]
set chain_file [open [file join $build_dir scan_chains.txt] w]
lassign [expr {$design eq "fec_port" ? [stitch_partition $chain_file] : [stitch_top $chain_file]}] stitched latches
close $chain_file
puts "scan: $stitched of [llength $scan_flops] scan flops on chains, $latches lockup latches"
if {$stitched != [llength $scan_flops]} {
  error "scan: [expr {[llength $scan_flops] - $stitched}] scan flops are on no chain"
}
global_connect

# Scan enable tree
# Left to repair_design, the enable becomes a chain of buffers some 2 ns
# long. Instead each 10.8 um square of loads gets a buffer at their centre,
# and each 43.2 um square of those buffers one more, fed from the port.
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc buffer_groups {net loads square master prefix} {
  global block
  set groups {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [expr {$x / $square}]_[expr {$y / $square}] $iterm
  }
  set buffers {}
  dict for {key iterms} $groups {
    set buffer [odb::dbInst_create $block $master ${prefix}_$key]
    set group_net [odb::dbNet_create $block ${prefix}_net_$key]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm Y] connect $group_net
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[centre [lmap iterm $iterms {$iterm getInst}]]
    $buffer setPlacementStatus PLACED
    lappend buffers [$buffer findITerm A]
  }
  return $buffers
}

unset_dont_touch [get_nets [$scan_en_net getName]]
set scan_en_loads {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { lappend scan_en_loads $iterm }
}
set leaves [buffer_groups $scan_en_net $scan_en_loads [expr {round(10.8 * $dbu)}] \
  [$db findMaster BUFx4f_ASAP7_75t_L] scan_en_leaf]
set branches [buffer_groups $scan_en_net $leaves [expr {round(43.2 * $dbu)}] \
  [$db findMaster BUFx8_ASAP7_75t_L] scan_en_branch]
puts "scan: scan_en reaches [llength $scan_en_loads] pins through [llength $leaves] leaf and [llength $branches] branch buffers"
global_connect

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db [file join $build_dir 4_place.odb]

# Timing at SS
# Ideal clocks before the tree, scan flops, clock gates, derates and
# uncertainty in.
estimate_parasitics -placement
set report [file join $build_dir reports 4_place_timing.rpt]
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose >> $report
report_design_area >> $report
report_tns
report_wns
report_design_area
