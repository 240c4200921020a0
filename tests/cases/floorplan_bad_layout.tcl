# Swaps two south pins, turns the first SRAM to R0 and makes the die 2 um
# taller in a copy of the placed database, which check_floorplan.tcl must
# reject.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set first [lindex [[$block findBTerm "m_axis_tdata\[0\]"] getBPins] 0]
set second [lindex [[$block findBTerm "m_axis_tdata\[1\]"] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set layer [$first_box getTechLayer]
set first_shape [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
set pin [odb::dbBPin_create [$block findBTerm "m_axis_tdata\[0\]"]]
odb::dbBox_create $pin $layer {*}$second_shape
$pin setPlacementStatus FIRM
set pin [odb::dbBPin_create [$block findBTerm "m_axis_tdata\[1\]"]]
odb::dbBox_create $pin $layer {*}$first_shape
$pin setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 2 * [$block getDbUnitsPerMicron]}]
$block setDieArea $taller

write_db $::env(BAD_ODB)
