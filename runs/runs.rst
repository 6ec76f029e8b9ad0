.. ---------------------------------------------------------------------------
.. runs.rst : table of the flow runs
.. ---------------------------------------------------------------------------

==========
Flow runs
==========

Each run that decided something is listed in the table below, newest last.
Times are in ps at SS for setup and at FF for hold, as the flow estimates
them: with placement parasitics and an ideal clock up to placement, with the
built tree and placement parasitics after the tree, and with global-route
parasitics after global routing. Area counts standard cells without taps
and fill, plus the macros. After detailed routing the times are the
sign-off command's, on its own extraction of the routed layout, and DRC
counts the router's markers; the timing ECO's times, and those of the
rebuild's detailed route, are the ECO stage's own extraction with
``scan_en`` free (on run ``margins`` they equal the sign-off command's),
and the placed ECO rows give that stage's figures after repair, where the
new nets have no parasitics. The threshold-voltage ECO changes no wire;
its row gives the sign-off command's times on the result. The rows of the
ECO routing trial and of the z0 ECO give OpenROAD's extraction of their
result and the router's own markers. Rows eco_z1 and eco_z2 are placed z0
ECO databases: setup is the edit stage's, with placement parasitics, and
hold comes from an extraction in which the new nets have no wires. The
rows of run tree after detailed routing give the timing ECO stage's
extraction, which on the swapped database equalled the sign-off
command's to 0.01 ps (``signoff_tree.rst``). Run trim reruns the timing
ECO of run tree's detailed route with the clock trim and the rule check
after each hold route; its Vt ECO row is the stage's extraction. Run
eco_trim is the z0 ECO on run trim's base: its placed row is the edit
stage's, and its sign-off row the ECO sign-off command's, with the deck's
corner spacings as DRC. Run eco_tile is the same ECO with the edit,
route and threshold-voltage stages of commit a82fc00: its route row is
the threshold-voltage stage's extraction before its swaps (no hold
endpoint under 3 ps at FF, so no figure), and its sign-off row the ECO
sign-off command's. Run clean is the base rebuilt by ``make signoff``
from a clean checkout; its detail-route row is the timing ECO stage's
extraction, and the run stopped in the hold route. Run eco_ends is the
ECO with the route rounds and line-end step of commit eb179f6: its route
row is the threshold-voltage stage's extraction before its swaps, and
its sign-off row the ECO sign-off command's,
with the deck's corner spacings as DRC. Run clean_hold is run clean's
routed database given the hold route of commit 6762474; its row is the
sign-off command's. Run clean2 is the base rebuilt in one make from a
clean checkout (commit 6762474, moved forward to d59c58f before its timing
ECO); its detail-route and Vt ECO rows are the timing ECO stage's
extraction, its sign-off row the sign-off command's. Run eco_rounds is
the ECO with the route rounds of commit 612be37 on run trim's base; its
row is the ECO sign-off command's, with the deck's markers as DRC. Run
clean3 is the mended RTL of commit e2c8e8b from an empty build folder; its
detail-route row is the timing ECO stage's extraction, and its sign-off
row the sign-off command's hold, which it failed at input ports. Run
clean3_hold is run clean3 with the hold stage of commit 1e3b41f; its row
is the sign-off command's, with the routing check's marker as DRC. Run
clean3_edge is run clean3_hold with the hold stage of commit 4f57e0b; its
row is its SIGNOFF PASS run's. Run eco_edge is the ECO of commit cd8ed20
on run clean3_edge's base; its row is the ECO sign-off command's, which
failed its clock slew check. Run clean3_lead is run clean3_edge's routed
database with the timing ECO stage of commit 2846c73 and the stages after
it made again; its Vt ECO row is that stage's extraction, its sign-off
row its SIGNOFF PASS run's. Run eco_leaf is the ECO of commit ebe8281
on run clean3_lead's base; its row is its second ECO sign-off run's,
which failed the routing check on one end-of-line keep-out (its 3
markers are the DRC column). The record of each run is the ``.rst`` file
named in the last column. The time that CI takes is recorded in
``ci_time.rst``, the hand-off views of both revisions in ``views.rst``,
and the function checks and own scripts of the z0 ECO in
``eco_function.rst``. None has a row here, because they measure none of
these figures.

=========== ============ ========= ========= ========== ========== ===== ============ ==========================================
Run         Stage        WNS (ps)  TNS (ps)  Hold (ps)  Overflow   DRC   Area (um2)   Record
=========== ============ ========= ========= ========== ========== ===== ============ ==========================================
r7_trial    placement    n/a       n/a       n/a        n/a        n/a   n/a          ``r7_multiply_trial.rst``
units       synthesis    n/a       n/a       n/a        n/a        n/a   n/a          ``first_synthesis.rst``
bringup     placement    n/a       n/a       n/a        0          n/a   n/a          ``flow_bringup.rst``
trial       placement    -33.7     -53.5     -12.5      0          n/a   27,454       ``place_trial.rst``
base        placement    n/a       n/a       n/a        n/a        n/a   27,230       ``cts_base.rst``
base        clock tree   +5.0      0         +10.0      n/a        n/a   28,256       ``cts_base.rst``
base        global route +5.0      0         +10.0      0          n/a   28,356       ``route_base.rst``
base        detail route -2.8      -18.7     -3.6       0          0     28,508       ``route_base.rst``, ``signoff_base.rst``
base        timing ECO   +8.7      0         +3.2       0          0     n/a          ``eco_base.rst``
rebuild     clock tree   +5.2      0         +10.0      n/a        n/a   n/a          ``rebuild_base.rst``
rebuild     global route +1.3      0         +10.0      0          n/a   n/a          ``rebuild_base.rst``
rebuild     detail route +2.0      0         -1.9       0          0     n/a          ``rebuild_base.rst``
rebuild     ECO, placed  +10.5     0         +10.0      n/a        n/a   n/a          ``rebuild_base.rst``
margins     global route -0.4      n/a       +15.0      0          n/a   n/a          ``margins_base.rst``
margins     detail route -0.36     -0.36     -1.51      0          0     n/a          ``margins_base.rst``
margins     ECO, placed  +10.3     0         +10.0      n/a        n/a   n/a          ``margins_base.rst``
margins     ECO, routed  -10.42    n/a       +8.88      0          0     n/a          ``margins_base.rst``
margins     Vt ECO       +3.73     0         +0.49      0          0     n/a          ``vt_eco_base.rst``
tree        clock tree   +4.37     0         +9.27      n/a        n/a   n/a          ``tree_base.rst``
tree        global route -6.55     -243.1    +14.00     0          n/a   n/a          ``tree_base.rst``
tree        detail route -6.96     -40.33    -2.60      0          0     n/a          ``signoff_tree.rst``
tree        Vt ECO       +5.29     0         -0.66      0          0     n/a          ``signoff_tree.rst``
tree        hold ECO     +5.30     0         +1.90      0          0     n/a          ``signoff_tree.rst``
tree        sign-off     +5.29     0         +1.84      0          5     n/a          ``signoff_tree.rst``
trim        Vt ECO       +5.67     0         -0.81      0          0     n/a          ``signoff_trim.rst``
trim        sign-off     +5.67     0         +3.02      0          0     n/a          ``signoff_trim.rst``
eco_trim    ECO place    -56.59    n/a       n/a        n/a        n/a   n/a          ``eco_z0.rst``
eco_trim    ECO sign-off -26.66    -38.21    -1.49      0          78    n/a          ``eco_z0.rst``
eco_tile    ECO place    -42.44    n/a       n/a        n/a        n/a   n/a          ``eco_z0.rst``
eco_tile    ECO route    -12.58    n/a       n/a        0          n/a   n/a          ``eco_z0.rst``
eco_tile    ECO sign-off +3.80     0         +4.00      0          86    n/a          ``eco_z0.rst``
clean       detail route -4.32     -16.31    -4.30      0          0     n/a          ``clean_base.rst``
clean_hold  sign-off     +4.03     0         +2.70      0          0     n/a          ``clean_base.rst``
clean2      detail route -6.96     -40.33    -2.60      0          0     n/a          ``clean_base.rst``
clean2      Vt ECO       +5.67     0         -0.81      0          0     n/a          ``clean_base.rst``
clean2      sign-off     +5.67     0         +3.02      0          0     n/a          ``clean_base.rst``
eco_rounds  ECO sign-off +3.19     0         +2.88      0          0     n/a          ``eco_z0.rst``
clean3      detail route +10.21    0         -2.36      0          0     n/a          ``clean3.rst``
clean3      sign-off     n/a       n/a       -1.02      n/a        n/a   n/a          ``clean3.rst``
clean3_hold sign-off     +10.21    0         +2.66      0          1     n/a          ``clean3.rst``
clean3_edge sign-off     +10.21    0         +2.66      0          0     n/a          ``clean3.rst``
eco_edge    ECO sign-off +3.08     0         +2.73      0          0     n/a          ``clean3.rst``
clean3_lead Vt ECO       +10.21    0         +0.74      0          n/a   n/a          ``lead.rst``
clean3_lead sign-off     +9.82     0         +2.67      0          0     n/a          ``lead.rst``
eco_leaf    ECO sign-off +4.08     0         +2.59      0          3     n/a          ``lead.rst``
eco_ends    ECO route    -13.19    n/a       +2.88      0          n/a   n/a          ``eco_z0.rst``
eco_ends    ECO sign-off +3.18     0         +2.88      0          1     n/a          ``eco_z0.rst``
eco_trial   ECO route    +3.72     0         +0.48      0          18    n/a          ``eco_route_trial.rst``
eco_trial   ECO route 3  +3.76     0         +0.48      0          0     n/a          ``eco_route_trial.rst``
eco_z0      ECO route    -340.63   -726.83   -13.72     0          94    n/a          ``eco_z0.rst``
eco_z1      ECO place    -123.66   n/a       -6.13      n/a        n/a   n/a          ``eco_z0.rst``
eco_z2      ECO place    -97.49    n/a       +0.49      n/a        n/a   n/a          ``eco_z0.rst``
=========== ============ ========= ========= ========== ========== ===== ============ ==========================================
