# CLOCK GATE CLONING
# Flat synthesis gives one clock gate to each enable, however many registers
# it has. The tree builder then puts that gate near the root and buffers the
# whole branch below it, so the gate's clock pin arrives several hundred ps
# before the registers that launch its enable (cts-1: cache.unit_gate.icg
# clocked at 175 ps against 654 ps at the flops, setup -230 ps at ENA).
#
# Here every gate with more than HUTIA_GATE_SINKS clock sinks, and every leaf
# gate whose sinks spread more than HUTIA_GATE_SPAN um in x or y, is split
# into clones, one for each compact group of sinks, and every gate and clone
# is placed at the centre of its sinks. Left where the placer put it, near its
# enable logic, a gate drove its leaf net from up to 70 um away, which broke
# the clock slew limit (final-6: the fill buffer's slot and fill word gates).
# Each clone copies every input connection of the gate (CLK, ENA, SE), so
# each register sees the same gated clock function as before; only the
# clock net below the gate is divided. Gates that feed other gates are split
# after them, so a parent's groups are made of its children's clones.
#
# Sourced by cts_pre.tcl, before clock_tree_synthesis.

proc hutia_gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc hutia_sink_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Recursive bisection along the longer side at the median, until each group
# holds at most `limit` sinks and, where `span` is above 0, spans at most
# `span` database units in x and in y. Deterministic: ties break on the
# sink's name.
proc hutia_split_groups {points limit span} {
  set xs [lsort -integer [lmap p $points {lindex $p 1}]]
  set ys [lsort -integer [lmap p $points {lindex $p 2}]]
  set extent [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  if {[llength $points] <= $limit && ($span <= 0 || $extent <= $span || [llength $points] == 1)} {
    return [list $points]
  }
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -index 3 $points]
  set sorted [lsort -integer -index $axis $sorted]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [hutia_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [hutia_split_groups [lrange $sorted $half end] $limit $span]]
}

# Depth of a gate below the clock root: the number of gates above it
proc hutia_gate_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm GCLK] eq "NULL"} {
      break
    }
    incr depth
    set net [[$driver findITerm CLK] getNet]
  }
  return $depth
}

proc hutia_clone_gates {limit span_um} {
  set block [ord::get_db_block]
  set span [expr {int($span_um * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm ENA] ne "NULL"} {
      lappend gates [list [hutia_gate_depth $inst] [$inst getName] $inst]
    }
  }
  # Deepest first, then by name
  set gates [lsort -index 1 $gates]
  set gates [lsort -integer -decreasing -index 0 $gates]

  set split 0
  set clones 0
  foreach entry $gates {
    set gate [lindex $entry 2]
    set name [$gate getName]
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks [hutia_gate_sinks $gclk]
    if {[llength $sinks] == 0} continue

    set points {}
    foreach iterm $sinks {
      lassign [hutia_sink_point $iterm] x y
      lappend points [list $iterm $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    # Leaf gates, whose sinks are registers, are also split by extent, since
    # the tree builder drives a spread leaf net from far away. Gates that
    # clock other gates are split by count alone, to keep their enables few.
    set leaf 1
    foreach iterm $sinks {
      if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        set leaf 0
      }
    }
    set groups [hutia_split_groups $points $limit [expr {$leaf ? $span : 0}]]
    if {[llength $groups] > 1} {
      incr split
    }

    set master [$gate getMaster]
    set index 0
    foreach group $groups {
      # The first group stays on the original gate and net
      if {$index == 0} {
        set target $gate
        set net $gclk
      } else {
        set target [odb::dbInst_create $block $master "${name}_clone$index"]
        if {$target eq "NULL"} {
          error "icg_clone.tcl: cannot create a clone of $name"
        }
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$target findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $block "[$gclk getName]_clone$index"]
        $net setSigType CLOCK
        [$target findITerm GCLK] connect $net
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      # Centre of the group
      set sx 0
      set sy 0
      foreach point $group {
        incr sx [lindex $point 1]
        incr sy [lindex $point 2]
      }
      set n [llength $group]
      set width [$master getWidth]
      set height [$master getHeight]
      $target setLocation [expr {$sx / $n - $width / 2}] [expr {$sy / $n - $height / 2}]
      $target setPlacementStatus PLACED
      incr index
    }
  }
  puts "icg_clone.tcl: [llength $gates] clock gates, $split split into $clones more, at most $limit sinks and, for leaf gates, $span_um um across each, each at its sinks' centre"
}
