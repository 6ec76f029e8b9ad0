// ---------------------------------------------------------------------------
// bdt_eval.sv : 24-tree ensemble evaluation, one tree per cycle
// ---------------------------------------------------------------------------

module bdt_eval (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Features and tree inputs of a jet
  input  logic                feature_valid,
  input  logic [7:0][14:0]    feature,
  input  logic [7:0]          feature_pt,
  input  logic [5:0]          feature_eta,
  input  logic [5:0]          feature_z0,
  input  logic [4:0]          feature_tracks,
  input  logic [3:0]          feature_tag,
  input  logic [2:0]          feature_flags,

  // Tree-row writes from the configuration registers
  input  logic                table_write,
  input  logic [5:0]          table_row,
  input  logic [511:0]        table_data,

  // Tree-row reads for readback: {row, chunk}, data in the next cycle
  input  logic                read_request,
  input  logic [10:0]         read_address,
  output logic [15:0]         read_data,

  // Record contents: features in the handoff cycle, score one cycle later
  output logic                handoff_valid,
  output logic [7:0][14:0]    handoff_feature,
  output logic [3:0]          handoff_tag,
  output logic [2:0]          handoff_flags,
  output logic                score_valid,
  output logic [16:0]         score
);

  localparam int         TREES     = 24;
  localparam logic [4:0] LAST_TREE = 5'(TREES - 1);

  // ===========================================================================
  // Row read sequence, on the ungated clock
  // ===========================================================================

  // Tree t is read at the macros t+2 cycles after the start, sits in the row
  // register at t+3, is compared at t+4, picks its leaf at t+5 and is added
  // at t+6. The inputs are copied at 3, just before tree 0 is compared, so
  // the next jet's copy at 27 meets this jet's last comparison and never an
  // earlier one.
  logic       issue_q;
  logic [4:0] issue_tree_q;
  logic       read_q;
  logic       read_first_q;
  logic       read_last_q;
  logic       row_valid_q;
  logic       row_first_q;
  logic       row_last_q;
  logic       compare_valid_q;
  logic       compare_first_q;
  logic       compare_last_q;
  logic       pick_valid_q;
  logic       pick_first_q;
  logic       pick_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q         <= 1'b0;
      issue_tree_q    <= 5'd0;
      read_q          <= 1'b0;
      row_valid_q     <= 1'b0;
      compare_valid_q <= 1'b0;
      pick_valid_q    <= 1'b0;
      score_valid     <= 1'b0;
    end else begin
      if (feature_valid) begin
        issue_q      <= 1'b1;
        issue_tree_q <= 5'd0;
      end else if (issue_q) begin
        issue_q      <= (issue_tree_q != LAST_TREE);
        issue_tree_q <= issue_tree_q + 5'd1;
      end
      read_q          <= issue_q;
      row_valid_q     <= read_q;
      compare_valid_q <= row_valid_q;
      pick_valid_q    <= compare_valid_q;
      score_valid     <= pick_valid_q && pick_last_q;
    end
  end

  always_ff @(posedge clk) begin
    read_first_q    <= (issue_tree_q == 5'd0);
    read_last_q     <= (issue_tree_q == LAST_TREE);
    row_first_q     <= read_first_q;
    row_last_q      <= read_last_q;
    compare_first_q <= row_first_q;
    compare_last_q  <= row_last_q;
    pick_first_q    <= compare_first_q;
    pick_last_q     <= compare_last_q;
  end

  assign handoff_valid = row_valid_q && row_last_q;

  // ===========================================================================
  // Tree macros, shared with table writes and readback while idle
  // ===========================================================================

  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] row_low;
  logic [255:0] row_high;

  assign macro_enable  = issue_q || table_write || read_request;
  assign macro_write   = table_write && !issue_q;
  assign macro_address = issue_q ? {1'b0, issue_tree_q} : (table_write ? table_row : read_address[10:5]);

  sram_64x256 u_row_lo (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (table_data[255:0]),
    .rdata (row_low)
  );

  sram_64x256 u_row_hi (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (table_data[511:256]),
    .rdata (row_high)
  );

  // Readback chunk
  logic [4:0] read_chunk_q;

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_chunk_q <= read_address[4:0];
    end
  end

  always_comb begin
    read_data = '0;
    for (int c = 0; c < 16; c++) begin
      if (read_chunk_q == 5'(c)) begin
        read_data = row_low[16*c +: 16];
      end
      if (read_chunk_q == 5'(c + 16)) begin
        read_data = row_high[16*c +: 16];
      end
    end
  end

  // ===========================================================================
  // Gated datapath
  // ===========================================================================

  logic data_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || read_q || row_valid_q || compare_valid_q || pick_valid_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Inputs x0 to x11; x12 to x15 read as 0
  logic [7:0][14:0] feature_q;
  logic [7:0]       pt_q;
  logic [5:0]       eta_q;
  logic [5:0]       z0_q;
  logic [4:0]       tracks_q;
  logic [3:0]       tag_q;
  logic [2:0]       flags_q;
  logic [15:0][15:0] x;

  always_ff @(posedge data_clk) begin
    if (read_q && read_first_q) begin
      feature_q <= feature;
      pt_q      <= feature_pt;
      eta_q     <= feature_eta;
      z0_q      <= feature_z0;
      tracks_q  <= feature_tracks;
      tag_q     <= feature_tag;
      flags_q   <= feature_flags;
    end
  end

  always_comb begin
    x = '0;
    for (int i = 0; i < 8; i++) begin
      x[i] = {1'b0, feature_q[i]};
    end
    x[8]  = {8'd0, pt_q};
    x[9]  = {10'd0, eta_q};
    x[10] = {10'd0, z0_q};
    x[11] = {11'd0, tracks_q};
  end

  assign handoff_feature = feature_q;
  assign handoff_tag     = tag_q;
  assign handoff_flags   = flags_q;

  // Row register at the macro pins; bits 511:492 are not used by the trees
  logic [491:0] row_q;

  always_ff @(posedge data_clk) begin
    if (read_q) begin
      row_q <= {row_high[235:0], row_low};
    end
  end

  // Node comparisons: 1 means the walk goes to node 2m+2
  logic [14:0]       right_q;
  logic [15:0][11:0] leaf_q;

  always_ff @(posedge data_clk) begin
    for (int m = 0; m < 15; m++) begin
      right_q[m] <= x[row_q[20*m+16 +: 4]] > row_q[20*m +: 16];
    end
    for (int l = 0; l < 16; l++) begin
      leaf_q[l] <= row_q[300 + 12*l +: 12];
    end
  end

  // Leaf pick
  logic [3:0]  leaf_index;
  logic [11:0] leaf;
  logic [11:0] leaf_pick_q;
  logic [16:0] score_q;

  always_comb begin
    leaf_index[3] = right_q[0];
    leaf_index[2] = right_q[1 + leaf_index[3]];
    leaf_index[1] = right_q[3 + {leaf_index[3], leaf_index[2]}];
    leaf_index[0] = right_q[7 + {leaf_index[3], leaf_index[2], leaf_index[1]}];
  end

  assign leaf = leaf_q[leaf_index];

  always_ff @(posedge data_clk) begin
    leaf_pick_q <= leaf;
  end

  // Sum of the leaves as s17
  always_ff @(posedge data_clk) begin
    if (pick_valid_q) begin
      score_q <= (pick_first_q ? 17'd0 : score_q) + {{5{leaf_pick_q[11]}}, leaf_pick_q};
    end
  end

  assign score = score_q;

  // ===========================================================================
  // Schedule assertions
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      macro_single_user : assert (!(issue_q && (table_write || read_request)) && !(table_write && read_request));
      start_when_free   : assert (!(feature_valid && issue_q && (issue_tree_q != LAST_TREE)));
    end
  end

endmodule
