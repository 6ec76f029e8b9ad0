// ---------------------------------------------------------------------------
// trk_rx.sv : track stream framing, list acceptance, packet decode
// ---------------------------------------------------------------------------

module trk_rx (
  input  logic             clk,
  input  logic             rst_n,

  // Track streams
  input  logic             trk0_valid,
  input  logic [63:0]      trk0_data,
  input  logic             trk1_valid,
  input  logic [63:0]      trk1_data,

  // Counter and flag events, one entry per stream slot
  output logic [1:0]       frame_drop,
  output logic [1:0][1:0]  packet_discards,
  output logic [1:0]       list_taken,

  // Discarded lists: {tag, too_many, too_close, broken, tracks}, two per slot
  output logic [3:0]       status_valid,
  output logic [3:0][11:0] status_info,

  // Completed packets that passed framing
  output logic [1:0]       action_valid,
  output logic [1:0]       action_write,
  output logic [1:0][1:0]  action_space,
  output logic [1:0][11:0] action_address,
  output logic [1:0][14:0] action_data,

  // Tree-row payload for the staging register
  output logic             payload_valid,
  output logic [3:0]       payload_index,
  output logic [55:0]      payload_data,

  // Track words of taken lists and list boundaries; slot_bank is the
  // accepted-list count modulo 4 of the list in that slot
  output logic [1:0]       track_valid,
  output logic [1:0][3:0]  track_index,
  output logic [1:0][55:0] track_data,
  output logic [1:0]       list_abort_head,
  output logic [1:0]       list_abort_tail,
  output logic [1:0]       list_accept,
  output logic [1:0][1:0]  slot_bank,
  output logic [3:0]       list_tag
);

  // ===========================================================================
  // Input stages
  // ===========================================================================

  // Two unreset stages, so the word at the first edge with rst_n high meets
  // framing state that has just left reset.
  logic [1:0]       in_valid_0;
  logic [1:0][63:0] in_data_0;
  logic [1:0]       in_valid_1;
  logic [1:0][63:0] in_data_1;

  always_ff @(posedge clk) begin
    in_valid_0[0] <= trk0_valid;
    in_data_0[0]  <= trk0_data;
    in_valid_0[1] <= trk1_valid;
    in_data_0[1]  <= trk1_data;
    in_valid_1    <= in_valid_0;
    in_data_1     <= in_data_0;
  end

  // ===========================================================================
  // Framing state and per-word step
  // ===========================================================================

  typedef struct packed {
    logic        list_open;
    logic        list_live;
    logic [3:0]  list_tag;
    logic [4:0]  list_tracks;
    logic        packet_open;
    logic        packet_stream;
    logic        packet_write;
    logic [1:0]  packet_space;
    logic [11:0] packet_address;
    logic [14:0] packet_data;
    logic [3:0]  packet_payloads;
    logic [4:0]  gap;
    logic [1:0]  accepted;
    logic        run;
  } frame_state_t;

  typedef struct packed {
    logic        frame_drop;
    logic [1:0]  packet_discards;
    logic        list_taken;
    logic [1:0]  status_valid;
    logic [1:0][11:0] status_info;
    logic        action_valid;
    logic        action_write;
    logic [1:0]  action_space;
    logic [11:0] action_address;
    logic [14:0] action_data;
    logic        payload_valid;
    logic [3:0]  payload_index;
    logic        track_valid;
    logic [3:0]  track_index;
    logic        abort_head;
    logic        abort_tail;
    logic        accept;
    logic [3:0]  accept_tag;
  } slot_event_t;

  // Cycles since the last accepted list ended, held at 24
  localparam logic [4:0] GAP_FAR = 5'd24;

  // List discard: queue a status word and stop taking the list's tracks
  function automatic slot_event_t discard_list(
    input slot_event_t  events,
    input logic [3:0]   tag,
    input logic [4:0]   tracks,
    input logic [2:0]   reason,
    input logic         at_tail
  );
    slot_event_t updated;
    updated = events;
    if (events.status_valid[0]) begin
      updated.status_valid[1] = 1'b1;
      updated.status_info[1]  = {tag, reason, tracks};
    end else begin
      updated.status_valid[0] = 1'b1;
      updated.status_info[0]  = {tag, reason, tracks};
    end
    if (at_tail) begin
      updated.abort_tail = 1'b1;
    end else begin
      updated.abort_head = 1'b1;
    end
    return updated;
  endfunction

  typedef struct packed {
    frame_state_t state;
    slot_event_t  events;
  } step_result_t;

  function automatic step_result_t frame_step(
    input frame_state_t current,
    input logic         valid,
    input logic         stream,
    input logic [63:44] word,
    input logic [14:0]  word_data
  );
    frame_state_t next;
    slot_event_t  events;
    logic       kind;
    logic       first;
    logic       last;
    logic       present;
    logic       list_word;
    logic       packet_word;
    logic       tree_write;
    logic       bad_length;

    kind    = word[63];
    first   = word[62];
    last    = word[61];
    present = word[56];

    next        = current;
    events      = '0;
    list_word   = 1'b0;
    packet_word = 1'b0;

    if (valid) begin
      if (first) begin
        // Close the open frame as broken
        if (current.list_open && current.list_live) begin
          events = discard_list(events, next.list_tag, next.list_tracks, 3'b001, 1'b0);
        end
        if (current.packet_open) begin
          events.packet_discards = 2'd1;
        end
        next.list_open   = 1'b0;
        next.list_live   = 1'b0;
        next.packet_open = 1'b0;

        // Open a list or a packet
        if (!kind) begin
          next.list_open   = 1'b1;
          next.list_live   = current.run;
          next.list_tag    = word[60:57];
          next.list_tracks = 5'd0;
          events.list_taken = current.run;
          list_word        = 1'b1;
        end else begin
          next.packet_open     = 1'b1;
          next.packet_stream   = stream;
          next.packet_write    = word[60];
          next.packet_space    = word[59:58];
          next.packet_address  = word[55:44];
          next.packet_data     = word_data;
          next.packet_payloads = 4'd0;
          packet_word          = 1'b1;
        end
      end else if (!current.list_open && !current.packet_open) begin
        events.frame_drop = 1'b1;
      end else if (current.packet_open && (stream != current.packet_stream)) begin
        events.frame_drop = 1'b1;
      end else if (current.packet_open && !kind) begin
        // Track word inside a packet: the packet is broken, the word dropped uncounted
        events.packet_discards = 2'd1;
        next.packet_open       = 1'b0;
      end else if (current.list_open && kind) begin
        // Configuration word inside a list: the list is broken, the word dropped uncounted
        if (current.list_live) begin
          events = discard_list(events, next.list_tag, next.list_tracks, 3'b001, 1'b0);
        end
        next.list_open = 1'b0;
        next.list_live = 1'b0;
      end else if (current.packet_open) begin
        tree_write = current.packet_write && (current.packet_space == 2'd2);
        if (tree_write && (current.packet_payloads < 4'd10)) begin
          events.payload_valid = 1'b1;
          events.payload_index = current.packet_payloads;
        end
        if (current.packet_payloads != 4'd15) begin
          next.packet_payloads = current.packet_payloads + 4'd1;
        end
        packet_word = 1'b1;
      end else begin
        list_word = 1'b1;
      end

      // Track of a list
      if (list_word && present && next.list_live) begin
        if (next.list_tracks == 5'd16) begin
          events = discard_list(events, next.list_tag, next.list_tracks, 3'b100, 1'b1);
          next.list_live = 1'b0;
        end else begin
          events.track_valid = 1'b1;
          events.track_index = next.list_tracks[3:0];
          next.list_tracks   = next.list_tracks + 5'd1;
        end
      end

      // List end: accept, or discard when too close to the previous accepted list
      if (list_word && last) begin
        if (next.list_live) begin
          if (current.gap < GAP_FAR) begin
            events = discard_list(events, next.list_tag, next.list_tracks, 3'b010, 1'b1);
          end else begin
            events.accept        = 1'b1;
            events.accept_tag    = next.list_tag;
            next.accepted        = current.accepted + 2'd1;
            next.gap             = 5'd0;
          end
        end
        next.list_open = 1'b0;
        next.list_live = 1'b0;
      end

      // Packet end: act, or discard on a wrong payload count
      if (packet_word && last) begin
        tree_write = next.packet_write && (next.packet_space == 2'd2);
        bad_length = tree_write ? (next.packet_payloads != 4'd10) : (next.packet_payloads != 4'd0);
        if (bad_length) begin
          events.packet_discards = events.packet_discards + 2'd1;
        end else begin
          events.action_valid   = 1'b1;
          events.action_write   = next.packet_write;
          events.action_space   = next.packet_space;
          events.action_address = next.packet_address;
          events.action_data    = next.packet_data;
          if (next.packet_write && (next.packet_space == 2'd0) && (next.packet_address == 12'h000)) begin
            next.run = next.packet_data[0];
          end
        end
        next.packet_open = 1'b0;
      end
    end
    return {next, events};
  endfunction

  // ===========================================================================
  // Two words per cycle, trk0 first
  // ===========================================================================

  frame_state_t state_q;
  frame_state_t state_mid;
  frame_state_t state_end;
  frame_state_t state_next;
  slot_event_t  events_0;
  slot_event_t  events_1;
  step_result_t step_0;
  step_result_t step_1;

  always_comb begin
    step_0    = frame_step(state_q, in_valid_1[0], 1'b0, in_data_1[0][63:44], in_data_1[0][14:0]);
    state_mid = step_0.state;
    events_0  = step_0.events;
    step_1    = frame_step(state_mid, in_valid_1[1], 1'b1, in_data_1[1][63:44], in_data_1[1][14:0]);
    state_end = step_1.state;
    events_1  = step_1.events;

    state_next = state_end;
    if (state_end.gap != GAP_FAR) begin
      state_next.gap = state_end.gap + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q.list_open   <= 1'b0;
      state_q.list_live   <= 1'b0;
      state_q.packet_open <= 1'b0;
      state_q.gap         <= GAP_FAR;
      state_q.accepted    <= 2'd0;
      state_q.run         <= 1'b0;
    end else begin
      state_q.list_open   <= state_next.list_open;
      state_q.list_live   <= state_next.list_live;
      state_q.packet_open <= state_next.packet_open;
      state_q.gap         <= state_next.gap;
      state_q.accepted    <= state_next.accepted;
      state_q.run         <= state_next.run;
    end
  end

  // Frame contents, meaningful only while a frame is open
  always_ff @(posedge clk) begin
    state_q.list_tag        <= state_next.list_tag;
    state_q.list_tracks     <= state_next.list_tracks;
    state_q.packet_stream   <= state_next.packet_stream;
    state_q.packet_write    <= state_next.packet_write;
    state_q.packet_space    <= state_next.packet_space;
    state_q.packet_address  <= state_next.packet_address;
    state_q.packet_data     <= state_next.packet_data;
    state_q.packet_payloads <= state_next.packet_payloads;
  end

  // ===========================================================================
  // Event registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_drop      <= '0;
      packet_discards <= '0;
      list_taken      <= '0;
      status_valid    <= '0;
      action_valid    <= '0;
      payload_valid   <= 1'b0;
      track_valid     <= '0;
      list_abort_head <= '0;
      list_abort_tail <= '0;
      list_accept     <= '0;
    end else begin
      frame_drop      <= {events_1.frame_drop, events_0.frame_drop};
      packet_discards <= {events_1.packet_discards, events_0.packet_discards};
      list_taken      <= {events_1.list_taken, events_0.list_taken};
      status_valid    <= {events_1.status_valid, events_0.status_valid};
      action_valid    <= {events_1.action_valid, events_0.action_valid};
      payload_valid   <= events_0.payload_valid | events_1.payload_valid;
      track_valid     <= {events_1.track_valid, events_0.track_valid};
      list_abort_head <= {events_1.abort_head, events_0.abort_head};
      list_abort_tail <= {events_1.abort_tail, events_0.abort_tail};
      list_accept     <= {events_1.accept, events_0.accept};
    end
  end

  always_ff @(posedge clk) begin
    status_info    <= {events_1.status_info, events_0.status_info};
    action_write   <= {events_1.action_write, events_0.action_write};
    action_space   <= {events_1.action_space, events_0.action_space};
    action_address <= {events_1.action_address, events_0.action_address};
    action_data    <= {events_1.action_data, events_0.action_data};
    track_index    <= {events_1.track_index, events_0.track_index};
    track_data     <= {in_data_1[1][55:0], in_data_1[0][55:0]};
    slot_bank      <= {state_mid.accepted, state_q.accepted};
    if (events_1.payload_valid) begin
      payload_index <= events_1.payload_index;
      payload_data  <= in_data_1[1][55:0];
    end else begin
      payload_index <= events_0.payload_index;
      payload_data  <= in_data_1[0][55:0];
    end
    list_tag <= events_1.accept ? events_1.accept_tag : events_0.accept_tag;
  end

endmodule
