# Metal ECO on the routed top: the nets at each marker of the sign-off run's
# routing check lose their wires and are routed again

source [file join [file dirname [info script]] load.tcl]
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_eco2"}]
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_drc"}]
load_stage [file join $build_dir $eco_from.odb]
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [file join $build_dir reports]

# Markers
# One a line, as "Corner Spacing/M3: NET and NET at X Y um", from the
# sign-off run's routing check of this layout. The router's last pass had
# reported no violation where run top-n2's sign-off found such a corner
# spacing between two nets that it had routed from the guides. The list
# names nets of one layout, so it is emptied whenever the layout changes.
set markers {}
set channel [open $::env(ECO_MARKERS)]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^([^:]+): (\S+)(?: and (\S+))? at ([-0-9.]+) ([-0-9.]+) um$} $line -> rule first second x y]} {
    error "drc_eco: unparsed marker: $line"
  }
  lappend markers [list $rule [lsearch -all -inline -not [list $first $second] ""] $x $y]
}
close $channel
puts "drc_eco: [llength $markers] markers"
if {![llength $markers]} {
  write_db [file join $build_dir $eco_to.odb]
  exit
}

set nets {}
foreach marker $markers {
  lassign $marker rule names x y
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "drc_eco: $rule at $x $y names $name, which is no net of this layout"
    }
    if {[$net getSigType] ni {POWER GROUND}} { dict set nets $name $net }
  }
}

# Routing again
global_route -start_incremental
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc [file join $report_dir ${eco_to}_route.rpt] -verbose 1
puts "drc_eco: [dict size $nets] nets routed again"

# The router's check in a window of 10 um round each marker
set left 0
foreach marker $markers {
  lassign $marker rule names x y
  set box [lmap value [list [expr {$x - 5}] [expr {$y - 5}] [expr {$x + 5}] [expr {$y + 5}]] {
    expr {int(round($value * $dbu))}
  }]
  set report [file join $report_dir ${eco_to}_[incr index].rpt]
  drt::check_drc -box $box -output_file $report
  set count [regexp -all -line {^violation type:} [read [set check [open $report]]]]
  close $check
  puts "drc_eco: $count markers within 5 um of $rule at $x $y"
  incr left $count
}
check_antennas -report_file [file join $report_dir ${eco_to}_antennas.rpt]

write_db [file join $build_dir $eco_to.odb]
if {$left} {
  puts "drc_eco: $left markers left"
  exit 1
}
