.. ---------------------------------------------------------------------------
.. runs.rst : table of the flow runs
.. ---------------------------------------------------------------------------

==========
Flow runs
==========

Each run that decided something is listed in the table below, newest last.
Times are in ps at SS with placement parasitics and an ideal clock. The
record of each run is the ``.rst`` file named in the last column.

========== ============ ========= ========= ========== ========== ===== ============ =========================
Run        Stage        WNS (ps)  TNS (ps)  Hold (ps)  Overflow   DRC   Area (um2)   Record
========== ============ ========= ========= ========== ========== ===== ============ =========================
r7_trial   placement    n/a       n/a       n/a        n/a        n/a   n/a          ``r7_multiply_trial.rst``
units      synthesis    n/a       n/a       n/a        n/a        n/a   n/a          ``first_synthesis.rst``
bringup    placement    n/a       n/a       n/a        0          n/a   n/a          ``flow_bringup.rst``
trial      placement    -33.7     -53.5     -12.5      0          n/a   27,454       ``place_trial.rst``
========== ============ ========= ========= ========== ========== ===== ============ =========================
