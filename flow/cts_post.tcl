# LEAF BUFFERS
# The tree builder drives a sparse clock net, such as the few registers on the
# free clock (the unit enable registers) or a clone's spread leaf, from leaves
# up to 130 um across, which gave 142 ps of slew at SS in trial nD, and the
# packer's spread entry leaves 102 ps (trial nC). A register or SRAM farther
# than HUTIA_LEAF_REACH um from its driver gets a buffer for its group of such
# sinks, each group at most 20 um across. Tree buffers and clock
# gates are left to the tree.
#
# Each buffer stands halfway between the driver and its group, so that it
# halves the long wire rather than adding its delay at the end of it. At the
# group itself, a leaf buffer clocked pose.gyro_ready 91.4 ps after the mean
# at SS in run r3, against the port skew limit of 50 ps, and without one its
# slew was 92.5 ps (trial nG).
source $::env(HUTIA_FLOW)/icg_clone.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set reach [expr {$::env(HUTIA_LEAF_REACH) * $dbu}]
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [hutia_sink_point $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [$iterm getInst]
    if {[$sink findITerm GCLK] ne "NULL" || [regexp {^(BUF|CLKBUF|INV|HB)} [[$sink getMaster] getName]]} continue
    lassign [hutia_sink_point $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $iterm $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $far]} continue
  foreach group [hutia_split_groups $far 32 [expr {20 * $dbu}]] {
    set sx 0
    set sy 0
    set pins {}
    foreach point $group {
      incr sx [lindex $point 1]
      incr sy [lindex $point 2]
      lappend pins [get_pins [lindex $point 3]]
    }
    set n [llength $group]
    set name "leaf_buffer_$leaf_buffers"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -location [list [expr {($driver_x + double($sx) / $n) / 2 / $dbu}] [expr {($driver_y + double($sy) / $n) / 2 / $dbu}]] \
      -buffer_name $name -net_name "${name}_net"
    set leaf_net [[lindex $group 0 0] getNet]
    if {$leaf_net eq "NULL" || $leaf_net eq $net} {
      error "cts_post.tcl: no leaf buffer in front of [lindex $group 0 3]"
    }
    $leaf_net setSigType CLOCK
    incr leaf_buffers
  }
}
puts "cts_post.tcl: $leaf_buffers leaf buffers on clock sinks farther than $::env(HUTIA_LEAF_REACH) um from their driver"
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(HUTIA_SDC)
estimate_parasitics -placement

# DELAY CHAINS
# Trimmed to the mean arrival at SS (clock_trim.tcl), at most six rounds, and
# above any port register of clk later than 25 ps after the mean, half the
# port skew limit, since repair, routing and extraction move the tree after
# this point.
# The port budgets keep the reference register chosen above, which moves
# with the mean; the next stage reads the SDC again.
source $::env(HUTIA_FLOW)/clock_trim.tcl
hutia_trim_delay_chains clk slow 6 25

# USEFUL SKEW
# Up to three rounds over the 20 worst leaf nets. A buffer is kept only while
# hold at its registers' data pins stays above -20 ps (useful_skew.tcl).
source $::env(HUTIA_FLOW)/useful_skew.tcl
hutia_useful_skew 3 20 20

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
