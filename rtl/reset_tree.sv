// ---------------------------------------------------------------------------
// reset_tree.sv : two-stage synchronous reset distribution
// ---------------------------------------------------------------------------

module reset_tree #(
  parameter int UNITS = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [UNITS-1:0] unit_rst_n
);

  // South-edge register
  logic south_rst_n;

  always_ff @(posedge clk) begin
    south_rst_n <= rst_n;
  end

  // One copy per unit region; keep stops synthesis from merging the copies
  // back into one register, which would undo the per-region fanout.
  for (genvar u = 0; u < UNITS; u++) begin : g_copy
    logic copy_rst_n;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_rst_n <= south_rst_n;
    end

    assign unit_rst_n[u] = copy_rst_n;
  end

endmodule
