// ---------------------------------------------------------------------------
// feat_unit.sv : vertex mass, flight significance and jet features
// ---------------------------------------------------------------------------

module feat_unit (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [7:0]          sigma_l,

  // Best two vertices of a jet from the ranker
  input  logic                best_valid,
  input  logic [1:0]          best_present,
  input  logic [1:0][104:0]   best_vertex,
  input  logic [4:0]          best_count,
  input  logic [3:0]          best_tag,
  input  logic [4:0]          best_tracks,
  input  logic [4:0]          best_displaced,

  // Seed match result, taken at the start of the jet
  output logic                seed_pop,
  input  logic                seed_found,
  input  logic [7:0]          seed_pt,
  input  logic [5:0]          seed_eta,
  input  logic [7:0]          seed_phi,
  input  logic [5:0]          seed_z0,

  // Features and tree inputs of the jet
  output logic                feature_valid,
  output logic [7:0][14:0]    feature,
  output logic [7:0]          feature_pt,
  output logic [5:0]          feature_eta,
  output logic [5:0]          feature_z0,
  output logic [4:0]          feature_tracks,
  output logic [3:0]          feature_tag,
  output logic [2:0]          feature_flags
);

  // Phase of the jet sequence, counted from the edge that takes the seed.
  // The direction of the seed is ready two cycles later, vertex A enters at
  // phase 1 and vertex B at phase 2, and the features are complete at phase 8.
  // HOLD_PHASE pads the jet so the tree evaluator starts at its fixed point.
  localparam logic [4:0] VERTEX_B_PHASE = 5'd2;
  localparam logic [4:0] RESULT_A_PHASE = 5'd7;
  localparam logic [4:0] RESULT_B_PHASE = 5'd8;
  localparam logic [4:0] HOLD_PHASE     = 5'd14;

  typedef struct packed {
    logic [14:0]        chi2;
    logic signed [13:0] x;
    logic signed [13:0] y;
    logic signed [11:0] phi1;
    logic signed [11:0] phi2;
    logic signed [8:0]  tanl1;
    logic signed [8:0]  tanl2;
    logic signed [9:0]  curv1;
    logic signed [9:0]  curv2;
  } vertex_t;

  // P[i] = floor(2^13 / (16i + 8)), i = min(31, |curv| >> 4)
  function automatic logic [10:0] momentum_weight(input logic signed [9:0] curv);
    logic [5:0]  coarse;
    logic [4:0]  bin;
    logic [10:0] weight;
    coarse = 6'((curv[9] ? 10'(-curv) : curv) >> 4);
    bin    = (coarse > 6'd31) ? 5'd31 : coarse[4:0];
    weight = 11'd0;
    for (int i = 0; i < 32; i++) begin
      if (bin == 5'(i)) begin
        weight = 11'(8192 / (16 * i + 8));
      end
    end
    return weight;
  endfunction

  // ===========================================================================
  // Sequence control, on the ungated clock
  // ===========================================================================

  logic       busy_q;
  logic [4:0] phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      phase_q <= 5'd0;
    end else if (best_valid) begin
      busy_q  <= 1'b1;
      phase_q <= 5'd0;
    end else if (busy_q) begin
      phase_q <= phase_q + 5'd1;
      if (phase_q == HOLD_PHASE) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feature_valid <= 1'b0;
    end else begin
      feature_valid <= busy_q && (phase_q == HOLD_PHASE);
    end
  end

  assign seed_pop = best_valid;

  // ===========================================================================
  // Gated datapath
  // ===========================================================================

  logic data_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || best_valid || busy_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Jet context and seed
  logic [7:0] seed_phi_q;
  logic       vertex_select;
  vertex_t    vertex;
  logic       present;

  always_ff @(posedge data_clk) begin
    if (best_valid) begin
      seed_phi_q     <= seed_found ? seed_phi : 8'd0;
      feature_pt     <= seed_found ? seed_pt : 8'd0;
      feature_eta    <= seed_found ? {~seed_eta[5], seed_eta[4:0]} : 6'd32;
      feature_z0     <= seed_found ? {~seed_z0[5], seed_z0[4:0]} : 6'd32;
      feature_tracks <= best_tracks;
      feature_tag    <= best_tag;
      feature_flags  <= {best_count == 5'd0, best_tracks < 5'd2, !seed_found};
      feature[6]     <= {10'd0, best_count};
      feature[7]     <= {10'd0, best_displaced};
    end
  end

  // Seed direction
  logic signed [11:0] seed_sine;
  logic signed [11:0] seed_cosine;

  direction_table u_direction (
    .clk   (data_clk),
    .angle ({seed_phi_q, 4'd0}),
    .sn    (seed_sine),
    .cs    (seed_cosine)
  );

  // ===========================================================================
  // Vertex pipeline, A then B
  // ===========================================================================

  assign vertex_select = (phase_q == VERTEX_B_PHASE);
  assign vertex        = best_vertex[vertex_select];
  assign present       = best_present[vertex_select];

  // Stage 1: momentum weights and differences
  logic                present_1;
  logic [14:0]         chi2_1;
  logic signed [13:0]  x_1;
  logic signed [13:0]  y_1;
  logic [10:0]         weight1_1;
  logic [10:0]         weight2_1;
  logic [11:0]         dphi_1;
  logic [8:0]          dtl_1;

  always_ff @(posedge data_clk) begin
    logic signed [12:0] dphi;
    logic signed [9:0]  dtl;
    dphi      = 13'(vertex.phi1) - 13'(vertex.phi2);
    dtl       = 10'(vertex.tanl1) - 10'(vertex.tanl2);
    present_1 <= present;
    chi2_1    <= vertex.chi2;
    x_1       <= vertex.x;
    y_1       <= vertex.y;
    weight1_1 <= momentum_weight(vertex.curv1);
    weight2_1 <= momentum_weight(vertex.curv2);
    dphi_1    <= dphi[12] ? 12'(-dphi) : dphi[11:0];
    dtl_1     <= dtl[9] ? 9'(-dtl) : dtl[8:0];
  end

  // Every product wider than 12 x 6 is split in two and summed in the next
  // stage, so no stage holds a full multiplier.

  // Stage 2: partial products
  logic               present_2;
  logic [14:0]        chi2_2;
  logic [17:0]        dphi_high_2;
  logic [17:0]        dphi_low_2;
  logic [17:0]        dtl_square_2;
  logic [15:0]        weight_high_2;
  logic [16:0]        weight_low_2;
  logic signed [19:0] x_high_2;
  logic signed [20:0] x_low_2;
  logic signed [19:0] y_high_2;
  logic signed [20:0] y_low_2;

  always_ff @(posedge data_clk) begin
    present_2     <= present_1;
    chi2_2        <= chi2_1;
    dphi_high_2   <= dphi_1 * dphi_1[11:6];
    dphi_low_2    <= dphi_1 * dphi_1[5:0];
    dtl_square_2  <= dtl_1 * dtl_1;
    weight_high_2 <= weight1_1 * weight2_1[10:6];
    weight_low_2  <= weight1_1 * weight2_1[5:0];
    x_high_2      <= x_1 * signed'(seed_cosine[11:6]);
    x_low_2       <= x_1 * signed'({1'b0, seed_cosine[5:0]});
    y_high_2      <= y_1 * signed'(seed_sine[11:6]);
    y_low_2       <= y_1 * signed'({1'b0, seed_sine[5:0]});
  end

  // Stage 3: squares, weight product, flight projection
  logic               present_3;
  logic [14:0]        chi2_3;
  logic [23:0]        dphi_square_3;
  logic [17:0]        dtl_square_3;
  logic [20:0]        weight_3;
  logic signed [25:0] x_cos_3;
  logic signed [25:0] y_sin_3;

  always_ff @(posedge data_clk) begin
    present_3     <= present_2;
    chi2_3        <= chi2_2;
    dphi_square_3 <= {dphi_high_2, 6'd0} + {6'd0, dphi_low_2};
    dtl_square_3  <= dtl_square_2;
    weight_3      <= 21'({weight_high_2, 6'd0} + {5'd0, weight_low_2});
    x_cos_3       <= 26'(signed'({x_high_2, 6'd0})) + 26'(x_low_2);
    y_sin_3       <= 26'(signed'({y_high_2, 6'd0})) + 26'(y_low_2);
  end

  // Stage 4: angle term a2 and flight distance max(0, lxy)
  logic               present_4;
  logic [14:0]        chi2_4;
  logic [15:0]        angle_4;
  logic [20:0]        weight_4;
  logic [14:0]        flight_4;
  logic [20:0]        angle_scaled;
  logic [7:0]         angle_unused;
  logic signed [15:0] flight;
  logic [10:0]        flight_unused;

  assign {angle_scaled, angle_unused} = {5'd0, dphi_square_3} + {1'b0, dtl_square_3, 10'd0};
  assign {flight, flight_unused}      = 27'(x_cos_3) + 27'(y_sin_3);

  always_ff @(posedge data_clk) begin
    present_4 <= present_3;
    chi2_4    <= chi2_3;
    angle_4   <= (angle_scaled[20:16] != 5'd0) ? 16'hFFFF : angle_scaled[15:0];
    weight_4  <= weight_3;
    flight_4  <= flight[15] ? 15'd0 : flight[14:0];
  end

  // Stage 5: partial mass and flight-scale products
  logic        present_5;
  logic [14:0] chi2_5;
  logic [22:0] mass_high_5;
  logic [22:0] mass_middle_5;
  logic [22:0] mass_low_5;
  logic [18:0] fsig_high_5;
  logic [18:0] fsig_low_5;

  always_ff @(posedge data_clk) begin
    present_5     <= present_4;
    chi2_5        <= chi2_4;
    mass_high_5   <= angle_4 * weight_4[20:14];
    mass_middle_5 <= angle_4 * weight_4[13:7];
    mass_low_5    <= angle_4 * weight_4[6:0];
    fsig_high_5   <= flight_4 * sigma_l[7:4];
    fsig_low_5    <= flight_4 * sigma_l[3:0];
  end

  // Stage 6: shifts and saturation
  logic [14:0] mass_6;
  logic [14:0] fsig_6;
  logic [14:0] chi2_6;
  logic [16:0] mass_scaled;
  logic [19:0] mass_unused;
  logic [16:0] fsig_scaled;
  logic [5:0]  fsig_unused;

  assign {mass_scaled, mass_unused} = {mass_high_5, 14'd0} + {7'd0, mass_middle_5, 7'd0} + {14'd0, mass_low_5};
  assign {fsig_scaled, fsig_unused} = {fsig_high_5, 4'd0} + {4'd0, fsig_low_5};

  always_ff @(posedge data_clk) begin
    mass_6 <= !present_5 ? 15'd0 : (mass_scaled[16:15] != 2'd0) ? 15'h7FFF : mass_scaled[14:0];
    fsig_6 <= !present_5 ? 15'd0 : (fsig_scaled[16:15] != 2'd0) ? 15'h7FFF : fsig_scaled[14:0];
    chi2_6 <= present_5 ? chi2_5 : 15'd0;
  end

  // Feature registers, held until the next jet
  always_ff @(posedge data_clk) begin
    if (phase_q == RESULT_A_PHASE) begin
      feature[0] <= mass_6;
      feature[1] <= fsig_6;
      feature[2] <= chi2_6;
    end
    if (phase_q == RESULT_B_PHASE) begin
      feature[3] <= mass_6;
      feature[4] <= fsig_6;
      feature[5] <= chi2_6;
    end
  end

endmodule
