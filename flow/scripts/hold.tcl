# Hold repair of the top after its clock tree, with FF alone loaded

source [file join [file dirname [info script]] load.tcl]
load_stage [file join $build_dir 5_1_cts.odb] {FF}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup at SS is not seen here; the global route stage repairs setup at SS
# afterwards. Every rx input needs about 50 ps at FF before its partition's
# pin, which takes more buffers than the default limit allows.
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 40} message]} {
  puts "hold: repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
write_db [file join $build_dir 5_cts.odb]

set report [file join $build_dir reports 5_hold_timing.rpt]
report_worst_slack -min > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_design_area >> $report
report_worst_slack -min
report_design_area
