{
  "top": "btag_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/reset_tree.sv",
    "rtl/direction_rom.sv",
    "rtl/direction_table.sv",
    "rtl/reciprocal.sv",
    "rtl/fit_lane.sv",
    "rtl/trk_rx.sv",
    "rtl/cfg_regs.sv",
    "rtl/trk_loader.sv",
    "rtl/pair_sel.sv",
    "rtl/seed_fifo.sv",
    "rtl/vtx_ranker.sv",
    "rtl/feat_unit.sv",
    "rtl/bdt_eval.sv",
    "rtl/dec_tx.sv",
    "rtl/btag_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0396, "target_ns": 1.0396}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "btag_slice_tb",
    "files": ["tb/btag_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_mid",
      "+test=reset_release",
      "+test=config",
      "+test=contract",
      "+test=degenerate",
      "+test=spacing",
      "+test=idle",
      "+test=overflow",
      "+test=reset_write"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/btag_model.py",
  "macros": ["fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/btag_slice_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_jet", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
