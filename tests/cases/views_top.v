// ---------------------------------------------------------------------------
// views_top.v : test top holding one btag_slice by its views
// ---------------------------------------------------------------------------

module views_top (
  input         clk,
  input         rst_n,
  input         trk0_valid,
  input  [63:0] trk0_data,
  input         trk1_valid,
  input  [63:0] trk1_data,
  input         jet_valid,
  input  [31:0] jet_data,
  output        dec_valid,
  output [31:0] dec_data,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  btag_slice u_slice (
    .clk        (clk),
    .rst_n      (rst_n),
    .trk0_valid (trk0_valid),
    .trk0_data  (trk0_data),
    .trk1_valid (trk1_valid),
    .trk1_data  (trk1_data),
    .jet_valid  (jet_valid),
    .jet_data   (jet_data),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
