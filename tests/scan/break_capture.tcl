# Copy of the top netlist with the enable of one capture gate tied high

lassign $argv map_path group netlist_path broken_path

# Gate of the group, as capture_groups.tcl found it
set target ""
set map_file [open $map_path]
while {[gets $map_file line] >= 0} {
  if {[regexp {^gate (\S+) (\S+) } $line -> name instance] && $name eq $group} {
    set target $instance
  }
}
close $map_file
if {$target eq ""} {
  puts stderr "break_capture: $map_path names no capture gate of the $group group"
  exit 1
}

# Tie ENA of that instance
set in_file [open $netlist_path]
set out_file [open $broken_path w]
set inside 0
set tied 0
while {[gets $in_file line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+\(} $line -> master name]} {
    if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
    set inside [expr {$name eq $target}]
  }
  if {$inside && [regsub {\.ENA\([^()]*\)} $line {.ENA(1'b1)} line]} {
    incr tied
  }
  if {$inside && [string match {*);} $line]} { set inside 0 }
  puts $out_file $line
}
close $in_file
close $out_file

if {$tied != 1} {
  puts stderr "break_capture: found $tied ENA pins of $target in $netlist_path"
  exit 1
}
puts "break_capture: ENA of $target tied high, so the $group group is pulsed in every capture"
