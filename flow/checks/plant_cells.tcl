# Copy of a database with cells added beyond the utilization window

source [file join [file dirname [info script]] session.tcl]
read_db [input_file [setting CHECK_DB]]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# Unconnected buffers in the core's corner, two points above the window.
# The rows stand in for the free core, which is slightly larger.
set buffer [$db findMaster BUFx24_ASAP7_75t_L]
set wanted [expr {([setting UTILIZATION_TARGET 56] + [setting UTILIZATION_WINDOW 1] + 2.0) / 100.0 * $row_area}]
set count [expr {max(0, int(ceil(($wanted - $cell_area) / [master_area $buffer])))}]
set core [$block getCoreArea]
for {set index 0} {$index < $count} {incr index} {
  set planted [odb::dbInst_create $block $buffer planted_cell_$index]
  $planted setLocation [$core xMin] [$core yMin]
  $planted setPlacementStatus PLACED
}
puts "plant_cells: $count BUFx24 cells added to [format %.1f $cell_area] um2 over [format %.1f $row_area] um2 of rows"
write_db [output_file [setting FAULT_DB]]
