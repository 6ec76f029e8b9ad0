// ---------------------------------------------------------------------------
// smoke_tb.sv : one-jet smoke test of btag_slice
// ---------------------------------------------------------------------------

module smoke_tb;

  timeunit      1ns;
  timeprecision 1ps;

  localparam int RECORD_DELAY = 130;
  localparam int SEND_DELAY   = 8;
  localparam int TRACKS       = 16;
  localparam int TREES        = 24;
  localparam int JET_TAG      = 5;
  localparam int MAX_CYCLES   = 2000;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n;
  logic        trk0_valid;
  logic [63:0] trk0_data;
  logic        trk1_valid;
  logic [63:0] trk1_data;
  logic        jet_valid;
  logic [31:0] jet_data;
  logic        dec_valid;
  logic [31:0] dec_data;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  btag_slice dut (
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

  always #0.5198 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Cycle count and output capture
  // ---------------------------------------------------------------------------

  // Inputs set after edge c-1 are sampled at edge c (port cycle c); the
  // output seen after edge c is the word of cycle c.
  int          cycle = 0;
  int          port_cycle = 0;
  int          errors = 0;
  logic        out_valid [MAX_CYCLES];
  logic [31:0] out_data  [MAX_CYCLES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (cycle < MAX_CYCLES) begin
      out_valid[cycle] = dec_valid;
      out_data[cycle]  = dec_data;
    end
  end

  task automatic tick(
    input logic        valid0,
    input logic [63:0] data0,
    input logic        valid1,
    input logic [63:0] data1,
    input logic        seed_valid,
    input logic [31:0] seed
  );
    @(negedge clk);
    port_cycle = cycle + 1;
    trk0_valid = valid0;
    trk0_data  = data0;
    trk1_valid = valid1;
    trk1_data  = data1;
    jet_valid  = seed_valid;
    jet_data   = seed;
    @(posedge clk);
  endtask

  task automatic idle_cycles(input int count);
    for (int i = 0; i < count; i++) begin
      tick(1'b0, 64'd0, 1'b0, 64'd0, 1'b0, 32'd0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Words
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] config_word(
    input logic        write,
    input logic [1:0]  space,
    input logic [11:0] address,
    input logic [15:0] data,
    input logic        last
  );
    return {1'b1, 1'b1, last, write, space, 2'b00, address, 28'd0, data};
  endfunction

  function automatic logic [63:0] payload_word(input logic [55:0] data, input logic last);
    return {1'b1, 1'b0, last, 5'd0, data};
  endfunction

  function automatic logic [63:0] track_word(
    input logic        first,
    input logic        last,
    input logic [3:0]  tag,
    input logic [11:0] d0,
    input logic [12:0] z0,
    input logic [11:0] phi,
    input logic [9:0]  curv,
    input logic [8:0]  tanl
  );
    return {1'b0, first, last, tag, 1'b1, d0, z0, phi, curv, tanl};
  endfunction

  // Every node compares x0 with 0xFFFF and goes left, except node 0 of tree 0,
  // which compares x11 (track count) with 15. Leaf 0 of tree t holds t+1 and
  // leaf 8 of tree 0 holds 100, so 16 tracks score 100 + (2 + ... + 24) = 399.
  function automatic logic [511:0] tree_row(input int tree);
    logic [511:0] row;
    row = '0;
    for (int m = 0; m < 15; m++) begin
      row[20*m +: 20] = {4'd0, 16'hFFFF};
    end
    row[300 +: 12] = 12'(tree + 1);
    if (tree == 0) begin
      row[0 +: 20]        = {4'd11, 16'd15};
      row[300 + 96 +: 12] = 12'd100;
    end
    return row;
  endfunction

  task automatic write_register(input logic [1:0] space, input logic [11:0] address, input logic [15:0] data);
    tick(1'b1, config_word(1'b1, space, address, data, 1'b1), 1'b0, 64'd0, 1'b0, 32'd0);
  endtask

  task automatic read_register(input logic [1:0] space, input logic [11:0] address);
    tick(1'b1, config_word(1'b0, space, address, 16'd0, 1'b1), 1'b0, 64'd0, 1'b0, 32'd0);
  endtask

  task automatic write_tree(input int tree);
    logic [559:0] row;
    row = {48'd0, tree_row(tree)};
    tick(1'b0, 64'd0, 1'b1, config_word(1'b1, 2'd2, 12'(tree), 16'd0, 1'b0), 1'b0, 32'd0);
    for (int p = 0; p < 10; p++) begin
      tick(1'b0, 64'd0, 1'b1, payload_word(row[56*p +: 56], p == 9), 1'b0, 32'd0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  task automatic expect_word(input int at, input logic [31:0] mask, input logic [31:0] value, input string what);
    if (out_valid[at] !== 1'b1) begin
      $display("ERROR %s: no word in cycle %0d", what, at);
      errors++;
    end else if ((out_data[at] & mask) !== (value & mask)) begin
      $display("ERROR %s: cycle %0d has %08h, expected %08h under mask %08h", what, at, out_data[at], value, mask);
      errors++;
    end
  endtask

  task automatic expect_quiet(input int from, input int to, input string what);
    for (int c = from; c <= to; c++) begin
      if (out_valid[c] !== 1'b0) begin
        $display("ERROR %s: dec_valid is %b in cycle %0d", what, out_valid[c], c);
        errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  int last_word_cycle;
  int status_read_cycle;
  int chunk_read_cycle;

  initial begin
    rst_n      = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 16'd0;
    trk0_valid = 1'b0;
    trk0_data  = 64'd0;
    trk1_valid = 1'b0;
    trk1_data  = 64'd0;
    jet_valid  = 1'b0;
    jet_data   = 32'd0;

    // Reset
    idle_cycles(10);
    @(negedge clk);
    rst_n = 1'b1;

    // Track tables: INVSIG = 16 makes sig = min(1023, |d0|); ZCODE = 3
    for (int i = 0; i < 16; i++) begin
      write_register(2'd1, 12'(i), 16'd16);
      write_register(2'd1, 12'(16 + i), 16'd3);
    end

    // Tree table, then run
    for (int t = 0; t < TREES; t++) begin
      write_tree(t);
    end
    write_register(2'd0, 12'h000, 16'd1);
    idle_cycles(4);

    // One list of 16 tracks on both streams, seed five cycles before its end.
    // Tracks 7 to 15 have |d0| >= 64, the default CUT_DISP.
    for (int k = 0; k < TRACKS / 2; k++) begin
      logic [63:0] word0;
      logic [63:0] word1;
      word0 = track_word(k == 0, 1'b0, 4'(JET_TAG), 12'(20 * k), 13'(3 * k), 12'(100 * k),
                         10'(40 + k), 9'(5 * k));
      word1 = track_word(1'b0, k == TRACKS / 2 - 1, 4'(JET_TAG), 12'(20 * k + 10), 13'(-2 * k),
                         12'(-80 * k), 10'(-30 - k), 9'(-4 * k));
      tick(1'b1, word0, 1'b1, word1, k == 2, {4'(JET_TAG), 8'd40, 6'd3, 8'd10, 6'h3E});
    end
    last_word_cycle = port_cycle;
    idle_cycles(RECORD_DELAY + 10);

    // Status read with run still set, then stop and read tree row 0
    read_register(2'd0, 12'h001);
    status_read_cycle = port_cycle;
    write_register(2'd0, 12'h000, 16'd0);
    read_register(2'd2, 12'h001);
    chunk_read_cycle = port_cycle;
    idle_cycles(20);

    // Record of the list
    // Flags other than no_vertex stay clear: no event has happened since reset
    expect_quiet(3, last_word_cycle + RECORD_DELAY - 1, "before the record");
    expect_word(last_word_cycle + RECORD_DELAY, 32'hFFFF_FFF7, {2'd0, 4'(JET_TAG), 17'd399, 9'd0}, "header");
    for (int b = 0; b < 4; b++) begin
      expect_word(last_word_cycle + RECORD_DELAY + 1 + b, 32'hC000_0000, 32'h4000_0000, "body kind");
    end
    expect_word(last_word_cycle + RECORD_DELAY + 4, 32'h3FFF_8000, {2'd1, 15'd9, 15'd0}, "displaced tracks");

    // Readback words leave eight cycles after their packets
    expect_word(status_read_cycle + SEND_DELAY, 32'hFFFF_FFFF, {2'd2, 2'd0, 12'h001, 16'h0003}, "STATUS readback");
    expect_word(chunk_read_cycle + SEND_DELAY, 32'hFFFF_FFFF, {2'd2, 2'd2, 12'h001, 16'hFFFB}, "tree chunk readback");
    expect_quiet(last_word_cycle + RECORD_DELAY + 5, status_read_cycle + SEND_DELAY - 1, "after the record");

    if (errors == 0) begin
      $display("SMOKE PASS: header at cycle %0d, %0d cycles after the last track word",
               last_word_cycle + RECORD_DELAY, RECORD_DELAY);
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
