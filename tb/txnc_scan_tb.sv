// =============================================================================
// txnc_scan_tb.sv : known pattern shifted through every scan chain
// =============================================================================

`timescale 1ns/1ps

module txnc_scan_tb;

  localparam int CHAINS = 12;
  localparam int DEPTH  = 8192;

  // ---------------------------------------------------------------------------
  // Shift clocks, 100 MHz in every domain
  // ---------------------------------------------------------------------------
  logic clk_core = 1'b0;
  logic clk_fh   = 1'b0;
  logic clk_smp  = 1'b0;
  logic clk_apb  = 1'b0;

  initial forever #5 clk_core = ~clk_core;
  initial begin
    #1.25;
    forever #5 clk_fh = ~clk_fh;
  end
  initial begin
    #2.5;
    forever #5 clk_smp = ~clk_smp;
  end
  initial begin
    #3.75;
    forever #5 clk_apb = ~clk_apb;
  end

  wire   [3:0] clocks      = {clk_apb, clk_smp, clk_fh, clk_core};
  string       clock_names [4] = '{"clk_core", "clk_fh", "clk_smp", "clk_apb"};

  // ---------------------------------------------------------------------------
  // Design in shift mode
  // ---------------------------------------------------------------------------
  logic         resets_n = 1'b0;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic [15:0]  rxc_i;
  logic [15:0]  rxc_q;
  logic         rxc_valid;
  logic [263:0] fho_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

  txnc dut (
    .clk_core    (clk_core),
    .rst_core_n  (resets_n),
    .clk_smp     (clk_smp),
    .rst_smp_n   (resets_n),
    .clk_fh      (clk_fh),
    .rst_fh_n    (resets_n),
    .clk_apb     (clk_apb),
    .rst_apb_n   (resets_n),
    .txref_i     (16'h0000),
    .txref_q     (16'h0000),
    .txref_valid (1'b0),
    .rx_i        (16'h0000),
    .rx_q        (16'h0000),
    .rx_valid    (1'b0),
    .rxc_i       (rxc_i),
    .rxc_q       (rxc_q),
    .rxc_valid   (rxc_valid),
    .fhi_data    (264'h0),
    .fho_data    (fho_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0000_0000),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial #20 resets_n = 1'b1;

  // ---------------------------------------------------------------------------
  // Chains from the netlist trace
  // ---------------------------------------------------------------------------
  int    lengths     [CHAINS];
  bit    inverted    [CHAINS];
  int    clock_index [CHAINS];
  string clock_name  [CHAINS];
  int    bits;
  int    longest = 0;
  bit    ready   = 1'b0;

  initial begin
    if (!$value$plusargs("bits=%d", bits)) bits = 400;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    value;
      string name;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value) ||
          !$value$plusargs($sformatf("clock%0d=%%s", chain), name)) begin
        $display("SCAN_SHIFT no length, polarity or clock for chain %0d", chain);
        $display("SCAN_SHIFT FAIL");
        $finish;
      end
      lengths[chain]     = length;
      longest            = length > longest ? length : longest;
      inverted[chain]    = value[0];
      clock_name[chain]  = name;
      clock_index[chain] = -1;
      foreach (clock_names[clock]) begin
        if (clock_names[clock] == name) clock_index[chain] = clock;
      end
      if (clock_index[chain] < 0 || lengths[chain] < 1 || lengths[chain] + bits > DEPTH) begin
        $display("SCAN_SHIFT chain %0d on %s of %0d flops cannot be run", chain, name, lengths[chain]);
        $display("SCAN_SHIFT FAIL");
        $finish;
      end
    end
    ready = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Pattern in, chain output recorded
  // ---------------------------------------------------------------------------
  // Bit n goes in on falling edge n and must leave a chain of length L on
  // falling edge n + L. Every 64 bits start with 16 bits of 0011 runs, and
  // the rest come from a 32-bit LFSR of the chain's own seed. Shifting
  // starts after the first rising edge, because the clock select settles at
  // time 0 with a falling edge of its own.
  bit          driven   [CHAINS][DEPTH];
  logic        observed [CHAINS][DEPTH];
  int          shifts   [CHAINS];
  logic [31:0] lfsr     [CHAINS];
  int          finished = 0;

  function automatic bit pattern(int chain, int index);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    if (index % 64 < 16) return index[1];
    return lfsr[chain][0];
  endfunction

  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    wire clock = clocks[clock_index[chain]];

    initial begin
      int index;
      scan_in[chain] = 1'b0;
      lfsr[chain]    = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      wait (ready);
      @(posedge clock);
      @(negedge clock);
      driven[chain][0] = pattern(chain, 0);
      scan_in[chain]   = driven[chain][0];
      for (index = 1; index < lengths[chain] + bits; index++) begin
        @(negedge clock);
        observed[chain][index] = scan_out[chain];
        driven[chain][index]   = pattern(chain, index);
        scan_in[chain]         = driven[chain][index];
        shifts[chain]          = index;
      end
      finished++;
    end
  end

  // ---------------------------------------------------------------------------
  // Comparison after the last shift
  // ---------------------------------------------------------------------------
  function automatic int wrong_bits(int chain, int delay, bit polarity);
    int wrong;
    wrong = 0;
    for (int index = delay; index < lengths[chain] + bits; index++) begin
      if (observed[chain][index] !== (driven[chain][index - delay] ^ polarity)) wrong++;
    end
    return wrong;
  endfunction

  function automatic bit follows(int chain, int delay, bit polarity);
    for (int index = delay; index < lengths[chain] + bits; index++) begin
      if (observed[chain][index] !== (driven[chain][index - delay] ^ polarity)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every clock runs at the same period, so the longest chain bounds the run
  initial begin
    wait (ready);
    #((longest + bits + 10) * 10.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts[chain] < lengths[chain] + bits - 1) begin
        $display("SCAN_SHIFT chain %0d stopped after %0d shifts", chain, shifts[chain]);
      end
    end
    $display("SCAN_SHIFT FAIL");
    $finish;
  end

  // A failing chain is searched for the delay and polarity at which its
  // output does follow the pattern, over at least 64 bits.
  initial begin
    int failures;
    failures = 0;
    wait (finished == CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length;
      int    wrong;
      bit    found;
      string outcome;
      length  = lengths[chain];
      wrong   = wrong_bits(chain, length, inverted[chain]);
      found   = 1'b0;
      outcome = "pass";
      if (wrong != 0) begin
        outcome = $sformatf("FAIL  %0d of %0d bits wrong, pattern not found", wrong, bits);
        for (int delay = 1; delay <= length + bits - 64 && !found; delay++) begin
          for (int polarity = 0; polarity < 2 && !found; polarity++) begin
            if (follows(chain, delay, polarity[0])) begin
              found   = 1'b1;
              outcome = $sformatf("FAIL  %0d of %0d bits wrong, pattern %sseen after %0d shifts", wrong,
                                  bits, polarity == inverted[chain] ? "" : "inverted and ", delay);
            end
          end
        end
      end
      if (outcome != "pass") failures++;
      $display("chain %2d  %-8s  %5d flops  %-8s  %s", chain, clock_name[chain], length,
               inverted[chain] ? "inverted" : "same", outcome);
    end
    $display("SCAN_SHIFT %0d chains, %0d bits each, %0d failing", CHAINS, bits, failures);
    if (failures == 0) $display("SCAN_SHIFT PASS");
    else $display("SCAN_SHIFT FAIL");
    $finish;
  end

endmodule
