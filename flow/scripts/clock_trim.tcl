# Latency trim of a built clock tree, sourced by cts.tcl

set ::trim_count 0
set ::sink_pins {}
set ::trim_skip {}

# Mean SS arrival of the sinks on each leaf net of a clock, in ps. A sink
# is the clock pin of a register or lockup latch, or of a hardened block, which
# counts with the block's own mean insertion (block_latency: pin name to
# ps). SRAM clock pins, and the pins named in trim_skip, are no sinks here.
proc leaf_arrivals {clock {block_latency {}}} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[dict exists $::trim_skip [get_full_name $pin]]} continue
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set offset 0.0
    if {[$master isBlock]} {
      set pin_name [get_property $pin lib_pin_name]
      if {![dict exists $block_latency [$master getName]/$pin_name]} continue
      set offset [dict get $block_latency [$master getName]/$pin_name]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    dict set ::sink_pins [get_full_name $pin] 1
    dict lappend arrivals [get_full_name [get_nets -of_objects $pin]] [expr {$arrival + $offset}]
  }
  set means {}
  dict for {net values} $arrivals {
    dict set means $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# One buffer in front of a leaf: ahead of its leaf buffer when the net
# feeds sinks alone, else in front of this net's sink pins, so that no
# other leaf below is delayed with it.
proc delay_leaf {clock net} {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} { return 0 }
  set cell [get_cells -of_objects $driver]
  set sinks {}
  set branches 0
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {[dict exists $::sink_pins [get_full_name $pin]]} {
      lappend sinks $pin
    } else {
      incr branches
    }
  }
  if {![llength $sinks]} { return 0 }
  if {!$branches && [string match BUF* [get_property $cell ref_name]]} {
    set input [get_pins [get_full_name $cell]/A]
    set feed [get_nets -of_objects $input]
  } else {
    set input $sinks
    set feed [get_nets $net]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $feed -load_pins $input \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_trim_${clock}_$::trim_count -net_name clock_trim_${clock}_net_$::trim_count
  incr ::trim_count
  return 1
}

# Leaves are delayed by one buffer a round while they lie more than half a
# step before the target, so that none overshoots by more than half a step.
# The target is the latest leaf before the trim unless one is given.
proc trim_leaves {clock step rounds {target ""} {block_latency {}}} {
  set added 0
  set means [leaf_arrivals $clock $block_latency]
  if {![dict size $means]} return
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set early 0
    dict for {net mean} $means {
      if {$mean >= $target - $step / 2.0} continue
      if {[delay_leaf $clock $net]} {
        incr added
        incr early
      }
    }
    puts [format "clock trim: %s round %d, target %.1f ps, %d leaves delayed" $clock $round $target $early]
    if {!$early} break
    # Legal places first, so that the next round sees the real wires
    detailed_placement
    estimate_parasitics -placement
    set means [leaf_arrivals $clock $block_latency]
  }
  set values [dict values $means]
  puts [format "clock trim: %s leaves %.1f to %.1f ps, mean %.1f ps, %d buffers added" $clock \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_of $values] $added]
}

# A chain of BUFx4 ahead of the root buffer of a branch. Buffers go in one
# at a time, timed in place, until the mean of the branch's leaves comes
# within half a step of the target. The chain is then legalized and timed
# again, and a second pass tops it up.
proc branch_mean {clock root_net block_latency} {
  set branch {}
  dict for {net mean} [leaf_arrivals $clock $block_latency] {
    if {[branch_of $net] eq $root_net} { lappend branch $mean }
  }
  if {![llength $branch]} { error "no leaves of $clock below $root_net" }
  return [mean_of $branch]
}

proc delay_branch {clock root_net target step limit {block_latency {}} {input_pin ""}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  foreach pass {0 1} {
    while {$added < $limit} {
      set mean [branch_mean $clock $root_net $block_latency]
      if {$mean >= $target - $step / 2.0} break
      # In front of the branch's root buffer, which keeps driving the branch,
      # or of the pin given
      if {$input_pin eq ""} {
        set driver [get_pins -of_objects [get_nets $root_net] -filter "direction == output"]
        set root_cell [get_cells -of_objects $driver]
        set root_input [get_pins [get_full_name $root_cell]/A]
      } else {
        set root_input [get_pins $input_pin]
        set root_cell [get_cells -of_objects $root_input]
      }
      lassign [[sta::sta_to_db_inst $root_cell] getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $root_input] -load_pins $root_input \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_branch_${clock}_$::trim_count -net_name clock_branch_${clock}_net_$::trim_count
      incr ::trim_count
      incr added
      estimate_parasitics -placement
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "clock branch: %s below %s, mean %.1f ps, target %.1f ps, %d buffers" \
    $clock $root_net [branch_mean $clock $root_net $block_latency] $target $added]
}

# The branch root above a leaf: the first of the named branch roots that
# the clock passes on its way up to the leaf, else empty
proc branch_of {net {depth 0}} {
  if {[dict exists $::branch_roots $net]} { return $net }
  if {$depth > 64} { return "" }
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} { return "" }
  set cell [get_cells -of_objects $driver]
  foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set input_net [get_nets -quiet -of_objects $input]
    if {![llength $input_net]} continue
    if {![sta::is_clock $input]} continue
    set found [branch_of [get_full_name $input_net] [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}
