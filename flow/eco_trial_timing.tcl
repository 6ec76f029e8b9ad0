# ---------------------------------------------------------------------------
# eco_trial_timing.tcl : one corner's slack before or after the trial
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_trial_wires.tcl]

set trial_dir $::env(ECO_TRIAL_DIR)
set label     $::env(ECO_TRIAL_LABEL)
set corner    $::env(ECO_TRIAL_CORNER)

# One corner a session: with several loaded, generated clocks mix them
switch -- $corner {
  ss { set files $::env(WC_NLDM_LIB_FILES); set check max; set kind setup }
  ff { set files $::env(BC_NLDM_LIB_FILES); set check min; set kind hold }
  default { eco_trial_fail "corner $corner is neither ss nor ff" }
}
foreach file [concat $files $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
read_db $::env(ECO_TRIAL_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The flow's view, as in eco.tcl: scan_en free
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
source $::env(BTAG_FLOW_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Extracted once a database with the platform's rules and via resistances
# (as eco.tcl does); the other corner's session reads the SPEF.
set spef $trial_dir/$label.spef
if {![file exists $spef]} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set vias 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
      [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
      incr vias
    }
  }
  close $file
  if {$vias == 0} {
    eco_trial_fail "setRC.tcl gives no via resistance"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.partial
  file rename -force $spef.partial $spef
  eco_trial_log "$label: extracted to $spef"
}
read_spef $spef

# ---------------------------------------------------------------------------
# Endpoint slack
# ---------------------------------------------------------------------------
proc eco_trial_sta_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc eco_trial_ends {arguments} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $::check -group_path_count 1000000 -endpoint_path_count 1 {*}$arguments] {
    dict set ends [get_full_name [get_property $path endpoint]] \
      [list [expr {[get_property $path slack]}] [get_full_name [get_property $path startpoint]]]
  }
  return $ends
}

set taps [lmap name [eco_trial_read_list $trial_dir/taps.txt] {eco_trial_sta_name $name}]
set new_cells [lmap name [eco_trial_read_list $trial_dir/new_cells.txt] {eco_trial_sta_name $name}]
set leaf_cells {}
foreach name [lsort -unique [eco_trial_read_list $trial_dir/leaves.txt]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco_trial_fail "clock leaf $name is not in the database"
  }
  foreach iterm [$net getITerms] {
    set inst [eco_trial_sta_name [[$iterm getInst] getName]]
    if {[$iterm getIoType] eq "INPUT" && $inst ni $new_cells} {
      lappend leaf_cells $inst
    }
  }
}
set tap_data [lmap name $taps {get_pins $name/D}]

set groups [dict create]
dict set groups all        [eco_trial_ends {}]
dict set groups from_taps  [eco_trial_ends [list -from [get_cells $taps]]]
dict set groups to_taps    [eco_trial_ends [list -to $tap_data]]
dict set groups from_leaf  [eco_trial_ends [list -from [get_cells $leaf_cells]]]
dict set groups to_leaf    [eco_trial_ends [list -to [get_cells $leaf_cells]]]
set flops [lsearch -all -inline $new_cells *flop]
if {$label ne "base"} {
  dict set groups new_flops [eco_trial_ends [list -to [get_cells $flops]]]
}

set file [open $trial_dir/slack_${label}_$corner.txt w]
dict for {group ends} $groups {
  dict for {endpoint data} $ends {
    puts $file [list $group $endpoint {*}$data]
  }
}
close $file

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
proc eco_trial_worst {ends} {
  set worst ""
  dict for {endpoint data} $ends {
    set slack [lindex $data 0]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

eco_trial_log [format "%s %s: worst %s %.2f ps, TNS %.2f ps, %d endpoints miss" $label [string toupper $corner] $kind \
                 [eco_trial_worst [dict get $groups all]] [sta::time_sta_ui [sta::total_negative_slack_cmd $check]] \
                 [sta::endpoint_violation_count $check]]
dict for {group ends} $groups {
  set worst [eco_trial_worst $ends]
  eco_trial_log [format "%s %s: %-9s %6d endpoints, worst %s %s ps" $label [string toupper $corner] $group \
                   [dict size $ends] $kind [expr {$worst eq "" ? "none" : [format %.2f $worst]}]]
}
eco_trial_log [format "%s %s: %d tapped registers, %d registers on the changed clock leaves" $label \
                 [string toupper $corner] [llength $taps] [llength $leaf_cells]]

# ---------------------------------------------------------------------------
# Slack lost against the base
# ---------------------------------------------------------------------------
# Each endpoint of a group is compared with its own slack in the base's
# group of that name; endpoints of the new flops are left out.
set base_file $trial_dir/slack_base_$corner.txt
if {$label ne "base"} {
  if {![file exists $base_file]} {
    eco_trial_fail "no base slack $base_file"
  }
  set base [dict create]
  set file [open $base_file]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      dict set base [lindex $line 0] [lindex $line 1] [lindex $line 2]
    }
  }
  close $file
  dict for {group ends} $groups {
    if {![dict exists $base $group]} {
      continue
    }
    set worst_loss 0.0
    set worst_end ""
    set compared 0
    set losses {}
    dict for {endpoint data} $ends {
      if {![dict exists $base $group $endpoint]} {
        continue
      }
      set loss [expr {[dict get $base $group $endpoint] - [lindex $data 0]}]
      lappend losses [list $endpoint $loss [dict get $base $group $endpoint] [lindex $data 0]]
      incr compared
      if {$loss > $worst_loss} {
        set worst_loss $loss
        set worst_end $endpoint
      }
    }
    eco_trial_log [format "%s %s: %-9s %6d endpoints compared, most %s slack lost %.2f ps%s" $label \
                     [string toupper $corner] $group $compared $kind $worst_loss \
                     [expr {$worst_end eq "" ? "" : " at $worst_end"}]]
    foreach entry [lrange [lsort -real -decreasing -index 1 $losses] 0 4] {
      lassign $entry endpoint loss before after
      eco_trial_log [format "  %-60s lost %7.2f ps (%.2f to %.2f)" $endpoint $loss $before $after]
    }
  }
}

# Slack lost where the base had little
if {$label ne "base"} {
  set ends [dict get $groups all]
  foreach limit {10 25 50 100} {
    set count 0
    set worst_loss 0.0
    set worst_end ""
    dict for {endpoint slack} [dict get $base all] {
      if {$slack >= $limit || ![dict exists $ends $endpoint]} {
        continue
      }
      incr count
      set loss [expr {$slack - [lindex [dict get $ends $endpoint] 0]}]
      if {$loss > $worst_loss} {
        set worst_loss $loss
        set worst_end $endpoint
      }
    }
    eco_trial_log [format "%s %s: %6d endpoints under %3d ps in the base, most %s slack lost %.2f ps%s" $label \
                     [string toupper $corner] $count $limit $kind $worst_loss \
                     [expr {$worst_end eq "" ? "" : " at $worst_end"}]]
  }
}

report_checks -path_delay $check -group_path_count 3 -format end
if {$label ne "base"} {
  report_checks -path_delay $check -to [get_cells $flops] -format end
}
