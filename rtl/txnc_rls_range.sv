// =============================================================================
// txnc_rls_range.sv : saturation check of one shifted accumulator field
// =============================================================================

// The check of each shift is a module of its own, so that synthesis builds
// it as a balanced tree instead of sharing one long chain between the
// shifts.
module txnc_rls_range #(
  parameter int WIDTH = 72,
  parameter int LOW   = 31
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] value,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             saturated
);

  // Bits LOW and up must all equal the sign
  logic [WIDTH-LOW-1:0] top;

  assign top       = value[WIDTH-1:LOW];
  assign saturated = (|top) & !(&top);

endmodule
