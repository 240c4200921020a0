# DELAY CHAIN TRIM
# The tree builder balances each gated branch against its own estimate of the
# branch's insertion delay and pads the others with chains of single-fanout
# buffers. In run p1 the free clock's chain (16 buffers) and the pose unit's
# chains left their registers 70 to 160 ps after the mean arrival of all
# registers at SS: pose.gyro_ready 69.1 ps off the mean (port skew), and
# packer.stop_before launching 180 ps after the cache slots that it feeds
# (setup -14.66 ps). Here each chain whose registers arrive later than the
# mean by more than half a buffer loses that many of its buffers, and the
# timing is measured again after each round.
#
# Chains above a clock gate are left to the tree by that rule, because the
# gate's clock pin sets the time its enable has: trimming all of them took
# setup after the tree from -20.4 to -93.5 ps in a trial on run p1's tree.
# Port registers are the exception. Every port register of the clock must
# arrive within the port skew limit of the mean, so any chain, above a gate
# or not, loses enough buffers to bring the latest port register below it
# (through buffers, inverters and gates) within the given budget of the
# mean, as long as no port register below it falls more than the budget
# before the mean and each gate's enable below keeps a positive setup slack.
# In run rel-4 the 65 gyro ingress registers behind pose.ingress_gate sat
# under 14 such buffers and came out 86.4 ps after the mean at SS.
#
# Sourced by cts_post.tcl once the SDC has been read with the tree built.

# Registers that a data input port reaches or that reach a data output port,
# as a dict of instance names. Scan ports reach every flop, so they do not
# count.
proc hutia_port_registers {} {
  set names [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set from_inputs [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $from_inputs {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {$cell ne ""} {
      dict set names [get_full_name $cell] 1
    }
  }
  set to_outputs [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
  foreach path_end $to_outputs {
    set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {$cell ne ""} {
      dict set names [get_full_name $cell] 1
    }
  }
  return $names
}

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

# Chains of buffers on clock nets, each an ordered list from the root side:
# a run of buffers each of which drives only the next one, and the buffer
# that it ends in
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
    lappend chains $chain
  }
  return $chains
}

# Clock pins of the registers and macros below a net, through buffers,
# inverters and clock gates, named without the escapes that the database
# keeps in front of brackets, and the enable pins of the gates passed:
# {pins enables}
proc hutia_clock_sinks_below {net} {
  set found {}
  set enables {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [hutia_net_sinks $current] {
      set inst [$iterm getInst]
      set gclk [$inst findITerm GCLK]
      if {$gclk ne "NULL"} {
        lappend enables [string map {\\ ""} "[$inst getName]/ENA"]
        if {[$gclk getNet] ne "NULL"} {
          lappend nets [$gclk getNet]
        }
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
  return [list $found $enables]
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

# Port registers' spread about the mean at a corner: {latest earliest name}
proc hutia_port_spread {arrival ports mean} {
  set latest -1e30
  set earliest 1e30
  set name ""
  dict for {pin time} $arrival {
    if {![dict exists $ports [file dirname $pin]]} continue
    set offset [expr {$time - $mean}]
    if {$offset > $latest} {
      set latest $offset
      set name $pin
    }
    set earliest [expr {min($earliest, $offset)}]
  }
  return [list $latest $earliest $name]
}

# Arrival of every clock pin of a clock at a corner, and its mean: {arrival mean}
proc hutia_clock_arrivals {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "clock_trim.tcl: no arrival of $clock at corner $corner"
  }
  set arrival {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      dict set arrival [string map {\\ ""} [sta::get_full_name $pin]] [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return [list $arrival [sta::time_sta_ui [dict get $means $corner]]]
}

proc hutia_trim_delay_chains {clock corner max_rounds port_budget} {
  set block [ord::get_db_block]
  set ports [hutia_port_registers]
  set removed 0
  lassign [hutia_clock_arrivals $clock $corner] arrival mean
  lassign [hutia_port_spread $arrival $ports $mean] latest earliest name
  puts [format "clock_trim.tcl: port registers of %s from %.1f to %+.1f ps about the mean of %.1f ps at %s (latest %s)" \
    $clock $earliest $latest $mean $corner $name]
  for {set round 0} {$round < $max_rounds} {incr round} {
    lassign [hutia_clock_arrivals $clock $corner] arrival mean

    set candidates {}
    foreach chain [hutia_delay_chains $block] {
      # The mean rule takes chains of three buffers or more and keeps the
      # last, which drives the sinks; the port rule takes any chain and
      # removes the last as well where it drives a single pin.
      set head [lindex $chain 0]
      set tail [lindex $chain end]
      if {[regexp {[][]} [$head getName]]} continue
      set out_net [[hutia_buffer_output $tail] getNet]
      if {$out_net eq "NULL"} continue
      set head_arrival [get_property [get_pins [$head getName]/A] arrival_max_rise]
      set step 0.0
      if {[llength $chain] >= 3} {
        set last [lindex $chain end-1]
        if {[regexp {[][]} [$last getName]]} continue
        set step [expr {([get_property [get_pins [$last getName]/Y] arrival_max_rise] - $head_arrival) / ([llength $chain] - 1)}]
      }
      set port_step 0.0
      if {![regexp {[][]} [$tail getName]]} {
        set port_step [expr {([get_property [get_pins [$tail getName]/Y] arrival_max_rise] - $head_arrival) / [llength $chain]}]
      }
      set removable [expr {[llength [hutia_net_sinks $out_net]] == 1 ? [llength $chain] : [llength $chain] - 1}]
      lassign [hutia_clock_sinks_below $out_net] below enables
      set sinks {}
      set times {}
      set port_times {}
      foreach pin $below {
        if {[dict exists $arrival $pin]} {
          lappend sinks $pin
          lappend times [dict get $arrival $pin]
          if {[dict exists $ports [file dirname $pin]]} {
            lappend port_times [dict get $arrival $pin]
          }
        }
      }
      if {![llength $times]} continue
      set excess 0.0
      set count 0
      set rule mean
      if {![llength $enables] && $step > 0} {
        set excess [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
        set count [expr {min(int($excess / $step + 0.5), [llength $chain] - 1)}]
      }
      # A removed buffer saves less than its share of the chain's delay, as
      # its wire stays: the rounds measure again and go on.
      if {[llength $port_times] && $port_step > 0} {
        set late [expr {[tcl::mathfunc::max {*}$port_times] - $mean}]
        set early [expr {[tcl::mathfunc::min {*}$port_times] - $mean}]
        if {$late > $port_budget} {
          set port_count [expr {min(int(ceil(($late - $port_budget) / $port_step)), \
                                    int(floor(($early + $port_budget) / $port_step)), $removable)}]
          foreach enable $enables {
            set pin [get_pins -quiet $enable]
            if {$pin eq ""} {
              error "clock_trim.tcl: no pin $enable below chain [$head getName]"
            }
            set slack [get_property $pin slack_max]
            set port_count [expr {min($port_count, int(floor($slack / $port_step)))}]
          }
          if {$port_count > $count} {
            set count $port_count
            set excess $late
            set step $port_step
            set rule port
          }
        }
      }
      if {$count > 0} {
        lappend candidates [list $excess $chain $count $sinks $step $rule [llength $sinks]]
      }
    }
    if {![llength $candidates]} break

    # Chains one below the other share sinks: only the later one is trimmed
    # in a round, and the other is measured again in the next.
    set moved {}
    # The latest first; of chains equally late (one below the other above
    # the same late registers), the one nearest them first.
    foreach candidate [lsort -real -decreasing -index 0 [lsort -integer -index 6 $candidates]] {
      lassign $candidate excess chain count sinks step rule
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
      puts [format "clock_trim.tcl: chain at %s (%d buffers, %d sinks) %.1f ps after the mean of %.1f ps (%s), %d buffers of %.1f ps removed" \
        [[lindex $chain 0] getName] [llength $chain] [llength $sinks] $excess $mean \
        [expr {$rule eq "port" ? "latest port register" : "mean of its sinks"}] $count $step]
      foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        hutia_remove_chain_buffer $block $inst
        incr removed
      }
    }
    estimate_parasitics -placement
  }
  lassign [hutia_clock_arrivals $clock $corner] arrival mean
  lassign [hutia_port_spread $arrival $ports $mean] latest earliest name
  puts [format "clock_trim.tcl: %d chain buffers removed, mean arrival of %s %.1f ps at %s, port registers from %.1f to %+.1f ps about it (latest %s)" \
    $removed $clock $mean $corner $earliest $latest $name]
  return $removed
}
