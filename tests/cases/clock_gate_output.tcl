# ---------------------------------------------------------------------------
# clock_gate_output.tcl : one lane register hung on its gate's output
# ---------------------------------------------------------------------------
# expect: FAIL group skew u_lane1.u_lane_gate.u_icg: earliest u_lane1.vx_pipe

set block  [ord::get_db_block]
set output [[$block findInst u_lane1.u_lane_gate.u_icg] findITerm GCLK]
set flop   ""
foreach inst [$block getInsts] {
  if {[string match u_lane1.*vx_pipe* [$inst getName]] && [string match SDFHx* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  error "clock_gate_output: no vx_pipe register in lane 1"
}

set pin [$flop findITerm CLK]
$pin disconnect
$pin connect [$output getNet]
