// =============================================================================
// txnc_rls_refit.sv : refit sequence, capture requests and swaps
// =============================================================================

module txnc_rls_refit (
  input  logic        clk,
  input  logic        rst,

  // Registers
  input  logic        cfg_refit_en,
  input  logic [1:0]  cfg_refit_mode,
  input  logic [3:0]  cfg_lambda_shift,
  input  logic [31:0] cfg_energy_min,
  output logic [3:0]  lambda_shift,
  output logic [31:0] energy_min,
  output logic        sts_refit_busy,
  output logic        sts_refit_kind,
  output logic [15:0] sts_model_refits,
  output logic [15:0] sts_filter_refits,
  output logic [15:0] sts_update_count,

  // Stream
  input  logic        stream_restart,

  // Capture
  output logic        cap_arm,
  output logic        cap_flush,
  output logic        cap_release,
  output logic        cap_release_set,
  input  logic [1:0]  cap_full,
  input  logic        cap_last_set,
  output logic        block_set,

  // Coefficient unit
  output logic        eng_coef_apply,
  input  logic        coef_swapped,
  input  logic        coef_swapped_filter,

  // Events
  output logic        ev_model_swap,
  output logic        ev_filter_swap,
  output logic        ev_model_reload,
  output logic        ev_filter_reload,

  // Engine
  output logic        engine_on,
  output logic        abort,
  output logic        cmd_reload,
  output logic        cmd_block,
  output logic        cmd_write,
  input  logic        done,
  input  logic        done_trip,
  input  logic [7:0]  done_count
);

  typedef enum logic [3:0] {
    R_IDLE,
    R_ARM,
    R_RELOAD,
    R_WAIT_CAPTURE,
    R_BLOCK,
    R_WRITE,
    R_APPLY,
    R_WAIT_SWAP,
    R_FINISH
  } refit_state_t;

  refit_state_t state;
  logic         kind;
  logic         last_kind;
  logic         first_refit;
  logic         restart_model;
  logic         reload_model;
  logic         reload_filter;
  logic         next_kind;

  // Kind of the next refit. In mode 2 a stream restart asks for model refits
  // until one swaps, since only a model swap ends the estimate hold while
  // REFIT_EN is set.
  always_comb begin
    case (cfg_refit_mode)
      2'd1: next_kind = 1'b0;
      2'd2: next_kind = !restart_model;
      default: next_kind = first_refit ? 1'b0 : !last_kind;
    endcase
  end

  assign sts_refit_busy = state != R_IDLE;
  assign sts_refit_kind = kind;
  assign engine_on      = (state == R_RELOAD) | (state == R_BLOCK) | (state == R_WRITE) | abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= R_IDLE;
      kind              <= 1'b0;
      last_kind         <= 1'b0;
      first_refit       <= 1'b1;
      restart_model     <= 1'b0;
      reload_model      <= 1'b1;
      reload_filter     <= 1'b1;
      block_set         <= 1'b0;
      lambda_shift      <= 4'd8;
      energy_min        <= '0;
      sts_model_refits  <= '0;
      sts_filter_refits <= '0;
      sts_update_count  <= '0;
      cap_arm           <= 1'b0;
      cap_flush         <= 1'b0;
      cap_release       <= 1'b0;
      cap_release_set   <= 1'b0;
      eng_coef_apply    <= 1'b0;
      ev_model_swap     <= 1'b0;
      ev_filter_swap    <= 1'b0;
      ev_model_reload   <= 1'b0;
      ev_filter_reload  <= 1'b0;
      abort             <= 1'b0;
      cmd_reload        <= 1'b0;
      cmd_block         <= 1'b0;
      cmd_write         <= 1'b0;
    end else begin
      cap_arm          <= 1'b0;
      cap_flush        <= 1'b0;
      cap_release      <= 1'b0;
      eng_coef_apply   <= 1'b0;
      ev_model_swap    <= 1'b0;
      ev_filter_swap   <= 1'b0;
      ev_model_reload  <= 1'b0;
      ev_filter_reload <= 1'b0;
      abort            <= 1'b0;
      cmd_reload       <= 1'b0;
      cmd_block        <= 1'b0;
      cmd_write        <= 1'b0;

      if (stream_restart) begin
        // A block left part-way leaves its matrix part-way through an update
        if ((state == R_BLOCK) && kind) begin
          reload_filter <= 1'b1;
        end
        reload_model  <= 1'b1;
        first_refit   <= 1'b1;
        restart_model <= 1'b1;
        // A swap that landed in the cycle before the restart still counts
        if ((state == R_WAIT_SWAP) && coef_swapped && (coef_swapped_filter == kind)) begin
          ev_model_swap  <= !kind;
          ev_filter_swap <= kind;
          if (kind) begin
            sts_filter_refits <= sts_filter_refits + 16'd1;
          end else begin
            sts_model_refits <= sts_model_refits + 16'd1;
          end
        end
        cap_flush    <= 1'b1;
        abort        <= state != R_IDLE;
        state        <= R_IDLE;
      end else begin
        case (state)
          R_IDLE: begin
            if (!cfg_refit_en) begin
              first_refit <= 1'b1;
            end else begin
              kind    <= next_kind;
              cap_arm <= 1'b1;
              state   <= R_ARM;
            end
          end

          R_ARM: begin
            if (kind ? reload_filter : reload_model) begin
              cmd_reload <= 1'b1;
              state      <= R_RELOAD;
            end else begin
              state <= R_WAIT_CAPTURE;
            end
          end

          R_RELOAD: begin
            if (done) begin
              if (kind) begin
                reload_filter <= 1'b0;
              end else begin
                reload_model <= 1'b0;
              end
              state <= R_WAIT_CAPTURE;
            end
          end

          R_WAIT_CAPTURE: begin
            if (cap_full != 2'b00) begin
              block_set    <= cap_last_set;
              lambda_shift <= (cfg_lambda_shift == 4'd0) ? 4'd1 : cfg_lambda_shift;
              energy_min   <= cfg_energy_min;
              cmd_block    <= 1'b1;
              state        <= R_BLOCK;
            end
          end

          R_BLOCK: begin
            if (done) begin
              cap_release      <= 1'b1;
              cap_release_set  <= block_set;
              sts_update_count <= {8'd0, done_count};
              if (done_trip) begin
                ev_model_reload  <= !kind;
                ev_filter_reload <= kind;
                if (kind) begin
                  reload_filter <= 1'b1;
                end else begin
                  reload_model <= 1'b1;
                end
                state <= R_FINISH;
              end else begin
                cmd_write <= 1'b1;
                state     <= R_WRITE;
              end
            end
          end

          R_WRITE: begin
            if (done) begin
              eng_coef_apply <= 1'b1;
              state          <= R_WAIT_SWAP;
            end
          end

          R_WAIT_SWAP: begin
            if (coef_swapped && (coef_swapped_filter == kind)) begin
              ev_model_swap  <= !kind;
              ev_filter_swap <= kind;
              if (kind) begin
                sts_filter_refits <= sts_filter_refits + 16'd1;
              end else begin
                sts_model_refits <= sts_model_refits + 16'd1;
                restart_model    <= 1'b0;
              end
              state <= R_FINISH;
            end
          end

          R_FINISH: begin
            last_kind   <= kind;
            first_refit <= 1'b0;
            state       <= R_IDLE;
          end

          default: begin
            state <= R_IDLE;
          end
        endcase
      end
    end
  end

endmodule
