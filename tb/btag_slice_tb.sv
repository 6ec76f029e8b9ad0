// ---------------------------------------------------------------------------
// btag_slice_tb.sv : file-driven self-checking testbench of btag_slice
// ---------------------------------------------------------------------------

module btag_slice_tb;

  timeunit      1ns;
  timeprecision 100fs;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int MAX_CYCLES     = 65536;
  localparam int MAX_WORDS      = 32768;
  localparam int MAX_LISTS      = 4096;
  localparam int MAX_REPORTS    = 20;
  localparam int WATCHDOG_SLACK = 500;
  localparam int RESET_OUTPUT   = 2;
  localparam int RECORD_BODY    = 4;
  localparam int MAX_TRACKS     = 16;
  localparam int MAX_PAIRS      = 16;
  localparam int LANES          = 2;

  localparam logic [63:0] END_MARK = 64'hFFFF_FFFF_0000_0000;

  localparam logic [1:0] KIND_HEADER   = 2'd0;
  localparam logic [1:0] KIND_BODY     = 2'd1;
  localparam logic [1:0] KIND_READBACK = 2'd2;
  localparam logic [1:0] KIND_STATUS   = 2'd3;

  localparam logic [11:0] CUT_CHI2 = 12'h010;
  localparam logic [11:0] CUT_DMIN = 12'h011;
  localparam logic [11:0] CUT_RMIN = 12'h012;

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

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  real period_ns = 1.0396;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      period_ns = 1.0396;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string        test_name;
  logic [163:0] stimulus [MAX_CYCLES];
  logic [63:0]  expected [MAX_WORDS];
  int           stimulus_cycles;
  int           expected_words;
  int           run_cycles;
  int           watchdog_cycles = 0;
  int           edges;
  int           errors          = 0;
  int           compared_words  = 0;
  int           seen_words      = 0;
  bit           finished        = 1'b0;

  // Error report
  // The count goes on past the printed reports, and BENCH FAIL closes the
  // run; $error is not used because Verilator stops at the first one.
  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR %s", message);
    end
    if (errors == MAX_REPORTS + 1) begin
      $display("ERROR further errors are counted but not printed");
    end
  endtask

  // $finish takes effect only at the end of the time step, so a second
  // call is ignored to keep the verdict the last line.
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("run %s: %0d cycles, %0d words expected, %0d seen, %0d matched, %0d errors",
             test_name, run_cycles, expected_words, seen_words, compared_words, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Vector files
  // ---------------------------------------------------------------------------

  function automatic string trimmed(input string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r" ||
                         line[last] == " "  || line[last] == "\t")) begin
      last--;
    end
    return line.substr(0, last);
  endfunction

  function automatic bit is_hex(input string text);
    byte character;
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      character = text[i];
      if (!((character >= "0" && character <= "9") ||
            (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic read_stimulus(input string path, output bit ok);
    int           file;
    int           line_number;
    string        line;
    string        text;
    logic [163:0] value;

    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("stimulus file %s cannot be opened", path));
      return;
    end

    line_number = 0;
    while ($fgets(line, file) != 0) begin
      text = trimmed(line);
      if (!is_hex(text) || text.len() > 41 || (line_number > 0 && text.len() != 41)) begin
        report($sformatf("%s line %0d is not a 41-digit hex word: '%s'", path, line_number + 1, text));
        $fclose(file);
        return;
      end
      void'($sscanf(text, "%h", value));
      if (line_number == 0) begin
        if (value == 0 || value >= 164'(MAX_CYCLES)) begin
          report($sformatf("%s: cycle count %0d is outside 1 .. %0d", path, value, MAX_CYCLES - 1));
          $fclose(file);
          return;
        end
        stimulus_cycles = int'(value);
      end
      else if (line_number <= stimulus_cycles) begin
        stimulus[line_number - 1] = value;
      end
      line_number++;
    end
    $fclose(file);

    if (line_number != stimulus_cycles + 1) begin
      report($sformatf("%s holds %0d cycles, its first line says %0d", path, line_number - 1, stimulus_cycles));
      return;
    end
    if (stimulus[0][163] !== 1'b0) begin
      report($sformatf("%s does not start in reset", path));
      return;
    end
    ok = 1'b1;
  endtask

  task automatic read_expected(input string path, output bit ok);
    int          file;
    int          line_number;
    string       line;
    string       text;
    logic [63:0] value;
    bit          ended;

    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("expected file %s cannot be opened", path));
      return;
    end

    line_number = 0;
    ended = 1'b0;
    expected_words = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      text = trimmed(line);
      if (ended) begin
        report($sformatf("%s line %0d follows the end mark", path, line_number));
        $fclose(file);
        return;
      end
      if (!is_hex(text) || text.len() != 16) begin
        report($sformatf("%s line %0d is not a 16-digit hex word: '%s'", path, line_number, text));
        $fclose(file);
        return;
      end
      void'($sscanf(text, "%h", value));
      if (value == END_MARK) begin
        ended = 1'b1;
      end
      else if (expected_words >= MAX_WORDS) begin
        report($sformatf("%s holds more than %0d words", path, MAX_WORDS));
        $fclose(file);
        return;
      end
      else if (expected_words > 0 && value[63:32] <= expected[expected_words - 1][63:32]) begin
        report($sformatf("%s line %0d: cycle %0d does not follow cycle %0d", path, line_number,
                         value[63:32], expected[expected_words - 1][63:32]));
        $fclose(file);
        return;
      end
      else begin
        expected[expected_words] = value;
        expected_words++;
      end
    end
    $fclose(file);

    if (!ended) begin
      report($sformatf("%s has no end mark", path));
      return;
    end
    ok = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Input drive
  // ---------------------------------------------------------------------------

  function automatic logic reset_sampled(input int cycle);
    if (cycle < 0 || cycle >= stimulus_cycles) begin
      return 1'b1;
    end
    return stimulus[cycle][163];
  endfunction

  task automatic drive(input int cycle);
    logic [163:0] line;
    line = (cycle >= 0 && cycle < stimulus_cycles) ? stimulus[cycle] : {4'b1000, 160'd0};
    {rst_n, trk0_valid, trk1_valid, jet_valid} = line[163:160];
    trk0_data = line[159:96];
    trk1_data = line[95:32];
    jet_data  = line[31:0];
  endtask

  // ---------------------------------------------------------------------------
  // Record structure
  // ---------------------------------------------------------------------------

  // Source 0 is the design's output, source 1 the expected file.
  int          body_left     [2];
  logic [31:0] record_header [2];
  logic [14:0] features      [2][8];
  int          header_count  = 0;
  int          header_cycle  [MAX_LISTS];
  int          record_vertices [MAX_LISTS];

  task automatic check_record(input int source, input int cycle);
    string       origin;
    int          vertices;
    int          displaced;

    origin   = (source == 0) ? "design" : "expected file";
    vertices  = int'(features[source][6]);
    displaced = int'(features[source][7]);

    if (vertices > MAX_PAIRS) begin
      report($sformatf("%s, record ending at cycle %0d: vertices %0d above %0d", origin, cycle,
                       vertices, MAX_PAIRS));
    end
    if (displaced > MAX_TRACKS) begin
      report($sformatf("%s, record ending at cycle %0d: displaced tracks %0d above %0d", origin, cycle,
                       displaced, MAX_TRACKS));
    end
    if (record_header[source][3] != (vertices == 0)) begin
      report($sformatf("%s, record ending at cycle %0d: no_vertex %0d with %0d vertices", origin, cycle,
                       record_header[source][3], vertices));
    end
    if (vertices == 0 && {features[source][0], features[source][1], features[source][2]} != 0) begin
      report($sformatf("%s, record ending at cycle %0d: vertex A features without a vertex", origin, cycle));
    end
    if (vertices < 2 && {features[source][3], features[source][4], features[source][5]} != 0) begin
      report($sformatf("%s, record ending at cycle %0d: vertex B features with %0d vertices", origin, cycle,
                       vertices));
    end
    if (vertices >= 2 && features[source][2] > features[source][5]) begin
      report($sformatf("%s, record ending at cycle %0d: chi2_a %0d above chi2_b %0d", origin, cycle,
                       features[source][2], features[source][5]));
    end
    if (record_header[source][2] && (vertices != 0 || displaced > 1)) begin
      report($sformatf("%s, record ending at cycle %0d: few_tracks with %0d vertices and %0d displaced",
                       origin, cycle, vertices, displaced));
    end

    if (source == 0 && header_count > 0) begin
      record_vertices[header_count - 1] = vertices;
    end
  endtask

  task automatic check_structure(input int source, input int cycle, input logic valid, input logic [31:0] word);
    string origin;
    int    body;

    origin = (source == 0) ? "design" : "expected file";

    // Reset edges
    // A record may stop in the two cycles after a reset is first sampled,
    // so the record state is dropped there and those words go unchecked.
    if (reset_sampled(cycle) == 1'b0 || reset_sampled(cycle - 1) == 1'b0) begin
      body_left[source] = 0;
      return;
    end

    // Record body
    if (body_left[source] > 0) begin
      body = RECORD_BODY - body_left[source];
      if (valid !== 1'b1 || word[31:30] != KIND_BODY) begin
        report($sformatf("%s, cycle %0d: body word %0d of the record at cycle %0d is missing (valid %b, word %h)",
                         origin, cycle, body, cycle - body - 1, valid, word));
        body_left[source] = 0;
        return;
      end
      features[source][2 * body]     = word[14:0];
      features[source][2 * body + 1] = word[29:15];
      body_left[source]--;
      if (body_left[source] == 0) begin
        check_record(source, cycle);
      end
      return;
    end

    if (valid !== 1'b1) begin
      return;
    end

    // Word kinds
    case (word[31:30])
      KIND_HEADER: begin
        body_left[source]     = RECORD_BODY;
        record_header[source] = word;
        if (source == 0 && header_count < MAX_LISTS) begin
          header_cycle[header_count]    = cycle;
          record_vertices[header_count] = -1;
          header_count++;
        end
      end
      KIND_BODY: begin
        report($sformatf("%s, cycle %0d: body word %h outside a record", origin, cycle, word));
      end
      KIND_READBACK: begin
        if (word[29:28] == 2'd3 && word[15:0] != 16'd0) begin
          report($sformatf("%s, cycle %0d: readback %h of space 3 is not 0", origin, cycle, word));
        end
      end
      KIND_STATUS: begin
        if (word[22:21] != 2'd0 || int'(word[20:16]) > MAX_TRACKS || word[25:23] == 3'd0 ||
            (word[25] && int'(word[20:16]) != MAX_TRACKS)) begin
          report($sformatf("%s, cycle %0d: status word %h has illegal fields", origin, cycle, word));
        end
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Per-cycle checks
  // ---------------------------------------------------------------------------

  int   expected_index = 0;
  int   quiet_from     = -1;
  int   reset_start    = -1;
  bit   released       = 1'b1;

  task automatic check_cycle(input int cycle);
    logic        expect_valid;
    logic [31:0] expect_word;

    // Reset windows
    if (reset_sampled(cycle) == 1'b0 && (cycle == 0 || reset_sampled(cycle - 1) == 1'b1)) begin
      reset_start = cycle;
      quiet_from  = cycle + RESET_OUTPUT;
      released    = 1'b0;
    end
    if (reset_sampled(cycle) == 1'b1) begin
      released = 1'b1;
    end

    expect_valid = 1'b0;
    expect_word  = 32'd0;
    if (expected_index < expected_words && expected[expected_index][63:32] == cycle) begin
      expect_valid = 1'b1;
      expect_word  = expected[expected_index][31:0];
      expected_index++;
    end

    // Scan outputs are not checked here. They are low only in the RTL; in
    // the stitched netlist each one is the last register of its chain, in
    // functional mode too (interface specification, section on scan). The
    // RTL's tie is checked by the four-state testbench, which runs on the
    // RTL alone.

    // Outputs before the first reset acts
    if (cycle < RESET_OUTPUT) begin
      if (expect_valid) begin
        report($sformatf("expected file: word at cycle %0d, before the first reset acts", cycle));
      end
      return;
    end

    // Unknown outputs
    if ($isunknown(dec_valid) || (dec_valid === 1'b1 && $isunknown(dec_data))) begin
      report($sformatf("cycle %0d: unknown output, dec_valid %b, dec_data %h", cycle, dec_valid, dec_data));
    end

    // Quiet after reset
    if (quiet_from >= 0 && cycle >= quiet_from) begin
      if (expect_valid) begin
        if (!released) begin
          report($sformatf("expected file: word %h at cycle %0d while the reset from cycle %0d lasts",
                           expect_word, cycle, reset_start));
        end
        quiet_from = -1;
      end
      else if (dec_valid !== 1'b0) begin
        report($sformatf("cycle %0d: dec_valid %b after the reset from cycle %0d, before any expected word",
                         cycle, dec_valid, reset_start));
      end
    end

    // Expected words
    if (dec_valid === 1'b1) begin
      seen_words++;
    end
    if (expect_valid) begin
      if (dec_valid !== 1'b1 || dec_data !== expect_word) begin
        report($sformatf("cycle %0d: expected %h, seen valid %b data %h", cycle, expect_word, dec_valid, dec_data));
      end
      else begin
        compared_words++;
      end
    end
    else if (dec_valid === 1'b1 && (quiet_from < 0 || cycle < quiet_from)) begin
      report($sformatf("cycle %0d: expected no word, seen %h", cycle, dec_data));
    end

    // Record structure
    check_structure(0, cycle, dec_valid, dec_data);
    check_structure(1, cycle, expect_valid, expect_word);
  endtask

  // ---------------------------------------------------------------------------
  // Workload figures
  // ---------------------------------------------------------------------------

  task automatic workload_figures();
    int          list_count;
    int          list_end    [MAX_LISTS];
    bit          list_open;
    bit          lists_started;
    bit          cuts_changed;
    logic [14:0] cut_chi2;
    logic [7:0]  cut_dmin;
    logic [11:0] cut_rmin;
    logic [63:0] word;
    logic        valid;
    int          jets;
    int          latency;
    int          latency_min;
    int          latency_max;
    int          unmeasured;
    int          pairs_min;
    int          lane_pairs_min [LANES];
    real         cycles_per_jet;

    // Lists and cuts from the stimulus
    // Only single-word control writes can set a cut. A reset or a cut write
    // after the first list starts counts as a change of the cuts.
    list_count    = 0;
    list_open     = 1'b0;
    lists_started = 1'b0;
    cuts_changed  = 1'b0;
    cut_chi2      = 15'h0400;
    cut_dmin      = 8'h10;
    cut_rmin      = 12'h019;
    for (int cycle = 0; cycle < stimulus_cycles; cycle++) begin
      if (stimulus[cycle][163] == 1'b0) begin
        list_open     = 1'b0;
        cuts_changed |= lists_started;
        continue;
      end
      for (int stream = 0; stream < 2; stream++) begin
        valid = (stream == 0) ? stimulus[cycle][162] : stimulus[cycle][161];
        word  = (stream == 0) ? stimulus[cycle][159:96] : stimulus[cycle][95:32];
        if (valid !== 1'b1) begin
          continue;
        end
        if (word[63]) begin
          if (word[62:60] == 3'b111 && word[59:58] == 2'd0 &&
              (word[55:44] == CUT_CHI2 || word[55:44] == CUT_DMIN || word[55:44] == CUT_RMIN)) begin
            cuts_changed |= lists_started;
            case (word[55:44])
              CUT_CHI2: cut_chi2 = word[14:0];
              CUT_DMIN: cut_dmin = word[7:0];
              default:  cut_rmin = word[11:0];
            endcase
          end
          list_open = 1'b0;
          continue;
        end
        if (word[62]) begin
          list_open     = 1'b1;
          lists_started = 1'b1;
        end
        if (list_open && word[61]) begin
          if (list_count < MAX_LISTS) begin
            list_end[list_count] = cycle;
            list_count++;
          end
          list_open = 1'b0;
        end
      end
    end

    // Records against lists
    if (list_count != header_count) begin
      report($sformatf("workload: %0d lists sent, %0d records seen", list_count, header_count));
    end
    jets = (list_count < header_count) ? list_count : header_count;
    if (jets < 2) begin
      report($sformatf("workload: %0d jets, too few for the figures", jets));
      return;
    end

    // Latency and fitted pairs
    // Feature 6 of the design's record counts the jet's fitted pairs that
    // pass the cuts. Jet n went to lane n mod 2, because every list of the
    // run is accepted.
    latency_min = 0;
    latency_max = 0;
    unmeasured  = 0;
    pairs_min   = MAX_PAIRS + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pairs_min[lane] = MAX_PAIRS + 1;
    end
    for (int jet = 0; jet < jets; jet++) begin
      latency = header_cycle[jet] + RECORD_BODY - list_end[jet];
      if (jet == 0 || latency < latency_min) begin
        latency_min = latency;
      end
      if (jet == 0 || latency > latency_max) begin
        latency_max = latency;
      end
      if (record_vertices[jet] < 0) begin
        unmeasured++;
      end
      else begin
        if (record_vertices[jet] < pairs_min) begin
          pairs_min = record_vertices[jet];
        end
        if (record_vertices[jet] < lane_pairs_min[jet % LANES]) begin
          lane_pairs_min[jet % LANES] = record_vertices[jet];
        end
      end
    end
    cycles_per_jet = real'(header_cycle[jets - 1] - header_cycle[0]) / real'(jets - 1);

    $display("FIGURE cycles_per_jet %0.3f", cycles_per_jet);
    $display("FIGURE decision_latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);

    // The pair figure stands only where every fitted pair passes the cuts
    // and every record was read whole. Otherwise it is left out and the run
    // fails, with the reason printed past the report limit.
    if (cut_chi2 != 15'h7FFF || cut_dmin > 8'd1 || cut_rmin != 12'd0 || cuts_changed) begin
      errors++;
      $display("ERROR workload: cuts CUT_CHI2 %h, CUT_DMIN %0d, CUT_RMIN %0d (changed during the lists: %0d) let a fitted pair fail, so the fitted pairs were not counted",
               cut_chi2, cut_dmin, cut_rmin, cuts_changed);
      return;
    end
    if (unmeasured > 0) begin
      errors++;
      $display("ERROR workload: %0d records without a complete body, so their fitted pairs were not counted", unmeasured);
      return;
    end
    $display("workload: fewest fitted pairs per jet on lane 0 %0d, on lane 1 %0d", lane_pairs_min[0], lane_pairs_min[1]);
    $display("FIGURE fitted_pairs_per_jet %0d", pairs_min);
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    edges <= edges + 1;
    if (watchdog_cycles > 0 && edges >= watchdog_cycles) begin
      report($sformatf("watchdog: run passed %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : run
    bit ok;

    edges   = 0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    body_left[0] = 0;
    body_left[1] = 0;
    stimulus_cycles = 0;
    expected_words  = 0;
    run_cycles      = 0;
    drive(-1);
    rst_n = 1'b0;

    // Vector files
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
      report("no +test=NAME given");
      finish_run();
      disable run;
    end
    read_stimulus({"tests/cases/", test_name, ".stim.hex"}, ok);
    if (ok) begin
      read_expected({"tests/cases/", test_name, ".exp.hex"}, ok);
    end
    if (!ok) begin
      finish_run();
      disable run;
    end

    run_cycles = stimulus_cycles;
    if (expected_words > 0 && int'(expected[expected_words - 1][63:32]) >= run_cycles) begin
      run_cycles = int'(expected[expected_words - 1][63:32]) + 1;
    end
    watchdog_cycles = stimulus_cycles + WATCHDOG_SLACK;

    // Cycle loop
    // Inputs change a quarter period after each rising edge, and outputs are
    // read at the same point, when they show the word of that edge's cycle.
    drive(0);
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      check_cycle(cycle);
      drive(cycle + 1);
    end

    if (expected_index != expected_words) begin
      report($sformatf("%0d expected words were never reached", expected_words - expected_index));
    end

    if (test_name == "workload") begin
      workload_figures();
    end
    finish_run();
  end

endmodule
