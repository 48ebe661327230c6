// =============================================================================
// txnc_coef.sv : shadow and applied coefficients with slot-aligned swap
// =============================================================================

module txnc_coef #(
  parameter int MEM_DEPTH = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      cfg_refit_en,
  input  logic                      sts_refit_busy,
  input  logic                      stream_restart,

  // Register access
  input  logic                      coef_req,
  input  logic                      coef_write,
  input  logic                      coef_filter,
  input  logic [4:0]                coef_index,
  input  logic [31:0]               coef_wdata,
  output logic                      coef_ack,
  output logic                      coef_error,
  output logic [31:0]               coef_rdata,

  // Engine writes and swap
  input  logic                      eng_coef_we,
  input  logic                      eng_coef_filter,
  input  logic [4:0]                eng_coef_index,
  input  logic [31:0]               eng_coef_wdata,
  input  logic                      eng_coef_apply,
  output logic                      coef_swapped,
  output logic                      coef_swapped_filter,

  // Applied sets
  output logic [3*MEM_DEPTH*32-1:0] model_coef,
  output logic [8*32-1:0]           filter_coef
);

  localparam int NUM_MODEL  = 3 * MEM_DEPTH;
  localparam int NUM_FILTER = 8;

  // ---------------------------------------------------------------------------
  // Slot phase
  // ---------------------------------------------------------------------------
  // This counter leaves reset with the datapath's own, so both agree. The
  // model reads its coefficients in phases 1 to 0 and the filter in phases
  // 0 to 3, so a model set may change only at the end of phase 0 and a filter
  // set only at the end of phase 3.
  logic [1:0] slot_phase;
  logic       model_boundary;
  logic       filter_boundary;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_phase <= '0;
    end else begin
      slot_phase <= slot_phase + 2'd1;
    end
  end

  assign model_boundary  = (slot_phase == 2'd0);
  assign filter_boundary = (slot_phase == 2'd3);

  // ---------------------------------------------------------------------------
  // Shadow words, one clock gate each
  // ---------------------------------------------------------------------------
  logic [31:0] model_shadow  [NUM_MODEL];
  logic [31:0] filter_shadow [NUM_FILTER];

  for (genvar word = 0; word < NUM_MODEL; word++) begin : gen_model_shadow
    logic shadow_clk;

    txnc_clock_gate u_gate (
      .clk     (clk),
      .enable  (eng_coef_we && !eng_coef_filter && eng_coef_index == 5'(word)),
      .test_en (scan_en),
      .gclk    (shadow_clk)
    );

    logic [31:0] shadow_word;

    always_ff @(posedge shadow_clk) begin
      shadow_word <= eng_coef_wdata;
    end

    assign model_shadow[word] = shadow_word;
  end

  for (genvar word = 0; word < NUM_FILTER; word++) begin : gen_filter_shadow
    logic shadow_clk;

    txnc_clock_gate u_gate (
      .clk     (clk),
      .enable  (eng_coef_we && eng_coef_filter && eng_coef_index == 5'(word)),
      .test_en (scan_en),
      .gclk    (shadow_clk)
    );

    logic [31:0] shadow_word;

    always_ff @(posedge shadow_clk) begin
      shadow_word <= eng_coef_wdata;
    end

    assign filter_shadow[word] = shadow_word;
  end

  // ---------------------------------------------------------------------------
  // Pending swaps and register writes
  // ---------------------------------------------------------------------------
  logic        apply_model;
  logic        apply_filter;
  logic        write_pending;
  logic        write_filter;
  logic [4:0]  write_index;
  logic [31:0] write_data;
  logic        write_refused;
  logic        model_write_now;
  logic        filter_write_now;
  logic        model_swap_now;
  logic        filter_swap_now;

  assign write_refused    = cfg_refit_en || sts_refit_busy;
  assign model_swap_now   = model_boundary && apply_model && !stream_restart;
  assign filter_swap_now  = filter_boundary && apply_filter && !stream_restart;
  assign model_write_now  = model_boundary && write_pending && !write_filter && !apply_model;
  assign filter_write_now = filter_boundary && write_pending && write_filter && !apply_filter;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_model  <= 1'b0;
      apply_filter <= 1'b0;
    end else begin
      if (model_swap_now || stream_restart) begin
        apply_model <= 1'b0;
      end else if (eng_coef_apply && !eng_coef_filter) begin
        apply_model <= 1'b1;
      end
      if (filter_swap_now || stream_restart) begin
        apply_filter <= 1'b0;
      end else if (eng_coef_apply && eng_coef_filter) begin
        apply_filter <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (model_write_now || filter_write_now) begin
      write_pending <= 1'b0;
    end else if (coef_req && coef_write && !write_refused) begin
      write_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_req && coef_write && !write_pending) begin
      write_filter <= coef_filter;
      write_index  <= coef_index;
      write_data   <= coef_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Applied sets
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      model_coef <= '0;
    end else begin
      for (int word = 0; word < NUM_MODEL; word++) begin
        if (model_swap_now) begin
          model_coef[32*word +: 32] <= model_shadow[word];
        end else if (model_write_now && write_index == 5'(word)) begin
          model_coef[32*word +: 32] <= write_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filter_coef <= '0;
    end else begin
      for (int word = 0; word < NUM_FILTER; word++) begin
        if (filter_swap_now) begin
          filter_coef[32*word +: 32] <= filter_shadow[word];
        end else if (filter_write_now && write_index == 5'(word)) begin
          filter_coef[32*word +: 32] <= write_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_swapped        <= 1'b0;
      coef_swapped_filter <= 1'b0;
    end else begin
      coef_swapped        <= model_swap_now || filter_swap_now;
      coef_swapped_filter <= filter_swap_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Register acknowledge and readback
  // ---------------------------------------------------------------------------
  // A read or a refused write is answered in the next cycle, an accepted
  // write when its word is applied.
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (coef_filter) begin
      for (int word = 0; word < NUM_FILTER; word++) begin
        if (coef_index == 5'(word)) begin
          read_word = filter_coef[32*word +: 32];
        end
      end
    end else begin
      for (int word = 0; word < NUM_MODEL; word++) begin
        if (coef_index == 5'(word)) begin
          read_word = model_coef[32*word +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_ack   <= 1'b0;
      coef_error <= 1'b0;
      coef_rdata <= '0;
    end else begin
      coef_ack   <= (coef_req && !(coef_write && !write_refused)) || model_write_now || filter_write_now;
      coef_error <= coef_req && coef_write && write_refused;
      if (coef_req && !coef_write) begin
        coef_rdata <= read_word;
      end
    end
  end

endmodule
