# ---------------------------------------------------------------------------
# synth.tcl : netlist checks after synthesis
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Macros under their RTL names
foreach lane {0 1} {
  foreach bank {a0 a1 b0 b1} {
    find_macro fakeram7_128x64 "u_lane${lane}.u_bank_${bank}.u_macro"
  }
}
find_macro fakeram7_64x256 u_bdt.u_row_lo.u_macro
find_macro fakeram7_64x256 u_bdt.u_row_hi.u_macro

# Every register must have a scan twin. The swap covers DFFHQN only, so any
# other sequential cell (DFFHQx4, a latch, a negative-edge flop) stops here.
set flops  0
set others {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {[string match DFFHQNx* $master]} {
    incr flops
  } elseif {![string match fakeram7_* $master]} {
    lappend others "[get_full_name $cell] ($master)"
  }
}
if {[llength $others]} {
  error "registers without a scan twin: [lrange $others 0 9] ([llength $others] in all)"
}
if {$flops == 0} {
  error "no DFFHQN registers found"
}
set gates [llength [get_cells -quiet -filter "ref_name =~ ICGx*" *]]
puts "synth: $flops registers, $gates clock gates, [llength [[ord::get_db_block] getInsts]] instances"
