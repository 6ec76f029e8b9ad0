{
  "top": "btag_slice",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_128x64.sv",
    "build/eco/rtl/sram_64x256.sv",
    "build/eco/rtl/reset_tree.sv",
    "build/eco/rtl/direction_rom.sv",
    "build/eco/rtl/direction_table.sv",
    "build/eco/rtl/reciprocal.sv",
    "build/eco/rtl/fit_lane.sv",
    "build/eco/rtl/trk_rx.sv",
    "build/eco/rtl/cfg_regs.sv",
    "build/eco/rtl/trk_loader.sv",
    "build/eco/rtl/pair_sel.sv",
    "build/eco/rtl/seed_fifo.sv",
    "build/eco/rtl/vtx_ranker.sv",
    "build/eco/rtl/feat_unit.sv",
    "build/eco/rtl/bdt_eval.sv",
    "build/eco/rtl/dec_tx.sv",
    "build/eco/rtl/btag_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0396, "target_ns": 1.0396}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "btag_slice_tb",
    "files": ["build/eco/tb/btag_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_mid",
      "+test=reset_release",
      "+test=contract",
      "+test=degenerate",
      "+test=spacing",
      "+test=idle",
      "+test=overflow",
      "+test=reset_write",
      "+test=z0_registers",
      "+test=z0_cut",
      "+test=z0_rate"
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
