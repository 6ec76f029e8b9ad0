// ---------------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.sv : simulation model of the clock gate cell
// ---------------------------------------------------------------------------

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Enable latch, transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
