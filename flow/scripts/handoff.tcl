# Procedures shared by the hand-off scripts and their read-back check

source [file join [file dirname [file dirname [file normalize [info script]]]] checks session.tcl]

set corner_roles {SS slow TT typical FF fast}
set session_start [clock seconds]

# A step's end, with the session's time so far
proc step {script message} {
  puts "$script: $message, [expr {[clock seconds] - $::session_start}] s"
}

# Kit libraries of a corner, the SRAMs' typical views and any extra model
# OpenSTA disables the clock gate's unconditioned rising arc from CLK to
# GCLK whenever one of its conditioned falling arcs is enabled. With SE high
# in shift mode no rising edge then leaves an open clock gate, and every
# flop behind one is unclocked. The sequential libraries are therefore read
# without the clock gates' enable condition, as the sign-off command reads
# them.
# OpenSTA also takes GCLK as constant 0 whenever ENA is held at 0, and never
# looks at SE. The top's shift mode holds rx_valid low, which closes the rx
# FIFO's input gate in every partition, so the first flops of the chains
# there lost scan_clk although SE keeps the gate open. ENA is therefore read
# without its clock_gate_enable_pin attribute, and only a clock held at 0
# stops a gate. load_level refuses a gate with ENA and SE both held at 0.
proc read_corner_libraries {corner extra} {
  global platform_dir
  if {[info commands suppress_message] ne ""} {
    source [file join $platform_dir liberty_suppressions.tcl]
  } else {
    suppress_msg 1212
  }
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob -nocomplain [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
      if {![llength $files]} {
        error "no $group $flavor Liberty for corner $corner"
      }
      foreach lib $files {
        if {$group ne "SEQ"} {
          read_liberty $lib
          continue
        }
        set in [open $lib r]
        if {[file extension $lib] eq ".gz"} {
          zlib push gunzip $in
        }
        set text [read $in]
        close $in
        set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
        if {!$removed} {
          error "no clock gate condition found in $lib"
        }
        set removed [regsub -all {\n\s*clock_gate_enable_pin : true;} $text "" text]
        if {!$removed} {
          error "no clock gate enable pin found in $lib"
        }
        file mkdir [setting HANDOFF_WORK]
        set out [file tempfile copy [file join [setting HANDOFF_WORK] [file tail $lib]]]
        puts -nonewline $out $text
        close $out
        read_liberty $copy
        file delete $copy
      }
    }
  }
  foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty [input_file [file join $platform_dir lib NLDM $macro.lib]]
  }
  foreach lib $extra {
    read_liberty [input_file $lib]
  }
}

# Comment lines that open every view
proc view_header {prefix title notes} {
  set lines [list $title "Run [setting HANDOFF_RUN], commit [setting HANDOFF_COMMIT]."]
  foreach note $notes {
    lappend lines $note
  }
  return [join [lmap line $lines {string trimright "$prefix$line"}] \n]
}

# A tool's output under its header. The output is copied whole, since the
# SPEF files run to a few hundred MB.
proc write_view {output target header {keep 0}} {
  set in [open $output r]
  set out [open [output_file $target] w]
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  puts -nonewline $out "$header\n"
  fcopy $in $out
  close $in
  close $out
  if {!$keep} {
    file delete $output
  }
}

# Timing sessions
# The models are written, and read back, from the hand-off views alone: the
# level's netlist (and the partition's, for the top), the mode's SDC and the
# corner's SPEF, in sta.
proc level_views {level} {
  return [setting [dict get {fec_port HANDOFF_PORT_VIEWS fec_top HANDOFF_TOP_VIEWS} $level]]
}

proc read_level_netlists {level} {
  read_verilog [input_file [file join [level_views $level] $level.v]]
  if {$level eq "fec_top"} {
    read_verilog [input_file [file join [level_views fec_port] fec_port.v]]
  }
  link_design $level
}

# Mode constraints
# Port drivers, port delays and derates are left out. write_timing_model
# sets its own arrivals at the inputs and puts derates aside, but counts a
# driving cell into every arc, and the check must time the model as it was
# written. Generated clocks are noted for the clocks that follow.
proc read_mode_constraints {sdc} {
  set ::generated_clocks {}
  set skipped {set_driving_cell set_input_delay set_output_delay set_timing_derate}
  foreach command $skipped {
    rename $command skipped_$command
    proc $command {args} {}
  }
  rename create_generated_clock noted_create_generated_clock
  proc create_generated_clock {args} {
    dict set ::generated_clocks [lindex $args [lsearch -exact $args -name]+1] $args
    noted_create_generated_clock {*}$args
  }
  set failed [catch {read_sdc [input_file $sdc]} message]
  foreach command $skipped {
    rename $command {}
    rename skipped_$command $command
  }
  rename create_generated_clock {}
  rename noted_create_generated_clock create_generated_clock
  if {$failed} {
    error $message
  }
}

# A clock on several ports becomes one clock a port, so that every arc of
# the model names the port that carries it. The partition's shift mode puts
# scan_clk on scan_clk and core_clk.
proc split_port_clocks {} {
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] < 2} continue
    set name [get_name $clock]
    set period [sta::time_sta_ui [$clock period]]
    set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
    # The clock keeps its name on the port of that name
    set ports [lsort [lmap source $sources {get_full_name $source}]]
    set first [expr {[lsearch -exact $ports $name] >= 0 ? $name : [lindex $ports 0]}]
    create_clock -name $name -period $period -waveform $waveform [get_ports $first]
    foreach port $ports {
      if {$port ne $first} {
        create_clock -name ${name}_$port -period $period -waveform $waveform [get_ports $port]
      }
    }
  }
  set_propagated_clock [all_clocks]
}

# The port whose pin an arc of the model relates to, and the port clock's
# edge for each edge of the clock. A clock generated inside the block, or
# forwarded out of an output port, relates to the port of the clock that
# it is generated from, through any chain of generated clocks. That is only
# right where each of its edges falls on an edge of that port's clock, as
# the cfg_clk divider's edges fall on rising edges of core_clk.
proc root_clock {clock} {
  set name [get_name $clock]
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  if {[llength $sources] && [llength [get_ports -quiet $sources -filter "direction == input"]] == [llength $sources]} {
    return $clock
  }
  if {![dict exists $::generated_clocks $name]} {
    error "clock $name is defined inside the block, and is not a generated clock"
  }
  set arguments [dict get $::generated_clocks $name]
  set index [lsearch -exact $arguments -master_clock]
  if {$index >= 0} {
    return [root_clock [lindex $arguments $index+1]]
  }
  set source [get_full_name [lindex $arguments [lsearch -exact $arguments -source]+1]]
  foreach other [all_clocks] {
    if {[get_full_name [get_property $other sources]] eq $source} {
      return [root_clock $other]
    }
  }
  error "generated clock $name has no clock at its source $source"
}

proc clock_ports {} {
  # Generated clocks get their waveforms in the first search
  sta::worst_slack_cmd max
  set ports {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set root [root_clock $clock]
    set period [$root period]
    lassign [$root waveform] rise fall
    set edges {}
    foreach transition {rise fall} time [$clock waveform] {
      foreach {edge at} [list rise $rise fall $fall] {
        set cycles [expr {($time - $at) / $period}]
        if {abs($cycles - round($cycles)) < 1e-6} {
          dict set edges $transition $edge
          break
        }
      }
      if {![dict exists $edges $transition]} {
        error "clock $name has a $transition edge off every edge of [get_name $root]"
      }
    }
    dict set ports $name [list [get_full_name [lindex [get_property $root sources] 0]] $edges]
  }
  return $ports
}

# Partition constraints that the top's SDC leaves to the partition, so that
# the flat netlist is timed as each partition was
proc add_partition_exceptions {mode} {
  if {$mode eq "func"} {
    set core_period [get_property [get_clocks core_clk] period]
    foreach clock [get_clocks -quiet rx_clk_*] {
      set_max_delay -ignore_clock_latency -from $clock -to [get_clocks core_clk] $core_period
      set_false_path -hold -from $clock -to [get_clocks core_clk]
      set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $clock $core_period
      set_false_path -hold -from [get_clocks core_clk] -to $clock
    }
  } else {
    set_false_path -hold -to [get_pins -hierarchical {*_sync.stage*/D}]
  }
}

# SPEF of the corner, a copy of the partition's under each instance. Every
# driver with loads must be annotated.
proc read_level_parasitics {level corner} {
  set role [dict get $::corner_roles $corner]
  read_spef [input_file [file join [level_views $level] ${level}_$role.spef]]
  if {$level eq "fec_top"} {
    foreach instance [get_cells -filter "ref_name == fec_port" *] {
      read_spef -path [get_full_name $instance] [input_file [file join [level_views fec_port] fec_port_$role.spef]]
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "report_parasitic_annotation gave no count"
  }
  set unannotated {}
  set listing 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      set listing 1
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} continue
    set pin [sta::find_pin $name]
    set net [expr {[$pin is_top_level_port] ? [get_nets -quiet $name] : [$pin net]}]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 4]"
  }
}

# Session of a level's views in one mode at one corner
proc load_level {level mode corner} {
  read_corner_libraries $corner {}
  read_level_netlists $level
  read_mode_constraints [file join [level_views $level] ${level}_$mode.sdc]
  split_port_clocks
  if {$level eq "fec_top"} {
    add_partition_exceptions $mode
  }
  # A gate whose clock is held passes nothing, as the capture gates on
  # scan_clk in the functional mode
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    if {[sta::pin_sim_logic_value [get_pins $name/CLK]] in {0 1}} continue
    if {[sta::pin_sim_logic_value [get_pins $name/ENA]] eq "0" && [sta::pin_sim_logic_value [get_pins $name/SE]] eq "0"} {
      error "clock gate $name has ENA and SE held at 0, and would pass its clock"
    }
  }
  read_level_parasitics $level $corner
}

# Boundary figures
# Each figure is what one arc of the model must give, in ps: for an input,
# the setup and hold requirement against each clock port and edge (the
# data's arrival from the pin, less the clock's, plus the check's margin),
# and for an output, the latest and earliest arrival after each clock edge.
# Inputs are launched at time 0 by the default arrival clock, as
# write_timing_model launches them, so that no exception on the launching
# clock applies. Inputs held constant in the mode have no arcs.
proc data_inputs {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    set pin [sta::get_port_pin $port]
    if {![sta::is_clock_src $pin] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend inputs $port
    }
  }
  return $inputs
}

proc picoseconds {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

proc keep_worst {name key value} {
  upvar $name figures
  if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
    dict set figures $key $value
  }
}

# Each clock edge as the model names it, an edge of a port's clock
proc model_edge {ports clock transition} {
  lassign [dict get $ports $clock] port edges
  return [list $port [dict get $edges [expr {$transition eq "^" ? "rise" : "fall"}]]]
}

proc output_figures {ports} {
  # Arrivals are found on demand, so a full search comes first
  sta::worst_slack_cmd max
  set figures {}
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          if {![dict exists $ports $clock]} continue
          set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
          set delay [picoseconds [expr {[$path arrival] - $edge_time}]]
          lassign [model_edge $ports $clock $mark] clock_port edge
          set key [list output $name $clock_port $edge $side $transition]
          if {$side eq "min"} {
            set delay [expr {-$delay}]
          }
          keep_worst figures $key $delay
        }
        $paths finish
      }
    }
  }
  dict for {key value} $figures {
    if {[lindex $key 4] eq "min"} {
      dict set figures $key [expr {-$value}]
    }
  }
  return $figures
}

proc input_figures {ports inputs} {
  sta::set_use_default_arrival_clock 1
  set_input_delay 0 $inputs
  set figures {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set side [$end min_max]
        set clock [$end target_clk]
        if {$clock eq "NULL" || $clock eq ""} continue
        set clock [get_name $clock]
        if {![dict exists $ports $clock]} continue
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        set requirement [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
        lassign [model_edge $ports $clock [[$end target_clk_edge] transition]] clock_port edge
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        keep_worst figures [list input $name $clock_port $edge $check $transition] [picoseconds $requirement]
      }
    }
  }
  return $figures
}

# Pins whose paths reach an SRAM, whose timing has a typical view only
proc sram_pins {inputs} {
  set pins {}
  foreach port $inputs {
    set ends [get_fanout -from $port -flat -endpoints_only]
    if {[llength [get_cells -quiet -of_objects $ends -filter "ref_name =~ fakeregfile*"]]} {
      lappend pins [get_full_name $port]
    }
  }
  foreach port [get_ports -filter "direction == output" *] {
    set starts [get_fanin -to $port -flat -startpoints_only]
    if {[llength [get_cells -quiet -of_objects $starts -filter "ref_name =~ fakeregfile*"]]} {
      lappend pins [get_full_name $port]
    }
  }
  return $pins
}

proc write_figures {path figures} {
  set out [open [output_file $path] w]
  dict for {key value} $figures {
    puts $out "[join $key { }] $value"
  }
  close $out
}

proc read_figures {path} {
  set figures {}
  set in [open [input_file $path] r]
  while {[gets $in line] >= 0} {
    set words [split [string trim $line] " "]
    if {![llength $words]} continue
    dict set figures [lrange $words 0 end-1] [lindex $words end]
  }
  close $in
  return $figures
}
