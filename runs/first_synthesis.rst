.. ---------------------------------------------------------------------------
.. first_synthesis.rst : cell count per unit at the first synthesis
.. ---------------------------------------------------------------------------

=================================
Cell count at the first synthesis
=================================

1. Runs
=======

Each unit other than the fit lane was synthesized alone with Yosys
(``read_slang``, ``synth``) and ABC on the LVT SS library, before scan and
placement repair. The fit lane was synthesized alone by the flow with
``SYNTH_ARGS = -noabc``, LVT and SLVT, at SS. The whole slice was then
synthesized and placed as run ``trial`` (``place_trial.rst``). ``FIT_LANES``
is 2 in every run, with 16 pairs per jet.

2. Counts
=========

The counts are given in the table below against the plan's estimates.

============== ============= ============= ================ ==============
Unit           Plan cells    Plan flops    Measured cells   Measured flops
============== ============= ============= ================ ==============
trk_rx         1,200         300           1,988            622
cfg_regs       2,300         700           6,188            1,067
trk_loader     1,800         400           6,572            1,212
pair_sel       3,500         600           7,026            739
fit_lane (x2)  16,500 each   4,000 each    56,314 each      6,206 each
vtx_ranker     900           250           1,999            430
seed_fifo      600           200           1,436            323
feat_unit      3,500         500           8,264            808
bdt_eval       4,600         1,030         6,016            904
dec_tx         700           150           2,007            378
reset, gates   300                         29               12
Sum            52,400        12,130        154,153          18,907
============== ============= ============= ================ ==============

The whole slice placed at 155,531 cells with 18,873 registers, so the unit
counts add up to within 1% of the flat run.

3. Findings
===========

The slice is three times the plan's 48,000 cells. The fit lanes hold 73% of
it. The fit of ``interface.rst`` section 8 has 33 products per pair, and
every product is split into two registered halves, so that each of the 16
loop stages holds to 85% of the period (the multiply trial of
``r7_multiply_trial.rst``). The loader keeps two 8-deep write queues (960
flops), because two tracks can arrive per cycle and each bank copy takes one
write per cycle. ``FIT_LANES`` stays at 2: the schedule holds for two lanes
only, and two lanes already give the 16 pairs per jet.

The count is not cut or padded. The sign-off size check allows 96,000 cells
and fails at this count; it stands in ``signoff/pending``.
