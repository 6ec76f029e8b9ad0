# ---------------------------------------------------------------------------
# views_renamed_port.tcl : netlist whose scan_en port has another name
# ---------------------------------------------------------------------------
# expect: btag_slice_func.sdc on

set file $::env(VIEWS)/btag_slice.v
set channel [open $file rb]
set text [read $channel]
close $channel
if {[regsub -all {\mscan_en\M} $text scan_enable text] == 0} {
  error "views_renamed_port: the netlist has no scan_en"
}

file delete $file
set channel [open $file wb]
puts -nonewline $channel $text
close $channel
