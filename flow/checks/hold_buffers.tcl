# Hold-buffer area of one level, by cause

source [file join [file dirname [info script]] session.tcl]
load_design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Standard-cell area
# Logic cells only: macros, fill, decap and taps are left out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only [$master getName]]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
}
if {$cell_area <= 0.0} {
  error "$level has no standard cells"
}

# Hold buffers
# repair_timing names its hold buffers hold*. ECO scripts add their own
# patterns through HOLD_CELL_PATTERNS.
set hold_cells [get_cells -quiet [setting HOLD_CELL_PATTERNS hold*]]
if {![llength $hold_cells]} {
  error "no cell of $level matches [setting HOLD_CELL_PATTERNS hold*], so the database is from before hold repair"
}

# Cause of one hold buffer
# A buffer is judged by the endpoint of the worst hold path through it. A
# buffer on no timed hold path is judged by the pins that its net drives,
# through any further buffers.
set synchronizer [setting SYNCHRONIZER_PATTERN {*_sync.stage*}]
set lockup [setting LOCKUP_PATTERN {scan_lockup_*}]
set causes {macro scan crossing other}

proc endpoint_cause {pin launch_clocks capture_clocks} {
  global synchronizer lockup
  if {[$pin is_top_level_port]} {
    return [expr {[string match scan_out* [get_full_name $pin]] ? "scan" : "other"}]
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set pin_name [get_property $pin lib_pin_name]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return [expr {[string match scan_in* $pin_name] ? "scan" : "macro"}]
  }
  if {$pin_name eq "SI" || ($pin_name eq "D" && [string match $lockup $name])} {
    return scan
  }
  if {$pin_name eq "D" && [string match $synchronizer $name]} {
    return crossing
  }
  foreach clock $launch_clocks {
    if {$clock ni $capture_clocks} {
      return crossing
    }
  }
  return other
}

proc clock_names {clocks} {
  return [lsort -unique [lmap clock $clocks {get_name $clock}]]
}

proc driven_endpoints {cell} {
  set endpoints {}
  set pending [list $cell]
  set seen [dict create [get_full_name $cell] 1]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach output [get_pins -of_objects $current -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} continue
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend endpoints [sta::get_port_pin_error port $port]
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_cell [get_cells -of_objects $load]
        set load_name [get_full_name $load_cell]
        if {[regexp {^(BUF|HB)} [get_property $load_cell ref_name]]} {
          if {![dict exists $seen $load_name]} {
            dict set seen $load_name 1
            lappend pending $load_cell
          }
        } else {
          lappend endpoints $load
        }
      }
    }
  }
  return $endpoints
}

proc register_clocks {pin} {
  if {[$pin is_top_level_port]} {
    return {}
  }
  set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
  set clocks {}
  foreach clock_pin $clock_pins {
    lappend clocks {*}[clock_names [get_property $clock_pin clocks]]
  }
  return $clocks
}

set buffers [dict create]
set areas [dict create]
foreach cause $causes {
  dict set buffers $cause 0
  dict set areas $cause 0.0
}
set untimed 0
set undriven {}
foreach cell $hold_cells {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set cause [endpoint_cause [get_property $path endpoint] \
      [clock_names [get_property $path startpoint_clock]] [clock_names [get_property $path endpoint_clock]]]
  } else {
    incr untimed
    set found {}
    set endpoints [driven_endpoints $cell]
    if {![llength $endpoints]} {
      lappend undriven [get_full_name $cell]
    }
    foreach endpoint $endpoints {
      lappend found [endpoint_cause $endpoint [clock_names [get_property $endpoint clock_domains]] [register_clocks $endpoint]]
    }
    set cause other
    foreach candidate $causes {
      if {$candidate in $found} {
        set cause $candidate
        break
      }
    }
  }
  dict incr buffers $cause
  set area [master_area [[sta::sta_to_db_inst $cell] getMaster]]
  dict set areas $cause [expr {[dict get $areas $cause] + $area}]
}
if {[llength $undriven]} {
  error "hold buffers that drive nothing: [lrange $undriven 0 9]"
}

# Budget
set limit [setting HOLD_AREA_LIMIT 8]
set labels {macro "macro pin" scan "scan shift" crossing "domain crossing" other other}
set rows {}
set total_buffers 0
set total_area 0.0
foreach cause $causes {
  set area [dict get $areas $cause]
  lappend rows [list [dict get $labels $cause] [dict get $buffers $cause] [format %.1f $area] \
    [format %.2f [expr {100.0 * $area / $cell_area}]]]
  incr total_buffers [dict get $buffers $cause]
  set total_area [expr {$total_area + $area}]
}
set share [expr {100.0 * $total_area / $cell_area}]
lappend rows [list total $total_buffers [format %.1f $total_area] [format %.2f $share]]
write_table [setting CHECK_REPORT] \
  "Hold buffers of $level: [format %.1f $cell_area] um2 of standard cells, limit $limit%" \
  {Cause Buffers "Area (um2)" "Share (%)"} $rows
if {$untimed} {
  puts "note: $untimed hold buffers lie on no timed hold path and are judged by the pins they drive"
}
if {$share > $limit} {
  miss [format "hold buffers take %.2f%% of the standard-cell area of %s, over %s%%" $share $level $limit]
}
finish hold_buffers
