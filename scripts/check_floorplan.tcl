foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_floorplan: FAIL $name is not set or missing"
    exit 1
  }
}

# TARGETS
set target_utilization 54.0
set utilization_tolerance 2.0
# A placed utilization above the band is a listed miss up to this figure,
# and only while signoff/pending holds its row.
set listed_utilization 56.5
set listed_utilization_row floorplan_utilization
set target_aspect 2.0
set frozen_core_area 34859.0
set sram_master fakeram_256x64
set sram_count 8
set channel_width 15.0
set pair_gap 2.0
set row_bottom 12.0
set row_bottom_tolerance 1.5
set chain_count 16
set non_scan_flops 4
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_pin_layer M9
set south_order {
  m_axis_tdata m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser
  m_axi_araddr m_axi_arlen m_axi_arcache m_axi_arprot m_axi_arvalid m_axi_arready
  m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid m_axi_rready
}
set west_ports {
  gyro_* apb_* clk rst_n pclk presetn test_mode scan_en scan_in* scan_out*
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# FLOW SETTINGS
set settings {}
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    fail "setting $name missing from $::env(CHECK_CONFIG)"
    dict set settings $name ""
  }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[dict get $settings $name] ni $signal_layers} {
    fail "$name is [dict get $settings $name], outside [lindex $signal_layers 0] to [lindex $signal_layers end]"
  }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne [lindex $signal_layers end]} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not [lindex $signal_layers end]"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $target_aspect) > 0.001 * $target_aspect} {
  fail [format "die aspect %.3f, target %.1f" $aspect $target_aspect]
}
if {$core_width * $core_height < $frozen_core_area} {
  fail [format "core area %.0f um2, below the frozen %.0f um2" [expr {$core_width * $core_height}] $frozen_core_area]
}

set area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
# The target holds for the placed database, before the tree, hold repair and
# fill add cells. On a later database (CHECK_SKIP_UTILIZATION=1) the figure
# is printed and not judged.
if {[info exists ::env(CHECK_SKIP_UTILIZATION)] && $::env(CHECK_SKIP_UTILIZATION) eq "1"} {
  puts [format "check_floorplan: utilization %.1f%% (every instance, fill included) not judged: the %.0f%% target is for placement" $utilization $target_utilization]
} elseif {abs($utilization - $target_utilization) > $utilization_tolerance} {
  set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]
  if {[info exists ::env(CHECK_PENDING)]} {
    set pending_file $::env(CHECK_PENDING)
  }
  set listed 0
  if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
      if {[lindex [split [string trim $line]] 0] eq $listed_utilization_row} {
        set listed 1
      }
    }
    close $handle
  }
  if {$listed && $utilization > $target_utilization && $utilization <= $listed_utilization} {
    puts [format "check_floorplan: MISS utilization %.2f%%, target %.0f%% +/- %.1f, listed in signoff/pending (%s) up to %.1f%%" \
            $utilization $target_utilization $utilization_tolerance $listed_utilization_row $listed_utilization]
  } else {
    fail [format "utilization %.2f%%, target %.0f%% +/- %.1f" $utilization $target_utilization $utilization_tolerance]
  }
}
puts [format "check_floorplan: die %.2f x %.2f um, aspect %.3f, core %.2f x %.2f um, utilization %.1f%%" $die_width $die_height $aspect $core_width $core_height $utilization]

# SRAM ROW
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
if {[llength $srams] != $sram_count} {
  fail "[llength $srams] $sram_master instances, expected $sram_count"
} else {
  set first [[lindex $srams 0] getBBox]
  set last [[lindex $srams end] getBBox]
  set west_margin [um [expr {[$first xMin] - [$core xMin]}]]
  set east_margin [um [expr {[$core xMax] - [$last xMax]}]]
  if {abs($west_margin - $east_margin) > 1.0} {
    fail [format "SRAM row off centre: %.2f um west, %.2f um east" $west_margin $east_margin]
  }
  for {set index 0} {$index < $sram_count} {incr index 2} {
    set west [lindex $srams $index]
    set east [lindex $srams [expr {$index + 1}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "pair [$west getName] [$east getName] is [$west getOrient] [$east getOrient], not MY R0"
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($channel - $channel_width) > 0.1} {
      fail [format "channel of pair %s is %.3f um, not %.1f" [$west getName] $channel $channel_width]
    }
    if {$index + 2 < $sram_count} {
      set next [lindex $srams [expr {$index + 2}]]
      set gap [um [expr {[[$next getBBox] xMin] - [[$east getBBox] xMax]}]]
      if {abs($gap - $pair_gap) > 0.1} {
        fail [format "pairs %s and %s stand %.3f um apart, not %.1f" [$east getName] [$next getName] $gap $pair_gap]
      }
      set box [list [[$east getBBox] xMax] [[$east getBBox] yMin] [[$next getBBox] xMin] [[$east getBBox] yMax]]
      set covered 0
      foreach blockage [$block getBlockages] {
        set shape [$blockage getBBox]
        if {![$blockage isSoft] && [$shape xMin] <= [lindex $box 0] && [$shape yMin] <= [lindex $box 1] &&
            [$shape xMax] >= [lindex $box 2] && [$shape yMax] >= [lindex $box 3]} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "no hard blockage between [$east getName] and [$next getName]"
      }
    }
  }
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$box yMin] != [$first yMin]} {
      fail "[$sram getName] is not in line with the row"
    }
    if {[$box yMax] > [$core yMin] + [$core dy] / 2} {
      fail "[$sram getName] reaches above the south half"
    }
  }
  set bottom [um [expr {[$first yMin] - [$core yMin]}]]
  if {abs($bottom - $row_bottom) > $row_bottom_tolerance} {
    fail [format "SRAM row %.2f um above the core edge, target %.0f" $bottom $row_bottom]
  }
  puts [format "check_floorplan: SRAM row from %.2f um, %.2f um above the core" [um [$first xMin]] $bottom]
}

# HALOS
# No row may come closer to an SRAM than the halo.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
if {$halo_x <= 0 || $halo_y <= 0} {
  fail "macro halo is not positive"
}
foreach sram $srams {
  set box [$sram getBBox]
  foreach row [$block getRows] {
    set shape [$row getBBox]
    if {[$shape xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$shape xMax] &&
        [$shape yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$shape yMax]} {
      fail "row [$row getName] enters the halo of [$sram getName]"
      break
    }
  }
}

# PINS
set expected {}
foreach name $south_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name} {
      lappend bits [list -1 $name]
    } elseif {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    fail "no port $name"
  }
  lappend expected {*}[lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $signal_layers} {
    fail "port $name on $layer"
  }
  set on_west [expr {[$box xMin] == [$die xMin]}]
  set on_south [expr {[$box yMin] == [$die yMin]}]
  set wants_west 0
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set wants_west 1
    }
  }
  if {$name in $expected} {
    if {!$on_south} {
      fail "port $name is not on the south edge"
    }
    lappend south [list [$box xMin] $name]
  } elseif {$wants_west} {
    if {!$on_west} {
      fail "port $name is not on the west edge"
    }
  } else {
    fail "port $name belongs to no edge"
  }
}
set placed_order [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
if {$placed_order ne $expected} {
  for {set index 0} {$index < [llength $expected]} {incr index} {
    if {[lindex $placed_order $index] ne [lindex $expected $index]} {
      fail "south pin $index is [lindex $placed_order $index], expected [lindex $expected $index]"
      break
    }
  }
}
puts "check_floorplan: [llength $placed_order] south pins checked in order"

# SIGNAL ROUTING
# Every wire and via of a routed signal net stays within the signal layers.
set decoder [odb::dbWireDecoder]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer ""
    if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$step == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$step == $::odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    }
    if {$layer ne "" && $layer ni $signal_layers} {
      incr high
      break
    }
  }
}
if {$high} {
  fail "$high signal nets routed above [lindex $signal_layers end]"
}

# SCAN CHAINS
# Traced in the netlist from each scan_in port through the SI pins to its
# scan_out port. SDFH drives only QN, so a flop's QN net leads to the next SI.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$object getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Loads of a net through buffers and inverters only
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

set sequential {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
    dict set sequential [$inst getName] $master
  }
}
set plain [dict filter $sequential script {name master} {expr {![string match SDF* $master]}}]
if {[dict size $plain] != $non_scan_flops} {
  fail "[dict size $plain] flops without scan, expected $non_scan_flops: [dict keys $plain]"
}

set chained {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set domains {}
  set length 0
  set end ""
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $index: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $chained [$object getName]]} {
      fail "chain $index: [$object getName] is on two chains or a loop"
      break
    }
    dict set chained [$object getName] $index
    dict set domains [clock_port [[$object findITerm CLK] getNet]] 1
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends at '$end', not at scan_out\[$index\]"
  }
  if {[dict size $domains] != 1 || [dict exists $domains ""]} {
    fail "chain $index spans clock domains [dict keys $domains]"
  }
  if {$last ne ""} {
    lassign [driver_of [[$last findITerm D] getNet]] kind source
    while {$kind eq "pin" && [regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
      set through [lindex [lmap iterm [[$source getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      lassign [driver_of [$through getNet]] kind source
    }
    if {$kind eq "pin" && [[$source getInst] findITerm CLK] ne "NULL"} {
      set from [clock_port [[[$source getInst] findITerm CLK] getNet]]
      if {$from ne [lindex [dict keys $domains] 0]} {
        fail "chain $index ends on [$last getName], which captures from $from"
      }
    }
  }
  puts "check_floorplan: chain $index, $length flops on [dict keys $domains]"
}
set scan_flops [dict size [dict filter $sequential script {name master} {string match SDF* $master}]]
if {[dict size $chained] != $scan_flops} {
  fail "[dict size $chained] of $scan_flops scan flops are on a chain"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_floorplan: FAIL $failure"
  }
  exit 1
}
puts "check_floorplan: PASS"
