// ---------------------------------------------------------------------------
// fit_lane.sv : two-track vertex fit loop, one lane
// ---------------------------------------------------------------------------

module fit_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         cut_dmin,
  input  logic               write_valid,
  input  logic               write_pair,
  input  logic [3:0]         write_track,
  input  logic [63:0]        write_data,
  input  logic               pair_valid,
  input  logic               pair_bank,
  input  logic [3:0]         pair_index,
  input  logic [3:0]         pair_track1,
  input  logic [3:0]         pair_track2,
  output logic               vertex_valid,
  output logic [3:0]         vertex_index,
  output logic               vertex_nov,
  output logic signed [13:0] vertex_x,
  output logic signed [13:0] vertex_y,
  output logic [14:0]        vertex_chi2,
  output logic signed [11:0] vertex_phi1,
  output logic signed [11:0] vertex_phi2,
  output logic signed [8:0]  vertex_tanl1,
  output logic signed [8:0]  vertex_tanl2,
  output logic signed [9:0]  vertex_curv1,
  output logic signed [9:0]  vertex_curv2
);

  // ---------------------------------------------------------------------------
  // Stage numbers
  // ---------------------------------------------------------------------------

  // The issue cycle puts the address on the banks. READ is the register
  // behind the pair select, PRE1 to PRE4 form the track terms, and FIT1 to
  // FIT16 are the loop. Pass p of a pair is issued 16 * (p - 1) cycles after
  // its pair_valid, and FIT16 of pass 3 drives the outputs 54 cycles after it.
  localparam int READ   = 0;
  localparam int PRE1   = 1;
  localparam int PRE2   = 2;
  localparam int PRE3   = 3;
  localparam int PRE4   = 4;
  localparam int FIT1   = 5;
  localparam int FIT2   = 6;
  localparam int FIT3   = 7;
  localparam int FIT4   = 8;
  localparam int FIT5   = 9;
  localparam int FIT6   = 10;
  localparam int FIT7   = 11;
  localparam int FIT8   = 12;
  localparam int FIT9   = 13;
  localparam int FIT10  = 14;
  localparam int FIT11  = 15;
  localparam int FIT12  = 16;
  localparam int FIT13  = 17;
  localparam int FIT14  = 18;
  localparam int FIT15  = 19;
  localparam int FIT16  = 20;
  localparam int STAGES = 21;

  localparam logic [1:0] FIRST_PASS = 2'd1;
  localparam logic [1:0] LAST_PASS  = 2'd3;

  // ---------------------------------------------------------------------------
  // Constant tables
  // ---------------------------------------------------------------------------

  // z weight wa for zcode1 - zcode2 = i - 15
  localparam logic [31*8-1:0] Z_WEIGHTS = z_weight_table();

  function automatic logic [31*8-1:0] z_weight_table();
    logic [31*8-1:0] weights;
    for (int i = 0; i < 31; i++) begin
      weights[i*8 +: 8] = 8'((2 ** 23) / ((2 ** 15) + (2 ** i)));
    end
    return weights;
  endfunction

  function automatic logic signed [31:0] saturate(input logic signed [31:0] value, input int bits);
    logic signed [31:0] high;
    logic signed [31:0] low;
    high = (32'sd1 <<< (bits - 1)) - 32'sd1;
    low  = -(32'sd1 <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  logic               issue_valid;
  logic [1:0]         issue_pass;
  logic               issue_bank;
  logic [3:0]         issue_index;
  logic [3:0]         issue_track1;
  logic [3:0]         issue_track2;

  logic [STAGES-1:0]  stage_valid;
  logic [1:0]         stage_pass   [STAGES];
  logic [3:0]         stage_index  [STAGES];
  logic               stage_bank   [READ:FIT10];
  logic [3:0]         stage_track1 [READ:FIT10];
  logic [3:0]         stage_track2 [READ:FIT10];

  logic               reread;
  logic               read_issue;
  logic [1:0]         read_pass;
  logic               read_bank;
  logic [3:0]         read_index;
  logic [3:0]         read_track1;
  logic [3:0]         read_track2;

  // Passes 2 and 3 are issued from FIT10, so the words meet the slot's
  // estimate at FIT1 exactly one loop trip after the previous pass.
  assign reread      = stage_valid[FIT10] && (stage_pass[FIT10] != LAST_PASS);
  assign read_issue  = pair_valid || reread;
  assign read_pass   = pair_valid ? FIRST_PASS  : stage_pass[FIT10] + 2'd1;
  assign read_bank   = pair_valid ? pair_bank   : stage_bank[FIT10];
  assign read_index  = pair_valid ? pair_index  : stage_index[FIT10];
  assign read_track1 = pair_valid ? pair_track1 : stage_track1[FIT10];
  assign read_track2 = pair_valid ? pair_track2 : stage_track2[FIT10];

  // Valid bits and pass counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_pass  <= 2'd0;
      stage_valid <= '0;
      for (int i = 0; i < STAGES; i++) begin
        stage_pass[i] <= 2'd0;
      end
    end else begin
      issue_valid        <= read_issue;
      issue_pass         <= read_pass;
      stage_valid[READ]  <= issue_valid;
      stage_pass[READ]   <= issue_pass;
      for (int i = PRE1; i < STAGES; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_pass[i]  <= stage_pass[i-1];
      end
    end
  end

  // Issue register
  // It stays on the free-running clock because it is loaded in the cycle
  // that opens the lane's clock gate.
  always_ff @(posedge clk) begin
    issue_bank   <= read_bank;
    issue_index  <= read_index;
    issue_track1 <= read_track1;
    issue_track2 <= read_track2;
  end

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic lane_enable;
  logic lane_clk;

  // A valid slot in FIT16 loads nothing further, because its estimate
  // reaches FIT1 only with the next pass, which PRE4 covers.
  assign lane_enable = !rst_n || issue_valid || (|stage_valid[FIT15:READ]);

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    stage_index[READ]  <= issue_index;
    stage_bank[READ]   <= issue_bank;
    stage_track1[READ] <= issue_track1;
    stage_track2[READ] <= issue_track2;
    for (int i = PRE1; i < STAGES; i++) begin
      stage_index[i] <= stage_index[i-1];
    end
    for (int i = PRE1; i <= FIT10; i++) begin
      stage_bank[i]   <= stage_bank[i-1];
      stage_track1[i] <= stage_track1[i-1];
      stage_track2[i] <= stage_track2[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic        write_pair0;
  logic        write_pair1;
  logic        read_pair0;
  logic        read_pair1;
  logic [6:0]  write_address;
  logic [6:0]  track1_address;
  logic [6:0]  track2_address;
  // Bits 63:60 of a bank word are always zero and are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] data_a0;
  logic [63:0] data_a1;
  logic [63:0] data_b0;
  logic [63:0] data_b1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_pair0    = write_valid && !write_pair;
  assign write_pair1    = write_valid && write_pair;
  assign read_pair0     = read_issue && !read_bank;
  assign read_pair1     = read_issue && read_bank;
  assign write_address  = {3'b000, write_track};
  assign track1_address = {3'b000, read_track1};
  assign track2_address = {3'b000, read_track2};

  sram_128x64 u_bank_a0 (
    .clk   (clk),
    .ce    (write_pair0 || read_pair0),
    .we    (write_pair0),
    .addr  (write_pair0 ? write_address : track1_address),
    .wdata (write_data),
    .rdata (data_a0)
  );

  sram_128x64 u_bank_a1 (
    .clk   (clk),
    .ce    (write_pair1 || read_pair1),
    .we    (write_pair1),
    .addr  (write_pair1 ? write_address : track1_address),
    .wdata (write_data),
    .rdata (data_a1)
  );

  sram_128x64 u_bank_b0 (
    .clk   (clk),
    .ce    (write_pair0 || read_pair0),
    .we    (write_pair0),
    .addr  (write_pair0 ? write_address : track2_address),
    .wdata (write_data),
    .rdata (data_b0)
  );

  sram_128x64 u_bank_b1 (
    .clk   (clk),
    .ce    (write_pair1 || read_pair1),
    .we    (write_pair1),
    .addr  (write_pair1 ? write_address : track2_address),
    .wdata (write_data),
    .rdata (data_b1)
  );

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  // Track 1 comes from copy A and track 2 from copy B. Bank word bits 59:56
  // hold the zcode and bits 55:0 the track fields.
  logic [59:0] word [2];

  assign word[0] = issue_bank ? data_a1[59:0] : data_a0[59:0];
  assign word[1] = issue_bank ? data_b1[59:0] : data_b0[59:0];

  logic signed [11:0] d0_pipe    [2][READ:PRE2];
  logic signed [12:0] d0n_pipe   [2][PRE1:PRE2];
  logic signed [12:0] z0_pipe    [2][READ:FIT4];
  logic signed [11:0] phi_pipe   [2][READ:FIT16];
  logic signed [9:0]  curv_pipe  [2][READ:FIT16];
  logic signed [8:0]  tanl_pipe  [2][READ:FIT16];
  logic        [3:0]  zcode_pipe [2][READ:FIT11];

  always_ff @(posedge lane_clk) begin
    for (int t = 0; t < 2; t++) begin
      d0_pipe[t][READ]    <= word[t][55:44];
      z0_pipe[t][READ]    <= word[t][43:31];
      phi_pipe[t][READ]   <= word[t][30:19];
      curv_pipe[t][READ]  <= word[t][18:9];
      tanl_pipe[t][READ]  <= word[t][8:0];
      zcode_pipe[t][READ] <= word[t][59:56];
      d0n_pipe[t][PRE1]   <= -13'(d0_pipe[t][READ]);
      d0n_pipe[t][PRE2]   <= d0n_pipe[t][PRE1];
      for (int i = PRE1; i <= PRE2; i++) begin
        d0_pipe[t][i] <= d0_pipe[t][i-1];
      end
      for (int i = PRE1; i <= FIT4; i++) begin
        z0_pipe[t][i] <= z0_pipe[t][i-1];
      end
      for (int i = PRE1; i <= FIT16; i++) begin
        phi_pipe[t][i]  <= phi_pipe[t][i-1];
        curv_pipe[t][i] <= curv_pipe[t][i-1];
        tanl_pipe[t][i] <= tanl_pipe[t][i-1];
      end
      for (int i = PRE1; i <= FIT11; i++) begin
        zcode_pipe[t][i] <= zcode_pipe[t][i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Split products
  // ---------------------------------------------------------------------------

  // Every product of two wide operands is formed as two partial products in
  // one stage, x * y = ((x * y_high) << n) + x * y_low, and summed in the
  // next, so that no stage holds a whole multiplier and a carry chain.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [5:0] high_6(input logic signed [11:0] value);
    return value[11:6];
  endfunction

  function automatic logic signed [6:0] low_6(input logic signed [11:0] value);
    return {1'b0, value[5:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // PRE1, PRE2: directions and z weight
  // ---------------------------------------------------------------------------

  logic signed [11:0] direction_sn [2];
  logic signed [11:0] direction_cs [2];

  for (genvar t = 0; t < 2; t++) begin : track_direction
    direction_table u_direction (
      .clk   (lane_clk),
      .angle (phi_pipe[t][READ]),
      .sn    (direction_sn[t]),
      .cs    (direction_cs[t])
    );
  end

  logic [4:0] weight_index;
  logic [7:0] wa_pipe [PRE1:FIT6];

  assign weight_index = 5'd15 + {1'b0, zcode_pipe[0][READ]} - {1'b0, zcode_pipe[1][READ]};

  always_ff @(posedge lane_clk) begin
    wa_pipe[PRE1] <= Z_WEIGHTS[weight_index*8 +: 8];
    for (int i = PRE2; i <= FIT6; i++) begin
      wa_pipe[i] <= wa_pipe[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // PRE3, PRE4: reference point x0, y0
  // ---------------------------------------------------------------------------

  // |x0| <= 1722 and |y0| <= 2047 because |sn| <= 1722 and cs <= 2047.
  logic signed [11:0] sn_pipe      [2][PRE3:FIT7];
  logic signed [11:0] cs_pipe      [2][PRE3:FIT7];
  logic signed [18:0] x0_high_pipe [2][PRE3:PRE3];
  logic signed [19:0] x0_low_pipe  [2][PRE3:PRE3];
  logic signed [18:0] y0_high_pipe [2][PRE3:PRE3];
  logic signed [19:0] y0_low_pipe  [2][PRE3:PRE3];
  logic signed [11:0] x0_pipe      [2][PRE4:FIT8];
  logic signed [11:0] y0_pipe      [2][PRE4:FIT8];
  logic signed [24:0] x0_sum [2];
  logic signed [24:0] y0_sum [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      x0_sum[t] = (25'(x0_high_pipe[t][PRE3]) <<< 6) + 25'(x0_low_pipe[t][PRE3]);
      y0_sum[t] = (25'(y0_high_pipe[t][PRE3]) <<< 6) + 25'(y0_low_pipe[t][PRE3]);
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int t = 0; t < 2; t++) begin
      sn_pipe[t][PRE3]      <= direction_sn[t];
      cs_pipe[t][PRE3]      <= direction_cs[t];
      x0_high_pipe[t][PRE3] <= d0n_pipe[t][PRE2] * high_6(direction_sn[t]);
      x0_low_pipe[t][PRE3]  <= d0n_pipe[t][PRE2] * low_6(direction_sn[t]);
      y0_high_pipe[t][PRE3] <= d0_pipe[t][PRE2] * high_6(direction_cs[t]);
      y0_low_pipe[t][PRE3]  <= d0_pipe[t][PRE2] * low_6(direction_cs[t]);
      x0_pipe[t][PRE4]      <= 12'(x0_sum[t] >>> 11);
      y0_pipe[t][PRE4]      <= 12'(y0_sum[t] >>> 11);
      for (int i = PRE4; i <= FIT7; i++) begin
        sn_pipe[t][i] <= sn_pipe[t][i-1];
        cs_pipe[t][i] <= cs_pipe[t][i-1];
      end
      for (int i = FIT1; i <= FIT8; i++) begin
        x0_pipe[t][i] <= x0_pipe[t][i-1];
        y0_pipe[t][i] <= y0_pipe[t][i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIT1 to FIT3: path length s
  // ---------------------------------------------------------------------------

  logic signed [13:0] vx_pipe [FIT1:FIT16];
  logic signed [13:0] vy_pipe [FIT1:FIT16];
  logic               first_pass;
  logic signed [13:0] vx_start;
  logic signed [13:0] vy_start;

  assign first_pass = (stage_pass[PRE4] == FIRST_PASS);
  assign vx_start   = first_pass ? 14'sd0 : vx_pipe[FIT16];
  assign vy_start   = first_pass ? 14'sd0 : vy_pipe[FIT16];

  logic signed [14:0] dx_pipe        [2][FIT1:FIT1];
  logic signed [14:0] dy_pipe        [2][FIT1:FIT1];
  logic signed [20:0] dxcs_high_pipe [2][FIT2:FIT2];
  logic signed [21:0] dxcs_low_pipe  [2][FIT2:FIT2];
  logic signed [20:0] dysn_high_pipe [2][FIT2:FIT2];
  logic signed [21:0] dysn_low_pipe  [2][FIT2:FIT2];
  logic signed [13:0] s_pipe         [2][FIT3:FIT7];
  logic signed [27:0] s_sum [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      s_sum[t] = (28'(dxcs_high_pipe[t][FIT2]) <<< 6) + 28'(dxcs_low_pipe[t][FIT2])
               + (28'(dysn_high_pipe[t][FIT2]) <<< 6) + 28'(dysn_low_pipe[t][FIT2]);
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int t = 0; t < 2; t++) begin
      dx_pipe[t][FIT1]        <= 15'(vx_start) - 15'(x0_pipe[t][PRE4]);
      dy_pipe[t][FIT1]        <= 15'(vy_start) - 15'(y0_pipe[t][PRE4]);
      dxcs_high_pipe[t][FIT2] <= dx_pipe[t][FIT1] * high_6(cs_pipe[t][FIT1]);
      dxcs_low_pipe[t][FIT2]  <= dx_pipe[t][FIT1] * low_6(cs_pipe[t][FIT1]);
      dysn_high_pipe[t][FIT2] <= dy_pipe[t][FIT1] * high_6(sn_pipe[t][FIT1]);
      dysn_low_pipe[t][FIT2]  <= dy_pipe[t][FIT1] * low_6(sn_pipe[t][FIT1]);
      s_pipe[t][FIT3]         <= 14'(saturate(32'(s_sum[t] >>> 11), 14));
      for (int i = FIT4; i <= FIT7; i++) begin
        s_pipe[t][i] <= s_pipe[t][i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIT4, FIT5: turning angle th, track z
  // ---------------------------------------------------------------------------

  // The sat10 of th and the sat14 of zt never act: |curv * s| <= 2^22 gives
  // |th| <= 256, and z0 + ((s * tanl) >>> 9) stays within -8192 .. 8191.
  logic signed [6:0]  s_high    [2];
  logic signed [7:0]  s_low     [2];
  logic signed [4:0]  tanl_high [2];
  logic signed [4:0]  tanl_low  [2];
  logic signed [24:0] th_sum    [2];
  logic signed [23:0] zt_sum    [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      s_high[t]    = s_pipe[t][FIT3][13:7];
      s_low[t]     = {1'b0, s_pipe[t][FIT3][6:0]};
      tanl_high[t] = tanl_pipe[t][FIT3][8:4];
      tanl_low[t]  = {1'b0, tanl_pipe[t][FIT3][3:0]};
    end
  end

  logic signed [16:0] th_high_pipe [2][FIT4:FIT4];
  logic signed [17:0] th_low_pipe  [2][FIT4:FIT4];
  logic signed [18:0] zt_high_pipe [2][FIT4:FIT4];
  logic signed [18:0] zt_low_pipe  [2][FIT4:FIT4];
  logic signed [9:0]  th_pipe      [2][FIT5:FIT5];
  logic signed [13:0] zt_pipe      [2][FIT5:FIT8];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      th_sum[t] = (25'(th_high_pipe[t][FIT4]) <<< 7) + 25'(th_low_pipe[t][FIT4]);
      zt_sum[t] = (24'(zt_high_pipe[t][FIT4]) <<< 4) + 24'(zt_low_pipe[t][FIT4])
                + (24'(z0_pipe[t][FIT4]) <<< 9);
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int t = 0; t < 2; t++) begin
      th_high_pipe[t][FIT4] <= curv_pipe[t][FIT3] * s_high[t];
      th_low_pipe[t][FIT4]  <= curv_pipe[t][FIT3] * s_low[t];
      zt_high_pipe[t][FIT4] <= s_pipe[t][FIT3] * tanl_high[t];
      zt_low_pipe[t][FIT4]  <= s_pipe[t][FIT3] * tanl_low[t];
      th_pipe[t][FIT5]      <= 10'(th_sum[t] >>> 14);
      zt_pipe[t][FIT5]      <= 14'(zt_sum[t] >>> 9);
      for (int i = FIT6; i <= FIT8; i++) begin
        zt_pipe[t][i] <= zt_pipe[t][i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIT6, FIT7: direction at the estimate, h, vertex z weight
  // ---------------------------------------------------------------------------

  logic signed [4:0] th_high [2];
  logic signed [5:0] th_low  [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      th_high[t] = th_pipe[t][FIT5][9:5];
      th_low[t]  = {1'b0, th_pipe[t][FIT5][4:0]};
    end
  end

  logic signed [16:0] snth_high_pipe [2][FIT6:FIT6];
  logic signed [17:0] snth_low_pipe  [2][FIT6:FIT6];
  logic signed [16:0] csth_high_pipe [2][FIT6:FIT6];
  logic signed [17:0] csth_low_pipe  [2][FIT6:FIT6];
  logic signed [18:0] h_high_pipe    [2][FIT6:FIT6];
  logic signed [19:0] h_low_pipe     [2][FIT6:FIT6];
  logic signed [14:0] dz_pipe        [FIT6:FIT6];

  always_ff @(posedge lane_clk) begin
    for (int t = 0; t < 2; t++) begin
      snth_high_pipe[t][FIT6] <= sn_pipe[t][FIT5] * th_high[t];
      snth_low_pipe[t][FIT6]  <= sn_pipe[t][FIT5] * th_low[t];
      csth_high_pipe[t][FIT6] <= cs_pipe[t][FIT5] * th_high[t];
      csth_low_pipe[t][FIT6]  <= cs_pipe[t][FIT5] * th_low[t];
      h_high_pipe[t][FIT6]    <= s_pipe[t][FIT5] * th_high[t];
      h_low_pipe[t][FIT6]     <= s_pipe[t][FIT5] * th_low[t];
    end
    dz_pipe[FIT6] <= 15'(zt_pipe[0][FIT5]) - 15'(zt_pipe[1][FIT5]);
  end

  // cs - ((sn * th) >>> 11) is one sum under the shift: the 2047 bias turns
  // the floor of the subtracted term into a ceiling. The sat12 of uy never
  // acts (|sn| <= 1722 and |cs * th| >>> 11 <= 256). That of ux acts only at
  // the top, as ux >= 1106 - 216. |h| <= 512 because |s| <= 8192 and
  // |th| <= 256.
  logic signed [24:0] ux_sum [2];
  logic signed [24:0] uy_sum [2];
  logic signed [23:0] h_sum  [2];
  logic signed [13:0] ux_shifted [2];
  logic signed [11:0] ux [2];
  logic signed [11:0] uy [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      ux_sum[t] = (25'(cs_pipe[t][FIT6]) <<< 11) + 25'sd2047
                - (25'(snth_high_pipe[t][FIT6]) <<< 5) - 25'(snth_low_pipe[t][FIT6]);
      uy_sum[t] = (25'(sn_pipe[t][FIT6]) <<< 11)
                + (25'(csth_high_pipe[t][FIT6]) <<< 5) + 25'(csth_low_pipe[t][FIT6]);
      h_sum[t]  = (24'(h_high_pipe[t][FIT6]) <<< 5) + 24'(h_low_pipe[t][FIT6]);
      ux_shifted[t] = 14'(ux_sum[t] >>> 11);
      ux[t]         = (ux_shifted[t] > 14'sd2047) ? 12'sd2047 : ux_shifted[t][11:0];
      uy[t]     = 12'(uy_sum[t] >>> 11);
    end
  end

  logic signed [7:0] dz_high;
  logic signed [7:0] dz_low;
  logic signed [8:0] wa_signed;

  assign dz_high   = dz_pipe[FIT6][14:7];
  assign dz_low    = {1'b0, dz_pipe[FIT6][6:0]};
  assign wa_signed = {1'b0, wa_pipe[FIT6]};

  logic signed [11:0] ux1_pipe     [FIT7:FIT14];
  logic signed [11:0] uy1_pipe     [FIT7:FIT14];
  logic signed [11:0] ux2_pipe     [FIT7:FIT10];
  logic signed [11:0] uy2_pipe     [FIT7:FIT10];
  logic signed [10:0] h_pipe       [2][FIT7:FIT7];
  logic signed [16:0] wz_high_pipe [FIT7:FIT7];
  logic signed [16:0] wz_low_pipe  [FIT7:FIT7];

  always_ff @(posedge lane_clk) begin
    ux1_pipe[FIT7] <= ux[0];
    uy1_pipe[FIT7] <= uy[0];
    ux2_pipe[FIT7] <= ux[1];
    uy2_pipe[FIT7] <= uy[1];
    for (int t = 0; t < 2; t++) begin
      h_pipe[t][FIT7] <= 11'(h_sum[t] >>> 12);
    end
    wz_high_pipe[FIT7] <= wa_signed * dz_high;
    wz_low_pipe[FIT7]  <= wa_signed * dz_low;
    for (int i = FIT8; i <= FIT14; i++) begin
      ux1_pipe[i] <= ux1_pipe[i-1];
      uy1_pipe[i] <= uy1_pipe[i-1];
    end
    for (int i = FIT8; i <= FIT10; i++) begin
      ux2_pipe[i] <= ux2_pipe[i-1];
      uy2_pipe[i] <= uy2_pipe[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // FIT8, FIT9: dd, track points, vertex z
  // ---------------------------------------------------------------------------

  logic signed [4:0] h_high [2];
  logic signed [6:0] h_low  [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      h_high[t] = h_pipe[t][FIT7][10:6];
      h_low[t]  = {1'b0, h_pipe[t][FIT7][5:0]};
    end
  end

  logic signed [17:0] pa_high_pipe  [FIT8:FIT8];
  logic signed [18:0] pa_low_pipe   [FIT8:FIT8];
  logic signed [17:0] pb_high_pipe  [FIT8:FIT8];
  logic signed [18:0] pb_low_pipe   [FIT8:FIT8];
  logic signed [19:0] scs_high_pipe [2][FIT8:FIT8];
  logic signed [20:0] scs_low_pipe  [2][FIT8:FIT8];
  logic signed [19:0] ssn_high_pipe [2][FIT8:FIT8];
  logic signed [20:0] ssn_low_pipe  [2][FIT8:FIT8];
  logic signed [16:0] hsn_high_pipe [2][FIT8:FIT8];
  logic signed [18:0] hsn_low_pipe  [2][FIT8:FIT8];
  logic signed [16:0] hcs_high_pipe [2][FIT8:FIT8];
  logic signed [18:0] hcs_low_pipe  [2][FIT8:FIT8];
  logic signed [13:0] zv_pipe       [FIT8:FIT8];
  logic signed [24:0] zv_sum;

  // The sat14 of zv never acts: zv lies between zt2 and zt1 because wa < 256.
  assign zv_sum = (25'(wz_high_pipe[FIT7]) <<< 7) + 25'(wz_low_pipe[FIT7])
                + (25'(zt_pipe[1][FIT7]) <<< 8);

  always_ff @(posedge lane_clk) begin
    pa_high_pipe[FIT8] <= ux1_pipe[FIT7] * high_6(uy2_pipe[FIT7]);
    pa_low_pipe[FIT8]  <= ux1_pipe[FIT7] * low_6(uy2_pipe[FIT7]);
    pb_high_pipe[FIT8] <= uy1_pipe[FIT7] * high_6(ux2_pipe[FIT7]);
    pb_low_pipe[FIT8]  <= uy1_pipe[FIT7] * low_6(ux2_pipe[FIT7]);
    for (int t = 0; t < 2; t++) begin
      scs_high_pipe[t][FIT8] <= s_pipe[t][FIT7] * high_6(cs_pipe[t][FIT7]);
      scs_low_pipe[t][FIT8]  <= s_pipe[t][FIT7] * low_6(cs_pipe[t][FIT7]);
      ssn_high_pipe[t][FIT8] <= s_pipe[t][FIT7] * high_6(sn_pipe[t][FIT7]);
      ssn_low_pipe[t][FIT8]  <= s_pipe[t][FIT7] * low_6(sn_pipe[t][FIT7]);
      hsn_high_pipe[t][FIT8] <= sn_pipe[t][FIT7] * h_high[t];
      hsn_low_pipe[t][FIT8]  <= sn_pipe[t][FIT7] * h_low[t];
      hcs_high_pipe[t][FIT8] <= cs_pipe[t][FIT7] * h_high[t];
      hcs_low_pipe[t][FIT8]  <= cs_pipe[t][FIT7] * h_low[t];
    end
    zv_pipe[FIT8] <= 14'(zv_sum >>> 8);
  end

  // dd and -dd are both formed, so the next stage has |dd| after a select.
  // The 2047 bias turns the floor of the negated sum into the ceiling that
  // -dd needs. The sat13 of dd never acts: with 12-bit ux and uy the cross
  // product lies within -4095 .. 4095 after the shift, so 12 bits hold |dd|.
  // Neither does the sat15 of qx and qy (|qx| <= 10341, |qy| <= 9447).
  logic signed [24:0] dd_sum;
  logic signed [24:0] dd_negated_sum;
  logic signed [26:0] qx_sum [2];
  logic signed [26:0] qy_sum [2];

  assign dd_sum         = (25'(pa_high_pipe[FIT8]) <<< 6) + 25'(pa_low_pipe[FIT8])
                        - (25'(pb_high_pipe[FIT8]) <<< 6) - 25'(pb_low_pipe[FIT8]);
  assign dd_negated_sum = (25'(pb_high_pipe[FIT8]) <<< 6) + 25'(pb_low_pipe[FIT8])
                        - (25'(pa_high_pipe[FIT8]) <<< 6) - 25'(pa_low_pipe[FIT8]) + 25'sd2047;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      qx_sum[t] = (27'(scs_high_pipe[t][FIT8]) <<< 6) + 27'(scs_low_pipe[t][FIT8])
                - (27'(hsn_high_pipe[t][FIT8]) <<< 6) - 27'(hsn_low_pipe[t][FIT8])
                + (27'(x0_pipe[t][FIT8]) <<< 11);
      qy_sum[t] = (27'(ssn_high_pipe[t][FIT8]) <<< 6) + 27'(ssn_low_pipe[t][FIT8])
                + (27'(hcs_high_pipe[t][FIT8]) <<< 6) + 27'(hcs_low_pipe[t][FIT8])
                + (27'(y0_pipe[t][FIT8]) <<< 11);
    end
  end

  logic        [11:0] positive_magnitude_pipe [FIT9:FIT9];
  logic        [11:0] negative_magnitude_pipe [FIT9:FIT9];
  logic               negative_pipe   [FIT9:FIT13];
  logic signed [14:0] qx1_pipe        [FIT9:FIT15];
  logic signed [14:0] qy1_pipe        [FIT9:FIT15];
  logic signed [14:0] qx2_pipe        [FIT9:FIT9];
  logic signed [14:0] qy2_pipe        [FIT9:FIT9];
  logic signed [14:0] ez_pipe         [2][FIT9:FIT9];

  always_ff @(posedge lane_clk) begin
    positive_magnitude_pipe[FIT9] <= 12'(dd_sum >>> 11);
    negative_magnitude_pipe[FIT9] <= 12'(dd_negated_sum >>> 11);
    negative_pipe[FIT9]   <= dd_sum[24];
    qx1_pipe[FIT9]        <= 15'(qx_sum[0] >>> 11);
    qy1_pipe[FIT9]        <= 15'(qy_sum[0] >>> 11);
    qx2_pipe[FIT9]        <= 15'(qx_sum[1] >>> 11);
    qy2_pipe[FIT9]        <= 15'(qy_sum[1] >>> 11);
    for (int t = 0; t < 2; t++) begin
      ez_pipe[t][FIT9] <= 15'(zt_pipe[t][FIT8]) - 15'(zv_pipe[FIT8]);
    end
    for (int i = FIT10; i <= FIT13; i++) begin
      negative_pipe[i] <= negative_pipe[i-1];
    end
    for (int i = FIT10; i <= FIT15; i++) begin
      qx1_pipe[i] <= qx1_pipe[i-1];
      qy1_pipe[i] <= qy1_pipe[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // FIT10, FIT11: reciprocal of dd, parallel-track flag
  // ---------------------------------------------------------------------------

  logic [11:0] reciprocal_value;
  logic [3:0]  reciprocal_shift;

  reciprocal u_reciprocal (
    .clk                (lane_clk),
    .positive_magnitude (positive_magnitude_pipe[FIT9]),
    .negative_magnitude (negative_magnitude_pipe[FIT9]),
    .negative           (negative_pipe[FIT9]),
    .reciprocal_value   (reciprocal_value),
    .shift              (reciprocal_shift)
  );

  logic [11:0] magnitude;
  logic [11:0] dmin;

  assign magnitude = negative_pipe[FIT9] ? negative_magnitude_pipe[FIT9] : positive_magnitude_pipe[FIT9];
  assign dmin      = (cut_dmin == 8'd0) ? 12'd1 : {4'd0, cut_dmin};

  logic nov_pipe [FIT10:FIT16];

  always_ff @(posedge lane_clk) begin
    nov_pipe[FIT10] <= (magnitude < dmin);
    for (int i = FIT11; i <= FIT16; i++) begin
      nov_pipe[i] <= nov_pipe[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // FIT10 to FIT12: nn with the sign of dd
  // ---------------------------------------------------------------------------

  // nn is formed with the sign of dd applied, nn' = dd < 0 ? -nn : nn.
  // Swapping the differences negates the products, and the 2047 bias turns
  // the floor of the shift into the ceiling that -nn needs. The sat17 of nn
  // never acts: |nn| <= 38870.
  logic signed [15:0] dqx_pipe     [FIT10:FIT10];
  logic signed [15:0] dqy_pipe     [FIT10:FIT10];
  logic signed [21:0] na_high_pipe [FIT11:FIT11];
  logic signed [22:0] na_low_pipe  [FIT11:FIT11];
  logic signed [21:0] nb_high_pipe [FIT11:FIT11];
  logic signed [22:0] nb_low_pipe  [FIT11:FIT11];
  logic signed [16:0] nn_pipe      [FIT12:FIT12];
  logic signed [28:0] nn_sum;

  assign nn_sum = (29'(na_high_pipe[FIT11]) <<< 6) + 29'(na_low_pipe[FIT11])
                - (29'(nb_high_pipe[FIT11]) <<< 6) - 29'(nb_low_pipe[FIT11])
                + (negative_pipe[FIT11] ? 29'sd2047 : 29'sd0);

  always_ff @(posedge lane_clk) begin
    if (negative_pipe[FIT9]) begin
      dqx_pipe[FIT10] <= 16'(qx1_pipe[FIT9]) - 16'(qx2_pipe[FIT9]);
      dqy_pipe[FIT10] <= 16'(qy1_pipe[FIT9]) - 16'(qy2_pipe[FIT9]);
    end else begin
      dqx_pipe[FIT10] <= 16'(qx2_pipe[FIT9]) - 16'(qx1_pipe[FIT9]);
      dqy_pipe[FIT10] <= 16'(qy2_pipe[FIT9]) - 16'(qy1_pipe[FIT9]);
    end
    na_high_pipe[FIT11] <= dqx_pipe[FIT10] * high_6(uy2_pipe[FIT10]);
    na_low_pipe[FIT11]  <= dqx_pipe[FIT10] * low_6(uy2_pipe[FIT10]);
    nb_high_pipe[FIT11] <= dqy_pipe[FIT10] * high_6(ux2_pipe[FIT10]);
    nb_low_pipe[FIT11]  <= dqy_pipe[FIT10] * low_6(ux2_pipe[FIT10]);
    nn_pipe[FIT12]      <= 17'(nn_sum >>> 11);
  end

  // ---------------------------------------------------------------------------
  // FIT10 to FIT13: chi-square
  // ---------------------------------------------------------------------------

  logic signed [7:0]  ez_high [2];
  logic signed [7:0]  ez_low  [2];
  logic signed [29:0] square  [2];
  logic signed [30:0] chi2_sum;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      ez_high[t] = ez_pipe[t][FIT9][14:7];
      ez_low[t]  = {1'b0, ez_pipe[t][FIT9][6:0]};
    end
  end

  logic signed [22:0] square_high_pipe [2][FIT10:FIT10];
  logic signed [22:0] square_low_pipe  [2][FIT10:FIT10];
  logic signed [29:0] square_pipe      [2][FIT11:FIT11];
  logic signed [29:0] term_pipe        [2][FIT12:FIT12];
  logic        [14:0] chi2_pipe        [FIT13:FIT16];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      square[t] = (30'(square_high_pipe[t][FIT10]) <<< 7) + 30'(square_low_pipe[t][FIT10]);
    end
  end

  assign chi2_sum = 31'(term_pipe[0][FIT12]) + 31'(term_pipe[1][FIT12]);

  always_ff @(posedge lane_clk) begin
    for (int t = 0; t < 2; t++) begin
      square_high_pipe[t][FIT10] <= ez_pipe[t][FIT9] * ez_high[t];
      square_low_pipe[t][FIT10]  <= ez_pipe[t][FIT9] * ez_low[t];
      square_pipe[t][FIT11]      <= square[t];
      term_pipe[t][FIT12]        <= square_pipe[t][FIT11] >>> zcode_pipe[t][FIT11];
    end
    chi2_pipe[FIT13] <= (chi2_sum > 31'sd32767) ? 15'd32767 : chi2_sum[14:0];
    for (int i = FIT14; i <= FIT16; i++) begin
      chi2_pipe[i] <= chi2_pipe[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // FIT12 to FIT14: step a along track 1
  // ---------------------------------------------------------------------------

  // am = (nn * r1) >>> (12 - e) is formed as (nn' * (r1 << e)) >>> 12, which
  // moves the variable shift ahead of the product. For dd < 0 the bias 4095
  // turns the floor into the ceiling that -am needs. It equals the bias
  // 2^(12-e) - 1 before the shift, because nn' * (r1 << e) is a multiple
  // of 2^e.
  logic signed [23:0] scaled_reciprocal_pipe [FIT12:FIT12];
  logic signed [8:0]  nn_high;
  logic signed [8:0]  nn_low;

  assign nn_high = nn_pipe[FIT12][16:8];
  assign nn_low  = {1'b0, nn_pipe[FIT12][7:0]};

  logic signed [32:0] step_high_pipe [FIT13:FIT13];
  logic signed [32:0] step_low_pipe  [FIT13:FIT13];
  logic signed [15:0] a_pipe         [FIT14:FIT14];
  logic signed [40:0] step_sum;

  assign step_sum = (41'(step_high_pipe[FIT13]) <<< 8) + 41'(step_low_pipe[FIT13])
                  + (negative_pipe[FIT13] ? 41'sd4095 : 41'sd0);

  always_ff @(posedge lane_clk) begin
    scaled_reciprocal_pipe[FIT12] <= 24'({12'd0, reciprocal_value} << reciprocal_shift);
    step_high_pipe[FIT13]         <= nn_high * scaled_reciprocal_pipe[FIT12];
    step_low_pipe[FIT13]          <= nn_low * scaled_reciprocal_pipe[FIT12];
    a_pipe[FIT14]                 <= 16'(saturate(32'(step_sum >>> 12), 16));
  end

  // ---------------------------------------------------------------------------
  // FIT15, FIT16: new estimate
  // ---------------------------------------------------------------------------

  logic signed [7:0]  a_high;
  logic signed [8:0]  a_low;
  logic signed [29:0] vx_sum;
  logic signed [29:0] vy_sum;

  assign a_high = a_pipe[FIT14][15:8];
  assign a_low  = {1'b0, a_pipe[FIT14][7:0]};

  logic signed [19:0] x_high_pipe [FIT15:FIT15];
  logic signed [20:0] x_low_pipe  [FIT15:FIT15];
  logic signed [19:0] y_high_pipe [FIT15:FIT15];
  logic signed [20:0] y_low_pipe  [FIT15:FIT15];

  assign vx_sum = (30'(x_high_pipe[FIT15]) <<< 8) + 30'(x_low_pipe[FIT15]) + (30'(qx1_pipe[FIT15]) <<< 11);
  assign vy_sum = (30'(y_high_pipe[FIT15]) <<< 8) + 30'(y_low_pipe[FIT15]) + (30'(qy1_pipe[FIT15]) <<< 11);

  always_ff @(posedge lane_clk) begin
    vx_pipe[FIT1] <= vx_start;
    vy_pipe[FIT1] <= vy_start;
    for (int i = FIT2; i <= FIT15; i++) begin
      vx_pipe[i] <= vx_pipe[i-1];
      vy_pipe[i] <= vy_pipe[i-1];
    end
    x_high_pipe[FIT15] <= a_high * ux1_pipe[FIT14];
    x_low_pipe[FIT15]  <= a_low * ux1_pipe[FIT14];
    y_high_pipe[FIT15] <= a_high * uy1_pipe[FIT14];
    y_low_pipe[FIT15]  <= a_low * uy1_pipe[FIT14];
    if (nov_pipe[FIT15]) begin
      vx_pipe[FIT16] <= vx_pipe[FIT15];
      vy_pipe[FIT16] <= vy_pipe[FIT15];
    end else begin
      vx_pipe[FIT16] <= 14'(saturate(32'(vx_sum >>> 11), 14));
      vy_pipe[FIT16] <= 14'(saturate(32'(vy_sum >>> 11), 14));
    end
  end
  // ---------------------------------------------------------------------------
  // Vertex output
  // ---------------------------------------------------------------------------

  assign vertex_valid = stage_valid[FIT16] && (stage_pass[FIT16] == LAST_PASS);
  assign vertex_index = stage_index[FIT16];
  assign vertex_nov   = nov_pipe[FIT16];
  assign vertex_x     = vx_pipe[FIT16];
  assign vertex_y     = vy_pipe[FIT16];
  assign vertex_chi2  = chi2_pipe[FIT16];
  assign vertex_phi1  = phi_pipe[0][FIT16];
  assign vertex_phi2  = phi_pipe[1][FIT16];
  assign vertex_tanl1 = tanl_pipe[0][FIT16];
  assign vertex_tanl2 = tanl_pipe[1][FIT16];
  assign vertex_curv1 = curv_pipe[0][FIT16];
  assign vertex_curv2 = curv_pipe[1][FIT16];

  // ---------------------------------------------------------------------------
  // Schedule assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      bank_read_write : assert (!(write_pair0 && read_pair0) && !(write_pair1 && read_pair1));
      read_port_free  : assert (!(pair_valid && reread));
      slot_free       : assert (!(stage_valid[PRE4] && first_pass && stage_valid[FIT16]
                                  && (stage_pass[FIT16] != LAST_PASS)));
      slot_returns    : assert (!(stage_valid[PRE4] && !first_pass
                                  && !(stage_valid[FIT16] && (stage_index[FIT16] == stage_index[PRE4]))));
    end
  end

endmodule
