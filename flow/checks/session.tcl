# Session setup shared by the layout checks, in openroad or sta

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

# An environment setting, or its default. Without a default it must be set.
proc setting {name args} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  error "$name is not set"
}

proc input_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc output_file {path} {
  file mkdir [file dirname $path]
  return $path
}

# Verdict
# A check collects its misses and ends the session with 1 if there is any.
# A script error also exits with 1, so a check that cannot run never passes.
set misses {}
proc miss {message} {
  lappend ::misses $message
  puts "FAIL: $message"
}

proc finish {check} {
  if {[llength $::misses]} {
    puts "$check: FAIL, [llength $::misses] missed"
    exit 1
  }
  puts "$check: PASS"
  exit 0
}

# A table in Markdown, printed and kept for the documents
proc write_table {path title header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set lines {}
  foreach row [concat [list $header] [list [lmap width $widths {string repeat - $width}]] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines "| [join $cells { | }] |"
  }
  set text "$title\n\n[join $lines \n]\n"
  puts $text
  set channel [open [output_file $path] w]
  puts -nonewline $channel $text
  close $channel
}

# Liberty of one corner in the flavors that the flow uses, then the SRAM
# views and any hardened partition's model. The standard cells come first,
# so that ps and fF are the session's units.
proc read_kit_libraries {corner} {
  global platform_dir
  if {[info commands suppress_message] ne ""} {
    source [file join $platform_dir liberty_suppressions.tcl]
  } else {
    suppress_msg 1212
  }
  foreach flavor [setting CHECK_FLAVORS {LVT SLVT}] {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob -nocomplain [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
      if {![llength $files]} {
        error "no $group $flavor Liberty for corner $corner"
      }
      foreach lib $files {
        if {$group eq "SEQ"} {
          read_clock_gate_liberty $lib
        } else {
          read_liberty $lib
        }
      }
    }
  }
  # The SRAMs have a typical view only, which serves every corner
  foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty [input_file [file join $platform_dir lib NLDM $macro.lib]]
  }
  foreach lib [setting CHECK_BLOCK_LIBS {}] {
    read_liberty [input_file $lib]
  }
}

# The kit's clock gates give their enabled CLK to GCLK path as a falling arc
# under a when condition, beside an unconditional arc for both edges. With SE
# held at 1 (shift) OpenSTA then takes the conditional arc alone, so the
# registers behind every gate get no rising clock edge and go untimed. The
# SEQ Liberty is therefore read through a copy without that condition.
# OpenSTA also takes GCLK as constant 0 whenever ENA is held at 0, without
# looking at SE. The top's shift mode holds rx_valid low, which closed each
# partition's rx FIFO input gate and left 648 flops, the first of every
# chain among them, without scan_clk in the flat layout. ENA is therefore
# read without its clock_gate_enable_pin attribute too, and load_design
# refuses a gate whose ENA and SE are both held at 0.
proc read_clock_gate_liberty {lib} {
  set channel [open [input_file $lib] rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $lib]} {
    set text [zlib gunzip $text]
  }
  set gates [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$gates != [regexp -all {cell \(ICG} $text]} {
    error "$lib: $gates clock gate conditions for [regexp -all {cell \(ICG} $text] clock gates"
  }
  set enables [regsub -all {\n\s*clock_gate_enable_pin : true;} $text {} text]
  if {$enables != $gates} {
    error "$lib: $enables clock gate enable pins for $gates clock gates"
  }
  set channel [file tempfile copy [file rootname [file tail $lib]]]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
  file delete $copy
}

# Design, constraints and parasitics
# CHECK_DB (openroad) reads a stage database, and CHECK_PARASITICS =
# placement estimates its wires. Otherwise CHECK_NETLISTS are linked under
# CHECK_TOP and CHECK_SPEF is read: a file for the top, and PATH=FILE for
# each copy of a partition.
proc load_design {} {
  global platform_dir
  set corner [setting CHECK_CORNER SS]
  read_kit_libraries $corner

  set parasitics [setting CHECK_PARASITICS spef]
  if {$parasitics ni {placement spef none}} {
    error "CHECK_PARASITICS is $parasitics, not placement, spef or none"
  }
  if {[setting CHECK_DB {}] ne ""} {
    read_db [input_file $::env(CHECK_DB)]
  } else {
    foreach netlist [setting CHECK_NETLISTS] {
      read_verilog [input_file $netlist]
    }
    link_design [setting CHECK_TOP]
  }

  # Extracted parasitics go in ahead of the SDC, so that the port budgets'
  # reference register is picked on the same clock arrivals as in sign-off
  if {$parasitics eq "spef"} {
    read_parasitics
  }

  # Port budgets count from the mean register arrival once the tree is built
  set sdc_files [setting CHECK_SDC {}]
  if {[llength $sdc_files]} {
    set ::clock_tree_built [expr {[setting CHECK_CLOCKS propagated] eq "propagated"}]
    # The top's budgets count from its own registers, as sign-off counts them
    # on the partitions' models. In the flat layout the partitions' clock
    # inputs are therefore held at 0 while the SDC picks its references.
    set held {}
    foreach instance [setting CHECK_PARTITIONS {}] {
      foreach port [setting CHECK_PARTITION_CLOCKS {core_clk rx_clk scan_clk}] {
        set loads [get_pins -quiet -of_objects [get_nets $instance/$port] -filter "direction == input"]
        if {![llength $loads]} {
          error "$instance/$port drives no cell inside $instance"
        }
        lappend held {*}$loads
      }
    }
    if {[llength $held]} {
      set_case_analysis 0 $held
    }
    foreach sdc $sdc_files {
      read_sdc [input_file $sdc]
    }
    if {[llength $held]} {
      unset_case_analysis $held
    }
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    # The capture mode shuts the capture clock gates of the groups that a
    # pattern leaves out. Their outputs are held at 0, since the copy of the
    # Liberty read here would pass their clock. Any other mode refuses them,
    # unless the gate's clock is held too, as the capture gates' clock is in
    # the functional mode.
    set shut {}
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
      set name [get_full_name $gate]
      if {[sta::pin_sim_logic_value [get_pins $name/CLK]] in {0 1}} continue
      if {[sta::pin_sim_logic_value [get_pins $name/ENA]] eq "0" && [sta::pin_sim_logic_value [get_pins $name/SE]] eq "0"} {
        if {[setting TIMING_MODE {}] ne "capture"} {
          error "clock gate $name has ENA and SE held at 0, and would pass its clock"
        }
        lappend shut [get_pins $name/GCLK]
      }
    }
    if {[llength $shut]} {
      set_case_analysis 0 $shut
      puts "[llength $shut] shut clock gates held at 0: [lmap pin $shut {get_full_name $pin}]"
    }
  }

  # A load that the SDC sets after read_spef is timed wrongly until the
  # SPEF is read again. The partitions' files go in again too, because the
  # top's file replaces every net that crosses into a partition.
  switch $parasitics {
    placement {
      source [file join $platform_dir setRC.tcl]
      estimate_parasitics -placement
    }
    spef {
      read_parasitics
    }
  }
  return $corner
}

proc read_parasitics {} {
  foreach entry [setting CHECK_SPEF] {
    if {[regexp {^([^=]+)=(.+)$} $entry -> path file]} {
      read_spef -path $path [input_file $file]
    } else {
      read_spef [input_file $entry]
    }
  }
}

# Instances of the kit that are neither logic nor timing: fill, decap, taps
proc physical_only {master_name} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]
}
