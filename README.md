# Caqueta-BTAG slice (btag_slice)

`btag_slice` is one phi-sector slice of a Level-1 track-trigger b-jet tagger.
It takes each jet's track list and seed, fits two-track secondary vertices in
two fixed-point fit lanes, forms vertex features and scores every jet with a
24-tree boosted ensemble held in two 64x256 macros. It runs at 961.9 MHz in
ASAP7, accepts one jet every 24 cycles with 16 fitted pairs, and is hardened
flat with ten SRAM macros.

![Routed slice, flow variant base with the repair margins at global route: cells, macros, keep-outs, pins and signal wires on M5 to M7](runs/margins_base.png)

The block is routed to GDS and is **not signed off**, by one open item:
its size. The last whole sign-off run, on run `margins`' detailed route
after its threshold-voltage ECO, ends **SIGNOFF OPEN** with 27 checks
passed and only size open (`runs/vt_eco_base.rst` section 6): setup at
SS meets with 3.73 ps and hold at FF with 0.49 ps in both modes, and
layout, LVS, DRC, the electrical limits, clocks and IR drop pass. The ECO
swapped 22 LVT cells for their SLVT twins, which have the same outline
and pin shapes, so no wire changed. The project's own clock tree check
still misses its skew and macro-lead targets. The block is one flat
level, so there is no flat-timing step across levels.

## Results

The table below compares the targets with the measured results. Each figure
names the run that made it. Flow figures come from flow variant `base` on
the frozen RTL (commit 6e4eacf, see `doc/plan.rst` section 12); the records
are in `runs/`. Run `margins` is the build with the repair margins at
global route (`runs/margins_base.rst`), and its threshold-voltage ECO on
the routed database is recorded in `runs/vt_eco_base.rst`; the earlier figures come from the
first machine's databases (`runs/signoff_base.rst`, `runs/eco_base.rst`). Function figures come from `signoff run --only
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
| Scan chains | 16, every register | 16 chains of 1179 and 1180, flush passes | `make scan-flush`, final netlist of run `margins` after its ECO | met |
| Core clock at SS after the tree | 1039.6 ps | WNS +5.0 ps, hold at FF +10.0 ps | `base` clock tree, flow estimate | met in the flow |
| Core clock at SS, global route | 1039.6 ps | WNS +5.0 ps, hold at FF +10.0 ps; run `margins`: WNS -0.4 ps, hold +15.0 ps | `base` global route, flow estimate | met in the flow on the first machine; 0.4 ps short in run `margins` |
| Global-route overflow | 0 | 0 | `base` global route | met |
| Clock skew over all registers | 50 ps at SS, 30 ps at FF | 78.0 ps and 37.5 ps (run `margins` after its threshold-voltage ECO, as before it); first machine 76.1 and 38.1 ps, 79.1 and 41.4 ps after its ECO | `make clock-tree` on the final database, sign-off extraction | missed |
| Staging gate group skew | 35 ps at SS, 21 ps at FF | 9.6 ps and 6.6 ps (run `margins` after its ECO); every gate group at most 25.5 and 14.9 ps; first machine 44.9 and 23.8 ps after its ECO | `make clock-tree` on the final database | met in run `margins` |
| Macro clock lead at FF | 20 to 40 ps | 1.1 to 14.0 ps, none in range (run `margins` after its ECO); first machine -3.3 to 12.8 ps after its ECO | `make clock-tree` on the final database, extracted | missed for 10 of 10 |
| Outline and utilization | 1.6:1 at 56% | 280.1 x 175.0 um, 56.0% | `base` floorplan | met |
| SLVT share | at most 28% | 6.42% (11,009 of 171,482 cells) | `make check-slvt`, final database of run `margins` after its ECO | met |
| Cell count | about 48,000 (sign-off allows 96,000) | 157,959 synthesized | `base` synthesis | missed, see below |
| Setup at SS, extracted | 1039.6 ps | WNS +3.73 ps, both modes (run `margins` after its threshold-voltage ECO); before it -0.36 ps on 1 endpoint; -10.42 ps on 12 endpoints after the earlier buffer ECO's second route | whole sign-off run, `runs/vt_eco_base.rst` | met |
| Hold at SS and FF, extracted | 0 | +0.49 ps at FF, +3.12 ps at SS, both modes (run `margins` after its threshold-voltage ECO); before it -1.51 ps at FF on 4 endpoints | whole sign-off run, `runs/vt_eco_base.rst` | met |
| Clock slew | 60 ps | 41.9 ps at TT, 0 of 18,873 pins over | whole sign-off run of run `margins` after its ECO | met |
| Slew and capacitance limits | Liberty limits | worst slew 0.2986 ns against 0.32 ns, worst capacitance 18.61 fF against 23.04 fF, no pin over | whole sign-off run of run `margins` after its ECO | met |
| Routing, antennas, DRC, LVS | clean | 0 router violations, DRC and LVS pass | whole sign-off run of run `margins` after its ECO | met |
| Equivalence, gate simulation of both netlists | pass | pass | whole sign-off run | met |
| Power on the workload at TT | | 111.8 mW (leakage 1.6 mW) | whole sign-off run of run `margins` after its ECO | figure |
| Static IR drop at TT | 3% per rail | 0.80% VDD, 0.69% VSS | whole sign-off run of run `margins` after its ECO | met |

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
stitching, the clock tree, timing repair at SS and FF, a clean detailed
route, a timing ECO that changes no wire, the hand-off views of the final
database, and whole sign-off runs (`runs/signoff_base.rst`,
`runs/margins_base.rst`, `runs/vt_eco_base.rst`), the last with every
check but size passing.

Open: the size, and the clock tree's skew and macro-lead misses. Skew
over all registers misses by 28 ps at SS and 7.5 ps at FF: the registers
behind the configuration's control gate are the latest at both corners,
while every gate group meets its own target; and every macro clock pin
leads the register mean by less than the plan's 20 to 40 ps at FF. Both
need a change in the tree stage (`runs/vt_eco_base.rst` sections 7 and 8).
Hold at FF meets with 0.49 ps: four endpoints stay under the ECO's 2 ps
margin, since no threshold-voltage swap of theirs passed its rule. The
ECO's earlier form, with buffers and a full route again, does not converge
on this block (`runs/margins_base.rst` section 8), and the router did not
route around kept wires here (`runs/vt_eco_base.rst` section 9). On a
third machine the flow gave the same cell and buffer counts up to the
tree stage as the rebuild on the second (`runs/rebuild_base.rst`).
Detailed routing under the system allocator did not fit in 48 GB; under
jemalloc it routed clean in 1 h 12 min with a 44.3 GB peak, so the machine
serves one route at a time. Five mutants survive; `tb/README.rst` gives
the reason for each. Every open item stands in `signoff/pending`.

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
and `signoff run --early` on the placed database. These run as 27 parts
side by side within 15 threads, each with its own log in `build/ci/logs`,
and every part is counted in the last line. A whole run of 26 parts from a
fresh clone took 28 min 35 s on a shared, loaded machine
(`runs/ci_time.rst`). Synthesis, floorplan and global placement alone take
22 to 25 min in series, so the statement of work's aim of 20 min is not
met.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`eco` (the timing ECO on the routed database, `runs/vt_eco_base.rst`) and
`final` build the block stage by stage; each stage reruns only when the
content of its inputs changes. `make signoff` builds the block to GDS and
runs `signoff` and the project's own checks (constraints, floorplan, SLVT
share, four-state, chain flush, fit loop, clock tree). `make views` writes
the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC).
Results go to `build/`.
