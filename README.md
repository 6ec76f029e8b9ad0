# Caqueta-BTAG slice (btag_slice)

`btag_slice` is one phi-sector slice of a Level-1 track-trigger b-jet tagger.
It takes each jet's track list and seed, fits two-track secondary vertices in
two fixed-point fit lanes, forms vertex features and scores every jet with a
24-tree boosted ensemble held in two 64x256 macros. It runs at 961.9 MHz in
ASAP7, accepts one jet every 24 cycles with 16 fitted pairs, and is hardened
flat with ten SRAM macros. A second revision adds the z0 pair cut as a
functional ECO on the routed base.

![Final database of run clean3_lead: cells, macros, keep-outs, pins and signal wires on M5 to M7](runs/lead_base.png)

The RTL completes a tree-row write whose last word was taken before a
reset, whatever cycle the reset starts in (bench run `reset_write`,
since commit e2c8e8b). The base revision of this RTL is **signed off**:
run `clean3` built it from an empty build folder to its detailed route,
and run `clean3_lead` made the timing ECO and every stage after it
again with the flow of commit 2846c73, whose clock trim may put a late
macro's repeater in a narrower master. Its whole sign-off run ended
SIGNOFF PASS and its own scripts (`make signoff-scripts`) failed none,
every clock tree target met at both corners (`runs/lead.rst` sections
3 and 4). The ECO revision is **not signed off**: its layout on run
clean3_lead's base (run `eco_leaf`, commit ebe8281), with each new cut
register at the centre of the clock leaf that the edit stage chose for
its setup, passes every sign-off check but the routing check, which
finds one end-of-line keep-out on M2 between a net that the ECO routed
and a held net of the base (3 markers), and its own scripts pass, every
clock tree target met. The routing miss and the cell count (297 against
250) stand in `signoff/pending` (`runs/lead.rst` sections 5 to 8). For
both revisions the layout, the sign-off run and the own scripts ran as
the separate make targets that `make signoff` calls, side by side, not
as one `make signoff` command (`runs/lead.rst` section 9).

**Release 1.0** is git tag `v1.0` (commit 3158068), made before the
mend: its base revision signed off, its ECO revision delivered from run
`eco_tile`, and its views those of `runs/views.rst` sections 7 and 9.
Its RTL loses a tree-row write that a reset meets in the next cycle. The
base views of the mended RTL are those of `runs/views.rst` section 14
(run clean3_lead), and its ECO views, from run eco_leaf's database,
which is not signed off, section 15.

## Results

The table below compares the targets with the measured results of the
base revision. Each figure names its run and the commit whose flow made
it; the records are in `runs/`. The macros' timing and power views are
typical only (`doc/plan.rst` section 3), so setup and hold at SS and FF
and the workload power are estimates for the paths through the macros;
their rows say so.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput | 24 cycles per jet | 24 | sign-off bench `workload`, run `clean3_lead`, 2846c73 | met |
| Fitted pairs per jet, counted from the records | 16 | 16 | sign-off bench `workload`, run `clean3_lead`, 2846c73 | met |
| Decision latency | fixed, at most 160 | 134, spread 0 | sign-off bench `workload`, run `clean3_lead`, 2846c73 | met |
| Tree-row and track-table writes kept through a reset | kept | kept for a reset from each of the 8 cycles after the last word | sign-off bench `reset_write`, run `clean3_lead`, 2846c73 | met |
| Fit iteration loop | at most 16 cycles | 16 | `make fit-loop`, run `clean3_lead`, 2846c73 | met |
| Cell count | 1.5 x 200,000 | 149,293, buffers and ties aside | sign-off, run `clean3_lead`, 2846c73 | met |
| Die area | at most 51,500 um2 | 51,455 um2 (287.010 x 179.280 um) | sign-off, run `clean3_lead`, 2846c73 | met |
| SLVT share | at most 28% | 7.20% | `make check-slvt`, run `clean3_lead`, 2846c73 | met |
| Setup at SS, extracted | 1039.6 ps | +9.82 ps, both modes | sign-off, run `clean3_lead`, 2846c73 | met, with the plan's 3 ps margin; estimate through the macros |
| Hold at SS and FF, extracted | 0 | +2.67 ps at FF, +2.36 ps at SS | sign-off, run `clean3_lead`, 2846c73 | met, 0.33 ps (FF) and 0.64 ps (SS) under the plan's 3 ps margin; estimate through the macros |
| Clock slew | 60 ps | 46.2 ps at TT | sign-off, run `clean3_lead`, 2846c73 | met |
| Skew over all registers | 50 ps at SS, 30 ps at FF | 46.7 ps at SS, 28.4 ps at FF | `make clock-tree`, run `clean3_lead`, 2846c73 | met |
| Skew inside a clock-gate group | 35 ps at SS, 21 ps at FF | 24.9 ps at SS, 18.1 ps at FF (lane 1) | `make clock-tree`, run `clean3_lead`, 2846c73 | met |
| Macro clock lead | 40 to 60 ps at SS, 20 to 40 at FF | 44.4 to 52.9 ps at SS, 23.1 to 30.5 ps at FF | `make clock-tree`, run `clean3_lead`, 2846c73 | met |
| Routing, antennas, DRC, LVS | clean | clean; antennas not judged (the kit has no antenna rules) | sign-off, run `clean3_lead`, 2846c73 | met |
| Static IR drop at TT | 3% per rail | 0.80% VDD, 0.69% VSS | sign-off, run `clean3_lead`, 2846c73 | met |
| Power on the workload at TT | | 109.6 mW | sign-off, run `clean3_lead`, 2846c73 | figure, estimate for the macros |

The ECO revision is **not signed off**. The table below gives its layout
on run `clean3_lead`'s base (run `eco_leaf`, flow of commit ebe8281, at
the ECO's pinned 6 threads), its whole sign-off run and its own scripts
(`runs/lead.rst` sections 5 to 8).

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Bench, coverage and mutants on the patched RTL | pass | pass: 15 of 15 bench items, `reset_write` among them; 99.25% of lines; 27 of 30 and 18 of 20 mutants caught, the base's five survivors | ECO sign-off, run `eco_leaf`, ebe8281 | met |
| Equivalence with the patched RTL; ports, pins, outline and clock tree kept | pass | pass | ECO sign-off, run `eco_leaf`, ebe8281 | met |
| Cells added plus moved | at most 250 | 297 added, none moved | ECO sign-off, run `eco_leaf`, ebe8281 | missed |
| Setup at SS, extracted | 0 | +4.08 ps | ECO sign-off, run `eco_leaf`, ebe8281 | met; estimate through the macros |
| Hold at SS and FF, extracted | 0 | +2.59 ps at FF, +2.89 ps at SS | ECO sign-off, run `eco_leaf`, ebe8281 | met, under the plan's 3 ps margin; estimate through the macros |
| Slew | 320 ps | 304.5 ps at SS | ECO sign-off, run `eco_leaf`, ebe8281 | met |
| Clock slew | 60 ps | 46.2 ps at TT | ECO sign-off, run `eco_leaf`, ebe8281 | met |
| LVS, DRC | clean | clean | ECO sign-off, run `eco_leaf`, ebe8281 | met |
| Routing | clean | 3 markers of one end-of-line keep-out on M2 at (163.134, 96.80 to 96.82) um | ECO sign-off, run `eco_leaf`, ebe8281 | missed |
| Skew over all registers | 50 ps at SS, 30 ps at FF | 46.8 ps at SS, 28.5 ps at FF | `make eco-clock-tree`, run `eco_leaf`, ebe8281 | met |
| Skew inside a clock-gate group | 35 ps at SS, 21 ps at FF | 24.8 ps at SS, 18.1 ps at FF (lane 1) | `make eco-clock-tree`, run `eco_leaf`, ebe8281 | met |
| Macro clock lead | 40 to 60 ps at SS, 20 to 40 at FF | 44.5 to 52.2 ps at SS, 23.2 to 30.2 ps at FF | `make eco-clock-tree`, run `eco_leaf`, ebe8281 | met |
| Static IR drop at TT; power | 3% per rail | 0.80% VDD, 0.69% VSS; 109.7 mW on the workload | ECO sign-off, run `eco_leaf`, ebe8281 | met; power an estimate for the macros |
| SLVT share | at most 28% | 7.27% | `make eco-check-slvt`, run `eco_leaf`, ebe8281 | met |
| Chain flush, four-state, fit loop | pass | pass (16 chains; 15 of 15 readback words; 16 cycles) | `make eco-scripts`, run `eco_leaf`, ebe8281 | met |

On run trim's base, whose RTL predates the mend, the same ECO (run
`eco_rounds`, commit 612be37) passed every sign-off check but the cell
count (`runs/eco_z0.rst` section 19).

## What is closed and open

Closed: the specification and its ECO revision (`doc/interface.rst`), the
reference model with the ECO option, the RTL with the tree-row write
mended, the testbench with its measured pair figure, coverage and
mutants, the four-state, chain-flush and fit-loop checks, and
constraints for both modes. The flow builds the base from RTL to GDS:
the timing ECO on the routed database trims the clock tree, with
threshold-voltage swaps and narrower macro repeaters
(`runs/lead.rst` section 1), and swaps threshold voltages, then routes
hold buffers and the narrower repeaters' nets with every other wire held,
in the route rounds that the ECO also runs (`flow/route_rounds.sh`),
with port paths judged against each corner's mean clock arrival
(`runs/clean3.rst` section 3), and a rule check after each splice that
keeps corner spacings on its tiles' edges, level ones included
(section 7). The ECO revision's patch, cases, checks
and sign-off configuration stand in `eco/`, `tests/cases/z0_*` and
`signoff/btag_slice_eco.toml`; its layout stages are described in
`eco/README.rst` section 5.

Open, and listed in `signoff/pending`: the ECO revision's cell count
(297 against 250) and its routing check's end-of-line keep-out on M2 in
run eco_leaf. The route rounds' marker count (`eco/route_spots.py`)
sends no net on for an end-of-line keep-out, since the held-wire
session reports such markers between held nets that sign-off does not
find; this one names a net that the ECO routed, and sign-off finds it
(`runs/lead.rst` section 7). No route of that net again has run. Hold
at FF is 0.33 ps (base, run clean3_lead) and 0.41 ps (ECO, run
eco_leaf) under the plan's 3 ps margin for the late change. CI took
17 min 35 s on an otherwise idle machine before the mend of the
tree-row write and 33 min 50 s after it, up to 38 min beside other runs,
and 17 min 25 s in its last idle run, with the part `place-gp` 14 min
shorter for no traced reason (`runs/ci_time.rst` sections 14 and 16),
against the aim of 20.
Five mutants survive; `tb/README.rst` gives the reason for each.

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
and `signoff run --early` on the placed database, and the self-test of
the held-wire route rounds' net choice, line-end patches and
the tile-edge filter of corner spacings. The ECO
revision adds its bench, coverage and mutants and its four-state check
with self-test, on the patched RTL. These run as 34 parts side by side
within 15 threads, each
with its own log in `build/ci/logs`, and every part is counted in the
last line. A whole run of the 34 parts from a fresh clone of commit
28c1615 with an empty HOME took 33 min 50 s with no other run on the
machine, 29 min of it in the part `place-gp` (synthesis and global
placement), where commit 4061710, before the RTL mend, took 17 min 35 s
(`runs/ci_time.rst` sections 10 and 14). A run from a fresh clone of
commit 2fe21c7 with no other run on the machine took 17 min 25 s, 15 min
of it in `place-gp` (section 16), within the statement of work's aim of
20 min; the RTL and the synthesis, floorplan and placement scripts did
not change between the two idle runs, and the difference was not traced,
so the aim is met in the last run only.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`timing-eco` (the timing ECO on the routed database: a clock tree trim
and threshold-voltage swaps, then hold buffers routed with every other
wire held by `make hold-route`, in rounds that a rule check after each
splice steers, `runs/signoff_trim.rst`; earlier records call it `make
eco`) and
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

Three scripts stand outside the build and CI: `flow/eco_trial_edit.tcl`,
`eco_trial_check.tcl` and `eco_trial_timing.tcl` are the edit, check and
timing stages of the routing trial in `runs/eco_route_trial.rst`, which
ran them at commit c5dd425 on a copy of the base of commit 0c75a09, in
the way that record gives. Its route and wire-signature scripts
(`eco_trial_route.tcl`, `eco_trial_wires.tcl`) serve the ECO's layout
and the base's hold route.
