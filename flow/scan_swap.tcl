# Runs on the synthesized database before any SDC is read. Swapping later
# would delete flops that the crossing exceptions name, which leaves those
# exceptions without endpoints, so they would cover every path.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan_swap.tcl: no scan_en port"
}
set scan_en [$scan_en_port getNet]

# SWAP TO SCAN FLOPS
# DFFHQN and DFFLQN become SDFH and SDFL of the same drive and Vt. The masters
# differ in pins, so each flop is rebuilt under its own name. Until the chains
# are stitched after placement, SI takes the flop's own output.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend plain "[$inst getName] $name"
    }
    continue
  }
  set target [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$target eq "NULL"} {
    error "scan_swap.tcl: no scan twin for $name"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block ${inst_name}_qn]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $target $inst_name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

puts "scan_swap.tcl: $swapped flops swapped to scan flops"
puts "scan_swap.tcl: [llength $plain] sequential cells left without scan"
foreach entry $plain {
  puts "scan_swap.tcl:   $entry"
}

write_db $::env(RESULTS_DIR)/1_synth.odb
