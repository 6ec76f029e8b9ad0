.. ---------------------------------------------------------------------------
.. rebuild_base.rst : flow variant base rebuilt on a second machine
.. ---------------------------------------------------------------------------

=============================================
Flow variant base rebuilt on a second machine
=============================================

1. Run
======

The databases of the runs in ``runs/cts_base.rst``, ``runs/route_base.rst``,
``runs/signoff_base.rst`` and sections 3 to 6 of ``runs/eco_base.rst`` were
lost when the machine that held them was replaced. The flow was rebuilt
from the committed files with ``make eco`` (8 threads, the same tools as
installed) on the replacement machine, starting from an empty ``build/``.

2. Comparison
=============

Synthesis gave the same netlist size as the recorded runs: 157,959 cells.
From the clock tree on, the rebuilt figures differ from the records. The
record of the tree notes that its placement was made from an earlier
synthesis of the same inputs; whether the placement itself repeats on
another machine has not been checked.

================================== ================= =================
Figure (flow estimate)             Recorded          Rebuilt
================================== ================= =================
Synthesized cells                  157,959           157,959
Mean clock arrival at FF / SS (ps) 238.1 / 446.1     238.2 / 446.3
Tree: setup WNS after repair (ps)  +5.0              +5.2
Tree: buffers, resized (setup)     104, 247          92, 185
Tree: hold buffers                 6,053             7,702
Global route: overflow             0                 0
Global route: setup WNS (ps)       +5.0              +1.3
Global route: hold buffers         266               549
Global route: stage time           50 min 47 s       55 min 17 s
================================== ================= =================

After global routing the rebuilt database ends 1.3 ps above zero, with six
endpoints under the 5 ps margin (``5_1_grt.log``); the recorded one ended
at the margin but for one endpoint.

3. Clock tree of the rebuilt database
=====================================

``make clock-tree CLOCK_ODB=.../5_1_grt.odb`` (no SPEF, so the script
estimates the parasitics from the global route) on the rebuilt database:

================================== ================= =================
Figure (ps, estimated)             SS                FF
================================== ================= =================
Insertion min / mean / max         442 / 466 / 514   231 / 251 / 273
Insertion target                   500               300
Skew over all registers            71.7              42.5
Skew target                        50                30
Worst skew inside one gate group   29.9 (lane 1)     18.7 (lane 1)
Macro pins ahead of register mean  5.2 to 27.9       2.4 to 12.1
Macro lead target                  40 to 60          20 to 40
================================== ================= =================

Estimated this way, the latest register at SS (in the control registers'
gate group) is 13.6 ps past the insertion target; the records of the first
machine's tree measured 481 ps with placement estimates and 461.8 ps
extracted after routing. Skew over all registers and the macro leads miss
as they did there.

4. Detailed route
=================

``make route`` on the rebuilt database, 8 threads under jemalloc, ended
with no violation after seven passes (``5_2_route.log``):

::

  [INFO DRT-0199]   Number of violations = 47403.
  [INFO DRT-0199]   Number of violations = 6138.
  [INFO DRT-0199]   Number of violations = 4261.
  [INFO DRT-0199]   Number of violations = 151.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  Elapsed time: 2:00:30[h:]min:sec. CPU time: user 51914.09 sys 1726.46 (741%). Peak memory: 42551044KB.

The continuous-integration run shared the machine during the route's
second and third passes, with 2 GB of the swap file in use.

5. Timing ECO, placement half
=============================

The revised ``flow/eco.tcl`` (``runs/eco_base.rst`` section 7) on the
rebuilt ``5_route.odb`` took about 11 minutes at 8 threads
(``5_4_eco.log``). Its own extraction of the routed database:

::

  eco: routed    SS setup     2.00 ps  hold     0.20 ps
  eco: routed    TT setup   284.59 ps  hold     0.98 ps
  eco: routed    FF setup   353.52 ps  hold    -1.85 ps
  eco: routed    setup TNS 0.00 ps, 0 setup and 6 hold endpoints miss
  eco: routed    0 slew and 0 capacitance misses, worst slew slack 0.017 of its limit
  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
  eco: design    0 slew and 0 capacitance misses, worst slew slack 0.142 of its limit
  eco: clock slew: 0 register clock pins above 52 ps at TT on 0 leaf nets
  [INFO RSZ-0046] Found 505 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 550 hold buffers.
  eco: repaired  SS setup    10.54 ps  hold    18.16 ps
  eco: repaired  TT setup   287.63 ps  hold    13.90 ps
  eco: repaired  FF setup   353.52 ps  hold    10.01 ps
  eco: 555 new, 13 resized and 0 moved cells; 1139 nets changed, 584 wires removed

On this route setup meets at every corner, hold misses by 1.85 ps at FF
on six endpoints (the stage's view, with ``scan_en`` free), and no
register clock pin exceeds 52 ps at TT, so the clock step changed
nothing. The worst net stood at 1.7% inside its slew limit, and the slew
repair left every net at least 14.2% inside. The repairs with their
margins then met setup and hold; the new nets have no extracted
parasitics in that session.

``flow/eco_route.tcl`` was started on ``5_4_eco.odb`` at 02:20 and was
still routing when this record was written; its result, the final
database and a whole sign-off run on it are not yet measured.
