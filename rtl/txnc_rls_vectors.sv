// =============================================================================
// txnc_rls_vectors.sv : regressor, gain and coefficient registers of the engine
// =============================================================================

module txnc_rls_vectors
  import txnc_rls_pkg::*;
#(
  parameter int MEM_DEPTH = 4
) (
  input  logic                      clk,

  // Block set-up
  input  logic                      filter_kind,
  input  logic                      load_coef,
  input  logic [3*MEM_DEPTH*32-1:0] model_coef,
  input  logic [8*32-1:0]           filter_coef,
  input  logic [3:0]                lambda_shift,
  output logic [31:0]               lambda,

  // Operand selection, decoded in cycle t for cycle t + 1
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t                       op_issue,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]               matrix_rdata,
  input  logic [125:0]              rd_basis,
  input  logic [63:0]               rd_outrx,
  input  logic [31:0]               reciprocal,
  output logic [31:0]               x_i,
  output logic [31:0]               x_q,
  output logic [31:0]               y_i,
  output logic [31:0]               y_q,
  output logic [31:0]               addend_i,
  output logic [31:0]               addend_q,

  // Results, decoded in cycle t + 5 for cycle t + 6
  /* verilator lint_off UNUSEDSIGNAL */
  input  op_t                       op_acc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]               result_i,
  input  logic [31:0]               result_q,
  input  logic [31:0]               result_copy_i,
  input  logic [31:0]               result_copy_q,
  output logic [31:0]               energy,

  // Coefficient write-out
  input  logic [3:0]                write_index,
  output logic [31:0]               coef_word
);

  localparam int NUM = 3 * MEM_DEPTH;
  localparam int TAPS = 8;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [31:0] u_i [NUM];
  logic [31:0] u_q [NUM];
  logic [31:0] g_i [NUM];
  logic [31:0] g_q [NUM];
  logic [31:0] k_i [NUM];
  logic [31:0] k_q [NUM];
  logic [31:0] w_i [NUM];
  logic [31:0] w_q [NUM];
  logic [31:0] e_i;
  logic [31:0] e_q;
  logic [31:0] d_i;
  logic [31:0] d_q;

  // Forgetting factor, 2^20 - 2^(20 - s)
  always_ff @(posedge clk) begin
    lambda <= 32'h0010_0000 - (32'h0010_0000 >> lambda_shift);
  end

  // ---------------------------------------------------------------------------
  // Write enables, decoded a cycle early with one copy for each part
  // ---------------------------------------------------------------------------
  // Every register word of 32 bits has its own enable flop, so that no enable
  // drives more than one word.
  logic            acc_final;
  logic [NUM-1:0]  gain_next;
  logic [NUM-1:0]  kgain_next;
  logic [NUM-1:0]  coef_next;
  logic [NUM-1:0]  group_next;
  logic [NUM-1:0]  model_load_next;
  logic [NUM-1:0]  filter_load_next;
  logic [TAPS-1:0] shift_next;
  logic [1:0]      scalar_next;
  logic            take_d_next;

  assign acc_final = op_acc.valid & op_acc.last;

  always_comb begin
    for (int j = 0; j < NUM; j++) begin
      gain_next[j]  = acc_final & (op_acc.step == STEP_GAIN) & (op_acc.row == 4'(j));
      kgain_next[j] = acc_final & (op_acc.step == STEP_KGAIN) & (op_acc.col == 4'(j));
      coef_next[j]  = acc_final & (op_acc.step == STEP_COEF) & (op_acc.col == 4'(j));
      group_next[j] = acc_final & (op_acc.step == STEP_REGRESSOR) & (op_acc.row[1:0] == 2'(j / MEM_DEPTH));
      model_load_next[j]  = load_coef & !filter_kind;
      filter_load_next[j] = load_coef & filter_kind & (j < TAPS);
    end
  end

  assign shift_next     = {TAPS{op_issue.valid & (op_issue.step == STEP_READ)}};
  assign scalar_next[0] = acc_final & (op_acc.step == STEP_ERROR);
  assign scalar_next[1] = acc_final & (op_acc.step == STEP_ENERGY);
  assign take_d_next    = op_issue.valid
                        & ((op_issue.step == STEP_READ)
                         | ((op_issue.step == STEP_REGRESSOR) & (op_issue.col == 4'd0)));

  logic [NUM-1:0] gain_we   [2];
  logic [NUM-1:0] kgain_we  [2];
  logic [NUM-1:0] coef_we   [2];
  logic [NUM-1:0] group_we  [2];
  logic [NUM-1:0] model_load  [2];
  logic [NUM-1:0] filter_load [2];
  logic [NUM-1:0] filter_we [2];
  logic [1:0]     error_we;
  logic [1:0]     take_d;
  logic           energy_we;

  for (genvar part = 0; part < 2; part++) begin : gen_part_enable
    for (genvar j = 0; j < NUM; j++) begin : gen_word
      txnc_rls_copy #(.WIDTH(6)) u_enable (
        .clk (clk),
        .d   ({filter_load_next[j], model_load_next[j], group_next[j], coef_next[j], kgain_next[j],
               gain_next[j]}),
        .q   ({filter_load[part][j], model_load[part][j], group_we[part][j], coef_we[part][j],
               kgain_we[part][j], gain_we[part][j]})
      );

      if (j < TAPS) begin : gen_tap
        txnc_rls_copy u_shift (
          .clk (clk),
          .d   (shift_next[j]),
          .q   (filter_we[part][j])
        );
      end else begin : gen_no_tap
        assign filter_we[part][j] = 1'b0;
      end
    end

    txnc_rls_copy #(.WIDTH(2)) u_scalar (
      .clk (clk),
      .d   ({take_d_next, scalar_next[0]}),
      .q   ({take_d[part], error_we[part]})
    );
  end

  txnc_rls_copy u_energy (
    .clk (clk),
    .d   (scalar_next[1]),
    .q   (energy_we)
  );

  // ---------------------------------------------------------------------------
  // Regressor
  // ---------------------------------------------------------------------------
  logic [31:0] y_new_i;
  logic [31:0] y_new_q;

  assign y_new_i = {{7{rd_outrx[47]}}, rd_outrx[47:32], 9'd0};
  assign y_new_q = {{7{rd_outrx[63]}}, rd_outrx[63:48], 9'd0};

  // A model result enters tap 0 of its order and pushes the older taps along.
  // A result and a filter shift never meet, so the result takes the last mux.
  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM; j++) begin
      if (group_we[0][j]) begin
        u_i[j] <= ((j % MEM_DEPTH) == 0) ? result_copy_i : u_i[(j+NUM-1)%NUM];
      end else if (filter_we[0][j]) begin
        u_i[j] <= (j == 0) ? y_new_i : u_i[(j+NUM-1)%NUM];
      end
      if (group_we[1][j]) begin
        u_q[j] <= ((j % MEM_DEPTH) == 0) ? result_copy_q : u_q[(j+NUM-1)%NUM];
      end else if (filter_we[1][j]) begin
        u_q[j] <= (j == 0) ? y_new_q : u_q[(j+NUM-1)%NUM];
      end
    end
  end

  // Desired signal, from the read of the newest word
  always_ff @(posedge clk) begin
    if (take_d[0]) begin
      d_i <= {{16{rd_outrx[15]}}, rd_outrx[15:0]};
    end
    if (take_d[1]) begin
      d_q <= {{16{rd_outrx[31]}}, rd_outrx[31:16]};
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM; j++) begin
      if (gain_we[0][j]) begin
        g_i[j] <= result_i;
      end
      if (gain_we[1][j]) begin
        g_q[j] <= result_q;
      end
      if (kgain_we[0][j]) begin
        k_i[j] <= result_i;
      end
      if (kgain_we[1][j]) begin
        k_q[j] <= result_q;
      end
    end
  end

  // Coefficients start from the words in use, Q2.14 to Q4.28. The load comes
  // a cycle after load_coef, long before the first error operation, and never
  // meets a result.
  function automatic logic [31:0] widen(input logic [15:0] word);
    return {{2{word[15]}}, word, 14'd0};
  endfunction

  always_ff @(posedge clk) begin
    for (int j = 0; j < NUM; j++) begin
      if (coef_we[0][j]) begin
        w_i[j] <= result_copy_i;
      end else if (model_load[0][j]) begin
        w_i[j] <= widen(model_coef[32*j +: 16]);
      end else if (filter_load[0][j]) begin
        w_i[j] <= widen(filter_coef[32*(j%TAPS) +: 16]);
      end
      if (coef_we[1][j]) begin
        w_q[j] <= result_copy_q;
      end else if (model_load[1][j]) begin
        w_q[j] <= widen(model_coef[32*j+16 +: 16]);
      end else if (filter_load[1][j]) begin
        w_q[j] <= widen(filter_coef[32*(j%TAPS)+16 +: 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_we[0]) begin
      e_i <= result_i;
    end
    if (error_we[1]) begin
      e_q <= result_q;
    end
    if (energy_we) begin
      energy <= result_i;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand selects, decoded a cycle early
  // ---------------------------------------------------------------------------
  // Each 32-bit operand word and each vector read has its own copy of its
  // one-hot select, registered from the operation one stage ahead.
  logic [NUM-1:0]  col_next;
  logic [NUM-1:0]  k_next;
  logic [TAPS-1:0] tap_next;
  logic [2:0]      order_next;
  logic [4:0]      x_next;
  logic [5:0]      y_next;
  logic [3:0]      addend_next;
  logic [3:0]      k_row;

  assign k_row = (op_issue.step == STEP_MATRIX) ? op_issue.row : op_issue.col;

  always_comb begin
    for (int j = 0; j < NUM; j++) begin
      col_next[j] = op_issue.col == 4'(j);
      k_next[j]   = k_row == 4'(j);
    end
    for (int t = 0; t < TAPS; t++) begin
      tap_next[t] = op_issue.col[2:0] == 3'(t);
    end
    order_next[0] = (op_issue.row[1:0] != 2'd1) & (op_issue.row[1:0] != 2'd2);
    order_next[1] = op_issue.row[1:0] == 2'd1;
    order_next[2] = op_issue.row[1:0] == 2'd2;
  end

  // x from u, h, the matrix, g or k, y from u, b, w, the reciprocal, e or g,
  // and the addend from lambda, d, w or the matrix
  always_comb begin
    x_next      = 5'b00001;
    y_next      = 6'b000001;
    addend_next = '0;
    case (op_issue.step)
      STEP_REGRESSOR: begin
        x_next = 5'b00010;
        y_next = 6'b000010;
      end
      STEP_GAIN: begin
        x_next = 5'b00100;
      end
      STEP_ALPHA: begin
        x_next      = 5'b01000;
        addend_next = 4'b0001;
      end
      STEP_ERROR: begin
        y_next      = 6'b000100;
        addend_next = 4'b0010;
      end
      STEP_KGAIN: begin
        x_next = 5'b01000;
        y_next = 6'b001000;
      end
      STEP_COEF: begin
        x_next      = 5'b10000;
        y_next      = 6'b010000;
        addend_next = 4'b0100;
      end
      STEP_MATRIX: begin
        x_next      = 5'b10000;
        y_next      = 6'b100000;
        addend_next = 4'b1000;
      end
      default: begin
      end
    endcase
  end

  logic [NUM-1:0]  u_select [2];
  logic [NUM-1:0]  g_select [2];
  logic [NUM-1:0]  k_select [2];
  logic [NUM-1:0]  w_select [2];
  logic [TAPS-1:0] h_select [2];
  logic [2:0]      b_select [2];
  logic [4:0]      x_select [2];
  logic [5:0]      y_select [2];
  logic [3:0]      addend_select [2];

  for (genvar part = 0; part < 2; part++) begin : gen_part_select
    txnc_rls_copy #(.WIDTH(NUM)) u_u_select (
      .clk (clk),
      .d   (col_next),
      .q   (u_select[part])
    );

    txnc_rls_copy #(.WIDTH(NUM)) u_g_select (
      .clk (clk),
      .d   (col_next),
      .q   (g_select[part])
    );

    txnc_rls_copy #(.WIDTH(NUM)) u_k_select (
      .clk (clk),
      .d   (k_next),
      .q   (k_select[part])
    );

    txnc_rls_copy #(.WIDTH(NUM)) u_w_select (
      .clk (clk),
      .d   (col_next),
      .q   (w_select[part])
    );

    txnc_rls_copy #(.WIDTH(TAPS + 3)) u_tap_select (
      .clk (clk),
      .d   ({order_next, tap_next}),
      .q   ({b_select[part], h_select[part]})
    );

    txnc_rls_copy #(.WIDTH(15)) u_operand_select (
      .clk (clk),
      .d   ({addend_next, y_next, x_next}),
      .q   ({addend_select[part], y_select[part], x_select[part]})
    );
  end

  // ---------------------------------------------------------------------------
  // Operand selection, cycle t + 1
  // ---------------------------------------------------------------------------
  logic [31:0] u_sel_i;
  logic [31:0] u_sel_q;
  logic [31:0] g_sel_i;
  logic [31:0] g_sel_q;
  logic [31:0] k_sel_i;
  logic [31:0] k_sel_q;
  logic [31:0] w_sel_i;
  logic [31:0] w_sel_q;
  logic [31:0] h_i;
  logic [31:0] h_q;
  logic [31:0] b_i;
  logic [31:0] b_q;

  always_comb begin
    u_sel_i = '0;
    u_sel_q = '0;
    g_sel_i = '0;
    g_sel_q = '0;
    k_sel_i = '0;
    k_sel_q = '0;
    w_sel_i = '0;
    w_sel_q = '0;
    for (int j = 0; j < NUM; j++) begin
      u_sel_i = u_sel_i | ({32{u_select[0][j]}} & u_i[j]);
      u_sel_q = u_sel_q | ({32{u_select[1][j]}} & u_q[j]);
      g_sel_i = g_sel_i | ({32{g_select[0][j]}} & g_i[j]);
      g_sel_q = g_sel_q | ({32{g_select[1][j]}} & g_q[j]);
      k_sel_i = k_sel_i | ({32{k_select[0][j]}} & k_i[j]);
      k_sel_q = k_sel_q | ({32{k_select[1][j]}} & k_q[j]);
      w_sel_i = w_sel_i | ({32{w_select[0][j]}} & w_i[j]);
      w_sel_q = w_sel_q | ({32{w_select[1][j]}} & w_q[j]);
    end
  end

  // Filter tap for the model regressor
  always_comb begin
    h_i = '0;
    h_q = '0;
    for (int t = 0; t < TAPS; t++) begin
      h_i = h_i | ({32{h_select[0][t]}} & {{16{filter_coef[32*t+15]}}, filter_coef[32*t +: 16]});
      h_q = h_q | ({32{h_select[1][t]}} & {{16{filter_coef[32*t+31]}}, filter_coef[32*t+16 +: 16]});
    end
  end

  // Basis term of the order in row
  always_comb begin
    b_i = ({32{b_select[0][0]}} & {{11{rd_basis[20]}}, rd_basis[20:0]})
        | ({32{b_select[0][1]}} & {{11{rd_basis[62]}}, rd_basis[62:42]})
        | ({32{b_select[0][2]}} & {{11{rd_basis[104]}}, rd_basis[104:84]});
    b_q = ({32{b_select[1][0]}} & {{11{rd_basis[41]}}, rd_basis[41:21]})
        | ({32{b_select[1][1]}} & {{11{rd_basis[83]}}, rd_basis[83:63]})
        | ({32{b_select[1][2]}} & {{11{rd_basis[125]}}, rd_basis[125:105]});
  end

  assign x_i = ({32{x_select[0][0]}} & u_sel_i)
             | ({32{x_select[0][1]}} & h_i)
             | ({32{x_select[0][2]}} & matrix_rdata[31:0])
             | ({32{x_select[0][3]}} & g_sel_i)
             | ({32{x_select[0][4]}} & k_sel_i);
  assign x_q = ({32{x_select[1][0]}} & u_sel_q)
             | ({32{x_select[1][1]}} & h_q)
             | ({32{x_select[1][2]}} & matrix_rdata[63:32])
             | ({32{x_select[1][3]}} & g_sel_q)
             | ({32{x_select[1][4]}} & k_sel_q);

  // The reciprocal is real, so y_q has no term for it
  assign y_i = ({32{y_select[0][0]}} & u_sel_i)
             | ({32{y_select[0][1]}} & b_i)
             | ({32{y_select[0][2]}} & w_sel_i)
             | ({32{y_select[0][3]}} & reciprocal)
             | ({32{y_select[0][4]}} & e_i)
             | ({32{y_select[0][5]}} & g_sel_i);
  assign y_q = ({32{y_select[1][0]}} & u_sel_q)
             | ({32{y_select[1][1]}} & b_q)
             | ({32{y_select[1][2]}} & w_sel_q)
             | ({32{y_select[1][4]}} & e_q)
             | ({32{y_select[1][5]}} & g_sel_q);

  // Lambda is real, so addend_q has no term for it
  assign addend_i = ({32{addend_select[0][0]}} & lambda)
                  | ({32{addend_select[0][1]}} & d_i)
                  | ({32{addend_select[0][2]}} & w_sel_i)
                  | ({32{addend_select[0][3]}} & matrix_rdata[31:0]);
  assign addend_q = ({32{addend_select[1][1]}} & d_q)
                  | ({32{addend_select[1][2]}} & w_sel_q)
                  | ({32{addend_select[1][3]}} & matrix_rdata[63:32]);

  // Coefficient word for the write-out, from its own decode of the index
  logic [NUM-1:0] write_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]    write_i;
  logic [31:0]    write_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    write_i = '0;
    write_q = '0;
    for (int j = 0; j < NUM; j++) begin
      write_select[j] = write_index == 4'(j);
      write_i         = write_i | ({32{write_select[j]}} & w_i[j]);
      write_q         = write_q | ({32{write_select[j]}} & w_q[j]);
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient word, Q4.28 to Q2.14
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] to_word(input logic [17:0] high);
    if ((high[17:15] == 3'b000) || (high[17:15] == 3'b111)) begin
      return high[15:0];
    end
    return high[17] ? 16'h8000 : 16'h7FFF;
  endfunction

  assign coef_word = {to_word(write_q[31:14]), to_word(write_i[31:14])};

endmodule
