// =============================================================================
// txnc_tb.sv : self-checking top-level testbench of txnc
// =============================================================================

module txnc_tb;

  import txnc_tb_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  localparam longint CORE_PERIOD_FS = 941176;
  localparam longint SMP_PERIOD_FS  = 4069010;
  localparam longint FH_PERIOD_FS   = 2560000;
  localparam longint APB_PERIOD_FS  = 10000000;

  logic   clk_core;
  logic   clk_smp;
  logic   clk_fh;
  logic   clk_apb;
  logic   core_enable;
  logic   smp_enable;
  logic   fh_enable;
  logic   apb_enable;
  longint core_period_fs;
  longint smp_period_fs;
  longint fh_period_fs;
  longint apb_period_fs;
  longint core_phase_fs;
  longint smp_phase_fs;
  longint fh_phase_fs;
  longint apb_phase_fs;

  txnc_tb_clock u_clk_core (.enable(core_enable), .period_fs(core_period_fs), .phase_fs(core_phase_fs), .clk(clk_core));
  txnc_tb_clock u_clk_smp  (.enable(smp_enable),  .period_fs(smp_period_fs),  .phase_fs(smp_phase_fs),  .clk(clk_smp));
  txnc_tb_clock u_clk_fh   (.enable(fh_enable),   .period_fs(fh_period_fs),   .phase_fs(fh_phase_fs),   .clk(clk_fh));
  txnc_tb_clock u_clk_apb  (.enable(apb_enable),  .period_fs(apb_period_fs),  .phase_fs(apb_phase_fs),  .clk(clk_apb));

  // ===========================================================================
  // Design and drivers
  // ===========================================================================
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
  logic         scan_en;
  logic [11:0]  scan_in;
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  txnc_tb_apb u_apb (
    .clk     (clk_apb),
    .rst_n   (rst_apb_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  txnc_tb_stream u_stream (
    .clk         (clk_smp),
    .txref_i     (txref_i),
    .txref_q     (txref_q),
    .txref_valid (txref_valid),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .rx_valid    (rx_valid),
    .rxc_i       (rxc_i),
    .rxc_q       (rxc_q),
    .rxc_valid   (rxc_valid)
  );

  txnc_tb_fronthaul u_fronthaul (
    .clk      (clk_fh),
    .rst_n    (rst_fh_n),
    .fhi_data (fhi_data),
    .fho_data (fho_data)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================
  string       test_name;
  string       tests [$];
  int          checks_start;
  int          seed;
  real         period_ns;
  int          checks;
  int          errors;
  int          min_checks;
  longint      watchdog_ns;
  int          depth;
  int          model_words;
  logic [31:0] model_coef  [MAX_MODEL];
  logic [31:0] filter_coef [FILTER_TAPS];

  // irq edges seen since the last clear of irq_seen
  bit          irq_seen;
  longint      irq_rise_ps;

  task automatic initialize();
    rst_core_n     = 1'b0;
    rst_smp_n      = 1'b0;
    rst_fh_n       = 1'b0;
    rst_apb_n      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    core_enable    = 1'b0;
    smp_enable     = 1'b0;
    fh_enable      = 1'b0;
    apb_enable     = 1'b0;
    core_period_fs = CORE_PERIOD_FS;
    smp_period_fs  = SMP_PERIOD_FS;
    fh_period_fs   = FH_PERIOD_FS;
    apb_period_fs  = APB_PERIOD_FS;
    core_phase_fs  = 0;
    smp_phase_fs   = 0;
    fh_phase_fs    = 0;
    apb_phase_fs   = 0;
    checks         = 0;
    errors         = 0;
    min_checks     = 100;
    watchdog_ns    = 1000000;
    depth          = 4;
    model_words    = 12;
    irq_seen       = 1'b0;
    irq_rise_ps    = 0;
    foreach (model_coef[j]) model_coef[j] = '0;
    foreach (filter_coef[t]) filter_coef[t] = '0;
  endtask

  always @(negedge clk_apb) begin
    if (irq === 1'b1 && !irq_seen) begin
      irq_seen    = 1'b1;
      irq_rise_ps = longint'($realtime / 1ps);
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: %s at %0d ps: %s", test_name, longint'($realtime / 1ps), message);
    $error("%s", message);
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endtask

  function automatic longint now_ns();
    return longint'($realtime / 1ns);
  endfunction

  // ===========================================================================
  // Waits
  // ===========================================================================
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_smp(int cycles);
    repeat (cycles) @(negedge clk_smp);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(negedge clk_apb);
  endtask

  task automatic wait_fh(int cycles);
    repeat (cycles) @(negedge clk_fh);
  endtask

  task automatic wait_ns(longint ns);
    #(ns * 1ns);
  endtask

  // Wait until an absolute time in picoseconds
  task automatic wait_until_ps(longint target_ps);
    longint delay_ps;
    delay_ps = target_ps - longint'($realtime / 1ps);
    if (delay_ps > 0) #(delay_ps * 1ps);
  endtask

  task automatic wait_ps(longint delay_ps);
    if (delay_ps > 0) #(delay_ps * 1ps);
  endtask

  // ===========================================================================
  // APB access
  // ===========================================================================
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    bit aborted;
    u_apb.transfer(write, address, data, 1'b0, read_data, error, aborted);
    if (aborted) fail($sformatf("APB access to %h did not complete", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_transfer(1'b1, address, data, unused, error);
    check(!error, $sformatf("write of %h to %h completed with pslverr", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
    check(!error, $sformatf("read of %h completed with pslverr", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] read_data;
    bit          error;
    apb_transfer(write, address, data, read_data, error);
    check(error, $sformatf("%s: access to %h completed without pslverr", what, address));
    check(read_data === '0, $sformatf("%s: read with pslverr returned %h", what, read_data));
  endtask

  task automatic read_causes(output logic [31:0] causes);
    reg_read(ADDR_IRQ_STATUS, causes);
  endtask

  task automatic expect_causes(logic [31:0] expected, string what);
    reg_expect(ADDR_IRQ_STATUS, expected, OTHER_CAUSES, what);
  endtask

  task automatic clear_causes();
    reg_write(ADDR_IRQ_STATUS, CAUSE_MASK);
  endtask

  task automatic write_coefficients();
    for (int j = 0; j < model_words; j++) reg_write(ADDR_MODEL_COEF + 12'(4 * j), model_coef[j]);
    for (int t = 0; t < FILTER_TAPS; t++) reg_write(ADDR_FILTER_COEF + 12'(4 * t), filter_coef[t]);
  endtask

  task automatic expect_coefficients(string what);
    for (int j = 0; j < model_words; j++) reg_expect(ADDR_MODEL_COEF + 12'(4 * j), model_coef[j], '1, what);
    for (int t = 0; t < FILTER_TAPS; t++) reg_expect(ADDR_FILTER_COEF + 12'(4 * t), filter_coef[t], '1, what);
  endtask

  // Poll a register field until it holds a value, in clk_apb cycles
  task automatic wait_field(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;
    bit          error;
    int          polls;
    polls = 0;
    while (1) begin
      apb_transfer(1'b0, address, '0, data, error);
      if (!error && (data & mask) == value) break;
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: %h never reached %h under mask %h (last %h)", what, address, value, mask, data));
        break;
      end
      wait_apb(4);
    end
  endtask

  // ===========================================================================
  // Stimulus values
  // ===========================================================================
  function automatic logic [15:0] random_coefficient(int amplitude);
    int value;
    value = int'($urandom_range(0, 2 * amplitude)) - amplitude;
    return value[15:0];
  endfunction

  // Model words near the leak of a driver, with full-scale words now and then
  function automatic void random_coefficients(bit full_scale);
    int amplitude;
    for (int k = 0; k < 3; k++) begin
      for (int m = 0; m < depth; m++) begin
        amplitude = full_scale ? 32767 : (k == 0 ? 12000 : 6000) >> m;
        model_coef[k * depth + m] = {random_coefficient(amplitude), random_coefficient(amplitude)};
      end
    end
    for (int j = model_words; j < MAX_MODEL; j++) model_coef[j] = '0;
    for (int t = 0; t < FILTER_TAPS; t++) begin
      amplitude = full_scale ? 32767 : (t == 0 ? 16384 : 4000 >> (t / 2));
      filter_coef[t] = {random_coefficient(amplitude), random_coefficient(amplitude)};
    end
    if (!full_scale) filter_coef[0][15:0] = 16'(int'($urandom_range(8192, 20000)));
  endfunction

  function automatic void clear_coefficients();
    foreach (model_coef[j]) model_coef[j] = '0;
    foreach (filter_coef[t]) filter_coef[t] = '0;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic start_clocks();
    core_enable = 1'b1;
    smp_enable  = 1'b1;
    fh_enable   = 1'b1;
    apb_enable  = 1'b1;
  endtask

  // All four resets at their minimum length from time zero, then released
  // together at a moment unrelated to any clock
  task automatic power_on(bit release_smp);
    longint release_ps;
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_apb_n  = 1'b0;
    rst_fh_n   = 1'b0;
    start_clocks();
    release_ps = longint'($urandom_range(0, 5000));
    wait_ns(100);
    #(release_ps * 1ps);
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    rst_fh_n   = 1'b1;
    if (release_smp) rst_smp_n = 1'b1;
    u_stream.zero_check   = 1'b1;
    u_fronthaul.checking  = 1'b1;
    irq_seen              = 1'b0;
    wait_apb(2);
    read_depth();
  endtask

  task automatic read_depth();
    logic [31:0] data;
    reg_read(ADDR_MEM_DEPTH, data);
    check(data >= 3 && data <= 5, $sformatf("MEM_DEPTH reads %0d", data));
    depth       = (data >= 3 && data <= 5) ? int'(data) : 4;
    model_words = 3 * depth;
    u_stream.model.depth = depth;
    u_stream.plant.depth = depth;
  endtask

  task automatic wait_core_ready();
    wait_field(ADDR_RESET_STATE, 32'h1, 32'h0, 200, "core out of reset");
  endtask

  task automatic wait_stream_up();
    wait_field(ADDR_RESET_STATE, 32'h3, 32'h0, 200, "stream up");
  endtask

  task automatic wait_aligned(string what);
    int cycles;
    cycles = 0;
    while (!u_stream.aligned) begin
      wait_smp(1);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("%s: no output to align on", what));
        break;
      end
    end
  endtask

  // Cancellation with the words in model_coef and filter_coef, from a quiet
  // reference so that the moment of each write does not matter
  task automatic program_cancel(int delay, logic [31:0] control);
    u_stream.quiet = 1'b1;
    wait_smp(((delay > u_stream.model.delay) ? delay : u_stream.model.delay) + 20);
    reg_write(ADDR_DELAY, 32'(delay));
    write_coefficients();
    reg_write(ADDR_CTRL, control);
    wait_smp(20);
    u_stream.schedule(u_stream.cycle + 1, delay, control[0], model_coef, filter_coef);
    wait_smp(1);
    u_stream.quiet = 1'b0;
  endtask

  // ===========================================================================
  // Run: apb
  // ===========================================================================
  // Updates of a zero regressor before a diagonal entry of DELTA saturates.
  // Each update scales the entry by 1 + 2^-s, and a filter block has 249
  // update words.
  function automatic int wind_up_updates(longint delta, int shift);
    longint entry;
    int     updates;
    entry   = delta;
    updates = 0;
    while (updates < 249) begin
      entry = entry + (entry >>> shift);
      if (entry > 64'h7FFF_FFFF) break;
      updates++;
    end
    return updates;
  endfunction

  // One filter refit. REFIT_EN is cleared once it is busy, so it finishes
  // and no other starts.
  task automatic filter_refit();
    reg_write(ADDR_CTRL, CTRL_REFIT_EN | CTRL_MODE_FILTER);
    wait_field(ADDR_STATUS, 32'h3, 32'h3, 100, "filter refit busy");
    reg_write(ADDR_CTRL, CTRL_MODE_FILTER);
    wait_field(ADDR_STATUS, 32'h1, 32'h0, 3000, "filter refit finishes");
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];

    power_on(1'b1);
    u_fronthaul.active = 1'b1;
    wait_stream_up();

    // Reset values
    reg_expect(ADDR_ID,           ID_VALUE, '1, "ID");
    reg_expect(ADDR_IRQ_STATUS,   32'h0,    '1, "IRQ_STATUS reset");
    reg_expect(ADDR_IRQ_ENABLE,   32'h0,    '1, "IRQ_ENABLE reset");
    reg_expect(ADDR_RESET_STATE,  32'h0,    '1, "RESET_STATE with the stream up");
    reg_expect(ADDR_CTRL,         32'h0,    '1, "CTRL reset");
    reg_expect(ADDR_STATUS,       32'h8,    '1, "STATUS reset");
    reg_expect(ADDR_DELAY,        32'h0,    '1, "DELAY reset");
    reg_expect(ADDR_NCO_FREQ,     32'h0,    '1, "NCO_FREQ reset");
    reg_expect(ADDR_LAMBDA_SHIFT, 32'h8,    '1, "LAMBDA_SHIFT reset");
    reg_expect(ADDR_ENERGY_MIN,   32'h0,    '1, "ENERGY_MIN reset");
    reg_expect(ADDR_DELTA,        32'h0,    '1, "DELTA reset");
    reg_expect(ADDR_OUT_LEVEL,    32'h4,    '1, "OUT_LEVEL reset");
    reg_expect(ADDR_REFIT_COUNT,  32'h0,    '1, "REFIT_COUNT reset");
    reg_expect(ADDR_UPDATE_COUNT, 32'h0,    '1, "UPDATE_COUNT reset");
    reg_expect(ADDR_MEM_DEPTH,    32'h4,    '1, "MEM_DEPTH of this build");
    clear_coefficients();
    expect_coefficients("coefficient reset");

    // Read and write, with unused bits reading zero
    for (int pass = 0; pass < 3; pass++) begin
      value = (pass == 0) ? '1 : (pass == 1) ? '0 : $urandom;
      reg_write(ADDR_IRQ_ENABLE,   value);
      reg_write(ADDR_CTRL,         value & ~CTRL_REFIT_EN);
      reg_write(ADDR_DELAY,        value);
      reg_write(ADDR_NCO_FREQ,     value);
      reg_write(ADDR_LAMBDA_SHIFT, value);
      reg_write(ADDR_ENERGY_MIN,   value);
      reg_write(ADDR_DELTA,        value);
      reg_write(ADDR_OUT_LEVEL,    value);
      reg_expect(ADDR_IRQ_ENABLE,   value & CAUSE_MASK, '1, "IRQ_ENABLE");
      reg_expect(ADDR_CTRL,         value & 32'hD,  '1, "CTRL");
      reg_expect(ADDR_DELAY,        value & 32'hFF, '1, "DELAY");
      reg_expect(ADDR_NCO_FREQ,     value,          '1, "NCO_FREQ");
      reg_expect(ADDR_LAMBDA_SHIFT, value & 32'hF,  '1, "LAMBDA_SHIFT");
      reg_expect(ADDR_ENERGY_MIN,   value,          '1, "ENERGY_MIN");
      reg_expect(ADDR_DELTA,        value,          '1, "DELTA");
      reg_expect(ADDR_OUT_LEVEL,    value & 32'h7,  '1, "OUT_LEVEL");
      for (int j = 0; j < model_words; j++) model_coef[j] = (pass == 2) ? $urandom : value;
      for (int t = 0; t < FILTER_TAPS; t++) filter_coef[t] = (pass == 2) ? $urandom : value;
      write_coefficients();
      expect_coefficients("coefficient read and write");
    end
    reg_write(ADDR_OUT_LEVEL, 32'h4);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // Address bits 1 and 0 are ignored
    reg_write(ADDR_DELAY | 12'h3, 32'h5A);
    reg_expect(ADDR_DELAY | 12'h1, 32'h5A, '1, "DELAY through a byte address");
    reg_expect(ADDR_ID | 12'h2, ID_VALUE, '1, "ID through a byte address");

    // Unmapped addresses
    unmapped = '{12'h010, 12'h03C, 12'h06C, 12'h0FC, 12'h100 + 12'(4 * model_words), 12'h17C, 12'h1A0, 12'hFFC};
    foreach (unmapped[a]) begin
      reg_expect_error(1'b0, unmapped[a], '0, "read of an unmapped address");
      reg_expect_error(1'b1, unmapped[a], '1, "write to an unmapped address");
    end
    reg_expect(ADDR_DELAY, 32'h5A, '1, "DELAY after unmapped writes");
    expect_coefficients("coefficients after unmapped writes");

    // Read-only registers
    read_only = '{ADDR_ID, ADDR_RESET_STATE, ADDR_STATUS, ADDR_REFIT_COUNT, ADDR_UPDATE_COUNT, ADDR_MEM_DEPTH};
    foreach (read_only[a]) reg_expect_error(1'b1, read_only[a], '1, "write to a read-only register");
    reg_expect(ADDR_ID,           ID_VALUE, '1, "ID after a write");
    reg_expect(ADDR_MEM_DEPTH,    32'(depth), '1, "MEM_DEPTH after a write");
    reg_expect(ADDR_REFIT_COUNT,  32'h0,    '1, "REFIT_COUNT after a write");
    reg_expect(ADDR_UPDATE_COUNT, 32'h0,    '1, "UPDATE_COUNT after a write");
    reg_expect(ADDR_RESET_STATE,  32'h0,    '1, "RESET_STATE after a write");

    // Coefficient writes while refits are enabled or busy. The model block
    // carries a constant full-scale reference through a full-scale filter, so
    // the energy sums of its words pass 2^56 and E saturates. E still lies
    // below ENERGY_MIN, so no word updates, no guard check applies and the
    // refit must swap.
    for (int t = 0; t < FILTER_TAPS; t++) filter_coef[t] = make_word(32767, 0);
    write_coefficients();
    reg_write(ADDR_NCO_FREQ, 32'h0);
    foreach (u_stream.period_ref[n]) u_stream.period_ref[n] = 32'h7FFF_7FFF;
    u_stream.period_start    = 0;
    u_stream.ref_after_align = 1'b0;
    u_stream.ref_kind        = u_stream.REF_PERIOD;
    u_stream.tx_on = 1'b1;
    u_stream.rx_on = 1'b1;
    reg_write(ADDR_ENERGY_MIN, '1);
    reg_write(ADDR_DELTA, 32'h0010_0000);
    reg_write(ADDR_CTRL, CTRL_REFIT_EN);
    reg_expect_error(1'b1, ADDR_MODEL_COEF, 32'h1234_5678, "model coefficient write with REFIT_EN set");
    reg_expect_error(1'b1, ADDR_FILTER_COEF + 12'h1C, 32'h1234_5678, "filter coefficient write with REFIT_EN set");
    reg_expect(ADDR_STATUS, 32'h1, 32'h3, "STATUS refit busy, model kind");
    reg_write(ADDR_CTRL, 32'h0);
    reg_read(ADDR_STATUS, data);
    if (data[STATUS_BUSY]) begin
      reg_expect_error(1'b1, ADDR_MODEL_COEF + 12'h4, 32'h1234_5678, "model coefficient write while a refit is busy");
    end
    wait_field(ADDR_STATUS, 32'h1, 32'h0, 3000, "refit finishes after REFIT_EN is cleared");
    expect_coefficients("coefficients after a refit without updates");
    reg_expect(ADDR_UPDATE_COUNT, 32'h0, 32'hFFFF, "UPDATE_COUNT with ENERGY_MIN above every word");
    reg_expect(ADDR_REFIT_COUNT, 32'h1, '1, "REFIT_COUNT after one model refit");
    expect_causes(32'h1, "MODEL_SWAP after one refit");

    // The reference is zero again, and the delay line empties before the
    // filter blocks below
    u_stream.ref_kind = u_stream.REF_ZERO;
    wait_smp(200);
    model_coef[1] = 32'h0BAD_F00D;
    reg_write(ADDR_MODEL_COEF + 12'h4, model_coef[1]);
    expect_coefficients("coefficient write after the refit");

    // Filter refits on a zero regressor. The reference is zero, so every
    // word from 7 on updates with u = 0 and only scales the matrix. LAMBDA_SHIFT
    // 0 is taken as 1, so the diagonal grows by half each word until it
    // saturates and trips the guard.
    reg_write(ADDR_ENERGY_MIN, 32'h0);
    reg_write(ADDR_LAMBDA_SHIFT, 32'h0);
    clear_causes();
    filter_refit();
    $display("note: a zero regressor trips the filter guard after %0d updates at LAMBDA_SHIFT 0",
             wind_up_updates(32'h0010_0000, 1));
    expect_causes(32'h1 << CAUSE_FILTER_RELOAD, "filter refit wound up at LAMBDA_SHIFT 0");
    reg_expect(ADDR_UPDATE_COUNT, 32'(wind_up_updates(32'h0010_0000, 1)), 32'hFFFF,
               "UPDATE_COUNT of a filter refit wound up at LAMBDA_SHIFT 0");
    reg_expect(ADDR_REFIT_COUNT, 32'h1, '1, "REFIT_COUNT after a filter guard trip");
    expect_coefficients("coefficients kept by a filter guard trip");

    // The trip marks the filter matrix for reload, so the next filter refit
    // starts again from DELTA and swaps. The model words, which differ from
    // those of the last model refit, must stay as written.
    reg_write(ADDR_LAMBDA_SHIFT, 32'h8);
    clear_causes();
    filter_refit();
    expect_causes(32'h1 << CAUSE_FILTER_SWAP, "filter refit after a guard trip");
    reg_expect(ADDR_UPDATE_COUNT, 32'd249, 32'hFFFF, "UPDATE_COUNT of a filter refit with ENERGY_MIN 0");
    reg_expect(ADDR_REFIT_COUNT, 32'h0001_0001, '1, "REFIT_COUNT after a filter swap");
    expect_coefficients("coefficients after a filter swap on a zero regressor");

    // A stream restart in the middle of a filter block abandons it and marks
    // the filter matrix for reload. DELTA at full scale then makes the next
    // filter refit trip at its first update word, which a matrix kept from
    // the abandoned block would not. In REFIT_MODE 2 the restart asks for
    // model refits until one swaps, and each of them trips in the same way,
    // since every trip marks the model matrix for reload again. REFIT_MODE 0
    // is written after the first trip, so the refit after the one then busy
    // is a filter refit.
    reg_write(ADDR_DELTA, 32'h7FFF_FFFF);
    clear_causes();
    reg_write(ADDR_CTRL, CTRL_REFIT_EN | CTRL_MODE_FILTER);
    wait_field(ADDR_STATUS, 32'h3, 32'h3, 100, "filter refit busy");
    wait_ns(6000);
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
    wait_ns(100);
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    wait_stream_up();
    wait_field(ADDR_STATUS, 32'h3, 32'h1, 100, "model refit busy after the restart");
    wait_field(ADDR_IRQ_STATUS, 32'h1 << CAUSE_MODEL_RELOAD, 32'h1 << CAUSE_MODEL_RELOAD, 3000,
               "model refit after the restart trips");
    reg_expect(ADDR_STATUS, 32'h1, 32'h3, "refit after a model guard trip in REFIT_MODE 2, expected a model refit busy");
    reg_expect(ADDR_UPDATE_COUNT, 32'h0, 32'hFFFF, "UPDATE_COUNT of a model refit from full-scale DELTA");
    reg_write(ADDR_CTRL, CTRL_REFIT_EN);
    wait_field(ADDR_STATUS, 32'h3, 32'h3, 3000, "filter refit in REFIT_MODE 0 after the model refits");
    reg_write(ADDR_CTRL, 32'h0);
    wait_field(ADDR_STATUS, 32'h1, 32'h0, 3000, "filter refit after the restart finishes");
    expect_causes((32'h1 << CAUSE_STREAM_RESTART) | (32'h1 << CAUSE_MODEL_RELOAD) | (32'h1 << CAUSE_FILTER_RELOAD),
                  "filter block cut by a stream restart, then reloads from full-scale DELTA");
    reg_expect(ADDR_UPDATE_COUNT, 32'h0, 32'hFFFF, "UPDATE_COUNT of a refit from full-scale DELTA");
    reg_expect(ADDR_REFIT_COUNT, 32'h0001_0001, '1, "REFIT_COUNT after an abandoned filter refit");
    expect_coefficients("coefficients after an abandoned filter refit");

    // Fronthaul runs throughout
    wait_fh(200);
    check(u_fronthaul.checks > 1000, "fronthaul checked too few cycles");
  endtask

  // ===========================================================================
  // Run: datapath
  // ===========================================================================
  // Every output is compared with the reference model. The entry taken as
  // entry 0 is found from the first valid output: the receive samples carry
  // their cycle number (rx_i) and a random word (rx_q), and the reference is
  // zero until then, so that output equals its receive sample.
  task automatic datapath_segment(int delay, bit full_scale, int entries);
    random_coefficients(full_scale);
    program_cancel(delay, CTRL_CANCEL_EN);
    wait_smp(entries + delay);
  endtask

  task automatic run_datapath();
    logic [31:0] causes;
    logic [31:0] frequency;

    // Phase A: delay 255 right after a core reset, over stale delay-line
    // words. Only a[0][0] and h[0] are written, so that the reference can
    // start before entry 255 and the zero rule of the delay line shows.
    power_on(1'b1);
    u_stream.tx_on           = 1'b1;
    u_stream.rx_on           = 1'b1;
    u_stream.ref_kind        = u_stream.REF_RANDOM;
    u_stream.ref_amplitude   = 20000;
    u_stream.ref_after_align = 1'b0;
    wait_stream_up();
    wait_smp(300);
    rst_core_n = 1'b0;
    u_stream.quiet = 1'b1;
    wait_ns(100);
    clear_coefficients();
    model_coef[0]  = {16'(int'($urandom_range(0, 8000)) - 4000), 16'(int'($urandom_range(9000, 16000)))};
    filter_coef[0] = {16'(int'($urandom_range(0, 4000)) - 2000), 16'(int'($urandom_range(12000, 20000)))};
    u_stream.model.delay       = 255;
    u_stream.model.cancel_en   = 1'b1;
    u_stream.model.nco_freq    = '0;
    u_stream.model.model_coef  = model_coef;
    u_stream.model.filter_coef = filter_coef;
    u_stream.align(u_stream.cycle, u_stream.SB_LOCKED);
    rst_core_n = 1'b1;
    wait_core_ready();
    reg_write(ADDR_DELAY, 32'd255);
    reg_write(ADDR_MODEL_COEF, model_coef[0]);
    reg_write(ADDR_FILTER_COEF, filter_coef[0]);
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN);
    wait_aligned("phase A");
    check(u_stream.cycle - u_stream.entry_zero < 200, "phase A configuration took too long to test the delay rule");
    u_stream.quiet = 1'b0;
    read_causes(causes);
    check((causes & OTHER_CAUSES) == 0, $sformatf("causes %h after a core reset", causes));
    wait_smp(700);

    // Phase B: NCO from entry 0, configured while clk_smp is held in reset
    rst_smp_n  = 1'b0;
    rst_core_n = 1'b0;
    u_stream.stop();
    wait_ns(100);
    rst_core_n = 1'b1;
    wait_core_ready();
    frequency = $urandom;
    reg_write(ADDR_NCO_FREQ, frequency);
    random_coefficients(1'b0);
    reg_write(ADDR_DELAY, 32'd37);
    write_coefficients();
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN);
    u_stream.model.delay        = 37;
    u_stream.model.nco_freq     = frequency;
    u_stream.model.hold_entries = 0;
    u_stream.model.model_coef   = model_coef;
    u_stream.model.filter_coef  = filter_coef;
    u_stream.quiet = 1'b1;
    u_stream.align(u_stream.cycle, u_stream.SB_LOCKED);
    rst_smp_n = 1'b1;
    wait_aligned("phase B");

    // No stream was up since the core reset, so this first stream-up is no
    // restart and has no hold
    wait_smp(20);
    read_causes(causes);
    check((causes & OTHER_CAUSES) == 32'h0, $sformatf("causes %h at the first stream-up after a core reset", causes));
    reg_expect(ADDR_STATUS, 32'h8, 32'hC, "STATUS no hold at the first stream-up after a core reset");
    u_stream.quiet = 1'b0;
    wait_smp(800);

    // Phase C: delay 0 and full-scale words, then a random delay
    datapath_segment(0, 1'b1, 500);
    datapath_segment(int'($urandom_range(1, 254)), 1'b0, 500);
    datapath_segment(0, 1'b0, 300);
    read_causes(causes);
    check((causes & FIFO_CAUSES) == 0, $sformatf("FIFO causes %h during the datapath run", causes));
    check(u_stream.checks > 3000, "datapath compared too few outputs");
  endtask

  // ===========================================================================
  // Run: streams
  // ===========================================================================
  task automatic run_streams();
    logic [31:0] causes;
    logic [31:0] frequency;
    int          level;

    power_on(1'b0);
    frequency = $urandom;
    reg_write(ADDR_NCO_FREQ, frequency);
    random_coefficients(1'b0);
    reg_write(ADDR_DELAY, 32'd3);
    write_coefficients();
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN);
    u_stream.model.delay       = 3;
    u_stream.model.nco_freq    = frequency;
    u_stream.model.cancel_en   = 1'b1;
    u_stream.model.model_coef  = model_coef;
    u_stream.model.filter_coef = filter_coef;
    u_stream.tx_on = 1'b1;
    u_stream.rx_on = 1'b1;
    u_stream.ref_kind = u_stream.REF_RANDOM;
    u_stream.ref_amplitude = 16000;
    u_stream.model.hold_entries = 0;
    u_stream.align(u_stream.cycle, u_stream.SB_LOCKED);
    rst_smp_n = 1'b1;
    wait_aligned("streams");
    wait_smp(20);
    read_causes(causes);
    check((causes & OTHER_CAUSES) == 32'h0, $sformatf("causes %h when clk_smp first leaves reset after the core", causes));
    clear_causes();
    wait_smp(300);

    // Both valids off, then staggered starts
    u_stream.tx_on = 1'b0;
    u_stream.rx_on = 1'b0;
    wait_smp(40);
    u_stream.tx_on = 1'b1;
    wait_smp(23);
    u_stream.rx_on = 1'b1;
    wait_smp(200);
    u_stream.tx_on = 1'b0;
    u_stream.rx_on = 1'b0;
    wait_smp(40);
    u_stream.rx_on = 1'b1;
    wait_smp(31);
    u_stream.tx_on = 1'b1;
    wait_smp(200);

    // Gaps on each valid alone, then on both
    u_stream.tx_gap_percent = 20;
    wait_smp(300);
    u_stream.tx_gap_percent = 0;
    u_stream.rx_gap_percent = 20;
    wait_smp(300);
    u_stream.tx_gap_percent = 10;
    u_stream.rx_gap_percent = 10;
    wait_smp(300);
    u_stream.tx_gap_percent = 0;
    u_stream.rx_gap_percent = 0;
    read_causes(causes);
    check((causes & FIFO_CAUSES) == 0, $sformatf("FIFO causes %h with gaps", causes));

    // Every output FIFO start level gives a clean stream at a new latency.
    // The NCO phase runs on through a clk_smp reset, so these passes check
    // the stream with cancellation off.
    for (int pass = 0; pass < 3; pass++) begin
      level = (pass == 0) ? 1 : (pass == 1) ? 7 : 0;
      rst_smp_n = 1'b0;
      u_stream.stop();
      reg_write(ADDR_CTRL, 32'h0);
      wait_ns(100);
      reg_write(ADDR_OUT_LEVEL, 32'(level));
      clear_causes();
      realign(u_stream.cycle, HOLD_ENTRIES, 1'b0);
      rst_smp_n = 1'b1;
      wait_aligned("streams after OUT_LEVEL");
      wait_smp(300);
      read_causes(causes);
      check((causes & FIFO_CAUSES) == 0, $sformatf("FIFO causes %h at OUT_LEVEL %0d", causes, level));
      $display("note: OUT_LEVEL %0d gives a latency of %0d clk_smp cycles", level, u_stream.latency);
    end
    check(u_stream.checks > 2500, "streams compared too few outputs");
  endtask

  // ===========================================================================
  // Run: capacity
  // ===========================================================================
  task automatic run_capacity();
    logic [31:0] causes;
    longint      first_ps;
    longint      last_ps;
    longint      first_count;
    longint      counted;
    real         msps;

    // clk_smp at exactly four clk_core periods, with a fixed phase
    smp_period_fs = 4 * core_period_fs;
    smp_phase_fs  = core_period_fs / 3;
    power_on(1'b1);
    random_coefficients(1'b0);
    u_stream.tx_on = 1'b1;
    u_stream.rx_on = 1'b1;
    u_stream.ref_kind = u_stream.REF_RANDOM;
    u_stream.model.cancel_en = 1'b0;
    u_stream.align(u_stream.cycle, u_stream.SB_LOCKED);
    wait_stream_up();
    wait_aligned("capacity");
    program_cancel(5, CTRL_CANCEL_EN);
    wait_smp(200);
    clear_causes();

    // Steady window
    @(negedge clk_smp);
    first_ps    = longint'($realtime / 1ps);
    first_count = u_stream.outputs_valid;
    wait_smp(3000);
    last_ps = longint'($realtime / 1ps);
    counted = u_stream.outputs_valid - first_count;
    read_causes(causes);
    check((causes & FIFO_CAUSES) == 0, $sformatf("FIFO causes %h in the capacity window", causes));
    msps = real'(counted) * 1.0e6 / real'(last_ps - first_ps);
    $display("capacity: %0d cleaned samples in %0d ps", counted, last_ps - first_ps);
    $display("FIGURE msps %.3f", msps);
    check(counted == 3000, $sformatf("%0d cleaned samples in 3000 clk_smp cycles", counted));
    check(msps >= 265.6, $sformatf("%.3f MS/s is below 265.6", msps));
  endtask

  // ===========================================================================
  // Run: resets
  // ===========================================================================
  // Reset values of the core registers after a core reset
  task automatic expect_core_reset_values(string what);
    reg_expect(ADDR_CTRL,         32'h0, '1, what);
    reg_expect(ADDR_NCO_FREQ,     32'h0, '1, what);
    reg_expect(ADDR_LAMBDA_SHIFT, 32'h8, '1, what);
    reg_expect(ADDR_ENERGY_MIN,   32'h0, '1, what);
    reg_expect(ADDR_DELTA,        32'h0, '1, what);
    reg_expect(ADDR_OUT_LEVEL,    32'h4, '1, what);
    reg_expect(ADDR_REFIT_COUNT,  32'h0, '1, what);
    reg_expect(ADDR_UPDATE_COUNT, 32'h0, '1, what);
    for (int j = 0; j < model_words; j++) reg_expect(ADDR_MODEL_COEF + 12'(4 * j), 32'h0, '1, what);
    for (int t = 0; t < FILTER_TAPS; t++) reg_expect(ADDR_FILTER_COEF + 12'(4 * t), 32'h0, '1, what);
  endtask

  // Stream checking restarts on the first entry after a reset release, so
  // a stale word or an entry taken during the reset fails the alignment.
  task automatic realign(longint floor, int hold, bit cancel);
    u_stream.model.hold_entries = hold;
    u_stream.model.cancel_en    = cancel;
    u_stream.model.delay        = cancel ? u_stream.model.delay : 0;
    if (!cancel) begin
      foreach (u_stream.model.model_coef[j]) u_stream.model.model_coef[j] = '0;
      foreach (u_stream.model.filter_coef[t]) u_stream.model.filter_coef[t] = '0;
    end
    u_stream.align(floor, u_stream.SB_LOCKED);
  endtask

  // rst_smp_n alone for its minimum length, released 1 ns after a falling
  // clk_smp edge with an entry at the port in the first cycle after it. The
  // domain reset falls on the second rising edge, and each copy of it takes
  // at least one period of its clock, so the sample FIFO half is stopped
  // through the third rising edge and no entry before the fourth is taken.
  task automatic smp_reset_alone(logic [31:0] control, logic [31:0] causes_before);
    longint start_ps;
    longint release_cycle;
    logic [31:0] data;

    @(negedge clk_smp);
    start_ps  = longint'($realtime / 1ps);
    rst_smp_n = 1'b0;
    u_stream.stop();
    wait_smp(3);
    u_stream.expect_quiet = 1'b1;
    reg_expect(ADDR_RESET_STATE, 32'h2, 32'h3, "RESET_STATE during rst_smp_n");
    reg_expect(ADDR_STATUS, 32'h0, 32'h8, "STATUS stream up during rst_smp_n");
    reg_expect(ADDR_CTRL, control, '1, "CTRL during rst_smp_n");
    while (longint'($realtime / 1ps) < start_ps + 100000) @(negedge clk_smp);
    wait_ns(1);
    rst_smp_n             = 1'b1;
    release_cycle         = u_stream.cycle;
    u_stream.expect_quiet = 1'b0;
    realign(release_cycle, HOLD_ENTRIES, control[0]);
    wait_aligned("after rst_smp_n");
    $display("note: the first entry after rst_smp_n is taken on rising edge %0d after its release",
             u_stream.entry_zero - release_cycle + 1);
    check(u_stream.entry_zero >= release_cycle + 3 && u_stream.entry_zero <= release_cycle + 4,
          $sformatf("first entry after rst_smp_n taken on rising edge %0d", u_stream.entry_zero - release_cycle + 1));
    reg_expect(ADDR_STATUS, 32'hC, 32'hC, "STATUS estimate held after rst_smp_n");
    expect_causes(causes_before | (32'h1 << CAUSE_STREAM_RESTART), "STREAM_RESTART after rst_smp_n");
    expect_coefficients("coefficients kept through rst_smp_n");
    reg_expect(ADDR_CTRL, control, '1, "CTRL kept through rst_smp_n");
    wait_smp(HOLD_ENTRIES + 100);
    reg_expect(ADDR_STATUS, 32'h8, 32'hC, "STATUS hold released after 256 entries");
  endtask

  // Stop clk_core or clk_smp for 200 ns from the edge on which its domain
  // reset falls, the second rising edge after the release of the port
  task automatic pause_after_release(bit core);
    if (core) begin
      repeat (2) @(posedge clk_core);
      core_enable = 1'b0;
    end else begin
      repeat (2) @(posedge clk_smp);
      smp_enable = 1'b0;
    end
    wait_ns(200);
    core_enable = 1'b1;
    smp_enable  = 1'b1;
  endtask

  // A write of DELAY with its setup phase on rising clk_apb edge 1, 2 or 3
  // after rst_core_n, released at a random point of the low half of clk_apb.
  // Edge 1 must give pslverr, edge 3 must perform the write, and edge 2 may
  // do either.
  task automatic access_after_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    longint      release_cycle;
    int          performed [4];

    foreach (performed[e]) performed[e] = 0;
    for (int pass = 0; pass < 12; pass++) begin
      int apb_edge;
      apb_edge = 1 + pass % 3;
      value    = 32'h40 + 32'(pass);
      @(negedge clk_apb);
      rst_core_n = 1'b0;
      u_stream.stop();
      wait_ns(100);
      @(negedge clk_apb);
      wait_ps(longint'($urandom_range(200, 4800)));
      rst_core_n    = 1'b1;
      release_cycle = u_stream.cycle;
      wait_apb(apb_edge - 1);
      u_apb.transfer(1'b1, ADDR_DELAY, value, 1'b1, data, error, aborted);
      check(!aborted, $sformatf("write on clk_apb edge %0d after rst_core_n did not complete", apb_edge));
      if (apb_edge == 1) check(error, "write on clk_apb edge 1 after rst_core_n completed without pslverr");
      if (apb_edge == 3) check(!error, "write on clk_apb edge 3 after rst_core_n completed with pslverr");
      if (!error) performed[apb_edge]++;
      realign(release_cycle, 0, 1'b0);
      wait_core_ready();
      reg_expect(ADDR_DELAY, error ? 32'h0 : value, '1, $sformatf("DELAY after a write on clk_apb edge %0d", apb_edge));
      wait_aligned("after an access at rst_core_n");
    end
    $display("note: writes performed on clk_apb edges 1, 2 and 3 after rst_core_n: %0d, %0d and %0d of 4",
             performed[1], performed[2], performed[3]);
    expect_causes(32'h0, "no cause from core resets at an access");
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] causes;
    logic [31:0] control;
    bit          error;
    bit          aborted;
    longint      start_ps;
    longint      release_cycle;

    // Power-on: all four at their minimum length, and a read of ID in the
    // first clk_apb cycle after release
    start_clocks();
    wait_ns(100);
    @(negedge clk_apb);
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_fh_n   = 1'b1;
    rst_apb_n  = 1'b1;
    u_apb.transfer(1'b0, ADDR_ID, '0, 1'b1, data, error, aborted);
    check(!aborted && !error && data == ID_VALUE,
          $sformatf("ID read in the first cycle after reset: %h, error %b, aborted %b", data, error, aborted));
    u_stream.zero_check  = 1'b1;
    u_fronthaul.checking = 1'b1;
    u_fronthaul.active   = 1'b1;
    read_depth();
    wait_stream_up();
    wait_smp(50);
    reg_expect(ADDR_STATUS, 32'h8, 32'hC, "STATUS after power-on, stream up and no hold");
    expect_causes(32'h0, "causes after power-on");
    reg_write(ADDR_IRQ_ENABLE, CAUSE_MASK);
    check(irq === 1'b0, "irq high after power-on");

    // Traffic with cancellation, DELAY and NCO_FREQ left at zero
    u_stream.tx_on         = 1'b1;
    u_stream.rx_on         = 1'b1;
    u_stream.ref_kind      = u_stream.REF_RANDOM;
    u_stream.ref_amplitude = 16000;
    realign(u_stream.cycle - 200, 0, 1'b0);
    wait_aligned("after power-on");
    random_coefficients(1'b0);
    control = CTRL_CANCEL_EN;
    program_cancel(0, control);
    wait_smp(200);

    // rst_smp_n alone
    smp_reset_alone(control, 32'h0);

    // rst_core_n alone, with STREAM_RESTART pending
    @(negedge clk_smp);
    start_ps   = longint'($realtime / 1ps);
    rst_core_n = 1'b0;
    u_stream.stop();
    wait_smp(6);
    u_stream.expect_quiet = 1'b1;
    reg_expect_error(1'b0, ADDR_DELAY, '0, "read of a core register during rst_core_n");
    reg_expect_error(1'b1, ADDR_DELAY, 32'h77, "write to a core register during rst_core_n");
    reg_expect(ADDR_RESET_STATE, 32'h3, 32'h3, "RESET_STATE during rst_core_n");
    expect_causes(32'h80, "causes kept through rst_core_n");
    while (longint'($realtime / 1ps) < start_ps + 100000) @(negedge clk_apb);
    rst_core_n    = 1'b1;
    release_cycle = u_stream.cycle;
    u_apb.transfer(1'b1, ADDR_DELAY, 32'h5A, 1'b1, data, error, aborted);
    check(!aborted, "write in the first cycle after rst_core_n did not complete");
    u_stream.expect_quiet = 1'b0;
    realign(release_cycle, 0, 1'b0);
    wait_core_ready();
    check(error, "write on the first clk_apb edge after rst_core_n completed without pslverr");
    reg_expect(ADDR_DELAY, 32'h0, '1, "write on the first clk_apb edge after rst_core_n");
    expect_core_reset_values("core register after rst_core_n");
    wait_aligned("after rst_core_n");
    wait_smp(50);
    expect_causes(32'h80, "no cause raised by rst_core_n");
    check(irq === 1'b1, "irq low with STREAM_RESTART pending and enabled");
    clear_causes();
    expect_causes(32'h0, "causes cleared");
    check(irq === 1'b0, "irq high after the causes were cleared");
    access_after_core_reset();

    // rst_apb_n alone, with STREAM_RESTART pending again
    random_coefficients(1'b0);
    program_cancel(0, control);
    wait_smp(100);
    smp_reset_alone(control, 32'h0);
    @(negedge clk_apb);
    start_ps  = longint'($realtime / 1ps);
    rst_apb_n = 1'b0;
    wait_apb(3);
    check(apb_pready === 1'b0, "pready high during rst_apb_n");
    check(irq === 1'b0, "irq high during rst_apb_n");
    while (longint'($realtime / 1ps) < start_ps + 100000) @(negedge clk_apb);
    rst_apb_n = 1'b1;
    u_apb.transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0F, 1'b1, data, error, aborted);
    check(!aborted && !error, "write in the first cycle after rst_apb_n");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0F, '1, "IRQ_ENABLE written right after rst_apb_n");
    wait_apb(20);
    expect_causes(32'h0, "causes after rst_apb_n");
    check(irq === 1'b0, "irq high after rst_apb_n");
    reg_expect(ADDR_CTRL, control, '1, "CTRL kept through rst_apb_n");
    expect_coefficients("coefficients kept through rst_apb_n");

    // rst_fh_n alone for its 20 ns
    @(negedge clk_fh);
    rst_fh_n = 1'b0;
    wait_ns(20);
    @(negedge clk_fh);
    rst_fh_n = 1'b1;
    wait_fh(40);
    expect_causes(32'h0, "causes after rst_fh_n");

    // rst_core_n and rst_smp_n together, then all four together
    for (int pass = 0; pass < 2; pass++) begin
      start_ps = longint'($urandom_range(0, 3000));
      #(start_ps * 1ps);
      rst_core_n = 1'b0;
      rst_smp_n  = 1'b0;
      if (pass == 1) begin
        rst_apb_n = 1'b0;
        rst_fh_n  = 1'b0;
      end
      u_stream.stop();
      wait_ns(100);
      @(negedge clk_apb);
      rst_core_n = 1'b1;
      rst_smp_n  = 1'b1;
      rst_apb_n  = 1'b1;
      rst_fh_n   = 1'b1;
      release_cycle = u_stream.cycle;
      u_apb.transfer(1'b0, ADDR_ID, '0, 1'b1, data, error, aborted);
      check(!aborted && !error && data == ID_VALUE, "ID read in the first cycle after the resets");
      realign(release_cycle, 0, 1'b0);
      wait_stream_up();
      wait_aligned("after resets together");
      wait_smp(40);
      expect_causes(32'h0, "no cause after resets together");
      expect_core_reset_values("core register after resets together");
      if (pass == 1) reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after resets together");
    end

    // rst_smp_n with sample events pending. A stop of clk_core fills the
    // input FIFO and empties the output FIFO, so IN_OVERFLOW and
    // OUT_UNDERFLOW are raised in every clk_smp cycle when the reset asserts.
    // Causes that reached IRQ_STATUS before the APB side saw the reset are
    // cleared while it is held, and none may follow its release. clk_smp
    // pauses in the cycle in which its domain leaves reset, so that whatever
    // the event source still held would be sent only after the APB side has
    // stopped ignoring it.
    wait_smp(100);
    @(negedge clk_smp);
    u_stream.stop();
    core_enable = 1'b0;
    wait_smp(20);
    start_ps  = longint'($realtime / 1ps);
    rst_smp_n = 1'b0;
    wait_ns(5);
    core_enable = 1'b1;
    wait_ns(55);
    clear_causes();
    wait_until_ps(start_ps + 100000);
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    pause_after_release(1'b0);
    release_cycle = u_stream.cycle;
    realign(release_cycle, HOLD_ENTRIES, 1'b0);
    wait_aligned("after rst_smp_n with sample events pending");
    wait_smp(60);
    expect_causes(32'h1 << CAUSE_STREAM_RESTART, "sample events pending at rst_smp_n are lost");

    // rst_core_n with core events pending. clk_apb stops while filter refits
    // without updates run, so that the first FILTER_SWAP stays in flight and
    // the next ones wait as pending. clk_apb restarts once the core is in
    // reset, and clk_core pauses as clk_smp did above. A stop of clk_core
    // can drop input entries, so IN_OVERFLOW is not checked.
    clear_causes();
    reg_write(ADDR_ENERGY_MIN, '1);
    reg_write(ADDR_CTRL, CTRL_REFIT_EN | CTRL_MODE_FILTER);
    wait_field(ADDR_STATUS, 32'h1, 32'h1, 100, "filter refit busy");
    @(negedge clk_apb);
    apb_enable = 1'b0;
    wait_ns(20000);
    start_ps   = longint'($realtime / 1ps);
    rst_core_n = 1'b0;
    u_stream.stop();
    wait_ns(5);
    apb_enable = 1'b1;
    wait_until_ps(start_ps + 100000);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    pause_after_release(1'b1);
    wait_core_ready();
    wait_apb(20);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, CAUSE_MASK & ~(32'h1 << CAUSE_IN_OVERFLOW),
               "core events pending or in flight at rst_core_n are lost");
    check(u_stream.checks > 2000, "resets compared too few outputs");
  endtask

  // ===========================================================================
  // Run: reset_sweep
  // ===========================================================================
  bit          sweep_pending;
  bit          sweep_done;
  bit          sweep_error;
  bit          sweep_aborted;
  logic [31:0] sweep_data;

  task automatic start_transfer(bit write, logic [11:0] address, logic [31:0] data);
    sweep_pending = 1'b1;
    sweep_done    = 1'b0;
    fork
      begin
        u_apb.transfer(write, address, data, 1'b0, sweep_data, sweep_error, sweep_aborted);
        sweep_done = 1'b1;
      end
    join_none
  endtask

  task automatic run_reset_sweep();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint      start_ps;
    longint      setup_ps;
    longint      length_ps;
    longint      release_cycle;
    int          steps;
    bit          completed;

    power_on(1'b1);
    u_stream.tx_on         = 1'b1;
    u_stream.rx_on         = 1'b1;
    u_stream.ref_kind      = u_stream.REF_RANDOM;
    realign(u_stream.cycle, 0, 1'b0);
    wait_stream_up();
    wait_aligned("sweep start");

    // Length of an undisturbed write of a core register
    old_value = $urandom;
    @(negedge clk_apb);
    setup_ps = longint'($realtime / 1ps) + 10000;
    reg_write(ADDR_NCO_FREQ, old_value);
    length_ps = longint'($realtime / 1ps) - setup_ps;
    steps     = int'((length_ps + 20000) * 1000 / core_period_fs);
    $display("note: a core register write takes %0d ps, swept over %0d clk_core cycles", length_ps, steps);

    // rst_apb_n over every clk_core cycle of a write to NCO_FREQ
    for (int k = 0; k < steps; k++) begin
      new_value = $urandom;
      @(negedge clk_apb);
      setup_ps = longint'($realtime / 1ps) + 10000;
      start_transfer(1'b1, ADDR_NCO_FREQ, new_value);
      wait_until_ps(setup_ps + longint'(k) * core_period_fs / 1000);
      rst_apb_n = 1'b0;
      start_ps  = longint'($realtime / 1ps);
      completed = sweep_done && !sweep_aborted && !sweep_error;
      wait (sweep_done);
      wait_ns(100);
      rst_apb_n = 1'b1;
      wait_apb(4);
      reg_read(ADDR_NCO_FREQ, data);
      check(data == new_value || (data == old_value && !completed),
            $sformatf("NCO_FREQ %h after rst_apb_n at step %0d of a write of %h over %h", data, k, new_value, old_value));
      expect_causes(32'h0, "no cause after rst_apb_n");
      old_value = data;
    end
    check(u_stream.state == u_stream.SB_LOCKED, "stream lost during rst_apb_n");

    // rst_core_n over every clk_core cycle of a write to DELAY or a read of
    // LAMBDA_SHIFT, with the stream checked from the release
    for (int k = 0; k < steps; k += 2) begin
      for (int kind = 0; kind < 2; kind++) begin
        reg_write(ADDR_LAMBDA_SHIFT, 32'h5);
        @(negedge clk_apb);
        setup_ps = longint'($realtime / 1ps) + 10000;
        if (kind == 0) start_transfer(1'b1, ADDR_DELAY, 32'h33);
        else start_transfer(1'b0, ADDR_LAMBDA_SHIFT, '0);
        wait_until_ps(setup_ps + longint'(k + kind) * core_period_fs / 1000);
        rst_core_n = 1'b0;
        u_stream.stop();
        wait_ns(100);
        rst_core_n    = 1'b1;
        release_cycle = u_stream.cycle;
        wait (sweep_done);
        check(!sweep_aborted, $sformatf("access at step %0d of rst_core_n did not complete", k + kind));
        if (kind == 1) begin
          check((sweep_error && sweep_data == 0) || (!sweep_error && (sweep_data == 5 || sweep_data == 8)),
                $sformatf("LAMBDA_SHIFT read across rst_core_n at step %0d: %h, error %b", k + kind, sweep_data, sweep_error));
        end
        realign(release_cycle, 0, 1'b0);
        wait_core_ready();
        reg_expect(ADDR_DELAY, 32'h0, '1, "DELAY after a write across rst_core_n");
        reg_expect(ADDR_LAMBDA_SHIFT, 32'h8, '1, "LAMBDA_SHIFT after rst_core_n");
        wait_aligned("after rst_core_n in the sweep");
        expect_causes(32'h0, "no cause after rst_core_n");
      end
    end

    // Core and clk_smp resets over the clk_core cycles of a FIFO transfer
    for (int which = 0; which < 2; which++) begin
      for (int k = 0; k < 12; k++) begin
        @(posedge clk_smp);
        wait_ps(longint'(k) * core_period_fs / 1000);
        if (which == 0) rst_core_n = 1'b0;
        else rst_smp_n = 1'b0;
        u_stream.stop();
        wait_ns(100);
        @(negedge clk_smp);
        rst_core_n    = 1'b1;
        rst_smp_n     = 1'b1;
        release_cycle = u_stream.cycle;
        realign(release_cycle, (which == 1) ? HOLD_ENTRIES : 0, 1'b0);
        wait_aligned("after a reset in a FIFO transfer");
        wait_smp(20);
        expect_causes((which == 1) ? 32'h80 : 32'h0, "causes after a reset in a FIFO transfer");
        if (which == 1) clear_causes();
      end
    end
    check(u_stream.checks > 1000, "sweep compared too few outputs");

    // rst_smp_n around a model swap and a filter swap
    search_restart_at_swap();
    search_restart_at_filter_swap();
  endtask

  // ===========================================================================
  // Stream restart against a model swap
  // ===========================================================================
  // The swap of a model refit in which no word updates comes about 11,200
  // clk_core cycles after the last entry of its block. The searched window of
  // 64 cycles starts about 32 cycles ahead of it.
  localparam longint SWAP_SEARCH_PS = 10_510_000;
  localparam int     SWAP_SEARCH    = 64;

  // Core and clk_smp reset together. clk_smp runs at exactly four clk_core
  // periods and starts in the same phase to clk_core after each reset, so a
  // refit that follows keeps the same timing in every attempt.
  task automatic reset_core_and_stream();
    longint release_cycle;

    u_stream.stop();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    wait_ns(60);
    @(negedge clk_smp);
    smp_enable = 1'b0;
    wait_ns(60);
    @(negedge clk_core);
    rst_core_n    = 1'b1;
    rst_smp_n     = 1'b1;
    release_cycle = u_stream.cycle;
    wait_ps(1300);
    smp_enable = 1'b1;
    realign(release_cycle, 0, 1'b0);
    wait_aligned("restart attempt");
  endtask

  // rst_smp_n for its minimum length, 200 ns after the last entry of a block.
  // clk_smp is stopped across the release and started again at start_ps,
  // which places the stream restart to one clk_core cycle.
  task automatic restart_stream_at(longint start_ps);
    longint release_cycle;

    wait_ns(200);
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
    u_stream.stop();
    wait_ns(60);
    @(negedge clk_smp);
    smp_enable = 1'b0;
    wait_ns(60);
    rst_smp_n = 1'b1;
    wait_until_ps(start_ps);
    release_cycle = u_stream.cycle;
    smp_enable    = 1'b1;
    realign(release_cycle, HOLD_ENTRIES, 1'b0);
  endtask

  // One model refit from a fresh core, cut by a stream restart at offset
  // clk_core cycles into the window
  task automatic restart_attempt(int offset, output bit swapped);
    logic [31:0] status;
    logic [31:0] causes;
    logic [31:0] counts;
    longint      block;
    longint      last_edge_ps;

    reset_core_and_stream();

    // A model refit without updates, on the block after the next multiple of 256
    reg_write(ADDR_ENERGY_MIN, '1);
    while ((u_stream.cycle - u_stream.entry_zero) % BLOCK_ENTRIES != 40) wait_smp(1);
    block = (u_stream.cycle - u_stream.entry_zero) / BLOCK_ENTRIES + 1;
    reg_write(ADDR_CTRL, CTRL_REFIT_EN | CTRL_MODE_MODEL);
    while (u_stream.cycle < u_stream.entry_zero + BLOCK_ENTRIES * block + BLOCK_ENTRIES - 1) wait_smp(1);
    @(posedge clk_smp);
    last_edge_ps = longint'($realtime / 1ps);
    restart_stream_at(last_edge_ps + SWAP_SEARCH_PS + longint'(offset) * core_period_fs / 1000);

    // No block can fill before these reads, so the hold must still stand
    wait_stream_up();
    reg_read(ADDR_STATUS, status);
    read_causes(causes);
    reg_read(ADDR_REFIT_COUNT, counts);
    swapped = causes[CAUSE_MODEL_SWAP];
    check(causes[CAUSE_STREAM_RESTART], $sformatf("restart at offset %0d raised causes %h", offset, causes));
    check(status[STATUS_HELD],
          $sformatf("restart at offset %0d: estimate not held (STATUS %h) without a later MODEL_SWAP (causes %h)",
                    offset, status, causes));
    check(counts == 32'(swapped),
          $sformatf("restart at offset %0d: REFIT_COUNT %h with causes %h", offset, counts, causes));
    clear_causes();
  endtask

  // The outcome changes once from no swap to a swap as the restart moves
  // later. The restarts two to four cycles ahead of the first that finds a
  // swap meet the engine's apply request, which must then be dropped.
  task automatic search_restart_at_swap();
    int low;
    int high;
    int middle;
    bit swapped;

    smp_period_fs = 4 * core_period_fs;
    low  = 0;
    high = SWAP_SEARCH - 1;
    restart_attempt(low, swapped);
    check(!swapped, "model swap before the searched window");
    restart_attempt(high, swapped);
    check(swapped, "no model swap in the searched window");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      restart_attempt(middle, swapped);
      if (swapped) high = middle;
      else low = middle;
    end
    $display("note: a stream restart from offset %0d of the window comes after the model swap", high);
    for (int back = 2; back <= 4; back++) begin
      restart_attempt(high - back, swapped);
      check(!swapped, $sformatf("model swap with a restart at offset %0d", high - back));
    end
    smp_period_fs = SMP_PERIOD_FS;
  endtask

  // ===========================================================================
  // Stream restart against a filter swap
  // ===========================================================================
  // The filter refit runs on a period whose reference is zero but for a burst
  // of BURST_ENTRIES entries, with the model at a[0][0] = 1 so that y equals
  // the rotated reference. With ENERGY_MIN at 1 only the words whose filter
  // regressor holds a burst entry update, exactly BURST_ENTRIES + 7 of them,
  // so the block takes a few thousand clk_core cycles. Every receive sample
  // is half its reference, which moves h[0] from 1 towards 0.5.
  // The filter swap comes about 5,990 clk_core cycles after the last entry of
  // the block, and the searched window of 32 cycles starts about 16 cycles
  // ahead of it.
  localparam int          BURST_START      = 128;
  localparam int          BURST_ENTRIES    = 4;
  localparam longint      FILTER_SEARCH_PS = 5_614_000;
  localparam int          FILTER_SEARCH    = 32;
  localparam logic [31:0] UNIT_WORD        = 32'h0000_4000;

  logic [31:0] filter_before   [FILTER_TAPS];
  logic [31:0] filter_after    [FILTER_TAPS];
  bit          filter_after_known;
  int          filter_outcomes [FILTER_SEARCH];

  function automatic logic [15:0] burst_sample();
    int value;
    value = int'($urandom_range(4000, 12000));
    if ($urandom_range(0, 1) == 1) value = -value;
    return value[15:0];
  endfunction

  // One filter refit from a fresh core, cut by a stream restart at offset
  // clk_core cycles into the window. REFIT_EN is cleared once the refit is
  // busy, so no other refit starts after the restart.
  task automatic filter_restart_attempt(int offset, output bit swapped);
    logic [31:0] status;
    logic [31:0] causes;
    logic [31:0] counts;
    logic [31:0] updates;
    logic [31:0] data;
    logic [31:0] filter_now [FILTER_TAPS];
    longint      block;
    longint      last_edge_ps;
    bit          kept;
    bit          refitted;
    bit          changed;

    u_stream.period_start = 64'h7FFF_FFFF_FFFF;
    reset_core_and_stream();
    u_stream.period_start = u_stream.entry_zero + BLOCK_ENTRIES;

    // Engine settings and the coefficients in use
    reg_write(ADDR_DELTA, 32'h0400_0000);
    reg_write(ADDR_ENERGY_MIN, 32'h1);
    reg_write(ADDR_MODEL_COEF, UNIT_WORD);
    reg_write(ADDR_FILTER_COEF, filter_before[0]);

    // A filter refit on the block after the next multiple of 256
    while ((u_stream.cycle - u_stream.entry_zero) % BLOCK_ENTRIES != 40) wait_smp(1);
    block = (u_stream.cycle - u_stream.entry_zero) / BLOCK_ENTRIES + 1;
    reg_write(ADDR_CTRL, CTRL_REFIT_EN | CTRL_MODE_FILTER);
    wait_field(ADDR_STATUS, 32'h3, 32'h3, 20, "filter refit busy");
    reg_write(ADDR_CTRL, CTRL_MODE_FILTER);
    while (u_stream.cycle < u_stream.entry_zero + BLOCK_ENTRIES * block + BLOCK_ENTRIES - 1) wait_smp(1);
    @(posedge clk_smp);
    last_edge_ps = longint'($realtime / 1ps);
    u_stream.period_start = 64'h7FFF_FFFF_FFFF;
    restart_stream_at(last_edge_ps + FILTER_SEARCH_PS + longint'(offset) * core_period_fs / 1000);

    // STATUS is read first, because with REFIT_EN clear the hold ends 256
    // entries after the restart
    wait_stream_up();
    reg_read(ADDR_STATUS, status);
    read_causes(causes);
    reg_read(ADDR_REFIT_COUNT, counts);
    reg_read(ADDR_UPDATE_COUNT, updates);
    swapped = causes[CAUSE_FILTER_SWAP];
    check((causes & CAUSE_MASK) == ((32'h1 << CAUSE_STREAM_RESTART) | (32'(swapped) << CAUSE_FILTER_SWAP)),
          $sformatf("filter restart at offset %0d raised causes %h", offset, causes));
    check(status[STATUS_HELD] && !status[STATUS_BUSY],
          $sformatf("filter restart at offset %0d: STATUS %h, expected the estimate held and no refit busy",
                    offset, status));
    check(counts == {16'(swapped), 16'h0},
          $sformatf("filter restart at offset %0d: REFIT_COUNT %h with causes %h", offset, counts, causes));
    if (swapped) begin
      check(updates[15:0] == 16'(BURST_ENTRIES + 7),
            $sformatf("filter restart at offset %0d: UPDATE_COUNT %0d after a filter swap", offset, updates[15:0]));
    end

    // Coefficients in use
    kept     = 1'b1;
    refitted = 1'b1;
    changed  = 1'b0;
    for (int t = 0; t < FILTER_TAPS; t++) begin
      reg_read(ADDR_FILTER_COEF + 12'(4 * t), filter_now[t]);
      kept     = kept && filter_now[t] == filter_before[t];
      refitted = refitted && filter_now[t] == filter_after[t];
    end
    if (swapped && !filter_after_known) begin
      check(!kept, "the filter refit left every filter word unchanged");
      $display("note: the filter refit moves h[0] from %h to %h and h[1] from %h to %h",
               filter_before[0], filter_now[0], filter_before[1], filter_now[1]);
      filter_after       = filter_now;
      filter_after_known = 1'b1;
      refitted           = 1'b1;
    end
    if (swapped) begin
      check(refitted, $sformatf("filter restart at offset %0d: filter %h %h %h after FILTER_SWAP, not the refit's",
                                offset, filter_now[0], filter_now[1], filter_now[2]));
    end else begin
      check(kept, $sformatf("filter restart at offset %0d: filter changed to %h %h %h without FILTER_SWAP",
                            offset, filter_now[0], filter_now[1], filter_now[2]));
    end
    for (int j = 0; j < model_words; j++) begin
      reg_read(ADDR_MODEL_COEF + 12'(4 * j), data);
      changed = changed || data != ((j == 0) ? UNIT_WORD : 32'h0);
    end
    check(!changed, $sformatf("filter restart at offset %0d changed the model", offset));
    clear_causes();
  endtask

  task automatic filter_outcome(int offset, output bit swapped);
    if (filter_outcomes[offset] < 0) begin
      filter_restart_attempt(offset, swapped);
      filter_outcomes[offset] = int'(swapped);
    end
    swapped = filter_outcomes[offset][0];
  endtask

  // As for the model, the outcome changes once as the restart moves later.
  // Every restart from four cycles ahead of the first that finds a swap is
  // placed, so one of them meets the slot boundary of the filter with the
  // apply request pending.
  task automatic search_restart_at_filter_swap();
    int low;
    int high;
    int middle;
    bit swapped;

    smp_period_fs     = 4 * core_period_fs;
    u_stream.ref_kind = u_stream.REF_PERIOD;
    u_stream.rx_kind  = u_stream.RX_PERIOD;
    for (int n = 0; n < BLOCK_ENTRIES; n++) begin
      u_stream.period_ref[n] = '0;
      if (n >= BURST_START && n < BURST_START + BURST_ENTRIES) begin
        u_stream.period_ref[n] = {burst_sample(), burst_sample()};
      end
      u_stream.period_rx[n] = {16'($signed(u_stream.period_ref[n][31:16]) >>> 1),
                               16'($signed(u_stream.period_ref[n][15:0]) >>> 1)};
    end
    foreach (filter_before[t]) filter_before[t] = '0;
    filter_before[0]   = UNIT_WORD;
    filter_after       = filter_before;
    filter_after_known = 1'b0;
    foreach (filter_outcomes[k]) filter_outcomes[k] = -1;

    low  = 0;
    high = FILTER_SEARCH - 1;
    filter_outcome(low, swapped);
    check(!swapped, "filter swap before the searched window");
    filter_outcome(high, swapped);
    check(swapped, "no filter swap in the searched window");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      filter_outcome(middle, swapped);
      if (swapped) high = middle;
      else low = middle;
    end
    $display("note: a stream restart from offset %0d of the window comes after the filter swap", high);
    for (int k = high - 4; k <= high + 1; k++) begin
      if (k >= 0 && k < FILTER_SEARCH) begin
        filter_outcome(k, swapped);
        check(swapped == (k >= high),
              $sformatf("filter restart at offset %0d: FILTER_SWAP %b, expected %b", k, swapped, k >= high));
      end
    end

    u_stream.ref_kind = u_stream.REF_RANDOM;
    u_stream.rx_kind  = u_stream.RX_TAG;
    smp_period_fs     = SMP_PERIOD_FS;
  endtask

  // ===========================================================================
  // Run: irq
  // ===========================================================================
  // Stop clk_core for some clk_smp cycles, so the output FIFO runs dry and,
  // for a longer stop, the input FIFO fills
  task automatic stall_core(int smp_cycles);
    @(negedge clk_smp);
    core_enable = 1'b0;
    wait_smp(smp_cycles);
    core_enable = 1'b1;
  endtask

  int stall_request;

  initial begin
    stall_request = 0;
    forever begin
      wait (stall_request > 0);
      stall_core(stall_request);
      stall_request = 0;
    end
  end

  // A clk_smp reset brings the output FIFO back to its start level, which a
  // stop of clk_core raises for good
  task automatic fresh_stream();
    rst_smp_n = 1'b0;
    u_stream.stop();
    wait_ns(100);
    rst_smp_n = 1'b1;
    u_stream.align(u_stream.cycle, u_stream.SB_LOOSE);
    wait_aligned("irq after a clk_smp reset");
    wait_smp(30);
    clear_causes();
  endtask

  task automatic run_irq();
    logic [31:0] causes;
    logic [31:0] data;
    longint      drops_before;
    longint      gaps_before;
    longint      dropped;
    longint      gapped;
    longint      start_ps;
    longint      arrival_ps;
    int          single;
    int          events;
    bit          lost;
    bit          error;
    bit          aborted;

    power_on(1'b1);
    u_stream.tx_on         = 1'b1;
    u_stream.rx_on         = 1'b1;
    u_stream.ref_kind      = u_stream.REF_RANDOM;
    u_stream.latency_fixed = 1'b0;
    u_stream.align(u_stream.cycle, u_stream.SB_LOOSE);
    wait_stream_up();
    wait_aligned("irq");
    wait_smp(50);
    expect_causes(32'h0, "causes before the first event");

    // Every event is seen: a drop exactly when an overflow cause is set, and
    // an output gap exactly when OUT_UNDERFLOW is set. Each start level and
    // stop length moves the underflow and the first overflow against each
    // other, so that some pairs fall in consecutive clk_smp cycles.
    single = 0;
    for (int level = 1; level <= 7; level += 2) begin
      rst_smp_n = 1'b0;
      u_stream.stop();
      wait_ns(100);
      reg_write(ADDR_OUT_LEVEL, 32'(level));
      rst_smp_n = 1'b1;
      u_stream.align(u_stream.cycle, u_stream.SB_LOOSE);
      wait_aligned("irq at a new OUT_LEVEL");
      for (int length = 2; length < 16; length++) begin
        fresh_stream();
        drops_before = u_stream.drops;
        gaps_before  = u_stream.gaps;
        stall_core(length);
        wait_smp(120);
        read_causes(causes);
        dropped = u_stream.drops - drops_before;
        gapped  = u_stream.gaps - gaps_before;
        $display("note: OUT_LEVEL %0d, clk_core stopped %0d clk_smp cycles: causes %h, %0d dropped, %0d gaps",
                 level, length, causes, dropped, gapped);
        check((causes[CAUSE_IN_OVERFLOW] || causes[CAUSE_OUT_OVERFLOW]) == (dropped > 0),
              $sformatf("overflow causes %h with %0d entries dropped", causes, dropped));
        check(causes[CAUSE_OUT_UNDERFLOW] == (gapped > 0),
              $sformatf("OUT_UNDERFLOW %b with %0d output gaps", causes[CAUSE_OUT_UNDERFLOW], gapped));
        check((causes & ~FIFO_CAUSES & CAUSE_MASK) == 0, $sformatf("cause %h besides the FIFO causes", causes));
        if (single == 0 && causes == (32'h1 << CAUSE_OUT_UNDERFLOW)) single = length;
      end
    end
    check(single > 0, "no stop length gave OUT_UNDERFLOW alone");
    if (single == 0) single = 4;
    check(irq === 1'b0, "irq high with every cause masked");
    check(!irq_seen, "irq rose with every cause masked");

    // Enables
    read_causes(causes);
    reg_write(ADDR_IRQ_ENABLE, ~causes & CAUSE_MASK);
    wait_apb(3);
    check(irq === 1'b0 || causes == 0, "irq high with only clear causes enabled");
    reg_write(ADDR_IRQ_ENABLE, causes);
    wait_apb(3);
    check(irq === (causes != 0), "irq does not follow an enabled cause");

    // Back-to-back IN_OVERFLOW while the core is stopped, cleared in the middle
    clear_causes();
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << CAUSE_IN_OVERFLOW);
    @(negedge clk_smp);
    core_enable = 1'b0;
    wait_smp(20);
    reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'h10, "IN_OVERFLOW while the input FIFO is full");
    reg_write(ADDR_IRQ_STATUS, 32'h10);
    wait_smp(12);
    reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'h10, "IN_OVERFLOW set again by the events after its clear");
    check(irq === 1'b1, "irq low with IN_OVERFLOW set and enabled");
    core_enable = 1'b1;
    wait_smp(300);
    clear_causes();
    wait_apb(20);
    expect_causes(32'h0, "causes once the stream has recovered");
    check(irq === 1'b0, "irq high after the clear");

    // A clear swept across the arrival of one OUT_UNDERFLOW. Whether the
    // stop made an underflow is seen from the output gap it leaves, and the
    // event must then show as irq or as a set bit after the clear.
    // OUT_LEVEL 1 keeps the output FIFO short, so a brief stop of clk_core
    // makes one underflow and no overflow
    rst_smp_n = 1'b0;
    u_stream.stop();
    wait_ns(100);
    reg_write(ADDR_OUT_LEVEL, 32'h1);
    rst_smp_n = 1'b1;
    u_stream.align(u_stream.cycle, u_stream.SB_LOOSE);
    wait_aligned("irq after OUT_LEVEL");
    wait_smp(40);
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << CAUSE_OUT_UNDERFLOW);
    arrival_ps = 0;
    single     = 3;
    for (int attempt = 0; attempt < 24 && arrival_ps == 0; attempt++) begin
      fresh_stream();
      @(negedge clk_apb);
      irq_seen     = 1'b0;
      start_ps     = longint'($realtime / 1ps);
      drops_before = u_stream.drops;
      gaps_before  = u_stream.gaps;
      stall_core(single);
      wait_smp(60);
      if (irq_seen && u_stream.drops == drops_before) arrival_ps = irq_rise_ps - start_ps;
      else if (attempt % 3 == 2) single++;
    end
    $display("note: a stop of %0d clk_smp cycles makes one underflow, seen at irq after %0d ps", single, arrival_ps);
    check(arrival_ps > 0, "no OUT_UNDERFLOW reached irq");
    events = 0;
    for (int offset = -8; offset <= 6; offset++) begin
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        fresh_stream();
        @(negedge clk_apb);
        irq_seen    = 1'b0;
        start_ps    = longint'($realtime / 1ps);
        gaps_before = u_stream.gaps;
        stall_request = single;
        wait_until_ps(start_ps + arrival_ps + longint'(offset) * 10000 - 30000);
        @(negedge clk_apb);
        u_apb.transfer(1'b1, ADDR_IRQ_STATUS, 32'h1 << CAUSE_OUT_UNDERFLOW, 1'b1, data, error, aborted);
        wait_smp(60);
        read_causes(causes);
        if (u_stream.gaps > gaps_before) begin
          events++;
          lost = !causes[CAUSE_OUT_UNDERFLOW] && !irq_seen;
          check(!lost, $sformatf("OUT_UNDERFLOW lost to a clear at offset %0d", offset));
        end
      end
    end
    $display("note: %0d underflows met a swept clear", events);
    check(events >= 10, "too few underflows in the clear sweep");
  endtask

  // ===========================================================================
  // Run: workload
  // ===========================================================================
  // A leak of the reference through a known model and filter, plus noise,
  // forms the receive stream. The refits must cancel it.
  function automatic void plant_setup(int delay, logic [31:0] frequency);
    u_stream.plant.delay     = delay + 1;
    u_stream.plant.nco_freq  = frequency;
    u_stream.plant.cancel_en = 1'b0;
    foreach (u_stream.plant.model_coef[j]) u_stream.plant.model_coef[j] = '0;
    foreach (u_stream.plant.filter_coef[t]) u_stream.plant.filter_coef[t] = '0;
    u_stream.plant.model_coef[0]         = make_word(11000, 3000);
    u_stream.plant.model_coef[1]         = make_word(-1500, 2200);
    u_stream.plant.model_coef[depth]     = make_word(2500, -1800);
    u_stream.plant.model_coef[2 * depth] = make_word(-900, 600);
    u_stream.plant.filter_coef[0]        = make_word(12000, -2000);
    u_stream.plant.filter_coef[1]        = make_word(2500, 1500);
    u_stream.plant.filter_coef[2]        = make_word(-1200, 400);
  endfunction

  task automatic refit_setup(int lambda_shift, bit transmit);
    logic [31:0] frequency;
    int          delay;

    power_on(1'b0);
    frequency = $urandom;
    delay     = int'($urandom_range(2, 40));
    clear_coefficients();
    filter_coef[0] = make_word(16384, 0);
    reg_write(ADDR_NCO_FREQ, frequency);
    reg_write(ADDR_DELAY, 32'(delay));
    reg_write(ADDR_LAMBDA_SHIFT, 32'(lambda_shift));
    reg_write(ADDR_ENERGY_MIN, 32'h0000_4000);
    reg_write(ADDR_DELTA, 32'h0400_0000);
    write_coefficients();
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN);
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    plant_setup(delay, frequency);
    u_stream.tx_on           = transmit;
    u_stream.rx_on           = 1'b1;
    u_stream.ref_kind        = u_stream.REF_RANDOM;
    u_stream.ref_amplitude   = 20000;
    u_stream.rx_kind         = u_stream.RX_PLANT;
    u_stream.noise_amplitude = 3;
    u_stream.align(u_stream.cycle, u_stream.SB_TRACK);
    u_fronthaul.active = 1'b1;
    rst_smp_n = 1'b1;
    wait_aligned("refit start");
    wait_smp(100);
  endtask

  // Wait for one refit to end; returns its causes and clears them
  task automatic wait_refit(output logic [31:0] causes, input int limit_us);
    longint start_ns;
    start_ns = now_ns();
    causes   = '0;
    while (irq !== 1'b1) begin
      wait_apb(10);
      if (now_ns() - start_ns > longint'(limit_us) * 1000) begin
        fail($sformatf("no refit ended within %0d us", limit_us));
        return;
      end
    end
    read_causes(causes);
    reg_write(ADDR_IRQ_STATUS, causes & 32'hF);
  endtask

  task automatic measure_residual(output real residual, output real receive);
    u_stream.clear_residual();
    wait_smp(512);
    residual = u_stream.residual_power / real'(u_stream.residual_count + 1);
    receive  = u_stream.receive_power / real'(u_stream.residual_count + 1);
  endtask

  task automatic run_workload();
    logic [31:0] causes;
    logic [31:0] counts;
    real         residual [5];
    real         receive;
    bit          filter;

    refit_setup(8, 1'b1);
    u_stream.rx_gap_percent = 2;
    measure_residual(residual[0], receive);
    $display("note: before the refits: residual %.1f, receive %.1f (mean square, LSB)", residual[0], receive);
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN | CTRL_REFIT_EN);

    for (int refit = 0; refit < 4; refit++) begin
      filter = refit[0];
      wait_refit(causes, 200);
      check(causes[filter ? CAUSE_FILTER_SWAP : CAUSE_MODEL_SWAP] && (causes & 32'hC) == 0,
            $sformatf("refit %0d (%s) ended with causes %h", refit, filter ? "filter" : "model", causes));
      check((causes & FIFO_CAUSES) == 0, $sformatf("FIFO causes %h during refits", causes));
      reg_expect(ADDR_UPDATE_COUNT, filter ? 32'd249 : 32'(256 - (depth + 6)), 32'hFFFF,
                 $sformatf("UPDATE_COUNT of refit %0d", refit));
      reg_read(ADDR_REFIT_COUNT, counts);
      check(counts == {16'((refit + 1) / 2), 16'(refit / 2 + 1)},
            $sformatf("REFIT_COUNT %h after %0d refits", counts, refit + 1));
      wait_smp(100);
      measure_residual(residual[refit + 1], receive);
      $display("note: after refit %0d (%s): residual %.1f", refit, filter ? "filter" : "model", residual[refit + 1]);
    end
    check(residual[1] < residual[0] / 10.0, "the first model refit did not lower the residual tenfold");
    check(residual[4] < residual[0] / 100.0, "the residual after four refits is not 20 dB below the leak");
    for (int refit = 2; refit <= 4; refit++) begin
      check(residual[refit] < 1.5 * residual[refit - 1] + 20.0,
            $sformatf("the residual rose from %.1f to %.1f", residual[refit - 1], residual[refit]));
    end
    check(u_stream.residual_count > 0 && u_fronthaul.checks > 10000, "workload checked too little");
  endtask

  // ===========================================================================
  // Run: silent
  // ===========================================================================
  task automatic run_silent();
    logic [31:0] causes;
    logic [31:0] data;
    real         old_value;
    real         new_value;
    real         receive;
    bit          updated;

    // A short memory makes a wound-up matrix saturate within one block
    refit_setup(4, 1'b0);
    for (int j = 0; j < model_words; j++) model_coef[j] = make_word(int'($urandom_range(0, 4000)) - 2000, 0);
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN);
    write_coefficients();
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN | CTRL_REFIT_EN);

    // REFIT_EN cleared and set again, and REFIT_MODE changed, while the first
    // refit is busy. It keeps its kind, and the next one alternates.
    wait_field(ADDR_STATUS, 32'h3, 32'h1, 100, "first silent refit busy");
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN | CTRL_MODE_FILTER);
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN | CTRL_REFIT_EN);
    reg_expect(ADDR_STATUS, 32'h1, 32'h3, "model refit busy through a write of CTRL");
    for (int refit = 0; refit < 4; refit++) begin
      // REFIT_EN cleared during the third refit, and set again once idle
      if (refit == 2) reg_write(ADDR_CTRL, CTRL_CANCEL_EN);
      if (refit == 3) begin
        wait_field(ADDR_STATUS, 32'h1, 32'h0, 100, "idle after REFIT_EN is cleared");
        reg_write(ADDR_CTRL, CTRL_CANCEL_EN | CTRL_REFIT_EN);
        reg_expect(ADDR_STATUS, 32'h1, 32'h3, "a refit started from idle is a model refit");
      end
      wait_refit(causes, 100);
      check((causes & 32'h7F) == (32'h1 << (refit == 1)),
            $sformatf("silent refit %0d ended with causes %h", refit, causes));
      reg_expect(ADDR_UPDATE_COUNT, 32'h0, 32'hFFFF, "UPDATE_COUNT of a silent block");
      expect_coefficients("coefficients after a silent refit");
    end

    // Traffic: the next model refit on live samples must cancel the leak
    reg_write(ADDR_LAMBDA_SHIFT, 32'h8);
    u_stream.tx_on = 1'b1;
    wait_smp(20);
    measure_residual(old_value, receive);
    updated = 1'b0;
    for (int refit = 0; refit < 4 && !updated; refit++) begin
      wait_refit(causes, 200);
      check((causes & 32'hC) == 0, $sformatf("guard tripped after the silence: causes %h", causes));
      reg_read(ADDR_UPDATE_COUNT, data);
      updated = causes[CAUSE_MODEL_SWAP] && data[15:0] == 16'(256 - (depth + 6));
    end
    check(updated, "no model refit on live samples after the silence");
    wait_smp(100);
    measure_residual(new_value, receive);
    $display("note: residual %.1f before and %.1f after the first live model refit", old_value, new_value);
    check(new_value < old_value / 30.0, "no convergence after the silence");
  endtask

  // ===========================================================================
  // Run: filter_mode
  // ===========================================================================
  // REFIT_MODE 2 on a leak of the reference. Filter refits only, until a
  // stream restart asks for model refits, which go on until one swaps. With
  // REFIT_EN set, only a model swap ends the estimate hold.

  // First entry from cycle first to cycle last whose output differs from its
  // receive sample
  function automatic longint first_cleaned(longint first, longint last);
    int slot;
    for (longint c = first; c <= last; c++) begin
      slot = int'(c % u_stream.LOG_SIZE);
      if (u_stream.log_rxv[slot] && (u_stream.log_rxc_i[slot] != u_stream.log_rx_i[slot]
                                     || u_stream.log_rxc_q[slot] != u_stream.log_rx_q[slot])) begin
        return c;
      end
    end
    return -1;
  endfunction

  // Canceller on fixed words and a leak of the reference, with an odd NCO_FREQ
  task automatic leak_setup(string what);
    logic [31:0] frequency;
    int          delay;

    power_on(1'b0);
    frequency = $urandom | 32'h1;
    delay     = int'($urandom_range(2, 40));
    clear_coefficients();
    model_coef[0]  = 32'h0000_2000;
    filter_coef[0] = 32'h0000_4000;
    reg_write(ADDR_NCO_FREQ, frequency);
    reg_write(ADDR_DELAY, 32'(delay));
    reg_write(ADDR_DELTA, 32'h0010_0000);
    write_coefficients();
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN);
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    plant_setup(delay, frequency);
    u_stream.tx_on           = 1'b1;
    u_stream.rx_on           = 1'b1;
    u_stream.ref_kind        = u_stream.REF_RANDOM;
    u_stream.ref_amplitude   = 20000;
    u_stream.rx_kind         = u_stream.RX_PLANT;
    u_stream.noise_amplitude = 3;
    u_stream.align(u_stream.cycle, u_stream.SB_TRACK);
    rst_smp_n = 1'b1;
    wait_aligned(what);
    wait_smp(100);
  endtask

  // rst_smp_n for 120 ns with clk_smp running, then the scoreboard tracks
  // the stream again from the release
  task automatic cut_stream(output longint release_cycle, input string what);
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
    u_stream.stop();
    wait_ns(120);
    rst_smp_n     = 1'b1;
    release_cycle = u_stream.cycle;
    u_stream.align(release_cycle, u_stream.SB_TRACK);
    wait_stream_up();
    wait_aligned(what);
  endtask

  task automatic run_filter_mode();
    logic [31:0] causes;
    logic [31:0] status;
    longint      release_cycle;
    longint      swap_cycle;
    longint      cleaned;
    real         residual;
    real         receive;

    leak_setup("filter_mode start");

    // REFIT_MODE 2 from a running stream: filter refits only
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN | CTRL_REFIT_EN | CTRL_MODE_FILTER);
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "first refit in REFIT_MODE 2, expected a filter refit busy");
    wait_refit(causes, 100);
    check((causes & 32'h7F) == (32'h1 << CAUSE_FILTER_SWAP),
          $sformatf("first refit in REFIT_MODE 2 ended with causes %h, expected FILTER_SWAP", causes));
    reg_expect(ADDR_REFIT_COUNT, 32'h0001_0000, '1, "REFIT_COUNT after a filter refit in REFIT_MODE 2");
    reg_expect(ADDR_STATUS, 32'h3, 32'h7, "second refit in REFIT_MODE 2, expected a filter refit busy");
    for (int j = 0; j < model_words; j++) begin
      reg_expect(ADDR_MODEL_COEF + 12'(4 * j), model_coef[j], '1, "model word after a filter refit in REFIT_MODE 2");
    end

    // rst_smp_n for 120 ns while the second filter block is processed
    wait_ns(6000);
    cut_stream(release_cycle, "filter_mode after the stream restart");
    reg_read(ADDR_STATUS, status);
    check(status[STATUS_HELD], $sformatf("STATUS %h after a stream restart, expected the estimate held", status));
    check(status[STATUS_BUSY] && !status[STATUS_KIND],
          $sformatf("STATUS %h after a stream restart in REFIT_MODE 2, expected a model refit busy", status));
    read_causes(causes);
    check((causes & OTHER_CAUSES) == (32'h1 << CAUSE_STREAM_RESTART),
          $sformatf("causes %h after a stream restart in REFIT_MODE 2", causes));
    clear_causes();

    // The hold outlasts 256 entries while REFIT_EN is set
    while (u_stream.cycle - release_cycle < HOLD_ENTRIES + 100) wait_smp(1);
    reg_expect(ADDR_STATUS, 32'hD, 32'hF,
               "STATUS 356 entries after the restart, expected held with a model refit busy");

    // The model swap ends the hold, and filter refits follow
    irq_seen = 1'b0;
    wait_refit(causes, 150);
    swap_cycle = u_stream.cycle - (longint'($realtime / 1ps) - irq_rise_ps) * 1000 / smp_period_fs;
    check((causes & 32'h7F) == (32'h1 << CAUSE_MODEL_SWAP),
          $sformatf("first refit after a stream restart in REFIT_MODE 2 ended with causes %h, expected MODEL_SWAP",
                    causes));
    reg_expect(ADDR_STATUS, 32'hB, 32'hF, "STATUS after the model swap, expected no hold and a filter refit busy");
    reg_expect(ADDR_REFIT_COUNT, 32'h0001_0001, '1, "REFIT_COUNT after the model refit");
    for (int j = 0; j < model_words; j++) reg_read(ADDR_MODEL_COEF + 12'(4 * j), model_coef[j]);

    // Every output from the restart to the swap equals its receive sample,
    // and the first that differs belongs to an entry near the swap
    wait_smp(100);
    cleaned = first_cleaned(u_stream.entry_zero, u_stream.cycle - u_stream.latency - 1);
    $display("note: MODEL_SWAP seen at input cycle %0d, first cleaned entry at cycle %0d, restart at cycle %0d",
             swap_cycle, cleaned, release_cycle);
    check(cleaned >= 0, "no output differs from its receive sample after the model swap");
    check(cleaned > swap_cycle - 40 && cleaned <= swap_cycle,
          $sformatf("first cleaned entry at input cycle %0d, MODEL_SWAP seen at cycle %0d", cleaned, swap_cycle));
    measure_residual(residual, receive);
    $display("note: after the model swap: residual %.1f, receive %.1f (mean square, LSB)", residual, receive);
    check(residual < receive / 10.0, "the model refit after the restart did not lower the residual tenfold");

    wait_refit(causes, 100);
    check((causes & 32'h7F) == (32'h1 << CAUSE_FILTER_SWAP),
          $sformatf("refit after the model swap ended with causes %h, expected FILTER_SWAP", causes));
    reg_expect(ADDR_REFIT_COUNT, 32'h0002_0001, '1, "REFIT_COUNT after the filter refit that follows");
    reg_expect(ADDR_STATUS, 32'h3, 32'h7, "refit after that filter swap, expected a filter refit busy");
    for (int j = 0; j < model_words; j++) begin
      reg_expect(ADDR_MODEL_COEF + 12'(4 * j), model_coef[j], '1, "model word after the filter refit");
    end
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN);
  endtask

  // ===========================================================================
  // Run: restart_trip
  // ===========================================================================
  // REFIT_MODE 2 with a stream restart on a silent reference. The model
  // refit that the restart asks for trips the guard, so the next refit must
  // be a model refit again, and its swap ends the estimate hold.
  task automatic run_restart_trip();
    logic [31:0] causes;
    longint      release_cycle;
    longint      swap_cycle;
    longint      cleaned;
    longint      late_ps;
    longint      elapsed_ps;
    real         residual;
    real         receive;

    // ENERGY_MIN at full scale keeps the filter refits of this run short.
    // They swap without updates.
    leak_setup("restart_trip start");
    reg_write(ADDR_LAMBDA_SHIFT, 32'h1);
    reg_write(ADDR_ENERGY_MIN, '1);

    // First filter refit in REFIT_MODE 2
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN | CTRL_REFIT_EN | CTRL_MODE_FILTER);
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "first refit in REFIT_MODE 2, expected a filter refit busy");
    wait_refit(causes, 30);
    check((causes & 32'h7F) == (32'h1 << CAUSE_FILTER_SWAP),
          $sformatf("first refit in REFIT_MODE 2 ended with causes %h, expected FILTER_SWAP", causes));
    reg_expect(ADDR_REFIT_COUNT, 32'h0001_0000, '1, "REFIT_COUNT after the first filter refit");

    // Silent reference, and every word of the next blocks updates
    u_stream.ref_kind = u_stream.REF_ZERO;
    reg_write(ADDR_ENERGY_MIN, 32'h0);
    reg_expect(ADDR_STATUS, 32'h3, 32'h7, "second refit in REFIT_MODE 2, expected a filter refit busy");

    // Stream restart 2 us into the silence, while the second filter block is
    // captured or processed
    wait_ns(2000);
    cut_stream(release_cycle, "restart_trip after the stream restart");
    reg_expect(ADDR_STATUS, 32'hD, 32'hF, "STATUS after a stream restart, expected held with a model refit busy");
    read_causes(causes);
    check((causes & OTHER_CAUSES) == (32'h1 << CAUSE_STREAM_RESTART),
          $sformatf("causes %h after a stream restart, expected STREAM_RESTART alone", causes));
    clear_causes();

    // The model refit on the silent block winds up its reloaded matrix at
    // LAMBDA_SHIFT 1 and trips. The writes that follow each trip or swap
    // must reach the core within 200 entries, before the next block is full.
    late_ps  = 200 * smp_period_fs / 1000;
    irq_seen = 1'b0;
    wait_refit(causes, 40);
    u_stream.ref_kind = u_stream.REF_RANDOM;
    reg_write(ADDR_LAMBDA_SHIFT, 32'h8);
    elapsed_ps = longint'($realtime / 1ps) - irq_rise_ps;
    check(elapsed_ps < late_ps,
          $sformatf("LAMBDA_SHIFT written %0d ps after MODEL_RELOAD, later than the next block can fill", elapsed_ps));
    check((causes & 32'h7F) == (32'h1 << CAUSE_MODEL_RELOAD),
          $sformatf("model refit on a silent block after the restart ended with causes %h, expected MODEL_RELOAD",
                    causes));
    reg_expect(ADDR_STATUS, 32'hD, 32'hF,
               "refit after the tripped model refit, expected held with a model refit busy");
    reg_expect(ADDR_UPDATE_COUNT, 32'(wind_up_updates(32'h0010_0000, 1)), 32'hFFFF,
               "UPDATE_COUNT of a model refit wound up at LAMBDA_SHIFT 1");
    reg_expect(ADDR_REFIT_COUNT, 32'h0001_0000, '1, "REFIT_COUNT after a model guard trip");
    expect_coefficients("coefficients kept by a model guard trip");

    // The model swap ends the hold, and filter refits follow
    irq_seen = 1'b0;
    wait_refit(causes, 100);
    swap_cycle = u_stream.cycle - (longint'($realtime / 1ps) - irq_rise_ps) * 1000 / smp_period_fs;
    reg_write(ADDR_ENERGY_MIN, '1);
    elapsed_ps = longint'($realtime / 1ps) - irq_rise_ps;
    check(elapsed_ps < late_ps,
          $sformatf("ENERGY_MIN written %0d ps after MODEL_SWAP, later than the next block can fill", elapsed_ps));
    check((causes & 32'h7F) == (32'h1 << CAUSE_MODEL_SWAP),
          $sformatf("refit after the tripped model refit ended with causes %h, expected MODEL_SWAP", causes));
    reg_expect(ADDR_STATUS, 32'hB, 32'hF, "STATUS after the model swap, expected no hold and a filter refit busy");
    reg_expect(ADDR_UPDATE_COUNT, 32'(256 - (depth + 6)), 32'hFFFF, "UPDATE_COUNT of the model refit that swaps");
    reg_expect(ADDR_REFIT_COUNT, 32'h0001_0001, '1, "REFIT_COUNT after the model swap");
    for (int j = 0; j < model_words; j++) reg_read(ADDR_MODEL_COEF + 12'(4 * j), model_coef[j]);

    // Outputs equal their receive samples up to an entry near the swap, and
    // the leak is cancelled after it
    wait_smp(100);
    cleaned = first_cleaned(u_stream.entry_zero, u_stream.cycle - u_stream.latency - 1);
    $display("note: MODEL_SWAP seen at input cycle %0d, first cleaned entry at cycle %0d, restart at cycle %0d",
             swap_cycle, cleaned, release_cycle);
    check(cleaned >= 0, "no output differs from its receive sample after the model swap");
    check(cleaned > swap_cycle - 40 && cleaned <= swap_cycle,
          $sformatf("first cleaned entry at input cycle %0d, MODEL_SWAP seen at cycle %0d", cleaned, swap_cycle));
    measure_residual(residual, receive);
    $display("note: after the model swap: residual %.1f, receive %.1f (mean square, LSB)", residual, receive);
    check(residual < receive / 10.0, "the model refit after the guard trip did not lower the residual tenfold");

    wait_refit(causes, 30);
    check((causes & 32'h7F) == (32'h1 << CAUSE_FILTER_SWAP),
          $sformatf("refit after the model swap ended with causes %h, expected FILTER_SWAP", causes));
    reg_expect(ADDR_UPDATE_COUNT, 32'h0, 32'hFFFF, "UPDATE_COUNT of a filter refit with ENERGY_MIN at full scale");
    reg_expect(ADDR_REFIT_COUNT, 32'h0002_0001, '1, "REFIT_COUNT after the filter refit that follows");
    reg_expect(ADDR_STATUS, 32'h3, 32'h7, "refit after that filter swap, expected a filter refit busy");
    for (int j = 0; j < model_words; j++) begin
      reg_expect(ADDR_MODEL_COEF + 12'(4 * j), model_coef[j], '1, "model word after the filter refit");
    end
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN);
  endtask

  // ===========================================================================
  // Run: refit_exact
  // ===========================================================================
  // Word layout of the case file is given in the RLS engine section of the
  // design specification, 8.2
  logic [31:0] case_words [0:4095];

  // Wait for one refit while every coefficient word is read in turn. Each
  // read must return the word in use before the refit or the word of the
  // case file after it, and a word once seen new must stay new.
  task automatic watch_refit(int record, int refit, output logic [31:0] causes);
    logic [31:0] old_word [MAX_MODEL + FILTER_TAPS];
    logic [31:0] new_word [MAX_MODEL + FILTER_TAPS];
    bit          seen_new [MAX_MODEL + FILTER_TAPS];
    logic [31:0] data;
    logic [11:0] address;
    longint      start_ns;
    int          words;
    int          word;
    int          early;

    words = model_words + FILTER_TAPS;
    for (int w = 0; w < words; w++) begin
      old_word[w] = (w < model_words) ? model_coef[w] : filter_coef[w - model_words];
      new_word[w] = case_words[record + 2 + w];
      seen_new[w] = 1'b0;
    end
    start_ns = now_ns();
    causes   = '0;
    word     = 0;
    early    = 0;
    while (irq !== 1'b1) begin
      address = (word < model_words) ? ADDR_MODEL_COEF + 12'(4 * word)
                                     : ADDR_FILTER_COEF + 12'(4 * (word - model_words));
      reg_read(address, data);
      if (data == new_word[word] && data != old_word[word]) begin
        if (!seen_new[word]) early++;
        seen_new[word] = 1'b1;
      end else begin
        check(data == old_word[word] && !seen_new[word],
              $sformatf("refit %0d: coefficient %h read %h, old %h, new %h%s", refit, address, data,
                        old_word[word], new_word[word], seen_new[word] ? ", already read new" : ""));
      end
      word = (word + 1) % words;
      if (now_ns() - start_ns > 250000) begin
        fail($sformatf("refit %0d did not end within 250 us", refit));
        return;
      end
    end
    $display("note: refit %0d: %0d words read new before the cause arrived", refit, early);
    read_causes(causes);
    reg_write(ADDR_IRQ_STATUS, causes & 32'hF);
    for (int w = 0; w < words; w++) begin
      if (w < model_words) model_coef[w] = new_word[w];
      else filter_coef[w - model_words] = new_word[w];
    end
  endtask

  task automatic case_read(string path);
    u_stream.stop();
    foreach (case_words[a]) case_words[a] = 'x;
    $readmemh(path, case_words);
    check(case_words[0] !== 'x && case_words[7] !== 'x, $sformatf("case file %s not read", path));
  endtask

  // Power-on, the case's registers and coefficients, and its period from
  // entry 256, with CTRL written once the stream is up
  task automatic case_start(output int base);
    power_on(1'b0);
    check(case_words[0] == 32'(depth), $sformatf("case for MEM_DEPTH %0d on a build of %0d", case_words[0], depth));
    base = 8 + 3 * depth;

    // Registers and coefficients while the stream is down
    reg_write(ADDR_DELAY,        case_words[1]);
    reg_write(ADDR_NCO_FREQ,     case_words[2]);
    reg_write(ADDR_LAMBDA_SHIFT, case_words[3]);
    reg_write(ADDR_ENERGY_MIN,   case_words[4]);
    reg_write(ADDR_DELTA,        case_words[5]);
    for (int j = 0; j < model_words; j++) model_coef[j] = case_words[8 + j];
    for (int t = 0; t < FILTER_TAPS; t++) filter_coef[t] = case_words[8 + model_words + t];
    write_coefficients();
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    for (int n = 0; n < BLOCK_ENTRIES; n++) begin
      u_stream.period_ref[n] = case_words[base + 8 + 2 * n];
      u_stream.period_rx[n]  = case_words[base + 8 + 2 * n + 1];
    end

    // Entry 0 is found from the receive tags, and the period starts at
    // entry 256, so that every block starts on its first word
    u_stream.tx_on        = 1'b1;
    u_stream.rx_on        = 1'b1;
    u_stream.ref_kind     = u_stream.REF_PERIOD;
    u_stream.rx_kind      = u_stream.RX_PERIOD;
    u_stream.period_start = 64'h7FFF_FFFF_FFFF;
    u_stream.align(u_stream.cycle, u_stream.SB_TRACK);
    rst_smp_n = 1'b1;
    wait_aligned("case start");
    u_stream.period_start = u_stream.entry_zero + BLOCK_ENTRIES;
    check(u_stream.cycle < u_stream.period_start - 8, "alignment came too late for the period");
    reg_write(ADDR_CTRL, case_words[6]);
  endtask

  // One case file from power-on
  task automatic refit_case(string path);
    logic [31:0] causes;
    int          base;
    int          refits;
    int          record;
    logic [31:0] swaps;
    bit          filter;
    bit          trip;

    case_read(path);
    case_start(base);
    refits = int'(case_words[7]);
    record = base + 8 + 2 * BLOCK_ENTRIES;
    swaps  = '0;
    for (int refit = 0; refit < refits; refit++) begin
      filter = case_words[record][0];
      trip   = case_words[record][1];
      watch_refit(record, refit, causes);
      check((causes & 32'h7F) == (32'h1 << (trip ? 2 + int'(filter) : int'(filter))),
            $sformatf("refit %0d ended with causes %h, expected %s %s", refit, causes,
                      filter ? "filter" : "model", trip ? "guard trip" : "swap"));
      reg_expect(ADDR_UPDATE_COUNT, case_words[record + 1], 32'hFFFF, $sformatf("UPDATE_COUNT of refit %0d", refit));
      if (!trip) swaps = swaps + (filter ? 32'h0001_0000 : 32'h0000_0001);
      reg_expect(ADDR_REFIT_COUNT, swaps, '1, $sformatf("REFIT_COUNT when the cause of refit %0d is seen", refit));
      for (int j = 0; j < model_words; j++) begin
        reg_expect(ADDR_MODEL_COEF + 12'(4 * j), case_words[record + 2 + j], '1,
                   $sformatf("MODEL_COEF word %0d after refit %0d", j, refit));
      end
      for (int t = 0; t < FILTER_TAPS; t++) begin
        reg_expect(ADDR_FILTER_COEF + 12'(4 * t), case_words[record + 2 + model_words + t], '1,
                   $sformatf("FILTER_COEF word %0d after refit %0d", t, refit));
      end
      $display("note: refit %0d (%s) checked at %0d ns", refit, filter ? "filter" : "model", now_ns());
      record = record + 2 + model_words + FILTER_TAPS;
    end
  endtask

  // +case names the first case file and +next_case an optional second one,
  // each run from power-on
  task automatic run_refit_exact();
    string path;

    if (!$value$plusargs("case=%s", path)) path = "tests/cases/rls_refit_exact.hex";
    refit_case(path);
    if ($value$plusargs("next_case=%s", path)) refit_case(path);
  endtask

  // ===========================================================================
  // Run: block_start
  // ===========================================================================
  // The case holds a model refit and the filter refit after it. A first pass
  // at the rated clocks times the model refit, from its block at entry 256 to
  // the first entry on its coefficients. Later passes trim clk_smp so that
  // this entry lands one or two entries after a multiple of 256. The entries
  // between the model and the capture stage at that swap used the old model,
  // and the filter words of the case hold only for a block that starts after
  // them.
  localparam longint SMP_LOW_FS  = 3_887_000;
  localparam longint SMP_HIGH_FS = 4_371_000;
  localparam int     AIM_PASSES  = 3;

  datapath_model probe;

  function automatic logic [31:0] entry_output(longint n);
    int slot;
    slot = int'((u_stream.entry_zero + n) % u_stream.LOG_SIZE);
    return {u_stream.log_rxc_q[slot], u_stream.log_rxc_i[slot]};
  endfunction

  // The probe at the start of a period, on the case's filter and the model
  // words from case word model_index
  function automatic void probe_start(int model_index);
    if (probe == null) probe = new();
    probe.start();
    probe.depth        = depth;
    probe.delay        = int'(case_words[1]);
    probe.nco_freq     = case_words[2];
    probe.cancel_en    = 1'b1;
    probe.hold_entries = 0;
    foreach (probe.model_coef[j]) probe.model_coef[j] = (j < model_words) ? case_words[model_index + j] : '0;
    foreach (probe.filter_coef[t]) probe.filter_coef[t] = case_words[8 + model_words + t];
  endfunction

  function automatic void probe_step(int base, longint n);
    logic [31:0] ref_word;
    logic [31:0] rx_word;
    ref_word = case_words[base + 8 + 2 * int'(n % BLOCK_ENTRIES)];
    rx_word  = case_words[base + 8 + 2 * int'(n % BLOCK_ENTRIES) + 1];
    probe.step(ref_word[15:0], ref_word[31:16], 1'b1, rx_word[15:0], rx_word[31:16], 1'b1);
  endfunction

  // Outputs of entries first to last that differ from those of a model swap
  // at entry landing. Every period from entry 256 on starts from the same
  // state, so the probe starts at the period that holds entry first.
  function automatic int swap_mismatches(int base, longint landing, longint first, longint last,
                                         int old_index, int new_index);
    longint start;
    int     mismatches;

    start = (first / BLOCK_ENTRIES) * BLOCK_ENTRIES;
    probe_start((landing <= start) ? new_index : old_index);
    mismatches = 0;
    for (longint n = start; n <= last; n++) begin
      if (n == landing) begin
        for (int j = 0; j < model_words; j++) probe.model_coef[j] = case_words[new_index + j];
      end
      probe_step(base, n);
      if (n >= first && make_word(probe.c_i, probe.c_q) != entry_output(n)) mismatches++;
    end
    return mismatches;
  endfunction

  // Range of the first entry on the new model. Silent words give the same
  // output on both models, so a swap that reaches them shows only at the
  // next active word, and earliest then lies before latest.
  task automatic find_landing(int base, int old_index, int new_index, output longint earliest,
                              output longint latest);
    logic [31:0] steady [BLOCK_ENTRIES];
    longint      last;

    probe_start(old_index);
    for (int n = 0; n < BLOCK_ENTRIES; n++) begin
      probe_step(base, n);
      steady[n] = make_word(probe.c_i, probe.c_q);
    end
    last   = u_stream.cycle - u_stream.latency - u_stream.entry_zero - 1;
    latest = -1;
    for (longint n = 2 * BLOCK_ENTRIES; n <= last && latest < 0; n++) begin
      if (entry_output(n) != steady[int'(n % BLOCK_ENTRIES)]) latest = n;
    end
    earliest = latest;
    check(latest >= 0, "no output changed after MODEL_SWAP");
    if (latest < 0) return;
    check(swap_mismatches(base, latest, latest - 8, latest + 63, old_index, new_index) == 0,
          $sformatf("the outputs around entry %0d fit no model swap at that entry", latest));
    while (earliest > latest - 16
           && swap_mismatches(base, earliest - 1, earliest - 9, latest + 8, old_index, new_index) == 0) begin
      earliest--;
    end
  endtask

  // One pass of the case from power-on, up to the first entries on the
  // refitted model
  task automatic block_pass(output int base, output longint earliest, output longint latest);
    logic [31:0] causes;
    int          record;

    u_stream.stop();
    case_start(base);
    check(u_stream.cycle < u_stream.period_start - 16, "CTRL written too late for a block at entry 256");
    record = base + 8 + 2 * BLOCK_ENTRIES;
    wait_refit(causes, 150);
    check((causes & 32'h7F) == (32'h1 << CAUSE_MODEL_SWAP), $sformatf("model refit ended with causes %h", causes));
    reg_expect(ADDR_UPDATE_COUNT, case_words[record + 1], 32'hFFFF, "UPDATE_COUNT of the model refit");
    for (int j = 0; j < model_words; j++) begin
      reg_expect(ADDR_MODEL_COEF + 12'(4 * j), case_words[record + 2 + j], '1,
                 $sformatf("MODEL_COEF word %0d after the model refit", j));
    end
    wait_smp(100);
    find_landing(base, 8, record + 2, earliest, latest);
    $display("note: clk_smp %0d fs: the model swap reaches entries %0d to %0d first (word %0d to %0d)",
             smp_period_fs, earliest, latest, earliest % BLOCK_ENTRIES, latest % BLOCK_ENTRIES);
  endtask

  task automatic run_block_start();
    logic [31:0] causes;
    string       path;
    int          base;
    int          record;
    int          turn;
    longint      earliest;
    longint      latest;
    real         ratio;
    real         cycles;
    real         low;
    real         high;
    real         pass_low;
    real         pass_high;
    real         middle;
    real         period;
    bit          aimed;

    if (!$value$plusargs("block_case=%s", path)) path = "tests/cases/rls_block_start.hex";
    case_read(path);

    // Distance from the block at entry 256 to the first entry on the new
    // model, taken as ceil(offset + cycles * Tc / Ts) with clk_core cycles
    // of the refit and an offset known to an interval
    block_pass(base, earliest, latest);
    ratio  = real'(core_period_fs) / real'(smp_period_fs);
    cycles = real'(latest - 2 * BLOCK_ENTRIES) / ratio;
    low    = real'(earliest - BLOCK_ENTRIES) - 1.25 - cycles * ratio;
    high   = real'(latest - BLOCK_ENTRIES) + 0.25 - cycles * ratio;
    aimed  = earliest == latest && latest % BLOCK_ENTRIES inside {1, 2};

    // Each pass aims the middle of the interval at 1.0 past a multiple of
    // 256, with clk_smp nearest its rated period
    for (int pass = 0; pass < AIM_PASSES && !aimed; pass++) begin
      middle = (low + high) / 2.0;
      turn   = int'((middle + cycles * real'(core_period_fs) / real'(SMP_PERIOD_FS) - 1.0) / 256.0);
      period = real'(core_period_fs) * cycles / (256.0 * real'(turn) + 1.0 - middle);
      if (period < real'(SMP_LOW_FS)) period = real'(core_period_fs) * cycles / (256.0 * real'(turn - 1) + 1.0 - middle);
      if (period > real'(SMP_HIGH_FS)) period = real'(core_period_fs) * cycles / (256.0 * real'(turn + 1) + 1.0 - middle);
      smp_period_fs = 2 * longint'(period / 2.0);
      block_pass(base, earliest, latest);
      ratio     = real'(core_period_fs) / real'(smp_period_fs);
      pass_low  = real'(earliest - BLOCK_ENTRIES) - 1.25 - cycles * ratio;
      pass_high = real'(latest - BLOCK_ENTRIES) + 0.25 - cycles * ratio;
      if (pass_low < high && pass_high > low) begin
        low  = (pass_low > low) ? pass_low : low;
        high = (pass_high < high) ? pass_high : high;
      end else begin
        low  = pass_low;
        high = pass_high;
      end
      aimed = earliest == latest && latest % BLOCK_ENTRIES inside {1, 2};
    end
    check(smp_period_fs >= SMP_LOW_FS && smp_period_fs <= SMP_HIGH_FS,
          $sformatf("clk_smp trimmed to %0d fs", smp_period_fs));
    check(aimed, "no pass placed the first entry on the new model one or two entries after a multiple of 256");

    // The filter refit that follows must take a block of y from the new
    // model only
    if (aimed) begin
      record = base + 8 + 2 * BLOCK_ENTRIES + 2 + model_words + FILTER_TAPS;
      wait_refit(causes, 100);
      check((causes & 32'h7F) == (32'h1 << CAUSE_FILTER_SWAP),
            $sformatf("filter refit after the aimed model swap ended with causes %h", causes));
      reg_expect(ADDR_UPDATE_COUNT, case_words[record + 1], 32'hFFFF, "UPDATE_COUNT of the filter refit");
      reg_expect(ADDR_REFIT_COUNT, 32'h0001_0001, '1, "REFIT_COUNT after the filter refit");
      for (int t = 0; t < FILTER_TAPS; t++) begin
        reg_expect(ADDR_FILTER_COEF + 12'(4 * t), case_words[record + 2 + model_words + t], '1,
                   $sformatf("FILTER_COEF word %0d after a model swap at entry %0d", t, latest));
      end
    end
    reg_write(ADDR_CTRL, 32'h0);
    smp_period_fs = SMP_PERIOD_FS;
  endtask

  // ===========================================================================
  // Run: clip
  // ===========================================================================
  // The estimate comes through one tap of each stage, a[0][0] = 1 and h[0]
  // just under 2, with DELAY 0 and NCO_FREQ 0. z[n] then depends on r[n]
  // alone and saturates for a reference beyond about 16400. The traffic keeps
  // the reference at zero, so only a shot entry or the clipping pattern can
  // clip.
  localparam logic [31:0] CLIP_MODEL_WORD  = 32'h0000_4000;
  localparam logic [31:0] CLIP_FILTER_WORD = 32'h0000_7FFF;
  localparam longint      FAR_CYCLE        = 64'h7FFF_FFFF_FFFF;

  longint status_write_ps;

  // Completion edge of the last write to IRQ_STATUS
  always @(posedge clk_apb) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b1
        && apb_paddr[11:2] == ADDR_IRQ_STATUS[11:2]) begin
      status_write_ps = longint'($realtime / 1ps);
    end
  end

  function automatic logic [31:0] clip_ref_word();
    return make_word(-12000, 12000);
  endfunction

  function automatic logic [31:0] clip_rx_word();
    return make_word(32767, -32768);
  endfunction

  // Estimate of one entry with reference ref_word after zero entries
  function automatic void estimate_of(logic [31:0] ref_word, output longint z_i, output longint z_q);
    datapath_model scratch;
    scratch = new();
    scratch.depth          = depth;
    scratch.cancel_en      = 1'b1;
    scratch.model_coef[0]  = CLIP_MODEL_WORD;
    scratch.filter_coef[0] = CLIP_FILTER_WORD;
    scratch.step(ref_word[15:0], ref_word[31:16], 1'b1, 16'h0, 16'h0, 1'b1);
    z_i = scratch.z_i;
    z_q = scratch.z_q;
  endfunction

  // Receive word that gives the differences diff_i and diff_q against the
  // estimate of ref_word. A pair that needs a sample outside 16 bits is
  // marked, and the case that uses it fails.
  bit rx_outside;

  function automatic logic [31:0] rx_for(longint diff_i, longint diff_q, logic [31:0] ref_word);
    longint z_i;
    longint z_q;
    estimate_of(ref_word, z_i, z_q);
    if (diff_i + z_i < -32768 || diff_i + z_i > 32767 || diff_q + z_q < -32768 || diff_q + z_q > 32767) begin
      rx_outside = 1'b1;
    end
    return make_word(diff_i + z_i, diff_q + z_q);
  endfunction

  // Cancellation through the clip estimate, written while the reference is
  // quiet so that the model may switch at any entry of that window
  task automatic clip_program(logic [31:0] control);
    clear_coefficients();
    model_coef[0]  = CLIP_MODEL_WORD;
    filter_coef[0] = CLIP_FILTER_WORD;
    u_stream.quiet = 1'b1;
    wait_smp(20);
    reg_write(ADDR_MODEL_COEF, model_coef[0]);
    reg_write(ADDR_FILTER_COEF, filter_coef[0]);
    reg_write(ADDR_CTRL, control);
    wait_smp(20);
    u_stream.schedule(u_stream.cycle + 1, 0, control[0], model_coef, filter_coef);
    wait_smp(1);
    u_stream.quiet = 1'b0;
  endtask

  // Power-on, tagged traffic with a zero reference, the scoreboard locked and
  // cancellation through the clip estimate
  task automatic clip_start();
    longint floor_cycle;

    u_stream.stop();
    u_stream.tx_on        = 1'b1;
    u_stream.rx_on        = 1'b1;
    u_stream.ref_kind     = u_stream.REF_PERIOD;
    u_stream.rx_kind      = u_stream.RX_PERIOD;
    u_stream.period_start = FAR_CYCLE;
    foreach (u_stream.period_ref[n]) begin
      u_stream.period_ref[n] = clip_ref_word();
      u_stream.period_rx[n]  = clip_rx_word();
    end
    floor_cycle = u_stream.cycle;
    power_on(1'b1);
    realign(floor_cycle, 0, 1'b0);
    wait_stream_up();
    wait_aligned("clip start");
    clip_program(CTRL_CANCEL_EN);
  endtask

  // One entry at the ports, up to its output
  task automatic clip_shot(logic [31:0] ref_word, logic [31:0] rx_word, bit valid, int ahead);
    int cycles;
    u_stream.shot(u_stream.cycle + ahead, ref_word, rx_word, valid);
    cycles = 0;
    while (!u_stream.shot_seen) begin
      wait_smp(1);
      cycles++;
      if (cycles > 200) begin
        fail("a shot entry never reached the scoreboard");
        break;
      end
    end
  endtask

  task automatic clear_clip();
    reg_write(ADDR_IRQ_STATUS, CLIP_CAUSE);
  endtask

  // ---------------------------------------------------------------------------
  // Register map of bit 8
  // ---------------------------------------------------------------------------
  task automatic clip_registers();
    clip_start();

    // IRQ_ENABLE holds bits 8 to 0
    reg_write(ADDR_IRQ_ENABLE, '1);
    reg_expect(ADDR_IRQ_ENABLE, CAUSE_MASK, '1, "IRQ_ENABLE written with ones");
    reg_write(ADDR_IRQ_ENABLE, CLIP_CAUSE);
    reg_expect(ADDR_IRQ_ENABLE, CLIP_CAUSE, '1, "IRQ_ENABLE with bit 8 alone");
    reg_write(ADDR_IRQ_ENABLE, ~CLIP_CAUSE);
    reg_expect(ADDR_IRQ_ENABLE, OTHER_CAUSES, '1, "IRQ_ENABLE with every bit but 8");

    // A write of ones sets no cause
    reg_write(ADDR_IRQ_STATUS, '1);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after a write of ones");

    // One clip sets bit 8 alone
    clip_shot(clip_ref_word(), clip_rx_word(), 1'b1, 2);
    check(u_stream.shot_clipped, "the register test entry does not clip in the model");
    wait_ns(100);
    reg_expect(ADDR_IRQ_STATUS, CLIP_CAUSE, '1, "IRQ_STATUS after one clip");

    // irq with and without the enable of bit 8
    wait_apb(1);
    check(irq === 1'b0, "irq high with RXC_CLIP set and only the other causes enabled");
    reg_write(ADDR_IRQ_ENABLE, CLIP_CAUSE);
    wait_apb(1);
    check(irq === 1'b1, "irq low on the clk_apb edge after RXC_CLIP was enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    wait_apb(1);
    check(irq === 1'b0, "irq high on the clk_apb edge after every enable was cleared");
    reg_write(ADDR_IRQ_ENABLE, CAUSE_MASK);
    wait_apb(1);
    check(irq === 1'b1, "irq low with RXC_CLIP set and every cause enabled");

    // Write 1 to clear, and to bit 8 only
    reg_write(ADDR_IRQ_STATUS, ~CLIP_CAUSE);
    reg_expect(ADDR_IRQ_STATUS, CLIP_CAUSE, '1, "RXC_CLIP after a write of 1 to every other bit");
    check(irq === 1'b1, "irq low after a write of 1 to every other bit");
    clear_clip();
    wait_apb(1);
    check(irq === 1'b0, "irq high on the clk_apb edge after RXC_CLIP was cleared");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after a write of 1 to bit 8");

    // The next clip sets it again
    clip_shot(clip_ref_word(), clip_rx_word(), 1'b1, 2);
    wait_ns(100);
    reg_expect(ADDR_IRQ_STATUS, CLIP_CAUSE, '1, "RXC_CLIP set again after its clear");
    check(irq === 1'b1, "irq low after RXC_CLIP was set again");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FE00);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE written with ones above bit 8");
    wait_apb(1);
    check(irq === 1'b0, "irq high with only unused enable bits written");
  endtask

  // ---------------------------------------------------------------------------
  // Clip definition, one entry at a time
  // ---------------------------------------------------------------------------
  task automatic clip_case(string name, logic [31:0] ref_word, logic [31:0] rx_word, bit valid, bit expected);
    logic [31:0] causes;
    check(!rx_outside, $sformatf("%s: the differences need a receive sample outside 16 bits", name));
    rx_outside = 1'b0;
    clear_clip();
    clip_shot(ref_word, rx_word, valid, 2);
    check(u_stream.shot_clipped == expected,
          $sformatf("%s: the model gives clip %b, the case was built for %b", name, u_stream.shot_clipped, expected));
    wait_ns(100);
    read_causes(causes);
    check(causes == (expected ? CLIP_CAUSE : 32'h0),
          $sformatf("%s: causes %h, expected RXC_CLIP %b", name, causes, expected));
  endtask

  task automatic clip_definition();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] mixed;
    logic [31:0] crossed;
    logic [31:0] bottom;

    clip_start();
    rx_outside = 1'b0;
    low     = make_word(-8000, -8000);
    high    = make_word(8000, 8000);
    mixed   = make_word(-8000, 8000);
    crossed = make_word(8000, -8000);
    bottom  = make_word(-20000, -20000);

    clip_case("I difference above 32767 alone", low, rx_for(32768, 0, low), 1'b1, 1'b1);
    clip_case("I difference below -32768 alone", high, rx_for(-32769, 0, high), 1'b1, 1'b1);
    clip_case("I difference exactly 32767, Q exactly -32768", mixed, rx_for(32767, -32768, mixed), 1'b1, 1'b0);
    clip_case("Q difference above 32767 alone", low, rx_for(0, 32768, low), 1'b1, 1'b1);
    clip_case("Q difference below -32768 alone", high, rx_for(0, -32769, high), 1'b1, 1'b1);
    clip_case("I difference exactly -32768, Q exactly 32767", crossed, rx_for(-32768, 32767, crossed), 1'b1, 1'b0);
    clip_case("both differences out of range", mixed, rx_for(32768, -32769, mixed), 1'b1, 1'b1);
    clip_case("largest differences", make_word(20000, -20000), make_word(-32768, 32767), 1'b1, 1'b1);

    // The estimate saturates at -32768, so d = 0 clips. With rx_valid clear
    // the sample enters as zero and must not clip, although the word at the
    // port would clip as well.
    clip_case("rx_valid clear with the estimate at -32768", bottom, make_word(32767, 32767), 1'b0, 1'b0);
    clip_case("zero sample with the estimate at -32768", bottom, make_word(0, 0), 1'b1, 1'b1);
    clip_case("rx_valid clear after a clip", bottom, make_word(0, 0), 1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // A run of clips, one in every slot
  // ---------------------------------------------------------------------------
  task automatic clip_run();
    logic [31:0] causes;
    longint      clips_before;

    // clk_smp at exactly four clk_core periods fills every slot
    smp_period_fs = 4 * core_period_fs;
    smp_phase_fs  = core_period_fs / 3;
    clip_start();
    reg_write(ADDR_IRQ_ENABLE, CLIP_CAUSE);
    read_causes(causes);
    check(causes == 32'h0, $sformatf("causes %h before the run of clips", causes));

    clips_before          = u_stream.clips;
    u_stream.period_start = u_stream.cycle + 2;
    wait_smp(40);
    for (int pass = 0; pass < 8; pass++) begin
      read_causes(causes);
      check(causes == CLIP_CAUSE, $sformatf("causes %h during a run of clips, pass %0d", causes, pass));
      check(irq === 1'b1, $sformatf("irq low during a run of clips, pass %0d", pass));
      clear_clip();
      wait_ps(100000 + longint'(pass) * 7300);
    end

    // The end of the run leaves one bit, which one write clears
    u_stream.period_start = FAR_CYCLE;
    wait_smp(40);
    wait_ns(100);
    check(longint'($realtime / 1ps) - u_stream.last_clip_ps > 100000, "clips went on after the run");
    check(u_stream.clips - clips_before > 300,
          $sformatf("the run gave only %0d clipped entries", u_stream.clips - clips_before));
    read_causes(causes);
    check(causes == CLIP_CAUSE, $sformatf("causes %h at the end of a run of clips", causes));
    clear_clip();
    wait_ns(300);
    read_causes(causes);
    check(causes == 32'h0, $sformatf("causes %h after one clear at the end of a run of clips", causes));
    check(irq === 1'b0, "irq high after the run of clips was cleared");
    smp_period_fs = SMP_PERIOD_FS;
    smp_phase_fs  = 0;
  endtask

  // ---------------------------------------------------------------------------
  // A clip against a write of 1 to bit 8
  // ---------------------------------------------------------------------------
  // The clip happens in clk_core after the entry is driven and before its
  // output appears. It is later than the clear when the entry is driven no
  // earlier than the clk_apb cycle of the write, and it has arrived when its
  // output came more than 110 ns before the write. Between the two either
  // outcome is accepted.
  task automatic clip_clear_race();
    logic [31:0] causes;
    logic [31:0] data;
    longint      drive_ps;
    longint      offset_ps;
    longint      settle_ps;
    bit          error;
    bit          aborted;
    int          later;
    int          earlier;
    int          kept;
    int          cleared;

    clip_start();
    later   = 0;
    earlier = 0;
    kept    = 0;
    cleared = 0;
    for (int attempt = 0; attempt < 36; attempt++) begin
      clear_clip();
      wait_ns(20);
      read_causes(causes);
      check(causes == 32'h0, $sformatf("causes %h before race attempt %0d", causes, attempt));

      @(negedge clk_smp);
      drive_ps  = longint'($realtime / 1ps) + 20 * smp_period_fs / 1000;
      offset_ps = -60000 + longint'(attempt) * 8300;
      u_stream.shot(u_stream.cycle + 20, clip_ref_word(), clip_rx_word(), 1'b1);
      wait_until_ps(drive_ps + offset_ps - 20000);
      u_apb.transfer(1'b1, ADDR_IRQ_STATUS, CLIP_CAUSE, 1'b0, data, error, aborted);
      check(!error && !aborted, "write of 1 to RXC_CLIP failed");
      while (!u_stream.shot_seen) wait_smp(1);
      settle_ps = (u_stream.shot_out_ps > status_write_ps) ? u_stream.shot_out_ps : status_write_ps;
      wait_until_ps(settle_ps + 150000);
      read_causes(causes);
      check(u_stream.shot_clipped, "a race entry does not clip in the model");
      check((causes & ~CLIP_CAUSE) == 0, $sformatf("causes %h in race attempt %0d", causes, attempt));

      if (u_stream.shot_in_ps >= status_write_ps - 10000) begin
        later++;
        check(causes[CAUSE_RXC_CLIP], $sformatf("entry driven at %0d ps, clear at %0d ps: RXC_CLIP lost to the clear",
                                                u_stream.shot_in_ps, status_write_ps));
      end else if (u_stream.shot_out_ps + 110000 < status_write_ps) begin
        earlier++;
        check(!causes[CAUSE_RXC_CLIP], $sformatf("output at %0d ps, clear at %0d ps: RXC_CLIP not cleared",
                                                 u_stream.shot_out_ps, status_write_ps));
      end else if (causes[CAUSE_RXC_CLIP]) begin
        kept++;
      end else begin
        cleared++;
      end
    end
    $display("note: clip against a clear: %0d later (set), %0d earlier (cleared), %0d in between kept, %0d cleared",
             later, earlier, kept, cleared);
    check(later >= 4 && earlier >= 4, "the race attempts missed one side of the clear");
  endtask

  // ---------------------------------------------------------------------------
  // A clip while rst_apb_n is asserted
  // ---------------------------------------------------------------------------
  task automatic clip_apb_reset();
    logic [31:0] causes;
    longint      start_ps;
    longint      release_ps;

    clip_start();
    for (int pass = 0; pass < 4; pass++) begin
      clear_clip();
      reg_write(ADDR_IRQ_ENABLE, CLIP_CAUSE);
      wait_ns(20);
      read_causes(causes);
      check(causes == 32'h0, $sformatf("causes %h before rst_apb_n", causes));

      @(negedge clk_apb);
      rst_apb_n = 1'b0;
      start_ps  = longint'($realtime / 1ps);
      wait_ps(longint'(pass) * 23000);
      clip_shot(clip_ref_word(), clip_rx_word(), 1'b1, 1);
      check(u_stream.shot_clipped && u_stream.shot_in_ps > start_ps, "the entry for rst_apb_n does not clip in it");
      wait_ps(longint'(pass) * 17000);
      while (longint'($realtime / 1ps) < start_ps + 100000) @(negedge clk_apb);
      check(irq === 1'b0, "irq high during rst_apb_n");
      rst_apb_n  = 1'b1;
      release_ps = longint'($realtime / 1ps);

      wait_until_ps(release_ps + 200000);
      read_causes(causes);
      check(causes == CLIP_CAUSE, $sformatf("causes %h after a clip during rst_apb_n, pass %0d", causes, pass));
      reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after rst_apb_n");
      check(irq === 1'b0, "irq high with the enables cleared by rst_apb_n");
      reg_write(ADDR_IRQ_ENABLE, CLIP_CAUSE);
      wait_apb(1);
      check(irq === 1'b1, "irq low with the clip of rst_apb_n enabled");
    end
  endtask

  // ---------------------------------------------------------------------------
  // rst_core_n and the first clip after it
  // ---------------------------------------------------------------------------
  // In pass 0 clk_apb stops before a clip, so the clip is still pending or in
  // flight when the core reset asserts and is lost. Pass 2 stops clk_core as
  // well until clk_apb has run for 60 ns, so the source side still holds the
  // clip when the APB side first sees the reset copy. In pass 1 the reset cuts
  // a run of clips, and RXC_CLIP is cleared once the last of them has had
  // time to arrive. Clipping entries stay at the ports through the reset.
  task automatic clip_core_reset();
    logic [31:0] causes;
    longint      start_ps;
    longint      release_cycle;

    clip_start();
    for (int pass = 0; pass < 3; pass++) begin
      clip_shot(clip_ref_word(), clip_rx_word(), 1'b1, 2);
      wait_ns(100);
      read_causes(causes);
      check(causes == CLIP_CAUSE, $sformatf("causes %h after a clip ahead of rst_core_n", causes));
      clear_clip();

      if (pass != 1) begin
        @(negedge clk_apb);
        apb_enable = 1'b0;
        clip_shot(clip_ref_word(), clip_rx_word(), 1'b1, 2);
        check(u_stream.shot_clipped, "the entry ahead of rst_core_n does not clip in the model");
        wait_ns(10);
        if (pass == 2) core_enable = 1'b0;
      end else begin
        u_stream.period_start = u_stream.cycle + 2;
        wait_smp(40);
      end
      rst_core_n = 1'b0;
      start_ps   = longint'($realtime / 1ps);
      u_stream.stop();
      u_stream.period_start = u_stream.cycle + 1;
      wait_ns(5);
      apb_enable = 1'b1;
      if (pass == 1) begin
        wait_ns(150);
        clear_clip();
      end
      if (pass == 2) begin
        wait_ns(60);
        core_enable = 1'b1;
      end
      wait_until_ps(start_ps + 300000);
      reg_expect(ADDR_RESET_STATE, 32'h1, 32'h1, "RESET_STATE during rst_core_n");
      u_stream.period_start = FAR_CYCLE;
      wait_smp(2);
      @(negedge clk_core);
      rst_core_n    = 1'b1;
      release_cycle = u_stream.cycle;
      realign(release_cycle, 0, 1'b0);
      wait_core_ready();
      wait_aligned("clip after rst_core_n");
      wait_ns(100);
      read_causes(causes);
      check(causes == 32'h0, $sformatf("causes %h after rst_core_n with %s, pass %0d", causes,
                                       (pass == 1) ? "clips at the ports" : "a clip in flight", pass));

      // CANCEL_EN written 1 again, then one clip
      clip_program(CTRL_CANCEL_EN);
      read_causes(causes);
      check(causes == 32'h0, $sformatf("causes %h before the first clip after rst_core_n", causes));
      clip_shot(clip_ref_word(), clip_rx_word(), 1'b1, 2);
      wait_ns(100);
      read_causes(causes);
      check(causes == CLIP_CAUSE, $sformatf("causes %h after the first clip after rst_core_n, pass %0d", causes, pass));
      clear_clip();
    end
  endtask

  // ---------------------------------------------------------------------------
  // rst_core_n swept across the transfer of one clip
  // ---------------------------------------------------------------------------
  // rst_core_n asserts in each clk_core cycle of a window around the transfer
  // of the clip to clk_apb, which starts about 50 ns after the entry is
  // driven, and where either outcome is accepted. Two more steps judge the
  // ends: a reset before the entry leaves the bit clear, and one more than
  // 100 ns after the entry's output leaves it set. Every step ends with the
  // first clip after the release.
  localparam int     RESET_SWEEP_STEPS    = 48;
  localparam longint RESET_SWEEP_FIRST_PS = 40000;
  localparam longint RESET_EARLY_PS       = -8000;
  localparam longint RESET_LATE_PS        = 225000;

  task automatic clip_core_reset_sweep();
    logic [31:0] causes;
    longint      drive_ps;
    longint      offset_ps;
    longint      start_ps;
    longint      release_cycle;
    longint      previous_in_ps;
    bit          driven;
    bit          arrived;
    int          earlier;
    int          later;
    int          kept;
    int          lost;

    earlier = 0;
    later   = 0;
    kept    = 0;
    lost    = 0;
    clip_start();
    for (int step = -1; step <= RESET_SWEEP_STEPS; step++) begin
      if (step < 0) begin
        offset_ps = RESET_EARLY_PS;
      end else if (step == RESET_SWEEP_STEPS) begin
        offset_ps = RESET_LATE_PS;
      end else begin
        offset_ps = RESET_SWEEP_FIRST_PS + longint'(step) * core_period_fs / 1000;
      end
      clear_clip();
      wait_ns(20);
      read_causes(causes);
      check(causes == 32'h0, $sformatf("causes %h before reset step %0d", causes, step));

      // Entry and reset
      @(negedge clk_smp);
      drive_ps       = longint'($realtime / 1ps) + 19 * smp_period_fs / 1000;
      previous_in_ps = u_stream.shot_in_ps;
      u_stream.shot(u_stream.cycle + 20, clip_ref_word(), clip_rx_word(), 1'b1);
      wait_until_ps(drive_ps + offset_ps);
      rst_core_n = 1'b0;
      start_ps   = longint'($realtime / 1ps);
      driven     = u_stream.shot_in_ps != previous_in_ps;
      arrived    = u_stream.shot_seen && u_stream.shot_out_ps + 100000 < start_ps;
      u_stream.stop();
      wait_until_ps(start_ps + 100000);
      @(negedge clk_core);
      rst_core_n    = 1'b1;
      release_cycle = u_stream.cycle;
      realign(release_cycle, 0, 1'b0);
      wait_core_ready();
      wait_aligned("clip after a reset step");
      wait_ns(100);
      read_causes(causes);
      check((causes & ~CLIP_CAUSE) == 32'h0, $sformatf("causes %h after reset step %0d", causes, step));

      // Outcome by the entry's place against the reset
      if (!driven) begin
        earlier++;
        check(!causes[CAUSE_RXC_CLIP], $sformatf("RXC_CLIP set by reset step %0d, ahead of its entry", step));
      end else if (arrived) begin
        later++;
        check(causes[CAUSE_RXC_CLIP], $sformatf("RXC_CLIP lost by reset step %0d, %0d ps after the output",
                                                step, start_ps - u_stream.shot_out_ps));
      end else if (causes[CAUSE_RXC_CLIP]) begin
        kept++;
      end else begin
        lost++;
      end

      // First clip after the release
      clear_clip();
      clip_program(CTRL_CANCEL_EN);
      read_causes(causes);
      check(causes == 32'h0, $sformatf("causes %h before the first clip after reset step %0d", causes, step));
      clip_shot(clip_ref_word(), clip_rx_word(), 1'b1, 2);
      wait_ns(100);
      read_causes(causes);
      check(causes == CLIP_CAUSE, $sformatf("causes %h after the first clip after reset step %0d", causes, step));
    end
    $display("note: rst_core_n across a clip: %0d before the entry, %0d after its arrival, %0d in between kept, %0d lost",
             earlier, later, kept, lost);
    check(earlier == 1 && later == 1, "the end steps of the reset sweep missed their side of the clip");
  endtask

  // ---------------------------------------------------------------------------
  // CANCEL_EN clear and the estimate hold
  // ---------------------------------------------------------------------------
  task automatic clip_hold();
    logic [31:0] causes;
    logic [31:0] status;
    longint      clips_before;
    longint      start_ps;
    longint      release_cycle;
    int          reads;

    clip_start();
    clip_shot(clip_ref_word(), clip_rx_word(), 1'b1, 2);
    wait_ns(100);
    read_causes(causes);
    check(causes == CLIP_CAUSE, $sformatf("causes %h after a clip with CANCEL_EN 1", causes));

    // CANCEL_EN 0: the clipping pattern leaves the bit as it was, set and then clear
    clip_program(32'h0);
    clips_before          = u_stream.clips;
    u_stream.period_start = u_stream.cycle + 1;
    wait_smp(200);
    read_causes(causes);
    check(causes == CLIP_CAUSE, $sformatf("causes %h with CANCEL_EN 0, RXC_CLIP set before", causes));
    clear_clip();
    wait_smp(200);
    read_causes(causes);
    check(causes == 32'h0, $sformatf("causes %h with CANCEL_EN 0 and the clipping pattern", causes));
    check(u_stream.clips == clips_before, "the model clipped with CANCEL_EN 0");

    // CANCEL_EN 1: the same entries clip
    clip_program(CTRL_CANCEL_EN);
    wait_smp(20);
    wait_ns(100);
    read_causes(causes);
    check(causes == CLIP_CAUSE, $sformatf("causes %h with CANCEL_EN 1 and the clipping pattern", causes));
    check(u_stream.clips > clips_before, "the model did not clip with CANCEL_EN 1");

    // rst_smp_n, then the hold of 256 entries. The pattern starts as soon as
    // the scoreboard has aligned on the tags.
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
    start_ps  = longint'($realtime / 1ps);
    u_stream.stop();
    u_stream.period_start = FAR_CYCLE;
    wait_ns(150);
    clear_clip();
    wait_until_ps(start_ps + 200000);
    @(negedge clk_smp);
    rst_smp_n     = 1'b1;
    release_cycle = u_stream.cycle;
    realign(release_cycle, HOLD_ENTRIES, 1'b1);
    wait_aligned("clip after rst_smp_n");
    u_stream.period_start = u_stream.cycle + 1;
    clips_before          = u_stream.clips;
    check(u_stream.cycle - u_stream.entry_zero < 64, "the scoreboard aligned too late to test the hold");
    reg_read(ADDR_STATUS, status);
    check(status[STATUS_HELD], $sformatf("STATUS %h after rst_smp_n, expected the estimate held", status));
    reads = 0;
    while (u_stream.cycle - u_stream.entry_zero < HOLD_ENTRIES - 20) begin
      read_causes(causes);
      check(causes == (32'h1 << CAUSE_STREAM_RESTART),
            $sformatf("causes %h while the estimate is held, %0d entries after the restart", causes,
                      u_stream.cycle - u_stream.entry_zero));
      reads++;
      wait_smp(10);
    end
    check(reads > 10, "too few reads during the hold");
    check(u_stream.clips == clips_before, "the model clipped during the hold");

    // After the hold the same entries clip
    wait_smp(60);
    wait_ns(100);
    read_causes(causes);
    check(causes == (CLIP_CAUSE | (32'h1 << CAUSE_STREAM_RESTART)),
          $sformatf("causes %h once the hold has ended", causes));
    reg_read(ADDR_STATUS, status);
    check(!status[STATUS_HELD], $sformatf("STATUS %h 256 entries after rst_smp_n", status));
    check(u_stream.clips > clips_before, "the model did not clip after the hold");

    // With REFIT_EN set the hold lasts until the next model swap. ENERGY_MIN
    // at its top lets no word update, so the estimate is the same after the
    // swap. The swap entry cannot be seen at the ports, so the scoreboard
    // checks only rxc_valid from the restart on.
    reg_write(ADDR_DELTA, 32'h0010_0000);
    reg_write(ADDR_ENERGY_MIN, '1);
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN | CTRL_REFIT_EN | CTRL_MODE_MODEL);
    clear_causes();
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
    start_ps  = longint'($realtime / 1ps);
    u_stream.stop();
    u_stream.period_start = FAR_CYCLE;
    wait_ns(150);
    clear_clip();
    wait_until_ps(start_ps + 200000);
    @(negedge clk_smp);
    rst_smp_n     = 1'b1;
    release_cycle = u_stream.cycle;
    u_stream.align(release_cycle, u_stream.SB_TRACK);
    wait_aligned("clip after rst_smp_n with REFIT_EN set");
    u_stream.period_start = u_stream.cycle + 1;
    while (u_stream.cycle - u_stream.entry_zero < HOLD_ENTRIES + 150) wait_smp(1);
    read_causes(causes);
    check(causes == (32'h1 << CAUSE_STREAM_RESTART),
          $sformatf("causes %h past 256 entries of a hold with REFIT_EN set", causes));
    reg_read(ADDR_STATUS, status);
    check(status[STATUS_HELD], $sformatf("STATUS %h past 256 entries with REFIT_EN set, expected the estimate held",
                                         status));
    wait_field(ADDR_IRQ_STATUS, 32'h1 << CAUSE_MODEL_SWAP, 32'h1 << CAUSE_MODEL_SWAP, 1000,
               "model swap after the restart");
    wait_ns(150);
    read_causes(causes);
    check(causes == (CLIP_CAUSE | (32'h1 << CAUSE_STREAM_RESTART) | (32'h1 << CAUSE_MODEL_SWAP)),
          $sformatf("causes %h once a model swap has ended the hold", causes));
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN);
  endtask

  // +part selects one part, and without it every part runs in turn
  task automatic run_clip();
    string part;
    if (!$value$plusargs("part=%s", part)) part = "all";
    if (part == "all" || part == "registers")  clip_registers();
    if (part == "all" || part == "definition") clip_definition();
    if (part == "all" || part == "run")        clip_run();
    if (part == "all" || part == "clear_race") clip_clear_race();
    if (part == "all" || part == "apb_reset")  clip_apb_reset();
    if (part == "all" || part == "core_reset") clip_core_reset();
    if (part == "all" || part == "reset_sweep") clip_core_reset_sweep();
    if (part == "all" || part == "hold")       clip_hold();
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  initial begin
    initialize();
    if (!$value$plusargs("test=%s", test_name)) test_name = "apb";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_fs = longint'(period_ns * 1.0e6 + 0.5);
      core_period_fs = core_period_fs - (core_period_fs % 2);
    end
    void'($urandom(seed));
    $display("txnc_tb: test %s, seed %0d, clk_core %0d fs", test_name, seed, core_period_fs);

    split_tests(test_name, tests);
    foreach (tests[k]) begin
      if (k > 0) bench_defaults();
      test_name    = tests[k];
      checks_start = checks + u_stream.checks + u_fronthaul.checks;
      run_test(tests[k]);
      if (tests.size() > 1) begin
        check(checks + u_stream.checks + u_fronthaul.checks - checks_start >= min_checks,
              $sformatf("test %s made too few checks", tests[k]));
      end
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "apb":          run_apb();
      "datapath":     run_datapath();
      "streams":      run_streams();
      "capacity":     run_capacity();
      "resets":       run_resets();
      "reset_sweep":  run_reset_sweep();
      "irq":          run_irq();
      "workload":     run_workload();
      "silent":       run_silent();
      "refit_exact":  run_refit_exact();
      "clip":         run_clip();
      "filter_mode":  run_filter_mode();
      "block_start":  run_block_start();
      "restart_trip": run_restart_trip();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test may name several tests, separated by commas, which run in turn in
  // one run, each from its own power-on
  function automatic void split_tests(string list, ref string names[$]);
    int first;
    first = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (k > first) names.push_back(list.substr(first, k - 1));
        first = k + 1;
      end
    end
  endfunction

  // Stream and clock settings at the start of a run, for a test that
  // follows another
  task automatic bench_defaults();
    u_stream.stop();
    u_stream.tx_on           = 1'b0;
    u_stream.rx_on           = 1'b0;
    u_stream.ref_kind        = u_stream.REF_ZERO;
    u_stream.ref_amplitude   = 8000;
    u_stream.ref_after_align = 1'b1;
    u_stream.quiet           = 1'b0;
    u_stream.tx_gap_percent  = 0;
    u_stream.rx_gap_percent  = 0;
    u_stream.rx_kind         = u_stream.RX_TAG;
    u_stream.noise_amplitude = 0;
    u_stream.period_start    = FAR_CYCLE;
    u_stream.shot_cycle      = -1;
    u_stream.expect_quiet    = 1'b0;
    u_stream.latency_fixed   = 1'b1;
    smp_period_fs            = SMP_PERIOD_FS;
    smp_phase_fs             = 0;
    clear_coefficients();
  endtask

  // Watchdog on simulated time
  initial begin
    #1ps;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog after %0d ns", watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    checks = checks + u_stream.checks + u_fronthaul.checks;
    errors = errors + u_stream.errors + u_fronthaul.errors;
    $display("note: %0d clipped entries compared", u_stream.clips);
    $display("txnc_tb: %0d checks, %0d errors, %0d ns", checks, errors, now_ns());
    if (checks < min_checks) begin
      fail($sformatf("only %0d checks were made", checks));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
    end
    $finish;
  endtask

endmodule
