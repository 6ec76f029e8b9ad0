rtl/clock_gate.sv
rtl/sram_128x64.sv
rtl/sram_64x256.sv
rtl/reset_tree.sv
rtl/direction_rom.sv
rtl/direction_table.sv
rtl/reciprocal.sv
rtl/fit_lane.sv
rtl/trk_rx.sv
rtl/cfg_regs.sv
rtl/trk_loader.sv
rtl/pair_sel.sv
rtl/seed_fifo.sv
rtl/vtx_ranker.sv
rtl/feat_unit.sv
rtl/bdt_eval.sv
rtl/dec_tx.sv
rtl/btag_slice.sv
