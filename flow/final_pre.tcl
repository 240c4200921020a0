# M8 and M9 carry only the grid and have no resistance in the platform, which
# stops the drop analysis. Values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# NAMES
# Verilog gives instances and nets one name space, so an instance that has a
# net's name makes the written netlist unreadable. Such an instance gets
# '_cell' appended. Run final-1 needed this for the 205 enable gates that
# icg_clone.tcl then named after their output nets; it names them so itself
# now, and this finds nothing.
set renamed 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    if {[$block findInst "${name}_cell"] ne "NULL" || ![$inst rename "${name}_cell"]} {
      error "final_pre.tcl: cannot rename instance $name, which has a net's name"
    }
    incr renamed
  }
}
puts "final_pre.tcl: $renamed instances renamed apart from nets"
