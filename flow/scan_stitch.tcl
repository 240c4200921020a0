set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Output pin of a net, or its port
proc net_driver {net} {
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

# Single signal input of a buffer or inverter, or the clock input of a gate
proc through_pin {inst} {
  if {[$inst findITerm GCLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return {}
}

# CLOCK DOMAINS
# A flop belongs to the port at the root of its clock net, traced through
# buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {![llength $driver]} {
      return ""
    }
    lassign $driver kind object
    if {$kind eq "port"} {
      return $object
    }
    set pin [through_pin [$object getInst]]
    if {![llength $pin] || [$pin getNet] eq "NULL"} {
      return ""
    }
    set net [$pin getNet]
  }
  return ""
}

# Flop that launches a net, traced back through buffers and inverters
proc source_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {![llength $driver] || [lindex $driver 0] eq "port"} {
      return ""
    }
    set inst [[lindex $driver 1] getInst]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      return $inst
    }
    set pin [through_pin $inst]
    if {![llength $pin] || [$pin getNet] eq "NULL"} {
      return ""
    }
    set net [$pin getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "scan_stitch.tcl: no scan flops"
}

set domain_of {}
foreach flop $flops {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan_stitch.tcl: no clock port found for [$flop getName]"
  }
  dict set domain_of [$flop getName] $root
  dict lappend members $root $flop
}

# A flop whose data comes straight from another domain is a synchronizer
# first stage or a held-data register. No chain may end on one, because its
# output would then reach scan_out.
set capture {}
foreach flop $flops {
  set source [source_flop [[$flop findITerm D] getNet]]
  if {$source eq ""} continue
  set source_root [clock_root [[$source findITerm CLK] getNet]]
  if {$source_root ne "" && $source_root ne [dict get $domain_of [$flop getName]]} {
    dict set capture [$flop getName] 1
  }
}

# CHAINS PER DOMAIN
# Chains are shared out in proportion to the flops of each domain, at least
# one each, so that every chain stays within one clock.
set total [llength $flops]
set domains [lsort [dict keys $members]]
if {[llength $domains] > $chain_count} {
  error "scan_stitch.tcl: [llength $domains] clock domains for $chain_count chains"
}
set shares {}
set assigned 0
foreach domain $domains {
  set share [expr {max(1, round(double($chain_count) * [llength [dict get $members $domain]] / $total))}]
  dict set shares $domain $share
  incr assigned $share
}
set largest [lindex [lsort -integer -decreasing -index 1 [lmap domain $domains {list $domain [llength [dict get $members $domain]]}]] 0 0]
dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - $assigned}]

# ORDER BY LOCATION
# Each domain is cut into horizontal bands of equal flop count. A chain runs
# east along the lower half of its band and back west along the upper half,
# so that both of its ends lie near the west edge where the scan pins are.
set bands {}
foreach domain $domains {
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [dict get $members $domain]]
  set share [dict get $shares $domain]
  set size [llength $sorted]
  for {set band 0} {$band < $share} {incr band} {
    set first [expr {$band * $size / $share}]
    set last [expr {($band + 1) * $size / $share - 1}]
    set group [lrange $sorted $first $last]
    set half [expr {[llength $group] / 2}]
    set east [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [lrange $group 0 [expr {$half - 1}]]]
    set west [lsort -decreasing -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [lrange $group $half end]]
    set order [concat $east $west]
    set centre [lindex [[lindex $group $half] getLocation] 1]
    lappend bands [list $centre $domain $order]
  }
}

# Chain numbers rise from south to north, as the scan pins do.
set bands [lsort -integer -index 0 $bands]

# STITCH
# Net behind the input buffer of a scan_in port
proc head_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_stitch.tcl: no port $port"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}

# Pin on the way to a scan_out port that a tie cell drives now, and the tie
proc tie_load {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_stitch.tcl: no port $port"
  }
  set load $bterm
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [net_driver [$load getNet]]
    if {![llength $driver] || [lindex $driver 0] eq "port"} break
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      return [list $load $inst]
    }
    if {![regexp {^BUF} $master]} break
    set load [through_pin $inst]
  }
  error "scan_stitch.tcl: $port is not driven by a tie cell"
}

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain N clock length: scan_in\[N\], the flops in shift order, scan_out\[N\]"
puts $chain_file "# every SDFH stage drives QN, so each stage inverts the shifted bit"

set index 0
foreach band $bands {
  lassign $band centre domain order

  set ends [lmap flop $order {expr {[dict exists $capture [$flop getName]] ? [continue] : $flop}}]
  if {![llength $ends]} {
    error "scan_stitch.tcl: chain $index holds only crossing registers"
  }
  if {[dict exists $capture [[lindex $order end] getName]]} {
    set last [lindex $ends end]
    set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]
  }

  set net [head_net $block "scan_in\[$index\]"]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }

  lassign [tie_load $block "scan_out\[$index\]"] load tie
  set tie_net [$load getNet]
  $load disconnect
  $load connect $net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $chain_file "chain $index $domain [llength $order]"
  foreach flop $order {
    puts $chain_file "  [string map {\\[ [ \\] ]} [$flop getName]]"
  }
  puts "scan_stitch.tcl: chain $index on $domain, [llength $order] flops"
  incr index
}
close $chain_file

# PORT BUFFERS
# Port buffering runs at the start of global placement, when scan_in has no
# load and a tie cell drives scan_out, so neither gets a buffer there. Each
# scan port now gets one of the master that buffers scan_en, placed at the
# pin: the port keeps its net, and the chain's pins move to a new net on the
# buffer's other side. Detailed placement legalizes the buffers.
proc port_buffer_master {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "scan_stitch.tcl: $port has [llength $loads] loads, not one port buffer"
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {![regexp {^BUF} [$master getName]]} {
    error "scan_stitch.tcl: $port is buffered by [$master getName], not a buffer"
  }
  return $master
}

proc buffer_scan_port {block master port name} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set signals [lmap iterm [$net getITerms] {expr {[$iterm isSpecial] ? [continue] : $iterm}}]
  foreach iterm $signals {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [llength $signals] == 1} {
      error "scan_stitch.tcl: $port already has a buffer"
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  foreach iterm $signals {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set port_master [port_buffer_master $block scan_en]
for {set i 0} {$i < $index} {incr i} {
  buffer_scan_port $block $port_master "scan_in\[$i\]" "scan_in_buffer_$i"
  buffer_scan_port $block $port_master "scan_out\[$i\]" "scan_out_buffer_$i"
}
puts "scan_stitch.tcl: [expr {2 * $index}] scan ports buffered with [$port_master getName]"

# Buffers from port buffering and timing-driven placement have no supplies yet
global_connect

puts "scan_stitch.tcl: [llength $flops] flops in $index chains, [dict size $capture] crossing registers kept off chain ends"
