// =============================================================================
// txnc_x_check_tb.sv : four-state check of the outputs after reset
// =============================================================================

`timescale 1ns/1ps

module txnc_x_check_tb;

  // ---------------------------------------------------------------------------
  // Clocks at the specified periods
  // ---------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic clk_smp  = 1'b0;
  logic clk_fh   = 1'b0;
  logic clk_apb  = 1'b0;

  always #0.4706 clk_core = ~clk_core;
  always #2.0345 clk_smp  = ~clk_smp;
  always #1.280  clk_fh   = ~clk_fh;
  always #5.000  clk_apb  = ~clk_apb;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic         rst_core_n;
  logic         rst_smp_n;
  logic         rst_fh_n;
  logic         rst_apb_n;
  logic [15:0]  txref_i;
  logic [15:0]  txref_q;
  logic         txref_valid;
  logic [15:0]  rx_i;
  logic [15:0]  rx_q;
  logic         rx_valid;
  logic [15:0]  rxc_i;
  logic [15:0]  rxc_q;
  logic         rxc_valid;
  logic [263:0] fhi_data;
  logic [263:0] fho_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [11:0]  scan_out;

  txnc dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .clk_fh      (clk_fh),
    .rst_fh_n    (rst_fh_n),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .txref_i     (txref_i),
    .txref_q     (txref_q),
    .txref_valid (txref_valid),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .rx_valid    (rx_valid),
    .rxc_i       (rxc_i),
    .rxc_q       (rxc_q),
    .rxc_valid   (rxc_valid),
    .fhi_data    (fhi_data),
    .fho_data    (fho_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_in     (12'h000),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks from the end of reset on
  // ---------------------------------------------------------------------------
  // scan_out is left out. In the stitched netlist each bit follows the last
  // flop of its chain, which can be a data register without reset (in the
  // engine, for example), and the scan shift simulation checks it instead.

  // With +fault=xinput the receive samples are unknown, which must fail
  string fault;
  bit    checking = 1'b0;
  int    checks   = 0;
  int    unknowns = 0;
  int    outputs  = 0;

  task automatic report(string port, logic [263:0] value);
    unknowns++;
    if (unknowns <= 10) $display("X_CHECK unknown %s at %0d ns", port, $time);
  endtask

  always @(negedge clk_smp) begin
    if (checking) begin
      checks++;
      if ($isunknown(rxc_valid)) report("rxc_valid", rxc_valid);
      if (rxc_valid === 1'b1) outputs++;
      if ($isunknown({rxc_i, rxc_q})) report("rxc_i/rxc_q", {rxc_i, rxc_q});
    end
  end

  always @(negedge clk_apb) begin
    if (checking) begin
      checks++;
      if ($isunknown(apb_pready)) report("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report("apb_pslverr", apb_pslverr);
      if ($isunknown(apb_prdata)) report("apb_prdata", apb_prdata);
      if ($isunknown(irq)) report("irq", irq);
    end
  end

  always @(negedge clk_fh) begin
    if (checking) begin
      checks++;
      if ($isunknown(fho_data)) report("fho_data", fho_data);
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  always @(negedge clk_smp) begin
    txref_i     <= $urandom;
    txref_q     <= $urandom;
    txref_valid <= 1'b1;
    rx_i        <= (fault == "xinput") ? 16'hxxxx : $urandom;
    rx_q        <= $urandom;
    rx_valid    <= $urandom % 8 != 0;
  end

  always @(negedge clk_fh) fhi_data <= {9{$urandom}};

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge clk_apb);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    waits       = 0;
    while (apb_pready !== 1'b1 && waits < 200) begin
      @(negedge clk_apb);
      waits++;
    end
    @(negedge clk_apb);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    rst_core_n  = 1'b0;
    rst_smp_n   = 1'b0;
    rst_fh_n    = 1'b0;
    rst_apb_n   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    txref_i     = '0;
    txref_q     = '0;
    txref_valid = 1'b0;
    rx_i        = '0;
    rx_q        = '0;
    rx_valid    = 1'b0;
    fhi_data    = '0;

    // Minimum reset lengths, then time for the synchronizers
    #100;
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_fh_n   = 1'b1;
    rst_apb_n  = 1'b1;
    #100;
    checking = 1'b1;

    // Cancellation over a delay line that has not been written yet
    apb_access(1'b1, 12'h048, 32'd255);
    apb_access(1'b1, 12'h100, 32'h0000_4000);
    apb_access(1'b1, 12'h180, 32'h0000_4000);
    apb_access(1'b1, 12'h040, 32'h1);
    apb_access(1'b1, 12'h008, 32'h1FF);
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b0, 12'h044, 32'h0);
    apb_access(1'b0, 12'h3F0, 32'h0);
    #1000;

    $display("X_CHECK %0d checks, %0d unknown, %0d valid outputs", checks, unknowns, outputs);
    if (checks > 1000 && outputs > 100 && unknowns == 0) $display("X_CHECK PASS");
    else $display("X_CHECK FAIL");
    $finish;
  end

endmodule
