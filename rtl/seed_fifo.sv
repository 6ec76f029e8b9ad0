// ---------------------------------------------------------------------------
// seed_fifo.sv : jet seed queue, matching by tag and age
// ---------------------------------------------------------------------------

module seed_fifo (
  input  logic        clk,
  input  logic        rst_n,

  // Jet seed stream
  input  logic        jet_valid,
  input  logic [31:0] jet_data,

  // Accepted lists from the receiver
  input  logic [1:0]  list_accept,
  input  logic [3:0]  list_tag,

  // Match results, oldest first, taken by the feature unit
  input  logic        result_pop,
  output logic        result_found,
  output logic [7:0]  result_pt,
  output logic [5:0]  result_eta,
  output logic [7:0]  result_phi,
  output logic [5:0]  result_z0,

  // Counter events
  output logic [1:0]  seed_drops,
  output logic        seed_missing
);

  localparam int          SEEDS        = 4;
  localparam int          RESULTS      = 3;
  localparam logic [5:0]  LAST_AGE     = 6'd47;

  // The list's last word was at port cycle T; its event reaches this unit at
  // T+2 and the lookup must see the seed of port cycle T+24, which this unit
  // handles at T+26.
  localparam logic [4:0]  LOOKUP_DELAY = 5'd22;

  typedef struct packed {
    logic [3:0] tag;
    logic [7:0] pt;
    logic [5:0] eta;
    logic [7:0] phi;
    logic [5:0] z0;
  } seed_t;

  // ===========================================================================
  // Input stages
  // ===========================================================================

  logic        in_valid_0;
  logic [31:0] in_data_0;
  logic        in_valid_1;
  logic [31:0] in_data_1;

  always_ff @(posedge clk) begin
    in_valid_0 <= jet_valid;
    in_data_0  <= jet_data;
    in_valid_1 <= in_valid_0;
    in_data_1  <= in_data_0;
  end

  // ===========================================================================
  // Lookup timer, one list at a time
  // ===========================================================================

  logic       lookup_pending_q;
  logic [4:0] lookup_count_q;
  logic [3:0] lookup_tag_q;
  logic       lookup_now;

  assign lookup_now = lookup_pending_q && (lookup_count_q == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending_q <= 1'b0;
      lookup_count_q   <= 5'd0;
    end else if (list_accept != 2'b00) begin
      lookup_pending_q <= 1'b1;
      lookup_count_q   <= LOOKUP_DELAY;
    end else begin
      if (lookup_now) begin
        lookup_pending_q <= 1'b0;
      end
      if (lookup_count_q != 5'd0) begin
        lookup_count_q <= lookup_count_q - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_accept != 2'b00) begin
      lookup_tag_q <= list_tag;
    end
  end

  // ===========================================================================
  // Seed queue: arrival, then lookup, then removal by age
  // ===========================================================================

  seed_t [SEEDS-1:0]      seed_q;
  logic  [SEEDS-1:0][5:0] age_q;
  logic  [2:0]            count_q;

  seed_t [SEEDS:0]        candidate;
  logic  [SEEDS:0][5:0]   candidate_age;
  logic  [SEEDS:0]        candidate_valid;
  logic  [SEEDS:0]        keep;
  logic                   arrival_drop;
  logic                   age_drop;
  logic                   match_found;
  seed_t                  match_seed;
  logic  [3:0]            candidate_tag;
  seed_t [SEEDS-1:0]      seed_next;
  logic  [SEEDS-1:0][5:0] age_next;
  logic  [2:0]            count_next;

  always_comb begin
    // Held seeds age by one; an arriving seed joins behind them
    for (int i = 0; i < SEEDS; i++) begin
      candidate[i]       = seed_q[i];
      candidate_age[i]   = age_q[i] + 6'd1;
      candidate_valid[i] = (3'(i) < count_q);
    end
    arrival_drop           = in_valid_1 && (count_q == 3'(SEEDS));
    candidate[SEEDS]       = in_data_1;
    candidate_age[SEEDS]   = 6'd0;
    candidate_valid[SEEDS] = in_valid_1 && !arrival_drop;

    // Oldest seed with the list's tag
    keep        = candidate_valid;
    match_found = 1'b0;
    match_seed  = '0;
    for (int i = 0; i <= SEEDS; i++) begin
      candidate_tag = 4'(candidate[i] >> 28);
      if (lookup_now && !match_found && candidate_valid[i] && (candidate_tag == lookup_tag_q)) begin
        match_found = 1'b1;
        match_seed  = candidate[i];
        keep[i]     = 1'b0;
      end
    end

    // A seed still unmatched 48 cycles after its arrival leaves
    age_drop = 1'b0;
    for (int i = 0; i < SEEDS; i++) begin
      if (keep[i] && (age_q[i] == LAST_AGE)) begin
        age_drop = 1'b1;
        keep[i]  = 1'b0;
      end
    end

    // Compact in arrival order
    seed_next  = seed_q;
    age_next   = age_q;
    count_next = 3'd0;
    for (int i = 0; i <= SEEDS; i++) begin
      if (keep[i] && (count_next < 3'(SEEDS))) begin
        seed_next[count_next[1:0]] = candidate[i];
        age_next[count_next[1:0]]  = candidate_age[i];
        count_next                 = count_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q      <= 3'd0;
      seed_drops   <= 2'd0;
      seed_missing <= 1'b0;
    end else begin
      count_q      <= count_next;
      seed_drops   <= {1'b0, arrival_drop} + {1'b0, age_drop};
      seed_missing <= lookup_now && !match_found;
    end
  end

  always_ff @(posedge clk) begin
    seed_q <= seed_next;
    age_q  <= age_next;
  end

  // ===========================================================================
  // Match results
  // ===========================================================================

  seed_t [RESULTS-1:0] result_seed_q;
  logic  [RESULTS-1:0] result_found_q;
  logic  [1:0]         result_count_q;
  logic  [1:0]         result_count_next;
  logic  [1:0]         result_slot;

  always_comb begin
    result_count_next = result_count_q - {1'b0, result_pop && (result_count_q != 2'd0)};
    result_slot       = result_count_next;
    if (lookup_now) begin
      result_count_next = result_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_count_q <= 2'd0;
    end else begin
      result_count_q <= result_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (result_pop) begin
      for (int i = 0; i < RESULTS-1; i++) begin
        result_seed_q[i]  <= result_seed_q[i+1];
        result_found_q[i] <= result_found_q[i+1];
      end
    end
    if (lookup_now) begin
      result_seed_q[result_slot]  <= match_seed;
      result_found_q[result_slot] <= match_found;
    end
  end

  assign result_found   = result_found_q[0];
  assign result_pt      = result_seed_q[0].pt;
  assign result_eta     = result_seed_q[0].eta;
  assign result_phi     = result_seed_q[0].phi;
  assign result_z0      = result_seed_q[0].z0;

  // ===========================================================================
  // Schedule assertions
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      result_room  : assert (!(lookup_now && !result_pop && (result_count_q == 2'(RESULTS))));
      result_ready : assert (!(result_pop && (result_count_q == 2'd0)));
    end
  end

endmodule
