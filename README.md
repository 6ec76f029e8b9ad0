# Caqueta-BTAG slice (btag_slice)

`btag_slice` is one phi-sector slice of a Level-1 track-trigger b-jet tagger.
It takes each jet's track list and seed, fits two-track secondary vertices in
two fixed-point fit lanes, forms vertex features and scores every jet with a
24-tree boosted ensemble held in two 64x256 macros. It runs at 961.9 MHz in
ASAP7, accepts one jet every 24 cycles with 16 fitted pairs, and is hardened
flat with ten SRAM macros.

![Slice after global routing, flow variant base](runs/grt_base.png)

The block has a clock tree and a global route with no overflow, and it is
**not signed off**. The block is one flat level, so there is no flat-timing
step across levels.

## Results

The table below compares the targets with the measured results. Each figure
names the run that made it. Flow figures come from flow variant `base` on
the frozen RTL (commit 6e4eacf, see `doc/plan.rst` section 12); the records
are in `runs/`. Function figures come from `signoff run --only
lock,design,bench,coverage,mutants`.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 24 cycles per jet | 24 | bench `workload` | met |
| Fitted pairs per jet | 16 | 16 | bench `workload` | met |
| Decision latency | fixed, at most 160 | 134, spread 0 | bench `workload` | met |
| Fit iteration loop | at most 16 cycles | 16 register stages on every loop | `make fit-loop` | met |
| Bench runs against the model | all pass | 9 of 9 | `signoff --only bench` | met |
| Line and branch coverage | 90% | 99.1% and 97.4% | `signoff --only coverage` | met |
| Mutants caught | 85% and 70% (control) | 90.0% and 90.0% | `signoff --only mutants` | met |
| Scan chains | 16, every register | 16 chains of 1179 and 1180, flush passes | `make scan-flush`, `base` netlist after global routing | met |
| Core clock at SS after the tree | 1039.6 ps | WNS +5.0 ps, hold at FF +10.0 ps | `base` clock tree, flow estimate | met in the flow |
| Core clock at SS, global route | 1039.6 ps | WNS +5.0 ps, hold at FF +10.0 ps | `base` global route, flow estimate | met in the flow |
| Global-route overflow | 0 | 0 | `base` global route | met |
| Clock skew over all registers | 50 ps at SS, 30 ps at FF | 72.4 ps and 34.3 ps | `make clock-tree`, `base` tree | missed |
| Macro clock lead at FF | 20 to 40 ps | -4.7 to 29.7 ps | `make clock-tree`, `base` tree | missed for 9 of 10 |
| Outline and utilization | 1.6:1 at 56% | 280.1 x 175.0 um, 56.0% | `base` floorplan | met |
| SLVT share | at most 28% | 6.0% | `trial` | met |
| Cell count | about 48,000 (sign-off allows 96,000) | 157,959 synthesized | `base` synthesis | missed, see below |
| Setup and hold after extraction, routing, DRC, LVS, IR drop | sign-off | not run | | open |

The slice is about three times the planned cell count. Each fit lane is
about 56,000 cells, because the three-pass fit of the specification needs 33
products per pair and each product is split into two registered halves to
meet the stage budget. The count was not cut or padded; it stands as a miss
of the size check in `signoff/pending`.

## What is closed and open

Closed: the specification (`doc/interface.rst`), the reference model, the
full-size RTL (frozen), the testbench with nine runs against the model,
coverage and mutants, the four-state reset check, the chain flush, the
fit-loop check, constraints for both modes, and the flow through global
routing with scan swap, stitching, the clock tree and timing repair at SS
and FF.

Open: detailed routing, the GDS and the whole sign-off run in both modes,
static IR drop, the clock tree's skew and macro-lead misses, and the
hand-off views of the final database. Detailed routing did not finish: its
first pass left 29,786 violations and took 44.6 GB of the machine's 48 GB,
and the second pass would have needed several more hours
(`runs/route_base.rst`). Five mutants survive;
`tb/README.rst` gives the reason for each. Every open item stands in
`signoff/pending`.

## Documents

| File | Contents |
|---|---|
| `doc/plan.rst` | implementation specification, floorplan, clocking and RTL freeze |
| `doc/interface.rst` | ports, word formats, registers and arithmetic |
| `doc/design_review.rst` | review findings and the runs that cover them |
| `doc/integration.rst` | integration notes and the hand-off views |
| `runs/runs.rst` | table of flow runs and their records |
| `tb/README.rst` | testbench runs and open weaknesses |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
record, with Yosys, Verilator, Icarus Verilog, OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, KLayout and Python 3.

## Test command

    make ci

It runs the bench, coverage and mutants through `signoff`, the model's
self-checks, the four-state reset check, the fit-loop check and the chain
flush, each with its self-test, the flow through global placement, the
constraint, floorplan and SLVT checks with their self-tests, and
`signoff run --early` on the placed database.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`
and `final` build the block stage by stage; each stage reruns only when the
content of its inputs changes. `make signoff` builds the block to GDS and
runs `signoff` and the project's own checks (constraints, floorplan, SLVT
share, four-state, chain flush, fit loop, clock tree). `make views` writes
the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC).
Results go to `build/`.
