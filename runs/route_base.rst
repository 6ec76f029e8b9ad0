.. ---------------------------------------------------------------------------
.. route_base.rst : routing of the full-size slice
.. ---------------------------------------------------------------------------

==============================
Routing of the full-size slice
==============================

1. Run
======

Flow variant ``base`` was taken from its clock tree (``runs/cts_base.rst``)
through global routing with ``make grt`` and through detailed routing, fill
and the final database with ``make route`` and ``make final``, at 8
threads. Before global routing ``flow/grt_pre.tcl`` reads the project's SDC
again, so that the repair after global routing sees the port budgets
against the tree's mean arrival and the flow's false path from ``scan_en``.

2. Global route
===============

Pin access took 13.5 minutes and the global route itself 39 s. There was no
overflow on any layer:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1147233        513522           44.76%             0 /  0 /  0
  M3             1570704        428114           27.26%             0 /  0 /  0
  M4             1205383        256745           21.30%             0 /  0 /  0
  M5             1222980         56001            4.58%             0 /  0 /  0
  M6              836482         35479            4.24%             0 /  0 /  0
  M7              891854          3867            0.43%             0 /  0 /  0
  Total          6874636       1293728           18.82%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1005224 um

With global-route parasitics, setup was worse than after the tree: 927
endpoints failed, the worst by 44.8 ps. The repair took 31 minutes and
ended at the 5 ps margin but for one endpoint:

::

         0* |  0 |    0 |   0 |  0 |   0 | +0.0% | -44.789 | -9768.8 | -12110.9 | 927 | u_lane1.track_direction[0]...
      final |  3 | 1529 | 737 | 27 | 210 | +0.3% |   4.984 |     0.0 |      0.0 |   1 | u_pairs.sorted_q[159]...
  [INFO RSZ-0032] Inserted 266 hold buffers.

The table below gives the figures of the stage, as the flow estimates them.

================================== ================
Figure                             Global route
================================== ================
Setup WNS before repair (ps)       -44.8
Setup WNS after repair (ps)        +5.0
Hold WNS after repair (ps)         +10.0
Buffers inserted for setup         737
Cells resized (Vt swaps)           1,529 (1,185)
Hold buffers inserted              266
Antenna violations                 0
Overflow                           0
Stage time                         50 min 47 s
================================== ================

3. Detailed route
=================

The first detailed route, at 8 threads, was stopped by the kernel after
54 minutes, 80% into its first pass:

::

      Completing 10% with 0 violations.
      elapsed time = 00:03:34, memory = 14900.64 (MB).
      Completing 80% with 23338 violations.
      elapsed time = 00:37:40, memory = 41955.29 (MB).
  Command terminated by signal 9
  Out of memory: Killed process 32499 (openroad.bin) total-vm:43969988kB, anon-rss:43284128kB

The router held 4.5 GB after pin access and track assignment, and grew in
steps as its workers ran, with no step down. A CI run beside it was
compiling a Verilator model at the time, which took the last few GB of the
48 GB machine. glibc gives each thread a malloc arena of its own, and memory
that the workers free stays in those arenas, so the route stage now runs
with ``MALLOC_ARENA_MAX`` set to 2 (``flow/route.mk``), and nothing else was
run beside the second attempt.

4. Picture
==========

``runs/grt_base.png`` shows the database after global routing (``make
picture`` on ``5_1_grt.odb``): the four banks of lane 0 along the north
edge and of lane 1 along the south edge, each pair facing its channel with
the hatched keep-out, the two tree macros in the east corners, and the
track, seed and decision pins on the west, north and east edges.
