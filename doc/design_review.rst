.. ---------------------------------------------------------------------------
.. design_review.rst : review findings on the plan and their coverage
.. ---------------------------------------------------------------------------

=====================
Design review results
=====================

1. Scope
========

The plan was reviewed against the statement of work before any design work,
by working concrete cases through it: ordinary operation, limits, errors and
mode changes, and the timing, area and pin budgets. A second reading of the
plan and the requirements added cases R11 to R16; nothing was run for them
before they were entered. Each finding below was fixed in the plan or in
``interface.rst`` and names the test or run that covers it. The testbench
runs named here are the ``+test=`` runs of ``tb/btag_slice_tb.sv``.

2. Findings
===========

The findings and their coverage are listed in the table below. The last
column gives the state at the commit that carries this file; section 3 lists
what is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After reset every lane slot is invalid, so a gate enabled by "any
       slot valid" never opens and the first pair is never loaded. The
       control-register gate opens only on writes, so reset defaults are
       never loaded and ``dec_valid`` is unknown.
     - high
     - Every gate enable includes its region's reset and every load event
       (pair injection one cycle ahead, control writes, counter
       increments). Bits that drive enables are on the ungated clock.
     - Runs ``spacing`` (first list directly after reset, an empty list
       then a full one on the same lane) and ``config`` (readback of every
       register after reset), and the four-state Icarus simulation
       ``scripts/four_state_check.sh`` from an unknown start.
   * - R2
     - Reset released inside a tree-row packet makes a payload word look
       like a header; release inside a list gives a partial jet; reset in
       mid-record leaves the receiver out of word alignment.
     - high
     - First and last flags on every track-stream word, words dropped and
       counted after reset until a first word, a 2-bit kind on every
       decision word.
     - Runs ``reset_release`` (release in each cycle of a list and of a
       packet), ``reset_mid`` (reset during a list, a packet and a
       record) and ``reset_write`` (reset from each of the 8 cycles after
       a table write's last word, then the row or entries read back).
   * - R3
     - Clearing ``run`` does not stop jets already in flight, so a table
       write reaches the single-port tree macros while they are still read.
     - high
     - ``run`` is sampled at each list's first word, ``idle`` rises when the
       last taken list has left, and table access needs ``run`` = 0 and
       ``idle`` = 1; other accesses are refused and counted.
     - Run ``config``: ``run`` cleared in mid-traffic and table accesses in
       every cycle until ``idle``, with refusal counts and unchanged
       scores.
   * - R4
     - A cut written at a list boundary reaches jets already in flight and
       can split one jet's vertices between old and new values.
     - medium
     - Cuts, including the reserved z0 window, follow the same access rule as
       the tables.
     - Run ``config`` (cut writes refused while not idle).
   * - R5
     - Three fit lanes overflow the 16-slot loop or need six banks a lane.
     - medium
     - The schedule is for two lanes only (``FIT_LANES`` = 2).
     - Cell count per unit in ``runs/``; figures ``fitted_pairs_per_jet``
       and ``decision_latency_cycles`` of run ``workload``.
   * - R6
     - Jet n+1's features overwrite jet n's before its tree 23 is compared.
     - medium
     - The evaluator's features are held with the score until the record
       is sent.
     - Runs ``workload`` and ``spacing`` (every record body at 24-cycle
       spacing against the model).
   * - R7
     - An 18 x 18 multiplier does not fit one loop stage at SS.
     - high
     - Operand widths cut to the fit's precision, wide products over two
       stages, lookups out of multiplier stages, the stages sized to 85% of
       the period in a placed multiply-add trial. The flow places and
       repairs against the full period.
     - ``runs/r7_multiply_trial.rst`` (one stage placed at SS),
       ``runs/place_trial.rst`` (whole slice placed, worst setup slack
       -33.7 ps against the plan's acceptance of -52 ps) and setup at
       sign-off on every recorded run.
   * - R8
     - The middle of the south edge falls inside a lane-1 bank channel.
     - medium
     - ``clk``, ``rst_n`` and the scan pins at x = 115 to 140 um.
     - Floorplan check script (pin sides and ranges).
   * - R9
     - The fit-lane flop count was underestimated, so the outline was too
       small.
     - medium
     - The outline is derived from the first synthesis.
     - Utilization at the floorplan, measured by the floorplan check script.
   * - R10
     - No read register could sit within 20 um of both bank pairs' pins.
     - low
     - Bank rows ordered A0 (MY), channel, A1 (R0), B0 (MY), channel, B1 (R0).
     - Floorplan check script (macro orientation and order) and placed
       read-path timing.
   * - R11
     - At full rate the single feature register of the evaluator is
       overwritten by jet n+1 before jet n's score is ready, so record n
       carries jet n+1's features.
     - high
     - Features and seed fields are handed to a holding register with the
       score (same fix as R6).
     - Run ``spacing``: every record body checked at 24-cycle spacing.
   * - R12
     - Seeds of ignored or discarded lists are never removed and match the
       next list with the same tag, which shifts every later seed by one jet.
     - high
     - Seeds match only within 24 cycles either side of the list's last
       word and are removed 48 cycles after arrival (``interface.rst``
       section 5.2).
     - Run ``contract`` (seeds while ``run`` = 0, late, early, extra and
       mismatched seeds, queue overflow).
   * - R13
     - A 16-bit score overflows with 24 trees of 12-bit leaves, so the most
       b-like jet is sent as background.
     - high
     - Leaves are signed, and the accumulator and the header's score field
       are 17 bits.
     - Run ``overflow``: leaf 2047 and leaf -2048 in all 24 trees.
   * - R14
     - The plan does not say when ``idle`` falls, so either a table write
       lands under a list that is still arriving, or ``idle`` stays low for
       good after a discarded list.
     - high
     - ``idle`` falls at the first word of a taken list and rises when every
       taken list has been discarded or has sent its record.
     - Run ``idle``.
   * - R15
     - Track terms computed before pass 1 have no cycles; adding them before
       loop entry and moving the later reads with the loop puts jet n's last
       read on the cycle of jet n+2's first read.
     - medium
     - Precompute stages sit between the read register and loop entry on
       all three passes, and the read cycles stay at 12+k, 28+k and 44+k.
     - Unit test ``tests/unit/fit_lane`` with jets 48 cycles apart on one
       lane, and run ``workload``.
   * - R16
     - Packets on both track streams in one cycle are merged into one tree
       row by the single staging register, with no error counted.
     - high
     - A packet stays on its stream, a first word closes any open frame as
       broken, and words of another stream inside a packet are dropped and
       counted (``interface.rst`` section 4.1).
     - Run ``contract`` (headers on both streams in one cycle with
       interleaved payloads).

3. Open items
=============

Items whose test or run has not been run to a pass are listed in the
README's results table and in ``signoff/pending``.
