set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Bits of a port, LSB first
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "pins.tcl: no port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc edge_list {block names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[port_bits $block $name]
  }
  return $pins
}

# SOUTH EDGE
# The NoC bridge abuts here: AXI4-Stream, then AR, then R, west to east.
set south [edge_list $block {
  m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser
  m_axi_araddr m_axi_arlen m_axi_arcache m_axi_arprot m_axi_arvalid m_axi_arready
  m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid m_axi_rready
}]

# WEST EDGE
# South to north: gyro next to the pose unit, clocks and test in the middle,
# APB at the north end.
set west [edge_list $block {
  gyro_data gyro_valid gyro_ready
  clk rst_n test_mode scan_en scan_in scan_out pclk presetn
  apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb apb_pprot
  apb_prdata apb_pready apb_pslverr
}]

set placed [concat $south $west]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "pins.tcl: port [$bterm getName] has no edge"
  }
}

# South pins on M5 every 14 tracks, centred on the die
set track 0.048
set pitch [expr {14 * $track}]
set start [expr {($die_width - ([llength $south] - 1) * $pitch) / 2.0}]
set start [expr {0.012 + round(($start - 0.012) / $track) * $track}]
set x $start
foreach pin $south {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# West pins on M4 every 12 tracks, centred on the die
set pitch [expr {12 * $track}]
set start [expr {($die_height - ([llength $west] - 1) * $pitch) / 2.0}]
set start [expr {0.012 + round(($start - 0.012) / $track) * $track}]
set y $start
foreach pin $west {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

puts "pins.tcl: [llength $south] pins on the south edge, [llength $west] on the west edge"
