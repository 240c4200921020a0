# Reads a few arcs of the block's Liberty view and the same figures from the
# final database at the view's corner, one side a session.
#
#   ARCS_SIDE=block: run through the flow (make liberty-arcs), which loads
#     the corner's cell libraries; reads ARCS_ODB, ARCS_SDC and ARCS_SPEF.
#   ARCS_SIDE=model: plain openroad; reads ARCS_LIB and ARCS_NETLIST (for
#     the port list only).
#
# Each side prints lines "arcs: NAME VALUE" in ps and fF, which
# scripts/liberty_arcs.py pairs up.

set side $::env(ARCS_SIDE)
set output_ports {m_axis_tdata[0] m_axis_tvalid m_axi_araddr[6] gyro_ready}
set input_ports {m_axi_rdata[0] m_axi_rvalid m_axis_tready gyro_valid gyro_data[0]}
set period 1000.0

# DESIGN
if {$side eq "block"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(ARCS_ODB)
  read_sdc $::env(ARCS_SDC)
  read_spef $::env(ARCS_SPEF)
} elseif {$side eq "model"} {
  read_liberty $::env(ARCS_LIB)

  # Wrapper with the block's ports, taken from the final netlist's header
  set handle [open $::env(ARCS_NETLIST)]
  set ports {}
  set declarations {}
  set in_header 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^module hutia_eis} $line]} {
      set in_header 1
      continue
    }
    if {!$in_header} {
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*(wire|[A-Za-z_0-9]+\s+[\\A-Za-z_])} $line] && [llength $ports] > 0} {
      break
    }
  }
  close $handle
  if {[llength $ports] == 0} {
    error "liberty_arcs.tcl: no ports read from $::env(ARCS_NETLIST)"
  }
  set wrapper [file join [file dirname $::env(ARCS_LIB)] arcs_top.v]
  set handle [open $wrapper w]
  puts $handle "module arcs_top([join $ports {, }]);"
  puts $handle [join $declarations "\n"]
  set connections {}
  foreach name $ports {
    lappend connections ".$name\($name\)"
  }
  puts $handle "  hutia_eis block([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design arcs_top
  file delete $wrapper

  create_clock -name clk -period $period [get_ports clk]
  create_clock -name pclk -period 5000 [get_ports pclk]
  set_load 5 [get_ports {m_axis_* m_axi_*} -filter "direction == output"]
  set_load 10 [get_ports {gyro_* apb_* scan_out*} -filter "direction == output"]
} else {
  error "liberty_arcs.tcl: ARCS_SIDE is '$side', not block or model"
}
set_propagated_clock [get_clocks clk]

# Input and output delays of 0 at the clock edge, with no uncertainty, so
# that slack reads as the arc itself.
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk [get_ports $input_ports]
set_output_delay 0 -clock clk [get_ports $output_ports]

proc path_arrival {path_end} {
  set points [get_property $path_end points]
  return [get_property [lindex $points end] arrival]
}

proc measure {label} {
  global output_ports input_ports period

  # CLOCK TO OUTPUT
  foreach port $output_ports {
    foreach {kind delay} {max max min min} {
      set path_end [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
      if {$path_end eq ""} {
        error "liberty_arcs.tcl: no $delay path to $port"
      }
      puts [format "arcs: %s clock_to_output_%s %s %.2f" $label $kind $port [path_arrival $path_end]]
    }
  }

  # SETUP AND HOLD AT INPUTS
  # With the input at the clock edge, setup is the period less the setup
  # slack, and hold is the negative of the hold slack.
  foreach port $input_ports {
    set path_end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    if {$path_end eq ""} {
      error "liberty_arcs.tcl: no setup path from $port"
    }
    puts [format "arcs: %s setup %s %.2f" $label $port [expr {$period - [get_property $path_end slack]}]]
    set path_end [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1]
    if {$path_end eq ""} {
      error "liberty_arcs.tcl: no hold path from $port"
    }
    puts [format "arcs: %s hold %s %.2f" $label $port [expr {-[get_property $path_end slack]}]]
  }
}

# CLOCK PIN CAPACITANCE
# The model's pin capacitance against the pin and wire load of the clock
# port's net in the block.
foreach port {clk pclk} {
  if {$side eq "model"} {
    set lib_pin [get_lib_pins */hutia_eis/$port]
    puts [format "arcs: model capacitance %s %.3f" $port [get_property $lib_pin capacitance]]
  } else {
    # The port's net carries the port's name in the flow's netlist
    if {[get_nets -quiet $port] eq ""} {
      error "liberty_arcs.tcl: no net named $port"
    }
    with_output_to_variable report [list report_net -digits 4 $port]
    # One value, or the least and greatest over rise and fall
    if {![regexp {Total capacitance:\s*[0-9.]+-?([0-9.]*)} $report whole total]} {
      error "liberty_arcs.tcl: no total capacitance in the report of $port"
    }
    if {$total eq ""} {
      regexp {([0-9.]+)$} $whole -> total
    }
    puts [format "arcs: block capacitance %s %.3f" $port $total]
  }
}

# The block is measured with the SDC's derates, as sign-off times it, and
# without them, as the model was characterized.
if {$side eq "model"} {
  measure model
} else {
  measure derated
  unset_timing_derate
  measure block
}
