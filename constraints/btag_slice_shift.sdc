# ---------------------------------------------------------------------------
# btag_slice_shift.sdc : scan shift mode at 100 MHz (ps, fF)
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift: every scan flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Shift: reset released, so the reset tree holds no register during a shift
set_case_analysis 1 [get_ports rst_n]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram views are typical only, so they take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# ---------------------------------------------------------------------------
# Port budgets against the mean clock arrival, 30% of the shift period
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    $inputs
set_input_delay  {*}$outside -max 3000 $inputs
set_output_delay {*}$outside -min 0    [all_outputs]
set_output_delay {*}$outside -max 3000 [all_outputs]
