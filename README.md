# Caqueta-BTAG slice (btag_slice)

`btag_slice` is one phi-sector slice of a Level-1 track-trigger b-jet tagger.
It takes each jet's track list and seed, fits two-track secondary vertices in
two fixed-point fit lanes, forms vertex features and scores every jet with a
24-tree boosted ensemble held in two 64x256 macros. It runs at 961.9 MHz in
ASAP7, accepts one jet every 24 cycles with 16 fitted pairs, and is hardened
flat with ten SRAM macros.

![Routed slice, flow variant base: cells, macros, keep-outs, pins and signal wires on M5 to M7](runs/final_base.png)

The block is routed to GDS, and the last whole sign-off run that finished
ends **SIGNOFF OPEN** (25 checks pass; size, slack and clock slew are open,
`runs/signoff_base.rst`), so it is **not signed off**. A timing ECO on the
routed database has since met setup and hold in its own extraction; a
sign-off run on its result was cut off before it finished, after its slack
group had passed and its electrical group had failed on one net's slew at
FF (`runs/eco_base.rst`). The block is one flat level, so there is no
flat-timing step across levels.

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
| Scan chains | 16, every register | 16 chains of 1179 and 1180, flush passes | `make scan-flush`, `base` final netlist | met |
| Core clock at SS after the tree | 1039.6 ps | WNS +5.0 ps, hold at FF +10.0 ps | `base` clock tree, flow estimate | met in the flow |
| Core clock at SS, global route | 1039.6 ps | WNS +5.0 ps, hold at FF +10.0 ps | `base` global route, flow estimate | met in the flow |
| Global-route overflow | 0 | 0 | `base` global route | met |
| Clock skew over all registers | 50 ps at SS, 30 ps at FF | 76.1 ps and 38.1 ps; 79.1 ps and 41.4 ps after the ECO | `make clock-tree` on the final database, extracted | missed |
| Staging gate group skew | 35 ps at SS, 21 ps at FF | met before the ECO; 44.9 ps and 23.8 ps after it | `make clock-tree`, ECO database | missed |
| Macro clock lead at FF | 20 to 40 ps | -3.0 to 12.8 ps (9 pins), 1 in range; -3.3 to 12.8 ps after the ECO | `make clock-tree` on the final database, extracted | missed for 9 of 10 |
| Outline and utilization | 1.6:1 at 56% | 280.1 x 175.0 um, 56.0% | `base` floorplan | met |
| SLVT share | at most 28% | 6.81% | `make check-slvt`, `base` final database | met |
| Cell count | about 48,000 (sign-off allows 96,000) | 157,959 synthesized | `base` synthesis | missed, see below |
| Setup at SS, extracted | 1039.6 ps | WNS -2.8 ps, 9 endpoints; +8.7 ps after the ECO | whole sign-off run, `runs/signoff_base.rst`; ECO report, `runs/eco_base.rst` | met after the ECO (sign-off slack group passed) |
| Hold at SS and FF, extracted | 0 | -2.7 ps (SS), -3.6 ps (FF), both modes; +11.2 ps (SS), +3.2 ps (FF) after the ECO | as above | met after the ECO (sign-off slack group passed) |
| Clock slew | 60 ps | 69.5 ps at TT on 2 of 18,873 clock pins; 42.8 ps after the ECO | whole sign-off run; ECO report | met in the ECO report; sign-off's clocks group had not reported when its run was cut off |
| Slew and capacitance limits | Liberty limits | slew 0.328 ns at FF against 0.32 ns on one net after the ECO | cut-off sign-off run on the ECO database | missed |
| Routing, antennas, DRC, LVS | clean | 0 router violations, DRC and LVS pass | whole sign-off run | met |
| Equivalence, gate simulation of both netlists | pass | pass | whole sign-off run | met |
| Power on the workload at TT | | 111.2 mW | whole sign-off run | figure |
| Static IR drop at TT | 3% per rail | 0.80% VDD, 0.69% VSS | whole sign-off run | met |

The slice is about three times the planned cell count. Each fit lane is
about 56,000 cells, because the three-pass fit of the specification needs 33
products per pair and each product is split into two registered halves to
meet the stage budget. The count was not cut or padded; it stands as a miss
of the size check in `signoff/pending`.

## What is closed and open

Closed: the specification (`doc/interface.rst`), the reference model, the
full-size RTL (frozen), the testbench with nine runs against the model,
coverage and mutants, the four-state reset check, the chain flush, the
fit-loop check, constraints for both modes, the flow to GDS with scan swap,
stitching, the clock tree, timing repair at SS and FF and a clean detailed
route, the hand-off views of the final database, and a whole sign-off run
(`runs/signoff_base.rst`).

Open: a whole sign-off run on the ECO's result, the slew of one net at FF
that the ECO's full route made (the revised ECO stage repairs slew with a
margin and has not yet been routed), the clock tree's skew and macro-lead
misses (the lead needs a change in the tree stage, `runs/eco_base.rst`
section 7), and the size. A rebuild from the committed files on a second
machine gave the same synthesis but other figures from the clock tree on
(7,702 hold buffers in the tree stage against 6,053, and +1.3 ps against
+5.0 ps after global routing, `runs/rebuild_base.rst`), so the records of
the routed runs belong to the first machine's databases. The rebuilt block
routed clean, and the revised ECO stage met its setup and hold margins on
it; the ECO's detailed route, the final database and a sign-off run on
them are not yet measured. Detailed routing under the system allocator
did not fit in 48 GB; under jemalloc it routed clean in 2 h 08 min with a
43.9 GB peak (`runs/route_base.rst`), so the machine serves one route at a
time. Five mutants survive; `tb/README.rst` gives the reason for each.
Every open item stands in `signoff/pending`.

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
(`$FLOW_HOME`) with its ASAP7 platform, KLayout and Python 3. Detailed
routing preloads jemalloc (Debian package `libjemalloc2`) when it is
installed; without it the router needs more than 44 GB. The ECO stage
routes every net again, with the same peak (43.2 GB in
`runs/eco_base.rst`).

## Test command

    make ci

It runs the bench, coverage and mutants through `signoff`, the model's
self-checks, the four-state reset check, the fit-loop check and the chain
flush, each with its self-test, the flow through global placement, the
constraint, floorplan and SLVT checks with their self-tests, and
`signoff run --early` on the placed database.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`eco` (the timing ECO on the routed database, `runs/eco_base.rst`) and
`final` build the block stage by stage; each stage reruns only when the
content of its inputs changes. `make signoff` builds the block to GDS and
runs `signoff` and the project's own checks (constraints, floorplan, SLVT
share, four-state, chain flush, fit loop, clock tree). `make views` writes
the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC).
Results go to `build/`.
