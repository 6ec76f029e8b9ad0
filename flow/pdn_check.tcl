# ---------------------------------------------------------------------------
# pdn_check.tcl : supply connections after the power grid
# ---------------------------------------------------------------------------

# An instance supply pin without a net, or a net that does not reach every
# instance from the M7 pins, stops the flow.
set open {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "pdn: [llength $open] supply pins unconnected, e.g. [lrange $open 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
