# ---------------------------------------------------------------------------
# views_no_latency.tcl : TT model without clock tree path arcs
# ---------------------------------------------------------------------------
# expect: btag_slice_tt.lib has no clock latency on clk

set file $::env(VIEWS)/btag_slice_tt.lib
set channel [open $file rb]
set text [read $channel]
close $channel

set group {\s*timing\(\) \{\s*timing_sense : \w+;\s*timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{[^\}]*\}\s*cell_fall\(scalar\) \{[^\}]*\}\s*\}}
if {[regsub -all $group $text {} text] != 2} {
  error "views_no_latency: the model does not hold exactly two clock tree path groups"
}

file delete $file
set channel [open $file wb]
puts -nonewline $channel $text
close $channel
