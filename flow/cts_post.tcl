global sram_clocks
set block [ord::get_db_block]

# SRAM CLOCK GATES
# Each SRAM gets a clone of its clock gate of its own beside its clock pin,
# clocked from the tree net of the nearest clock gate, so that the SRAM sits
# on the register tree one gate deep rather than on a leaf shared with flops.
# The SRAM inputs come straight from registers, so their hold times want the
# SRAM clock no later than the registers' clock. The nearest gate's tree net can have a distant buffer, and
# final-3 still clocked the SRAMs 46 to 146 ps after their address registers
# at FF.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm ENA] ne "NULL"} {
    lappend gates $inst
  }
}

set index 0
foreach name [lsort -dictionary [dict keys $sram_clocks]] {
  set net [$block findNet [dict get $sram_clocks $name]]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [$gate findITerm GCLK] eq "NULL"} {
    error "cts_post.tcl: the clock of $name does not come from a clock gate"
  }
  set root [clock_root [[$gate findITerm CLK] getNet]]

  # Beside the clock pin, outside the macro
  set sram [$block findInst $name]
  set pin_box [[$sram findITerm clk] getBBox]
  set sram_box [$sram getBBox]
  set master [$gate getMaster]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set y [expr {$pin_y - [$master getHeight] / 2}]
  if {$pin_x - [$sram_box xMin] < [$sram_box xMax] - $pin_x} {
    set x [expr {[$sram_box xMin] - [$master getWidth] - [$block getDbUnitsPerMicron]}]
  } else {
    set x [expr {[$sram_box xMax] + [$block getDbUnitsPerMicron]}]
  }

  # Tree net of the nearest gate on the same clock
  set clock_net ""
  set best 0
  foreach other $gates {
    set other_net [[$other findITerm CLK] getNet]
    if {[clock_root $other_net] ne $root} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$clock_net eq "" || $distance < $best} {
      set clock_net $other_net
      set best $distance
    }
  }

  set clone [odb::dbInst_create $block $master "[$gate getName]_sram$index"]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$clone findITerm CLK] disconnect
  [$clone findITerm CLK] connect $clock_net
  set clone_net [odb::dbNet_create $block "[$net getName]_sram$index"]
  $clone_net setSigType CLOCK
  [$clone findITerm GCLK] connect $clone_net
  [$sram findITerm clk] connect $clone_net
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  puts "cts_post.tcl: $name clocked by [$clone getName] from [$clock_net getName]"
  incr index
}

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(HUTIA_SDC)
estimate_parasitics -placement

# HOLD CELLS
# The platform's '*xp*' pattern bars the HB delay cells. Freed for this
# repair, they give more delay per cell than buffers: final-1 inserted 10,964
# hold buffers here, and its detailed routing did not converge (32,367
# violations after the first pass, mostly on M2, in bins packed to 88%).
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
