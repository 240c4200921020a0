# openroad -gui -exit with QT_QPA_PLATFORM=offscreen; PICTURE_ODB and PICTURE_PNG name the files.
# With PICTURE_HEATMAP=placement, the placement density is drawn over the
# cells in bins of 10 x 10 um. With PICTURE_ROUTING=1, signal and clock
# wires are drawn over the cells (supply wires are left out, since the M8
# and M9 straps would hide the rest).
read_db $::env(PICTURE_ODB)

set routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING) eq "1"}]
gui::set_display_controls "Nets/*" visible [expr {$routing ? "true" : "false"}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
if {[info exists ::env(PICTURE_HEATMAP)]} {
  if {$::env(PICTURE_HEATMAP) ne "placement"} {
    error "layout_picture.tcl: unknown PICTURE_HEATMAP '$::env(PICTURE_HEATMAP)'"
  }
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 10
  gui::set_heatmap Placement GridY 10
  gui::set_heatmap Placement rebuild
}
gui::fit

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 900 $::env(PICTURE_PNG)
