# ---------------------------------------------------------------------------
# cts_pre.tcl : clock wire estimate and macro clock pins before the tree
# ---------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um; the plan routes the tree
# on M5, which has about 19. The tree builder and the repairs after it read
# this estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the ten macros a tree of their own and balance
# it coarsely against the registers. Their clock pins are taken off their
# nets here and hung on the register tree afterwards, at the level that the
# plan sets (cts_post.tcl). The original net of each pin is kept, so that a
# pin returns only to the subtree of the net it came from.
set ::btag_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "cts_pre: macro [$inst getName] has no clk pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "cts_pre: clock pin of [$inst getName] is not connected"
  }
  lappend ::btag_macro_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
if {[llength $::btag_macro_clocks] != 10} {
  error "cts_pre: expected 10 macros, found [llength $::btag_macro_clocks]"
}
# Kept on disk too, so that cts_post.tcl can be run again on the snapshot
# that the flow saves before it.
set file [open $::env(RESULTS_DIR)/4_macro_clocks.txt w]
puts $file [join $::btag_macro_clocks "\n"]
close $file
puts "cts_pre: [llength $::btag_macro_clocks] macro clock pins held back from the tree"
