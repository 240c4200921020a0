# Adds buffers at the core origin of a copy of the placed database until the
# placed utilization is two points above the listed figure, which
# check_floorplan.tcl must reject although signoff/pending lists the miss.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set cell_area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
set handle [open scripts/check_floorplan.tcl]
if {![regexp -line {^set listed_utilization ([0-9.]+)$} [read $handle] -> listed]} {
  error "floorplan_dense.tcl: no listed utilization in check_floorplan.tcl"
}
close $handle
set wanted [expr {($listed + 2.0) / 100.0 * $core_area}]
set index 0
while {$area < $wanted} {
  set inst [odb::dbInst_create $block $master dense_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  set area [expr {$area + $cell_area}]
  incr index
}
puts "floorplan_dense.tcl: $index buffers added"
write_db $::env(BAD_ODB)
