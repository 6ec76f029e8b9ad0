# ---------------------------------------------------------------------------
# constraint.sdc : multiply-add trial timing, SS corner
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
create_clock -name clk -period 1039.6 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Operand and result ports
# ---------------------------------------------------------------------------
# Port delays are kept small so that only the register-to-register stage binds.
set_input_delay  50 -clock clk [all_inputs -no_clocks]
set_output_delay 50 -clock clk [all_outputs]
set_load         5             [all_outputs]
