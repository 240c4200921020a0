# Damages a copy of the placed database in three ways that check_place.tcl
# must report: two SRAMs overlap, a cell loses its supply, a flop its clock.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
set first [lindex [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $srams] 1]
lassign [$first getLocation] x y
$first setPlacementStatus PLACED
$first setLocation [expr {$x - 20000}] $y
$first setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    [$inst findITerm CLK] disconnect
    puts "damaged [$inst getName]"
    break
  }
}

write_db $::env(BAD_ODB)
