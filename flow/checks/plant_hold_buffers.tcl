# Copy of a database with more hold-buffer area than the limit allows

source [file join [file dirname [info script]] session.tcl]
read_db [input_file [setting CHECK_DB]]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Areas as the check counts them
set cell_area 0.0
set hold_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only [$master getName]]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + [master_area $master]}]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [$inst findITerm D] ne "NULL" && [[$inst findITerm D] getNet] ne "NULL"} {
    lappend flops $inst
  }
}

# Buffers ahead of flop D pins, one point over the limit
set buffer [$db findMaster BUFx24_ASAP7_75t_L]
set share [expr {([setting HOLD_AREA_LIMIT 8] + 1.0) / 100.0}]
set count [expr {int(ceil(($share * $cell_area - $hold_area) / ((1.0 - $share) * [master_area $buffer])))}]
if {$count > [llength $flops]} {
  error "$count buffers are needed but only [llength $flops] flops are found"
}
for {set index 0} {$index < $count} {incr index} {
  set flop [lindex $flops $index]
  set data [$flop findITerm D]
  set net [$data getNet]
  set planted [odb::dbInst_create $block $buffer hold_planted_$index]
  set planted_net [odb::dbNet_create $block hold_planted_net_$index]
  $data disconnect
  $data connect $planted_net
  [$planted findITerm A] connect $net
  [$planted findITerm Y] connect $planted_net
  $planted setLocation {*}[$flop getLocation]
  $planted setPlacementStatus PLACED
}
global_connect
puts "plant_hold_buffers: $count BUFx24 hold buffers put ahead of flop D pins"
write_db [output_file [setting FAULT_DB]]
