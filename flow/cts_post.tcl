global sram_clocks
set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM joins its own leaf net, below its clock root and through buffers
# only, that clocks the flop nearest to its clock pin. One leaf each keeps
# the 25 fF SRAM clock pins from piling up on one buffer.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$inst findITerm CLK] eq $iterm && [$inst findITerm GCLK] eq "NULL"} {
        dict lappend leaves [$net getName] $inst
      }
    }
  }
  return $leaves
}

# A gated SRAM clock may hang below any clone of its clock gate
# (icg_clone.tcl), since the clones share the gate's inputs.
proc gate_roots {block net_name} {
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "cts_post.tcl: clock net $net_name is gone"
  }
  set roots [list $root]
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "GCLK"} continue
    set gate [[$iterm getInst] getName]
    foreach inst [$block getInsts] {
      if {[string first "${gate}_clone" [$inst getName]] == 0} {
        lappend roots [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $roots
}

set taken {}
dict for {name net_name} $sram_clocks {
  set sram [$block findInst $name]
  # Distance counts from the SRAM's clock pin, on the macro's edge
  set pin_box [[$sram findITerm clk] getBBox]
  set sram_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set sram_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set leaves {}
  foreach root [gate_roots $block $net_name] {
    set leaves [dict merge $leaves [tree_leaves $root]]
  }
  set best ""
  set best_distance 0
  dict for {leaf flops} $leaves {
    if {[dict exists $taken $leaf]} continue
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts_post.tcl: no register leaf under $net_name for $name"
  }
  dict set taken $best 1
  [$sram findITerm clk] connect [$block findNet $best]
  puts "cts_post.tcl: $name clocked from $best"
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
