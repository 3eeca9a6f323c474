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
        read_liberty $lib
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

# Design, constraints and parasitics
# CHECK_DB (openroad) reads a stage database, and CHECK_PARASITICS =
# placement estimates its wires. Otherwise CHECK_NETLISTS are linked under
# CHECK_TOP and CHECK_SPEF is read: a file for the top, and PATH=FILE for
# each copy of a partition. The SDC comes before the SPEF, because a load
# that the SDC sets after read_spef is timed wrongly.
proc load_design {} {
  global platform_dir
  set corner [setting CHECK_CORNER SS]
  read_kit_libraries $corner

  set parasitics [setting CHECK_PARASITICS spef]
  if {[setting CHECK_DB {}] ne ""} {
    read_db [input_file $::env(CHECK_DB)]
  } else {
    foreach netlist [setting CHECK_NETLISTS] {
      read_verilog [input_file $netlist]
    }
    link_design [setting CHECK_TOP]
  }

  # Port budgets count from the mean register arrival once the tree is built
  set sdc [setting CHECK_SDC {}]
  if {$sdc ne ""} {
    set ::clock_tree_built [expr {[setting CHECK_CLOCKS propagated] eq "propagated"}]
    read_sdc [input_file $sdc]
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }

  switch $parasitics {
    placement {
      source [file join $platform_dir setRC.tcl]
      estimate_parasitics -placement
    }
    spef {
      foreach entry [setting CHECK_SPEF] {
        if {[regexp {^([^=]+)=(.+)$} $entry -> path file]} {
          read_spef -path $path [input_file $file]
        } else {
          read_spef [input_file $entry]
        }
      }
    }
    none {}
    default {
      error "CHECK_PARASITICS is $parasitics, not placement, spef or none"
    }
  }
  return $corner
}

# Instances of the kit that are neither logic nor timing: fill, decap, taps
proc physical_only {master_name} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]
}
