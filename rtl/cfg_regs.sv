// ---------------------------------------------------------------------------
// cfg_regs.sv : control space, track tables, tree-row staging
// ---------------------------------------------------------------------------

module cfg_regs (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Framing events from the receiver, one entry per stream slot
  input  logic [1:0]          frame_drop,
  input  logic [1:0][1:0]     packet_discards,
  input  logic [1:0]          list_taken,
  input  logic [3:0]          status_valid,
  input  logic [3:0][11:0]    status_info,
  input  logic [1:0]          action_valid,
  input  logic [1:0]          action_write,
  input  logic [1:0][1:0]     action_space,
  input  logic [1:0][11:0]    action_address,
  input  logic [1:0][14:0]    action_data,
  input  logic                payload_valid,
  input  logic [3:0]          payload_index,
  input  logic [55:0]         payload_data,

  // Events from inside the slice
  input  logic [1:0]          seed_drops,
  input  logic                seed_missing,
  input  logic [1:0]          read_drops,
  input  logic                record_done,
  input  logic                header_next,

  // Cuts and tables
  output logic [14:0]         cut_chi2,
  output logic [7:0]          cut_dmin,
  output logic [11:0]         cut_rmin,
  output logic [9:0]          cut_disp,
  output logic [7:0]          sigma_l,
  output logic [15:0][7:0]    invsig,
  output logic [15:0][3:0]    zcode,

  // Header flags: {refused, packet_drop, read_drop, frame_drop, seed_drop, discard}
  output logic [5:0]          flags,

  // Readback and status words for the output queue, in port order
  output logic [3:0]          push_valid,
  output logic [3:0][31:0]    push_word,
  output logic [3:0]          push_tree,
  output logic [3:0][10:0]    push_tree_address,

  // Tree-row writes
  output logic                table_write,
  output logic [5:0]          table_row,
  output logic [511:0]        table_data
);

  // ===========================================================================
  // Control state
  // ===========================================================================

  localparam int FRAME_DROPS     = 0;
  localparam int LIST_DISCARDS   = 1;
  localparam int PACKET_DISCARDS = 2;
  localparam int CFG_REFUSED     = 3;
  localparam int READ_DROPS      = 4;
  localparam int SEED_DROPS      = 5;
  localparam int SEEDS_MISSING   = 6;

  localparam int FLAG_DISCARD     = 0;
  localparam int FLAG_SEED_DROP   = 1;
  localparam int FLAG_FRAME_DROP  = 2;
  localparam int FLAG_READ_DROP   = 3;
  localparam int FLAG_PACKET_DROP = 4;
  localparam int FLAG_REFUSED     = 5;

  typedef struct packed {
    logic             run;
    logic [3:0]       in_flight;
    logic [6:0][15:0] counters;
    logic [14:0]      cut_chi2;
    logic [7:0]       cut_dmin;
    logic [11:0]      cut_rmin;
    logic [9:0]       cut_disp;
    logic [7:0]       sigma_l;
    logic [5:0]       flags;
  } control_state_t;

  typedef struct packed {
    logic        valid;
    logic [31:0] word;
    logic        tree;
    logic [10:0] tree_address;
  } queue_entry_t;

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  control_state_t state_q;
  logic [15:0][7:0] invsig_q;
  logic [15:0][3:0] zcode_q;

  // ===========================================================================
  // One stream slot: framing events, then the packet action
  // ===========================================================================

  typedef struct packed {
    control_state_t   state;
    logic [15:0][7:0] invsig;
    logic [15:0][3:0] zcode;
    queue_entry_t     entry_first;
    queue_entry_t     entry_second;
    logic             tree_write;
    logic [5:0]       tree_row;
  } slot_result_t;

  function automatic slot_result_t apply_slot(
    input control_state_t   current,
    input logic [15:0][7:0] invsig_current,
    input logic [15:0][3:0] zcode_current,
    input logic             drop,
    input logic [1:0]       packets_dropped,
    input logic             taken,
    input logic [1:0]       discard_valid,
    input logic [1:0][11:0] discard_info,
    input logic             act,
    input logic             write,
    input logic [1:0]       space,
    input logic [11:0]      address,
    input logic [14:0]      data
  );
    control_state_t   next;
    logic [15:0][7:0] invsig_next;
    logic [15:0][3:0] zcode_next;
    queue_entry_t     entry_first;
    queue_entry_t     entry_second;
    logic             tree_write;
    logic [5:0]       tree_row;
    logic [15:0]  discards_first;
    logic [15:0]  discards_second;
    logic         control_address;
    logic [7:0]   register;
    logic         cut_register;
    logic         guarded;
    logic         allowed;
    queue_entry_t status_first;
    queue_entry_t status_second;
    queue_entry_t readback;

    next           = current;
    invsig_next    = invsig_current;
    zcode_next     = zcode_current;
    status_first   = '0;
    status_second  = '0;
    readback       = '0;
    tree_write     = 1'b0;
    tree_row       = address[5:0];

    // Framing counters
    next.counters[FRAME_DROPS]     = saturating_add(current.counters[FRAME_DROPS], {1'b0, drop});
    next.counters[PACKET_DISCARDS] = saturating_add(current.counters[PACKET_DISCARDS], packets_dropped);
    if (drop) begin
      next.flags[FLAG_FRAME_DROP] = 1'b1;
    end
    if (packets_dropped != 2'd0) begin
      next.flags[FLAG_PACKET_DROP] = 1'b1;
    end

    // List discards, each reporting the count after itself
    discards_first  = saturating_add(current.counters[LIST_DISCARDS], 2'd1);
    discards_second = saturating_add(discards_first, 2'd1);
    if (discard_valid[0]) begin
      status_first.valid = 1'b1;
      status_first.word  = {2'd3, discard_info[0][11:5], 2'b00, discard_info[0][4:0], discards_first};
      next.counters[LIST_DISCARDS] = discards_first;
      next.flags[FLAG_DISCARD]     = 1'b1;
    end
    if (discard_valid[1]) begin
      status_second.valid = 1'b1;
      status_second.word  = {2'd3, discard_info[1][11:5], 2'b00, discard_info[1][4:0], discards_second};
      next.counters[LIST_DISCARDS] = discards_second;
    end

    // Lists in flight
    next.in_flight = current.in_flight + {3'd0, taken} - {3'd0, discard_valid[0]} - {3'd0, discard_valid[1]};

    // Access rules
    control_address = (address[11:8] == 4'h0);
    register        = address[7:0];
    cut_register    = control_address && (register >= 8'h10) && (register <= 8'h15);
    guarded         = (space == 2'd1) || (space == 2'd2) || ((space == 2'd0) && cut_register);
    allowed         = !next.run && (next.in_flight == 4'd0);

    if (act && guarded && !allowed) begin
      next.counters[CFG_REFUSED] = saturating_add(next.counters[CFG_REFUSED], 2'd1);
      next.flags[FLAG_REFUSED]   = 1'b1;
    end else if (act && write) begin
      case (space)
        2'd0: begin
          if (control_address) begin
            case (register)
              8'h00: next.run = data[0];
              8'h02: next.counters[FRAME_DROPS]     = 16'h0000;
              8'h03: next.counters[LIST_DISCARDS]   = 16'h0000;
              8'h04: next.counters[PACKET_DISCARDS] = 16'h0000;
              8'h05: next.counters[CFG_REFUSED]     = 16'h0000;
              8'h06: next.counters[READ_DROPS]      = 16'h0000;
              8'h07: next.counters[SEED_DROPS]      = 16'h0000;
              8'h08: next.counters[SEEDS_MISSING]   = 16'h0000;
              8'h10: next.cut_chi2 = data[14:0];
              8'h11: next.cut_dmin = data[7:0];
              8'h12: next.cut_rmin = data[11:0];
              8'h13: next.cut_disp = data[9:0];
              8'h14: next.sigma_l  = data[7:0];
              default: ;
            endcase
          end
        end
        2'd1: begin
          if (address[11:5] == 7'd0) begin
            if (address[4]) begin
              zcode_next[address[3:0]] = data[3:0];
            end else begin
              invsig_next[address[3:0]] = data[7:0];
            end
          end
        end
        2'd2: begin
          tree_write = (address[11:6] == 6'd0);
        end
        default: ;
      endcase
    end else if (act) begin
      readback.valid = 1'b1;
      readback.word  = {2'd2, space, address, 16'h0000};
      case (space)
        2'd0: begin
          if (control_address) begin
            case (register)
              8'h00: readback.word[15:0] = {15'd0, next.run};
              8'h01: readback.word[15:0] = {14'd0, next.run, next.in_flight == 4'd0};
              8'h02: readback.word[15:0] = next.counters[FRAME_DROPS];
              8'h03: readback.word[15:0] = next.counters[LIST_DISCARDS];
              8'h04: readback.word[15:0] = next.counters[PACKET_DISCARDS];
              8'h05: readback.word[15:0] = next.counters[CFG_REFUSED];
              8'h06: readback.word[15:0] = next.counters[READ_DROPS];
              8'h07: readback.word[15:0] = next.counters[SEED_DROPS];
              8'h08: readback.word[15:0] = next.counters[SEEDS_MISSING];
              8'h10: readback.word[15:0] = {1'b0, next.cut_chi2};
              8'h11: readback.word[15:0] = {8'd0, next.cut_dmin};
              8'h12: readback.word[15:0] = {4'd0, next.cut_rmin};
              8'h13: readback.word[15:0] = {6'd0, next.cut_disp};
              8'h14: readback.word[15:0] = {8'd0, next.sigma_l};
              default: ;
            endcase
          end
        end
        2'd1: begin
          if (address[11:5] == 7'd0) begin
            if (address[4]) begin
              readback.word[15:0] = {12'd0, zcode_current[address[3:0]]};
            end else begin
              readback.word[15:0] = {8'd0, invsig_current[address[3:0]]};
            end
          end
        end
        2'd2: begin
          // Row data comes from the tree macros after the word is queued
          readback.tree         = !address[11];
          readback.tree_address = address[10:0];
        end
        default: ;
      endcase
    end

    // Queue order: discards of this word, then its read
    entry_first  = status_first.valid ? status_first : readback;
    entry_second = status_first.valid ? (status_second.valid ? status_second : readback) : '0;
    return {next, invsig_next, zcode_next, entry_first, entry_second, tree_write, tree_row};
  endfunction

  // ===========================================================================
  // Both slots, then the events from inside the slice
  // ===========================================================================

  control_state_t   state_base;
  control_state_t   state_end;
  control_state_t   state_next;
  slot_result_t     slot_0;
  slot_result_t     slot_1;
  logic [15:0][7:0] invsig_next;
  logic [15:0][3:0] zcode_next;
  queue_entry_t [3:0] entries;
  logic [1:0]       tree_write_slot;
  logic [1:0][5:0]  tree_row_slot;

  always_comb begin
    // A header leaving at port cycle h takes the flags at this edge. Events
    // reach this unit three cycles after their port cycle, so the header
    // reports events up to h-4, and the flags restart from this cycle's events.
    state_base = state_q;
    if (header_next) begin
      state_base.flags = 6'd0;
    end

    slot_0 = apply_slot(state_base, invsig_q, zcode_q,
                        frame_drop[0], packet_discards[0], list_taken[0], status_valid[1:0],
                        {status_info[1], status_info[0]}, action_valid[0], action_write[0],
                        action_space[0], action_address[0], action_data[0]);
    slot_1 = apply_slot(slot_0.state, slot_0.invsig, slot_0.zcode,
                        frame_drop[1], packet_discards[1], list_taken[1], status_valid[3:2],
                        {status_info[3], status_info[2]}, action_valid[1], action_write[1],
                        action_space[1], action_address[1], action_data[1]);
    state_end          = slot_1.state;
    invsig_next        = slot_1.invsig;
    zcode_next         = slot_1.zcode;
    entries[0]         = slot_0.entry_first;
    entries[1]         = slot_0.entry_second;
    entries[2]         = slot_1.entry_first;
    entries[3]         = slot_1.entry_second;
    tree_write_slot[0] = slot_0.tree_write;
    tree_write_slot[1] = slot_1.tree_write;
    tree_row_slot[0]   = slot_0.tree_row;
    tree_row_slot[1]   = slot_1.tree_row;

    state_next = state_end;
    state_next.counters[READ_DROPS]    = saturating_add(state_end.counters[READ_DROPS], read_drops);
    state_next.counters[SEED_DROPS]    = saturating_add(state_end.counters[SEED_DROPS], seed_drops);
    state_next.counters[SEEDS_MISSING] = saturating_add(state_end.counters[SEEDS_MISSING], {1'b0, seed_missing});
    state_next.in_flight               = state_end.in_flight - {3'd0, record_done};
    if (read_drops != 2'd0) begin
      state_next.flags[FLAG_READ_DROP] = 1'b1;
    end
    if (seed_drops != 2'd0) begin
      state_next.flags[FLAG_SEED_DROP] = 1'b1;
    end
  end

  // ===========================================================================
  // Control registers, on the gated clock
  // ===========================================================================

  logic control_clk;
  logic control_enable;

  assign control_enable = !rst_n || (frame_drop != 2'd0) || (packet_discards != '0) ||
                          (list_taken != 2'd0) || (status_valid != 4'd0) || (action_valid != 2'd0) ||
                          (seed_drops != 2'd0) || seed_missing || (read_drops != 2'd0) ||
                          record_done || header_next;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      state_q.run       <= 1'b0;
      state_q.in_flight <= 4'd0;
      state_q.counters  <= '0;
      state_q.cut_chi2  <= 15'h0400;
      state_q.cut_dmin  <= 8'h10;
      state_q.cut_rmin  <= 12'h019;
      state_q.cut_disp  <= 10'h040;
      state_q.sigma_l   <= 8'h40;
      state_q.flags     <= 6'd0;
    end else begin
      state_q <= state_next;
    end
  end

  // Track tables are memory: no reset
  always_ff @(posedge control_clk) begin
    invsig_q <= invsig_next;
    zcode_q  <= zcode_next;
  end

  assign cut_chi2 = state_q.cut_chi2;
  assign cut_dmin = state_q.cut_dmin;
  assign cut_rmin = state_q.cut_rmin;
  assign cut_disp = state_q.cut_disp;
  assign sigma_l  = state_q.sigma_l;
  assign invsig   = invsig_q;
  assign zcode    = zcode_q;
  assign flags    = state_q.flags;

  // ===========================================================================
  // Tree-row staging register, on its own gated clock
  // ===========================================================================

  logic         staging_clk;
  logic [511:0] staging_q;

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (!rst_n || payload_valid),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  // Payload word 9 holds only row bits 511:504
  always_ff @(posedge staging_clk) begin
    for (int p = 0; p < 9; p++) begin
      if (payload_valid && (payload_index == 4'(p))) begin
        staging_q[56*p +: 56] <= payload_data;
      end
    end
    if (payload_valid && (payload_index == 4'd9)) begin
      staging_q[511:504] <= payload_data[7:0];
    end
  end

  assign table_data = staging_q;

  // ===========================================================================
  // Queue pushes and table writes
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 4'd0;
    end else begin
      push_valid <= {entries[3].valid, entries[2].valid, entries[1].valid, entries[0].valid};
    end
  end

  // A tree-row write is a memory write, like the track-table writes above:
  // no reset, so a write whose last word was taken before a reset started
  // reaches the macros whatever the reset's arrival. The event registers of
  // the receiver, which are reset, keep new writes out during a reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      push_word[i]         <= entries[i].word;
      push_tree[i]         <= entries[i].tree;
      push_tree_address[i] <= entries[i].tree_address;
    end
    table_write <= tree_write_slot[0] || tree_write_slot[1];
    table_row   <= tree_write_slot[1] ? tree_row_slot[1] : tree_row_slot[0];
  end

endmodule
