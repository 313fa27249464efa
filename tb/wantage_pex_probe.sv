// ====================================================================
// wantage_pex_probe.sv  SRAM test point checks at the macro pins
// ====================================================================

`timescale 1ns/1ps

// ====================================================================
// One wrapper
// ====================================================================

module testpoint_check #(
  parameter int    N     = 64,
  parameter int    M     = 12,
  parameter string KIND  = "u_bank",
  parameter int    INDEX = -1
) (
  input logic         clk,
  input logic         test_scan,
  input logic         scan_mode,

  // Wrapper inputs
  input logic         men,
  input logic         wen,
  input logic [8:0]   addr,
  input logic [N-1:0] din,
  input logic         func_hold,
  input logic         bist_en,
  input logic         bist_men,
  input logic         bist_wen,
  input logic         bist_ren,
  input logic [8:0]   bist_addr,
  input logic [N-1:0] bist_din,

  // Macro pins
  input logic         a_men,
  input logic         a_wen,
  input logic         a_ren,
  input logic [8:0]   a_addr,
  input logic [N-1:0] a_din,
  input logic [N-1:0] a_dout,
  input logic         a_bist_en,
  input logic         a_bist_men,
  input logic         a_bist_wen,
  input logic         a_bist_ren,
  input logic [8:0]   a_bist_addr,
  input logic [N-1:0] a_bist_din,

  // Test point registers
  input logic [M-1:0] obs,
  input logic [N-1:0] q
);

  localparam int MIN_CAPTURES = 10000;
  localparam int MIN_HOLDS    = 10000;

  string name = (INDEX < 0) ? KIND : $sformatf("%s[%0d]", KIND, INDEX);

  // ==================================================================
  // Tree model
  // ==================================================================

  // Bit b of a signal placed at position p of the observed vector joins
  // tree (p + b) mod M
  function automatic logic [M-1:0] fold(input logic [M-1:0] trees, input logic [N-1:0] value,
                                        input int width, input int position);
    for (int b = 0; b < width; b++)
      if (value[b])
        trees[(position + b) % M] = ~trees[(position + b) % M];
    return trees;
  endfunction

  function automatic logic [M-1:0] trees_now();
    logic [M-1:0] trees;
    trees = '0;
    trees = fold(trees, a_din,               N, 0);
    trees = fold(trees, N'(a_addr),          9, N);
    trees = fold(trees, N'(a_wen),           1, N + 9);
    trees = fold(trees, N'(a_ren),           1, N + 10);
    trees = fold(trees, N'(a_men),           1, N + 11);
    trees = fold(trees, N'(men),             1, N + 12);
    trees = fold(trees, N'(func_hold),       1, N + 13);
    trees = fold(trees, N'(a_bist_en),       1, N + 14);
    trees = fold(trees, N'(bist_en),         1, N + 15);
    trees = fold(trees, N'(a_bist_men),      1, N + 16);
    trees = fold(trees, N'(bist_men),        1, N + 17);
    trees = fold(trees, N'(a_bist_wen),      1, N + 18);
    trees = fold(trees, N'(a_bist_ren),      1, N + 19);
    trees = fold(trees, N'(a_bist_addr),     9, N + 20);
    trees = fold(trees, N'(a_bist_din[0]),   1, N + 29);
    return trees;
  endfunction

  // ==================================================================
  // Cycle checks
  // ==================================================================

  logic [M-1:0] obs_expected  = '0;
  logic [N-1:0] q_expected    = '0;
  bit           obs_known     = 1'b0;
  bit           primed        = 1'b0;
  logic [M-1:0] seen_zero     = '0;
  logic [M-1:0] seen_one      = '0;

  int capture_cycles = 0;
  int hold_cycles    = 0;
  int select_blocks  = 0;
  int bist_blocks    = 0;
  int bypass_cycles  = 0;

  task automatic fail(input string message);
    wantage_pex_tb.fail($sformatf("%s %s", name, message));
  endtask

  task automatic check_pins();
    logic gate;
    gate = ~scan_mode;
    if (scan_mode !== test_scan)
      fail($sformatf("scan_mode %b while the test port gives %b", scan_mode, test_scan));
    if (a_men !== (men & ~func_hold & gate))
      fail($sformatf("A_MEN %b with men %b, func_hold %b, scan_mode %b", a_men, men, func_hold, scan_mode));
    if (a_bist_en !== (bist_en & gate))
      fail($sformatf("A_BIST_EN %b with bist_en %b, scan_mode %b", a_bist_en, bist_en, scan_mode));
    if (a_bist_men !== (bist_men & gate))
      fail($sformatf("A_BIST_MEN %b with bist_men %b, scan_mode %b", a_bist_men, bist_men, scan_mode));
    if (a_wen !== wen || a_ren !== ~wen || a_addr !== addr || a_din !== din)
      fail("functional macro pins differ from the wrapper inputs");
    if (a_bist_wen !== bist_wen || a_bist_ren !== bist_ren || a_bist_addr !== bist_addr ||
        a_bist_din !== bist_din)
      fail("BIST macro pins differ from the wrapper inputs");
  endtask

  // Registers as the last edge left them
  task automatic check_registers();
    if (!primed)
      return;
    if (q !== q_expected)
      fail($sformatf("q %h, expected %h", q, q_expected));
    if (!obs_known)
      return;
    if (obs !== obs_expected)
      fail($sformatf("obs %h, expected %h", obs, obs_expected));
    seen_zero |= ~obs;
    seen_one |= obs;
  endtask

  // Values that the coming edge loads
  task automatic predict();
    if (scan_mode) begin
      obs_expected = trees_now();
      obs_known = 1'b1;
      capture_cycles++;
      if (men && !func_hold)
        select_blocks++;
      if (bist_en)
        bist_blocks++;
      if (din != a_dout)
        bypass_cycles++;
    end else if (obs_known) begin
      hold_cycles++;
    end
    q_expected = scan_mode ? din : a_dout;
    primed = 1'b1;
  endtask

  initial begin : watch
    forever begin
      @(posedge clk);
      check_registers();
      check_pins();
      predict();
    end
  end

  // ==================================================================
  // Counts at the end of the run
  // ==================================================================

  // A tree that never moved, or a gate that never had to act, would let a
  // broken test point pass, so each must have been seen working
  task automatic close();
    $display("testpoints %s  %0d capture, %0d hold cycles, obs seen 0 %h and 1 %h, select held %0d, BIST held %0d, bypass %0d",
             name, capture_cycles, hold_cycles, seen_zero, seen_one, select_blocks, bist_blocks, bypass_cycles);
    if (capture_cycles < MIN_CAPTURES)
      fail($sformatf("%0d capture cycles under SCAN, at least %0d expected", capture_cycles, MIN_CAPTURES));
    if (hold_cycles < MIN_HOLDS)
      fail($sformatf("obs held for %0d cycles after SCAN, at least %0d expected", hold_cycles, MIN_HOLDS));
    if ((seen_zero & seen_one) !== '1)
      fail($sformatf("obs bits %h never took both values", ~(seen_zero & seen_one)));
    if (select_blocks == 0)
      fail("men was never high under SCAN");
    if (bist_blocks == 0)
      fail("bist_en was never high under SCAN");
    if (bypass_cycles == 0)
      fail("din never differed from DOUT under SCAN");
  endtask

  initial begin : counts
    @(wantage_pex_tb.run_closing);
    if (wantage_pex_tb.test_name == "testpoints")
      close();
  end

endmodule

// ====================================================================
// All eleven wrappers
// ====================================================================

module wantage_pex_probe;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    testpoint_check #(.N(64), .M(12), .KIND("u_bank"), .INDEX(k)) u_check (
      .clk         (wantage_pex_tb.clk_core),
      .test_scan   (wantage_pex_tb.dut.u_core.u_test_port.scan_mode),
      .scan_mode   (wantage_pex_tb.dut.u_core.u_bank[k].scan_mode),
      .men         (wantage_pex_tb.dut.u_core.u_bank[k].men),
      .wen         (wantage_pex_tb.dut.u_core.u_bank[k].wen),
      .addr        (wantage_pex_tb.dut.u_core.u_bank[k].addr),
      .din         (wantage_pex_tb.dut.u_core.u_bank[k].din),
      .func_hold   (wantage_pex_tb.dut.u_core.u_bank[k].func_hold),
      .bist_en     (wantage_pex_tb.dut.u_core.u_bank[k].bist_en),
      .bist_men    (wantage_pex_tb.dut.u_core.u_bank[k].bist_men),
      .bist_wen    (wantage_pex_tb.dut.u_core.u_bank[k].bist_wen),
      .bist_ren    (wantage_pex_tb.dut.u_core.u_bank[k].bist_ren),
      .bist_addr   (wantage_pex_tb.dut.u_core.u_bank[k].bist_addr),
      .bist_din    (wantage_pex_tb.dut.u_core.u_bank[k].bist_din),
      .a_men       (wantage_pex_tb.dut.u_core.u_bank[k].u_sram.A_MEN),
      .a_wen       (wantage_pex_tb.dut.u_core.u_bank[k].u_sram.A_WEN),
      .a_ren       (wantage_pex_tb.dut.u_core.u_bank[k].u_sram.A_REN),
      .a_addr      (wantage_pex_tb.dut.u_core.u_bank[k].u_sram.A_ADDR),
      .a_din       (wantage_pex_tb.dut.u_core.u_bank[k].u_sram.A_DIN),
      .a_dout      (wantage_pex_tb.dut.u_core.u_bank[k].u_sram.A_DOUT),
      .a_bist_en   (wantage_pex_tb.dut.u_core.u_bank[k].u_sram.A_BIST_EN),
      .a_bist_men  (wantage_pex_tb.dut.u_core.u_bank[k].u_sram.A_BIST_MEN),
      .a_bist_wen  (wantage_pex_tb.dut.u_core.u_bank[k].u_sram.A_BIST_WEN),
      .a_bist_ren  (wantage_pex_tb.dut.u_core.u_bank[k].u_sram.A_BIST_REN),
      .a_bist_addr (wantage_pex_tb.dut.u_core.u_bank[k].u_sram.A_BIST_ADDR),
      .a_bist_din  (wantage_pex_tb.dut.u_core.u_bank[k].u_sram.A_BIST_DIN),
      .obs         (wantage_pex_tb.dut.u_core.u_bank[k].obs),
      .q           (wantage_pex_tb.dut.u_core.u_bank[k].q)
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_hit
    testpoint_check #(.N(64), .M(12), .KIND("u_hit"), .INDEX(k)) u_check (
      .clk         (wantage_pex_tb.clk_core),
      .test_scan   (wantage_pex_tb.dut.u_core.u_test_port.scan_mode),
      .scan_mode   (wantage_pex_tb.dut.u_core.u_hit[k].scan_mode),
      .men         (wantage_pex_tb.dut.u_core.u_hit[k].men),
      .wen         (wantage_pex_tb.dut.u_core.u_hit[k].wen),
      .addr        (wantage_pex_tb.dut.u_core.u_hit[k].addr),
      .din         (wantage_pex_tb.dut.u_core.u_hit[k].din),
      .func_hold   (wantage_pex_tb.dut.u_core.u_hit[k].func_hold),
      .bist_en     (wantage_pex_tb.dut.u_core.u_hit[k].bist_en),
      .bist_men    (wantage_pex_tb.dut.u_core.u_hit[k].bist_men),
      .bist_wen    (wantage_pex_tb.dut.u_core.u_hit[k].bist_wen),
      .bist_ren    (wantage_pex_tb.dut.u_core.u_hit[k].bist_ren),
      .bist_addr   (wantage_pex_tb.dut.u_core.u_hit[k].bist_addr),
      .bist_din    (wantage_pex_tb.dut.u_core.u_hit[k].bist_din),
      .a_men       (wantage_pex_tb.dut.u_core.u_hit[k].u_sram.A_MEN),
      .a_wen       (wantage_pex_tb.dut.u_core.u_hit[k].u_sram.A_WEN),
      .a_ren       (wantage_pex_tb.dut.u_core.u_hit[k].u_sram.A_REN),
      .a_addr      (wantage_pex_tb.dut.u_core.u_hit[k].u_sram.A_ADDR),
      .a_din       (wantage_pex_tb.dut.u_core.u_hit[k].u_sram.A_DIN),
      .a_dout      (wantage_pex_tb.dut.u_core.u_hit[k].u_sram.A_DOUT),
      .a_bist_en   (wantage_pex_tb.dut.u_core.u_hit[k].u_sram.A_BIST_EN),
      .a_bist_men  (wantage_pex_tb.dut.u_core.u_hit[k].u_sram.A_BIST_MEN),
      .a_bist_wen  (wantage_pex_tb.dut.u_core.u_hit[k].u_sram.A_BIST_WEN),
      .a_bist_ren  (wantage_pex_tb.dut.u_core.u_hit[k].u_sram.A_BIST_REN),
      .a_bist_addr (wantage_pex_tb.dut.u_core.u_hit[k].u_sram.A_BIST_ADDR),
      .a_bist_din  (wantage_pex_tb.dut.u_core.u_hit[k].u_sram.A_BIST_DIN),
      .obs         (wantage_pex_tb.dut.u_core.u_hit[k].obs),
      .q           (wantage_pex_tb.dut.u_core.u_hit[k].q)
    );
  end

  testpoint_check #(.N(32), .M(8), .KIND("u_pulse")) u_pulse_check (
    .clk         (wantage_pex_tb.clk_core),
    .test_scan   (wantage_pex_tb.dut.u_core.u_test_port.scan_mode),
    .scan_mode   (wantage_pex_tb.dut.u_core.u_pulse.scan_mode),
    .men         (wantage_pex_tb.dut.u_core.u_pulse.men),
    .wen         (wantage_pex_tb.dut.u_core.u_pulse.wen),
    .addr        (wantage_pex_tb.dut.u_core.u_pulse.addr),
    .din         (wantage_pex_tb.dut.u_core.u_pulse.din),
    .func_hold   (wantage_pex_tb.dut.u_core.u_pulse.func_hold),
    .bist_en     (wantage_pex_tb.dut.u_core.u_pulse.bist_en),
    .bist_men    (wantage_pex_tb.dut.u_core.u_pulse.bist_men),
    .bist_wen    (wantage_pex_tb.dut.u_core.u_pulse.bist_wen),
    .bist_ren    (wantage_pex_tb.dut.u_core.u_pulse.bist_ren),
    .bist_addr   (wantage_pex_tb.dut.u_core.u_pulse.bist_addr),
    .bist_din    (wantage_pex_tb.dut.u_core.u_pulse.bist_din),
    .a_men       (wantage_pex_tb.dut.u_core.u_pulse.u_sram.A_MEN),
    .a_wen       (wantage_pex_tb.dut.u_core.u_pulse.u_sram.A_WEN),
    .a_ren       (wantage_pex_tb.dut.u_core.u_pulse.u_sram.A_REN),
    .a_addr      (wantage_pex_tb.dut.u_core.u_pulse.u_sram.A_ADDR),
    .a_din       (wantage_pex_tb.dut.u_core.u_pulse.u_sram.A_DIN),
    .a_dout      (wantage_pex_tb.dut.u_core.u_pulse.u_sram.A_DOUT),
    .a_bist_en   (wantage_pex_tb.dut.u_core.u_pulse.u_sram.A_BIST_EN),
    .a_bist_men  (wantage_pex_tb.dut.u_core.u_pulse.u_sram.A_BIST_MEN),
    .a_bist_wen  (wantage_pex_tb.dut.u_core.u_pulse.u_sram.A_BIST_WEN),
    .a_bist_ren  (wantage_pex_tb.dut.u_core.u_pulse.u_sram.A_BIST_REN),
    .a_bist_addr (wantage_pex_tb.dut.u_core.u_pulse.u_sram.A_BIST_ADDR),
    .a_bist_din  (wantage_pex_tb.dut.u_core.u_pulse.u_sram.A_BIST_DIN),
    .obs         (wantage_pex_tb.dut.u_core.u_pulse.obs),
    .q           (wantage_pex_tb.dut.u_core.u_pulse.q)
  );

endmodule

bind wantage_pex_tb wantage_pex_probe u_probe ();
