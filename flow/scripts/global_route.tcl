# Global route of either level, repair on its parasitics, antennas

source [file join [file dirname [info script]] load.tcl]
load_stage [file join $build_dir 5_cts.odb] {SS FF}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
if {$design eq "fec_top"} {
  set_wire_rc -clock -layer M6
} else {
  set_wire_rc -clock -layer M5
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Capacity
# M2 carries most pin access at this density, so it keeps more in reserve
# than the layers above.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3-$top_routing_layer 0.25

set report_dir [file join $build_dir reports]
global_route -congestion_iterations 60 \
  -congestion_report_file [file join $report_dir 6_congestion.rpt] -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
# The top's hold is left to the ECO's FF session, for the reason given in
# cts.tcl
if {$design ne "fec_top"} {
  if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 20} message]} {
    puts "global route: hold repair stopped: $message"
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 6_congestion_repair.rpt]

# Antennas
# Diodes now, so that detailed routing starts with them in place
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

write_db [file join $build_dir 6_grt.odb]

# Timing at SS and FF
estimate_parasitics -global_routing
set report [file join $report_dir 6_grt_timing.rpt]
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_clock_skew >> $report
report_design_area >> $report
report_tns
report_wns
report_worst_slack -min
report_design_area
