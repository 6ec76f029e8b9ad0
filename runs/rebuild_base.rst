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
