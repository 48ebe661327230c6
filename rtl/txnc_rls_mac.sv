// =============================================================================
// txnc_rls_mac.sv : complex multiply-accumulate unit of the RLS engine
// =============================================================================

module txnc_rls_mac
  import txnc_rls_pkg::*;
(
  input  logic        clk,
  input  logic        abort,

  // Operands, cycle t + 1
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t         op_operand,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] x_i,
  input  logic [31:0] x_q,
  input  logic [31:0] y_i,
  input  logic [31:0] y_q,
  input  logic [31:0] addend_i,
  input  logic [31:0] addend_q,

  // Later stages of the same operations
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t         op_combine,
  input  op_t         op_acc,
  input  op_t         op_scale,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  lambda_shift,
  input  logic [31:0] lambda,

  // Results, cycle t + 6, in two equal copies
  output logic [31:0] result_i,
  output logic [31:0] result_q,
  output logic [31:0] result_copy_i,
  output logic [31:0] result_copy_q,
  output logic [31:0] alpha,
  output logic        trip_pre,
  output logic        trip_matrix,

  // Matrix write port
  input  logic [1:0]  reload_select,
  input  logic [6:0]  reload_addr,
  input  logic [31:0] reload_data,
  output logic        matrix_we,
  output logic [6:0]  matrix_waddr,
  output logic [63:0] matrix_wdata
);

  localparam int ACC_WIDTH = 72;
  localparam int SLICE     = 24;
  localparam int SLICES    = ACC_WIDTH / SLICE;

  // ---------------------------------------------------------------------------
  // Operand register, cycle t + 1
  // ---------------------------------------------------------------------------
  // X (a + jb) times Y (c + jd), either conjugated, and the sign of the
  // accumulation are folded into the three multiplier operands:
  //   m1 = c (+-a +-b), m2 = a (+-c +-d), m3 = b (+-c +-d),
  //   re = m1 + m3, im = m1 + m2.
  logic        conj_x;
  logic        conj_y;
  logic        subtract;
  logic [5:0]  negate;
  logic [31:0] opnd_a;
  logic [31:0] opnd_b;
  logic [31:0] opnd_c;
  logic [31:0] opnd_d;
  logic [5:0]  opnd_negate;
  logic [5:0]  negate_copy [3];
  logic [31:0] addend0_i;
  logic [31:0] addend0_q;

  assign conj_x   = op_operand.conj_x;
  assign conj_y   = (op_operand.step == STEP_ENERGY)
                  | (op_operand.step == STEP_GAIN)
                  | (op_operand.step == STEP_MATRIX);
  assign subtract = (op_operand.step == STEP_ERROR) | (op_operand.step == STEP_MATRIX);

  // Negation of a, b (m1), c, d (m2) and c, d (m3)
  assign negate[0] = subtract;
  assign negate[1] = subtract ^ conj_x;
  assign negate[2] = !subtract;
  assign negate[3] = subtract ^ conj_y;
  assign negate[4] = !(subtract ^ conj_x);
  assign negate[5] = !(subtract ^ conj_x ^ conj_y);

  always_ff @(posedge clk) begin
    opnd_a      <= x_i;
    opnd_b      <= x_q;
    opnd_c      <= y_i;
    opnd_d      <= y_q;
    opnd_negate <= negate;
    addend0_i   <= addend_i;
    addend0_q   <= addend_q;
  end

  // One copy of the flags for each 11-bit slice of the pre-adders
  for (genvar slice = 0; slice < 3; slice++) begin : gen_negate_copy
    txnc_rls_copy #(.WIDTH(6)) u_negate (
      .clk (clk),
      .d   (negate),
      .q   (negate_copy[slice])
    );
  end

  // ---------------------------------------------------------------------------
  // Pre-adders, cycle t + 2
  // ---------------------------------------------------------------------------
  // A negated term is inverted here and its +1 enters as the carry input.
  // When both terms are negated the second +1 is added in the multiplier as
  // one more row of the multiplicand.

  // Flags of each term, one bit for each slice copy
  logic [2:0] slice_negate [6];

  always_comb begin
    for (int flag = 0; flag < 6; flag++) begin
      for (int slice = 0; slice < 3; slice++) begin
        slice_negate[flag][slice] = negate_copy[slice][flag];
      end
    end
  end

  function automatic logic [32:0] invert(input logic [31:0] u, input logic [2:0] negate_u);
    logic [32:0] wide;
    wide = {u[31], u};
    for (int slice = 0; slice < 3; slice++) begin
      wide[11*slice +: 11] = wide[11*slice +: 11] ^ {11{negate_u[slice]}};
    end
    return wide;
  endfunction

  function automatic logic [32:0] signed_sum(input logic [31:0] u, input logic [2:0] negate_u,
                                             input logic [31:0] v, input logic [2:0] negate_v,
                                             input logic carry);
    return invert(u, negate_u) + invert(v, negate_v) + 33'(carry);
  endfunction

  // Two register copies of every multiplier operand, one for each half of
  // its multiplier's partial products
  logic [32:0] sum1_next;
  logic [32:0] sum2_next;
  logic [32:0] sum3_next;
  logic [63:0] mult_a;
  logic [63:0] mult_b;
  logic [63:0] mult_c;
  logic [65:0] sum1;
  logic [65:0] sum2;
  logic [65:0] sum3;
  logic [1:0]  extra1;
  logic [1:0]  extra2;
  logic [1:0]  extra3;

  assign sum1_next = signed_sum(opnd_a, slice_negate[0], opnd_b, slice_negate[1], opnd_negate[0] | opnd_negate[1]);
  assign sum2_next = signed_sum(opnd_c, slice_negate[2], opnd_d, slice_negate[3], opnd_negate[2] | opnd_negate[3]);
  assign sum3_next = signed_sum(opnd_c, slice_negate[4], opnd_d, slice_negate[5], opnd_negate[4] | opnd_negate[5]);

  for (genvar half = 0; half < 2; half++) begin : gen_operand_copy
    txnc_rls_copy #(.WIDTH(3 * 32 + 3 * 33 + 3)) u_operand (
      .clk (clk),
      .d   ({opnd_a, opnd_b, opnd_c, sum1_next, sum2_next, sum3_next,
             opnd_negate[0] & opnd_negate[1], opnd_negate[2] & opnd_negate[3], opnd_negate[4] & opnd_negate[5]}),
      .q   ({mult_a[32*half +: 32], mult_b[32*half +: 32], mult_c[32*half +: 32],
             sum1[33*half +: 33], sum2[33*half +: 33], sum3[33*half +: 33],
             extra1[half], extra2[half], extra3[half]})
    );
  end

  // Addend travels beside the product
  logic [31:0] addend1_i;
  logic [31:0] addend1_q;
  logic [31:0] addend2_i;
  logic [31:0] addend2_q;
  logic [31:0] addend3_i;
  logic [31:0] addend3_q;

  always_ff @(posedge clk) begin
    addend1_i <= addend0_i;
    addend1_q <= addend0_q;
    addend2_i <= addend1_i;
    addend2_q <= addend1_q;
    addend3_i <= addend2_i;
    addend3_q <= addend2_q;
  end

  // ---------------------------------------------------------------------------
  // Multipliers, cycle t + 3
  // ---------------------------------------------------------------------------
  logic [ACC_WIDTH-1:0] m1_sum;
  logic [ACC_WIDTH-1:0] m1_carry;
  logic [ACC_WIDTH-1:0] m2_sum;
  logic [ACC_WIDTH-1:0] m2_carry;
  logic [ACC_WIDTH-1:0] m3_sum;
  logic [ACC_WIDTH-1:0] m3_carry;

  txnc_rls_mult u_mult1 (
    .clk          (clk),
    .multiplicand (mult_c),
    .multiplier   (sum1),
    .extra        (extra1),
    .sum          (m1_sum),
    .carry        (m1_carry)
  );

  txnc_rls_mult u_mult2 (
    .clk          (clk),
    .multiplicand (mult_a),
    .multiplier   (sum2),
    .extra        (extra2),
    .sum          (m2_sum),
    .carry        (m2_carry)
  );

  txnc_rls_mult u_mult3 (
    .clk          (clk),
    .multiplicand (mult_b),
    .multiplier   (sum3),
    .extra        (extra3),
    .sum          (m3_sum),
    .carry        (m3_carry)
  );

  // ---------------------------------------------------------------------------
  // Complex combine in carry-save form, cycle t + 4
  // ---------------------------------------------------------------------------
  function automatic logic [2*ACC_WIDTH-1:0] compress(input logic [ACC_WIDTH-1:0] x,
                                                      input logic [ACC_WIDTH-1:0] y,
                                                      input logic [ACC_WIDTH-1:0] z);
    logic [ACC_WIDTH-1:0] carry;
    carry = {(x[ACC_WIDTH-2:0] & y[ACC_WIDTH-2:0])
           | (x[ACC_WIDTH-2:0] & z[ACC_WIDTH-2:0])
           | (y[ACC_WIDTH-2:0] & z[ACC_WIDTH-2:0]), 1'b0};
    return {carry, x ^ y ^ z};
  endfunction

  logic [2*ACC_WIDTH-1:0] real_first;
  logic [2*ACC_WIDTH-1:0] imag_first;
  logic [ACC_WIDTH-1:0]   real_sum;
  logic [ACC_WIDTH-1:0]   real_carry;
  logic [ACC_WIDTH-1:0]   imag_sum;
  logic [ACC_WIDTH-1:0]   imag_carry;

  assign real_first = compress(m1_sum, m1_carry, m3_sum);
  assign imag_first = compress(m1_sum, m1_carry, m2_sum);

  always_ff @(posedge clk) begin
    {real_carry, real_sum} <= compress(real_first[ACC_WIDTH-1:0], real_first[2*ACC_WIDTH-1:ACC_WIDTH], m3_carry);
    {imag_carry, imag_sum} <= compress(imag_first[ACC_WIDTH-1:0], imag_first[2*ACC_WIDTH-1:ACC_WIDTH], m2_carry);
  end

  // ---------------------------------------------------------------------------
  // Accumulator, cycle t + 5
  // ---------------------------------------------------------------------------
  // The first product of a sum takes the addend, every other one the
  // accumulator. The selects are decoded a cycle early, one copy per slice.
  // The accumulator has no enable: an operation outside a sum overwrites it,
  // and a sum's products arrive in consecutive cycles.
  logic [3:0] base_real_next;
  logic [3:0] base_imag_next;

  always_comb begin
    base_real_next    = '0;
    base_imag_next    = '0;
    base_real_next[0] = !op_combine.first;
    base_imag_next[0] = !op_combine.first;
    if (op_combine.first) begin
      case (op_combine.step)
        STEP_ALPHA: begin
          base_real_next[1] = 1'b1;
        end
        STEP_MATRIX: begin
          base_real_next[1] = 1'b1;
          base_imag_next[1] = 1'b1;
        end
        STEP_ERROR: begin
          base_real_next[2] = 1'b1;
          base_imag_next[2] = 1'b1;
        end
        STEP_COEF: begin
          base_real_next[3] = 1'b1;
          base_imag_next[3] = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  logic [ACC_WIDTH-1:0] acc_real;
  logic [ACC_WIDTH-1:0] acc_imag;
  logic [ACC_WIDTH-1:0] addend24_i;
  logic [ACC_WIDTH-1:0] addend37_i;
  logic [ACC_WIDTH-1:0] addend20_i;
  logic [ACC_WIDTH-1:0] addend24_q;
  logic [ACC_WIDTH-1:0] addend37_q;
  logic [ACC_WIDTH-1:0] addend20_q;
  logic [ACC_WIDTH-1:0] base_real;
  logic [ACC_WIDTH-1:0] base_imag;

  // Addend alignment: 2^24 (alpha, matrix), 2^37 (error), 2^20 (coefficient)
  assign addend24_i = ACC_WIDTH'($signed(addend3_i)) << 24;
  assign addend37_i = ACC_WIDTH'($signed(addend3_i)) << 37;
  assign addend20_i = ACC_WIDTH'($signed(addend3_i)) << 20;
  assign addend24_q = ACC_WIDTH'($signed(addend3_q)) << 24;
  assign addend37_q = ACC_WIDTH'($signed(addend3_q)) << 37;
  assign addend20_q = ACC_WIDTH'($signed(addend3_q)) << 20;

  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_acc_slice
    localparam int LOW = slice * SLICE;

    logic [3:0] real_select;
    logic [3:0] imag_select;

    txnc_rls_copy #(.WIDTH(8)) u_select (
      .clk (clk),
      .d   ({base_imag_next, base_real_next}),
      .q   ({imag_select, real_select})
    );

    assign base_real[LOW +: SLICE] = ({SLICE{real_select[0]}} & acc_real[LOW +: SLICE])
                                   | ({SLICE{real_select[1]}} & addend24_i[LOW +: SLICE])
                                   | ({SLICE{real_select[2]}} & addend37_i[LOW +: SLICE])
                                   | ({SLICE{real_select[3]}} & addend20_i[LOW +: SLICE]);
    assign base_imag[LOW +: SLICE] = ({SLICE{imag_select[0]}} & acc_imag[LOW +: SLICE])
                                   | ({SLICE{imag_select[1]}} & addend24_q[LOW +: SLICE])
                                   | ({SLICE{imag_select[2]}} & addend37_q[LOW +: SLICE])
                                   | ({SLICE{imag_select[3]}} & addend20_q[LOW +: SLICE]);
  end

  logic [2*ACC_WIDTH-1:0] real_rows;
  logic [2*ACC_WIDTH-1:0] imag_rows;

  assign real_rows = compress(base_real, real_sum, real_carry);
  assign imag_rows = compress(base_imag, imag_sum, imag_carry);

  always_ff @(posedge clk) begin
    acc_real <= real_rows[ACC_WIDTH-1:0] + real_rows[2*ACC_WIDTH-1:ACC_WIDTH];
    acc_imag <= imag_rows[ACC_WIDTH-1:0] + imag_rows[2*ACC_WIDTH-1:ACC_WIDTH];
  end

  // ---------------------------------------------------------------------------
  // Shift and saturation, cycle t + 6
  // ---------------------------------------------------------------------------
  // Shift selects, one copy for each part: 7 (regressor), 28 (error),
  // 25 (gain k), 20 (coefficient), 24 (every other step)
  logic [4:0] shift_next;
  logic [4:0] shift_real [2];
  logic [4:0] shift_imag [2];

  always_comb begin
    shift_next = 5'b10000;
    case (op_acc.step)
      STEP_REGRESSOR: shift_next = 5'b00001;
      STEP_ERROR:     shift_next = 5'b00010;
      STEP_KGAIN:     shift_next = 5'b00100;
      STEP_COEF:      shift_next = 5'b01000;
      default:        shift_next = 5'b10000;
    endcase
  end

  for (genvar copy = 0; copy < 2; copy++) begin : gen_shift_copy
    txnc_rls_copy #(.WIDTH(5)) u_shift_real (
      .clk (clk),
      .d   (shift_next),
      .q   (shift_real[copy])
    );

    txnc_rls_copy #(.WIDTH(5)) u_shift_imag (
      .clk (clk),
      .d   (shift_next),
      .q   (shift_imag[copy])
    );
  end

  // sat32 of acc >>> shift for each shift of the select order, then 24 and 25
  // for the guard
  function automatic int shift_of(input int index);
    case (index)
      0:       return 7;
      1:       return 28;
      2:       return 25;
      3:       return 20;
      default: return 24;
    endcase
  endfunction

  logic [4:0] sat_real_at;
  logic [4:0] sat_imag_at;

  for (genvar index = 0; index < 5; index++) begin : gen_range
    txnc_rls_range #(
      .WIDTH (ACC_WIDTH),
      .LOW   (31 + shift_of(index))
    ) u_range_real (
      .value     (acc_real),
      .saturated (sat_real_at[index])
    );

    txnc_rls_range #(
      .WIDTH (ACC_WIDTH),
      .LOW   (31 + shift_of(index))
    ) u_range_imag (
      .value     (acc_imag),
      .saturated (sat_imag_at[index])
    );
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] shifted(input logic [ACC_WIDTH-1:0] acc,
                                          input logic [4:0] select);
    return ({32{select[0]}} & acc[7 +: 32])
         | ({32{select[1]}} & acc[28 +: 32])
         | ({32{select[2]}} & acc[25 +: 32])
         | ({32{select[3]}} & acc[20 +: 32])
         | ({32{select[4]}} & acc[24 +: 32]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */


  function automatic logic [31:0] limit(input logic negative);
    return negative ? 32'h8000_0000 : 32'h7FFF_FFFF;
  endfunction

  // The second copy feeds the coefficient and regressor registers, so that
  // each result net drives half of the vector registers
  logic [1:0] sat_real;
  logic [1:0] sat_imag;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_sat_copy
    assign sat_real[copy] = |(sat_real_at & shift_real[copy]);
    assign sat_imag[copy] = |(sat_imag_at & shift_imag[copy]);
  end

  assign result_i      = sat_real[0] ? limit(acc_real[ACC_WIDTH-1]) : shifted(acc_real, shift_real[0]);
  assign result_q      = sat_imag[0] ? limit(acc_imag[ACC_WIDTH-1]) : shifted(acc_imag, shift_imag[0]);
  assign result_copy_i = sat_real[1] ? limit(acc_real[ACC_WIDTH-1]) : shifted(acc_real, shift_real[1]);
  assign result_copy_q = sat_imag[1] ? limit(acc_imag[ACC_WIDTH-1]) : shifted(acc_imag, shift_imag[1]);

  // ---------------------------------------------------------------------------
  // Guard conditions of the gain, alpha and gain k steps
  // ---------------------------------------------------------------------------
  // Each check uses the fixed shift of its step. The gain and alpha checks are
  // registered. The gain k check stays combinational, because the control
  // unit needs it before the last coefficient operation of a filter word
  // leaves the sequencer.
  logic [2:0] final_next;
  logic       final_gain;
  logic       final_alpha;
  logic       final_kgain;
  logic       sat24_real;
  logic       sat24_imag;
  logic       sat25_real;
  logic       sat25_imag;
  logic       alpha_low;
  logic       trip_early;

  assign final_next[0] = op_acc.valid & op_acc.last & (op_acc.step == STEP_GAIN);
  assign final_next[1] = op_acc.valid & op_acc.last & (op_acc.step == STEP_ALPHA);
  assign final_next[2] = op_acc.valid & op_acc.last & (op_acc.step == STEP_KGAIN);

  always_ff @(posedge clk) begin
    {final_kgain, final_alpha, final_gain} <= final_next;
  end

  assign sat24_real = sat_real_at[4];
  assign sat24_imag = sat_imag_at[4];
  assign sat25_real = sat_real_at[2];
  assign sat25_imag = sat_imag_at[2];
  assign alpha_low  = $signed(acc_real[55:24]) < $signed(lambda);

  // A flag left over from an abandoned block is cleared with the guard of
  // the next block, so these registers take no abort
  always_ff @(posedge clk) begin
    trip_early <= (final_gain & (sat24_real | sat24_imag))
                | (final_alpha & (sat24_real | alpha_low));
  end

  assign trip_pre = trip_early | (final_kgain & (sat25_real | sat25_imag));

  // Alpha for the divider, without the shift selection
  assign alpha = sat24_real ? limit(acc_real[ACC_WIDTH-1]) : acc_real[55:24];

  // ---------------------------------------------------------------------------
  // Matrix entry: T and T >>> s, cycle t + 6
  // ---------------------------------------------------------------------------
  // T >>> s is taken straight from the accumulator, beside T, so that the
  // 1 + 2^-s scaling is a single add in the next cycle. An unsaturated T
  // equals acc[55:24], so T >>> s equals acc[24 + s +: 32].
  logic [3:0] shift_copy [8];

  for (genvar part = 0; part < 8; part++) begin : gen_lambda_copy
    txnc_rls_copy #(.WIDTH(4)) u_lambda_shift (
      .clk (clk),
      .d   (lambda_shift),
      .q   (shift_copy[part])
    );
  end

  // Two more checks of the 2^24 field for the entry registers
  logic [1:0] entry_clamp_real;
  logic [1:0] entry_clamp_imag;

  for (genvar copy = 0; copy < 2; copy++) begin : gen_entry_range
    txnc_rls_range #(
      .WIDTH (ACC_WIDTH),
      .LOW   (55)
    ) u_range_real (
      .value     (acc_real),
      .saturated (entry_clamp_real[copy])
    );

    txnc_rls_range #(
      .WIDTH (ACC_WIDTH),
      .LOW   (55)
    ) u_range_imag (
      .value     (acc_imag),
      .saturated (entry_clamp_imag[copy])
    );
  end

  // Byte p of T >>> s, from copy p of s: bits 24 + s + 8 p + 7 to 24 + s + 8 p
  // of the accumulator, or the limit shifted by s
  function automatic logic [7:0] shifted_byte(input logic [ACC_WIDTH-1:0] acc, input logic clamp,
                                              input int part);
    logic [ACC_WIDTH-1:0] moved;
    logic [31:0]          limit_moved;
    moved       = acc >> shift_copy[part];
    limit_moved = {32{acc[ACC_WIDTH-1]}} ^ (32'h7FFF_FFFF >> shift_copy[part]);
    return clamp ? limit_moved[8*(part%4) +: 8] : moved[24+8*(part%4) +: 8];
  endfunction

  logic [31:0] entry_real;
  logic [31:0] entry_imag;
  logic [31:0] entry_shift_real;
  logic [31:0] entry_shift_imag;
  logic        entry_sat;

  always_ff @(posedge clk) begin
    entry_real <= entry_clamp_real[0] ? limit(acc_real[ACC_WIDTH-1]) : acc_real[55:24];
    entry_imag <= entry_clamp_imag[0] ? limit(acc_imag[ACC_WIDTH-1]) : acc_imag[55:24];
    entry_sat  <= entry_clamp_real[0] | entry_clamp_imag[0];
    for (int part = 0; part < 4; part++) begin
      entry_shift_real[8*part +: 8] <= shifted_byte(acc_real, entry_clamp_real[1], part);
      entry_shift_imag[8*part +: 8] <= shifted_byte(acc_imag, entry_clamp_imag[1], part + 4);
    end
  end

  // ---------------------------------------------------------------------------
  // Matrix entry: 1 + 2^-s scaling and write data, cycle t + 7
  // ---------------------------------------------------------------------------
  logic [32:0] scaled_real;
  logic [32:0] scaled_imag;
  logic        scaled_sat_real;
  logic        scaled_sat_imag;
  logic        scale_active;
  logic        diagonal;

  assign scaled_real     = {entry_real[31], entry_real} + {entry_shift_real[31], entry_shift_real};
  assign scaled_imag     = {entry_imag[31], entry_imag} + {entry_shift_imag[31], entry_shift_imag};
  assign scaled_sat_real = scaled_real[32] != scaled_real[31];
  assign scaled_sat_imag = scaled_imag[32] != scaled_imag[31];
  assign scale_active    = op_scale.valid & (op_scale.step == STEP_MATRIX);
  assign diagonal        = op_scale.row == op_scale.col;

  logic [31:0] write_real;
  logic [31:0] write_imag;

  always_comb begin
    write_real = scaled_real[31:0];
    write_imag = scaled_imag[31:0];
    if (scaled_sat_real) begin
      write_real = limit(scaled_real[32]);
    end
    if (scaled_sat_imag) begin
      write_imag = limit(scaled_imag[32]);
    end
    if (diagonal) begin
      write_imag = '0;
    end
  end

  // Write register beside the macro pins. It has no enable, because the
  // macro takes it only with matrix_we.
  always_ff @(posedge clk) begin
    if (abort) begin
      matrix_we   <= 1'b0;
      trip_matrix <= 1'b0;
    end else begin
      matrix_we   <= scale_active | reload_select[0];
      trip_matrix <= scale_active & (entry_sat | scaled_sat_real | scaled_sat_imag);
    end
  end

  always_ff @(posedge clk) begin
    matrix_waddr        <= reload_select[0] ? reload_addr : op_scale.addr;
    matrix_wdata[31:0]  <= reload_select[0] ? reload_data : write_real;
    matrix_wdata[63:32] <= reload_select[1] ? 32'd0 : write_imag;
  end

endmodule
