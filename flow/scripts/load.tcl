# Session setup shared by the flow's OpenROAD stages

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set build_dir $::env(FLOW_BUILD)
set design $::env(DESIGN_NAME)
file mkdir [file join $build_dir reports]

# Routing layers of each level: the partition M1 to M5, the top M1 to M7
set top_routing_layer [dict get {fec_port M5 fec_top M7} $design]

# Clock nets that drive no register (the router's non-leaf clock nets) take
# the two top layers of each level. At the top they include the core_clk
# trunk, which on M4 took some 32 ps of wire delay for every 135 um stage at
# SS in run clean-7.
set clock_routing_layers [dict get {fec_port M4-M5 fec_top M6-M7} $design]

# The kit's clock gates pass a rising edge only "when" ENA or SE, so with
# scan_en held high OpenSTA passes none and leaves every gated register of
# shift mode untimed, while sign-off times them. With FLOW_OPEN_GATES set, a
# session reads run-time copies of the sequential libraries without that
# condition, in the build folder.
proc open_gate_copy {lib} {
  set copy [file join $::build_dir liberty [file tail $lib]]
  if {![file exists $copy]} {
    file mkdir [file dirname $copy]
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {!$count} { error "no clock gate condition found in $lib" }
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
  }
  return $copy
}

# Liberty of a corner (SS, TT or FF) in the flavors that synthesis used.
# The standard cells come first, so that ps and fF are the session's units.
# With a corner name the views go to that corner of a multi-corner session.
proc read_libraries {corner {sta_corner ""}} {
  global platform_dir
  set corner_args [expr {$sta_corner eq "" ? {} : [list -corner $sta_corner]}]
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]] {
        if {$group eq "SEQ" && [info exists ::env(FLOW_OPEN_GATES)]} { set lib [open_gate_copy $lib] }
        read_liberty {*}$corner_args $lib
      }
    }
  }
  foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty {*}$corner_args [file join $platform_dir lib NLDM $macro.lib]
  }
  # The top sees each partition through its timing model of the corner
  if {$::design eq "fec_top"} {
    set view [file join $::env(PORT_VIEWS) fec_port_[dict get {SS slow TT typical FF fast} $corner].lib]
    if {![file exists $view] && $corner eq "SS"} {
      set view [file join $::env(PORT_VIEWS) fec_port_slow.lib]
    }
    read_liberty {*}$corner_args $view
  }
}

# Placement works at SS alone. From the clock tree on, the session holds SS
# for setup and FF for hold, so that repair sees both.
proc load_stage {odb {corners SS}} {
  global platform_dir
  source [file join $platform_dir liberty_suppressions.tcl]
  if {[llength $corners] == 1} {
    read_libraries [lindex $corners 0]
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      read_libraries $corner $corner
    }
  }
  read_db $odb
  read_sdc $::env(FLOW_SDC)
  source [file join $platform_dir setRC.tcl]

  # Repair keeps to the cells that synthesis may use. DFFHQx4 has no scan
  # twin, and the scan flops and clock gates are placed on purpose.
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}]
}
