# Caqueta-BTAG slice (btag_slice)

`btag_slice` is one phi-sector slice of a Level-1 track-trigger b-jet tagger.
It takes each jet's track list and seed, fits two-track secondary vertices in
two fixed-point fit lanes, forms vertex features and scores every jet with a
24-tree boosted ensemble held in two 64x256 macros. It runs at 961.9 MHz in
ASAP7, accepts one jet every 24 cycles with 16 fitted pairs, and is hardened
flat with ten SRAM macros.

![Placed slice, run trial](runs/place_trial.png)

The block is placed but not yet routed, and it is **not signed off**.

## Results

The table below compares the targets with the measured results. Each figure
names the run that made it; the placement figures come from run `trial`
(`runs/place_trial.rst`) on the RTL of commit 56c2dbc, and the function
figures from `signoff run --only lock,design,bench,coverage,mutants` on
commit 851a8a3.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 24 cycles per jet | 24 | bench `workload` | met |
| Fitted pairs per jet | 16 | 16 | bench `workload` | met |
| Decision latency | fixed, at most 160 | 134, spread 0 | bench `workload` | met |
| Fit iteration loop | at most 16 cycles | 16 stages (RTL) | `rtl/fit_lane.sv` | met by design, no own check yet |
| Bench runs against the model | all pass | 9 of 9 | `signoff --only bench` | met |
| Line and branch coverage | 90% | 99.1% and 97.4% | `signoff --only coverage` | met |
| Mutants caught | 85% and 70% (control) | 90.0% and 90.0% | `signoff --only mutants` | met |
| Core clock at SS, placed | 1039.6 ps, WNS within 52 ps | WNS -33.7 ps, TNS -53.5 ps | `trial` | within the placement target |
| Global-route overflow | 0 | 0 | `trial` | met |
| Outline and utilization | 1.6:1 at 56% | 280.1 x 175.0 um, 56.0% | `trial` | met |
| SLVT share | at most 28% | 6.0% | `trial` | met |
| Cell count | about 48,000 (sign-off allows 96,000) | 155,531 | `trial` | missed, see below |
| Hold at FF, setup after the tree, routing, DRC, LVS, IR drop | sign-off | not run | | open |

The slice is about three times the planned cell count. Each fit lane is
about 56,000 cells, because the three-pass fit of the specification needs 33
products per pair and each product is split into two registered halves to
meet the stage budget. The count was not cut or padded; it stands as a miss
of the size check in `signoff/pending`.

## What is closed and open

Closed: the specification (`doc/interface.rst`), the reference model, the
full-size RTL, the testbench with nine runs against the model, coverage and
mutants, the four-state reset check, constraints for both modes, and the flow
through detailed placement with scan swap and stitching.

Open: the clock tree, routing, GDS, the whole sign-off run in both modes,
the scan shift simulation, the skew and insertion checks, static IR drop and
the hand-off views. Five mutants survive; `tb/README.rst` gives the reason
for each. The block is one flat level, so there is no flat-timing step
across levels.

## Documents

| File | Contents |
|---|---|
| `doc/plan.rst` | implementation specification, floorplan and clocking |
| `doc/interface.rst` | ports, word formats, registers and arithmetic |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `runs/runs.rst` | table of flow runs and their records |
| `tb/README.rst` | testbench runs and open weaknesses |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
record, with Yosys, Verilator, Icarus Verilog, OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, KLayout and Python 3.

## Test command

    make ci

It runs the bench, coverage and mutants through `signoff`, the model's
self-checks, the four-state reset check and its self-test, the flow through
global placement, the constraint, floorplan and SLVT checks with their
self-tests, and `signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`,
`make report-place` and `make picture`. Results go to `build/`.
