// ---------------------------------------------------------------------------
// direction_table.sv : sine and cosine with linear correction
// ---------------------------------------------------------------------------

module direction_table (
  input  logic               clk,
  input  logic signed [11:0] angle,
  output logic signed [11:0] sn,
  output logic signed [11:0] cs
);

  logic signed [11:0] table_sine;
  logic signed [11:0] table_cosine;
  logic signed [11:0] sine_q;
  logic signed [11:0] cosine_q;
  logic        [5:0]  fraction_q;
  logic signed [6:0]  fraction;
  logic signed [24:0] sine_sum;
  logic signed [24:0] cosine_sum;
  logic signed [11:0] sine_shifted;
  logic signed [13:0] cosine_shifted;

  // Table lookup
  direction_rom u_rom (
    .index  (angle[11:6]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  always_ff @(posedge clk) begin
    sine_q     <= table_sine;
    cosine_q   <= table_cosine;
    fraction_q <= angle[5:0];
  end

  // Linear correction
  // The table value is added below the shift, so the cosine term subtracts
  // with a 2047 bias to keep the floor of the separate shift.
  assign fraction   = {1'b0, fraction_q};
  assign sine_sum   = (25'(sine_q) <<< 11) + (cosine_q * fraction);
  assign cosine_sum = (25'(cosine_q) <<< 11) - (sine_q * fraction) + 25'sd2047;

  assign sine_shifted   = 12'(sine_sum >>> 11);
  assign cosine_shifted = 14'(cosine_sum >>> 11);

  // The sat12 of sn never acts, since |sn| <= 1722 for every angle. That of
  // cs acts only at the top (2048 just below angle 0), as cs >= 1106.
  always_ff @(posedge clk) begin
    sn <= sine_shifted;
    cs <= (cosine_shifted > 14'sd2047) ? 12'sd2047 : cosine_shifted[11:0];
  end

endmodule
