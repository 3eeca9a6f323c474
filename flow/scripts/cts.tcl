# Clock tree of either level, then setup and hold repair at SS and FF

source [file join [file dirname [info script]] load.tcl]
load_stage [file join $build_dir 4_place.odb] {SS FF}
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# The platform estimates clock nets at 51 ohm/um. A partition's tree is
# routed on M4 and M5, and M5 has 19, so the estimate follows M5. The top's
# long branch nets were routed on M6 (711 of 1,138 um in top-route-1), and
# the M5 estimate read them about 100 ps slower than extraction, so the
# top follows M6.
if {$design eq "fec_top"} {
  set_wire_rc -clock -layer M6
} else {
  set_wire_rc -clock -layer M5
}

# SRAM clock pins
# Left on their nets, the macros' clock pins would form a tree of their own
# and arrive far from the flops they exchange data with. They are taken off
# before the tree is built and hung on the register tree afterwards, one
# buffer ahead of the nearest leaf, so that they arrive a little early. An
# early SRAM clock helps the read paths (clock to output is the long part)
# and the hold checks at the macro inputs.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] clock_tap.tcl]

# Top: one trunk for the partitions and the top's own registers
# The core_clk trunk, built by hand, reaches the eight partition pins at
# about the same time. Each column's own registers hang on a tap of the
# trunk beside their partition's pin, and the tree builder makes only the
# trees below those taps, so the top's registers and the partition's flops
# share every trunk wire and keep their balance at every corner. The
# partition pins, SRAM clock pins and the cfg divider are off the net while
# the trees are built.
if {$design eq "fec_top"} {
  set partition_clock_pins {}
  set core_root ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fec_port"} continue
    set iterm [$inst findITerm core_clk]
    set core_root [[$iterm getNet] getName]
    lappend partition_clock_pins $iterm
    $iterm disconnect
  }
  puts "cts: [llength $partition_clock_pins] partition core_clk pins taken off $core_root"

  # The cfg_clk divider comes off the tree too, and hangs on the core root
  # after it: the cfg tree must reach the core flops' late arrival within
  # 420 ps of the divider's buffer, so it starts early and the divider's
  # clock is delayed until the cfg flops meet the core flops. A chain
  # after the divider instead left its D input 166 ps short of setup.
  set cell [get_cells -of_objects [get_property [get_clocks cfg_clk] sources]]
  set divider_clock ""
  for {set depth 0} {$depth < 8 && $divider_clock eq ""} {incr depth} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    set divider_clock [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$divider_clock eq "NULL"} { set divider_clock "" }
  }
  if {$divider_clock eq ""} { error "the cfg_clk divider register was not found" }
  $divider_clock disconnect
  puts "cts: divider [[$divider_clock getInst] getName] taken off the tree"
}

# Top: trunk
# Pairs, quads and the whole row each have a midpoint 2 um above the pins,
# where a node drives each of its two sides from a BUFx16f of its own, so that
# every pin sees the same levels and wires. A BUFx16f repeats each trunk wire
# every 200 um at most, and from the west pin every partition pin is some
# 740 um of trunk away. The trunk's nets drive no register, so the router
# keeps them on M6 and M7 (clock_routing_layers). On M4, with LVT buffers and
# one BUFx16f for both sides of a node, the pins were reached at 461 to 494 ps
# after detailed routing (run clean-7), each 135 um stage taking some 32 ps of
# wire and 40 ps of buffer at SS. The trunk's buffers are SLVT, since the
# trunk is the one path of the insertion window that the top can shorten.
# Its wires take twice the spacing, for less coupling. Twice the width is no
# width that the kit's width tables allow (0.024, 0.12 um on M4; 0.032,
# 0.16 um on M6), and it left 48 rect-only violations on M4 and M5 after
# detailed routing.
proc clock_driver {name x y input_net {master BUFx16f_ASAP7_75t_SL}} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# A node drives each side from a driver of its own. The driver of a pin
# stands beside the pin, so that the long wire before it drives no register
# and takes the trunk's layers, and the pin's own net is a stub.
proc side_place {child place rise} {
  if {[llength $child] != 1} { return $place }
  set box [[lindex $child 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $rise * $::dbu}]]
}

proc midpoint {first second} {
  return [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] [lindex $first 1]]
}

# A trunk wire from an input net at (x0, y) to a driver at (x1, y), with
# repeaters spread evenly along it
proc trunk_wire {name from to input_net} {
  global dbu
  set length [expr {abs([lindex $to 0] - [lindex $from 0])}]
  set stages [expr {int(ceil(double($length) / (200 * $dbu)))}]
  set net $input_net
  for {set stage 1} {$stage < $stages} {incr stage} {
    set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $stage / $stages}]
    set net [clock_driver ${name}_repeater_$stage $x [lindex $from 1] $net]
  }
  return $net
}

if {$design eq "fec_top"} {
  set core_root_net [$block findNet $core_root]
  set driver_box [[lindex [lsearch -all -inline -not [lmap iterm [$core_root_net getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : "NULL"}}] NULL] 0] getBBox]
  set root_place [list [$driver_box xMin] [$driver_box yMin]]
  set partition_root_net [clock_driver core_partition_root {*}$root_place $core_root_net]

  set pins_by_x {}
  foreach iterm $partition_clock_pins {
    set box [$iterm getBBox]
    lappend pins_by_x [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 2 * $dbu}] $iterm]
  }
  set pins_by_x [lsort -integer -index 0 $pins_by_x]
  set level [lmap entry $pins_by_x {lrange $entry 0 1}]
  set loads [lmap entry $pins_by_x {list [lindex $entry 2]}]
  while {[llength $level] > 1} {
    set next_level {}
    set next_loads {}
    for {set i 0} {$i < [llength $level]} {incr i 2} {
      set place [midpoint [lindex $level $i] [lindex $level [expr {$i + 1}]]]
      lappend next_level $place
      lappend next_loads [list [lindex $loads $i] [lindex $loads [expr {$i + 1}]] $place]
    }
    set level $next_level
    set loads $next_loads
  }
  # loads now nests the row: {left right place}, down to the pins. Each pin
  # net also drives the tap of its column.
  set column_taps {}
  proc build_branch {node input_net from name} {
    global column_taps
    if {[llength $node] == 1} {
      set iterm [lindex $node 0]
      $iterm connect $input_net
      set box [$iterm getBBox]
      dict set column_taps [[$iterm getInst] getName] [list $input_net \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 4 * $::dbu}]]
      return
    }
    lassign $node left right place
    set wire [trunk_wire $name $from $place $input_net]
    set side 0
    foreach child [list $left $right] {
      set net [clock_driver ${name}_$side {*}[side_place $child $place 2] $wire]
      build_branch $child $net $place ${name}_$side
      incr side
    }
  }
  build_branch [lindex $loads 0] $partition_root_net $root_place core_partition_tree
  create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  set trunk_nets 0
  foreach net [$block getNets] {
    if {![regexp {^core_partition_(root|tree)} [$net getName]]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
  puts "cts: trunk of $trunk_nets nets at twice the spacing"

  # Column taps
  # The top's core_clk sinks go to the tap of the nearest partition pin
  set column_nets {}
  set column_x {}
  foreach instance [lsort -dictionary [dict keys $column_taps]] {
    lassign [dict get $column_taps $instance] feed x y
    set net [clock_driver core_column_root_$instance $x $y $feed BUFx12f_ASAP7_75t_L]
    lappend column_nets $net
    lappend column_x $x
  }
  set moved 0
  foreach iterm [$core_root_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq [$block findInst core_partition_root]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set best 0
    set index 0
    foreach column $column_x {
      if {abs($column - $x) < abs([lindex $column_x $best] - $x)} { set best $index }
      incr index
    }
    $iterm disconnect
    $iterm connect [lindex $column_nets $best]
    incr moved
  }
  puts "cts: $moved top core_clk sinks on [llength $column_nets] column taps"

  # scan_clk to the partitions
  # The eight partitions' scan_clk pins hung on one net from the west, whose
  # far pins saw 1,125 ps of slew at SS in run top-n2 (1,771 ps in clean-4),
  # arriving 114 to 446 ps after the port. Neither the partitions' models,
  # which give those pins no limit, nor the flow's repair saw it. They get
  # a row tree built as the core_clk trunk is, with a BUFx16f for each side
  # of the midpoints of pairs, quads and the row, the pairs' drivers beside
  # their pins, repeaters every 200 um, and the trunk's layers and wire
  # spacing. The pins then see the same levels and wires as their core_clk
  # pins do, which in scan mode carry scan_clk too.
  set scan_pins {}
  set scan_net ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fec_port"} continue
    set iterm [$inst findITerm scan_clk]
    if {$scan_net eq ""} { set scan_net [$iterm getNet] }
    if {[$iterm getNet] ne $scan_net} { error "the partitions' scan_clk pins are on different nets" }
    set box [$iterm getBBox]
    lappend scan_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 3 * $dbu}] $iterm]
  }
  set scan_root_place ""
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set scan_root_place [list [$box xMin] [$box yMin]]
    }
  }
  if {$scan_root_place eq ""} {
    foreach bterm [$scan_net getBTerms] {
      set box [$bterm getBBox]
      set scan_root_place [list [$box xMin] [$box yMin]]
    }
  }
  if {$scan_root_place eq ""} { error "the partitions' scan_clk net [$scan_net getName] has no driver" }
  foreach entry $scan_pins { [lindex $entry 2] disconnect }
  set scan_pins [lsort -integer -index 0 $scan_pins]
  set level [lmap entry $scan_pins {lrange $entry 0 1}]
  set loads [lmap entry $scan_pins {list [lindex $entry 2]}]
  while {[llength $level] > 1} {
    set next_level {}
    set next_loads {}
    for {set i 0} {$i < [llength $level]} {incr i 2} {
      set place [midpoint [lindex $level $i] [lindex $level [expr {$i + 1}]]]
      lappend next_level $place
      lappend next_loads [list [lindex $loads $i] [lindex $loads [expr {$i + 1}]] $place]
    }
    set level $next_level
    set loads $next_loads
  }
  proc scan_branch {node input_net from name} {
    if {[llength $node] == 1} {
      [lindex $node 0] connect $input_net
      return
    }
    lassign $node left right place
    set wire [trunk_wire $name $from $place $input_net]
    set side 0
    foreach child [list $left $right] {
      set net [clock_driver ${name}_$side {*}[side_place $child $place 3] $wire]
      scan_branch $child $net $place ${name}_$side
      incr side
    }
  }
  set scan_root_net [clock_driver scan_partition_root {*}$scan_root_place $scan_net]
  scan_branch [lindex $loads 0] $scan_root_net $scan_root_place scan_partition_tree
  set scan_tree_nets 0
  foreach net [$block getNets] {
    if {![regexp {^scan_partition_(root|tree)} [$net getName]]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr scan_tree_nets
  }
  puts "cts: scan_clk to [llength $scan_pins] partition pins on a row tree of $scan_tree_nets nets from [$scan_net getName]"

  # The tree builder makes the trees below every net that drives a sink's
  # clock pin directly, gated and cfg nets included, and leaves the trunk
  set tree_nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|DLL|ICG)} $master]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict set tree_nets [[$clock_pin getNet] getName] 1
  }
  # The tree builder looks the names up in the database, which escapes the
  # brackets of bus names, and splits them at spaces, not as a Tcl list
  set tree_nets [join [dict keys $tree_nets] " "]
  puts "cts: trees below [llength [split $tree_nets]] nets"
}

# Tree
# Leaves in clusters of up to 20 sinks within 20 um, LVT buffers. The tree
# builder's own latency balancing across the clock gates is off, because it
# put long delay chains on some branches (up to 190 ps late at 5,500
# sinks). The leaves are trimmed below instead.
set tree_args {}
if {$design eq "fec_top"} {
  set tree_args [list -clk_nets $tree_nets]
}
clock_tree_synthesis {*}$tree_args \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 20 \
  -delay_buffer_derate 0 \
  -no_insertion_delay \
  -repair_clock_nets

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition: clock gates near the root
# The tree builder takes each clock gate as one more leaf sink and builds
# the gated tree below it, so the gated registers came about 190 ps after
# the free ones (372 ps mean in the clean-checkout run), and the trim then
# delayed every free register to them. Each group of gates within 30 um now
# takes its clock from a BUFx12f of its own among them, driven from the
# output of the tree's root buffer. Fed beside the root buffer instead, from
# a BUFx16f at the pin, the gates came 25 ps later still: the pin lies some
# 150 um from the farthest gates.
proc clock_root_net {iterm} {
  # Up the buffers to the net below the one that the port or the clock mux
  # drives, which is the root buffer's output
  set net [$iterm getNet]
  set below $net
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $below
    }
    set below $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

if {$design eq "fec_port"} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    dict lappend gates [[clock_root_net $clock_pin] getName] [list $inst $x $y]
  }
  set group_index 0
  dict for {root members} $gates {
    set groups {}
    foreach member $members {
      lassign $member inst x y
      set joined -1
      set index 0
      foreach group $groups {
        lassign [lindex $group 0] first first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= 30 * $dbu} { set joined $index; break }
        incr index
      }
      if {$joined < 0} {
        lappend groups [list $member]
      } else {
        lset groups $joined [concat [lindex $groups $joined] [list $member]]
      }
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member inst x y
        incr sum_x $x
        incr sum_y $y
      }
      set name clock_gate_feed_$group_index
      set driver [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$driver findITerm A] connect [$block findNet $root]
      [$driver findITerm Y] connect $net
      $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $driver setPlacementStatus PLACED
      foreach member $group {
        set clock_pin [[lindex $member 0] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
      }
      puts "cts: $name from $root feeds [llength $group] clock gates"
      incr group_index
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Leaf trim
# Each leaf net whose sinks' mean arrival at SS lies well before the target
# gets BUFx4 cells in front of the cell that drives it, one a round. A
# BUFx4 ahead of a leaf buffer adds about 20 ps. In a partition the target
# is each clock's latest leaf.
if {$design eq "fec_port"} {
  foreach clock {core_clk rx_clk} {
    trim_leaves $clock 20.0 12
  }
}

if {$design eq "fec_top"} {
  $divider_clock connect $core_root_net
  dict set ::trim_skip [[$divider_clock getInst] getName]/CLK 1
  estimate_parasitics -placement
  # The trunk repeats its wires every 200 um, and a repair at 150 um split
  # the row's nets with buffers of its own
  repair_clock_nets -max_wire_length 200
  detailed_placement
  estimate_parasitics -placement
}

# Top: core_clk and cfg_clk to the partitions' flops
# The partitions' flops are aimed at 570 ps from the core_clk pin, the
# middle of the insertion window, or later if the trunk cannot be that
# early. A partition counts with its registers' mean arrival, which its
# views' session writes beside the models. Each column's registers are delayed to the same time by a chain in front
# of their tap, aimed so that the column's latest leaf lands on the target,
# and the trim then lifts the rest. The cfg tree follows, by a chain in
# front of the divider's clock pin.
if {$design eq "fec_top"} {
  # The registers' mean as the partition's SS view session measured it
  set channel [open [file join $::env(PORT_VIEWS) fec_port_slow.latency]]
  set block_latency [dict create fec_port/core_clk [lindex [read $channel] 1]]
  close $channel
  puts "cts: partition core_clk insertion [dict get $block_latency fec_port/core_clk] ps"
  set cfg_root [get_full_name [get_nets -of_objects [get_property [get_clocks cfg_clk] sources]]]
  set partition_root core_partition_root_net
  set register_roots [lmap net $column_nets {$net getName}]
  set ::branch_roots [dict create $partition_root 1 $cfg_root 1]
  foreach net $register_roots { dict set ::branch_roots $net 1 }

  set partition_leaves {}
  dict for {net mean} [leaf_arrivals core_clk $block_latency] {
    if {[branch_of $net] eq $partition_root} { lappend partition_leaves $mean }
  }
  if {[llength $partition_leaves] != 8} { error "found [llength $partition_leaves] partition pin nets, not 8" }
  set target [expr {max(570.0, [tcl::mathfunc::max {*}$partition_leaves])}]
  delay_branch core_clk $partition_root $target 26.0 20 $block_latency
  foreach root $register_roots {
    set means {}
    dict for {net mean} [leaf_arrivals core_clk $block_latency] {
      if {[branch_of $net] eq $root} { lappend means $mean }
    }
    set spread [expr {[tcl::mathfunc::max {*}$means] - [mean_of $means]}]
    delay_branch core_clk $root [expr {$target - $spread + 10.0}] 26.0 30 $block_latency
  }
  # Leave the register roots with the trunk nets, for the taps below
  lappend register_roots $partition_root
  # A trim buffer on the partition branch ends up driving one of its long
  # nets, so the partition pins are left to delay_branch alone
  foreach iterm $partition_clock_pins {
    dict set ::trim_skip [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
  trim_leaves core_clk 20.0 12 $target $block_latency

  # cfg_clk divider tap
  # A chain of BUFx4 in front of the divider kept half of its SS delay at
  # FF, while the core tree kept two thirds, so the cfg flops came 150 ps
  # before the core flops at FF. The divider hangs instead on the core
  # register tree, at the buffer near it whose SS arrival lies closest below
  # the target less the cfg tree's own delay. The two trees then share that
  # path and are built of the same cells below it.
  set divider_pin [[$divider_clock getInst] getName]/CLK
  set cfg_delay [expr {[branch_mean cfg_clk $cfg_root {}] - [get_property [get_pins $divider_pin] arrival_max_rise]}]
  set wanted [expr {$target - $cfg_delay}]
  lassign [[$divider_clock getInst] getLocation] divider_x divider_y
  lassign [register_tap $divider_x $divider_y 150 $wanted] tap tap_arrival
  if {$tap ne ""} {
    $divider_clock disconnect
    $divider_clock connect $tap
    estimate_parasitics -placement
    puts [format "cts: divider clock from %s at %.1f ps, wanted %.1f ps" [$tap getName] $tap_arrival $wanted]
  }
  # The tree builder does not balance the cfg tree's gated branch against
  # the rest when it is given the nets to build (88 ps of spread), so the
  # cfg leaves are trimmed to their own latest first. A cfg tree that then
  # lies late moves the divider to an earlier tap by as much.
  trim_leaves cfg_clk 20.0 12
  set late [expr {[branch_mean cfg_clk $cfg_root {}] - $target}]
  if {$late > 10.0} {
    lassign [register_tap $divider_x $divider_y 150 [expr {$tap_arrival - $late}]] tap tap_arrival
    if {$tap ne ""} {
      $divider_clock disconnect
      $divider_clock connect $tap
      estimate_parasitics -placement
      puts [format "cts: divider clock from %s at %.1f ps, the cfg tree %.1f ps late" [$tap getName] $tap_arrival $late]
    }
  }
  delay_branch cfg_clk $cfg_root $target 26.0 40 {} $divider_pin
  trim_leaves cfg_clk 20.0 12 $target

  # Forwarded clock
  # The control fabric clocks the AXI ports with cfg_clk_out, so it leaves
  # from the cfg leaf nearest its pin and reaches the pin about when the cfg
  # flops see their edge. From the cfg root it came 500 ps early, which read
  # as a 460 ps hold miss on every AXI input.
  set out_net [[$block findBTerm cfg_clk_out] getNet]
  set forward ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set forward [$iterm getInst] }
  }
  if {$forward eq ""} { error "cfg_clk_out has no driver" }
  set pin_box [[lindex [[$block findBTerm cfg_clk_out] getBPins] 0] getBBox]
  set nearest ""
  dict for {net mean} [leaf_arrivals cfg_clk] {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set forward_input [$forward findITerm A]
  $forward_input disconnect
  $forward_input connect [$block findNet $nearest]
  puts "cts: cfg_clk_out driven by [$forward getName] from $nearest"
  estimate_parasitics -placement
}

# SRAM clock pins back on the tree
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![string match BUF* $master_name] && ![string match CLKBUF* $master_name]} continue
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net eq "NULL"} continue
      set drives_register 0
      foreach load [$out_net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} { set drives_register 1 }
      }
      if {$drives_register} { lappend leaves $inst }
      lappend pending $out_net
    }
  }
  return $leaves
}

# Each SRAM clock pin gets a BUFx4 of its own beside the pin, fed from the
# net ahead of the nearest leaf buffer, so that the macro's wire loads no
# register leaf.
set sram_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set sram_index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm net
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers $net] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [expr {$best eq "" ? $net : [[$best findITerm A] getNet]}]
  # At the top, the nearest leaf's input came 100 ps after the flops that
  # drive the elastic store at FF. A tap 30 to 60 ps ahead of the target
  # still left the memory's clock pins with the registers that write them
  # once the BUFx4 and the pin's wire were counted (run top-n2: 701 against
  # 679 ps at SS, flat), and the address and data pins then took 8 points
  # of the top's area in hold buffers for the memory's 50 ps hold time. The
  # tap is therefore taken 110 to 150 ps ahead of the target, which puts
  # the clock pins about 50 ps ahead of those registers. Setup into the
  # memory had over 400 ps to spare in that run, and the read paths gain;
  # the outputs reach registers only after the memory's 240 ps clock to
  # output, so their hold is not at risk. Without such a tap within 60 um,
  # one within 120 um serves.
  #
  # The tap net often drives register leaves itself, or is a trim net. A
  # BUFx4 placed at the memory's pin hung its wire on that net: in the
  # clean-checkout run clean-5 column 5's memory buffer put 8 fF on a trim
  # net, which slowed that trim stage from about 20 to 36 ps and made the
  # port register below it the latest of the 528 (51.1 against 47.1 ps of
  # spread at SS). At the top the buffer is therefore placed beside the
  # tap's driver, so that the tap net takes only its input pin, and the
  # buffer drives the wire to the memory.
  if {$design eq "fec_top"} {
    set tap ""
    foreach radius {60 120} {
      lassign [register_tap $x $y $radius [expr {$target - 110.0}] 40.0] tap tap_arrival
      if {$tap ne ""} break
    }
    if {$tap ne ""} {
      set feed $tap
      foreach tap_iterm [$tap getITerms] {
        if {[$tap_iterm isOutputSignal]} {
          lassign [[$tap_iterm getInst] getLocation] x y
        }
      }
    } else {
      puts "cts: no register tap 110 to 150 ps ahead of the target near [[$iterm getInst] getName]"
    }
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_$sram_index]
  set sram_net [odb::dbNet_create $block sram_clock_net_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr sram_index
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$feed getName]"
}
global_connect

# Port budgets follow the mean arrival of the finished tree
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

set report [file join $build_dir reports 5_cts_clock.rpt]
report_clock_skew > $report
report_clock_min_period >> $report

# Timing repair
# Hold is repaired with 8 ps to spare, because the flat layout can read hold
# inside a partition 4 to 6 ps worse than the partition alone. Most hold
# buffers go on scan shift paths between neighbours of a chain.
repair_timing -setup -setup_margin 10 -repair_tns 100
# With SS and FF in one session, the generated clocks of the top take their
# SS latency at FF on the capture side, which read as hold misses of up to
# 350 ps that sign-off, one corner at a time, does not see. The top's hold
# is repaired in an FF session of its own (hold.tcl).
if {$design ne "fec_top"} {
  # Hold repair stops with an error at its buffer limit. What it leaves is
  # reported below and repaired again after global route.
  if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 20} message]} {
    puts "cts: hold repair stopped: $message"
  }
}
detailed_placement
check_placement -verbose
global_connect

write_db [file join $build_dir [expr {$design eq "fec_top" ? "5_1_cts.odb" : "5_cts.odb"}]]

# Timing at SS and FF
estimate_parasitics -placement
set report [file join $build_dir reports 5_cts_timing.rpt]
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_clock_skew >> $report
report_design_area >> $report
report_tns
report_wns
report_worst_slack -min
report_clock_skew
report_design_area
