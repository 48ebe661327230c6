// =============================================================================
// txnc_nco.sv : NCO phase, sine table and reference rotation
// =============================================================================

module txnc_nco (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  slot_phase,
  input  logic        entry_pop,
  input  logic [31:0] cfg_nco_freq,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  output logic [15:0] xr_i,
  output logic [15:0] xr_q
);

  // ---------------------------------------------------------------------------
  // Phase accumulator
  // ---------------------------------------------------------------------------
  logic [31:0] phase;
  logic [1:0]  quadrant;
  logic [8:0]  sine_index;
  logic [8:0]  cosine_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (entry_pop) begin
      phase <= phase + cfg_nco_freq;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pop) begin
      quadrant     <= phase[31:30];
      sine_index   <= {1'b0, phase[29:22]};
      cosine_index <= 9'd256 - {1'b0, phase[29:22]};
    end
  end

  // ---------------------------------------------------------------------------
  // Quarter-wave table, read twice per slot
  // ---------------------------------------------------------------------------
  // Phase 1 reads sin at the index, phase 2 reads it at 256 - index (the cosine).
  // Both indices are registered with the quadrant to keep the subtraction off the table path.
  logic [8:0]  table_index;
  logic [14:0] table_value;
  logic [14:0] table_q;
  logic [14:0] sine_part;

  assign table_index = (slot_phase == 2'd1) ? sine_index : cosine_index;

  txnc_nco_table u_table (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    table_q <= table_value;
    if (slot_phase == 2'd2) begin
      sine_part <= table_q;
    end
  end

  // Quadrant signs
  logic signed [15:0] sine_pos;
  logic signed [15:0] cosine_pos;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign sine_pos   = {1'b0, sine_part};
  assign cosine_pos = {1'b0, table_q};

  always_ff @(posedge clk) begin
    if (slot_phase == 2'd3) begin
      case (quadrant)
        2'd0: begin
          cosine <= cosine_pos;
          sine   <= sine_pos;
        end
        2'd1: begin
          cosine <= -sine_pos;
          sine   <= cosine_pos;
        end
        2'd2: begin
          cosine <= -cosine_pos;
          sine   <= -sine_pos;
        end
        default: begin
          cosine <= sine_pos;
          sine   <= -cosine_pos;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation on one multiplier
  // ---------------------------------------------------------------------------
  // k1 = C (x_i + x_q), k2 = x_i (S - C), k3 = x_q (C + S), loaded in phases 0 to 2
  logic signed [16:0] operand_sum;
  logic signed [15:0] operand_factor;
  logic signed [32:0] product;

  always_ff @(posedge clk) begin
    case (slot_phase)
      2'd0: begin
        operand_sum    <= 17'($signed(x_i)) + 17'($signed(x_q));
        operand_factor <= cosine;
      end
      2'd1: begin
        operand_sum    <= 17'(sine) - 17'(cosine);
        operand_factor <= x_i;
      end
      default: begin
        operand_sum    <= 17'(cosine) + 17'(sine);
        operand_factor <= x_q;
      end
    endcase
  end

  txnc_mult #(
    .A_WIDTH (17),
    .B_WIDTH (16),
    .STAGES  (2)
  ) u_mult (
    .clk     (clk),
    .a       (operand_sum),
    .b       (operand_factor),
    .product (product)
  );

  // k1 arrives in phase 3, k2 in phase 0 and k3 in phase 1
  logic signed [32:0] k1;
  // Bits below the 2^-15 weight are dropped by the shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] imag_sum;
  logic signed [33:0] real_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] real_shifted;
  logic signed [18:0] imag_shifted;

  always_ff @(posedge clk) begin
    if (slot_phase == 2'd3) begin
      k1 <= product;
    end
    if (slot_phase == 2'd0) begin
      imag_sum <= 34'(k1) + 34'(product);
    end
  end

  assign real_sum     = 34'(k1) - 34'(product);
  assign real_shifted = real_sum[33:15];
  assign imag_shifted = imag_sum[33:15];

  always_ff @(posedge clk) begin
    if (slot_phase == 2'd1) begin
      xr_i <= (real_shifted > 19'sd32767) ? 16'sh7fff
            : (real_shifted < -19'sd32768) ? 16'sh8000 : real_shifted[15:0];
      xr_q <= (imag_shifted > 19'sd32767) ? 16'sh7fff
            : (imag_shifted < -19'sd32768) ? 16'sh8000 : imag_shifted[15:0];
    end
  end

endmodule
