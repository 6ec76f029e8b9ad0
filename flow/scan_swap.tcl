# ---------------------------------------------------------------------------
# scan_swap.tcl : replace every flip-flop by its scan twin
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Registers to swap
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} {
    lappend flops [list $inst $drive]
  }
}
if {![llength $flops]} {
  error "scan_swap: no DFFHQN registers in the netlist"
}

# SDFH has two more pins than DFFHQN, so the master cannot be swapped in
# place: each register is rebuilt under its own name. Both cells store the
# inverse of D and drive it on QN, so D, CLK and QN move across unchanged.
# SI stays open until the chains are stitched.
foreach entry $flops {
  lassign $entry inst drive
  set name   [$inst getName]
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set nets   {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
}

puts "scan_swap: [llength $flops] registers now SDFH"
