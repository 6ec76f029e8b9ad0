# ---------------------------------------------------------------------------
# scan_stitch.tcl : 16 balanced scan chains by location
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set chains 16

# ---------------------------------------------------------------------------
# Registers by position
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: only $count scan registers"
}

# The die is cut into 16 vertical strips of equal register count. Each chain
# climbs the west half of its strip and comes back down the east half, so
# that both its ends lie on the south edge, where the scan pins are.
set flops [lsort -integer -index 1 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set up    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend order [concat $up $down]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# SDFH drives QN, so every stage inverts the shifted bit. scan_out[i] is
# taken off its tie cell and driven by the last register of chain i.
set ties {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry [lindex $order $chain] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    lappend ties $old
  }
  $port connect $previous
}

# Tie cells left without a load
foreach net $ties {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

puts "scan_stitch: $count registers in $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]"
