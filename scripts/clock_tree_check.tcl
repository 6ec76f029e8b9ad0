# ---------------------------------------------------------------------------
# clock_tree_check.tcl : clock tree skew, insertion and macro offsets
# ---------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

set failures 0
proc verdict {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

# A check that cannot run stops here with exit 1
proc stop {item detail} {
  puts "FAIL $item: $detail"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ---------------------------------------------------------------------------
# Corner and inputs
# ---------------------------------------------------------------------------
set corner [string tolower [setting CORNER]]
if {$corner ni {ss ff}} {
  stop setup "CORNER must be ss or ff, not '$corner'"
}
set database  [setting ODB $root/build/flow/results/asap7/btag_slice/base/6_final.odb]
set libraries [setting LIB_FILES]
set spef      [setting SPEF]
set plan      [setting PLAN $root/doc/plan.rst]
set sdc       $root/constraints/btag_slice_func.sdc
set flow_home [setting FLOW_HOME /opt/orfs/flow]

if {[llength $libraries] == 0} {
  stop setup "LIB_FILES names no Liberty file for $corner"
}
foreach file [concat $libraries [list $database $plan $sdc]] {
  if {![file isfile $file]} {
    stop setup "missing file $file"
  }
}
if {$spef ne "" && ![file isfile $spef]} {
  stop setup "missing SPEF $spef"
}

# ---------------------------------------------------------------------------
# Targets from the plan's tree table
# ---------------------------------------------------------------------------
# The table under the heading "Tree targets" is read by the column spans of
# its rules. Each figure is an upper bound, or a window written "a to b".
set keys {
  "Insertion delay, latest register"           insertion
  "Skew over all registers"                    skew
  "Skew inside one clock-gate group"           group_skew
  "Macro clock pin ahead of the register mean" macro_offset
}

set file  [open $plan]
set lines [split [read $file] "\n"]
close $file
set start [lsearch -regexp $lines {^[0-9.]+ Tree targets$}]
if {$start < 0} {
  stop targets "no 'Tree targets' section in $plan"
}
set rules {}
for {set index $start} {$index < [llength $lines] && [llength $rules] < 3} {incr index} {
  if {[regexp {^=+( +=+)+ *$} [lindex $lines $index]]} {
    lappend rules $index
  }
}
if {[llength $rules] != 3} {
  stop targets "the tree table in $plan is not closed"
}
set spans {}
foreach match [regexp -all -inline -indices {=+} [lindex $lines [lindex $rules 0]]] {
  lappend spans $match
}
if {[llength $spans] != 3} {
  stop targets "the tree table has [llength $spans] columns, not 3"
}

proc cell {line span} {
  lassign $span first last
  if {[lindex $::spans end] eq $span} {
    set last end
  }
  return [string trim [string range $line $first $last]]
}

set header [lindex $lines [expr {[lindex $rules 0] + 1}]]
if {[cell $header [lindex $spans 1]] ne "SS" || [cell $header [lindex $spans 2]] ne "FF"} {
  stop targets "the tree table's columns are not SS and FF"
}
set column [expr {$corner eq "ss" ? 1 : 2}]
set targets {}
for {set index [expr {[lindex $rules 1] + 1}]} {$index < [lindex $rules 2]} {incr index} {
  set line [lindex $lines $index]
  set name [cell $line [lindex $spans 0]]
  if {![dict exists $keys $name]} {
    stop targets "unknown row '$name' in the tree table"
  }
  set text [cell $line [lindex $spans $column]]
  if {[regexp {^([0-9.]+) to ([0-9.]+)$} $text -> low high]} {
    dict set targets [dict get $keys $name] [list $low $high]
  } elseif {[regexp {^[0-9.]+$} $text]} {
    dict set targets [dict get $keys $name] [list 0 $text]
  } else {
    stop targets "unparsed figure '$text' for '$name'"
  }
}
foreach key [dict values $keys] {
  if {![dict exists $targets $key]} {
    stop targets "the tree table gives no $key"
  }
}
puts "clock_tree_check: targets at [string toupper $corner] from $plan"
dict for {key bounds} $targets {
  puts [format "  %-14s %s ps" $key [join $bounds " to "]]
}

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------
foreach file $libraries {
  read_liberty $file
}
read_db $database
if {[setting DAMAGE] ne ""} {
  puts "clock_tree_check: damaging the design with [setting DAMAGE]"
  source [setting DAMAGE]
}

# The flow's SDC leaves scan_en free when SCAN_EN_FREE is set
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Estimates take the flow's wire models, with the tree on M5.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  source $flow_home/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimate_parasitics -global_routing"
  } else {
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement"
  }
}
puts "clock_tree_check: parasitics from $parasitics"

# ---------------------------------------------------------------------------
# Register arrivals
# ---------------------------------------------------------------------------
# Late arrivals at SS, where setup is timed, and early ones at FF for hold
set property [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]

# An unclocked pin reads an arrival of 0, so it is told by its clocks
proc arrival {pin} {
  if {![sta::is_clock $pin]} {
    return ""
  }
  set value [get_property $pin $::property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set block     [ord::get_db_block]
set arrivals  {}
set scan      0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst  [sta::sta_to_db_inst [$pin instance]]
  set name  [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set value [arrival $pin]
  if {$value eq ""} {
    lappend unclocked $name
    continue
  }
  dict set arrivals $name $value
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan
  }
}
if {[llength $unclocked]} {
  verdict 0 "clocked registers" "[llength $unclocked] registers without a clock arrival, first [lindex $unclocked 0]"
}
set count [dict size $arrivals]
if {$count == 0} {
  stop registers "no clocked register found"
}

# Earliest register and arrival, mean, latest register and arrival
proc spread {names} {
  set first ""
  set last  ""
  set sum   0.0
  foreach name $names {
    set value [dict get $::arrivals $name]
    if {$first eq "" || $value < [dict get $::arrivals $first]} {
      set first $name
    }
    if {$last eq "" || $value > [dict get $::arrivals $last]} {
      set last $name
    }
    set sum [expr {$sum + $value}]
  }
  return [list $first [dict get $::arrivals $first] [expr {$sum / [llength $names]}] \
            $last [dict get $::arrivals $last]]
}

lassign [spread [dict keys $arrivals]] first earliest mean last latest
set skew [expr {$latest - $earliest}]
puts [format "clock_tree_check: %d registers (%d scan), arrival min %.1f, mean %.1f, max %.1f ps" \
        $count $scan $earliest $mean $latest]

lassign [dict get $targets insertion] -> limit
verdict [expr {$latest <= $limit}] insertion [format "latest register %s, %.1f ps (min %.1f, mean %.1f, target %s)" \
  $last $latest $earliest $mean $limit]
lassign [dict get $targets skew] -> limit
verdict [expr {$skew <= $limit}] "skew over all registers" \
  [format "earliest %s, latest %s, %.1f ps (target %s)" $first $last $skew $limit]

# ---------------------------------------------------------------------------
# Clock-gate groups
# ---------------------------------------------------------------------------
# Each gate's registers are found by following its output through the tree
# buffers, and a gate stops the search of the one above it.
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc group_of {gate} {
  set found {}
  set todo {}
  foreach iterm [$gate getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
    }
  }
  set visited {}
  while {[llength $todo]} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $::arrivals $name]} {
        lappend found $name
      } elseif {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  verdict 0 "clock gates" "no clock gate found"
}

lassign [dict get $targets group_skew] -> limit
set gated {}
puts "clock_tree_check: clock-gate groups (ps)"
puts [format "  %-36s %9s %8s %8s %8s" gate registers min max skew]
foreach gate $gates {
  set name    [$gate getName]
  set members [group_of $gate]
  if {[llength $members] == 0} {
    verdict 0 "group skew $name" "the gate drives no register"
    continue
  }
  foreach member $members {
    dict set gated $member $name
  }
  lassign [spread $members] group_first low -> group_last high
  set group_skew [expr {$high - $low}]
  puts [format "  %-36s %9d %8.1f %8.1f %8.1f" $name [llength $members] $low $high $group_skew]
  verdict [expr {$group_skew <= $limit}] "group skew $name" \
    [format "earliest %s, latest %s, %.1f ps over %d registers (target %s)" \
      $group_first $group_last $group_skew [llength $members] $limit]
}
set ungated {}
foreach inst [dict keys $arrivals] {
  if {![dict exists $gated $inst]} {
    lappend ungated $inst
  }
}
if {[llength $ungated]} {
  lassign [spread $ungated] -> low -> -> high
  puts [format "clock_tree_check: %d ungated registers, arrival %.1f to %.1f ps" [llength $ungated] $low $high]
}

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------
# The offset is judged against the mean of all registers. The mean of the
# macro's own unit is printed beside it.
lassign [dict get $targets macro_offset] offset_low offset_high
set macros 0
puts "clock_tree_check: macro clock pins (ps)"
puts [format "  %-28s %8s %8s %8s" macro arrival offset unit]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name  [$inst getName]
  set pins  [get_pins -quiet "$name/clk"]
  set value [expr {[llength $pins] ? [arrival $pins] : ""}]
  if {$value eq ""} {
    verdict 0 "macro offset $name" "no clock arrival at the clk pin"
    continue
  }
  set unit [lindex [split $name .] 0]
  set unit_registers [lsearch -all -inline -glob [dict keys $arrivals] "$unit.*"]
  set unit_offset [expr {[llength $unit_registers] ? [lindex [spread $unit_registers] 2] - $value : 0.0}]
  set offset [expr {$mean - $value}]
  puts [format "  %-28s %8.1f %8.1f %8.1f" $name $value $offset $unit_offset]
  set side [expr {$offset < $offset_low ? "too late, " : ($offset > $offset_high ? "too early, " : "")}]
  verdict [expr {$side eq ""}] "macro offset $name" \
    [format "%s%.1f ps ahead of the register mean (target %s to %s)" $side $offset $offset_low $offset_high]
}
if {$macros != 10} {
  verdict 0 "macro count" "$macros macros, 10 expected"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set tag [string toupper $corner]
puts [format "FIGURE clock_insertion_max_ps_%s %.1f" $corner $latest]
puts [format "FIGURE clock_skew_ps_%s %.1f" $corner $skew]
if {$failures} {
  puts "clock_tree_check: $failures failures at $tag"
  exit 1
}
puts "clock_tree_check: every clock tree target met at $tag"
