# Copy of a netlist with the SI pin of one flop tied low, halfway along a chain

lassign $argv chain_path chain netlist_path broken_path

# Flops of the chain
set flops {}
set current -1
set list_file [open $chain_path]
while {[gets $list_file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} continue
  if {$current == $chain && [regexp {^\s+flop (\S+)$} $line -> name]} {
    lappend flops $name
  }
}
close $list_file
if {[llength $flops] == 0} {
  puts stderr "break_chain: chain $chain has no flops of its own in $chain_path"
  exit 1
}
set position [expr {[llength $flops] / 2}]

# The chain list keeps the database's escapes, the netlist writes the name
# as an escaped identifier
set target [string map {\\ {}} [lindex $flops $position]]

# Tie SI of that instance
set in_file [open $netlist_path]
set out_file [open $broken_path w]
set inside 0
set tied 0
while {[gets $in_file line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+\(} $line -> master name]} {
    if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
    set inside [expr {$name eq $target}]
  }
  if {$inside && [regsub {\.SI\([^()]*\)} $line {.SI(1'b0)} line]} {
    incr tied
  }
  if {$inside && [string match {*);} $line]} { set inside 0 }
  puts $out_file $line
}
close $in_file
close $out_file

if {$tied != 1} {
  puts stderr "break_chain: found $tied SI pins of $target in $netlist_path"
  exit 1
}
puts "break_chain: SI of $target tied low, flop [expr {$position + 1}] of [llength $flops] on chain $chain"
