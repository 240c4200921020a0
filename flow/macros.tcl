set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# SRAM BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "macros.tcl: expected 8 fakeram_256x64, found [llength $banks]"
}

set master [[$block findInst [lindex $banks 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# ROW OF FACING PAIRS
# Each pair is an MY bank and an R0 bank with their pins facing across a
# 15 um channel, which keeps rows of 14 um with taps beside the 0.5 um halos.
# Pairs stand back to back 2 um apart.
set channel 15.0
set gap 2.0
set pair_width [expr {2 * $sram_width + $channel}]
set row_width [expr {4 * $pair_width + 3 * $gap}]
set row_x0 [expr {$core_x0 + ($core_width - $row_width) / 2.0}]

# The bottom edge sits about 12 um above the core on a 2.16 um step, which is
# common to the rows (0.27 um) and the M4 tracks (0.048 um) that the pins use.
set row_y0 [expr {round(($core_y0 + 12.0) / 2.16) * 2.16}]

set site 0.054
proc on_site {x origin site} {
  return [expr {$origin + round(($x - $origin) / $site) * $site}]
}

for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$row_x0 + $pair * ($pair_width + $gap)}]
  set west [lindex $banks [expr {2 * $pair}]]
  set east [lindex $banks [expr {2 * $pair + 1}]]
  place_macro -macro_name $west -location [list [on_site $x $core_x0 $site] $row_y0] -orientation MY
  [$block findInst $west] setPlacementStatus FIRM
  set x [expr {$x + $sram_width + $channel}]
  place_macro -macro_name $east -location [list [on_site $x $core_x0 $site] $row_y0] -orientation R0
  [$block findInst $east] setPlacementStatus FIRM
}

# BLOCKAGES
# Hard placement blockage in the 2 um gaps between back-to-back pairs
for {set pair 0} {$pair < 3} {incr pair} {
  set east [$block findInst [lindex $banks [expr {2 * $pair + 1}]]]
  set west [$block findInst [lindex $banks [expr {2 * $pair + 2}]]]
  set x0 [[$east getBBox] xMax]
  set x1 [[$west getBBox] xMin]
  set y0 [[$east getBBox] yMin]
  set y1 [[$east getBBox] yMax]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  puts "macros.tcl: hard blockage [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]"
}

foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "macros.tcl: %s %s at %.3f %.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
