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

3.1 Attempts under the system allocator
----------------------------------------

Three attempts were made at 8 threads with glibc's allocator, all from the
same global route, and none finished.

The first was stopped by the kernel after 54 minutes, 80% into its first
pass:

::

      Completing 10% with 0 violations.
      elapsed time = 00:03:34, memory = 14900.64 (MB).
      Completing 80% with 23338 violations.
      elapsed time = 00:37:40, memory = 41955.29 (MB).
  Command terminated by signal 9
  Out of memory: Killed process 32499 (openroad.bin) total-vm:43969988kB, anon-rss:43284128kB

A CI run beside it was compiling a Verilator model at the time. The second
attempt held glibc to two arenas (``MALLOC_ARENA_MAX``); pin access then ran
about three times slower, and the attempt was stopped. The third, with
nothing else on the machine, mapped allocations of 128 kB and more on their
own (``MALLOC_MMAP_THRESHOLD_``). Its memory followed the first attempt's
almost exactly. It ended its first pass at a 44.6 GB peak and was stopped
20% into the second pass, at 44.2 GB, because it would have needed several
more hours:

::

  [INFO DRT-0267] cpu time = 05:14:28, elapsed time = 00:41:33, memory = 42872.30 (MB), peak = 44633.49 (MB)
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 20% with 46439 violations.
      elapsed time = 00:10:07, memory = 44237.30 (MB).

Under glibc the memory never fell between the router's batches, so the
record then read it as data that the router keeps.

3.2 Run under jemalloc
----------------------

The fourth attempt, from the same global route at 8 threads, preloaded
jemalloc (the route rule of the Makefile, package ``libjemalloc2``) and
bounded the router at 24 passes (``flow/route.mk``). The memory now fell
back between batches, to 12 GB at 80% of the first pass and to 4.6 GB at the
end of each pass. The growth is thus memory of the router's workers in
flight, which glibc did not hand back. The peak within a pass stayed at
about 42 GB, so the machine's 48 GB still serve one route at a time and
nothing large beside it. A CI run (with the kernel told to kill it first)
ran beside passes 1 and 2 and passed.

The router's own lines, one per pass:

::

  [INFO DRT-0267] cpu time = 01:29:02, elapsed time = 00:11:15, memory = 1819.22 (MB), peak = 1958.61 (MB)   (pin access)
  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 46439.
  [INFO DRT-0267] cpu time = 04:44:46, elapsed time = 00:37:02, memory = 4578.06 (MB), peak = 42358.03 (MB)
  [INFO DRT-0199]   Number of violations = 5985.
  [INFO DRT-0267] cpu time = 05:20:06, elapsed time = 00:41:46, memory = 4616.52 (MB), peak = 42824.35 (MB)
  [INFO DRT-0199]   Number of violations = 3824.
  [INFO DRT-0267] cpu time = 03:03:19, elapsed time = 00:24:03, memory = 4706.76 (MB), peak = 42824.35 (MB)
  [INFO DRT-0199]   Number of violations = 134.
  [INFO DRT-0267] cpu time = 01:15:00, elapsed time = 00:09:56, memory = 6455.92 (MB), peak = 42824.35 (MB)
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0267] cpu time = 00:06:51, elapsed time = 00:01:11, memory = 4628.78 (MB), peak = 42824.35 (MB)
  [INFO DRT-0195] Start 5th guides tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.
  Total wire length = 756650 um.
  Total number of vias = 1605857.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.
  Elapsed time: 2:08:09[h:]min:sec. CPU time: user 56387.39 sys 1883.04 (757%). Peak memory: 43852132KB.

The route ended clean after six passes, with no antenna violation, so the
antenna repair after routing inserted nothing. Fill then placed 193,291
filler and decap cells. The table below compares the attempts.

========================== ============== ============== ============== ==============
Figure                     First          Second         Third          Fourth
========================== ============== ============== ============== ==============
Allocator                  glibc          glibc, 2       glibc, mmap    jemalloc
                                          arenas         >= 128 kB
Other load                 CI run         none           none           CI run
Pin access                 13 min 22 s    not finished   14 min 52 s    11 min 15 s
First pass                 not finished   not reached    41 min 33 s    37 min 02 s
Memory at 80% of pass 1    42.0 GB        not reached    41.6 GB        12.0 GB
Peak memory                killed         n/a            44.6 GB        43.9 GB
Outcome                    killed (OOM)   stopped        stopped        0 violations
                                                                        after 6 passes,
                                                                        2 h 08 min
========================== ============== ============== ============== ==============

4. Picture
==========

``runs/grt_base.png`` shows the database after global routing (``make
picture`` on ``5_1_grt.odb``): the four banks of lane 0 along the north
edge and of lane 1 along the south edge, each pair facing its channel with
the hatched keep-out, the two tree macros in the east corners, and the
track, seed and decision pins on the west, north and east edges.
