# ECO on the routed database of either level: port buffers, slew at every
# corner and the last hold misses, then the changed nets routed again

source [file join [file dirname [info script]] load.tcl]
load_stage [file join $build_dir 7_route.odb] {SS TT FF}
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]

# Wires from the global route's guides. Extraction would drop the
# router's patches from the database, and detailed routing then met 1.4
# million violations, so the routed database is extracted only once written.
estimate_parasitics -global_routing
report_worst_slack -min > [file join $report_dir 7_eco_before.rpt]
report_check_types -max_slew -violators >> [file join $report_dir 7_eco_before.rpt]

# What the layout holds now, to find the nets that change
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}

global_route -start_incremental

# Port buffers
# An input that reaches a gate or flop directly, or an output driven by one,
# lets the neighbour's wire load that cell. Each such port gets a BUFx4
# beside its pin.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getSigType] eq "CLOCK"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|INV|TIE)} [$master getName]]} continue
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} { set logic 1 }
  }
  if {!$logic} continue
  # Clock ports stay as the tree left them
  if {[dict exists $clock_ports [$bterm getName]]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$port_buffers]
  set inner [odb::dbNet_create $block port_buffer_net_$port_buffers]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
  puts "eco: port [$bterm getName] buffered"
}
global_connect
estimate_parasitics -placement

# Slew at every corner, then hold with a little to spare
repair_design
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Nets whose pins changed or whose cells moved lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $port_buffers port buffers, [dict size $changed] nets to route again"

global_route -end_incremental -congestion_report_file [file join $report_dir 7_eco_congestion.rpt]
detailed_route -output_drc [file join $report_dir 7_eco_drc.rpt] -verbose 1
check_antennas -report_file [file join $report_dir 7_eco_antennas.rpt]
write_db [file join $build_dir 7_eco.odb]

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set report [file join $report_dir 7_eco_after.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_check_types -max_slew -violators >> $report
