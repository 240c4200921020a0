# USEFUL SKEW
# The tree spreads the registers of clk over about 250 ps at SS, and where a
# setup path's capture register sits early in that spread and its launch
# register late, repair cannot make up the difference in logic. In run rel-3
# cache.fetch.product_low was clocked 146 ps before cache.fetch.queued_index,
# which left -55.6 ps after the tree. Here the leaf net of each failing
# capture register gets a buffer in front of its registers, so they are
# clocked later. A buffer stays only if setup WNS does not get worse, TNS
# improves, and the hold slack at those registers' data pins stays above
# the given floor (or its value before), which hold repair can still meet
# with a few delay cells. Port registers are left alone, since
# their skew to the mean is a target of its own (hutia_port_registers in
# clock_trim.tcl, sourced first).
#
# Sourced by cts_post.tcl after the chain trim, ahead of timing repair.

# Leaf nets of the capture registers of failing setup paths, worst first, with the
# register clock pins on each, found before any change since a change
# invalidates the path objects
proc hutia_skew_candidates {ports} {
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {$cell eq "" || [dict exists $ports [get_full_name $cell]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq ""} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    dict set nets [[$clock_pin getNet] getName] 1
  }
  set candidates {}
  foreach name [dict keys $nets] {
    set net [[ord::get_db_block] findNet $name]
    set pins {}
    set usable 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set sink_name [$sink getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        set usable 0
      }
      if {[dict exists $ports $sink_name] || [$sink findITerm GCLK] ne "NULL"} {
        set usable 0
      }
      lappend pins "$sink_name/[[$iterm getMTerm] getName]"
    }
    if {$usable && [llength $pins]} {
      lappend candidates [list $name $pins]
    }
  }
  return $candidates
}

proc hutia_pins_centre {pin_names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  foreach name $pin_names {
    set inst [$block findInst [file dirname $name]]
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set n [llength $pin_names]
  return [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]]
}

# Worst hold slack at the data pins of the registers behind the given clock
# pins. Scan inputs are left out, since shift paths take hold cells cheaply.
proc hutia_data_hold {pin_names} {
  set worst 1e30
  foreach name $pin_names {
    set pin [get_pins -quiet "[file dirname $name]/D"]
    if {$pin ne ""} {
      set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
  }
  return $worst
}

proc hutia_useful_skew {max_rounds max_nets hold_floor} {
  set ports [hutia_port_registers]
  puts "useful_skew.tcl: [dict size $ports] port registers left alone"
  set kept 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set round_kept 0
    set candidates [lrange [hutia_skew_candidates $ports] 0 [expr {$max_nets - 1}]]
    foreach candidate $candidates {
      lassign $candidate net_name pin_names
      set wns [sta::worst_slack -max]
      set tns [sta::total_negative_slack -max]
      set hold_before [hutia_data_hold $pin_names]
      set pins {}
      foreach name $pin_names {
        lappend pins [get_pins $name]
      }
      set name "skew_buffer_${round}_$kept"
      set net [[ord::get_db_block] findNet $net_name]
      lassign [hutia_pins_centre $pin_names] x y
      set inserted [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name "${name}_net"]
      set buffer [sta::sta_to_db_inst $inserted]
      set first_sink [[ord::get_db_block] findInst [file dirname [lindex $pin_names 0]]]
      set new_net [[$first_sink findITerm CLK] getNet]
      if {$buffer eq "" || $buffer eq "NULL" || $new_net eq "NULL" || $new_net eq $net} {
        error "useful_skew.tcl: no buffer in front of the registers of $net_name"
      }
      $new_net setSigType CLOCK
      estimate_parasitics -placement
      set new_wns [sta::worst_slack -max]
      set new_tns [sta::total_negative_slack -max]
      set new_hold [hutia_data_hold $pin_names]
      if {$new_tns > $tns && $new_wns >= $wns && $new_hold >= min($hold_before, -$hold_floor)} {
        incr kept
        incr round_kept
        puts [format "useful_skew.tcl: %s before %d registers of %s, setup %.1f to %.1f ps, TNS %.1f to %.1f ns, hold %.1f to %.1f ps" \
          [$buffer getName] [llength $pins] $net_name $wns $new_wns [expr {$tns / 1000.0}] [expr {$new_tns / 1000.0}] $hold_before $new_hold]
      } else {
        # Undone by hand, because remove_buffers strips every buffer when its
        # argument matches nothing
        foreach iterm [$new_net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        estimate_parasitics -placement
      }
    }
    puts "useful_skew.tcl: round $round, [llength $candidates] leaf nets tried, $round_kept buffers kept"
    if {$round_kept == 0} {
      break
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "useful_skew.tcl: $kept buffers kept"
}
