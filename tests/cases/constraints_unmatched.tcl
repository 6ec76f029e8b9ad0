# ---------------------------------------------------------------------------
# constraints_unmatched.tcl : exception on a register that does not exist
# ---------------------------------------------------------------------------
# expect: FAIL func sdc: [WARNING STA-

set_false_path -from [get_pins u_missing/CLK]
