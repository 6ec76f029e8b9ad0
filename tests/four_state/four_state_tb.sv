// ---------------------------------------------------------------------------
// four_state_tb.sv : unknown outputs after reset from an all-X start
// ---------------------------------------------------------------------------

module four_state_tb;

  timeunit      1ns;
  timeprecision 100fs;

  localparam real PERIOD_NS    = 1.0396;
  localparam int  RESET_CYCLES = 8;
  localparam int  QUIET_FROM   = 2;
  localparam int  READ_SPACING = 2;
  localparam int  SEND_DELAY   = 8;
  localparam int  TAIL_CYCLES  = 40;
  localparam int  REGISTERS    = 15;
  localparam int  MAX_REPORTS  = 20;

  // Z0_WINDOW reads 0 in the base revision and 0x00FF in the ECO revision.
  // The check script sets it for the revision that it simulates.
  parameter logic [15:0] Z0_WINDOW_RESET = 16'h0000;

  localparam int  FIRST_READ   = RESET_CYCLES;
  localparam int  LAST_READ    = FIRST_READ + READ_SPACING * (REGISTERS - 1);
  localparam int  RUN_CYCLES   = LAST_READ + SEND_DELAY + TAIL_CYCLES;

  // ---------------------------------------------------------------------------
  // Control registers: {address, reset value}
  // ---------------------------------------------------------------------------

  function automatic logic [27:0] control_register(input int index);
    case (index)
      0:       return {12'h000, 16'h0000};  // CONTROL
      1:       return {12'h001, 16'h0001};  // STATUS
      2:       return {12'h002, 16'h0000};  // FRAME_DROPS
      3:       return {12'h003, 16'h0000};  // LIST_DISCARDS
      4:       return {12'h004, 16'h0000};  // PACKET_DISCARDS
      5:       return {12'h005, 16'h0000};  // CFG_REFUSED
      6:       return {12'h006, 16'h0000};  // READ_DROPS
      7:       return {12'h007, 16'h0000};  // SEED_DROPS
      8:       return {12'h008, 16'h0000};  // SEEDS_MISSING
      9:       return {12'h010, 16'h0400};  // CUT_CHI2
      10:      return {12'h011, 16'h0010};  // CUT_DMIN
      11:      return {12'h012, 16'h0019};  // CUT_RMIN
      12:      return {12'h013, 16'h0040};  // CUT_DISP
      13:      return {12'h014, 16'h0040};  // SIGMA_L
      default: return {12'h015, Z0_WINDOW_RESET};  // Z0_WINDOW
    endcase
  endfunction

  // Read header: kind 1, first and last set, write 0, space 0
  function automatic logic [63:0] read_header(input logic [11:0] address);
    return {3'b111, 1'b0, 2'd0, 2'd0, address, 28'd0, 16'd0};
  endfunction

  // Readback word: kind 2, {space, address}, data
  function automatic logic [31:0] readback_word(input int index);
    logic [27:0] entry;
    entry = control_register(index);
    return {2'd2, 2'd0, entry[27:16], entry[15:0]};
  endfunction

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

  always begin
    #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Input drive
  // ---------------------------------------------------------------------------

  // Data buses stay unknown whenever their valid bit is low, so a control
  // path that looks at an idle bus shows up as an unknown output.
  task automatic drive(input int cycle);
    int offset;
    offset     = cycle - FIRST_READ;
    rst_n      = (cycle >= RESET_CYCLES);
    trk0_valid = 1'b0;
    trk0_data  = 'x;
    trk1_valid = 1'b0;
    trk1_data  = 'x;
    jet_valid  = 1'b0;
    jet_data   = 'x;
    scan_en    = 1'b0;
    scan_in    = '0;
    if (offset >= 0 && offset % READ_SPACING == 0 && offset / READ_SPACING < REGISTERS) begin
      trk0_valid = 1'b1;
      trk0_data  = read_header(control_register(offset / READ_SPACING) >> 16);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  int errors    = 0;
  int readbacks = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR %s", message);
    end
  endtask

  // A read on the port at cycle t is sent at t + 8, since nothing else is
  // queued and no record is in flight.
  task automatic check_cycle(input int cycle);
    int offset;
    int index;
    bit expect_word;

    offset      = cycle - SEND_DELAY - FIRST_READ;
    index       = offset / READ_SPACING;
    expect_word = (offset >= 0 && offset % READ_SPACING == 0 && index < REGISTERS);

    // The RTL holds scan_out low; the flow stitches the chains to it.
    if (scan_out !== 16'd0) begin
      report($sformatf("cycle %0d: scan_out is %b, not 0", cycle, scan_out));
    end
    if ($isunknown(dec_valid)) begin
      report($sformatf("cycle %0d: unknown dec_valid %b", cycle, dec_valid));
      return;
    end
    if (dec_valid && $isunknown(dec_data)) begin
      report($sformatf("cycle %0d: unknown dec_data %h while dec_valid is 1", cycle, dec_data));
      return;
    end

    if (expect_word) begin
      if (dec_valid !== 1'b1) begin
        report($sformatf("cycle %0d: readback of address %h missing", cycle,
                         control_register(index) >> 16));
      end
      else if (dec_data !== readback_word(index)) begin
        report($sformatf("cycle %0d: readback %h, reset value gives %h", cycle, dec_data,
                         readback_word(index)));
      end
      else begin
        readbacks++;
      end
    end
    else if (dec_valid === 1'b1) begin
      report($sformatf("cycle %0d: unexpected word %h", cycle, dec_data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    drive(0);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      if (cycle >= QUIET_FROM) begin
        check_cycle(cycle);
      end
      drive(cycle + 1);
    end

    $display("four-state run: %0d cycles, %0d of %0d readback words matched, %0d errors",
             RUN_CYCLES, readbacks, REGISTERS, errors);
    if (errors == 0 && readbacks == REGISTERS) begin
      $display("FOUR-STATE PASS");
    end
    else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
