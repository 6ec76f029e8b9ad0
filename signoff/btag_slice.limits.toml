# btag_slice: the specification's targets for sign-off

kind = "block"
kit  = "asap7"

# Planned size corrected at RTL freeze to the first full-size synthesis:
# about 150,000 cells, buffers and ties aside, because the three-pass fit
# needs 33 products a pair in each of the two lanes. The size check allows
# 1.5 x 200,000 = 300,000, twice the plan, since synthesis settings alone
# move the count by half
cells = 200000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Core clock, functional mode: 961.9 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0396
uncertainty_ns = [0.008, 0.030]

# Scan shift clock, shift mode only: 100 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Track streams, receivers at the die edge
[[timing.port]]
name     = "trk*"
modes    = ["func"]
input_ns = [0.0, 0.52]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5

# Jet seeds
[[timing.port]]
name     = "jet*"
modes    = ["func"]
input_ns = [0.0, 0.42]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5

# Decision stream
[[timing.port]]
name      = "dec*"
modes     = ["func"]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Reset and scan ports in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.47]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Every port in scan shift: 30% of the 10 ns shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Static IR drop assumptions per macro
[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_64x256 = 3.0

# Throughput: one jet per 24 cycles, from the workload run
[[goal]]
figure = "bench_cycles_per_jet"
max    = 24

# Pairs fitted per jet at that rate
[[goal]]
figure = "bench_fitted_pairs_per_jet"
min    = 16

# Decision latency after a jet's last track word
[[goal]]
figure = "bench_decision_latency_cycles"
max    = 160

# Fixed latency: no spread between jets
[[goal]]
figure = "bench_latency_spread_cycles"
max    = 0

# Outline at RTL freeze: 1.6:1 at 56% starting utilization, die
# 287.0 x 179.3 um, since six slices set the die cost
[[goal]]
figure = "die_area_um2"
max    = 51500
