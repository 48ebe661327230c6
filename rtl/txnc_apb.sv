// =============================================================================
// txnc_apb.sv : APB slave and APB-domain registers
// =============================================================================

module txnc_apb (
  input  logic        clk,
  input  logic        rst,

  // APB port
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Status from the other domains
  input  logic        core_reset_apb,
  input  logic        stream_up,
  input  logic [8:0]  cause_set,

  // Request to the core registers
  output logic        request,
  output logic [11:2] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata,
  input  logic        acknowledge_error
);

  localparam logic [31:0] ID_VALUE = 32'h5458_4E43;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:2] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge clk) begin
    psel_q    <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q  <= apb_pwrite;
    paddr_q   <= apb_paddr[11:2];
    pwdata_q  <= apb_pwdata;
  end

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // The acknowledge synchronizer has no reset. It must show the true level
  // from the first cycle after an APB reset, because a new request waits for
  // the acknowledge of the last one to fall.
  logic acknowledge_apb;
  logic stream_up_apb;

  txnc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_apb)
  );

  txnc_sync #(
    .WIDTH (1)
  ) u_stream_sync (
    .clk (clk),
    .rst (rst),
    .d   (stream_up),
    .q   (stream_up_apb)
  );

  // ---------------------------------------------------------------------------
  // Access control
  // ---------------------------------------------------------------------------

  logic served;
  logic core_wait;
  logic start;
  logic local_access;
  logic respond;
  logic response_error;

  // A transfer starts once its address is registered. It is answered once,
  // and the next one starts at its own setup phase.
  assign start        = psel_q && (!penable_q || !served) && !core_wait && !apb_pready;
  assign local_access = (paddr_q[11:6] == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      served <= 1'b0;
    end else if (respond) begin
      served <= 1'b1;
    end else if (!psel_q || !penable_q) begin
      served <= 1'b0;
    end
  end

  // Core handshake
  logic core_launch;
  logic core_done;
  logic core_abort;

  assign core_launch = core_wait && !core_reset_apb && !request && !acknowledge_apb;
  assign core_done   = core_wait && !core_reset_apb && request && acknowledge_apb;
  assign core_abort  = core_wait && core_reset_apb;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_wait <= 1'b0;
    end else if (start && !local_access && !core_reset_apb) begin
      core_wait <= 1'b1;
    end else if (core_done || core_abort) begin
      core_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (core_launch) begin
      request <= 1'b1;
    end else if (core_done || core_abort) begin
      request <= 1'b0;
    end
  end

  // Held request, stable from launch until the acknowledge
  always_ff @(posedge clk) begin
    if (core_launch) begin
      request_addr  <= paddr_q;
      request_write <= pwrite_q;
      request_wdata <= pwdata_q;
    end
  end

  // ---------------------------------------------------------------------------
  // APB-domain registers
  // ---------------------------------------------------------------------------

  logic [8:0]  irq_status;
  logic [8:0]  irq_enable;
  logic        local_read_only;
  logic        local_mapped;
  logic        local_write;
  logic [31:0] local_rdata;

  always_comb begin
    local_mapped    = 1'b1;
    local_read_only = 1'b0;
    local_rdata     = 32'd0;
    case (paddr_q[5:2])
      4'h0: begin
        local_rdata     = ID_VALUE;
        local_read_only = 1'b1;
      end
      4'h1: local_rdata = {23'd0, irq_status};
      4'h2: local_rdata = {23'd0, irq_enable};
      4'h3: begin
        local_rdata     = {30'd0, !stream_up_apb, core_reset_apb};
        local_read_only = 1'b1;
      end
      default: local_mapped = 1'b0;
    endcase
  end

  assign local_write = start && local_access && local_mapped && pwrite_q;

  // A cause raised in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 9'd0;
    end else if (local_write && (paddr_q[5:2] == 4'h1)) begin
      irq_status <= (irq_status & ~pwdata_q[8:0]) | cause_set;
    end else begin
      irq_status <= irq_status | cause_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 9'd0;
    end else if (local_write && (paddr_q[5:2] == 4'h2)) begin
      irq_enable <= pwdata_q[8:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  logic [31:0] response_rdata;

  always_comb begin
    respond        = 1'b0;
    response_error = 1'b0;
    response_rdata = 32'd0;
    if (start && local_access) begin
      respond        = 1'b1;
      response_error = !local_mapped || (pwrite_q && local_read_only);
      response_rdata = local_rdata;
    end else if (start && core_reset_apb) begin
      respond        = 1'b1;
      response_error = 1'b1;
    end else if (core_abort) begin
      respond        = 1'b1;
      response_error = 1'b1;
    end else if (core_done) begin
      respond        = 1'b1;
      response_error = acknowledge_error;
      response_rdata = acknowledge_rdata;
    end
  end

  // Read data is zero in every cycle but a read response without error
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= respond && response_error;
      apb_prdata  <= (respond && !response_error && !pwrite_q) ? response_rdata : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
