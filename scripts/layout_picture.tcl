# openroad -gui -exit with QT_QPA_PLATFORM=offscreen; PICTURE_ODB and PICTURE_PNG name the files
read_db $::env(PICTURE_ODB)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::fit

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 900 $::env(PICTURE_PNG)
