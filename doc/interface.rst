.. ---------------------------------------------------------------------------
.. interface.rst : ports, formats, registers and arithmetic of btag_slice
.. ---------------------------------------------------------------------------

==========================================
btag_slice interface and behaviour
==========================================

1. Overview
===========

``btag_slice`` takes the track lists and jet seeds of one tracker phi sector,
fits two-track secondary vertices, forms vertex features and scores each jet
with a boosted-tree ensemble. It accepts one jet every 24 cycles of ``clk``
(961.9 MHz) and sends one five-word record per accepted jet, a fixed number
of cycles after the jet's last track word.

This document is the reference for the reference model and the testbench.
Every number that verification needs is given here once.

Notation used below: all values are two's complement integers. ``a >>> n``
is an arithmetic right shift (floor division by 2^n). ``satN(x)`` clamps x
to the signed N-bit range and ``usatN(x)`` clamps x to 0 .. 2^N - 1.
Products are exact before any shift. ``|x|`` is the magnitude.

2. Ports
========

The ports are listed in the table below. Every stream is valid-only. There
is no backpressure, so each rate rule below is a contract on the sender, and
a word that breaks one is dropped and counted.

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
clk            in    1     core clock, 1039.6 ps
rst_n          in    1     synchronous reset, active low
trk0_valid     in    1     track stream 0 word valid
trk0_data      in    64    track stream 0 word
trk1_valid     in    1     track stream 1 word valid
trk1_data      in    64    track stream 1 word
jet_valid      in    1     jet seed valid
jet_data       in    32    jet seed
dec_valid      out   1     decision stream word valid
dec_data       out   32    decision stream word
scan_en        in    1     scan shift enable
scan_in        in    16    scan chain inputs
scan_out       out   16    scan chain outputs (low in the RTL)
============== ===== ===== =====================================================

All inputs are sampled on the rising edge of ``clk``. Port cycles are counted
in rising edges: an input word is in cycle c when it is sampled at edge c,
and an output word is in cycle c when the output registers present it from
edge c to edge c + 1. In one cycle the ``trk0`` word precedes the ``trk1``
word.

3. Track stream words
=====================

3.1 Common fields
-----------------

Every track stream word has the framing fields in the table below.

====== ========= =============================================================
Bits   Field     Meaning
====== ========= =============================================================
63     kind      0 = track word, 1 = configuration word
62     first     first word of a list or packet
61     last      last word of a list or packet
====== ========= =============================================================

3.2 Track words
---------------

A track word carries the fields in the table below. Units are those of the
fit arithmetic in section 8: one position unit is 4 um, one z unit is 32 um
and one angle unit is 2^-11 rad.

====== ========= ====== =======================================================
Bits   Field     Type   Meaning
====== ========= ====== =======================================================
60:57  tag       u4     event tag, equal on every word of a list
56     present   u1     1 = the word carries a track
55:44  d0        s12    transverse impact parameter, position units
43:31  z0        s13    longitudinal impact parameter, z units
30:19  phi       s12    direction at the reference point, angle units
18:9   curv      s10    signed curvature, 2^-14 angle units per position unit
8:0    tanl      s9     tangent of the dip angle, 2^-6 units
====== ========= ====== =======================================================

3.3 Configuration words
-----------------------

A configuration packet is a header word and, for a tree-row write only, ten
payload words. The header fields are given in the table below.

====== ========= =============================================================
Bits   Field     Meaning
====== ========= =============================================================
60     write     1 = write, 0 = read
59:58  space     0 = control registers, 1 = track tables, 2 = tree table,
                 3 = reserved
57:56  (unused)  ignored
55:44  address   register, table entry or tree-row address (section 6)
43:16  (unused)  ignored
15:0   data      write data; ignored for reads and tree-row writes
====== ========= =============================================================

Tree-row write packets have ``last`` = 0 in the header and ten payload words.
Payload word p (p = 0 .. 9) carries row bits ``56p+55 .. 56p`` in its bits
55:0, and bits 60:56 are ignored. Bits of payload word 9 above row bit 511 are
ignored. Payload words have ``kind`` = 1, ``first`` = 0, and ``last`` = 1 on
payload word 9 only. Every other packet is a single word with ``first`` and
``last`` both set.

4. Framing
==========

4.1 Lists and packets
---------------------

A *frame* is a list or a packet. At most one frame is open at a time, over
both streams together. Words are taken in port order (``trk0`` before
``trk1`` in one cycle) and handled by these rules:

1. A word with ``first`` = 0 while no frame is open is dropped and counted in
   FRAME_DROPS. After reset no frame is open, so the receiver drops words
   until it sees a first word.
2. A word with ``first`` = 1 opens a frame: a list if its ``kind`` is 0, a
   packet if it is 1. A list may continue on either stream. A packet stays on
   the stream that opened it.
3. A word with ``first`` = 1 while a frame is open closes the open frame as
   broken, then opens its own frame by rule 2. A broken list is discarded, a
   broken packet is discarded and counted in PACKET_DISCARDS.
4. While a packet is open, a word on the other stream with ``first`` = 0 is
   dropped and counted in FRAME_DROPS.
5. A configuration word inside a list breaks the list, which is discarded at
   that word. A track word on the packet's own stream breaks the packet,
   which is discarded at that word. Either frame is then closed, and the word itself is
   dropped without a count.
6. A word with ``last`` = 1 closes its frame.

A track word with ``present`` = 0 adds no track to its list. An empty list is
a single word with ``first`` = 1, ``last`` = 1 and ``present`` = 0. Tracks are
numbered 0 to 15 in port order within their list.

4.2 List acceptance
-------------------

The ``run`` bit (section 6) is sampled at each list's first word. A list
whose first word finds ``run`` = 0 is *ignored*: its words are consumed, and
it is neither recorded nor counted. A list whose first word finds ``run`` = 1
is *taken*. It is completed even if ``run`` is cleared before its last word.

A taken list is *discarded* if any of these holds:

* it is broken (rules 3 and 5 above);
* it has a 17th track, in which case it is discarded at that word and its
  further words up to its last word are consumed without effect;
* its last word comes less than 24 cycles after the last word of the
  previous accepted list.

A taken list that is not discarded is *accepted* at its last word. Each
discard adds 1 to LIST_DISCARDS, sets the ``discard`` flag of the next record
header and queues one status word (section 5.4). Accepted lists are numbered
n = 0, 1, 2 ... from reset. Nothing of a discarded list reaches a record.

4.3 Packet handling
-------------------

A packet acts at its last word. A packet is discarded and counted in
PACKET_DISCARDS if it is broken, if it is a tree-row write with other than ten
payload words, or if any other packet has payload words. Access rules then
apply (section 6.2). A refused access is counted in CFG_REFUSED and has no
effect; a refused read sends nothing.

5. Jet seeds and the decision stream
====================================

5.1 Seed words
--------------

A jet seed is one ``jet_data`` word with the fields given in the table below.

====== ========= ====== =======================================================
Bits   Field     Type   Meaning
====== ========= ====== =======================================================
31:28  tag       u4     event tag of the jet's track list
27:20  pt        u8     jet transverse momentum, 1 GeV units
19:14  eta       s6     jet pseudorapidity, 0.1 units
13:6   phi       s8     jet direction, 2^-7 rad
5:0    z0        s6     jet z, 5 mm units
====== ========= ====== =======================================================

5.2 Seed matching
-----------------

A seed is matched to an accepted list by tag. A seed on the port at cycle a
can match the list whose last word is on the port at cycle T if
``T - 24 <= a <= T + 24``. Among several seeds that can match, the one that
arrived first is taken, and it is removed from the seed queue. The match is
made at cycle T + 24, and the taken seed leaves the queue in that cycle. A
list without a match gets the ``seed_missing`` flag and all seed fields read as 0.

The seed queue holds four seeds. A seed that arrives while four are held is
dropped. A seed that is still unmatched at cycle ``a + 48`` is removed in
that cycle. A match or removal takes effect after the seed arriving in the
same cycle has been handled. Both cases add 1 to SEED_DROPS and set the ``seed_drop`` flag of the next
record header. Seeds arrive whatever the ``run`` bit is, so the seed of an
ignored or discarded list is removed by age. Tags repeat every 16 lists,
which is 384 cycles at full rate, so a removed seed can never match a later
list.

5.3 Records
-----------

Every decision-stream word carries its kind in bits 31:30 (0 header, 1 body,
2 readback, 3 status). Each accepted list gives one record of five words in
consecutive cycles. The header is on the port at cycle ``T + 130``, where T
is the cycle of the list's last word, and the four body words follow at
``T + 131`` to ``T + 134``. The decision latency is therefore 134 cycles for
every jet. The header fields are given in the table below.

====== ============= ==========================================================
Bits   Field         Meaning
====== ============= ==========================================================
31:30  kind          0
29:26  tag           tag of the list
25:9   score         s17, sum of the 24 tree leaves (section 9)
8      refused       a configuration access was refused since the last header
7      packet_drop   a packet was discarded since the last header
6      read_drop     a readback or status word was dropped since the last header
5      frame_drop    a word was dropped by framing since the last header
4      seed_drop     a seed was dropped since the last header
3      no_vertex     no vertex passed the cuts (f6 = 0)
2      few_tracks    the list had fewer than two tracks
1      discard       a list was discarded since the last header
0      seed_missing  no seed matched this list
====== ============= ==========================================================

A flag that is marked "since the last header" reports the events since the
previous header. An event is reported in the first header that leaves four or
more cycles after it, because the input registers and the header's own
pipeline stand between them. The cycle of an event is the port cycle of the
word that causes it, the queue cycle (t + 3) of a dropped readback or status
word, and the cycle of a seed's arrival or removal for a seed drop. The four body words carry the features of section 10:
body word b (b = 0 .. 3) holds feature ``2b`` in bits 14:0 and feature
``2b+1`` in bits 29:15.

5.4 Readback and status words
-----------------------------

A readback word has kind 2, the 14-bit address ``{space, address}`` of the
read in bits 29:16 and the 16-bit read data in bits 15:0.

A status word has kind 3 and reports one discarded list. Its fields are given
in the table below.

====== ============= ==========================================================
Bits   Field         Meaning
====== ============= ==========================================================
29:26  tag           tag of the discarded list
25     too_many      the list had a 17th track
24     too_close     the list ended less than 24 cycles after the previous one
23     broken        the list was broken by framing (section 4.1)
22:21  (zero)        0
20:16  tracks        tracks of the list up to and including the word that
                     discards it, a 17th track not counted, 0 .. 16
15:0   discards      LIST_DISCARDS after this discard
====== ============= ==========================================================

Readback and status words share one queue of four entries and are sent in
the cycles that records leave free, in the order they were queued. A read
whose packet's last word is on the port at cycle t, or a discard decided by a
word at cycle t, is queued at cycle t + 3. It is dropped, and counted in
READ_DROPS, if four words are then waiting, counting words queued earlier in
the same cycle and not counting a word sent in that cycle. A queued word is
sent at the first cycle from t + 8 on that carries no record word.

5.5 Idle
--------

The ``idle`` status bit is 1 when no taken list is in flight. It falls at the
first word of a taken list and rises when every taken list has been
discarded or has sent the last word of its record. ``idle`` rises in the cycle
after the last word of the record (T + 135), so an access in cycle T + 134
finds ``idle`` = 0.

6. Registers and tables
=======================

6.1 Control registers
---------------------

The control space has 8-bit addresses (address bits 7:0; bits 11:8 must be 0,
or the address is reserved). Registers are 16 bits wide; unused bits read 0.
The registers and their reset values are listed in the table below.

======= =============== ====== ========= ============================================
Address Name            Access Reset     Description
======= =============== ====== ========= ============================================
0x00    CONTROL         RW     0x0000    bit 0 ``run``
0x01    STATUS          RO     0x0001    bit 0 ``idle``, bit 1 ``run``
0x02    FRAME_DROPS     RC     0         words dropped by framing
0x03    LIST_DISCARDS   RC     0         taken lists discarded
0x04    PACKET_DISCARDS RC     0         packets discarded
0x05    CFG_REFUSED     RC     0         configuration accesses refused
0x06    READ_DROPS      RC     0         readback and status words dropped
0x07    SEED_DROPS      RC     0         seeds dropped or removed unmatched
0x08    SEEDS_MISSING   RC     0         accepted lists without a seed
0x10    CUT_CHI2        CUT    0x0400    vertex chi-square cut, u15
0x11    CUT_DMIN        CUT    0x0010    parallel-track cut on ``dd``, u8
0x12    CUT_RMIN        CUT    0x0019    displacement cut, ``|vx| + |vy|``, u12
0x13    CUT_DISP        CUT    0x0040    displaced-track significance cut, u10
0x14    SIGMA_L         CUT    0x0040    flight-distance significance scale, u8
0x15    Z0_WINDOW       CUT    0x0000    reserved for the z0 cut; reads 0, writes ignored
0x15    Z0_WINDOW       CUT    0x00FF    ECO revision only: z0 pair window, u8 (section 13)
======= =============== ====== ========= ============================================

Address 0x15 has two rows. The first holds in the base revision, the second
in the ECO revision, which section 13 describes.

RO registers ignore writes. RC counters count up to 0xFFFF and hold there,
and any write clears them. A write to a CUT register keeps only the register's
width. Every other control address is reserved: it reads 0 and ignores writes,
and it is never refused.

6.2 Access rules
----------------

CONTROL, STATUS, the counters and the reserved addresses can be accessed at
any time. CUT registers, the track tables and the tree table can be accessed
only while ``run`` = 0 and ``idle`` = 1; any other access to them, whatever
its address bits, is refused.
Space 3 is reserved: its reads return 0 and its writes are ignored, at any
time.

An access takes effect in port order. A read returns the value that follows
from every word on earlier port cycles and from a ``trk0`` word in its own
cycle. Counters and flags also change on events inside the slice (seed
removal, a list without a seed at T + 24, a word dropped at its queue cycle
t + 3, record transmission); a read in the same cycle as such an event
may return the value before or after it, and the order is free.

6.3 Track tables
----------------

Space 1 holds two tables of 16 entries, addressed by address bits 4:0 as
``{table, index}``: table 0 is INVSIG (u8 entries, data bits 7:0) and table
1 is ZCODE (u4 entries, data bits 3:0). Reads return the entry with zeros
above. Address bits 11:5 must be 0, or the address reads 0 and ignores
writes. Table contents are memory: they survive reset and are unknown after
power-up.

6.4 Tree table
--------------

Space 2 holds 64 rows of 512 bits in two 64x256 macros (row bits 255:0 in
the low macro, 511:256 in the high macro). A write packet names the row in
address bits 5:0 and writes the whole row from its payload. A read names row
``address[10:5]`` and 16-bit chunk ``address[4:0]``, and returns row bits
``16c+15 .. 16c``. Address bit 11 must be 0 for a read, and bits 11:6 must
be 0 for a write, or the read returns 0 and the write is ignored. Rows 0 to
23 hold trees 0 to 23. The contents survive reset and are unknown after
power-up.

7. Track loading and pair selection
===================================

7.1 Track significance
----------------------

For each track of a taken list the loader forms a table index and the
transverse impact-parameter significance:

* ``mc = min(511, |curv|)``, ``mt = min(255, |tanl|)``,
  ``md = min(2047, |d0|)``
* ``index = 4 * min(3, mc >>> 7) + min(3, mt >>> 5)``
* ``sig = min(1023, (md * INVSIG[index]) >>> 4)``, u10
* ``zcode = ZCODE[index]``, u4

7.2 Pair selection
------------------

With n tracks in the list, the candidate pairs are all (i, j) with
``i < j < n``. Their order is by pair significance ``sig_i + sig_j``,
highest first, then by i, then by j, both lowest first. The first
``min(16, n(n-1)/2)`` pairs in that order are fitted, and pair k is the k-th
of them (k = 0 .. 15). Track i is track 1 of the pair and track j is
track 2.

8. Vertex fit
=============

Each pair is fitted in three passes. Pass 1 starts from the estimate
``(vx, vy) = (0, 0)``, and each pass starts from the estimate of the pass
before. The result of a pair is that of pass 3.

8.1 Direction table
-------------------

For an angle a (s12, angle units) the direction ``(sn, cs)`` is a table value
with a linear correction. With ``k = a >>> 6`` (-32 .. 31) and
``f = a - 64k`` (0 .. 63):

* ``S[k] = floor(2047 * sin(k/32) + 0.5)``, ``C[k] = floor(2047 * cos(k/32) + 0.5)``
* ``sn = sat12(S[k] + ((C[k] * f) >>> 11))``
* ``cs = sat12(C[k] - ((S[k] * f) >>> 11))``

8.2 Track terms
---------------

These terms do not depend on the estimate and are the same in every pass:

* ``(sn, cs)`` of ``phi``
* ``x0 = (-d0 * sn) >>> 11``, ``y0 = (d0 * cs) >>> 11``

8.3 One pass
------------

For each track t of the pair, from the estimate (vx, vy):

1. ``s = sat14((((vx - x0) * cs) + ((vy - y0) * sn)) >>> 11)``
2. ``th = sat10((curv * s) >>> 14)``
3. ``ux = sat12(cs - ((sn * th) >>> 11))``, ``uy = sat12(sn + ((cs * th) >>> 11))``
4. ``h = (s * th) >>> 12``
5. ``qx = sat15(x0 + (((s * cs) - (h * sn)) >>> 11))``,
   ``qy = sat15(y0 + (((s * sn) + (h * cs)) >>> 11))``
6. ``zt = sat14(z0 + ((s * tanl) >>> 9))``

Then for the pair, with tracks 1 and 2:

7. ``dd = sat13(((ux1 * uy2) - (uy1 * ux2)) >>> 11)``
8. ``nn = sat17((((qx2 - qx1) * uy2) - ((qy2 - qy1) * ux2)) >>> 11)``
9. ``nov = |dd| < max(1, CUT_DMIN)``
10. Reciprocal, when ``nov`` = 0: ``mag = |dd|``; e is the shift (0 .. 11)
    that puts ``m = mag << e`` in 2048 .. 4095;
    ``r0 = T[(m >>> 6) - 32]`` with ``T[i] = floor(2^23 / (2048 + 64i + 32))``;
    ``r1 = r0 + ((r0 * (2^23 - m * r0)) >>> 23)``;
    ``am = (nn * r1) >>> (12 - e)``; ``a = sat16(dd < 0 ? -am : am)``.
11. New estimate: if ``nov`` = 1 it is unchanged, else
    ``vx = sat14(qx1 + ((a * ux1) >>> 11))``, ``vy = sat14(qy1 + ((a * uy1) >>> 11))``.
12. ``wa = floor(2^23 / (2^15 + 2^(15 + zcode1 - zcode2)))`` (0 .. 255)
13. ``zv = sat14(zt2 + ((wa * (zt1 - zt2)) >>> 8))``
14. ``chi2 = usat15((((zt1 - zv)^2) >>> zcode1) + (((zt2 - zv)^2) >>> zcode2))``

The ``nov`` and ``chi2`` of a pair are those of pass 3, and ``(vx, vy)`` is
the estimate after pass 3.

9. Vertex selection and features
================================

9.1 Vertex cuts and ranking
---------------------------

A fitted pair's vertex passes the cuts if ``nov`` = 0, ``chi2 <= CUT_CHI2``
and ``|vx| + |vy| >= CUT_RMIN``. Passing vertices are ranked by chi2, lowest
first, then by pair number k. The best two are vertices A and B.

9.2 Features
------------

Each feature is u15. The features of a missing vertex (fewer than two pass)
are 0. The seed fields are 0 for a list without a seed.

===== ============ =================================================
Index Name         Definition
===== ============ =================================================
0     mass_a       mass of vertex A
1     fsig_a       flight-distance significance of vertex A
2     chi2_a       chi2 of vertex A
3     mass_b       mass of vertex B
4     fsig_b       flight-distance significance of vertex B
5     chi2_b       chi2 of vertex B
6     vertices     number of passing vertices, 0 .. 16
7     displaced    number of the list's tracks with ``sig >= CUT_DISP``
===== ============ =================================================

Mass, for a vertex of tracks 1 and 2:

* ``p = P[min(31, |curv| >>> 4)]`` for each track, with ``P[i] = floor(2^13 / (16i + 8))``
* ``dphi = phi1 - phi2``, ``dtl = tanl1 - tanl2``
* ``a2 = usat16(((dphi * dphi) + ((dtl * dtl) << 10)) >>> 8)``
* ``mass = usat15((a2 * p1 * p2) >>> 20)``

Flight-distance significance, with ``(sj, cj)`` the direction (section 8.1)
of the angle ``16 * seed phi``:

* ``lxy = ((vx * cj) + (vy * sj)) >>> 11``
* ``fsig = usat15((max(0, lxy) * SIGMA_L) >>> 6)``

10. Tree evaluation
===================

The evaluator scores 16 inputs x0 .. x15, each u16: x0 to x7 are the eight
features, ``x8 = pt``, ``x9 = eta + 32``, ``x10 = z0 + 32`` (seed fields),
``x11 = n`` (the list's track count) and x12 to x15 are 0.

Row t of the tree table holds tree t. Node m (m = 0 .. 14) occupies row bits
``20m+19 .. 20m``: a u16 threshold in the low 16 bits and a 4-bit input select
above it. Leaf l (l = 0 .. 15) is s12 at row bits ``300+12l+11 .. 300+12l``.
Row bits 511:492 are not used.

Each tree starts at node 0. At node m the walk goes to node ``2m+1`` if
``x[select] <= threshold``, else to node ``2m+2``. After four comparisons it
reaches node ``15 + l``, which is leaf l. The score is the sum of the leaves
of trees 0 to 23, as s17, so it cannot overflow.

11. Reset
=========

``rst_n`` is synchronous and active low. A reset lasts at least 8 cycles
(``rst_n`` sampled low at 8 consecutive rising edges). The reset clears every
control state to its reset value: the framing (no frame open), the accepted
list count and the list spacing, the pipeline valid bits, the seed queue, the
readback queue, the flags and counters, and the control registers. The first
list after a reset is therefore never too close. The track tables and the
tree table keep their contents.

Words on any input while ``rst_n`` is sampled low are ignored and not
counted. The first word that can be taken is the one sampled at the first
rising edge with ``rst_n`` high. ``dec_valid`` is 0 from the second cycle
after the first edge that samples ``rst_n`` low, until a record or queued
word of a list or read taken after the reset is sent. A record, readback or
status word in flight when the reset starts is lost, and so is a list or
packet that is open when it starts.

The minimum length follows from the reset tree, which is two register stages
deep, the clock-gate enables, which take the reset one cycle later, and the
two unreset input stages. Eight cycles leave three cycles of margin over
these five.

12. Scan
========

``scan_en`` selects scan shift. In the RTL ``scan_out`` is held at 0 and
``scan_in`` is unused; the flow replaces every flip-flop by a scan flip-flop
and stitches 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Clock gates
pass the clock while ``scan_en`` is 1. Scan shift runs at 100 MHz with
``rst_n`` held at 1.

13. ECO revision: z0 compatibility cut
======================================

13.1 Revisions
--------------

The slice is delivered in two revisions. The base revision is described by
sections 1 to 12. The ECO revision adds a z0 compatibility cut to the pair
selection and is the base revision with exactly the changes of this section.
Ports, word formats, framing, seed matching, record and readback timing,
latency, ``idle``, reset and scan are the same in both revisions.

13.2 Window register
--------------------

The ECO revision gives control address 0x15 the register in the table below.

======= ========= ====== ====== ===================================================
Address Name      Access Reset  Description
======= ========= ====== ====== ===================================================
0x15    Z0_WINDOW CUT    0x00FF z0 window in bits 7:0, u8, in z units (32 um)
======= ========= ====== ====== ===================================================

Z0_WINDOW follows the rules of the other CUT registers. A write keeps data
bits 7:0, and a read returns the window with bits 15:8 at 0. It can be read
or written only while ``run`` = 0 and ``idle`` = 1 (section 6.2). Any other
access to it is refused, has no effect and is counted in CFG_REFUSED, and a
refused read sends no readback word. Because ``idle`` is 0 from the first word
of a taken list until its record has left, every jet is cut with one window
value. A reset of ``rst_n`` (section 11) returns the window to 0xFF, which is
255 z units (8.16 mm).

13.3 The cut
------------

The cut is applied to each of the fitted pairs of section 7.2. For pair k
with tracks i and j, the z0 fields of the two track words (section 3.2, s13)
give the distance

* ``dz = |z0_i - z0_j|``

which is formed exactly, in the range 0 .. 8191, without wrap or saturation.
The pair is *rejected* if ``dz > Z0_WINDOW`` and *kept* if ``dz <= Z0_WINDOW``.
A distance equal to the window is kept. The cut uses the z0 fields as
received, not the ``zt`` of the fit.

The pair selection of section 7.2 is not changed. The cut acts on the pairs
that the selection has already chosen, so a rejected pair keeps its number k
and its place is not given to a later candidate pair. A jet therefore fits
at most ``min(16, n(n-1)/2)`` pairs in both revisions, and fewer in the ECO
revision when some are rejected.

A rejected pair has no vertex. It is never a passing vertex of section 9.1,
and it is not ranked, whatever its fit would give. A kept pair is fitted
exactly as in section 8, and its result does not depend on the window or on
the other pairs.

The cut is made in each fit lane when the lane reads the pair's two track
words for pass 1. A rejected pair's slot stays empty in passes 2 and 3.
This placement changes no timing at the ports.

13.4 Features and record
------------------------

Vertices A and B are the best two passing vertices of the kept pairs, ranked
as in section 9.1 by chi2 and then by pair number k. Feature 6 counts the
passing vertices of the kept pairs. Feature 7 counts tracks and does not
depend on the cut, and the tree input ``x11`` is the list's track count n,
as in the base revision.

When a jet has fitted pairs and every one of them is rejected, the jet has
no vertex, like a jet of the base revision whose fitted pairs all fail the
vertex cuts. Its record then shows the values in the table below.

============= ===================================================================
Field         Value
============= ===================================================================
features 0..6 0, so body words 0, 1 and 2 are 0x40000000 and body word 3 holds
              0 in bits 14:0
feature 7     the list's count of tracks with ``sig >= CUT_DISP``, in body word 3
              bits 29:15
no_vertex     1
few_tracks    0, since every such list has at least two tracks
score         sum of the 24 tree leaves for these features, the seed fields and n
other flags   as in the base revision
============= ===================================================================

The record of such a jet leaves at ``T + 130`` to ``T + 134`` like every
other record, and the next jet is not affected.

13.5 Fitted pairs per jet
-------------------------

A pair of a jet *enters the fit* if it is one of the pairs chosen in section
7.2 and, in the ECO revision, it is kept by the cut. The figure
``fitted_pairs_per_jet`` of the workload run is the smallest count, over the
run's jets, of the pairs that enter the fit. The count of one jet with n
tracks is given in the table below.

=========== ===================================================================
Revision    Pairs that enter the fit
=========== ===================================================================
base        ``min(16, n(n-1)/2)``
ECO         ``min(16, n(n-1)/2)`` less the jet's rejected pairs
=========== ===================================================================
