// =============================================================================
// txnc_rls.sv : RLS engine, refits of the model and the filter
// =============================================================================

module txnc_rls
  import txnc_rls_pkg::*;
#(
  parameter int MEM_DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Registers
  input  logic                      cfg_refit_en,
  input  logic [1:0]                cfg_refit_mode,
  input  logic [3:0]                cfg_lambda_shift,
  input  logic [31:0]               cfg_energy_min,
  input  logic [31:0]               cfg_delta,
  output logic                      sts_refit_busy,
  output logic                      sts_refit_kind,
  output logic [15:0]               sts_model_refits,
  output logic [15:0]               sts_filter_refits,
  output logic [15:0]               sts_update_count,

  // Stream
  input  logic                      stream_restart,

  // Capture
  output logic                      cap_arm,
  output logic                      cap_flush,
  output logic                      cap_release,
  output logic                      cap_release_set,
  input  logic [1:0]                cap_full,
  input  logic                      cap_last_set,
  output logic                      eng_rd_en,
  output logic                      eng_rd_set,
  output logic [7:0]                eng_rd_addr,
  input  logic [125:0]              eng_rd_basis,
  input  logic [63:0]               eng_rd_outrx,

  // Coefficient unit
  input  logic [3*MEM_DEPTH*32-1:0] model_coef,
  input  logic [8*32-1:0]           filter_coef,
  output logic                      eng_coef_we,
  output logic                      eng_coef_filter,
  output logic [4:0]                eng_coef_index,
  output logic [31:0]               eng_coef_wdata,
  output logic                      eng_coef_apply,
  input  logic                      coef_swapped,
  input  logic                      coef_swapped_filter,

  // Events
  output logic                      ev_model_swap,
  output logic                      ev_filter_swap,
  output logic                      ev_model_reload,
  output logic                      ev_filter_reload
);

  // ---------------------------------------------------------------------------
  // Refit sequence, on the free-running clock
  // ---------------------------------------------------------------------------
  logic        engine_on;
  logic        abort;
  logic        cmd_reload;
  logic        cmd_block;
  logic        cmd_write;
  logic        done;
  logic        done_trip;
  logic [7:0]  done_count;
  logic [3:0]  lambda_shift;
  logic [31:0] energy_min;
  logic        block_set;

  txnc_rls_refit u_refit (
    .clk                 (clk),
    .rst                 (rst),
    .cfg_refit_en        (cfg_refit_en),
    .cfg_refit_mode      (cfg_refit_mode),
    .cfg_lambda_shift    (cfg_lambda_shift),
    .cfg_energy_min      (cfg_energy_min),
    .lambda_shift        (lambda_shift),
    .energy_min          (energy_min),
    .sts_refit_busy      (sts_refit_busy),
    .sts_refit_kind      (sts_refit_kind),
    .sts_model_refits    (sts_model_refits),
    .sts_filter_refits   (sts_filter_refits),
    .sts_update_count    (sts_update_count),
    .stream_restart      (stream_restart),
    .cap_arm             (cap_arm),
    .cap_flush           (cap_flush),
    .cap_release         (cap_release),
    .cap_release_set     (cap_release_set),
    .cap_full            (cap_full),
    .cap_last_set        (cap_last_set),
    .block_set           (block_set),
    .eng_coef_apply      (eng_coef_apply),
    .coef_swapped        (coef_swapped),
    .coef_swapped_filter (coef_swapped_filter),
    .ev_model_swap       (ev_model_swap),
    .ev_filter_swap      (ev_filter_swap),
    .ev_model_reload     (ev_model_reload),
    .ev_filter_reload    (ev_filter_reload),
    .engine_on           (engine_on),
    .abort               (abort),
    .cmd_reload          (cmd_reload),
    .cmd_block           (cmd_block),
    .cmd_write           (cmd_write),
    .done                (done),
    .done_trip           (done_trip),
    .done_count          (done_count)
  );

  assign eng_coef_filter = sts_refit_kind;
  assign eng_rd_set      = block_set;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  // The gate stays open through reset so that the gated registers see it.
  logic gclk;

  txnc_clock_gate u_gate (
    .clk     (clk),
    .enable  (engine_on | rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  op_t         op_issue;
  op_t         op_preadd;
  op_t         op_multiply;
  /* verilator lint_on UNUSEDSIGNAL */
  op_t         op_combine;
  op_t         op_operand;
  op_t         op_acc;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t         op_post;
  /* verilator lint_on UNUSEDSIGNAL */
  op_t         op_scale;
  logic [31:0] energy;
  logic        recip_valid;
  logic        recip_clear;
  logic [31:0] alpha;
  logic        trip_pre;
  logic        trip_matrix;
  logic        matrix_we;
  logic [6:0]  matrix_waddr;
  logic [63:0] matrix_wdata;
  logic        load_coef;
  logic [1:0]  reload_select;
  logic [6:0]  reload_addr;
  logic [31:0] reload_data;
  logic [3:0]  write_index;
  logic [31:0] coef_word;

  txnc_rls_ctrl #(
    .MEM_DEPTH (MEM_DEPTH)
  ) u_ctrl (
    .clk           (gclk),
    .rst           (rst),
    .abort         (abort),
    .cmd_reload    (cmd_reload),
    .cmd_block     (cmd_block),
    .cmd_write     (cmd_write),
    .filter_kind   (sts_refit_kind),
    .energy_min    (energy_min),
    .delta         (cfg_delta),
    .done          (done),
    .done_trip     (done_trip),
    .done_count    (done_count),
    .energy        (energy),
    .recip_valid   (recip_valid),
    .trip_pre      (trip_pre),
    .trip_matrix   (trip_matrix),
    .matrix_we     (matrix_we),
    .recip_clear   (recip_clear),
    .load_coef     (load_coef),
    .op_issue      (op_issue),
    .op_operand    (op_operand),
    .op_preadd     (op_preadd),
    .op_multiply   (op_multiply),
    .op_combine    (op_combine),
    .op_acc        (op_acc),
    .op_post       (op_post),
    .op_scale      (op_scale),
    .rd_en         (eng_rd_en),
    .rd_addr       (eng_rd_addr),
    .reload_select (reload_select),
    .reload_addr   (reload_addr),
    .reload_data   (reload_data),
    .write_index   (write_index),
    .coef_word     (coef_word),
    .coef_we       (eng_coef_we),
    .coef_index    (eng_coef_index),
    .coef_wdata    (eng_coef_wdata)
  );

  // ---------------------------------------------------------------------------
  // Matrix macros
  // ---------------------------------------------------------------------------
  logic        matrix_ren;
  logic [63:0] model_rdata;
  logic [63:0] filter_rdata;
  logic [63:0] matrix_rdata;

  assign matrix_ren = op_issue.valid
                    & ((op_issue.step == STEP_GAIN) | (op_issue.step == STEP_MATRIX));

  // Each read clock has its own gate, with the enable of the engine gate, so
  // that the clock tree can drive it from an earlier point for its offset.
  logic model_rclk;
  logic filter_rclk;

  txnc_clock_gate u_gate_model_read (
    .clk     (clk),
    .enable  (engine_on | rst),
    .test_en (scan_en),
    .gclk    (model_rclk)
  );

  txnc_clock_gate u_gate_filter_read (
    .clk     (clk),
    .enable  (engine_on | rst),
    .test_en (scan_en),
    .gclk    (filter_rclk)
  );

  txnc_rf_128x64 u_model_matrix (
    .wclk  (gclk),
    .wen   (matrix_we & !sts_refit_kind),
    .waddr (matrix_waddr),
    .wdata (matrix_wdata),
    .rclk  (model_rclk),
    .ren   (matrix_ren & !sts_refit_kind),
    .raddr (op_issue.addr),
    .rdata (model_rdata)
  );

  txnc_rf_64x64 u_filter_matrix (
    .wclk  (gclk),
    .wen   (matrix_we & sts_refit_kind),
    .waddr (matrix_waddr[5:0]),
    .wdata (matrix_wdata),
    .rclk  (filter_rclk),
    .ren   (matrix_ren & sts_refit_kind),
    .raddr (op_issue.addr[5:0]),
    .rdata (filter_rdata)
  );

  // One copy of the refit kind for each half of the read data. The kind is
  // set when a refit starts, long before its first matrix read.
  logic [1:0] read_kind;

  for (genvar half = 0; half < 2; half++) begin : gen_read_kind
    txnc_rls_copy u_read_kind (
      .clk (gclk),
      .d   (sts_refit_kind),
      .q   (read_kind[half])
    );
  end

  assign matrix_rdata[31:0]  = read_kind[0] ? filter_rdata[31:0] : model_rdata[31:0];
  assign matrix_rdata[63:32] = read_kind[1] ? filter_rdata[63:32] : model_rdata[63:32];

  // ---------------------------------------------------------------------------
  // Vectors and operands
  // ---------------------------------------------------------------------------
  logic [31:0] lambda;
  logic [31:0] reciprocal;
  logic [31:0] x_i;
  logic [31:0] x_q;
  logic [31:0] y_i;
  logic [31:0] y_q;
  logic [31:0] addend_i;
  logic [31:0] addend_q;
  logic [31:0] result_i;
  logic [31:0] result_q;
  logic [31:0] result_copy_i;
  logic [31:0] result_copy_q;

  txnc_rls_vectors #(
    .MEM_DEPTH (MEM_DEPTH)
  ) u_vectors (
    .clk           (gclk),
    .filter_kind   (sts_refit_kind),
    .load_coef     (load_coef),
    .model_coef    (model_coef),
    .filter_coef   (filter_coef),
    .lambda_shift  (lambda_shift),
    .lambda        (lambda),
    .op_issue      (op_issue),
    .matrix_rdata  (matrix_rdata),
    .rd_basis      (eng_rd_basis),
    .rd_outrx      (eng_rd_outrx),
    .reciprocal    (reciprocal),
    .x_i           (x_i),
    .x_q           (x_q),
    .y_i           (y_i),
    .y_q           (y_q),
    .addend_i      (addend_i),
    .addend_q      (addend_q),
    .op_acc        (op_acc),
    .result_i      (result_i),
    .result_q      (result_q),
    .result_copy_i (result_copy_i),
    .result_copy_q (result_copy_q),
    .energy        (energy),
    .write_index   (write_index),
    .coef_word     (coef_word)
  );

  // ---------------------------------------------------------------------------
  // Multiply-accumulate unit and reciprocal
  // ---------------------------------------------------------------------------
  txnc_rls_mac u_mac (
    .clk           (gclk),
    .abort         (rst | abort),
    .op_operand    (op_operand),
    .x_i           (x_i),
    .x_q           (x_q),
    .y_i           (y_i),
    .y_q           (y_q),
    .addend_i      (addend_i),
    .addend_q      (addend_q),
    .op_combine    (op_combine),
    .op_acc        (op_acc),
    .op_scale      (op_scale),
    .lambda_shift  (lambda_shift),
    .lambda        (lambda),
    .result_i      (result_i),
    .result_q      (result_q),
    .result_copy_i (result_copy_i),
    .result_copy_q (result_copy_q),
    .alpha         (alpha),
    .trip_pre      (trip_pre),
    .trip_matrix   (trip_matrix),
    .reload_select (reload_select),
    .reload_addr   (reload_addr),
    .reload_data   (reload_data),
    .matrix_we     (matrix_we),
    .matrix_waddr  (matrix_waddr),
    .matrix_wdata  (matrix_wdata)
  );

  // The start is decoded a cycle early, in one copy for each group of the
  // divider's registers, and is dropped by an abort as op_post would be
  logic       start_next;
  logic [2:0] recip_start;

  assign start_next = op_acc.valid & op_acc.last & (op_acc.step == STEP_ALPHA) & !(rst | abort);

  for (genvar copy = 0; copy < 3; copy++) begin : gen_recip_start
    txnc_rls_copy u_recip_start (
      .clk (gclk),
      .d   (start_next),
      .q   (recip_start[copy])
    );
  end

  txnc_rls_recip u_recip (
    .clk        (gclk),
    .rst        (rst),
    .clear      (recip_clear),
    .start      (recip_start),
    .alpha      (alpha),
    .reciprocal (reciprocal),
    .valid      (recip_valid)
  );

  // ---------------------------------------------------------------------------
  // Hazard check
  // ---------------------------------------------------------------------------
  // A matrix read must never meet an entry that the update pass has read and
  // not yet written back. op_preadd and op_multiply are only used here.
`ifndef SYNTHESIS
  always @(posedge gclk) begin
    if (!rst && matrix_ren) begin
      assert (!(op_operand.valid && (op_operand.step == STEP_MATRIX) && (op_operand.addr == op_issue.addr)))
        else $error("matrix read of address %0d still in flight (stage 2)", op_issue.addr);
      assert (!(op_preadd.valid && (op_preadd.step == STEP_MATRIX) && (op_preadd.addr == op_issue.addr)))
        else $error("matrix read of address %0d still in flight (stage 3)", op_issue.addr);
      assert (!(op_multiply.valid && (op_multiply.step == STEP_MATRIX) && (op_multiply.addr == op_issue.addr)))
        else $error("matrix read of address %0d still in flight (stage 4)", op_issue.addr);
      assert (!(op_combine.valid && (op_combine.step == STEP_MATRIX) && (op_combine.addr == op_issue.addr)))
        else $error("matrix read of address %0d still in flight (stage 5)", op_issue.addr);
      assert (!(op_acc.valid && (op_acc.step == STEP_MATRIX) && (op_acc.addr == op_issue.addr)))
        else $error("matrix read of address %0d still in flight (stage 6)", op_issue.addr);
      assert (!(op_post.valid && (op_post.step == STEP_MATRIX) && (op_post.addr == op_issue.addr)))
        else $error("matrix read of address %0d still in flight (stage 7)", op_issue.addr);
      assert (!(op_scale.valid && (op_scale.step == STEP_MATRIX) && (op_scale.addr == op_issue.addr)))
        else $error("matrix read of address %0d still in flight (stage 8)", op_issue.addr);
      assert (!(matrix_we && (matrix_waddr == op_issue.addr)))
        else $error("matrix read of address %0d meets its write", op_issue.addr);
    end
  end
`endif

endmodule
