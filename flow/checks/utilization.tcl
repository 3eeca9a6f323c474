# Utilization of a partition: standard cells and taps over the core less
# the macros and their keep-outs

source [file join [file dirname [info script]] session.tcl]
read_db [input_file [setting CHECK_DB]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

proc box_area {x0 y0 x1 y1} {
  global dbu
  return [expr {double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
}

# Cells and taps, without fill and decap
set cell_area 0.0
set tap_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  set area [box_area 0 0 [$master getWidth] [$master getHeight]]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area <= 0.0} {
  error "$level has no standard cells"
}
if {![llength $macros]} {
  error "$level has no macros, so its SRAMs are missing"
}

# Macros and keep-outs
# The keep-out covers every side of a macro but its pin edge, which is
# found from where its signal pins lie. Both are clipped to the core.
set keep_out [expr {round([setting MACRO_KEEP_OUT 1.08] * $dbu)}]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set blocked {}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set macro_area [expr {$macro_area + [box_area $x0 $y0 $x1 $y1]}]

  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pins
  }
  if {!$pins} {
    error "[$inst getName] has no signal pins"
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  set distances [dict create west [expr {$pin_x - $x0}] east [expr {$x1 - $pin_x}] \
    south [expr {$pin_y - $y0}] north [expr {$y1 - $pin_y}]]
  set pin_edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]

  set grown [list [expr {$x0 - $keep_out}] [expr {$y0 - $keep_out}] [expr {$x1 + $keep_out}] [expr {$y1 + $keep_out}]]
  set side_index [dict get {west 0 south 1 east 2 north 3} $pin_edge]
  lset grown $side_index [lindex [list $x0 $y0 $x1 $y1] $side_index]
  lassign $grown x0 y0 x1 y1
  lappend blocked [list [expr {max($x0, $core_x0)}] [expr {max($y0, $core_y0)}] \
    [expr {min($x1, $core_x1)}] [expr {min($y1, $core_y1)}]]
  puts [format "macro %s: %s, pins on the %s edge" [$inst getName] [[$inst getMaster] getName] $pin_edge]
}

# Area of the union of the blocked boxes, on the grid of their edges
set xs [lsort -integer -unique [concat {*}[lmap box $blocked {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $blocked {list [lindex $box 1] [lindex $box 3]}]]]
set blocked_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [lindex $xs $i]
    set y [lindex $ys $j]
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} {
        set blocked_area [expr {$blocked_area + [box_area $x $y [lindex $xs $i+1] [lindex $ys $j+1]]}]
        break
      }
    }
  }
}

set core_area [box_area $core_x0 $core_y0 $core_x1 $core_y1]
set free_area [expr {$core_area - $blocked_area}]
set row_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_area [expr {$row_area + [box_area [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]}]
}

# Verdict
set target [setting UTILIZATION_TARGET 56]
set window [setting UTILIZATION_WINDOW 1]
set utilization [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
set rows [list \
  [list "standard cells" [format %.1f $cell_area]] \
  [list taps [format %.1f $tap_area]] \
  [list core [format %.1f $core_area]] \
  [list "macros ([llength $macros])" [format %.1f $macro_area]] \
  [list "macros with keep-outs" [format %.1f $blocked_area]] \
  [list "core less macros and keep-outs" [format %.1f $free_area]] \
  [list rows [format %.1f $row_area]] \
  [list "utilization (%)" [format %.2f $utilization]] \
  [list "cells and taps over rows (%)" [format %.2f [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]]]
write_table [setting CHECK_REPORT] "Utilization of $level, target $target% +/- $window" {Item "Area (um2)"} $rows
if {abs($utilization - $target) > $window} {
  miss [format "utilization of %s is %.2f%%, outside %s%% +/- %s" $level $utilization $target $window]
}
finish utilization
