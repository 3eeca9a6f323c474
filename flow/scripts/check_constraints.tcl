# CI check on a placed database: constraints, macro legality and supplies.
# Exits with 1 on the first report of any failure, after printing them all.

source [file join [file dirname [info script]] load.tcl]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Every pattern of every object query in the SDC must match something. The
# queries are wrapped, and each pattern is looked up again on its own,
# because a list of patterns passes as soon as one of them matches.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::sdc_QUERY {*}$args]]
    set flags {}
    set patterns {}
    foreach arg $args {
      if {[string match -* $arg]} { lappend flags $arg } else { lappend patterns {*}$arg }
    }
    if {![llength $found] || [lsearch -regexp $flags {^-(of_objects|filter)}] >= 0} {
      if {![llength $found]} { lappend ::unmatched "QUERY $args" }
      return $found
    }
    foreach pattern $patterns {
      if {![llength [uplevel 1 [list ::sdc_QUERY -quiet {*}$flags $pattern]]]} {
        lappend ::unmatched "QUERY $pattern"
      }
    }
    return $found
  }]
}

source [file join $platform_dir liberty_suppressions.tcl]
read_libraries SS
read_db $::env(FLOW_DB)
source [file join $platform_dir setRC.tcl]
set block [ord::get_db_block]

# Constraints
# One session checks one SDC, named by CHECK_SDC (default: the flow's own).
# In shift mode OpenSTA stops every clock at a gate whose SE is held at 1
# and leaves the registers behind it unclocked, although sign-off times
# them, so that mode is not checked for unclocked registers or endpoints.
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(FLOW_SDC)}]
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc does not read: $message"
}
foreach query $unmatched {
  fail "matches nothing: $query"
}
set checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
if {![string match *_shift.sdc $sdc]} {
  lappend checks -unconstrained_endpoints -no_clock
}
estimate_parasitics -placement
# The report is caught in a scope of its own, so the command goes in whole
sta::with_output_to_variable setup_report [list check_setup -verbose {*}$checks]
if {[string trim $setup_report] ne ""} {
  fail "check_setup is not clean:\n$setup_report"
}

# Macros
# Legal means placed and fixed, N or FN only (the pins are on one edge and
# rotation is not allowed), on the site grid of the core with the pins on the
# M4 tracks, inside the core, and clear of every other macro.
set core [$block getCoreArea]
set site_width 54
set m4_tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_step
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} {
  fail "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is placed [$inst getOrient], only N (R0) or FN (MY) is allowed"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    fail "$name at ([$box xMin], [$box yMin]) is off the site grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $track_origin) % $track_step} {
      fail "$name has [[$iterm getMTerm] getName] off the M4 track grid"
    }
    break
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Supplies
# Every supply pin of every instance is on its net, and each net forms one
# grid that reaches the block's pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne [$iterm getSigType]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    fail "$net_name has no grid"
    continue
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "$net_name grid: $message"
  }
}

if {[llength $failures]} {
  puts "check_constraints: [llength $failures] failures"
  exit 1
}
puts "check_constraints: clean"
