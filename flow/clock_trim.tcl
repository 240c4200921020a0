# DELAY CHAIN TRIM
# The tree builder balances each gated branch against its own estimate of the
# branch's insertion delay and pads the others with chains of single-fanout
# buffers. In run p1 the free clock's chain (16 buffers) and the pose unit's
# chains left their registers 70 to 160 ps after the mean arrival of all
# registers at SS: pose.gyro_ready 69.1 ps off the mean (port skew), and
# packer.stop_before launching 180 ps after the cache slots that it feeds
# (setup -14.66 ps). Here each chain whose registers arrive later than the
# mean by more than half a buffer loses that many of its buffers, and the
# timing is measured again after each round. Chains above a clock gate are
# left alone, because the gate's clock pin sets the time its enable has:
# trimming those too took setup after the tree from -20.4 to -93.5 ps in a
# trial on run p1's tree.
#
# Sourced by cts_post.tcl once the SDC has been read with the tree built.

proc hutia_is_buffer {inst} {
  return [regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]
}

proc hutia_net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc hutia_buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc hutia_buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The single sink of a buffer's output net, if that sink is a buffer
proc hutia_chain_next {inst} {
  set net [[hutia_buffer_output $inst] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set sinks [hutia_net_sinks $net]
  if {[llength $sinks] != 1} {
    return ""
  }
  set next [[lindex $sinks 0] getInst]
  if {![hutia_is_buffer $next]} {
    return ""
  }
  return $next
}

# Chains of at least three buffers on clock nets, each an ordered list from
# the root side
proc hutia_delay_chains {block} {
  set linked {}
  foreach inst [$block getInsts] {
    if {![hutia_is_buffer $inst]} continue
    set net [[hutia_buffer_output $inst] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set next [hutia_chain_next $inst]
    if {$next ne ""} {
      dict set linked [$next getName] 1
    }
  }
  set chains {}
  foreach inst [$block getInsts] {
    if {![hutia_is_buffer $inst] || [dict exists $linked [$inst getName]]} continue
    set chain [list $inst]
    set next [hutia_chain_next $inst]
    while {$next ne ""} {
      lappend chain $next
      set next [hutia_chain_next $next]
    }
    if {[llength $chain] >= 3} {
      lappend chains $chain
    }
  }
  return $chains
}

# Clock pins of the registers and macros below a net, through buffers,
# inverters and clock gates, named without the escapes that the database
# keeps in front of brackets; empty if a clock gate is among them
proc hutia_clock_sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [hutia_net_sinks $current] {
      set inst [$iterm getInst]
      set gclk [$inst findITerm GCLK]
      if {$gclk ne "NULL"} {
        return {}
      } elseif {[regexp {^(BUF|CLKBUF|INV)} [[$inst getMaster] getName]]} {
        set out [[hutia_buffer_output $inst] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } else {
        lappend found [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}

# Take a buffer out of a chain: its sink moves to its input net
proc hutia_remove_chain_buffer {block inst} {
  set in_net [[hutia_buffer_input $inst] getNet]
  set out_net [[hutia_buffer_output $inst] getNet]
  set sink [lindex [hutia_net_sinks $out_net] 0]
  $sink disconnect
  $sink connect $in_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc hutia_trim_delay_chains {clock corner max_rounds} {
  set block [ord::get_db_block]
  set removed 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $corner]} {
      error "clock_trim.tcl: no arrival of $clock at corner $corner"
    }
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set arrival {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        dict set arrival [string map {\\ ""} [sta::get_full_name $pin]] [sta::time_sta_ui [dict get $corners $corner]]
      }
    }

    set candidates {}
    foreach chain [hutia_delay_chains $block] {
      set head [lindex $chain 0]
      set last [lindex $chain end-1]
      if {[regexp {[][]} "[$head getName] [$last getName]"]} continue
      set step [expr {([get_property [get_pins [$last getName]/Y] arrival_max_rise] \
                       - [get_property [get_pins [$head getName]/A] arrival_max_rise]) / ([llength $chain] - 1)}]
      set sinks {}
      set times {}
      foreach pin [hutia_clock_sinks_below [[hutia_buffer_output [lindex $chain end]] getNet]] {
        if {[dict exists $arrival $pin]} {
          lappend sinks $pin
          lappend times [dict get $arrival $pin]
        }
      }
      if {![llength $times] || $step <= 0} continue
      set excess [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
      set count [expr {min(int($excess / $step + 0.5), [llength $chain] - 1)}]
      if {$count > 0} {
        lappend candidates [list $excess $chain $count $sinks $step]
      }
    }
    if {![llength $candidates]} break

    # Chains one below the other share sinks: only the later one is trimmed
    # in a round, and the other is measured again in the next.
    set moved {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate excess chain count sinks step
      set nested 0
      foreach pin $sinks {
        if {[dict exists $moved $pin]} {
          set nested 1
          break
        }
      }
      if {$nested} continue
      foreach pin $sinks {
        dict set moved $pin 1
      }
      puts [format "clock_trim.tcl: chain at %s (%d buffers, %d sinks) %.1f ps after the mean of %.1f ps, %d buffers of %.1f ps removed" \
        [[lindex $chain 0] getName] [llength $chain] [llength $sinks] $excess $mean $count $step]
      foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        hutia_remove_chain_buffer $block $inst
        incr removed
      }
    }
    estimate_parasitics -placement
  }
  lassign [::clock_arrival::measure $clock] name pins means
  puts [format "clock_trim.tcl: %d chain buffers removed, mean arrival of %s %.1f ps at %s" \
    $removed $clock [sta::time_sta_ui [dict get $means $corner]] $corner]
  return $removed
}
