# ---------------------------------------------------------------------------
# btag_slice_eco.toml : sign-off configuration of the z0 cut revision
# ---------------------------------------------------------------------------

include  = "signoff/btag_slice.limits.toml"
design   = "eco/design.json"
patience = 4

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

# The RTL and testbench of eco/design.json are the patched copy that
# 'make eco-rtl' writes, and synth is the copy's own synthesis
# ('make eco-synth'). The database is the ECO script's result on the base.
[files]
synth = "build/flow/results/asap7/btag_slice/eco/1_2_yosys.v"
odb   = "build/flow/results/asap7/btag_slice/eco/6_final.odb"
gds   = "build/flow/results/asap7/btag_slice/eco/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/asap7/btag_slice/base/6_final.odb"
keep   = ["ports", "pins", "outline", "clock_tree"]
except = ["u_cfg.z0_window*", "u_lane0.z0_reject_q*", "u_lane1.z0_reject_q*"]
reason = "the eight Z0_WINDOW flip-flops are new sinks on the control-register clock gate's leaves, and each lane's cut register a new sink on the lane clock's leaf of the register that launches its worst path"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/btag_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btag_slice_shift.sdc"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

# The kit ships only a stub for these two fakerams, so the simulation
# models are the project's own.
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the chains after placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"

# ---------------------------------------------------------------------------
# ECO size
# ---------------------------------------------------------------------------

# The specification's ECO size: at most 250 cells added or moved
[[goal]]
figure = "eco_cells_added_moved"
value  = "cells_added + cells_moved"
max    = 250
