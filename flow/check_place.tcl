source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place_gp"}]
load_design $stage.odb [file tail [lindex [find_sdc_file $stage.odb] 1]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CONSTRAINTS
# Every endpoint constrained, every input and output given a delay, every
# register clocked, no loop. An asynchronous port has no delay but a
# set_max_delay, as do the endpoints that only such ports reach.
set sdc_file [lindex [find_sdc_file $stage.odb] 1]
set handle [open $sdc_file]
set commands [string map [list "\\\n" " "] [read $handle]]
close $handle
set bounded {}
foreach command [split $commands "\n"] {
  if {[string match "set_max_delay*" $command]} {
    foreach {match braced bare} [regexp -all -inline {get_ports (?:\{([^\}]+)\}|([^\]\s\{]+))} $command] {
      dict set bounded "$braced$bare" 1
    }
  }
}
puts "check_place: [dict size $bounded] ports bounded by set_max_delay"

set reached {}
if {[dict size $bounded]} {
  foreach pin [get_fanout -from [get_ports [dict keys $bounded]] -flat -endpoints_only] {
    dict set reached [get_full_name $pin] 1
  }
}

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose > $report
set handle [open $report]
set section ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "*missing set_*_delay*" $section] && [dict exists $bounded $name]} continue
  if {[string match "*unconstrained endpoint*" $section] && [dict exists $reached $name]} continue
  lappend failures "check_setup: $section $name"
}
close $handle

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  lappend failures "no macros in the design"
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance on a supply net, and each net a grid
# without floating parts. Cells reach the rails only once legalized, so the
# grid alone is checked before that.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr floating
      if {$floating <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins unconnected"
}
set grid_only [expr {[string match 3_3* $stage] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_only} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# TIMING
foreach scene {slow fast} {
  puts "worst paths at $scene"
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "check_place: FAIL $failure"
  }
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: constraints, macros and supplies pass"
