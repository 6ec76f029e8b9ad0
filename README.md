# Caqueta-BTAG slice (btag_slice)

`btag_slice` is one phi-sector slice of a Level-1 track-trigger b-jet tagger.
It takes each jet's track list and seed, fits two-track secondary vertices in
two fixed-point fit lanes, forms vertex features and scores every jet with a
24-tree boosted ensemble held in two 64x256 macros. It runs at 961.9 MHz in
ASAP7, accepts one jet every 24 cycles with 16 fitted pairs, and is hardened
flat with ten SRAM macros. A second revision adds the z0 pair cut as a
functional ECO on the routed base.

![Routed slice, run margins after its threshold-voltage ECO: cells, macros, keep-outs, pins and signal wires on M5 to M7](runs/margins_base.png)

The base revision is **not signed off**. Its last whole sign-off run
(run `margins` after its threshold-voltage ECO, commit 0c75a09) ended
SIGNOFF OPEN with only size open, and size now passes against the
corrected plan. The project's own clock tree check failed on that
database. The rebuilt tree (run `tree`) meets the skew targets at the
tree stage, with one macro lead of 20 outside its window, and its detailed
route and sign-off have not been run yet. The ECO
revision has its specification, RTL patch, tests and sign-off
configuration, but no database yet.

## Results

The table below compares the targets with the measured results of the
base revision. Each figure names its run and the commit that made it; the
records are in `runs/`.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | 24 cycles per jet | 24 | bench `workload`, CI run of abf207d | met |
| Fitted pairs per jet, counted from the records | 16 | 16 | bench `workload`, CI run of abf207d | met |
| Decision latency | fixed, at most 160 | 134, spread 0 | bench `workload`, CI run of abf207d | met |
| Fit iteration loop | at most 16 cycles | 16 | `make fit-loop`, CI run of abf207d | met |
| Cell count | 1.5 x 200,000 | 157,959 | `base` synthesis, 0c75a09 | met |
| Die area | at most 51,500 um2 | 51,455 um2 (287.010 x 179.280 um), 56.0% | `base` floorplan, 0c75a09 | met |
| SLVT share | at most 28% | 6.42% | `make check-slvt`, run `margins`, 0c75a09 | met |
| Setup at SS, extracted | 1039.6 ps | +3.73 ps, both modes | sign-off, run `margins`, 0c75a09 | met |
| Hold at SS and FF, extracted | 0 | +0.49 ps at FF, +3.12 ps at SS | sign-off, run `margins`, 0c75a09 | met |
| Clock slew | 60 ps | 41.9 ps at TT | sign-off, run `margins`, 0c75a09 | met |
| Skew over all registers | 50 ps at SS, 30 ps at FF | 78.0 and 37.5 ps routed (run `margins`, 0c75a09); 49.7 and 27.3 ps at the tree stage (run `tree`, 3311ea5) | `make clock-tree` | missed routed, met at the tree stage |
| Macro clock lead | 20 to 40 ps at FF, 40 to 60 at SS | 1.1 to 14.0 ps at FF routed (run `margins`, 0c75a09); 20.3 to 36.5 and 42.4 to 69.6 ps at the tree stage (run `tree`, 3311ea5) | `make clock-tree` | missed routed; at the tree stage one of 20 items missed (`u_bdt.u_row_lo` at SS) |
| Hold buffers of the tree stage | | 4,972 (run `tree`, 3311ea5), 7,702 before (run `margins`) | `make cts` | figure |
| Slew and capacitance | Liberty limits | 0.2986 of 0.32 ns, 18.61 of 23.04 fF | sign-off, run `margins`, 0c75a09 | met |
| Routing, antennas, DRC, LVS | clean | clean | sign-off, run `margins`, 0c75a09 | met |
| Static IR drop at TT | 3% per rail | 0.80% VDD, 0.69% VSS | sign-off, run `margins`, 0c75a09 | met |
| Power on the workload at TT | | 111.8 mW | sign-off, run `margins`, 0c75a09 | figure |

## What is closed and open

Closed: the specification and its ECO revision (`doc/interface.rst`), the
reference model with the ECO option, the frozen RTL, the testbench with its
measured pair figure, coverage and mutants, the four-state, chain-flush and
fit-loop checks, constraints for both modes, the flow to GDS, and the
threshold-voltage ECO that changes no wire. The ECO revision's RTL patch,
cases and sign-off configuration stand in `eco/`, `tests/cases/z0_*` and
`signoff/btag_slice_eco.toml`. Its bench, coverage and mutants pass on the
patched RTL, and so do its four-state, fit-loop and chain-flush checks
(`runs/eco_function.rst`).

Open, and listed in `signoff/pending`: the clock tree check on a routed
database of the rebuilt tree, and with it the base's sign-off on that
database. The margins that the base must keep for the late change
(`doc/plan.rst` section 4.1) are not yet met by a routed run. The ECO
revision's scripted change on the routed base, its sign-off and the
release are not done. The ECO database of run `eco_z0` stands on the old
tree and fails the clock tree check (skew 91.4 ps at SS against 50). A
routing trial with every other wire held (`runs/eco_route_trial.rst`) routed an ECO of its size and kept every held
wire, with 18 router markers left. CI takes about 28 minutes against the
aim of 20. Five mutants survive; `tb/README.rst` gives the reason for each.

## Documents

| File | Contents |
|---|---|
| `doc/plan.rst` | implementation specification, floorplan, clocking and RTL freeze |
| `doc/interface.rst` | ports, word formats, registers and arithmetic |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/integration.rst` | integration notes and the hand-off views |
| `runs/runs.rst` | table of flow runs and their records |
| `tb/README.rst` | testbench runs and open weaknesses |
| `eco/README.rst` | the z0 cut ECO: patch, make targets, changed registers |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
record, with Yosys, Verilator, Icarus Verilog, OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, KLayout and Python 3. Detailed
routing preloads jemalloc (Debian package `libjemalloc2`) when it is
installed; without it the router needs more than 44 GB. The timing ECO
swaps cells for their threshold-voltage twins and changes no wire; only
with `ECO_REROUTE=1` does it add buffers and route every net again, with
the same peak (43.2 GB in `runs/eco_base.rst`).

## Test command

    make ci

It runs the bench, coverage and mutants through `signoff`, the model's
self-checks, the four-state reset check, the fit-loop check and the chain
flush, each with its self-test, the self-test of the testbench's
fitted-pair figure against a damaged lane, the flow through global
placement, the constraint, floorplan and SLVT checks with their self-tests,
and `signoff run --early` on the placed database. The ECO revision adds
its bench, coverage and mutants and its four-state check with self-test,
on the patched RTL. These run as 33 parts side by side within 15 threads,
each with its own log in `build/ci/logs`, and every part is counted in
the last line. A whole run of 26 parts from a fresh clone took 28 min 35 s
on a shared, loaded machine (`runs/ci_time.rst`). Synthesis, floorplan and global placement alone take
22 to 25 min in series, so the statement of work's aim of 20 min is not
met.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`timing-eco` (the threshold-voltage ECO on the routed database,
`runs/vt_eco_base.rst`; earlier records call it `make eco`) and
`final` build the block stage by stage; each stage reruns only when the
content of its inputs changes. `make signoff` builds the block to GDS and
runs `signoff` and the project's own checks (constraints, floorplan, SLVT
share, four-state, chain flush, fit loop, clock tree). It then builds the
ECO revision on the base's final database (`make eco-synth`,
`eco-layout`) and runs `signoff` and the ECO's own checks on it (`make
eco-scripts`: four-state, fit loop, chain flush, SLVT share, clock tree),
and fails if either revision fails. `make eco` is the functional ECO's
layout (`make eco-layout`). `make views` writes the hand-off views of both
revisions (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) to
`build/views/base` and `build/views/eco` and reads them back
(`doc/integration.rst` section 5). Results go to `build/`.
