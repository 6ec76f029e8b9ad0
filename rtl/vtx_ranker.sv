// ---------------------------------------------------------------------------
// vtx_ranker.sv : vertex cuts and best-two selection per jet
// ---------------------------------------------------------------------------

module vtx_ranker (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [14:0]            cut_chi2,
  input  logic [11:0]            cut_rmin,

  // Jet context from the pair selector, in the cycle of pair 0
  input  logic                   jet_valid,
  input  logic [3:0]             jet_tag,
  input  logic [4:0]             jet_tracks,
  input  logic [4:0]             jet_displaced,

  // Fitted vertices from both lanes; the lanes never overlap in time
  input  logic [1:0]             vertex_valid,
  input  logic [1:0][3:0]        vertex_index,
  input  logic [1:0]             vertex_nov,
  input  logic [1:0][13:0]       vertex_x,
  input  logic [1:0][13:0]       vertex_y,
  input  logic [1:0][14:0]       vertex_chi2,
  input  logic [1:0][11:0]       vertex_phi1,
  input  logic [1:0][11:0]       vertex_phi2,
  input  logic [1:0][8:0]        vertex_tanl1,
  input  logic [1:0][8:0]        vertex_tanl2,
  input  logic [1:0][9:0]        vertex_curv1,
  input  logic [1:0][9:0]        vertex_curv2,

  // Best two passing vertices of the jet: {chi2, x, y, phi1, phi2, tanl1, tanl2, curv1, curv2}
  output logic                   best_valid,
  output logic [1:0]             best_present,
  output logic [1:0][104:0]      best_vertex,
  output logic [4:0]             best_count,
  output logic [3:0]             best_tag,
  output logic [4:0]             best_tracks,
  output logic [4:0]             best_displaced
);

  localparam int         JETS        = 3;

  // Jet context enters at the cycle of pair 0 (T+12); vertex 15 reaches the
  // best registers at T+83, so the jet closes 72 cycles after its context.
  localparam logic [6:0] CLOSE_DELAY = 7'd71;

  typedef struct packed {
    logic [14:0] chi2;
    logic [13:0] x;
    logic [13:0] y;
    logic [11:0] phi1;
    logic [11:0] phi2;
    logic [8:0]  tanl1;
    logic [8:0]  tanl2;
    logic [9:0]  curv1;
    logic [9:0]  curv2;
  } vertex_t;

  // ===========================================================================
  // Jet queue with entry times
  // ===========================================================================

  logic [6:0]            now_q;
  logic [JETS-1:0][6:0]  stamp_q;
  logic [JETS-1:0][13:0] context_q;
  logic [1:0]            jets_q;
  logic                  close_now;
  logic [1:0]            jets_after_close;

  assign close_now        = (jets_q != 2'd0) && (7'(now_q - stamp_q[0]) == CLOSE_DELAY);
  assign jets_after_close = jets_q - {1'b0, close_now};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q  <= 7'd0;
      jets_q <= 2'd0;
    end else begin
      now_q  <= now_q + 7'd1;
      jets_q <= jets_after_close + {1'b0, jet_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      for (int i = 0; i < JETS-1; i++) begin
        stamp_q[i]   <= stamp_q[i+1];
        context_q[i] <= context_q[i+1];
      end
    end
    if (jet_valid) begin
      stamp_q[jets_after_close]   <= now_q;
      context_q[jets_after_close] <= {jet_tag, jet_tracks, jet_displaced};
    end
  end

  // ===========================================================================
  // Cuts
  // ===========================================================================

  logic        lane;
  logic        cut_valid_q;
  logic        cut_pass_q;
  logic [3:0]  cut_index_q;
  vertex_t     cut_vertex_q;
  logic [13:0] x;
  logic [13:0] y;
  logic [13:0] abs_x;
  logic [13:0] abs_y;
  logic [14:0] radius;

  assign lane   = vertex_valid[1];
  assign x      = vertex_x[lane];
  assign y      = vertex_y[lane];
  assign abs_x  = x[13] ? 14'(-x) : x;
  assign abs_y  = y[13] ? 14'(-y) : y;
  assign radius = {1'b0, abs_x} + {1'b0, abs_y};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_valid_q <= 1'b0;
    end else begin
      cut_valid_q <= vertex_valid != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    cut_pass_q   <= !vertex_nov[lane] && (vertex_chi2[lane] <= cut_chi2) && (radius >= {3'd0, cut_rmin});
    cut_index_q  <= vertex_index[lane];
    cut_vertex_q <= {vertex_chi2[lane], x, y, vertex_phi1[lane], vertex_phi2[lane],
                     vertex_tanl1[lane], vertex_tanl2[lane], vertex_curv1[lane], vertex_curv2[lane]};
  end

  // ===========================================================================
  // Best two by (chi2, k)
  // ===========================================================================

  logic       first_valid_q;
  logic       second_valid_q;
  vertex_t    first_q;
  vertex_t    second_q;
  logic [3:0] first_index_q;
  logic [3:0] second_index_q;
  logic [4:0] count_q;
  logic       pass;
  logic       beats_first;
  logic       beats_second;

  assign pass         = cut_valid_q && cut_pass_q;
  assign beats_first  = !first_valid_q || ({cut_vertex_q.chi2, cut_index_q} < {first_q.chi2, first_index_q});
  assign beats_second = !second_valid_q || ({cut_vertex_q.chi2, cut_index_q} < {second_q.chi2, second_index_q});

  always_ff @(posedge clk) begin
    if (!rst_n || close_now) begin
      first_valid_q  <= 1'b0;
      second_valid_q <= 1'b0;
      count_q        <= 5'd0;
    end else if (pass) begin
      count_q <= count_q + 5'd1;
      if (beats_first) begin
        first_valid_q  <= 1'b1;
        second_valid_q <= first_valid_q;
      end else if (beats_second) begin
        second_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass && beats_first) begin
      first_q        <= cut_vertex_q;
      first_index_q  <= cut_index_q;
      second_q       <= first_q;
      second_index_q <= first_index_q;
    end else if (pass && beats_second) begin
      second_q       <= cut_vertex_q;
      second_index_q <= cut_index_q;
    end
  end

  // ===========================================================================
  // Jet result
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= close_now;
    end
  end

  // The vertex registers themselves carry the result: the next jet's first
  // vertex reaches them at T+92, after the feature unit has read them.
  assign best_vertex = {second_q, first_q};

  always_ff @(posedge clk) begin
    if (close_now) begin
      best_present   <= {second_valid_q, first_valid_q};
      best_count     <= count_q;
      best_tag       <= context_q[0][13:10];
      best_tracks    <= context_q[0][9:5];
      best_displaced <= context_q[0][4:0];
    end
  end

  // ===========================================================================
  // Schedule assertions
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      jet_queue_room : assert (!(jet_valid && (jets_after_close == 2'(JETS))));
    end
  end

endmodule
