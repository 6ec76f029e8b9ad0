# ---------------------------------------------------------------------------
# constraints_unclocked.tcl : clock removed, every register unconstrained
# ---------------------------------------------------------------------------
# expect: FAIL func check_setup

delete_clock [get_clocks clk]
