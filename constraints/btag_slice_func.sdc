# ---------------------------------------------------------------------------
# btag_slice_func.sdc : functional mode at 961.9 MHz (ps, fF)
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
create_clock -name clk -period 1039.6 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode: scan shift is off. The flow sets SCAN_EN_FREE and so
  # leaves scan_en free, which makes its hold repair cover the shift paths.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Flow view only. Sign-off holds scan_en constant in both modes (0 here,
  # 1 in shift), so no setup path starts at it. Left free, it would hold the
  # scan enable to the core clock at the clock gates' SE pins, which the
  # repair cannot meet and which stalls it. Hold from scan_en stays timed.
  set_false_path -setup -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------
# The timing views leave every input undriven. write_timing_model adds a
# port's driving cell to each arc from it (and the clock's to every arc),
# so the chip's own drivers would be counted twice.
if {![info exists ::env(PORTS_UNDRIVEN)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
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
# Port budgets against the mean clock arrival
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Track streams, receivers at the die edge
set_input_delay {*}$outside -min 0   [get_ports {trk0_* trk1_*}]
set_input_delay {*}$outside -max 520 [get_ports {trk0_* trk1_*}]

# Jet seeds
set_input_delay {*}$outside -min 0   [get_ports jet_*]
set_input_delay {*}$outside -max 420 [get_ports jet_*]

# Decision stream
set_output_delay {*}$outside -min 0   [get_ports dec_*]
set_output_delay {*}$outside -max 470 [get_ports dec_*]

# Reset and scan
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -max 520 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
