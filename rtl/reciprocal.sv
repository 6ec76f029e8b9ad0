// ---------------------------------------------------------------------------
// reciprocal.sv : normalized reciprocal of dd, two stages
// ---------------------------------------------------------------------------

module reciprocal (
  input  logic               clk,
  input  logic        [11:0] positive_magnitude,
  input  logic        [11:0] negative_magnitude,
  input  logic               negative,
  output logic        [11:0] reciprocal_value,
  output logic        [3:0]  shift
);

  // ---------------------------------------------------------------------------
  // Interval tables
  // ---------------------------------------------------------------------------

  // The seed r0 = T[i] and one Newton step give
  //   r1 = r0 + ((r0 * (2^23 - m * r0)) >>> 23)
  //      = (r0 * 2^24 - m * r0^2) >>> 23.
  // With m = 2048 + 64i + f this is (C[i] - f * B[i]) >>> 23, where
  // B[i] = r0^2 and C[i] = r0 * 2^24 - (2048 + 64i) * r0^2, so one stage
  // holds a 6 x 24 multiply in place of two wide ones. C[i] - f * B[i] lies
  // in 2^34 .. 2^35 - 1 for every m, so r1 is its bits 34:23.
  localparam logic [32*35-1:0] OFFSETS = offset_table();
  localparam logic [32*24-1:0] SLOPES  = slope_table();

  function automatic longint seed(input int i);
    return (longint'(1) << 23) / longint'(2048 + 64 * i + 32);
  endfunction

  function automatic logic [32*35-1:0] offset_table();
    logic [32*35-1:0] offsets;
    for (int i = 0; i < 32; i++) begin
      offsets[i*35 +: 35] = 35'((seed(i) << 24) - longint'(2048 + 64 * i) * seed(i) * seed(i));
    end
    return offsets;
  endfunction

  function automatic logic [32*24-1:0] slope_table();
    logic [32*24-1:0] slopes;
    for (int i = 0; i < 32; i++) begin
      slopes[i*24 +: 24] = 24'(seed(i) * seed(i));
    end
    return slopes;
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: magnitude, normalization, table lookup
  // ---------------------------------------------------------------------------

  logic [11:0] magnitude;
  logic [11:0] normal_8;
  logic [11:0] normal_4;
  logic [11:0] normal_2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] normal_1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  leading_zeros;
  logic [4:0]  interval;

  assign magnitude = negative ? negative_magnitude : positive_magnitude;

  assign leading_zeros[3] = (magnitude[11:4] == 8'd0);
  assign normal_8         = leading_zeros[3] ? (magnitude << 8) : magnitude;
  assign leading_zeros[2] = (normal_8[11:8] == 4'd0);
  assign normal_4         = leading_zeros[2] ? (normal_8 << 4) : normal_8;
  assign leading_zeros[1] = (normal_4[11:10] == 2'd0);
  assign normal_2         = leading_zeros[1] ? (normal_4 << 2) : normal_4;
  assign leading_zeros[0] = !normal_2[11];
  assign normal_1         = leading_zeros[0] ? (normal_2 << 1) : normal_2;

  // m = normal_1 has bit 11 set, so bits 10:6 are the interval
  assign interval = normal_1[10:6];

  logic [34:0] offset_q;
  logic [23:0] slope_q;
  logic [5:0]  fraction_q;
  logic [3:0]  shift_q;

  always_ff @(posedge clk) begin
    offset_q   <= OFFSETS[interval*35 +: 35];
    slope_q    <= SLOPES[interval*24 +: 24];
    fraction_q <= normal_1[5:0];
    shift_q    <= leading_zeros;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: Newton step
  // ---------------------------------------------------------------------------

  logic signed [35:0] offset_signed;
  logic signed [6:0]  fraction_signed;
  logic signed [24:0] slope_signed;
  logic signed [35:0] difference;

  assign offset_signed   = {1'b0, offset_q};
  assign fraction_signed = {1'b0, fraction_q};
  assign slope_signed    = {1'b0, slope_q};
  assign difference      = offset_signed - (fraction_signed * slope_signed);

  always_ff @(posedge clk) begin
    reciprocal_value <= 12'(difference >>> 23);
    shift            <= shift_q;
  end

endmodule
