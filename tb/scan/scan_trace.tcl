# ---------------------------------------------------------------------------
# scan_trace.tcl : scan chains of a gate-level netlist, port to port
# ---------------------------------------------------------------------------

foreach name {NETLIST FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_trace: $name is not set"
  }
}
set chains 16

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_128x64 fakeram7_64x256} {
  read_lef $lef_dir/$lef.lef
}
read_verilog $::env(NETLIST)
link_design btag_slice
set block [ord::get_db_block]

# Self-test damage, written out as a new netlist
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
  write_verilog $::env(DAMAGED_NETLIST)
  exit
}
if {![info exists ::env(TRACE)] || $::env(TRACE) eq ""} {
  error "scan_trace: TRACE is not set"
}

# ---------------------------------------------------------------------------
# Masters in use
# ---------------------------------------------------------------------------
# A master without signal pins (tap, filler, decap) is simulated as an empty
# module.
set masters {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  if {[string match SDFHx* [$master getName]]} {
    incr scan_flops
  }
}
set master_file [open $::env(TRACE).masters w]
foreach name [lsort [dict keys $masters]] {
  set kind physical
  foreach mterm [[dict get $masters $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set kind logic
    }
  }
  puts $master_file "$name $kind"
}
close $master_file

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# Each chain is followed from scan_out back to a port, through buffers and
# inverters. A scan register is entered at QN and left at SI; any other
# driver ends the chain as broken.
set trace_file [open $::env(TRACE) w]
set chained {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length     0
  set inverters  0
  set buffers    0
  set end        ""
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]

  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "open pin"
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set end [$bterm getName]
      }
    }
    if {$end ne ""} {
      break
    }

    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      set end "[llength $drivers] drivers on [$net getName]"
      break
    }

    set driver [lindex $drivers 0]
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$driver getMTerm] getName]
    if {[string match SDFHx* $master] && $pin eq "QN"} {
      if {[dict exists $chained [$inst getName]]} {
        set end "[$inst getName] met twice"
        break
      }
      dict set chained [$inst getName] $chain
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      if {[string match *INV $kind]} {
        incr inverters
      } else {
        incr buffers
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set end "$master [$inst getName] without pin A"
        break
      }
      set net [$input getNet]
    } else {
      set end "$master [$inst getName] pin $pin"
    }
  }

  if {$end eq "scan_in\[$chain\]"} {
    set status ok
  } else {
    set status broken
  }
  puts $trace_file "chain $chain $length $inverters $buffers $status $end"
}

set unchained [expr {$scan_flops - [dict size $chained]}]
puts $trace_file "registers $scan_flops $unchained"
close $trace_file
