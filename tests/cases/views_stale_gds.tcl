# ---------------------------------------------------------------------------
# views_stale_gds.tcl : GDS that differs from its source in one byte
# ---------------------------------------------------------------------------
# expect: btag_slice.gds differs from its source

set file $::env(VIEWS)/btag_slice.gds
set original [file readlink $file]
file delete $file
file copy $original $file

# The last byte belongs to the ENDLIB record, so the header still reads
set channel [open $file r+]
fconfigure $channel -translation binary
seek $channel -1 end
puts -nonewline $channel [binary format c 1]
close $channel
