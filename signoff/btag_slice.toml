# ---------------------------------------------------------------------------
# btag_slice.toml : sign-off configuration of the base revision
# ---------------------------------------------------------------------------

include = "signoff/btag_slice.limits.toml"
design  = "design.json"
patience = 4

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/btag_slice/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/btag_slice/base/6_final.odb"
gds   = "build/flow/results/asap7/btag_slice/base/6_final.gds"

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
