// ---------------------------------------------------------------------------
// pair_sel.sv : significance sort and top-16 pair generation
// ---------------------------------------------------------------------------

module pair_sel (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [9:0]       cut_disp,

  // Significances and list boundaries from the loader
  input  logic [1:0]       sig_valid,
  input  logic [1:0][3:0]  sig_index,
  input  logic [1:0][9:0]  sig_value,
  input  logic [1:0]       sig_abort_head,
  input  logic [1:0]       sig_abort_tail,
  input  logic [1:0]       sig_accept,
  input  logic [1:0][1:0]  sig_bank,
  input  logic [3:0]       sig_tag,

  // Pair starts, one lane per jet
  output logic [1:0]       pair_valid,
  output logic             pair_bank,
  output logic [3:0]       pair_index,
  output logic [3:0]       pair_track1,
  output logic [3:0]       pair_track2,

  // Jet context, in the cycle of pair 0
  output logic             jet_valid,
  output logic [3:0]       jet_tag,
  output logic [4:0]       jet_tracks,
  output logic [4:0]       jet_displaced
);

  localparam int ROWS = 5;

  // Selection starts this many cycles after the copy, so pair 0 leaves at
  // the fixed point of the lane schedule.
  localparam logic [2:0] START_DELAY = 3'd6;

  typedef struct packed {
    logic [9:0] sig;
    logic [3:0] index;
  } track_t;

  typedef struct packed {
    logic [10:0] sum;
    logic [3:0]  track1;
    logic [3:0]  track2;
  } pair_t;

  // ===========================================================================
  // Stable insertion, descending significance, ties by arrival
  // ===========================================================================

  function automatic logic [15:0][13:0] insert_track(
    input logic [15:0][13:0] entries,
    input logic [4:0]        count,
    input logic [13:0]       incoming
  );
    logic [15:0][13:0] inserted;
    logic [15:0]       stays;
    logic [9:0]        entry_sig;

    for (int p = 0; p < 16; p++) begin
      entry_sig = 10'(entries[p] >> 4);
      stays[p]  = (5'(p) < count) && (entry_sig >= incoming[13:4]);
    end

    inserted = entries;
    for (int p = 1; p < 16; p++) begin
      if (!stays[p]) begin
        inserted[p] = stays[p-1] ? incoming : entries[p-1];
      end
    end
    if (!stays[0]) begin
      inserted[0] = incoming;
    end
    return inserted;
  endfunction

  // ===========================================================================
  // List in progress, and the copy handed to pair generation
  // ===========================================================================

  logic [15:0][13:0] sort_q;
  logic [4:0]        count_q;
  logic [4:0]        displaced_q;
  logic [15:0][13:0] sort_next;
  logic [4:0]        count_next;
  logic [4:0]        displaced_next;
  logic [15:0][13:0] accepted_entries;
  logic [4:0]        accepted_count;
  logic [4:0]        accepted_displaced;
  logic              accept_any;
  logic              accept_bank_lane;
  logic              accept_bank_pair;

  always_comb begin
    sort_next          = sort_q;
    count_next         = count_q;
    displaced_next     = displaced_q;
    accepted_entries   = sort_q;
    accepted_count     = count_q;
    accepted_displaced = displaced_q;
    for (int s = 0; s < 2; s++) begin
      if (sig_abort_head[s]) begin
        count_next     = 5'd0;
        displaced_next = 5'd0;
      end
      if (sig_valid[s]) begin
        sort_next  = insert_track(sort_next, count_next, {sig_value[s], sig_index[s]});
        count_next = count_next + 5'd1;
        if (sig_value[s] >= cut_disp) begin
          displaced_next = displaced_next + 5'd1;
        end
      end
      if (sig_accept[s]) begin
        accepted_entries   = sort_next;
        accepted_count     = count_next;
        accepted_displaced = displaced_next;
      end
      if (sig_accept[s] || sig_abort_tail[s]) begin
        count_next     = 5'd0;
        displaced_next = 5'd0;
      end
    end

    accept_any       = sig_accept != 2'b00;
    accept_bank_lane = sig_accept[1] ? sig_bank[1][0] : sig_bank[0][0];
    accept_bank_pair = sig_accept[1] ? sig_bank[1][1] : sig_bank[0][1];
  end

  // ===========================================================================
  // Control, on the ungated clock because it drives the gate enable
  // ===========================================================================

  logic       busy_q;
  logic       init_q;
  logic [2:0] delay_q;
  logic [4:0] pair_count_q;
  logic [4:0] pairs_total_q;
  logic       selecting;
  logic       last_pair;

  assign selecting = busy_q && !init_q && (delay_q == 3'd0);
  assign last_pair = selecting && ((pair_count_q + 5'd1) >= pairs_total_q);

  function automatic logic [4:0] pairs_for_tracks(input logic [4:0] tracks);
    case (tracks)
      5'd0, 5'd1: return 5'd0;
      5'd2:       return 5'd1;
      5'd3:       return 5'd3;
      5'd4:       return 5'd6;
      5'd5:       return 5'd10;
      5'd6:       return 5'd15;
      default:    return 5'd16;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      init_q       <= 1'b0;
      delay_q      <= 3'd0;
      pair_count_q <= 5'd0;
    end else if (accept_any) begin
      busy_q       <= 1'b1;
      init_q       <= 1'b1;
      delay_q      <= START_DELAY;
      pair_count_q <= 5'd0;
    end else begin
      init_q <= 1'b0;
      if (delay_q != 3'd0) begin
        delay_q <= delay_q - 3'd1;
      end
      if (selecting) begin
        pair_count_q <= pair_count_q + 5'd1;
      end
      if (busy_q && !init_q && (delay_q == 3'd0) && ((pairs_total_q == 5'd0) || last_pair)) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_any) begin
      pairs_total_q <= pairs_for_tracks(accepted_count);
    end
  end

  // ===========================================================================
  // Gated datapath
  // ===========================================================================

  logic data_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || (sig_valid != 2'b00) || (sig_abort_head != 2'b00) ||
                  (sig_abort_tail != 2'b00) || accept_any || busy_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      count_q     <= 5'd0;
      displaced_q <= 5'd0;
    end else begin
      count_q     <= count_next;
      displaced_q <= displaced_next;
    end
    sort_q <= sort_next;
  end

  // ===========================================================================
  // Pair generation: one frontier head per sorted row, best head each cycle
  // ===========================================================================

  // Rows 0 to 4 are enough: a pair in row 5 or below follows at least 20
  // pairs of higher or equal rank, so it is never among the first 16.
  logic [15:0][13:0]     sorted_q;
  logic [4:0]            tracks_q;
  logic [3:0]            tag_q;
  logic [4:0]            jet_displaced_q;
  logic                  lane_q;
  logic                  bank_q;
  pair_t [ROWS-1:0]      head_q;
  pair_t [ROWS-1:0]      next_q;
  logic [ROWS-1:0]       head_valid_q;
  logic [ROWS-1:0]       next_valid_q;
  logic [ROWS-1:0][3:0]  column_q;

  function automatic pair_t make_pair(input track_t first, input track_t second);
    pair_t pair;
    pair.sum    = {1'b0, first.sig} + {1'b0, second.sig};
    pair.track1 = (first.index < second.index) ? first.index : second.index;
    pair.track2 = (first.index < second.index) ? second.index : first.index;
    return pair;
  endfunction

  // Higher sum first, then lower track 1, then lower track 2
  function automatic logic pair_before(input pair_t a, input pair_t b);
    return {a.sum, ~a.track1, ~a.track2} > {b.sum, ~b.track1, ~b.track2};
  endfunction

  logic [ROWS-1:0]      winner;
  logic [ROWS*ROWS-1:0] ahead;
  pair_t                chosen;
  pair_t [ROWS-1:0]     lookahead;

  // Heads of different rows are different pairs, so one comparison per row
  // pair decides both directions.
  always_comb begin
    ahead = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int o = 0; o < ROWS; o++) begin
        if (o > r) begin
          ahead[r*ROWS + o] = pair_before(head_q[r], head_q[o]);
          ahead[o*ROWS + r] = !ahead[r*ROWS + o];
        end
      end
    end

    for (int r = 0; r < ROWS; r++) begin
      winner[r] = head_valid_q[r];
      for (int o = 0; o < ROWS; o++) begin
        if ((o != r) && head_valid_q[o] && !ahead[r*ROWS + o]) begin
          winner[r] = 1'b0;
        end
      end
    end

    chosen = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (winner[r]) begin
        chosen = chosen | head_q[r];
      end
    end

    // Pair two columns past the head, ready for the winning row
    for (int r = 0; r < ROWS; r++) begin
      lookahead[r] = make_pair(sorted_q[r], sorted_q[4'(column_q[r] + 4'd2)]);
    end
  end

  always_ff @(posedge data_clk) begin
    if (accept_any) begin
      sorted_q        <= accepted_entries;
      tracks_q        <= accepted_count;
      jet_displaced_q <= accepted_displaced;
      tag_q       <= sig_tag;
      lane_q      <= accept_bank_lane;
      bank_q      <= accept_bank_pair;
    end

    if (init_q) begin
      for (int r = 0; r < ROWS; r++) begin
        head_q[r]       <= make_pair(sorted_q[r], sorted_q[r+1]);
        next_q[r]       <= make_pair(sorted_q[r], sorted_q[r+2]);
        head_valid_q[r] <= (5'(r + 1) < tracks_q);
        next_valid_q[r] <= (5'(r + 2) < tracks_q);
        column_q[r]     <= 4'(r + 1);
      end
    end else if (selecting) begin
      for (int r = 0; r < ROWS; r++) begin
        if (winner[r]) begin
          head_q[r]       <= next_q[r];
          head_valid_q[r] <= next_valid_q[r];
          next_q[r]       <= lookahead[r];
          next_valid_q[r] <= (5'(column_q[r]) + 5'd2 < tracks_q);
          column_q[r]     <= column_q[r] + 4'd1;
        end
      end
    end

    if (selecting) begin
      pair_index  <= pair_count_q[3:0];
      pair_track1 <= chosen.track1;
      pair_track2 <= chosen.track2;
      pair_bank   <= bank_q;
    end

    if (selecting && (pair_count_q == 5'd0)) begin
      jet_tag       <= tag_q;
      jet_tracks    <= tracks_q;
      jet_displaced <= jet_displaced_q;
    end
  end

  // ===========================================================================
  // Output valids
  // ===========================================================================

  logic pair_live;

  assign pair_live = selecting && (pair_count_q < pairs_total_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 2'b00;
      jet_valid  <= 1'b0;
    end else begin
      pair_valid[0] <= pair_live && !lane_q;
      pair_valid[1] <= pair_live && lane_q;
      jet_valid     <= selecting && (pair_count_q == 5'd0);
    end
  end

  // ===========================================================================
  // Schedule assertions
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      list_spacing : assert (!(accept_any && busy_q));
    end
  end

endmodule
