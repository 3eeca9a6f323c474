# Fill of either level and the routed views: database, DEF and netlists

source [file join [file dirname [info script]] load.tcl]
# From the ECO stage, or straight from routing where FINAL_FROM says so
set from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "7_eco"}]
load_stage [file join $build_dir $from.odb]

# A net that carries a port's name without reaching the port would stand
# in the netlist as that port, with a second driver. Such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$bterm getNet] eq $net} continue
  $net rename port_net_$renamed
  incr renamed
  puts "final: net [$bterm getName] renamed port_net_[expr {$renamed - 1}]"
}

# Fill in both flavors, since a gap may sit between cells of either
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]
write_verilog -include_pwr_gnd [file join $build_dir final_power.v]
