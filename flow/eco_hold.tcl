# ---------------------------------------------------------------------------
# eco_hold.tcl : delay buffers for the hold misses left after the swaps
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_trial_wires.tcl]

set results $::env(RESULTS_DIR)
set hold_dir $::env(ECO_TRIAL_DIR)
set margin [expr {[info exists ::env(ECO_HOLD_BUFFER_MARGIN)] ? $::env(ECO_HOLD_BUFFER_MARGIN) : 3}]
set setup_room [expr {[info exists ::env(ECO_HOLD_SETUP_ROOM)] ? $::env(ECO_HOLD_SETUP_ROOM) : 40}]
set buffer_cell BUFx2_ASAP7_75t_L

proc hold_log {text} {
  puts "eco_hold: $text"
}

proc hold_fail {text} {
  puts "eco_hold: FAIL $text"
  exit 1
}

# The extraction rewrites each net's wire encoding and drops the router's
# patch shapes (runs/signoff_tree.rst section 6), so the endpoints are
# chosen in one session (ECO_HOLD_PHASE select) and the buffers put in by
# another that reads the database afresh (edit).
set phase $::env(ECO_HOLD_PHASE)
if {$phase ni {select edit}} {
  hold_fail "ECO_HOLD_PHASE must be select or edit, not '$phase'"
}
file mkdir $hold_dir
if {$phase eq "select"} {
  file delete -force $hold_dir/none.txt $hold_dir/targets.txt $hold_dir/patched.def $hold_dir/released_nets.txt
}

# ---------------------------------------------------------------------------
# Libraries, database, constraints, extraction
# ---------------------------------------------------------------------------
define_corners ss tt ff
foreach {corner files} [list \
    ss [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    tt [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    ff [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]] {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $results/6_1_fill.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Nets of clock repeaters that the trim put in a narrower outline: their
# pins moved, so they are routed again with the buffers' nets, and the
# edit session runs for them even where no endpoint needs a buffer
# (eco_swap.tcl writes the list)
set resized_file $results/5_4_eco_resized_nets.txt
if {![file exists $resized_file]} {
  hold_fail "no list of resized cells' nets $resized_file"
}
set file [open $resized_file]
set resized_nets {}
foreach name [split [read $file] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    hold_fail "$resized_file: no net $name"
  }
  lappend resized_nets $name
}
close $file
hold_log "[llength $resized_nets] nets of resized clock repeaters to route again"
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
source $::env(BTAG_FLOW_SDC)
set_propagated_clock [all_clocks]

if {$phase eq "select"} {
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $hold_dir/before.spef
foreach corner {ss tt ff} {
  read_spef -corner $corner $hold_dir/before.spef
}

# ---------------------------------------------------------------------------
# Endpoints under the margin
# ---------------------------------------------------------------------------
# An endpoint gets one buffer ahead of its pin, if its setup slack at every
# corner leaves room for the buffer's delay at SS.
#
# Port budgets count from the register nearest the mean clock arrival. With
# the three corners in this session that register is chosen for all three,
# whereas sign-off times one corner a session against that corner's own
# nearest register, so a port path here is off by the register's distance
# from each corner's mean. Port paths are judged with the largest of these
# distances taken off their slack.
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set port_offset 0.0
foreach {key reference} [array get ::clock_arrival::chosen clk,*] {
  set rising [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1]
  dict for {corner time} [dict get $rising clk] {
    set distance [sta::time_sta_ui [expr {abs($time - [dict get $clock_means $corner])}]]
    set port_offset [expr {max($port_offset, $distance)}]
  }
}
hold_log [format "port paths judged %.2f ps short, the reference register's largest distance from a corner's mean" $port_offset]

proc hold_on_port {pin} {
  return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}

# Path objects lapse at the next search, so each endpoint is kept as its
# pin and its hold slack first.
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {$margin + $port_offset}]]
set found {}
foreach end $ends {
  set points [get_property $end points]
  set first [get_property [lindex $points 0] pin]
  set last [get_property [lindex $points end] pin]
  set slack [get_property $end slack]
  if {[hold_on_port $first] || [hold_on_port $last]} {
    set slack [expr {$slack - $port_offset}]
  }
  if {$slack < $margin} {
    lappend found [list $last $slack]
  }
}
hold_log "[llength $found] hold endpoints under $margin ps"
if {[llength $found] == 0 && [llength $resized_nets] == 0} {
  set file [open $hold_dir/none.txt w]
  close $file
  hold_log "nothing to repair"
  exit 0
}
set targets {}
foreach entry $found {
  lassign $entry pin hold
  set name [get_full_name $pin]
  set setup [expr {[get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]}]
  if {$setup < $setup_room} {
    hold_log [format "skipped %s: hold %.2f ps, setup %.2f ps" $name $hold $setup]
    continue
  }
  lappend targets [list $name $hold $setup]
}
if {[llength $found] && [llength $targets] == 0} {
  hold_fail "no endpoint under the margin has room for a buffer"
}
set file [open $hold_dir/targets.txt w]
foreach target $targets {
  puts $file $target
}
close $file
hold_log "wrote [llength $targets] endpoints to $hold_dir/targets.txt"
exit 0
}

# ---------------------------------------------------------------------------
# Edit session: the endpoints chosen, on the database as routed
# ---------------------------------------------------------------------------
set targets {}
set file [open $hold_dir/targets.txt]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[catch {llength $line} count] || $count != 3} {
    hold_fail "targets.txt: not three fields: $line"
  }
  lassign $line name hold setup
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    hold_fail "targets.txt: no single pin $name"
  }
  lappend targets [list $pin $name $hold $setup]
}
close $file

set wires [eco_trial_write_signatures $block $hold_dir/base_wires.txt]
hold_log "base: $wires routed nets signed"

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------
# The database keeps brackets that are not bus indices escaped; the
# timer's names have them plain.
proc hold_iterm {name} {
  global block
  regexp {^(.*)/([^/]+)$} $name -> iname mterm
  set inst [$block findInst $iname]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $iname]]
  }
  if {$inst eq "NULL"} {
    hold_fail "no instance for $name"
  }
  set iterm [$inst findITerm $mterm]
  if {$iterm eq "NULL"} {
    hold_fail "no pin $mterm on [$inst getName]"
  }
  return $iterm
}

set changed [dict create]
foreach name $resized_nets {
  dict set changed $name 1
}
set new_cells {}
set count 0
foreach target $targets {
  lassign $target pin name hold setup
  set iterm [hold_iterm $name]
  set old_net [$iterm getNet]
  dict set changed [$old_net getName] 1
  insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  set new_net [$iterm getNet]
  if {$new_net eq $old_net || [$new_net getFirstOutput] eq "NULL"} {
    hold_fail "no buffer inserted ahead of $name"
  }
  set inst [[$new_net getFirstOutput] getInst]
  dict set changed [$new_net getName] 1
  lappend new_cells [list $inst $iterm]
  hold_log [format "%s ahead of %s: hold %.2f ps, setup %.2f ps" [$inst getName] $name $hold $setup]
  incr count
}

# Each buffer starts at its load pin
foreach entry $new_cells {
  lassign $entry inst load
  lassign [$load getAvgXY] found x y
  if {!$found} {
    hold_fail "[[$load getInst] getName]/[[$load getMTerm] getName] has no pin shape"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {VDD VSS}} {
      $iterm connect [$block findNet [[$iterm getMTerm] getName]]
    }
  }
}
set new_cells [lmap entry $new_cells {lindex $entry 0}]

# ---------------------------------------------------------------------------
# Legalisation with every other cell held
# ---------------------------------------------------------------------------
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set fresh [dict create]
foreach inst $new_cells {
  dict set fresh [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held [list $inst [$inst getLocation]]
  }
}
detailed_placement
foreach entry $held {
  [lindex $entry 0] setPlacementStatus PLACED
}
set moved 0
foreach entry $held {
  lassign $entry inst location
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved} {
  hold_fail "$moved held cells moved in legalisation"
}

# Fillers back, under their own names where they stand as before
set known [dict create]
foreach entry $fillers {
  lassign $entry name master x y orient
  dict set known [list $master $x $y] $name
}
filler_placement -prefix ECO_HOLD_FILL_ $::env(FILL_CELLS)
set restored 0
set added 0
foreach inst [$block getInsts] {
  if {![string match "ECO_HOLD_FILL_*" [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set key [list [$master getName] {*}[$inst getLocation]]
  if {[dict exists $known $key]} {
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master [dict get $known $key]]
    $inst setOrient $orient
    $inst setLocation {*}[lrange $key 1 2]
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {VDD VSS}} {
      $iterm connect [$block findNet [[$iterm getMTerm] getName]]
    }
  }
}
hold_log "fillers: $restored of [llength $fillers] kept in place, $added new"
check_placement -verbose

# ---------------------------------------------------------------------------
# Outputs for the held-wire route and its check
# ---------------------------------------------------------------------------
foreach {name items} [list changed_nets.txt [dict keys $changed] removed_nets.txt {} \
                        new_cells.txt [lmap inst $new_cells {$inst getName}]] {
  set file [open $hold_dir/$name w]
  puts $file [join $items "\n"]
  close $file
}
hold_log "$count buffers, [dict size $changed] changed nets"

# OpenROAD writes the soft partial blockages as "+ SOFT + PARTIAL", which
# its own DEF reader refuses (DEFPARS-6543); the check marks them soft again.
write_def $hold_dir/patched_raw.def
exec sed -e {/^BLOCKAGES/,/^END BLOCKAGES/s/+ SOFT + PARTIAL/+ PARTIAL/} \
  $hold_dir/patched_raw.def > $hold_dir/patched.def
file delete $hold_dir/patched_raw.def
hold_log "wrote $hold_dir/patched.def"
