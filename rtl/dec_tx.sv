// ---------------------------------------------------------------------------
// dec_tx.sv : decision stream records and readback queue
// ---------------------------------------------------------------------------

module dec_tx (
  input  logic                clk,
  input  logic                rst_n,

  // Record contents from the tree evaluator
  input  logic                handoff_valid,
  input  logic [7:0][14:0]    handoff_feature,
  input  logic [3:0]          handoff_tag,
  input  logic [2:0]          handoff_flags,
  input  logic                score_valid,
  input  logic [16:0]         score,

  // Header flags: {refused, packet_drop, read_drop, frame_drop, seed_drop, discard}
  input  logic [5:0]          flags,

  // Readback and status words, in port order
  input  logic [3:0]          push_valid,
  input  logic [3:0][31:0]    push_word,
  input  logic [3:0]          push_tree,
  input  logic [3:0][10:0]    push_tree_address,

  // Tree-row reads
  output logic                read_request,
  output logic [10:0]         read_address,
  input  logic [15:0]         read_data,

  // Events for the counters
  output logic [1:0]          read_drops,
  output logic                record_done,

  // Decision stream
  output logic                dec_valid,
  output logic [31:0]         dec_data
);

  localparam int QUEUE_DEPTH = 4;

  // ===========================================================================
  // Record
  // ===========================================================================

  // The features are held from the handoff until the last body word; the
  // next jet's handoff comes 24 cycles later, after that word has left.
  logic [7:0][14:0] feature_q;
  logic [3:0]       tag_q;
  logic [2:0]       jet_flags_q;
  logic [2:0]       body_left_q;
  logic [1:0]       body_next_q;
  logic             record_word;
  logic [31:0]      header_word;
  logic [31:0]      body_word;

  always_ff @(posedge clk) begin
    if (handoff_valid) begin
      feature_q   <= handoff_feature;
      tag_q       <= handoff_tag;
      jet_flags_q <= handoff_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_left_q <= 3'd0;
      body_next_q <= 2'd0;
    end else if (score_valid) begin
      body_left_q <= 3'd4;
      body_next_q <= 2'd0;
    end else if (body_left_q != 3'd0) begin
      body_left_q <= body_left_q - 3'd1;
      body_next_q <= body_next_q + 2'd1;
    end
  end

  assign record_word = score_valid || (body_left_q != 3'd0);

  // jet_flags_q is {no_vertex, few_tracks, seed_missing}
  assign header_word = {2'd0, tag_q, score, flags[5:1], jet_flags_q[2:1], flags[0], jet_flags_q[0]};
  assign body_word   = {2'd1, feature_q[{body_next_q, 1'b1}], feature_q[{body_next_q, 1'b0}]};

  // Idle rises three cycles after the last body word, where the control
  // registers handle events of that port cycle.
  logic [2:0] done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 3'd0;
    end else begin
      done_q <= {done_q[1:0], body_left_q == 3'd1};
    end
  end

  assign record_done = done_q[2];

  // ===========================================================================
  // Readback queue
  // ===========================================================================

  // Pushes arrive one cycle after the port's queueing cycle t+3, so the
  // registered count is exactly the number waiting at t+3 after that cycle's
  // send. A word becomes sendable four cycles after it is pushed here (t+8).
  logic [QUEUE_DEPTH-1:0][31:0] word_q;
  logic [QUEUE_DEPTH-1:0]       pending_q;
  logic [QUEUE_DEPTH-1:0][10:0] address_q;
  logic [QUEUE_DEPTH-1:0][1:0]  wait_q;
  logic [1:0]                   head_q;
  logic [2:0]                   count_q;
  logic                         send;
  logic [3:0]                   accept;
  logic [2:0]                   accepted;
  logic [1:0]                   dropped;

  assign send = (count_q != 3'd0) && (wait_q[head_q] == 2'd0) && !record_word;

  always_comb begin
    accepted = 3'd0;
    dropped  = 2'd0;
    for (int k = 0; k < 4; k++) begin
      accept[k] = push_valid[k] && ((count_q + accepted) < 3'(QUEUE_DEPTH));
      if (accept[k]) begin
        accepted = accepted + 3'd1;
      end else if (push_valid[k]) begin
        dropped = dropped + 2'd1;
      end
    end
  end

  // Tree-row reads leave in queue order, one per cycle
  logic       issue;
  logic [1:0] issue_slot;

  always_comb begin
    issue      = 1'b0;
    issue_slot = head_q;
    for (int i = QUEUE_DEPTH-1; i >= 0; i--) begin
      if (pending_q[2'(head_q + 2'(i))] && (3'(i) < count_q)) begin
        issue      = 1'b1;
        issue_slot = 2'(head_q + 2'(i));
      end
    end
  end

  // Drops are reported where the control registers handle port cycle t+3
  logic [1:0] dropped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_q <= 2'd0;
    end else begin
      dropped_q <= dropped;
    end
  end

  // Row data returns two cycles after the request register
  logic       fill_q;
  logic [1:0] fill_slot_q;
  logic [1:0] request_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q       <= 2'd0;
      count_q      <= 3'd0;
      pending_q    <= '0;
      read_request <= 1'b0;
      fill_q       <= 1'b0;
      read_drops   <= 2'd0;
    end else begin
      logic [2:0] position;
      head_q  <= head_q + 2'(send);
      count_q <= count_q - 3'(send) + accepted;

      if (issue) begin
        pending_q[issue_slot] <= 1'b0;
      end
      position = count_q;
      for (int k = 0; k < 4; k++) begin
        if (accept[k]) begin
          pending_q[2'(head_q + position[1:0])] <= push_tree[k];
          position = position + 3'd1;
        end
      end

      read_request <= issue;
      fill_q       <= read_request;
      read_drops   <= dropped_q;
    end
  end

  logic [15:0] fill_high;

  assign fill_high = 16'(word_q[fill_slot_q] >> 16);

  always_ff @(posedge clk) begin
    logic [2:0] position;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (wait_q[i] != 2'd0) begin
        wait_q[i] <= wait_q[i] - 2'd1;
      end
    end
    position = count_q;
    for (int k = 0; k < 4; k++) begin
      if (accept[k]) begin
        word_q[2'(head_q + position[1:0])]    <= push_word[k];
        address_q[2'(head_q + position[1:0])] <= push_tree_address[k];
        wait_q[2'(head_q + position[1:0])]    <= 2'd3;
        position = position + 3'd1;
      end
    end
    if (fill_q) begin
      word_q[fill_slot_q] <= {fill_high, read_data};
    end
    read_address   <= address_q[issue_slot];
    request_slot_q <= issue_slot;
    fill_slot_q    <= request_slot_q;
  end

  // ===========================================================================
  // Output registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= record_word || send;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      dec_data <= header_word;
    end else if (body_left_q != 3'd0) begin
      dec_data <= body_word;
    end else if (send) begin
      dec_data <= word_q[head_q];
    end
  end

  // ===========================================================================
  // Schedule assertions
  // ===========================================================================

  // A tree-row read always returns before its word is due on the port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      row_data_ready : assert (!(send && (pending_q[head_q] || (read_request && (request_slot_q == head_q))
                                          || (fill_q && (fill_slot_q == head_q)))));
      record_spacing : assert (!(score_valid && (body_left_q != 3'd0)));
    end
  end

endmodule
