// =============================================================================
// txnc_rls_mult.sv : signed multiplier of the engine, carry-save result
// =============================================================================

module txnc_rls_mult #(
  parameter int M_WIDTH = 32,
  parameter int S_WIDTH = 33,
  parameter int WIDTH   = 72
) (
  input  logic                 clk,
  input  logic [2*M_WIDTH-1:0] multiplicand,
  input  logic [2*S_WIDTH-1:0] multiplier,
  input  logic [1:0]           extra,
  output logic [WIDTH-1:0]     sum,
  output logic [WIDTH-1:0]     carry
);

  // sum + carry = multiplicand (multiplier + extra) modulo 2^WIDTH. The result
  // stays in carry-save form, so the complex combine and the accumulator take
  // it without a carry-propagate add of their own.
  //
  // Each operand comes in two equal register copies: the lower rows take copy
  // 0 of the multiplicand and the upper rows copy 1, the lower columns take
  // copy 0 of the multiplier and the upper columns copy 1, so that no operand
  // bit drives more than half a row or half a column.

  localparam int ROWS = S_WIDTH + 2;

  // ---------------------------------------------------------------------------
  // Tree shape
  // ---------------------------------------------------------------------------
  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // Baugh-Wooley constant 2^(M-1) + 2^(S-1) - 2^(M+S-1), less the 2^(M-1)
  // that the extra row carries in its inverted sign bit
  localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (S_WIDTH - 1))
                                          - (WIDTH'(1) << (M_WIDTH + S_WIDTH - 1));

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Row j inverts its top bit, and the last row every bit but its top
  localparam logic [M_WIDTH-1:0] TOP = M_WIDTH'(1) << (M_WIDTH - 1);

  logic [WIDTH-1:0] partial [ROWS];

  localparam int HALF_M = M_WIDTH / 2;
  localparam int HALF_S = S_WIDTH / 2;

  logic [M_WIDTH-1:0] multiplicand_copy [2];
  logic [S_WIDTH-1:0] multiplier_copy [2];

  assign multiplicand_copy[0] = multiplicand[M_WIDTH-1:0];
  assign multiplicand_copy[1] = multiplicand[2*M_WIDTH-1:M_WIDTH];
  assign multiplier_copy[0]   = multiplier[S_WIDTH-1:0];
  assign multiplier_copy[1]   = multiplier[2*S_WIDTH-1:S_WIDTH];

  for (genvar j = 0; j < S_WIDTH; j++) begin : gen_partial
    localparam logic [M_WIDTH-1:0] INVERT = (j == S_WIDTH - 1) ? ~TOP : TOP;
    localparam int                 COPY   = (j < HALF_S) ? 0 : 1;

    logic [M_WIDTH-1:0] row;

    for (genvar i = 0; i < M_WIDTH; i++) begin : gen_bit
      assign row[i] = (multiplicand_copy[COPY][i] & multiplier_copy[(i < HALF_M) ? 0 : 1][j]) ^ INVERT[i];
    end

    assign partial[j] = WIDTH'(row) << j;
  end

  logic [M_WIDTH-1:0] extra_row;

  for (genvar i = 0; i < M_WIDTH; i++) begin : gen_extra
    assign extra_row[i] = (multiplicand_copy[1][i] & extra[(i < HALF_M) ? 0 : 1]) ^ TOP[i];
  end

  assign partial[S_WIDTH]   = WIDTH'(extra_row);
  assign partial[S_WIDTH+1] = CORRECTION;

  // ---------------------------------------------------------------------------
  // Carry-save levels
  // ---------------------------------------------------------------------------
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int IN     = rows_at(level);
    localparam int GROUPS = IN / 3;
    localparam int OUT    = rows_at(level + 1);

    logic [WIDTH-1:0] rows_in  [IN];
    logic [WIDTH-1:0] rows_out [OUT];

    for (genvar row = 0; row < IN; row++) begin : gen_source
      if (level == 0) begin : gen_partial
        assign rows_in[row] = partial[row];
      end else begin : gen_previous
        assign rows_in[row] = gen_level[level-1].rows_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_compress
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = rows_in[3*group];
      assign y = rows_in[3*group+1];
      assign z = rows_in[3*group+2];
      assign rows_out[2*group]   = x ^ y ^ z;
      assign rows_out[2*group+1] = {(x[WIDTH-2:0] & y[WIDTH-2:0])
                                  | (x[WIDTH-2:0] & z[WIDTH-2:0])
                                  | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < IN; row++) begin : gen_pass
      assign rows_out[row-GROUPS] = rows_in[row];
    end
  end

  always_ff @(posedge clk) begin
    sum   <= gen_level[LEVELS-1].rows_out[0];
    carry <= gen_level[LEVELS-1].rows_out[1];
  end

endmodule
