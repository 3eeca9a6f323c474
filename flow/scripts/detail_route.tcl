# Detailed route of either level, then antennas

source [file join [file dirname [info script]] load.tcl]
load_stage [file join $build_dir 6_grt.odb] {SS FF}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
set report_dir [file join $build_dir reports]

detailed_route -output_drc [file join $report_dir 7_route_drc.rpt] -verbose 1

# Antennas left after routing
# Each round of diodes costs another detailed route, so two rounds at most
for {set round 0} {$round < 2} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas -iterations 1
  detailed_route -output_drc [file join $report_dir 7_route_drc.rpt] -verbose 1
}
check_antennas -report_file [file join $report_dir 7_antennas.rpt]

write_db [file join $build_dir 7_route.odb]
