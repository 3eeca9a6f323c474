# Latency trim of a built clock tree, sourced by cts.tcl

set ::trim_count 0
set ::sink_pins {}

# Mean SS arrival of the sinks on each leaf net of a clock, in ps. A sink
# is a register clock pin, or the clock pin of a hardened block, which
# counts with the block's own mean insertion (block_latency: pin name to
# ps). SRAM clock pins are no sinks here.
proc leaf_arrivals {clock {block_latency {}}} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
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

# A chain of BUFx4 at the root of a branch, as many as the mean of the
# branch's leaves lies steps before the target, then measured again, up to
# a number of rounds.
proc delay_branch {clock root_net target step rounds {block_latency {}}} {
  for {set round 0} {$round < $rounds} {incr round} {
    set branch {}
    dict for {net mean} [leaf_arrivals $clock $block_latency] {
      if {[branch_of $net] eq $root_net} { lappend branch $mean }
    }
    if {![llength $branch]} { error "no leaves of $clock below $root_net" }
    set mean [mean_of $branch]
    set count [expr {int(floor(($target - $mean) / $step + 0.5))}]
    puts [format "clock branch: %s below %s, mean %.1f ps, target %.1f ps, %d buffers" \
      $clock $root_net $mean $target [expr {max($count, 0)}]]
    if {$count <= 0} return
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set i 0} {$i < $count} {incr i} {
      set loads [get_pins -of_objects [get_nets $root_net] -filter "direction == input"]
      set driver [get_pins -of_objects [get_nets $root_net] -filter "direction == output"]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $root_net] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_branch_${clock}_$::trim_count -net_name clock_branch_${clock}_net_$::trim_count
      incr ::trim_count
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# The branch root above a leaf: the first net up the tree that one of the
# named branch roots is, else empty
proc branch_of {net} {
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $::branch_roots $current]} { return $current }
    set driver [get_pins -quiet -of_objects [get_nets $current] -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -quiet [get_full_name $cell]/A]
    if {![llength $input]} { set input [get_pins -quiet [get_full_name $cell]/CLK] }
    if {[llength $input] != 1} { return "" }
    set current [get_full_name [get_nets -of_objects $input]]
  }
  return ""
}
