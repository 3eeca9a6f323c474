# Extracted parasitics of a routed database, written in a session of its own

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set build_dir $::env(FLOW_BUILD)
read_db [file join $build_dir $::env(EXTRACT_FROM).odb]

# Cut resistances
# The technology LEF gives the cuts none, so they are set to the platform's
# estimates (setRC.tcl) before extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir $::env(EXTRACT_FROM).spef]
