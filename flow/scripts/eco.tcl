# ECO on the routed database of either level: port buffers, slew at every
# corner and the last hold misses, then the changed nets routed again

source [file join [file dirname [info script]] load.tcl]
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_route"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
set eco_corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : "SS TT FF"}]
load_stage [file join $build_dir $eco_from.odb] $eco_corners
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]

# Parasitics
# The first round estimates wires from the global route's guides. Extraction
# would drop the router's patches from the database, and detailed routing
# then met 1.4 million violations, so a later round reads the SPEF that a
# session of its own extracted from the round before.
proc read_extracted {} {
  global build_dir eco_corners
  if {[llength $eco_corners] == 1} {
    read_spef [file join $build_dir $::env(ECO_SPEF)]
  } else {
    foreach corner $eco_corners {
      read_spef -corner $corner [file join $build_dir $::env(ECO_SPEF)]
    }
  }
}
if {[info exists ::env(ECO_SPEF)]} {
  read_extracted
  # Port budgets count from the register nearest the mean arrival, which
  # the constraints pick as they are read. Read before the parasitics, they
  # picked another register than sign-off does, and a shift-mode scan input
  # read +14.3 ps of hold where sign-off read -12.2 ps.
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -global_routing
}
report_worst_slack -min > [file join $report_dir ${eco_to}_before.rpt]
report_check_types -max_slew -violators >> [file join $report_dir ${eco_to}_before.rpt]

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

# Clock leaf drivers
# repair_design leaves clock nets alone. A leaf driver whose register clock
# pins are over ECO_CLOCK_SLEW (ps, at the session's one corner) takes the
# next drive strength, up to BUFx12f. The wires stay as extracted.
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set larger {
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    set drivers {}
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
      if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} continue
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
      }
    }
    if {[dict size $drivers] == 0} break
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![dict exists $larger $master]} {
        puts "eco: clock driver $name ($master) has no larger size"
        continue
      }
      replace_cell $name [dict get $larger $master]
      puts "eco: clock driver $name $master to [dict get $larger $master]"
    }
  }
}

# Port buffers
# An input that reaches a gate, flop or partition pin directly, or an output
# driven by one, lets the neighbour's wire load that cell. Each such port gets
# a BUFx4 beside its pin.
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
    if {[regexp {^(BUF|INV|TIE)} [$master getName]]} continue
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
    # The port keeps its net, so that no other net carries its name
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
  puts "eco: port [$bterm getName] buffered"
}
global_connect

# Shift-mode cfg clock
# In scan mode the cfg clock mux passed the core capture gate's output
# straight from beside the scan_clk pin, so the cfg flops saw their edge
# 530 ps before the core flops, which the core register tree delays. Its
# scan input is taken instead from the register tree (which carries the
# same gated scan_clk in scan mode) at the arrival that the mux output has
# in the functional mode, so the logic is unchanged.
if {[info exists ::env(ECO_SHIFT_CLOCK)] && $::env(ECO_SHIFT_CLOCK)} {
  source [file join [file dirname [info script]] clock_tap.tcl]
  set dbu [$block getDbUnitsPerMicron]
  proc reaches_port {net port} {
    for {set depth 0} {$depth < 16} {incr depth} {
      foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} { return 0 }
      set master [[$driver getMaster] getName]
      if {[string match BUF* $master]} {
        set net [[$driver findITerm A] getNet]
      } elseif {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } else {
        return 0
      }
    }
    return 0
  }
  set register_roots {}
  foreach inst [$block getInsts] {
    if {[regexp {^core_(column|partition)_root} [$inst getName]]} {
      lappend register_roots [[[$inst findITerm Y] getNet] getName]
    }
  }
  set mux [[[[$block findInst clkbuf_0_cfg_root] findITerm A] getNet] getITerms]
  set mux [lindex [lmap iterm $mux {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  set mux_pin ""
  foreach input [$mux getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    foreach iterm [[$input getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach gate_input [[$iterm getInst] getITerms] {
        if {[$gate_input isInputSignal] && [$gate_input getNet] ne "NULL" && [reaches_port [$gate_input getNet] scan_clk]} {
          set mux_pin $input
          set gate [$iterm getInst]
          set scan_term [[$gate_input getMTerm] getName]
        }
      }
    }
  }
  if {![llength $register_roots] || $mux_pin eq ""} { error "eco: the cfg clock mux or the register roots were not found" }
  set wanted [expr {[get_property [get_pins [$mux getName]/Y] arrival_max_rise] - 50.0}]
  lassign [$mux getLocation] mux_x mux_y
  lassign [register_tap $mux_x $mux_y 150 $wanted] tap tap_arrival
  if {$tap eq ""} { error "eco: no register tree net near the cfg clock mux below $wanted ps" }
  # BUFx4, about 26 ps each at SS, make up what the tap lacks
  set delays [expr {int(($wanted - $tap_arrival) / 26.0 + 0.5)}]
  for {set index 0} {$index < $delays} {incr index} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] cfg_scan_clock_delay_$index]
    set delayed [odb::dbNet_create $block cfg_scan_clock_delay_net_$index]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    set tap $delayed
  }
  # Synthesis shares the scan_clk gate of the two clock muxes, so the cfg
  # mux gets a copy of its own
  set copy [odb::dbInst_create $block [$gate getMaster] cfg_scan_clock_gate]
  foreach iterm [$gate getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$iterm isOutputSignal]} continue
    [$copy findITerm $name] connect [expr {$name eq $scan_term ? $tap : [$iterm getNet]}]
  }
  set copy_net [odb::dbNet_create $block cfg_scan_clock]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
  }
  $mux_pin disconnect
  $mux_pin connect $copy_net
  $copy setLocation $mux_x $mux_y
  $copy setPlacementStatus PLACED
  global_connect
  puts [format "eco: cfg clock mux %s fed from a tap at %.1f ps and %d BUFx4, wanted %.1f ps" \
    [$mux getName] $tap_arrival $delays $wanted]
}

if {![info exists ::env(ECO_SPEF)]} { estimate_parasitics -placement }

# Slew at every corner, then hold with a little to spare. The top repairs
# hold only in a session with FF alone (ECO_HOLD), because with several
# corners its generated clocks take their SS latency at FF.
# At the top, scan_mode reaches every column's reset synchronizer across
# the die. Under its case analysis it is a constant, which repair_design
# leaves alone, so its net kept a slew of 2.1 ns until the case analysis was
# lifted for the repair. scan_clk is held the same way, and its port
# buffer's net to the clock mux gates kept 408 ps.
# At the top, new nets have no extracted parasitics and read as ideal, so
# slew is repaired there on placement estimates, and the extracted
# parasitics are read again for hold.
# A later round adds no net ahead of the repair and keeps the extracted
# parasitics, with a margin (ECO_DESIGN_MARGIN, percent) for the new route.
# repair_design cannot buffer a net that has only extracted parasitics. It
# found a port buffer's 724 um net at 99.9% of its load limit and left it
# as it was (no estimate, wire load models). ECO_DESIGN_ESTIMATE names the
# estimate to repair on, and the extracted parasitics are read again after
# it. The global route's estimate fails on nets that the router patched
# (RSZ-0074), so the top uses placement estimates. These read that net
# under 90% of its limit, so load takes a margin of its own (ECO_CAP_MARGIN).
# Estimates also read a 113-pin select net of an elastic store under its
# slew limit, which reached 358 ps at FF after the last route, so the drivers
# are sized on the extracted parasitics first.
set new_nets [expr {$port_buffers > 0 || ([info exists ::env(ECO_SHIFT_CLOCK)] && $::env(ECO_SHIFT_CLOCK))}]
set design_margin [expr {[info exists ::env(ECO_DESIGN_MARGIN)] ? $::env(ECO_DESIGN_MARGIN) : 0}]
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
  if {$design eq "fec_top"} {
    unset_case_analysis [get_ports {scan_mode scan_clk}]
  }
  set design_estimate [expr {[info exists ::env(ECO_DESIGN_ESTIMATE)] ? $::env(ECO_DESIGN_ESTIMATE) : ""}]
  if {$design_estimate ne "" && !$new_nets} {
    repair_design -slew_margin $design_margin -cap_margin $design_margin
  }
  if {$new_nets && $design eq "fec_top"} { set design_estimate placement }
  if {$design_estimate ne ""} { estimate_parasitics -$design_estimate }
  set cap_margin [expr {[info exists ::env(ECO_CAP_MARGIN)] ? $::env(ECO_CAP_MARGIN) : $design_margin}]
  repair_design -slew_margin $design_margin -cap_margin $cap_margin
  if {$design eq "fec_top"} {
    set_case_analysis 0 [get_ports {scan_mode scan_clk}]
  }
  if {$design_estimate ne "" && [info exists ::env(ECO_SPEF)]} { read_extracted }
}
if {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD)} {
  set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
  # The partitions' timing models carry no derate on their own clock tree,
  # some 330 ps, and flat timing found the top's paths into them up to
  # 13.5 ps short of hold at FF where the models passed. Their core_clk pins
  # take 20 ps of hold uncertainty more than the clock's 10.
  if {$design eq "fec_top"} {
    set_clock_uncertainty -hold 30 [get_pins u_port*/core_clk]
  }
  repair_timing -hold -hold_margin $hold_margin
}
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

global_route -end_incremental -congestion_report_file [file join $report_dir ${eco_to}_congestion.rpt]

# The router stopped on a pin of an untouched net that a new neighbour had
# left without an access point (DRT-1231), which ends the session, at the top
# and in the partition's first round on the frozen RTL. There every net loses
# its wires and is routed again from the guides (ECO_REROUTE_ALL).
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "eco: every net routed again ($rerouted)"
}
# A round that ECO_DETAIL turns off ends with the global route, for a
# following round to route in detail
if {![info exists ::env(ECO_DETAIL)] || $::env(ECO_DETAIL)} {
  detailed_route -output_drc [file join $report_dir ${eco_to}_drc.rpt] -verbose 1
  check_antennas -report_file [file join $report_dir ${eco_to}_antennas.rpt]
}
write_db [file join $build_dir $eco_to.odb]
if {[info exists ::env(ECO_DETAIL)] && !$::env(ECO_DETAIL)} { exit }

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set report [file join $report_dir ${eco_to}_after.rpt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_check_types -max_slew -violators >> $report
