// ---------------------------------------------------------------------------
// multiply_add_trial.sv : registered signed multiply-add stage
// ---------------------------------------------------------------------------

module multiply_add_trial #(
  parameter int A_WIDTH      = 14,
  parameter int B_WIDTH      = 12,
  parameter int ADDEND_WIDTH = 16,
  parameter int STAGES       = 1,
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH,
  localparam int SUM_WIDTH     = (PRODUCT_WIDTH > ADDEND_WIDTH ? PRODUCT_WIDTH : ADDEND_WIDTH) + 1
) (
  input  logic                           clk,
  input  logic signed [A_WIDTH-1:0]      a_in,
  input  logic signed [B_WIDTH-1:0]      b_in,
  input  logic signed [ADDEND_WIDTH-1:0] addend_in,
  output logic signed [SUM_WIDTH-1:0]    sum_out
);

  logic signed [A_WIDTH-1:0]      a_q;
  logic signed [B_WIDTH-1:0]      b_q;
  logic signed [ADDEND_WIDTH-1:0] addend_q;
  logic signed [SUM_WIDTH-1:0]    sum_q;

  // operand registers
  always_ff @(posedge clk) begin
    a_q      <= a_in;
    b_q      <= b_in;
    addend_q <= addend_in;
  end

  if (STAGES == 1) begin : one_stage

    logic signed [PRODUCT_WIDTH-1:0] product;

    assign product = a_q * b_q;

    always_ff @(posedge clk) begin
      sum_q <= product + addend_q;
    end

  end else begin : two_stages

    // B is split into a signed upper half and an unsigned lower half, so that
    // each stage-1 product is about half as deep and stage 2 is a three-input add.
    localparam int LOW_WIDTH  = B_WIDTH / 2;
    localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

    logic signed [A_WIDTH+LOW_WIDTH:0]    low_product_q;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product_q;
    logic signed [ADDEND_WIDTH-1:0]       addend_delay_q;
    logic signed [SUM_WIDTH-1:0]          high_shifted;

    // partial products
    always_ff @(posedge clk) begin
      low_product_q  <= a_q * $signed({1'b0, b_q[LOW_WIDTH-1:0]});
      high_product_q <= a_q * $signed(b_q[B_WIDTH-1:LOW_WIDTH]);
      addend_delay_q <= addend_q;
    end

    // final add
    assign high_shifted = SUM_WIDTH'(high_product_q) <<< LOW_WIDTH;

    always_ff @(posedge clk) begin
      sum_q <= high_shifted + low_product_q + addend_delay_q;
    end

  end

  assign sum_out = sum_q;

endmodule
