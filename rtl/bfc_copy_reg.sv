// ============================================================================
// bfc_copy_reg.sv  Register kept apart from its equal copies
// ============================================================================

// One copy of a register that is duplicated to split its fan-out. Flat
// synthesis merges registers with the same input, so each copy stands in a
// module instance of its own and its process carries the keep attribute.

module bfc_copy_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* keep *) always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
