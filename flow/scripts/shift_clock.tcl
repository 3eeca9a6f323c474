# Shift-mode cfg clock of the top, after its clock tree

source [file join [file dirname [info script]] load.tcl]
load_stage [file join $build_dir 5_1_cts.odb]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]

# In scan mode each root mux takes scan_clk from its capture gate beside the
# scan_clk pin. The cfg flops then see their edge some 500 ps before the
# core flops, which wait for the trunk, and every cfg to core path misses
# hold by about as much in shift mode. The cfg gate's output gets a chain of
# BUFx4 (about 26 ps each at SS) that brings the cfg flops to the core flops
# at SS, as the functional mode has them. The chain cannot be taken from the
# core register tree, as the functional cfg clock is, because that tree lies
# behind the core gate and stays still in a cfg capture. The chain keeps
# less of its delay at FF than the trunk does, so there the cfg flops still
# lead. At global route of the first trial, the cfg to core paths missed
# shift hold by 34.1 ps at SS and 117.3 ps at FF with the chain (80.7 and
# 144.3 ps with a chain aimed 50 ps early, 486.0 and 387.0 ps without one).

# Capture gates by their select
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL"} continue
  foreach bterm [$enable getBTerms] {
    set selects {{scan_in[0]} core {scan_in[1]} cfg {scan_in[2]} rx}
    if {[dict exists $selects [$bterm getName]]} { dict set gates [dict get $selects [$bterm getName]] $inst }
  }
}
if {[dict size $gates] != 3} {
  error "shift clock: found the capture gates of [dict keys $gates], not of core, cfg and rx"
}

# Register clock pins below a net, through buffers, muxes and clock gates
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(SDF|DFF|DLL)} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks "[$inst getName]/CLK" }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival ne ""} { lappend values $arrival }
  }
  if {![llength $values]} { error "shift clock: no sink of [llength $pins] has a clock" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set cfg_gate [dict get $gates cfg]
set cfg_net [[$cfg_gate findITerm GCLK] getNet]
set core_sinks [clock_sinks [[[dict get $gates core] findITerm GCLK] getNet]]
set cfg_sinks [clock_sinks $cfg_net]
set core_mean [mean_arrival $core_sinks]
set cfg_mean [mean_arrival $cfg_sinks]
puts [format "shift clock: %d core flops at %.1f ps, %d cfg flops at %.1f ps" \
  [llength $core_sinks] $core_mean [llength $cfg_sinks] $cfg_mean]

# Chain beside the gate, between it and the cfg mux
set stages [expr {int(($core_mean - $cfg_mean) / 26.0 + 0.5)}]
set loads [lmap iterm [$cfg_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [$cfg_gate getLocation] gate_x gate_y
set net $cfg_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] cfg_shift_delay_$stage]
  set delayed [odb::dbNet_create $block cfg_shift_delay_net_$stage]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation $gate_x [expr {$gate_y - 270 * (1 + $stage % 4)}]
  $buffer setPlacementStatus PLACED
  set net $delayed
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "shift clock: %d BUFx4 after the cfg gate, cfg flops now at %.1f ps against %.1f ps" \
  $stages [mean_arrival $cfg_sinks] [mean_arrival $core_sinks]]

write_db [file join $build_dir 5_2_cts.odb]
