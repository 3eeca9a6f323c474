# fec_port views for the top, one corner a session: Liberty timing model,
# and in the SS session the abstract LEF, extracted parasitics and netlist

source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
source [file join $platform_dir liberty_suppressions.tcl]
read_libraries $corner
read_db [file join $build_dir final.odb]
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# OpenRCX has one rule set for the kit, so every corner reads the same SPEF
set spef [file join $build_dir fec_port.spef]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir fec_port.lef]
  write_verilog [file join $build_dir fec_port.v]
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
} else {
  read_spef $spef
}

write_timing_model -library_name fec_port_$role -cell_name fec_port [file join $build_dir fec_port_$role.lib]
report_checks -path_delay min_max -format end -endpoint_count 3 > [file join $build_dir reports views_$role.rpt]
