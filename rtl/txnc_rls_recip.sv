// =============================================================================
// txnc_rls_recip.sv : reciprocal of alpha, two quotient bits per cycle
// =============================================================================

module txnc_rls_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [2:0]  start,
  input  logic [31:0] alpha,
  output logic [31:0] reciprocal,
  output logic        valid
);

  // floor(2^49 / alpha). Quotient bits 49 to 32 are zero for alpha >= 2^18,
  // so the remainder starts at 2^17 and 32 bits are retired in 16 cycles.
  logic [31:0] remainder;
  logic [31:0] divisor;
  logic [4:0]  count;
  logic        busy;

  // Each cycle compares 4 R with D, 2 D and 3 D at once, so that no second
  // subtraction waits for the first. Each remainder stays below the divisor.
  logic [34:0] shifted;
  logic [34:0] divisor1;
  logic [34:0] divisor2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] minus1;
  logic [34:0] minus2;
  logic [34:0] minus3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [31:0] rest;

  assign shifted  = {1'b0, remainder, 2'b00};
  assign divisor1 = {3'b000, divisor};
  assign divisor2 = {2'b00, divisor, 1'b0};
  assign minus1   = shifted - divisor1;
  assign minus2   = shifted - divisor2;
  // 4 R - 3 D as one carry-save level and one add, each divisor inverted
  // with its +1 in the free carry bit and in the carry input
  logic [34:0] partial_sum;
  logic [34:0] partial_carry;

  assign partial_sum   = shifted ^ ~divisor1 ^ ~divisor2;
  assign partial_carry = {(shifted[33:0] & ~divisor1[33:0])
                        | (shifted[33:0] & ~divisor2[33:0])
                        | (~divisor1[33:0] & ~divisor2[33:0]), 1'b1};
  assign minus3        = partial_sum + partial_carry + 35'd1;

  always_comb begin
    if (!minus3[34]) begin
      digit = 2'd3;
      rest  = minus3[31:0];
    end else if (!minus2[34]) begin
      digit = 2'd2;
      rest  = minus2[31:0];
    end else if (!minus1[34]) begin
      digit = 2'd1;
      rest  = minus1[31:0];
    end else begin
      digit = 2'd0;
      rest  = shifted[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      busy  <= 1'b0;
      valid <= 1'b0;
      count <= '0;
    end else if (start[0]) begin
      busy  <= 1'b1;
      valid <= 1'b0;
      count <= 5'd16;
    end else if (busy) begin
      count <= count - 5'd1;
      if (count == 5'd1) begin
        busy  <= 1'b0;
        valid <= 1'b1;
      end
    end
  end

  // The remainder runs on after the last digit, only the quotient holds
  always_ff @(posedge clk) begin
    if (start[1]) begin
      remainder <= 32'h0002_0000;
      divisor   <= alpha;
    end else begin
      remainder <= rest;
    end
  end

  always_ff @(posedge clk) begin
    if (start[2]) begin
      reciprocal <= '0;
    end else if (busy) begin
      reciprocal <= {reciprocal[29:0], digit};
    end
  end

endmodule
