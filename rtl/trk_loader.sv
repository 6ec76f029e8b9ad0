// ---------------------------------------------------------------------------
// trk_loader.sv : track significance and bank writes
// ---------------------------------------------------------------------------

module trk_loader (
  input  logic                clk,
  input  logic                rst_n,

  // Track words and list boundaries from the receiver
  input  logic [1:0]          track_valid,
  input  logic [1:0][3:0]     track_index,
  input  logic [1:0][55:0]    track_data,
  input  logic [1:0][1:0]     slot_bank,
  input  logic [1:0]          list_abort_head,
  input  logic [1:0]          list_abort_tail,
  input  logic [1:0]          list_accept,
  input  logic [3:0]          list_tag,

  // Track tables
  input  logic [15:0][7:0]    invsig,
  input  logic [15:0][3:0]    zcode,

  // Bank writes, one port per lane
  output logic [1:0]          write_valid,
  output logic [1:0]          write_pair,
  output logic [1:0][3:0]     write_track,
  output logic [1:0][63:0]    write_data,

  // Significances and list boundaries for the pair selector
  output logic [1:0]          sig_valid,
  output logic [1:0][3:0]     sig_index,
  output logic [1:0][9:0]     sig_value,
  output logic [1:0]          sig_abort_head,
  output logic [1:0]          sig_abort_tail,
  output logic [1:0]          sig_accept,
  output logic [1:0][1:0]     sig_bank,
  output logic [3:0]          sig_tag
);

  localparam int QUEUE_DEPTH = 8;

  // ===========================================================================
  // Table index per track
  // ===========================================================================

  // index = 4 * min(3, min(511, |curv|) >> 7) + min(3, min(255, |tanl|) >> 5)
  function automatic logic [3:0] table_index_of(input logic [18:0] curv_tanl);
    logic [9:0] abs_curv;
    logic [8:0] abs_tanl;
    logic [1:0] curv_bin;
    logic [1:0] tanl_bin;
    abs_curv = curv_tanl[18] ? 10'(-curv_tanl[18:9]) : curv_tanl[18:9];
    abs_tanl = curv_tanl[8] ? 9'(-curv_tanl[8:0]) : curv_tanl[8:0];
    curv_bin = (abs_curv >= 10'd384) ? 2'd3 : abs_curv[8:7];
    tanl_bin = (abs_tanl >= 9'd96) ? 2'd3 : abs_tanl[6:5];
    return {curv_bin, tanl_bin};
  endfunction

  logic [1:0][3:0]  table_index;
  logic [1:0][10:0] magnitude_d0;

  for (genvar s = 0; s < 2; s++) begin : g_index
    logic [11:0] d0;
    logic [11:0] abs_d0;

    assign d0     = track_data[s][55:44];
    assign abs_d0 = d0[11] ? 12'(-d0) : d0;

    assign table_index[s]  = table_index_of(track_data[s][18:0]);
    assign magnitude_d0[s] = abs_d0[11] ? 11'd2047 : abs_d0[10:0];
  end

  // ===========================================================================
  // Significance, two stages
  // ===========================================================================

  logic [1:0]       stage_valid;
  logic [1:0][10:0] stage_d0;
  logic [1:0][7:0]  stage_invsig;
  logic [1:0][3:0]  stage_index;
  logic [1:0]       stage_abort_head;
  logic [1:0]       stage_abort_tail;
  logic [1:0]       stage_accept;
  logic [1:0][1:0]  stage_bank;
  logic [3:0]       stage_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid      <= '0;
      stage_abort_head <= '0;
      stage_abort_tail <= '0;
      stage_accept     <= '0;
      sig_valid        <= '0;
      sig_abort_head   <= '0;
      sig_abort_tail   <= '0;
      sig_accept       <= '0;
    end else begin
      stage_valid      <= track_valid;
      stage_abort_head <= list_abort_head;
      stage_abort_tail <= list_abort_tail;
      stage_accept     <= list_accept;
      sig_valid        <= stage_valid;
      sig_abort_head   <= stage_abort_head;
      sig_abort_tail   <= stage_abort_tail;
      sig_accept       <= stage_accept;
    end
  end

  // sig = min(1023, (md * INVSIG[index]) >> 4)
  logic [1:0][9:0] sig;

  for (genvar s = 0; s < 2; s++) begin : g_sig
    logic [14:0] scaled;
    logic [3:0]  scaled_unused;

    assign {scaled, scaled_unused} = stage_d0[s] * stage_invsig[s];
    assign sig[s] = (scaled > 15'd1023) ? 10'd1023 : scaled[9:0];
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      stage_d0[s]     <= magnitude_d0[s];
      stage_invsig[s] <= invsig[table_index[s]];
      stage_index[s]  <= track_index[s];
      sig_value[s]    <= sig[s];
      sig_index[s]    <= stage_index[s];
    end
    stage_bank   <= slot_bank;
    stage_tag    <= list_tag;
    sig_bank     <= stage_bank;
    sig_tag      <= stage_tag;
  end

  // ===========================================================================
  // Bank write queues, one per lane
  // ===========================================================================

  // A track dies with its list when a later event of the same cycle discards
  // the list; dead tracks are not queued, so the next list is not delayed.
  logic [1:0] track_live;

  assign track_live[0] = track_valid[0] && !list_abort_tail[0] &&
                         (list_accept[0] || !(list_abort_head[1] || list_abort_tail[1]));
  assign track_live[1] = track_valid[1] && !list_abort_tail[1];

  logic [1:0] slot_lane;
  logic [1:0] slot_pair;

  assign slot_lane = {slot_bank[1][0], slot_bank[0][0]};
  assign slot_pair = {slot_bank[1][1], slot_bank[0][1]};

  // Each entry is {track index, track word bits 55:0}; the zcode is looked
  // up as the word leaves, since the tables are fixed while lists are taken.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [QUEUE_DEPTH-1:0][59:0] entry_q;
    logic [2:0]                   head_q;
    logic [3:0]                   count_q;
    logic                         pair_q;
    logic                         flush;
    logic [1:0]                   push;
    logic [3:0]                   kept;
    logic [59:0]                  first_in;
    logic [59:0]                  second_in;
    logic                         first_valid;
    logic                         second_valid;
    logic [2:0]                   first_slot;
    logic [2:0]                   second_slot;
    logic [59:0]                  leaving;
    logic                         leaving_valid;

    always_comb begin
      flush = 1'b0;
      for (int s = 0; s < 2; s++) begin
        if ((list_abort_head[s] || list_abort_tail[s]) && (slot_lane[s] == 1'(l))) begin
          flush = 1'b1;
        end
        push[s] = track_live[s] && (slot_lane[s] == 1'(l));
      end
      kept = flush ? 4'd0 : count_q;

      // This cycle's tracks in port order, placed behind the kept words
      first_valid  = push[0] || push[1];
      second_valid = push[0] && push[1];
      first_in     = push[0] ? {track_index[0], track_data[0]} : {track_index[1], track_data[1]};
      second_in    = {track_index[1], track_data[1]};
      first_slot   = head_q + kept[2:0];
      second_slot  = head_q + kept[2:0] + 3'd1;

      // The oldest word leaves; with nothing kept the first track passes straight through
      leaving_valid = (kept != 4'd0) || first_valid;
      leaving       = (kept != 4'd0) ? entry_q[head_q] : first_in;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q         <= 3'd0;
        count_q        <= 4'd0;
        write_valid[l] <= 1'b0;
      end else begin
        if (leaving_valid) begin
          head_q <= head_q + 3'd1;
        end
        count_q        <= kept + {3'd0, first_valid} + {3'd0, second_valid} - {3'd0, leaving_valid};
        write_valid[l] <= leaving_valid;
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (first_valid && (kept != 4'd0) && (first_slot == 3'(e))) begin
          entry_q[e] <= first_in;
        end
        if (second_valid && (second_slot == 3'(e))) begin
          entry_q[e] <= second_in;
        end
      end
      if (push != 2'b00) begin
        pair_q <= push[0] ? slot_pair[0] : slot_pair[1];
      end
      write_pair[l]  <= (push != 2'b00) ? (push[0] ? slot_pair[0] : slot_pair[1]) : pair_q;
      write_track[l] <= leaving[59:56];
      write_data[l]  <= {4'd0, zcode[table_index_of(leaving[18:0])], leaving[55:0]};
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        queue_room : assert ((kept + {3'd0, first_valid} + {3'd0, second_valid} - {3'd0, leaving_valid}) <= 4'(QUEUE_DEPTH));
      end
    end
  end

endmodule
