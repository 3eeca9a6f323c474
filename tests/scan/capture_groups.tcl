# Capture group of every chain position, from the clock nets of the netlists
#
# Each flop's clock net is traced back through buffers, inverters, muxes and
# the functional clock gates to the capture gate that feeds it. A capture gate
# is a clock gate at the top whose enable comes from scan_in[0] (core, which
# also clocks the cfg domain) or scan_in[1] (rx) through buffers alone, and
# whose test enable comes from scan_en. A flop that reaches no capture gate,
# or more than one, stops the script.

lassign $argv map_path top_netlist port_netlist top_chains port_chains
set model_paths [lrange $argv 5 end]

set groups {core rx}
set errors 0

proc complain {message} {
  global errors
  incr errors
  if {$errors <= 20} { puts stderr "capture_groups: $message" }
}

proc clean_name {name} {
  string trim [string map {\\ {}} $name]
}

# Output pins of every cell and macro model
foreach path $model_paths {
  set file [open $path]
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+([\w$]+)} $line -> module]} {
      set outputs($module) {}
    }
    if {[regexp {`SCAN_ICG\((\w+)\)} $line -> name]} {
      set outputs($name) GCLK
    }
    foreach {- pin} [regexp -all -inline {\moutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)} $line] {
      if {$module ne ""} { lappend outputs($module) $pin }
    }
  }
  close $file
}

# One netlist module: its inputs, instances and the driver of every net
proc read_netlist {level path} {
  global outputs inputs master pins instance_pins driver
  set text [read [set file [open $path]]]
  close $file
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^module\s+(\S+)\s*\(} $statement -> name]} {
      set module $name
      set outputs($name) {}
      set body [string range $statement [string first ")" $statement]+1 end]
      set statement [string trim $body]
    }
    if {$statement eq "" || [string match "endmodule*" $statement]} continue
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
      if {$module eq $level && $direction eq "output"} { lappend outputs($level) $name }
      set bits [list $name]
      if {$high ne ""} {
        set bits {}
        for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
      }
      foreach bit $bits {
        if {$direction eq "input"} { set inputs($level,$bit) 1 }
        if {$direction eq "output" && $high ne ""} { lappend outputs($level) $bit }
      }
      continue
    }
    if {[string match "wire*" $statement]} continue
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> target source]} {
      set driver($level,[clean_name $target]) [list assign [clean_name $source]]
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> cell name connections]} {
      puts stderr "capture_groups: $path: statement not understood: [string range $statement 0 120]"
      exit 1
    }
    set name [clean_name $name]
    set master($level,$name) $cell
    if {[string trim $connections] eq ""} continue
    if {![info exists outputs($cell)]} {
      complain "$path: no model gives the pins of $cell ($name)"
      continue
    }
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
      if {[string index $net 0] eq "\{" || $net eq ""} continue
      set net [clean_name $net]
      set pins($level,$name,$pin) $net
      lappend instance_pins($level,$name) $pin
      if {$pin in $outputs($cell)} {
        set driver($level,$net) [list $name $pin]
      }
    }
  }
}

read_netlist fec_port $port_netlist
read_netlist fec_top $top_netlist

# Sources of a clock net. A capture gate ends the trace as gate:GROUP, an
# input port as port:NAME, a register output as register:NAME.
proc clock_sources {level net} {
  global memo driver master pins instance_pins inputs outputs capture_gate
  if {[info exists memo($level,$net)]} { return $memo($level,$net) }
  set memo($level,$net) {}
  if {[regexp {^\d+'b[01]$} $net]} {
    set sources {}
  } elseif {[info exists inputs($level,$net)]} {
    set sources [list port:$net]
  } elseif {![info exists driver($level,$net)]} {
    set sources [list undriven:$net]
  } else {
    lassign $driver($level,$net) name pin
    if {$name eq "assign"} {
      set sources [clock_sources $level $pin]
    } else {
      set cell $master($level,$name)
      if {[info exists capture_gate($level,$name)]} {
        set sources [list gate:$capture_gate($level,$name)]
      } elseif {[string match ICG* $cell]} {
        set sources [clock_sources $level $pins($level,$name,CLK)]
      } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $cell] || [string match fake* $cell] || $cell eq "fec_port"} {
        set sources [list register:$name]
      } else {
        set sources {}
        foreach input $instance_pins($level,$name) {
          if {$input in $outputs($cell)} continue
          lappend sources {*}[clock_sources $level $pins($level,$name,$input)]
        }
      }
    }
  }
  set memo($level,$net) [lsort -unique $sources]
  return $memo($level,$net)
}

# Port or instance output behind a net, through buffers and assigns
proc buffered_source {level net} {
  global driver master pins inputs
  for {set step 0} {$step < 100} {incr step} {
    if {[info exists inputs($level,$net)]} { return port:$net }
    if {![info exists driver($level,$net)]} { return undriven:$net }
    lassign $driver($level,$net) name pin
    if {$name eq "assign"} {
      set net $pin
    } elseif {[regexp {^(BUF|HB)} $master($level,$name)]} {
      set net $pins($level,$name,A)
    } else {
      return instance:$name
    }
  }
  return loop:$net
}

# Capture gates
foreach key [array names master "fec_top,*"] {
  set name [string range $key 8 end]
  if {![string match ICG* $master($key)]} continue
  set select [buffered_source fec_top $pins(fec_top,$name,ENA)]
  if {![regexp {^port:scan_in\[([01])\]$} $select -> index]} continue
  set group [lindex $groups $index]
  if {[info exists gate_name($group)]} {
    complain "two capture gates take scan_in\[$index\]: $gate_name($group) and $name"
  }
  set gate_name($group) $name
  set capture_gate(fec_top,$name) $group
  if {[buffered_source fec_top $pins(fec_top,$name,SE)] ne "port:scan_en"} {
    complain "capture gate $name does not take scan_en on its test enable"
  }
}
foreach group $groups index {0 1} {
  if {![info exists gate_name($group)]} {
    complain "no clock gate takes its enable from scan_in\[$index\], so the $group group has no capture gate"
  }
}
if {$errors} { exit 1 }
foreach group $groups {
  set clock [clock_sources fec_top $pins(fec_top,$gate_name($group),CLK)]
  if {$clock ne "port:scan_clk"} {
    complain "capture gate $gate_name($group) is clocked from $clock, not from scan_clk alone"
  }
}

# Group of a set of sources, or the reason why there is none
proc group_of {sources} {
  set gates [lsearch -all -inline $sources gate:*]
  if {[llength $gates] == 1} { return [string range [lindex $gates 0] 5 end] }
  return ""
}

# Fixed points of the specification
# The cfg domain shares the core capture gate, since its scan clock is taken
# from the core register tree
foreach output {cfg_clk_out} {
  if {[group_of [clock_sources fec_top $output]] ne "core"} {
    complain "$output is fed from [clock_sources fec_top $output], not from the core capture gate alone"
  }
}

# Flops of a chain list, chain by chain, in order from scan_in
proc read_chains {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
      dict set chains $chain {}
    } elseif {[regexp {^\s+flop (\S+)$} $line -> name]} {
      dict lappend chains $chain [list flop [clean_name $name]]
    } elseif {[regexp {^\s+block (\S+) scan_in\[(\d+)\]} $line -> block index]} {
      dict lappend chains $chain [list block $block $index]
    } elseif {![regexp {^\s+latch } $line] && [string trim $line] ne ""} {
      puts stderr "capture_groups: $path: line not understood: $line"
      exit 1
    }
  }
  close $file
  return $chains
}

set port_list [read_chains $port_chains]
set top_list [read_chains $top_chains]

# The lists run from scan_in: the first flop of each partition chain takes
# its scan input from the port through buffers alone
dict for {chain elements} $port_list {
  lassign [lindex $elements 0] kind name
  if {$kind ne "flop" || ![info exists pins(fec_port,$name,SI)]} {
    complain "partition chain $chain does not start with a scan flop of the netlist ($name)"
  } elseif {[buffered_source fec_port $pins(fec_port,$name,SI)] ne "port:scan_in\[$chain\]"} {
    complain "partition chain $chain: $name is not the first flop after scan_in\[$chain\]"
  }
}

# Partition flops reach ports of the partition, which the top traces further
proc port_flop_group {block name} {
  global pins port_memo
  if {![info exists pins(fec_port,$name,CLK)]} { return [list "" "no such flop in the partition netlist"] }
  set sources {}
  foreach source [clock_sources fec_port $pins(fec_port,$name,CLK)] {
    if {![string match port:* $source]} {
      lappend sources $source
      continue
    }
    set pin [string range $source 5 end]
    if {![info exists port_memo($block,$pin)]} {
      if {[info exists pins(fec_top,$block,$pin)]} {
        set port_memo($block,$pin) [clock_sources fec_top $pins(fec_top,$block,$pin)]
      } else {
        set port_memo($block,$pin) [list unconnected:$block/$pin]
      }
    }
    lappend sources {*}$port_memo($block,$pin)
  }
  set sources [lsort -unique $sources]
  return [list [group_of $sources] $sources]
}

foreach key [lsort [array names master fec_top,*]] {
  if {$master($key) ne "fec_port"} continue
  set block [string range $key 8 end]
  foreach pin {core_clk scan_clk} group {core rx} {
    set sources [clock_sources fec_top $pins(fec_top,$block,$pin)]
    if {[group_of $sources] ne $group} {
      complain "$block/$pin is fed from $sources, not from the $group capture gate alone"
    }
  }
}

# Map
foreach group $groups {
  set count(top,$group) 0
  set count(partitions,$group) 0
}
set map [open $map_path.tmp w]
foreach group $groups index {0 1} {
  puts $map "gate $group $gate_name($group) scan_in\[$index\]"
}
dict for {chain elements} $top_list {
  set positions {}
  foreach element $elements {
    lassign $element kind name index
    if {$kind eq "flop"} {
      if {![info exists pins(fec_top,$name,CLK)]} {
        complain "chain $chain: flop $name is not in the top netlist"
        continue
      }
      set sources [clock_sources fec_top $pins(fec_top,$name,CLK)]
      set group [group_of $sources]
      if {$group eq ""} {
        complain "chain $chain: the clock of $name comes from $sources, not from exactly one capture gate"
        continue
      }
      lappend positions "$group $name"
      incr count(top,$group)
      continue
    }
    foreach flop [dict get $port_list $index] {
      set flop_name [lindex $flop 1]
      lassign [port_flop_group $name $flop_name] group sources
      if {$group eq ""} {
        complain "chain $chain: the clock of $name/$flop_name comes from $sources, not from exactly one capture gate"
        continue
      }
      lappend positions "$group $name/$flop_name"
      incr count(partitions,$group)
    }
  }
  puts $map "chain $chain [llength $positions]"
  puts $map [join $positions \n]
}
close $map

foreach group $groups {
  if {$count(top,$group) + $count(partitions,$group) == 0} {
    complain "no chain flop is clocked through the $group capture gate $gate_name($group)"
  }
}
if {$errors} {
  file delete $map_path.tmp
  puts stderr "capture_groups: $errors errors, no map written"
  exit 1
}
file rename -force $map_path.tmp $map_path
foreach group $groups {
  puts "capture_groups: $group gate $gate_name($group), flops $count(top,$group) at the top and $count(partitions,$group) in the partitions"
}
