# ---------------------------------------------------------------------------
# eco_z0_check.tcl : spliced DEF to database, held wires compared
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir eco_trial_wires.tcl]

set trial_dir $::env(ECO_TRIAL_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $trial_dir/spliced.def
set block [ord::get_db_block]

# Soft again, as in the base (eco_z0_edit.tcl wrote them partial only)
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
    incr soft
  }
}
eco_trial_log "$soft partial placement blockages marked soft"

# ---------------------------------------------------------------------------
# Routing of every net
# ---------------------------------------------------------------------------
set unrouted 0
foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && $pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
eco_trial_log "$unrouted signal nets with two or more pins have no wire"

# ---------------------------------------------------------------------------
# Held wires against the base
# ---------------------------------------------------------------------------
set changed [dict create]
foreach name [eco_trial_read_list $trial_dir/changed_nets.txt] {
  dict set changed $name 1
}
set released [dict create]
if {[file exists $trial_dir/released_nets.txt]} {
  foreach name [eco_trial_read_list $trial_dir/released_nets.txt] {
    if {![dict exists $changed $name]} {
      dict set released $name 1
      dict set changed $name 1
    }
  }
}

# Nets of the swept gates are gone from the result by design
set swept [dict create]
if {![file exists $trial_dir/removed_nets.txt]} {
  eco_trial_fail "no list $trial_dir/removed_nets.txt"
}
set file [open $trial_dir/removed_nets.txt]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} {
    dict set swept $name 1
  }
}
close $file
set nets [eco_trial_write_signatures $block $trial_dir/result_wires.txt]
set base   [eco_trial_read_signatures $trial_dir/base_wires.txt]
set result [eco_trial_read_signatures $trial_dir/result_wires.txt]

set same 0
set moved {}
set missing {}
set rerouted 0
set kept 0
set removed 0
dict for {name signature} $base {
  if {[dict exists $changed $name]} {
    if {[dict exists $result $name] && [dict get $result $name] eq $signature} {
      incr kept
    } else {
      incr rerouted
    }
  } elseif {![dict exists $result $name] && [dict exists $swept $name]} {
    incr removed
  } elseif {![dict exists $result $name]} {
    lappend missing $name
  } elseif {[dict get $result $name] eq $signature} {
    incr same
  } else {
    lappend moved $name
  }
}
set held [expr {[dict size $base] - [dict size [dict filter $base script {name signature} {dict exists $changed $name}]] - $removed}]
eco_trial_log "$nets routed nets in the result; of $held unchanged nets of the base, $same have the same shapes,\
               [llength $moved] differ and [llength $missing] are missing"
eco_trial_log "of the changed nets of the base, $rerouted were routed anew and $kept kept their shapes; $removed went with the swept gates"
eco_trial_log "[dict size $released] held nets were released by router markers and routed anew"
foreach name [lrange $moved 0 9] {
  eco_trial_log "differs: $name base [dict get $base $name] result [dict get $result $name]"
}
foreach name [lrange $missing 0 9] {
  eco_trial_log "missing: $name"
}

# ---------------------------------------------------------------------------
# The router's rule check around the routed nets (eco_drc.tcl)
# ---------------------------------------------------------------------------
# Its markers go to check_drc.rpt; eco/route_spots.py --check takes the
# nets that they name into the next round (flow/route_rounds.sh).
# ECO_DRC_CHECK=0 leaves the check out: on the ECO's 611 routed nets, in
# 118 boxes, one session passed 35 GB after 36 minutes and was stopped
# (runs/eco_z0.rst section 14).
if {[info exists ::env(ECO_DRC_CHECK)] && $::env(ECO_DRC_CHECK) eq "0"} {
  eco_trial_log "check_drc: not run (ECO_DRC_CHECK=0)"
} else {
  source [file join $flow_dir eco_drc.tcl]
  eco_drc_check $block [dict keys $changed] $trial_dir/check_drc.rpt $trial_dir/check_drc_box.rpt
}

check_placement -verbose
write_db $trial_dir/eco_z0.odb
eco_trial_log "wrote $trial_dir/eco_z0.odb"
if {[llength $moved] || [llength $missing] || $unrouted} {
  eco_trial_fail "held wires changed or nets unrouted"
}
