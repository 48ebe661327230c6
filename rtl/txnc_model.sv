// =============================================================================
// txnc_model.sv : memory-polynomial model on time-multiplexed lanes
// =============================================================================

module txnc_model #(
  parameter int MEM_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [1:0]                  slot_phase,
  input  logic                        entry_shift,
  input  logic [20:0]                 b1_i,
  input  logic [20:0]                 b1_q,
  input  logic [20:0]                 b3_i,
  input  logic [20:0]                 b3_q,
  input  logic [20:0]                 b5_i,
  input  logic [20:0]                 b5_q,
  input  logic [3*MEM_DEPTH*32-1:0]   model_coef,
  output logic [125:0]                last_basis,
  output logic [15:0]                 y_i,
  output logic [15:0]                 y_q
);

  localparam int NUM_MODEL = 3 * MEM_DEPTH;
  localparam int LANES     = (NUM_MODEL + 3) / 4;
  localparam int SUM_WIDTH = 44;

  // Product j = 4 lane + step uses coefficient word j, which holds a[k][m]
  // with k = j / MEM_DEPTH and m = j mod MEM_DEPTH. Steps 0 to 3 fall in
  // phases 1, 2, 3 and 0, so the coefficients must not change except at the
  // end of phase 0.

  // ---------------------------------------------------------------------------
  // Term history, taps 1 to MEM_DEPTH - 1
  // ---------------------------------------------------------------------------
  logic [20:0] term_i [3];
  logic [20:0] term_q [3];
  logic [20:0] history_i [3][MEM_DEPTH-1];
  logic [20:0] history_q [3][MEM_DEPTH-1];

  assign term_i[0] = b1_i;
  assign term_q[0] = b1_q;
  assign term_i[1] = b3_i;
  assign term_q[1] = b3_q;
  assign term_i[2] = b5_i;
  assign term_q[2] = b5_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 3; k++) begin
        for (int m = 0; m < MEM_DEPTH - 1; m++) begin
          history_i[k][m] <= '0;
          history_q[k][m] <= '0;
        end
      end
    end else if (entry_shift) begin
      for (int k = 0; k < 3; k++) begin
        history_i[k][0] <= term_i[k];
        history_q[k][0] <= term_q[k];
        for (int m = 1; m < MEM_DEPTH - 1; m++) begin
          history_i[k][m] <= history_i[k][m-1];
          history_q[k][m] <= history_q[k][m-1];
        end
      end
    end
  end

  assign last_basis = {history_q[2][0], history_i[2][0],
                       history_q[1][0], history_i[1][0],
                       history_q[0][0], history_i[0][0]};

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [SUM_WIDTH-1:0] lane_sum_i [LANES];
  logic [SUM_WIDTH-1:0] lane_sum_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [20:0] data_i;
    logic [20:0] data_q;
    logic [15:0] coef_i;
    logic [15:0] coef_q;
    logic [38:0] product_i;
    logic [38:0] product_q;
    logic [SUM_WIDTH-1:0] sum_i;
    logic [SUM_WIDTH-1:0] sum_q;
    logic [3:0]           step_select;

    // The first-order term is the sample scaled by four, so its two low bits
    // are always zero. A lane whose four steps all take that term multiplies
    // the term without them and scales its sum instead: the multiplier then
    // holds no register that is zero by the data alone, and its sum equals
    // the full-width one bit for bit (both are kept modulo 2^SUM_WIDTH)
    localparam int DROP = (4 * lane + 3 < MEM_DEPTH) ? 2 : 0;

    // One-hot step, registered in each lane to keep the phase decode and its
    // fanout out of the operand multiplexers
    always_ff @(posedge clk) begin
      if (rst) begin
        step_select <= 4'b1000;
      end else begin
        step_select <= 4'b0001 << slot_phase;
      end
    end

    always_comb begin
      data_i = '0;
      data_q = '0;
      coef_i = '0;
      coef_q = '0;
      for (int s = 0; s < 4; s++) begin
        if (step_select[s] && 4 * lane + s < NUM_MODEL) begin
          coef_i = model_coef[32*(4*lane+s) +: 16];
          coef_q = model_coef[32*(4*lane+s)+16 +: 16];
          if ((4 * lane + s) % MEM_DEPTH == 0) begin
            data_i = term_i[(4*lane+s)/MEM_DEPTH];
            data_q = term_q[(4*lane+s)/MEM_DEPTH];
          end else begin
            data_i = history_i[(4*lane+s)/MEM_DEPTH][(4*lane+s)%MEM_DEPTH-1];
            data_q = history_q[(4*lane+s)/MEM_DEPTH][(4*lane+s)%MEM_DEPTH-1];
          end
        end
      end
    end

    txnc_cmult #(
      .DATA_WIDTH (21),
      .COEF_WIDTH (16)
    ) u_cmult (
      .clk       (clk),
      .data_i    (21'($signed(data_i) >>> DROP)),
      .data_q    (21'($signed(data_q) >>> DROP)),
      .coef_i    (coef_i),
      .coef_q    (coef_q),
      .product_i (product_i),
      .product_q (product_q)
    );

    // Products of steps 0 to 3 return in phases 2, 3, 0 and 1.
    // The clear at reset keeps an unknown start value out of the four-state
    // simulation, where the reload does not mask it
    always_ff @(posedge clk) begin
      if (rst) begin
        sum_i <= '0;
        sum_q <= '0;
      end else if (slot_phase == 2'd2) begin
        sum_i <= SUM_WIDTH'($signed(product_i));
        sum_q <= SUM_WIDTH'($signed(product_q));
      end else begin
        sum_i <= sum_i + SUM_WIDTH'($signed(product_i));
        sum_q <= sum_q + SUM_WIDTH'($signed(product_q));
      end
    end

    assign lane_sum_i[lane] = sum_i << DROP;
    assign lane_sum_q[lane] = sum_q << DROP;
  end

  // ---------------------------------------------------------------------------
  // Lane total and output
  // ---------------------------------------------------------------------------
  // Lanes are added in carry-save form first
  logic [SUM_WIDTH-1:0] save_sum_i;
  logic [SUM_WIDTH-1:0] save_sum_q;
  logic [SUM_WIDTH-1:0] save_carry_i;
  logic [SUM_WIDTH-1:0] save_carry_q;

  always_comb begin
    save_sum_i   = lane_sum_i[0];
    save_sum_q   = lane_sum_q[0];
    save_carry_i = lane_sum_i[1];
    save_carry_q = lane_sum_q[1];
    for (int lane = 2; lane < LANES; lane++) begin
      {save_sum_i, save_carry_i} = {save_sum_i ^ save_carry_i ^ lane_sum_i[lane],
                                    ((save_sum_i & save_carry_i) | (save_sum_i & lane_sum_i[lane])
                                   | (save_carry_i & lane_sum_i[lane])) << 1};
      {save_sum_q, save_carry_q} = {save_sum_q ^ save_carry_q ^ lane_sum_q[lane],
                                    ((save_sum_q & save_carry_q) | (save_sum_q & lane_sum_q[lane])
                                   | (save_carry_q & lane_sum_q[lane])) << 1};
    end
  end

  // The carry chain is split over two cycles: the low 22 bits are added in
  // phase 2, and the high bits with the saturation in phase 3. Only bits 16
  // and up of the sum reach y, so the low add keeps bits 21 to 16 and its
  // carry.
  localparam int LOW  = 22;
  localparam int HIGH = SUM_WIDTH - LOW;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [LOW:0] low_sum_i;
  logic [LOW:0] low_sum_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LOW-17:0]  low_bits_i;
  logic [LOW-17:0]  low_bits_q;
  logic             low_carry_i;
  logic             low_carry_q;
  logic [HIGH-1:0]  high_sum_i;
  logic [HIGH-1:0]  high_sum_q;
  logic [HIGH-1:0]  high_carry_i;
  logic [HIGH-1:0]  high_carry_q;

  assign low_sum_i = (LOW+1)'(save_sum_i[LOW-1:0]) + (LOW+1)'(save_carry_i[LOW-1:0]);
  assign low_sum_q = (LOW+1)'(save_sum_q[LOW-1:0]) + (LOW+1)'(save_carry_q[LOW-1:0]);

  always_ff @(posedge clk) begin
    if (slot_phase == 2'd2) begin
      low_bits_i   <= low_sum_i[LOW-1:16];
      low_bits_q   <= low_sum_q[LOW-1:16];
      low_carry_i  <= low_sum_i[LOW];
      low_carry_q  <= low_sum_q[LOW];
      high_sum_i   <= save_sum_i[SUM_WIDTH-1:LOW];
      high_sum_q   <= save_sum_q[SUM_WIDTH-1:LOW];
      high_carry_i <= save_carry_i[SUM_WIDTH-1:LOW];
      high_carry_q <= save_carry_q[SUM_WIDTH-1:LOW];
    end
  end

  logic signed [SUM_WIDTH-17:0] shifted_i;
  logic signed [SUM_WIDTH-17:0] shifted_q;

  assign shifted_i = {high_sum_i + high_carry_i + HIGH'(low_carry_i), low_bits_i};
  assign shifted_q = {high_sum_q + high_carry_q + HIGH'(low_carry_q), low_bits_q};

  always_ff @(posedge clk) begin
    if (slot_phase == 2'd3) begin
      y_i <= (shifted_i > 28'sd32767) ? 16'sh7fff
           : (shifted_i < -28'sd32768) ? 16'sh8000 : shifted_i[15:0];
      y_q <= (shifted_q > 28'sd32767) ? 16'sh7fff
           : (shifted_q < -28'sd32768) ? 16'sh8000 : shifted_q[15:0];
    end
  end

endmodule
