// ---------------------------------------------------------------------------
// fit_lane_tb.sv : unit testbench of one fit lane
// ---------------------------------------------------------------------------

module fit_lane_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int MAX_CYCLES  = 40000;
  localparam int MAX_JETS    = 600;
  localparam int LATENCY     = 54;
  localparam int MIN_SPACING = 48;
  localparam int MAX_REPORTS = 20;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic               clk = 1'b0;
  logic               rst_n;
  logic               scan_en;
  logic [7:0]         cut_dmin;
  logic               write_valid;
  logic               write_pair;
  logic [3:0]         write_track;
  logic [63:0]        write_data;
  logic               pair_valid;
  logic               pair_bank;
  logic [3:0]         pair_index;
  logic [3:0]         pair_track1;
  logic [3:0]         pair_track2;
  logic               vertex_valid;
  logic [3:0]         vertex_index;
  logic               vertex_nov;
  logic signed [13:0] vertex_x;
  logic signed [13:0] vertex_y;
  logic [14:0]        vertex_chi2;
  logic signed [11:0] vertex_phi1;
  logic signed [11:0] vertex_phi2;
  logic signed [8:0]  vertex_tanl1;
  logic signed [8:0]  vertex_tanl2;
  logic signed [9:0]  vertex_curv1;
  logic signed [9:0]  vertex_curv2;

  fit_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cut_dmin     (cut_dmin),
    .write_valid  (write_valid),
    .write_pair   (write_pair),
    .write_track  (write_track),
    .write_data   (write_data),
    .pair_valid   (pair_valid),
    .pair_bank    (pair_bank),
    .pair_index   (pair_index),
    .pair_track1  (pair_track1),
    .pair_track2  (pair_track2),
    .vertex_valid (vertex_valid),
    .vertex_index (vertex_index),
    .vertex_nov   (vertex_nov),
    .vertex_x     (vertex_x),
    .vertex_y     (vertex_y),
    .vertex_chi2  (vertex_chi2),
    .vertex_phi1  (vertex_phi1),
    .vertex_phi2  (vertex_phi2),
    .vertex_tanl1 (vertex_tanl1),
    .vertex_tanl2 (vertex_tanl2),
    .vertex_curv1 (vertex_curv1),
    .vertex_curv2 (vertex_curv2)
  );

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reference arithmetic
  // ---------------------------------------------------------------------------

  typedef struct {
    longint d0;
    longint z0;
    longint phi;
    longint curv;
    longint tanl;
    longint zcode;
  } track_t;

  typedef struct {
    bit     nov;
    longint vx;
    longint vy;
    longint chi2;
  } vertex_t;

  // Saturation events seen by the reference, per quantity
  string  sat_names [13] = '{"sn", "cs", "s", "th", "ux", "uy", "qx", "qy", "zt",
                             "dd", "nn", "a", "v"};
  longint sat_counts [13][2];
  longint chi2_clamps;
  longint nov_count;
  longint nov_in_pass3;
  longint shift_counts [12];

  function automatic longint sat(longint value, int bits, int counter);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      sat_counts[counter][1]++;
      return high;
    end
    if (value < low) begin
      sat_counts[counter][0]++;
      return low;
    end
    return value;
  endfunction

  function automatic void direction(input longint angle, output longint sn, output longint cs);
    longint k;
    longint f;
    longint table_sine;
    longint table_cosine;
    k            = angle >>> 6;
    f            = angle - 64 * k;
    table_sine   = longint'($floor(2047.0 * $sin(real'(k) / 32.0) + 0.5));
    table_cosine = longint'($floor(2047.0 * $cos(real'(k) / 32.0) + 0.5));
    sn           = sat(table_sine + ((table_cosine * f) >>> 11), 12, 0);
    cs           = sat(table_cosine - ((table_sine * f) >>> 11), 12, 1);
  endfunction

  function automatic vertex_t fit(track_t track [2], longint dmin_cut);
    longint  sn [2];
    longint  cs [2];
    longint  x0 [2];
    longint  y0 [2];
    longint  s;
    longint  th;
    longint  h;
    longint  ux [2];
    longint  uy [2];
    longint  qx [2];
    longint  qy [2];
    longint  zt [2];
    longint  dd;
    longint  nn;
    longint  dmin;
    longint  magnitude;
    longint  e;
    longint  m;
    longint  r0;
    longint  r1;
    longint  am;
    longint  a;
    longint  wa;
    longint  zv;
    longint  chi2_raw;
    vertex_t result;

    for (int t = 0; t < 2; t++) begin
      direction(track[t].phi, sn[t], cs[t]);
      x0[t] = (-track[t].d0 * sn[t]) >>> 11;
      y0[t] = (track[t].d0 * cs[t]) >>> 11;
    end
    dmin      = (dmin_cut > 1) ? dmin_cut : 1;
    result.vx = 0;
    result.vy = 0;

    for (int pass = 1; pass <= 3; pass++) begin
      for (int t = 0; t < 2; t++) begin
        s     = sat((((result.vx - x0[t]) * cs[t]) + ((result.vy - y0[t]) * sn[t])) >>> 11, 14, 2);
        th    = sat((track[t].curv * s) >>> 14, 10, 3);
        ux[t] = sat(cs[t] - ((sn[t] * th) >>> 11), 12, 4);
        uy[t] = sat(sn[t] + ((cs[t] * th) >>> 11), 12, 5);
        h     = (s * th) >>> 12;
        qx[t] = sat(x0[t] + (((s * cs[t]) - (h * sn[t])) >>> 11), 15, 6);
        qy[t] = sat(y0[t] + (((s * sn[t]) + (h * cs[t])) >>> 11), 15, 7);
        zt[t] = sat(track[t].z0 + ((s * track[t].tanl) >>> 9), 14, 8);
      end
      dd = sat(((ux[0] * uy[1]) - (uy[0] * ux[1])) >>> 11, 13, 9);
      nn = sat((((qx[1] - qx[0]) * uy[1]) - ((qy[1] - qy[0]) * ux[1])) >>> 11, 17, 10);
      magnitude  = (dd < 0) ? -dd : dd;
      result.nov = (magnitude < dmin);
      if (result.nov) begin
        nov_count++;
      end else begin
        if (magnitude > 4095) begin
          $error("reference: |dd| = %0d has no normalization", magnitude);
        end
        e = 0;
        while ((magnitude << e) < 2048) begin
          e++;
        end
        shift_counts[int'(e)]++;
        m         = magnitude << e;
        r0        = (longint'(1) << 23) / (2048 + 64 * ((m >>> 6) - 32) + 32);
        r1        = r0 + ((r0 * ((longint'(1) << 23) - m * r0)) >>> 23);
        am        = (nn * r1) >>> (12 - e);
        a         = sat((dd < 0) ? -am : am, 16, 11);
        result.vx = sat(qx[0] + ((a * ux[0]) >>> 11), 14, 12);
        result.vy = sat(qy[0] + ((a * uy[0]) >>> 11), 14, 12);
      end
      wa       = (longint'(1) << 23) / ((longint'(1) << 15) + (longint'(1) << (15 + track[0].zcode - track[1].zcode)));
      zv       = sat(zt[1] + ((wa * (zt[0] - zt[1])) >>> 8), 14, 8);
      chi2_raw = (((zt[0] - zv) * (zt[0] - zv)) >>> track[0].zcode)
               + (((zt[1] - zv) * (zt[1] - zv)) >>> track[1].zcode);
      if (chi2_raw > 32767) begin
        chi2_clamps++;
        result.chi2 = 32767;
      end else begin
        result.chi2 = chi2_raw;
      end
    end
    if (result.nov) begin
      nov_in_pass3++;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  track_t tracks      [MAX_JETS][16];
  int     jet_start   [MAX_JETS];
  int     jet_pairs   [MAX_JETS];
  int     jet_count;

  bit          drive_write_valid [MAX_CYCLES];
  bit          drive_write_pair  [MAX_CYCLES];
  bit   [3:0]  drive_write_track [MAX_CYCLES];
  bit   [63:0] drive_write_data  [MAX_CYCLES];
  bit          drive_pair_valid  [MAX_CYCLES];
  bit          drive_pair_bank   [MAX_CYCLES];
  bit   [3:0]  drive_pair_index  [MAX_CYCLES];
  bit   [3:0]  drive_pair_track1 [MAX_CYCLES];
  bit   [3:0]  drive_pair_track2 [MAX_CYCLES];
  bit          drive_reset       [MAX_CYCLES];
  bit   [7:0]  drive_dmin        [MAX_CYCLES];

  bit          expect_valid [MAX_CYCLES];
  bit   [3:0]  expect_index [MAX_CYCLES];
  vertex_t     expect_vertex [MAX_CYCLES];
  track_t      expect_track [MAX_CYCLES][2];

  int  end_cycle;
  int  seed;
  int  flip_vertex;
  bit  collide;
  bit  crowd;

  function automatic longint random_signed(int bits);
    longint value;
    value = longint'($urandom) & ((longint'(1) << bits) - 1);
    if (value >= (longint'(1) << (bits - 1))) begin
      value -= (longint'(1) << bits);
    end
    return value;
  endfunction

  function automatic longint random_range(longint low, longint high);
    return low + longint'($urandom_range(0, int'(high - low)));
  endfunction

  function automatic longint extreme(int bits);
    case ($urandom_range(0, 5))
      0: return -(longint'(1) << (bits - 1));
      1: return (longint'(1) << (bits - 1)) - 1;
      2: return 0;
      3: return 1;
      4: return -1;
      default: return random_signed(bits);
    endcase
  endfunction

  function automatic longint clamp(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    return (value > high) ? high : ((value < low) ? low : value);
  endfunction

  // Track styles: 0 physical, 1 uniform, 2 extreme, 3 near copy of an earlier track
  function automatic track_t make_track(int style, track_t earlier);
    track_t track;
    case (style)
      0: begin
        track.d0   = random_range(-200, 200);
        track.z0   = random_range(-600, 600);
        track.phi  = random_signed(12);
        track.curv = random_range(-120, 120);
        track.tanl = random_signed(9);
      end
      1: begin
        track.d0   = random_signed(12);
        track.z0   = random_signed(13);
        track.phi  = random_signed(12);
        track.curv = random_signed(10);
        track.tanl = random_signed(9);
      end
      2: begin
        track.d0   = extreme(12);
        track.z0   = extreme(13);
        track.phi  = extreme(12);
        track.curv = extreme(10);
        track.tanl = extreme(9);
      end
      default: begin
        track.d0   = clamp(earlier.d0 + random_range(-8, 8), 12);
        track.z0   = clamp(earlier.z0 + random_range(-40, 40), 13);
        track.phi  = clamp(earlier.phi + random_range(-3, 3), 12);
        track.curv = clamp(earlier.curv + random_range(-4, 4), 10);
        track.tanl = clamp(earlier.tanl + random_range(-4, 4), 9);
      end
    endcase
    track.zcode = longint'($urandom_range(0, 15));
    return track;
  endfunction

  function automatic bit [63:0] track_word(track_t track);
    return {4'd0, 4'(track.zcode), 12'(track.d0), 13'(track.z0), 12'(track.phi),
            10'(track.curv), 9'(track.tanl)};
  endfunction

  // Jet j is written to bank pair j mod 2 after jet j - 1 starts, which is
  // after the last read of jet j - 2 from that pair, unless write_at gives
  // the first write cycle.
  task automatic add_jet(int start, int pairs, int track_mix, int write_at);
    int     jet;
    int     pair;
    int     write_start;
    int     earliest;
    track_t earlier;
    jet  = jet_count;
    pair = jet % 2;
    jet_start[jet] = start;
    jet_pairs[jet] = pairs;
    for (int i = 0; i < 16; i++) begin
      earlier = (i == 0) ? tracks[jet][0] : tracks[jet][$urandom_range(0, i - 1)];
      case (track_mix)
        0: tracks[jet][i] = make_track($urandom_range(0, 3), earlier);
        1: tracks[jet][i] = make_track(2, earlier);
        default: tracks[jet][i] = make_track(($urandom_range(0, 1) == 0) ? 0 : 3, earlier);
      endcase
      if (i == 0) begin
        tracks[jet][i] = make_track((track_mix == 1) ? 2 : $urandom_range(0, 2), earlier);
      end
    end
    if (write_at >= 0) begin
      write_start = write_at;
    end else begin
      earliest    = (jet == 0) ? 0 : jet_start[jet - 1];
      write_start = earliest + $urandom_range(0, start - 16 - earliest);
    end
    if (collide && (jet == 5)) begin
      write_start = jet_start[jet - 2] + 40;
    end
    for (int i = 0; i < 16; i++) begin
      drive_write_valid[write_start + i] = 1'b1;
      drive_write_pair[write_start + i]  = pair[0];
      drive_write_track[write_start + i] = 4'(i);
      drive_write_data[write_start + i]  = track_word(tracks[jet][i]);
    end
    for (int k = 0; k < pairs; k++) begin
      int     track1;
      int     track2;
      track_t pair_tracks [2];
      track1 = $urandom_range(0, 14);
      track2 = $urandom_range(track1 + 1, 15);
      if ($urandom_range(0, 15) == 0) begin
        track2 = track1;
      end
      drive_pair_valid[start + k]  = 1'b1;
      drive_pair_bank[start + k]   = pair[0];
      drive_pair_index[start + k]  = 4'(k);
      drive_pair_track1[start + k] = 4'(track1);
      drive_pair_track2[start + k] = 4'(track2);
      pair_tracks[0] = tracks[jet][track1];
      pair_tracks[1] = tracks[jet][track2];
      expect_valid[start + k + LATENCY]    = 1'b1;
      expect_index[start + k + LATENCY]    = 4'(k);
      expect_vertex[start + k + LATENCY]   = fit(pair_tracks, longint'(drive_dmin[start]));
      expect_track[start + k + LATENCY][0] = pair_tracks[0];
      expect_track[start + k + LATENCY][1] = pair_tracks[1];
    end
    jet_count++;
  endtask

  task automatic set_dmin(int from, int to, bit [7:0] value);
    for (int c = from; c < to; c++) begin
      drive_dmin[c] = value;
    end
  endtask

  // Reset for cycles from .. from + length - 1. Vertices due from the first
  // cycle after the first reset edge are lost.
  task automatic add_reset(int from, int length);
    for (int c = from; c < from + length; c++) begin
      drive_reset[c] = 1'b1;
    end
    for (int c = from + 1; c < MAX_CYCLES; c++) begin
      if (c < from + length + LATENCY) begin
        expect_valid[c] = 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  task automatic build_schedule();
    int cycle;
    int spacing;

    set_dmin(0, MAX_CYCLES, 8'd16);

    // Jet 0 is written, then reset, then presented in the first cycle after it
    jet_count = 0;
    add_jet(34, 16, 0, 10);
    add_reset(26, 8);

    // Full rate: 48-cycle spacing, 16 pairs
    cycle = 34;
    for (int j = 0; j < 150; j++) begin
      cycle += (crowd && (j == 8)) ? MIN_SPACING - 8 : MIN_SPACING;
      add_jet(cycle, 16, 0, -1);
    end

    // Uneven pair counts and spacing, with idle gaps
    for (int j = 0; j < 150; j++) begin
      spacing = ($urandom_range(0, 3) == 0) ? $urandom_range(49, 130) : MIN_SPACING;
      cycle += spacing;
      add_jet(cycle, $urandom_range(1, 16), 0, -1);
    end

    // Extreme track values, then near-parallel pairs, at several cuts
    cycle += 100;
    set_dmin(cycle, MAX_CYCLES, 8'd0);
    for (int j = 0; j < 60; j++) begin
      cycle += MIN_SPACING;
      add_jet(cycle, 16, 1, -1);
    end
    cycle += 100;
    set_dmin(cycle, MAX_CYCLES, 8'd255);
    for (int j = 0; j < 60; j++) begin
      cycle += MIN_SPACING;
      add_jet(cycle, 16, 2, -1);
    end
    cycle += 100;
    set_dmin(cycle, MAX_CYCLES, 8'd1);
    for (int j = 0; j < 40; j++) begin
      cycle += MIN_SPACING;
      add_jet(cycle, 16, 0, -1);
    end
    cycle += 100;
    set_dmin(cycle, MAX_CYCLES, 8'd16);

    // Reset in mid-traffic, then a jet in the first cycle after it
    for (int j = 0; j < 4; j++) begin
      cycle += MIN_SPACING;
      add_jet(cycle, 16, 0, -1);
    end
    add_reset(cycle + 20, 8);
    add_jet(cycle + 28, 16, 0, cycle);
    cycle += 28;
    for (int j = 0; j < 10; j++) begin
      cycle += MIN_SPACING;
      add_jet(cycle, 16, 0, -1);
    end

    end_cycle = cycle + 200;
    if (end_cycle >= MAX_CYCLES) begin
      $fatal(1, "schedule overruns the stimulus tables");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Drive and check
  // ---------------------------------------------------------------------------

  int errors;
  int checked;
  int reports;

  task automatic report(int cycle, string text);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("cycle %0d: %s", cycle, text);
      reports++;
    end
  endtask

  task automatic check_cycle(int cycle);
    vertex_t expected;
    expected = expect_vertex[cycle];
    if (vertex_valid !== expect_valid[cycle]) begin
      report(cycle, $sformatf("vertex_valid %b, expected %b", vertex_valid, expect_valid[cycle]));
      return;
    end
    if (!expect_valid[cycle]) begin
      return;
    end
    checked++;
    if (checked == flip_vertex) begin
      expected.vx = expected.vx ^ 1;
    end
    if (vertex_index !== expect_index[cycle]
        || vertex_nov !== expected.nov
        || longint'(vertex_x) != expected.vx
        || longint'(vertex_y) != expected.vy
        || longint'(vertex_chi2) != expected.chi2
        || longint'(vertex_phi1) != expect_track[cycle][0].phi
        || longint'(vertex_phi2) != expect_track[cycle][1].phi
        || longint'(vertex_tanl1) != expect_track[cycle][0].tanl
        || longint'(vertex_tanl2) != expect_track[cycle][1].tanl
        || longint'(vertex_curv1) != expect_track[cycle][0].curv
        || longint'(vertex_curv2) != expect_track[cycle][1].curv) begin
      report(cycle, $sformatf("vertex k=%0d nov=%b x=%0d y=%0d chi2=%0d, expected k=%0d nov=%b x=%0d y=%0d chi2=%0d",
                              vertex_index, vertex_nov, vertex_x, vertex_y, vertex_chi2,
                              expect_index[cycle], expected.nov, expected.vx, expected.vy, expected.chi2));
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("flip_vertex=%d", flip_vertex)) begin
      flip_vertex = 0;
    end
    collide = $test$plusargs("collide");
    crowd   = $test$plusargs("crowd");
    void'($urandom(seed));
    build_schedule();

    scan_en     = 1'b0;
    rst_n       = 1'b0;
    cut_dmin    = 8'd16;
    write_valid = 1'b0;
    write_pair  = 1'b0;
    write_track = 4'd0;
    write_data  = 64'd0;
    pair_valid  = 1'b0;
    pair_bank   = 1'b0;
    pair_index  = 4'd0;
    pair_track1 = 4'd0;
    pair_track2 = 4'd0;

    // Inputs change and outputs are read at the falling edge, so cycle c
    // runs from rising edge c to rising edge c + 1.
    for (int cycle = 0; cycle < end_cycle; cycle++) begin
      @(negedge clk);
      if (cycle >= 10) begin
        check_cycle(cycle);
      end
      if (!rst_n && (cycle >= 2) && (dut.lane_enable !== 1'b1)) begin
        report(cycle, "lane clock gate closed during reset");
      end
      rst_n       = (cycle < 10) ? 1'b0 : !drive_reset[cycle];
      cut_dmin    = drive_dmin[cycle];
      write_valid = drive_write_valid[cycle];
      write_pair  = drive_write_pair[cycle];
      write_track = drive_write_track[cycle];
      write_data  = drive_write_data[cycle];
      pair_valid  = drive_pair_valid[cycle];
      pair_bank   = drive_pair_bank[cycle];
      pair_index  = drive_pair_index[cycle];
      pair_track1 = drive_pair_track1[cycle];
      pair_track2 = drive_pair_track2[cycle];
    end

    // The lane clock gate must be closed once the lane is idle
    if (dut.lane_enable !== 1'b0) begin
      report(end_cycle, "lane clock gate still enabled when idle");
    end

    $display("jets %0d, vertices checked %0d, pass-3 nov %0d, nov in any pass %0d, chi2 clamps %0d",
             jet_count, checked, nov_in_pass3, nov_count, chi2_clamps);
    $write("reciprocal shifts e = 0 .. 11:");
    for (int i = 0; i < 12; i++) begin
      $write(" %0d", shift_counts[i]);
    end
    $write("\n");
    for (int i = 0; i < 13; i++) begin
      $display("saturations %-3s low %0d high %0d", sat_names[i], sat_counts[i][0], sat_counts[i][1]);
    end
    if (errors == 0) begin
      $display("PASS fit_lane_tb seed %0d", seed);
    end else begin
      $display("FAIL fit_lane_tb seed %0d: %0d errors", seed, errors);
      $fatal(1, "fit_lane_tb failed");
    end
    $finish;
  end

endmodule
