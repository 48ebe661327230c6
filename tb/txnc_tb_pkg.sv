// =============================================================================
// txnc_tb_pkg.sv : testbench constants and datapath reference model
// =============================================================================

package txnc_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h008;
  localparam logic [11:0] ADDR_RESET_STATE  = 12'h00C;
  localparam logic [11:0] ADDR_CTRL         = 12'h040;
  localparam logic [11:0] ADDR_STATUS       = 12'h044;
  localparam logic [11:0] ADDR_DELAY        = 12'h048;
  localparam logic [11:0] ADDR_NCO_FREQ     = 12'h04C;
  localparam logic [11:0] ADDR_LAMBDA_SHIFT = 12'h050;
  localparam logic [11:0] ADDR_ENERGY_MIN   = 12'h054;
  localparam logic [11:0] ADDR_DELTA        = 12'h058;
  localparam logic [11:0] ADDR_OUT_LEVEL    = 12'h05C;
  localparam logic [11:0] ADDR_REFIT_COUNT  = 12'h060;
  localparam logic [11:0] ADDR_UPDATE_COUNT = 12'h064;
  localparam logic [11:0] ADDR_MEM_DEPTH    = 12'h068;
  localparam logic [11:0] ADDR_MODEL_COEF   = 12'h100;
  localparam logic [11:0] ADDR_FILTER_COEF  = 12'h180;

  localparam logic [31:0] ID_VALUE = 32'h5458_4E43;

  // CTRL fields
  localparam logic [31:0] CTRL_CANCEL_EN   = 32'h1;
  localparam logic [31:0] CTRL_REFIT_EN    = 32'h2;
  localparam logic [31:0] CTRL_MODE_MODEL  = 32'h4;
  localparam logic [31:0] CTRL_MODE_FILTER = 32'h8;

  // STATUS fields
  localparam int STATUS_BUSY      = 0;
  localparam int STATUS_KIND      = 1;
  localparam int STATUS_HELD      = 2;
  localparam int STATUS_STREAM_UP = 3;

  // Interrupt causes
  localparam int CAUSE_MODEL_SWAP     = 0;
  localparam int CAUSE_FILTER_SWAP    = 1;
  localparam int CAUSE_MODEL_RELOAD   = 2;
  localparam int CAUSE_FILTER_RELOAD  = 3;
  localparam int CAUSE_IN_OVERFLOW    = 4;
  localparam int CAUSE_OUT_UNDERFLOW  = 5;
  localparam int CAUSE_OUT_OVERFLOW   = 6;
  localparam int CAUSE_STREAM_RESTART = 7;
  localparam int CAUSE_RXC_CLIP       = 8;
  localparam logic [31:0] CAUSE_MASK  = 32'h1FF;
  localparam logic [31:0] FIFO_CAUSES = 32'h70;
  localparam logic [31:0] CLIP_CAUSE  = 32'h100;

  // Random traffic with cancellation can clip at any entry, so runs that do
  // not aim at RXC_CLIP judge the other causes alone
  localparam logic [31:0] OTHER_CAUSES = CAUSE_MASK & ~CLIP_CAUSE;

  // Sizes
  localparam int MAX_DEPTH     = 5;
  localparam int MAX_MODEL     = 3 * MAX_DEPTH;
  localparam int FILTER_TAPS   = 8;
  localparam int HOLD_ENTRIES  = 256;
  localparam int BLOCK_ENTRIES = 256;

  // ---------------------------------------------------------------------------
  // Integer helpers
  // ---------------------------------------------------------------------------
  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low  = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint word_i(logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint word_q(logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] make_word(longint i, longint q);
    logic [15:0] low;
    logic [15:0] high;
    low  = i[15:0];
    high = q[15:0];
    return {high, low};
  endfunction

  // ---------------------------------------------------------------------------
  // Datapath reference model, one call per entry
  // ---------------------------------------------------------------------------
  class datapath_model;

    // Configuration
    int          depth;
    int          delay;
    logic [31:0] nco_freq;
    bit          cancel_en;
    int          hold_entries;
    logic [31:0] model_coef  [MAX_MODEL];
    logic [31:0] filter_coef [FILTER_TAPS];

    // State
    longint      entry;
    logic [31:0] phase;
    longint      ref_i_line  [256];
    longint      ref_q_line  [256];
    longint      basis_i     [3][MAX_DEPTH];
    longint      basis_q     [3][MAX_DEPTH];
    longint      out_i_line  [FILTER_TAPS];
    longint      out_q_line  [FILTER_TAPS];
    longint      cos_table   [1024];
    longint      sin_table   [1024];

    // Results of the last entry
    longint      x_i, x_q, xr_i, xr_q, energy;
    longint      y_i, y_q, z_i, z_q, c_i, c_q;
    bit          c_valid;
    bit          clipped;

    function new();
      real angle;
      for (int p = 0; p < 1024; p++) begin
        angle = 2.0 * 3.14159265358979323846 * real'(p) / 1024.0;
        cos_table[p] = longint'($floor(32767.0 * $cos(angle) + 0.5));
        sin_table[p] = longint'($floor(32767.0 * $sin(angle) + 0.5));
      end
      depth        = 4;
      delay        = 0;
      nco_freq     = '0;
      cancel_en    = 1'b0;
      hold_entries = 0;
      foreach (model_coef[j]) model_coef[j] = '0;
      foreach (filter_coef[t]) filter_coef[t] = '0;
      start();
    endfunction

    // Histories before the first entry are zero
    function void start();
      entry = 0;
      phase = '0;
      foreach (ref_i_line[a]) begin
        ref_i_line[a] = 0;
        ref_q_line[a] = 0;
      end
      for (int k = 0; k < 3; k++) begin
        for (int m = 0; m < MAX_DEPTH; m++) begin
          basis_i[k][m] = 0;
          basis_q[k][m] = 0;
        end
      end
      foreach (out_i_line[t]) begin
        out_i_line[t] = 0;
        out_q_line[t] = 0;
      end
    endfunction

    function void step(logic [15:0] ref_i, logic [15:0] ref_q, bit ref_valid,
                       logic [15:0] rx_i, logic [15:0] rx_q, bit rx_valid);
      longint r_i, r_q, d_i, d_q;
      longint cosine, sine;
      longint b_i [3];
      longint b_q [3];
      longint sum_i, sum_q;
      longint a_i, a_q;
      int     slot;
      int     p;
      bit     held;

      r_i = ref_valid ? longint'($signed(ref_i)) : 0;
      r_q = ref_valid ? longint'($signed(ref_q)) : 0;
      d_i = rx_valid ? longint'($signed(rx_i)) : 0;
      d_q = rx_valid ? longint'($signed(rx_q)) : 0;

      // Delay line
      slot = int'(entry % 256);
      ref_i_line[slot] = r_i;
      ref_q_line[slot] = r_q;
      if (entry >= delay) begin
        x_i = ref_i_line[int'((entry - delay) % 256)];
        x_q = ref_q_line[int'((entry - delay) % 256)];
      end else begin
        x_i = 0;
        x_q = 0;
      end

      // NCO
      p      = int'(phase[31:22]);
      cosine = cos_table[p];
      sine   = sin_table[p];
      xr_i   = saturate((x_i * cosine - x_q * sine) >>> 15, 16);
      xr_q   = saturate((x_i * sine + x_q * cosine) >>> 15, 16);
      phase  = phase + nco_freq;

      // Basis terms
      energy = (xr_i * xr_i + xr_q * xr_q) >>> 13;
      b_i[0] = xr_i <<< 2;
      b_q[0] = xr_q <<< 2;
      b_i[1] = saturate((xr_i * energy) >>> 15, 21);
      b_q[1] = saturate((xr_q * energy) >>> 15, 21);
      b_i[2] = saturate((b_i[1] * energy) >>> 17, 21);
      b_q[2] = saturate((b_q[1] * energy) >>> 17, 21);
      for (int k = 0; k < 3; k++) begin
        for (int m = MAX_DEPTH - 1; m > 0; m--) begin
          basis_i[k][m] = basis_i[k][m - 1];
          basis_q[k][m] = basis_q[k][m - 1];
        end
        basis_i[k][0] = b_i[k];
        basis_q[k][0] = b_q[k];
      end

      // Model
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < 3; k++) begin
        for (int m = 0; m < depth; m++) begin
          a_i   = word_i(model_coef[k * depth + m]);
          a_q   = word_q(model_coef[k * depth + m]);
          sum_i = sum_i + a_i * basis_i[k][m] - a_q * basis_q[k][m];
          sum_q = sum_q + a_i * basis_q[k][m] + a_q * basis_i[k][m];
        end
      end
      y_i = saturate(sum_i >>> 16, 16);
      y_q = saturate(sum_q >>> 16, 16);
      for (int t = FILTER_TAPS - 1; t > 0; t--) begin
        out_i_line[t] = out_i_line[t - 1];
        out_q_line[t] = out_q_line[t - 1];
      end
      out_i_line[0] = y_i;
      out_q_line[0] = y_q;

      // Filter
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < FILTER_TAPS; t++) begin
        a_i   = word_i(filter_coef[t]);
        a_q   = word_q(filter_coef[t]);
        sum_i = sum_i + a_i * out_i_line[t] - a_q * out_q_line[t];
        sum_q = sum_q + a_i * out_q_line[t] + a_q * out_i_line[t];
      end
      z_i = saturate(sum_i >>> 14, 16);
      z_q = saturate(sum_q >>> 14, 16);

      // Canceller
      held    = entry < hold_entries;
      clipped = 1'b0;
      if (cancel_en && !held) begin
        c_i     = saturate(d_i - z_i, 16);
        c_q     = saturate(d_q - z_q, 16);
        clipped = rx_valid && (c_i != d_i - z_i || c_q != d_q - z_q);
      end else begin
        c_i = d_i;
        c_q = d_q;
      end
      if (!rx_valid) begin
        c_i = 0;
        c_q = 0;
      end
      c_valid = rx_valid;
      entry   = entry + 1;
    endfunction

  endclass

endpackage
