// ---------------------------------------------------------------------------
// scan_flush_tb.sv : pattern shift through every scan chain
// ---------------------------------------------------------------------------

module scan_flush_tb;

  timeunit      1ns;
  timeprecision 100ps;

  localparam real PERIOD_NS = 10.0;
  localparam int  CHAINS    = 16;
  localparam int  CYCLES    = 4096;
  localparam int  WINDOW    = 512;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        dec_valid;
  logic [31:0] dec_data;

  btag_slice dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .trk0_valid (1'b0),
    .trk0_data  (64'd0),
    .trk1_valid (1'b0),
    .trk1_data  (64'd0),
    .jet_valid  (1'b0),
    .jet_data   (32'd0),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Traced chain lengths
  // ---------------------------------------------------------------------------

  // A length of 0 marks a chain that the netlist trace could not follow.
  int traced [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced[chain])) begin
        $display("FATAL no +length%0d", chain);
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Every chain gets its own pseudo-random sequence, so that two chains whose
  // ends are crossed cannot pass for each other.
  bit stimulus [CHAINS][CYCLES];
  bit response [CHAINS][CYCLES];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][cycle] = state[31];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Measurement
  // ---------------------------------------------------------------------------

  // The first shift that maps the chain's input onto its output in every
  // cycle from that shift on. 0 means that none does.
  function automatic int measured_shift(input int chain, output bit inverted);
    bit match;
    for (int shift = 1; shift <= CYCLES - WINDOW; shift++) begin
      inverted = response[chain][shift] ^ stimulus[chain][0];
      match    = 1'b1;
      for (int cycle = shift; cycle < CYCLES && match; cycle++) begin
        match = response[chain][cycle] == (stimulus[chain][cycle - shift] ^ inverted);
      end
      if (match) begin
        return shift;
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // scan_out is sampled before the cycle's input is applied, so a chain of L
  // registers returns the input of cycle c in cycle c + L.
  initial begin
    int  shift;
    int  passes;
    bit  inverted;
    bit  expect_inverted;
    string verdict;

    #(PERIOD_NS / 4.0);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain]         = stimulus[chain][cycle];
      end
      #(PERIOD_NS);
    end

    passes = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shift           = measured_shift(chain, inverted);
      expect_inverted = traced[chain] % 2 == 1;
      if (shift == 0) begin
        verdict = "FAIL no shift matches";
      end else if (traced[chain] == 0) begin
        verdict = "FAIL not traced";
      end else if (shift != traced[chain]) begin
        verdict = $sformatf("FAIL shift %0d, traced %0d", shift, traced[chain]);
      end else if (inverted != expect_inverted) begin
        verdict = $sformatf("FAIL polarity, expected %s", expect_inverted ? "inverted" : "true");
      end else begin
        verdict = "PASS";
        passes++;
      end
      $display("chain %2d  traced %4d  shifted %4d  %s  %s", chain, traced[chain], shift,
               shift == 0 ? "-       " : inverted ? "inverted" : "true    ", verdict);
    end
    $display("flush done %0d of %0d chains pass, %0d cycles", passes, CHAINS, CYCLES);
    $finish;
  end

endmodule
