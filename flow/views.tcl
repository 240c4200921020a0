source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

if {[llength $view_corner] != 1} {
  error "views.tcl: one corner a session, got '$view_corner'"
}

# DESIGN AND ONE CORNER
# write_timing_model counts the port driver into every arc, which makes hold
# at the top look better than it is. The model is written from a copy of the
# SDC without set_driving_cell.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/6_final.odb

set handle [open $results/6_final.sdc]
set constraints [read $handle]
close $handle
set model_sdc $views/${design}_model.sdc
set handle [open $model_sdc w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $handle $line
  }
}
close $handle
read_sdc $model_sdc
file delete $model_sdc

if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$view_corner.spef
file delete $design.totCap
read_spef $views/${design}_$view_corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$view_corner -cell_name $design $views/${design}_$view_corner.lib

# CORNER-FREE VIEWS
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  file copy -force $results/6_final.sdc $views/$design.sdc
}

foreach view [list $views/${design}_$view_corner.spef $views/${design}_$view_corner.lib] {
  if {![file exists $view] || [file size $view] == 0} {
    error "views.tcl: $view is missing or empty"
  }
}
puts "views.tcl: $view_corner views written to $views"
