// =============================================================================
// txnc_rls_ctrl.sv : operation sequencer of the RLS engine
// =============================================================================

module txnc_rls_ctrl
  import txnc_rls_pkg::*;
#(
  parameter int MEM_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        abort,

  // Commands from the refit sequence
  input  logic        cmd_reload,
  input  logic        cmd_block,
  input  logic        cmd_write,
  input  logic        filter_kind,
  input  logic [31:0] energy_min,
  input  logic [31:0] delta,
  output logic        done,
  output logic        done_trip,
  output logic [7:0]  done_count,

  // Status of the arithmetic
  input  logic [31:0] energy,
  input  logic        recip_valid,
  input  logic        trip_pre,
  input  logic        trip_matrix,
  input  logic        matrix_we,
  output logic        recip_clear,
  output logic        load_coef,

  // Pipeline
  output op_t         op_issue,
  output op_t         op_operand,
  output op_t         op_preadd,
  output op_t         op_multiply,
  output op_t         op_combine,
  output op_t         op_acc,
  output op_t         op_post,
  output op_t         op_scale,

  // Capture reads
  output logic        rd_en,
  output logic [7:0]  rd_addr,

  // Matrix reload
  output logic [1:0]  reload_select,
  output logic [6:0]  reload_addr,
  output logic [31:0] reload_data,

  // Coefficient write-out
  output logic [3:0]  write_index,
  input  logic [31:0] coef_word,
  output logic        coef_we,
  output logic [4:0]  coef_index,
  output logic [31:0] coef_wdata
);

  localparam int NUM_MODEL   = 3 * MEM_DEPTH;
  localparam int FIRST_MODEL = MEM_DEPTH + 6;
  localparam int FIRST_FILTER = 7;
  localparam int LAST_MODEL_ADDR = NUM_MODEL * (NUM_MODEL + 1) / 2 - 1;
  localparam int LAST_FILTER_ADDR = 35;

  typedef enum logic [3:0] {
    S_IDLE,
    S_RELOAD,
    S_WRITE,
    S_REGRESSOR,
    S_READ,
    S_ENERGY,
    S_WAIT_ENERGY,
    S_GAIN,
    S_ALPHA,
    S_ERROR,
    S_WAIT_RECIP,
    S_KGAIN,
    S_COEF,
    S_MATRIX,
    S_DRAIN
  } state_t;

  state_t     state;
  logic [3:0] row;
  logic [3:0] col;
  logic [6:0] addr;
  logic [7:0] word;
  logic [7:0] fill;
  logic       in_update;
  logic [7:0] count;
  logic       sticky_pre;
  logic       sticky_matrix;
  logic       reload_we;

  // Sizes of this kind
  logic [3:0] last_index;
  logic [6:0] last_addr;
  logic [7:0] first_word;

  assign last_index = filter_kind ? 4'd7 : 4'(NUM_MODEL - 1);
  assign last_addr  = filter_kind ? 7'(LAST_FILTER_ADDR) : 7'(LAST_MODEL_ADDR);
  assign first_word = filter_kind ? 8'(FIRST_FILTER) : 8'(FIRST_MODEL);

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------
  op_t op_next;
  op_t op_queue;

  logic pipe_busy;
  logic result_busy;

  // Only the valid bits take the reset, so that it does not reach every field
  always_ff @(posedge clk) begin
    op_queue    <= op_next;
    op_issue    <= op_queue;
    op_operand  <= op_issue;
    op_preadd   <= op_operand;
    op_multiply <= op_preadd;
    op_combine  <= op_multiply;
    op_acc      <= op_combine;
    op_post     <= op_acc;
    op_scale    <= op_post;
    if (rst || abort) begin
      op_queue.valid    <= 1'b0;
      op_issue.valid    <= 1'b0;
      op_operand.valid  <= 1'b0;
      op_preadd.valid   <= 1'b0;
      op_multiply.valid <= 1'b0;
      op_combine.valid  <= 1'b0;
      op_acc.valid      <= 1'b0;
      op_post.valid     <= 1'b0;
      op_scale.valid    <= 1'b0;
    end
  end

  // Energy and the other scalars are written when the operation leaves stage 7
  assign result_busy = op_queue.valid | op_issue.valid | op_operand.valid
                     | op_preadd.valid | op_multiply.valid | op_combine.valid | op_acc.valid
                     | op_post.valid;
  assign pipe_busy   = result_busy | op_scale.valid | matrix_we | reload_we;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic trip_seen;
  logic energy_low;
  logic row_end;

  // A matrix trip is always in sticky_matrix by the time the next word checks
  assign trip_seen  = sticky_pre | sticky_matrix | trip_pre;
  assign energy_low = energy < energy_min;
  assign row_end    = col == last_index;

  // Operation of this cycle
  always_comb begin
    op_next        = '0;
    op_next.row    = row;
    op_next.col    = col;
    op_next.addr   = addr;
    op_next.first  = 1'b1;
    op_next.last   = 1'b1;
    case (state)
      S_REGRESSOR: begin
        op_next.valid = 1'b1;
        op_next.step  = STEP_REGRESSOR;
        op_next.first = col == 4'd0;
        op_next.last  = col == 4'd7;
      end
      S_READ: begin
        op_next.valid = 1'b1;
        op_next.step  = STEP_READ;
      end
      S_ENERGY: begin
        op_next.valid = 1'b1;
        op_next.step  = STEP_ENERGY;
        op_next.first = col == 4'd0;
        op_next.last  = row_end;
      end
      S_GAIN: begin
        op_next.valid  = 1'b1;
        op_next.step   = STEP_GAIN;
        op_next.first  = col == 4'd0;
        op_next.last   = row_end;
        op_next.conj_x = col < row;
      end
      S_ALPHA: begin
        op_next.valid = 1'b1;
        op_next.step  = STEP_ALPHA;
        op_next.first = col == 4'd0;
        op_next.last  = row_end;
      end
      S_ERROR: begin
        op_next.valid = 1'b1;
        op_next.step  = STEP_ERROR;
        op_next.first = col == 4'd0;
        op_next.last  = row_end;
      end
      S_KGAIN: begin
        op_next.valid = 1'b1;
        op_next.step  = STEP_KGAIN;
      end
      S_COEF: begin
        op_next.valid = 1'b1;
        op_next.step  = STEP_COEF;
      end
      S_MATRIX: begin
        op_next.valid = 1'b1;
        op_next.step  = STEP_MATRIX;
      end
      default: begin
      end
    endcase
  end

  // Capture read beside the operation
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= (state == S_REGRESSOR) | (state == S_READ);
    end
    rd_addr <= (state == S_REGRESSOR) ? fill - 8'(col) : fill;
  end

  // Start of an update word whose regressor and energy are complete
  task automatic start_word();
    if (!energy_low) begin
      state     <= S_GAIN;
      word      <= fill;
      in_update <= 1'b1;
      row       <= '0;
      col       <= '0;
      addr      <= '0;
    end else if (fill == 8'd255) begin
      state <= S_DRAIN;
    end else begin
      fill      <= fill + 8'd1;
      in_update <= 1'b0;
      row       <= '0;
      col       <= '0;
      if (filter_kind) begin
        state <= S_READ;
      end else begin
        state <= S_REGRESSOR;
      end
    end
  endtask

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          row  <= '0;
          col  <= '0;
          addr <= '0;
          if (cmd_reload) begin
            state <= S_RELOAD;
          end else if (cmd_write) begin
            state <= S_WRITE;
          end else if (cmd_block) begin
            in_update <= 1'b0;
            if (filter_kind) begin
              fill  <= 8'd0;
              state <= S_READ;
            end else begin
              fill  <= 8'(FIRST_FILTER);
              state <= S_REGRESSOR;
            end
          end
        end

        S_RELOAD: begin
          addr <= addr + 7'd1;
          col  <= col + 4'd1;
          if (col == last_index) begin
            row <= row + 4'd1;
            col <= row + 4'd1;
          end
          if (addr == last_addr) begin
            state <= S_DRAIN;
          end
        end

        S_WRITE: begin
          col <= col + 4'd1;
          if (row_end) begin
            state <= S_DRAIN;
          end
        end

        S_REGRESSOR: begin
          col <= col + 4'd1;
          if (col == 4'd7) begin
            col <= '0;
            row <= row + 4'd1;
            if (row == 4'd2) begin
              row <= '0;
              if (!in_update && (fill < first_word)) begin
                fill <= fill + 8'd1;
              end else begin
                state <= S_ENERGY;
              end
            end
          end
        end

        S_READ: begin
          if (!in_update && (fill < first_word)) begin
            fill <= fill + 8'd1;
          end else begin
            col   <= '0;
            state <= S_ENERGY;
          end
        end

        S_ENERGY: begin
          col <= col + 4'd1;
          if (row_end) begin
            col   <= '0;
            if (!in_update) begin
              state <= S_WAIT_ENERGY;
            end else if (recip_valid) begin
              state <= S_KGAIN;
            end else begin
              state <= S_WAIT_RECIP;
            end
          end
        end

        S_WAIT_ENERGY: begin
          if (!result_busy) begin
            start_word();
          end
        end

        // Row i reads (j, i) for j < i, then (i, j) for j >= i
        S_GAIN: begin
          col  <= col + 4'd1;
          addr <= (col < row) ? addr + 7'(last_index - col) : addr + 7'd1;
          if (row_end) begin
            col  <= '0;
            row  <= row + 4'd1;
            addr <= 7'(row) + 7'd1;
            if (row == last_index) begin
              row   <= '0;
              state <= S_ALPHA;
            end
          end
        end

        S_ALPHA: begin
          col <= col + 4'd1;
          if (row_end) begin
            col   <= '0;
            state <= S_ERROR;
          end
        end

        S_ERROR: begin
          col <= col + 4'd1;
          if (row_end) begin
            col <= '0;
            if (word == 8'd255) begin
              state <= S_WAIT_RECIP;
            end else begin
              fill <= word + 8'd1;
              if (filter_kind) begin
                state <= S_READ;
              end else begin
                state <= S_REGRESSOR;
              end
            end
          end
        end

        S_WAIT_RECIP: begin
          col <= '0;
          if (recip_valid) begin
            state <= S_KGAIN;
          end
        end

        S_KGAIN: begin
          col <= col + 4'd1;
          if (row_end) begin
            col   <= '0;
            state <= S_COEF;
          end
        end

        // Last chance for a guard trip before the matrix changes
        S_COEF: begin
          col <= col + 4'd1;
          if (row_end) begin
            row  <= '0;
            col  <= '0;
            addr <= '0;
            if (trip_seen) begin
              state <= S_DRAIN;
            end else begin
              state <= S_MATRIX;
            end
          end
        end

        S_MATRIX: begin
          addr <= addr + 7'd1;
          col  <= col + 4'd1;
          if (row_end) begin
            row <= row + 4'd1;
            col <= row + 4'd1;
          end
          if (addr == last_addr) begin
            if (word == 8'd255) begin
              state <= S_DRAIN;
            end else begin
              start_word();
            end
          end
        end

        S_DRAIN: begin
          if (!pipe_busy) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Update count and guard
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || cmd_block) begin
      count         <= '0;
      sticky_pre    <= 1'b0;
      sticky_matrix <= 1'b0;
    end else begin
      if ((state == S_COEF) && row_end && !trip_seen) begin
        count <= count + 8'd1;
      end
      if (trip_pre) begin
        sticky_pre <= 1'b1;
      end
      if (trip_matrix) begin
        sticky_matrix <= 1'b1;
      end
    end
  end

  // The word whose matrix update saturated was already counted
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      done <= 1'b0;
    end else begin
      done <= (state == S_DRAIN) & !pipe_busy;
    end
    done_trip  <= sticky_pre | sticky_matrix;
    done_count <= count - 8'(sticky_matrix);
  end

  assign recip_clear = state == S_ALPHA;
  assign load_coef   = cmd_block;

  // ---------------------------------------------------------------------------
  // Matrix reload
  // ---------------------------------------------------------------------------
  logic reload_next;

  assign reload_next = !(rst || abort) && (state == S_RELOAD);

  always_ff @(posedge clk) begin
    reload_we   <= reload_next;
    reload_addr <= addr;
    reload_data <= (row == col) ? delta : 32'd0;
  end

  // Two copies steer the two halves of the write data
  for (genvar half = 0; half < 2; half++) begin : gen_reload_select
    txnc_rls_copy u_reload_select (
      .clk (clk),
      .d   (reload_next),
      .q   (reload_select[half])
    );
  end

  // ---------------------------------------------------------------------------
  // Coefficient write-out
  // ---------------------------------------------------------------------------
  // The write-out keeps a word counter of its own, equal to col in S_WRITE,
  // so that the vector decode of the word does not load the sequencer's col
  logic [3:0] write_col;

  always_ff @(posedge clk) begin
    if (state == S_WRITE) begin
      write_col <= write_col + 4'd1;
    end else begin
      write_col <= '0;
    end
  end

  assign write_index = write_col;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      coef_we <= 1'b0;
    end else begin
      coef_we <= state == S_WRITE;
    end
    coef_index <= {1'b0, write_col};
    coef_wdata <= coef_word;
  end

endmodule
