// =============================================================================
// txnc_rls_copy.sv : registered control copy for one datapath slice
// =============================================================================

// Each slice of a wide datapath takes its own instance, so that no control
// net drives more than one slice. Synthesis keeps every instance, where equal
// registers inside one module would be merged.
module txnc_rls_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
