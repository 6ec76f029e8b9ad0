.. ---------------------------------------------------------------------------
.. route_base.rst : routing of the full-size slice
.. ---------------------------------------------------------------------------

==============================
Routing of the full-size slice
==============================

1. Run
======

Flow variant ``base`` was taken from its clock tree (``runs/cts_base.rst``)
through global routing with ``make grt``, and into detailed routing with
``make route``, at 8 threads. Before global routing ``flow/grt_pre.tcl`` reads the project's SDC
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

The chain flush (``make scan-flush``) was run on the netlist of the
global-routed database, which holds the 6,319 hold buffers of the tree and
global-route stages, many of them on scan paths. All 16 chains passed:

::

  scan flush: 18873 scan registers, trace 10 s, build 195 s, shift 2 s, 4 threads
  chain  0  traced 1179  shifted 1179  inverted  PASS
  chain 15  traced 1180  shifted 1180  true      PASS
  scan flush: PASS 16 chains

3. Detailed route
=================

Detailed routing did not finish. Three attempts were made at 8 threads, all
from the same global route.

The first was stopped by the kernel after 54 minutes, 80% into its first
pass:

::

      Completing 10% with 0 violations.
      elapsed time = 00:03:34, memory = 14900.64 (MB).
      Completing 80% with 23338 violations.
      elapsed time = 00:37:40, memory = 41955.29 (MB).
  Command terminated by signal 9
  Out of memory: Killed process 32499 (openroad.bin) total-vm:43969988kB, anon-rss:43284128kB

A CI run beside it was compiling a Verilator model at the time. On the
guess that freed worker memory was held in glibc's per-thread arenas, the
second attempt held them to two (``MALLOC_ARENA_MAX``). Pin access then ran
about three times slower, and the attempt was stopped. The third attempt,
with nothing else on the machine, mapped allocations of 128 kB and more on
their own (``MALLOC_MMAP_THRESHOLD_``). Its memory followed the first
attempt's almost exactly, so the growth is data that the router keeps and
not allocator overhead. The setting was taken out again.

::

  [INFO DRT-0267] cpu time = 01:58:23, elapsed time = 00:14:52, memory = 2004.15 (MB)   (pin access)
      Completing 20% with 0 violations.
      elapsed time = 00:05:36, memory = 28692.02 (MB).
      Completing 100% with 29786 violations.
      elapsed time = 00:41:23, memory = 42908.11 (MB).
  [INFO DRT-0267] cpu time = 05:14:28, elapsed time = 00:41:33, memory = 42872.30 (MB), peak = 44633.49 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 20% with 46439 violations.
      elapsed time = 00:10:07, memory = 44237.30 (MB).

The first pass left 29,786 violations and peaked at 44.6 GB of the
machine's 48 GB. The second pass ran at about 5 minutes per tenth, so the
route would have needed several more hours, with 1.8 GB of memory left. It
was stopped so that the records could land.

The table below compares the three attempts.

========================== ============== ============== ==============
Figure                     First          Second         Third
========================== ============== ============== ==============
Allocator setting          none           2 arenas       mmap >= 128 kB
Other load                 CI run         none           none
Pin access                 13 min 22 s    not finished   14 min 52 s
First pass, 80% done       37 min 40 s    not reached    31 min 19 s
Memory at 80%              42.0 GB        not reached    41.6 GB
Outcome                    killed (OOM)   stopped        stopped in pass 2
========================== ============== ============== ==============

The memory rises most in the first fifth of the first pass (4.1 GB to
28.7 GB), which suggests that it follows the dense regions rather than the
thread count, but no run at fewer threads was made to show it. M2 carries
45% of the global-route demand, and the router's first pass left 29,786
violations. The next attempt needs a machine with more memory or a lighter
route: fewer cells (the slice is three times its planned size), lower M2
demand, or fewer threads, each judged at global route first.

4. Picture
==========

``runs/grt_base.png`` shows the database after global routing (``make
picture`` on ``5_1_grt.odb``): the four banks of lane 0 along the north
edge and of lane 1 along the south edge, each pair facing its channel with
the hatched keep-out, the two tree macros in the east corners, and the
track, seed and decision pins on the west, north and east edges.
