# ---------------------------------------------------------------------------
# views_fast_as_slow.tcl : FF model with the SS model's timing
# ---------------------------------------------------------------------------
# expect: clk to dec_valid at FF is not below TT

# What a model written with every corner loaded looks like
set channel [open $::env(VIEWS)/btag_slice_ss.lib rb]
set text [read $channel]
close $channel
if {[regsub {library \(btag_slice_ss\)} $text {library (btag_slice_ff)} text] != 1} {
  error "views_fast_as_slow: no library btag_slice_ss"
}

set file $::env(VIEWS)/btag_slice_ff.lib
file delete $file
set channel [open $file wb]
puts -nonewline $channel $text
close $channel
