// ====================================================================
// wantage_pex_tb.sv  Self-checking chip-level testbench
// ====================================================================

`timescale 1ns/1ps

module wantage_pex_tb;

  import pex_pkg::*;

  // ==================================================================
  // Limits and timing
  // ==================================================================

  localparam int  MAX_SAMPLES     = 262144;
  localparam int  MAX_EVENTS      = 4096;
  localparam int  MAX_REPORTS     = 4096;
  localparam int  MAX_BLOCKS      = 16;
  localparam int  MAX_ERRORS      = 20;

  localparam real SMP_PERIOD      = 50.0;
  localparam real RING_PERIOD     = 40.0;
  localparam real SMP_DRIVE       = 6.0;
  localparam real RING_DRIVE      = 10.0;
  localparam real WRSTN_WINDOW    = 18.0;
  localparam real QUIET_NS        = 20000.0;
  localparam real SHORT_RST_NS    = 2.0;

  // Control-bit resets reach the report port through two synchronisers
  localparam real HOLD_SETTLE_NS  = 2 * RING_PERIOD + 6 * SMP_PERIOD;

  localparam logic [15:0] CAPABILITY_VALUE = {8'h57, 4'h1, 4'(LANES)};

  // Event operations
  localparam logic [7:0] OP_RING_WRITE = 8'h01;
  localparam logic [7:0] OP_RING_CHECK = 8'h02;
  localparam logic [7:0] OP_RPT_READY  = 8'h03;
  localparam logic [7:0] OP_RST_PULSE  = 8'h04;
  localparam logic [7:0] OP_COUNTERS   = 8'h05;
  localparam logic [7:0] OP_PHASE      = 8'h06;
  localparam logic [7:0] OP_SCAN_RST   = 8'h07;
  localparam logic [7:0] OP_CLOCK_STOP = 8'h08;
  localparam logic [7:0] OP_RING_STOP  = 8'h09;
  localparam logic [7:0] OP_CORE_BURST = 8'h0A;
  localparam logic [7:0] OP_MID_RESET  = 8'h0B;
  localparam logic [7:0] OP_CORE_PAUSE = 8'h0C;
  localparam logic [7:0] OP_CORE_HOLD  = 8'h0D;
  localparam logic [7:0] OP_CORE_RUN   = 8'h0E;
  localparam logic [7:0] OP_END        = 8'hFF;

  // Resets of a MID_RESET event in data[1:0], with data[4] set to keep
  // clk_core running
  localparam int RESET_CORE = 1;
  localparam int RESET_SMP  = 2;
  localparam int RESET_CHIP = 3;

  // Counter flags
  localparam logic [7:0] FLAG_EQUAL    = 8'h00;
  localparam logic [7:0] FLAG_PRINT    = 8'h01;
  localparam logic [7:0] FLAG_NONZERO  = 8'h02;
  localparam logic [7:0] FLAG_AT_MOST  = 8'h03;
  localparam logic [7:0] FLAG_CUT      = 8'h04;

  // ==================================================================
  // Pins
  // ==================================================================

  logic        smp_clk       = 1'b0;
  logic [14:0] smp_d         = '0;
  logic [11:0] az            = '0;
  logic        trig          = 1'b0;
  logic        mode_c        = 1'b0;
  wire  [15:0] rpt_data;
  wire         rpt_valid;
  wire         rpt_last;
  logic        rpt_ready     = 1'b1;
  logic        clk_core      = 1'b0;
  logic        rst_n         = 1'b1;
  logic        ring_clk      = 1'b0;
  logic        ring_in       = 1'b0;
  logic        ring_sync_in  = 1'b0;
  wire         ring_out;
  wire         ring_sync_out;
  logic        wrstn         = 1'b1;
  logic        select_wir    = 1'b0;
  logic        shift_wr      = 1'b0;
  logic        capture_wr    = 1'b0;
  logic        update_wr     = 1'b0;
  logic        wsi           = 1'b0;
  wire         wso;

  wantage_pex dut (
    .smp_clk       (smp_clk),
    .smp_d         (smp_d),
    .az            (az),
    .trig          (trig),
    .mode_c        (mode_c),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_last      (rpt_last),
    .rpt_ready     (rpt_ready),
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_in       (ring_in),
    .ring_sync_in  (ring_sync_in),
    .ring_out      (ring_out),
    .ring_sync_out (ring_sync_out),
    .wrstn         (wrstn),
    .select_wir    (select_wir),
    .shift_wr      (shift_wr),
    .capture_wr    (capture_wr),
    .update_wr     (update_wr),
    .wsi           (wsi),
    .wso           (wso)
  );

  // ==================================================================
  // Run state
  // ==================================================================

  string test_name    = "";
  string case_name    = "";
  string cases_dir    = "tests/cases/";
  real   core_period  = 8.696;
  int    error_count  = 0;
  bit    traffic_test = 1'b0;
  bit    verbose      = 1'b0;
  bit    checks_quiet = 1'b0;

  // Case files, each word one bit wider than its format to hold the
  // all-ones marker that ends the loaded part
  logic [63:0] sample_mem  [MAX_SAMPLES];
  logic [64:0] event_mem   [MAX_EVENTS];
  logic [72:0] report_mem  [MAX_REPORTS];
  logic [63:0] counter_mem [MAX_BLOCKS * COUNTERS];
  int          sample_count  = 0;
  int          event_count   = 0;
  int          report_count  = 0;
  int          block_count   = 0;

  // Cases with two outcomes, without and with a dropped sample
  int          outcome_count = 0;
  int          case_outcome  = 0;

  string counter_name [COUNTERS] = '{
    "FIFTH_DROPS", "WINDOW_FULL", "TABLE_FULL", "UNDRAINED", "FIFO_OVERFLOW",
    "DECODED", "CORRELATED", "CLOSED", "ISSUE_CYCLES"
  };

  // ==================================================================
  // Failure handling
  // ==================================================================

  // The calling process would run on after $finish, so it is parked
  task automatic stop(input string verdict);
    $display("%s", verdict);
    $finish;
    forever
      #1000;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns  %s", $realtime, message);
    if (error_count >= MAX_ERRORS)
      stop($sformatf("BENCH FAIL  %0d errors, run stopped", error_count));
  endtask

  // Checks bound into the bench from another file close their counts on
  // this event, one nanosecond before the verdict
  event run_closing;

  task automatic finish_run();
    -> run_closing;
    #1.0;
    $display("run %s finished at %0.3f us with %0d error(s)", test_name, $realtime / 1000.0, error_count);
    if (error_count == 0)
      stop("BENCH PASS");
    else
      stop($sformatf("BENCH FAIL  %0d error(s)", error_count));
  endtask

  // ==================================================================
  // Clocks
  // ==================================================================

  int  ring_edge      = 0;
  real ring_edge_time = 0.0;

  // Either clock can be held low before its next rising edge
  bit  core_hold    = 1'b0;
  bit  core_stopped = 1'b0;
  bit  smp_hold     = 1'b0;

  // The core period comes from the sign-off plusarg
  initial begin : core_clock
    #1.9;
    forever begin
      if (core_hold) begin
        core_stopped = 1'b1;
        wait (!core_hold);
        core_stopped = 1'b0;
      end
      clk_core = 1'b1;
      /* verilator lint_off ZERODLY */
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
      /* verilator lint_on ZERODLY */
    end
  end

  initial begin : sample_clock
    #3.1;
    forever begin
      smp_clk = 1'b0;
      #(SMP_PERIOD / 2.0);
      wait (!smp_hold);
      smp_clk = 1'b1;
      #(SMP_PERIOD / 2.0);
    end
  end

  // Monitors wake on the rising edges and read the outputs as they stand
  // before the chip's registers update, which is what a board samples.
  // No other bench time step falls in between, because every simulated
  // time step evaluates the whole chip.

  // ring_clk can be held low before a chosen edge for a given time
  bit  ring_stop_armed = 1'b0;
  int  ring_stop_edge  = 0;
  real ring_stop_ns    = 0.0;
  int  ring_stops      = 0;

  initial begin : ring_clock
    #7.7;
    forever begin
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
      if (ring_edge + 1 == ring_stop_edge) begin
        $display("%0.3f ns  ring_clk held for %0.1f us", $realtime, ring_stop_ns / 1000.0);
        #(ring_stop_ns);
        ring_stop_edge = 0;
        ring_stops++;
      end
      ring_edge++;
      ring_edge_time = $realtime;
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
    end
  end

  // ==================================================================
  // Chip reset
  // ==================================================================

  int rst_count     = 0;
  int reset_request = 0;
  int pulse_count   = 0;
  bit short_request = 1'b0;
  bit short_armed   = 1'b0;
  int short_count   = 0;

  initial begin : reset_counter
    forever begin
      @(negedge rst_n);
      rst_count++;
    end
  end

  // Every rst_n pulse is timed here, the power-on one first. Both
  // resets fall after time 0 so that registers on a gated clock, which
  // see no edge of their own, are still cleared in a two-state start.
  initial begin : reset_pulses
    int periods;
    #20.0;
    rst_n = 1'b0;
    #180.3;
    rst_n = 1'b1;
    forever begin
      wait (reset_request != 0 || short_request);

      // Under SCAN rst_n reaches every register directly. The short pulse
      // starts 2 ns after a core clock edge and ends before the next one,
      // so no register on clk_core is clocked while it is low. Three edges
      // after the event it falls in the middle of a sweeper row's picks.
      if (short_request) begin
        short_request = 1'b0;
        if (!short_armed)
          fail("short rst_n pulse requested without the SCAN instruction loaded");
        repeat (3) @(posedge clk_core);
        #(SHORT_RST_NS);
        rst_n = 1'b0;
        $display("%0.3f ns  rst_n low for %0.1f ns under SCAN", $realtime, SHORT_RST_NS);
        #(SHORT_RST_NS);
        rst_n = 1'b1;
        short_count++;
        continue;
      end

      periods = reset_request;
      reset_request = 0;
      pulse_count++;
      rst_n = 1'b0;
      $display("%0.3f ns  rst_n low for %0d sample periods", $realtime, periods);
      repeat (periods) #(SMP_PERIOD);
      rst_n = 1'b1;
    end
  end

  // ==================================================================
  // Control ring host
  // ==================================================================

  logic [31:0] response_value [$];
  int          response_start [$];
  logic [31:0] burst_request  [8];
  logic [31:0] burst_response [8];
  logic [31:0] ring_queue     [$];
  bit          ring_ready     = 1'b0;
  bit          ring_lock      = 1'b0;
  bit          ring_busy      = 1'b0;
  bit          first_access   = 1'b0;
  logic [1:0]  control_value  = 2'b00;
  int          first_accesses = 0;
  int          core_resets    = 0;
  int          smp_resets     = 0;

  // Report port hold after a control-bit reset
  bit  hold_pending   = 1'b0;
  bit  hold_active    = 1'b0;
  bit  hold_failed    = 1'b0;
  real hold_arm_time  = 0.0;
  int  hold_allowance = 0;

  // Register map
  function automatic bit is_register(input logic [6:0] address);
    return address <= 7'h0C || (address >= 7'h10 && address <= 7'h31);
  endfunction

  function automatic logic [15:0] register_mask(input logic [6:0] address);
    if (address == REG_CONTROL)
      return 16'h0003;
    if (address >= REG_DET_THRESH && address <= REG_ANG_TOL)
      return 16'h03FF;
    if (address == REG_RNG_TOL || address == REG_AZ_WIN)
      return 16'h00FF;
    if (address == REG_AZ_CLOSE)
      return 16'h0FFF;
    if (address == REG_CODE_TOL)
      return 16'h000F;
    if (address == REG_MIN_HITS)
      return 16'h001F;
    if (address >= REG_CAL0 && address <= 7'h1F)
      return 16'hFFFF;
    return 16'h0000;
  endfunction

  // Response monitor, also the silence checks on the ring outputs
  initial begin : ring_monitor
    int          bits;
    int          start;
    int          resets;
    logic [31:0] value;
    bits = 0;
    start = 0;
    resets = 0;
    value = '0;
    forever begin
      @(posedge ring_clk);
      if (!rst_n || resets != rst_count || checks_quiet) begin
        if (!rst_n && !checks_quiet && (ring_out !== 1'b0 || ring_sync_out !== 1'b0))
          fail("ring_out or ring_sync_out high while rst_n is low");
        resets = rst_count;
        bits = 0;
      end else if (bits > 0) begin
        if (ring_sync_out !== 1'b0)
          fail($sformatf("ring_sync_out high at bit %0d of a response frame", bits));
        value = {value[30:0], ring_out};
        bits++;
        if (bits == 32) begin
          response_value.push_back(value);
          response_start.push_back(start);
          bits = 0;
        end
      end else if (ring_sync_out === 1'b1) begin
        start = ring_edge;
        value = {31'd0, ring_out};
        bits = 1;
      end else if (ring_out !== 1'b0) begin
        fail("ring_out high outside a response frame");
      end
    end
  end

  // A request has been sent whole: track CONTROL for the port checks
  task automatic request_sent(input logic [31:0] request);
    logic [1:0] value;
    if (!request[31] || request[30:24] != REG_CONTROL)
      return;
    value = request[1:0];
    if (value[0] && !control_value[0])
      core_resets++;
    if (value[1] && !control_value[1])
      smp_resets++;
    if (value != 2'b00 && control_value == 2'b00) begin
      hold_pending = 1'b1;
      hold_failed = 1'b0;
      hold_arm_time = $realtime + (RING_PERIOD - RING_DRIVE) + HOLD_SETTLE_NS;
    end
    if (value == 2'b00) begin
      hold_pending = 1'b0;
      hold_active = 1'b0;
    end
    control_value = value;
  endtask

  task automatic check_response(input logic [31:0] request, input logic [31:0] response);
    logic        write;
    logic [6:0]  address;
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] mask;
    write = request[31];
    address = request[30:24];
    data = request[15:0];
    value = response[15:0];
    mask = register_mask(address);
    if (response[31:17] !== {write, address, 7'd0})
      fail($sformatf("ring response header %08h to request %08h", response, request));
    if (response[16] !== is_register(address))
      fail($sformatf("ring response %08h to request %08h: register bit should be %0d",
                     response, request, is_register(address)));
    if (!is_register(address)) begin
      if (value !== 16'h0000)
        fail($sformatf("ring response %08h: unmapped address must return zero", response));
    end else if (address == REG_CAPABILITY) begin
      if (value !== CAPABILITY_VALUE)
        fail($sformatf("CAPABILITY reads %04h, expected %04h", value, CAPABILITY_VALUE));
    end else if (address == REG_SNAPSHOT || address == REG_STATUS_REQ) begin
      if (value[15:1] !== 15'd0)
        fail($sformatf("register %02h reads %04h, only bit 0 may be set", address, value));
    end else if (mask != 16'h0000) begin
      if (write && value !== (data & mask))
        fail($sformatf("write of %04h to register %02h answered %04h, expected %04h",
                       data, address, value, data & mask));
      if (!write && (value & ~mask) !== 16'h0000)
        fail($sformatf("register %02h reads %04h, bits outside %04h must be zero", address, value, mask));
    end
  endtask

  // Sends burst_request[0..count-1] back to back, the first cut after
  // partial_bits bits when that is not zero, and checks that every
  // whole frame is answered from the second edge after its last bit.
  task automatic ring_burst(input int count, input int partial_bits, output bit aborted);
    int last_edge [8];
    int resets;
    int bits;
    resets = rst_count;
    aborted = 1'b0;
    for (int f = 0; f < 8; f++)
      last_edge[f] = 0;
    if (response_value.size() != 0) begin
      fail($sformatf("%0d ring response(s) without a request, first %08h",
                     response_value.size(), response_value[0]));
      response_value.delete();
      response_start.delete();
    end

    // Requests, launched 10 ns after the edge before the sampling one
    for (int f = 0; f < count; f++) begin
      bits = (f == 0 && partial_bits > 0) ? partial_bits : 32;
      for (int b = 0; b < bits; b++) begin
        @(posedge ring_clk);
        #(RING_DRIVE);
        if (rst_count != resets || !rst_n) begin
          aborted = 1'b1;
          break;
        end
        ring_in = burst_request[f][31 - b];
        ring_sync_in = (b == 0);
        last_edge[f] = ring_edge + 1;
        if (b == 31)
          request_sent(burst_request[f]);

        // The request is written one edge after its last bit, and the
        // clock stops before the edge after that
        if (b == 31 && ring_stop_armed) begin
          ring_stop_edge = ring_edge + 3;
          ring_stop_armed = 1'b0;
        end
      end
      if (aborted)
        break;
    end
    if (!aborted) begin
      @(posedge ring_clk);
      #(RING_DRIVE);
    end
    ring_in = 1'b0;
    ring_sync_in = 1'b0;

    // Responses
    if (!aborted)
      while (ring_edge < last_edge[count - 1] + 35 && rst_count == resets)
        @(posedge ring_clk);
    if (rst_count != resets)
      aborted = 1'b1;
    if (aborted) begin
      response_value.delete();
      response_start.delete();
      return;
    end
    for (int f = 0; f < count; f++) begin
      burst_response[f] = '0;
      if (f == 0 && partial_bits > 0)
        continue;
      if (response_value.size() == 0) begin
        fail($sformatf("no ring response to request %08h", burst_request[f]));
        continue;
      end
      if (response_start[0] != last_edge[f] + 3)
        fail($sformatf("ring response to %08h starts %0d edges after its last bit, expected 3",
                       burst_request[f], response_start[0] - last_edge[f]));
      burst_response[f] = response_value.pop_front();
      void'(response_start.pop_front());
      check_response(burst_request[f], burst_response[f]);
    end
    if (response_value.size() != 0) begin
      fail($sformatf("ring response %08h without a request", response_value[0]));
      response_value.delete();
      response_start.delete();
    end
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [15:0] data,
                            output logic [15:0] value, output bit aborted);
    burst_request[0] = {1'b1, address, 8'h00, data};
    ring_burst(1, 0, aborted);
    value = burst_response[0][15:0];
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] value, output bit aborted);
    burst_request[0] = {1'b0, address, 8'h00, 16'h0000};
    ring_burst(1, 0, aborted);
    value = burst_response[0][15:0];
  endtask

  task automatic ring_acquire();
    while (ring_lock || !ring_ready)
      @(posedge ring_clk);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // Directed accesses, which must not meet a reset
  task automatic ring_check_read(input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] value;
    bit          aborted;
    ring_acquire();
    ring_read(address, value, aborted);
    ring_release();
    if (aborted)
      fail($sformatf("directed read of register %02h cut by rst_n", address));
    else if (value !== expected)
      fail($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
  endtask

  task automatic ring_check_write(input logic [6:0] address, input logic [15:0] data,
                                  input logic [15:0] expected);
    logic [15:0] value;
    bit          aborted;
    ring_acquire();
    ring_write(address, data, value, aborted);
    ring_release();
    if (aborted)
      fail($sformatf("directed write of register %02h cut by rst_n", address));
    else if (value !== expected)
      fail($sformatf("write of %04h to register %02h answered %04h, expected %04h",
                     data, address, value, expected));
  endtask

  // Counter copy: request, wait for it, read all nine
  logic [31:0] counter_value [COUNTERS];

  task automatic read_counters(output bit aborted);
    logic [15:0] value;
    logic [15:0] low;
    int          polls;
    ring_write(REG_STATUS_REQ, 16'h0001, value, aborted);
    if (aborted)
      return;
    polls = 0;
    do begin
      ring_read(REG_STATUS_REQ, value, aborted);
      if (aborted)
        return;
      polls++;
    end while (value[0] && polls < 64);
    if (value[0])
      fail("STATUS_REQ still pending after 64 reads");
    for (int k = 0; k < COUNTERS; k++) begin
      ring_read(REG_COUNTER0 + 7'(2 * k), low, aborted);
      if (aborted)
        return;
      ring_read(REG_COUNTER0 + 7'(2 * k + 1), value, aborted);
      if (aborted)
        return;
      counter_value[k] = {value, low};
    end
  endtask

  // Counters of the block read before, for the cut drain check
  logic [31:0] counter_before [COUNTERS] = '{default: '0};
  int          cut_blocks  = 0;
  int          swap_issues = 0;

  // ISSUE_CYCLES since the block before is 2N - 1 for each complete drain of N
  // replies, and 2N - 1 for the cut one when its last issue fell in the cycle
  // before the swap, else 2N. The replies handed over are issued or undrained.
  function automatic bit check_cut_drain(input int block, input logic [31:0] expected);
    int handed;
    int complete;
    int correlated;
    int undrained;
    int cycles;
    int slack;
    handed = int'(expected[15:0]);
    complete = int'(expected[31:16]);
    correlated = int'(counter_value[CNT_CORRELATED] - counter_before[CNT_CORRELATED]);
    undrained = int'(counter_value[CNT_UNDRAINED] - counter_before[CNT_UNDRAINED]);
    cycles = int'(counter_value[CNT_ISSUE_CYCLES] - counter_before[CNT_ISSUE_CYCLES]);
    slack = cycles - 2 * correlated + complete + 1;
    cut_blocks++;
    if (slack == 0)
      swap_issues++;
    $display("%0.3f ns  block %0d cut drain: %0d issued, %0d undrained, %0d issue cycles, last issue %0s",
             $realtime, block, correlated, undrained, cycles,
             (slack == 0) ? "in the cycle before the swap" : "earlier");
    return correlated + undrained == handed && undrained > 0 && (slack == 0 || slack == 1);
  endfunction

  task automatic compare_counters(input int block);
    logic [7:0]  flags;
    logic [31:0] expected;
    bit          good;
    for (int k = 0; k < COUNTERS; k++) begin
      flags = counter_mem[block * COUNTERS + k][39:32];
      expected = counter_mem[block * COUNTERS + k][31:0];
      case (flags)
        FLAG_EQUAL:   good = counter_value[k] == expected;
        FLAG_PRINT:   good = 1'b1;
        FLAG_NONZERO: good = counter_value[k] != 0;
        FLAG_AT_MOST: good = counter_value[k] <= expected;
        FLAG_CUT:     good = k == CNT_ISSUE_CYCLES && check_cut_drain(block, expected);
        default: begin
          good = 1'b0;
          fail($sformatf("counter block %0d line %0d has unknown flags %02h", block, k, flags));
        end
      endcase
      $display("%0.3f ns  block %0d %-13s %0d (flags %0h, file %0d)",
               $realtime, block, counter_name[k], counter_value[k], flags, expected);
      if (!good)
        fail($sformatf("counter %s is %0d, block %0d expects %0d with flags %02h",
                       counter_name[k], counter_value[k], block, expected, flags));
    end
    counter_before = counter_value;
  endtask

  // One queued operation
  task automatic serve_ring_op(input logic [31:0] entry, output bit aborted);
    logic [7:0]  op;
    logic [6:0]  address;
    logic [15:0] data;
    logic [15:0] value;
    op = entry[31:24];
    address = entry[22:16];
    data = entry[15:0];
    aborted = 1'b0;
    case (op)
      OP_RING_WRITE: begin
        // The resets run reads CONTROL back in the first frame after a release
        if (test_name == "resets" && address == REG_CONTROL && data[1:0] == 2'b00 &&
            control_value != 2'b00) begin
          burst_request[0] = {1'b1, address, 8'h00, data};
          burst_request[1] = {1'b0, REG_CONTROL, 8'h00, 16'h0000};
          ring_burst(2, 0, aborted);
          if (!aborted && burst_response[1][15:0] !== 16'h0000)
            fail($sformatf("CONTROL reads %04h right after its release", burst_response[1][15:0]));
          if (!aborted)
            first_accesses++;
        end else begin
          ring_write(address, data, value, aborted);
        end
      end
      OP_RING_STOP: begin
        ring_stop_ns = SMP_PERIOD * real'(data);
        ring_stop_armed = 1'b1;
        ring_write(REG_CONTROL, 16'h0000, value, aborted);
      end
      OP_RING_CHECK: begin
        ring_read(address, value, aborted);
        if (!aborted && value !== data)
          fail($sformatf("RING_CHECK register %02h reads %04h, expected %04h", address, value, data));
      end
      OP_COUNTERS: begin
        read_counters(aborted);
        if (!aborted && outcome_count > 1 && case_outcome == 0)
          choose_outcome(int'(entry[23:16]));
        if (!aborted)
          compare_counters(int'(entry[23:16]));
      end
      default:
        fail($sformatf("ring queue holds unknown operation %02h", op));
    endcase
  endtask

  // The port takes a frame whose first bit is sampled at the third edge
  // after rst_n rises; the resets run sends one exactly then.
  initial begin : ring_gate
    int          resets;
    logic [15:0] value;
    bit          aborted;
    forever begin
      wait (!rst_n);
      ring_ready = 1'b0;
      control_value = 2'b00;
      hold_pending = 1'b0;
      hold_active = 1'b0;
      wait (rst_n);
      resets = rst_count;
      @(posedge ring_clk);
      if (!rst_n || resets != rst_count)
        continue;
      if (first_access && pulse_count > 0) begin
        if (ring_lock) begin
          fail("bench ring host still busy at the first edge after rst_n");
        end else begin
          ring_lock = 1'b1;
          ring_read(REG_CAPABILITY, value, aborted);
          ring_lock = 1'b0;
          if (!aborted)
            first_accesses++;
        end
      end
      ring_ready = 1'b1;
    end
  end

  initial begin : ring_host
    logic [31:0] entry;
    bit          aborted;
    forever begin
      @(posedge ring_clk);
      if (ring_queue.size() == 0 || !ring_ready || ring_lock)
        continue;
      ring_lock = 1'b1;
      ring_busy = 1'b1;
      entry = ring_queue[0];
      serve_ring_op(entry, aborted);
      if (aborted)
        $display("%0.3f ns  ring operation %08h cut by rst_n, repeated after the reset", $realtime, entry);
      else
        void'(ring_queue.pop_front());
      ring_lock = 1'b0;
      ring_busy = 1'b0;
    end
  end

  // ==================================================================
  // Report receiver
  // ==================================================================

  int          current_phase   = 0;
  bit          ready_request   = 1'b1;
  int          word_count      = 0;
  logic [63:0] assembled       = '0;
  bit          held            = 1'b0;
  logic [15:0] held_data       = '0;
  logic        held_last       = 1'b0;
  real         last_word_time  = 0.0;
  logic [63:0] got_report [$];
  int          got_phase  [$];

  initial begin : report_monitor
    int resets;
    resets = 0;
    forever begin
      @(posedge smp_clk);

      // rst_n clears the output register and any report in progress
      if (!rst_n || resets != rst_count) begin
        if (!rst_n && rpt_valid !== 1'b0 && !checks_quiet)
          fail("rpt_valid high while rst_n is low");
        if (word_count != 0)
          $display("%0.3f ns  report cut by rst_n after %0d word(s)", $realtime, word_count);
        resets = rst_count;
        word_count = 0;
        held = 1'b0;
        continue;
      end
      if (checks_quiet) begin
        word_count = 0;
        held = 1'b0;
        continue;
      end

      // Hold after a control-bit reset: only the report in progress may finish
      if (hold_pending && $realtime >= hold_arm_time) begin
        hold_pending = 1'b0;
        hold_active = 1'b1;
        if (word_count > 0)
          hold_allowance = 4 - word_count;
        else
          hold_allowance = (rpt_valid === 1'b1) ? 4 : 0;
      end
      if (hold_active && rpt_valid !== 1'b0) begin
        if (hold_allowance == 0) begin
          if (!hold_failed)
            fail("report word offered while a control-bit reset holds the report FIFO");
          hold_failed = 1'b1;
        end else if (rpt_ready) begin
          hold_allowance--;
        end
      end

      // Valid and data stay until the transfer
      if (held) begin
        if (rpt_valid !== 1'b1)
          fail("rpt_valid fell before the word transferred");
        else if (rpt_data !== held_data || rpt_last !== held_last)
          fail($sformatf("rpt_data %04h last %0d changed from %04h last %0d while not ready",
                         rpt_data, rpt_last, held_data, held_last));
      end

      if (rpt_valid === 1'b1 && rpt_ready) begin
        if (rpt_last !== (word_count == 3))
          fail($sformatf("rpt_last %0d on word %0d of a report", rpt_last, word_count + 1));
        assembled = {assembled[47:0], rpt_data};
        word_count++;
        last_word_time = $realtime;
        if (word_count == 4) begin
          if (verbose)
            $display("%0.3f ns  report at sample %0d, phase %0d: %s", $realtime, sample_index,
                     current_phase, describe(assembled));
          got_report.push_back(assembled);
          got_phase.push_back(current_phase);
          word_count = 0;
        end
        held = 1'b0;
      end else if (rpt_valid === 1'b1) begin
        held = 1'b1;
        held_data = rpt_data;
        held_last = rpt_last;
      end else begin
        if (rpt_valid !== 1'b0)
          fail("rpt_valid unknown");
        held = 1'b0;
      end
    end
  end

  function automatic string describe(input logic [63:0] report);
    report_t r;
    r = report_t'(report);
    return $sformatf("%016h (range %0d az %0d code %04o conf %03h alt %03h garbled %0d)",
                     report, r.range, r.az, r.code, r.conf, r.alt, r.garbled);
  endfunction

  // Per phase, each mandatory report exactly once, optional ones at most once
  task automatic compare_reports();
    int          mandatory [string];
    int          optional  [string];
    logic [63:0] value     [string];
    string       key;
    int    missing;
    int    extra;
    int    optional_count;
    if (outcome_count > 1 && case_outcome == 0) begin
      fail("no counter block was read to pick the outcome, outcome 1 checked");
      select_outcome(1);
    end
    optional_count = 0;
    for (int i = 0; i < report_count; i++) begin
      key = $sformatf("%0d %016h", report_mem[i][71:68], report_mem[i][63:0]);
      value[key] = report_mem[i][63:0];
      if (report_mem[i][64]) begin
        optional[key] = optional.exists(key) ? optional[key] + 1 : 1;
        optional_count++;
      end else begin
        mandatory[key] = mandatory.exists(key) ? mandatory[key] + 1 : 1;
      end
    end
    extra = 0;
    for (int i = 0; i < got_report.size(); i++) begin
      key = $sformatf("%0d %016h", got_phase[i], got_report[i]);
      if (mandatory.exists(key) && mandatory[key] > 0) begin
        mandatory[key]--;
      end else if (optional.exists(key) && optional[key] > 0) begin
        optional[key]--;
      end else begin
        extra++;
        $display("unexpected report in phase %0d: %s", got_phase[i], describe(got_report[i]));
      end
    end
    missing = 0;
    foreach (mandatory[k]) begin
      if (mandatory[k] > 0) begin
        missing += mandatory[k];
        $display("missing report (%0d) in phase %s: %s", mandatory[k], k.substr(0, k.len() - 18),
                 describe(value[k]));
      end
    end
    $display("reports: %0d received, %0d expected of which %0d optional, %0d missing, %0d unexpected",
             got_report.size(), report_count, optional_count, missing, extra);
    if (missing != 0)
      fail($sformatf("%0d expected report(s) missing", missing));
    if (extra != 0)
      fail($sformatf("%0d unexpected or repeated report(s)", extra));
    compare_order();
  endtask

  // Port order in every phase that the case files do not mark free. An
  // optional report may be left out, but never moves.
  task automatic compare_order();
    bit free [16];
    int next [16];
    int phase;
    int e;
    bit placed;
    bit broken [16];
    int checked;
    int free_count;
    for (int p = 0; p < 16; p++) begin
      free[p] = 1'b0;
      next[p] = 0;
      broken[p] = 1'b0;
    end
    for (int i = 0; i < report_count; i++)
      if (report_mem[i][65])
        free[report_mem[i][71:68]] = 1'b1;

    checked = 0;
    for (int g = 0; g < got_report.size(); g++) begin
      phase = got_phase[g];
      if (phase > 15 || free[phase] || broken[phase])
        continue;

      // Next expected report of this phase, skipping optional ones
      if (next[phase] == 0)
        while (next[phase] < report_count && report_mem[next[phase]][71:68] != 4'(phase))
          next[phase]++;
      placed = 1'b0;
      e = next[phase];
      while (e < report_count && report_mem[e][71:68] == 4'(phase)) begin
        if (report_mem[e][63:0] == got_report[g]) begin
          placed = 1'b1;
          break;
        end
        if (!report_mem[e][64])
          break;
        e++;
      end
      if (placed) begin
        next[phase] = e + 1;
        checked++;
      end else begin
        broken[phase] = 1'b1;
        if (e < report_count && report_mem[e][71:68] == 4'(phase))
          fail($sformatf("report %0d of phase %0d out of order: %s, expected %s", g, phase,
                         describe(got_report[g]), describe(report_mem[e][63:0])));
        else
          fail($sformatf("report %0d of phase %0d out of order: %s after the last expected one",
                         g, phase, describe(got_report[g])));
      end
    end
    free_count = 0;
    for (int p = 0; p < 16; p++)
      free_count += int'(free[p]);
    $display("report order: %0d report(s) in order, order free in %0d phase(s)", checked, free_count);
  endtask

  // ==================================================================
  // Sample bus and events
  // ==================================================================

  int event_next   = 0;
  int sample_index = 0;
  bit end_seen     = 1'b0;
  bit traffic_go   = 1'b0;
  bit samples_done = 1'b0;

  task automatic dispatch_event(input logic [63:0] entry);
    logic [7:0]  op;
    logic [7:0]  arg;
    logic [15:0] data;
    op = entry[31:24];
    arg = entry[23:16];
    data = entry[15:0];
    case (op)
      OP_RING_WRITE, OP_RING_CHECK, OP_RING_STOP:
        ring_queue.push_back(entry[31:0]);
      OP_COUNTERS: begin
        if (int'(arg) >= block_count)
          fail($sformatf("COUNTERS event names block %0d of %0d", arg, block_count));
        else
          ring_queue.push_back(entry[31:0]);
      end
      OP_RPT_READY:
        ready_request = data[0];
      OP_RST_PULSE:
        reset_request = (data == 16'd0) ? 1 : int'(data);
      OP_PHASE:
        current_phase = int'(arg);
      OP_SCAN_RST:
        short_request = 1'b1;
      OP_CLOCK_STOP: begin
        smp_hold = 1'b1;
        fork
          clock_stop(int'(arg), int'(data));
        join_none
      end
      OP_CORE_BURST: begin
        smp_hold = 1'b1;
        fork
          core_burst(int'(arg), int'(data[15:8]), int'(data[7:0]));
        join_none
      end
      OP_MID_RESET: begin
        smp_hold = 1'b1;
        fork
          mid_reset(int'(arg), int'(data[1:0]), data[4]);
        join_none
      end
      OP_CORE_PAUSE: begin
        fork
          core_pause(real'(data));
        join_none
      end
      OP_CORE_HOLD: begin
        fork
          hold_core(real'(data) / 1000.0);
        join_none
      end
      OP_CORE_RUN: begin
        fork
          run_core(real'(data) / 1000.0);
        join_none
      end
      OP_END:
        end_seen = 1'b1;
      default:
        fail($sformatf("event %0d has unknown operation %02h", event_next, op));
    endcase
  endtask

  task automatic run_events(input int index);
    while (event_next < event_count && !end_seen && event_mem[event_next][63:32] <= 32'(index)) begin
      dispatch_event(event_mem[event_next][63:0]);
      event_next++;
    end
  endtask

  // Each word is launched half a period before the edge that captures it
  task automatic drive_samples();
    logic [63:0] word;
    word = '0;
    for (int index = 0; traffic_go; index++) begin
      @(negedge smp_clk);
      #(SMP_DRIVE);
      run_events(index);
      if (index < sample_count)
        word = sample_mem[index];
      sample_index = index;
      smp_d = {word[29:25], word[9:0]};
      az = word[41:30];
      trig = word[42];
      mode_c = word[43];
      @(posedge smp_clk);
      #(SMP_DRIVE);
      smp_d = {word[24:20], word[19:10]};
      rpt_ready = ready_request;
      if (index >= sample_count - 1 && (end_seen || event_next >= event_count))
        samples_done = 1'b1;
    end
  endtask

  bit driver_busy = 1'b0;

  initial begin : sample_driver
    forever begin
      wait (traffic_go);
      driver_busy = 1'b1;
      drive_samples();
      driver_busy = 1'b0;
    end
  end

  // ==================================================================
  // Case files
  // ==================================================================

  function automatic bit file_exists(input string name);
    int descriptor;
    descriptor = $fopen(name, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case();
    string directory;
    directory = {cases_dir, case_name, "/"};
    foreach (sample_mem[i])
      sample_mem[i] = '1;
    foreach (event_mem[i])
      event_mem[i] = '1;
    foreach (report_mem[i])
      report_mem[i] = '1;
    foreach (counter_mem[i])
      counter_mem[i] = '1;
    if (!file_exists({directory, "samples.hex"}) || !file_exists({directory, "events.hex"}) ||
        !file_exists({directory, "reports.hex"}) || !file_exists({directory, "counters.hex"})) begin
      $display("ERROR  case files missing under %s", directory);
      stop($sformatf("BENCH FAIL  case %s cannot be read", case_name));
    end
    $readmemh({directory, "samples.hex"}, sample_mem);
    $readmemh({directory, "events.hex"}, event_mem);
    $readmemh({directory, "reports.hex"}, report_mem);
    $readmemh({directory, "counters.hex"}, counter_mem);
    while (sample_count < MAX_SAMPLES && !sample_mem[sample_count][63])
      sample_count++;
    while (event_count < MAX_EVENTS && !event_mem[event_count][64])
      event_count++;
    while (report_count < MAX_REPORTS && !report_mem[report_count][72])
      report_count++;
    while (block_count < MAX_BLOCKS && !counter_mem[block_count * COUNTERS][63])
      block_count++;
    for (int i = 0; i < sample_count; i++)
      if (sample_mem[i][62:44] != 0)
        fail($sformatf("samples.hex line %0d is wider than 44 bits", i));
    for (int i = 1; i < event_count; i++)
      if (event_mem[i][63:32] < event_mem[i - 1][63:32])
        fail($sformatf("events.hex entry %0d is out of sample order", i));
    if (sample_count == 0)
      fail("samples.hex holds no sample");
    $display("case %s: %0d samples, %0d events, %0d reports, %0d counter blocks",
             case_name, sample_count, event_count, report_count, block_count);

    // Outcome fields: flags[3:2] of a report, flags[5:4] of a counter line
    outcome_count = 0;
    for (int i = 0; i < report_count; i++)
      if (int'(report_mem[i][67:66]) > outcome_count)
        outcome_count = int'(report_mem[i][67:66]);
    for (int b = 0; b < block_count; b++)
      if (int'(counter_mem[b * COUNTERS][37:36]) > outcome_count)
        outcome_count = int'(counter_mem[b * COUNTERS][37:36]);
    if (outcome_count == 1)
      fail("the case files give outcome 1 without outcome 2");
    else if (outcome_count > 1)
      $display("case %s: outcome 1 without a dropped sample, outcome 2 with an overflow event", case_name);
  endtask

  // ------------------------------------------------------------------
  // Outcomes
  // ------------------------------------------------------------------

  // File index of a block of one outcome, or -1. Blocks of outcome 0 hold
  // in every outcome.
  function automatic int outcome_block(input int outcome, input int block);
    int found;
    found = 0;
    for (int b = 0; b < block_count; b++)
      if (counter_mem[b * COUNTERS][37:36] == 2'd0 || int'(counter_mem[b * COUNTERS][37:36]) == outcome) begin
        if (found == block)
          return b;
        found++;
      end
    return -1;
  endfunction

  // The case files are cut down to the chosen outcome, so that the
  // comparisons run as for a case with one
  task automatic select_outcome(input int outcome);
    int kept;
    kept = 0;
    for (int i = 0; i < report_count; i++)
      if (report_mem[i][67:66] == 2'd0 || int'(report_mem[i][67:66]) == outcome) begin
        report_mem[kept] = report_mem[i];
        kept++;
      end
    for (int i = kept; i < report_count; i++)
      report_mem[i] = '1;
    report_count = kept;
    kept = 0;
    for (int b = 0; b < block_count; b++)
      if (counter_mem[b * COUNTERS][37:36] == 2'd0 || int'(counter_mem[b * COUNTERS][37:36]) == outcome) begin
        for (int k = 0; k < COUNTERS; k++) begin
          counter_mem[kept * COUNTERS + k] = counter_mem[b * COUNTERS + k];
          counter_mem[kept * COUNTERS + k][37:36] = 2'd0;
        end
        kept++;
      end
    for (int i = kept * COUNTERS; i < block_count * COUNTERS; i++)
      counter_mem[i] = '1;
    block_count = kept;
    case_outcome = outcome;
  endtask

  // Whether clk_core holds drop a sample depends on their phase against
  // smp_clk, so FIFO_OVERFLOW in the first block read picks the outcome.
  // A value that neither outcome gives fails, and outcome 1 is checked.
  task automatic choose_outcome(input int block);
    logic [31:0] expected [2];
    int          index;
    int          chosen;
    for (int o = 0; o < 2; o++) begin
      index = outcome_block(o + 1, block);
      if (index < 0) begin
        fail($sformatf("counter block %0d missing in outcome %0d", block, o + 1));
        select_outcome(1);
        return;
      end
      expected[o] = counter_mem[index * COUNTERS + CNT_FIFO_OVERFLOW][31:0];
    end
    if (counter_value[CNT_FIFO_OVERFLOW] == expected[0])
      chosen = 1;
    else if (counter_value[CNT_FIFO_OVERFLOW] == expected[1])
      chosen = 2;
    else
      chosen = 0;
    if (chosen == 0)
      fail($sformatf("FIFO_OVERFLOW is %0d, which neither outcome gives (%0d without a drop, %0d with one)",
                     counter_value[CNT_FIFO_OVERFLOW], expected[0], expected[1]));
    else if (chosen == 1)
      $display("%0.3f ns  outcome 1, no sample dropped, by FIFO_OVERFLOW %0d", $realtime,
               counter_value[CNT_FIFO_OVERFLOW]);
    else
      $display("%0.3f ns  outcome 2, overflow event, by FIFO_OVERFLOW %0d", $realtime,
               counter_value[CNT_FIFO_OVERFLOW]);
    select_outcome((chosen == 0) ? 1 : chosen);
  endtask

  // ==================================================================
  // Test port host
  // ==================================================================

  int wrstn_releases = 0;

  // One WRCK edge: controls are set 10 ns after the edge before, and wso
  // is read at the edge, before it acts
  task automatic tp_step(input logic select, input logic capture, input logic shift,
                         input logic update, input logic data_in, output logic data_out);
    if ($realtime != ring_edge_time)
      @(posedge ring_clk);
    #(RING_DRIVE);
    select_wir = select;
    capture_wr = capture;
    shift_wr = shift;
    update_wr = update;
    wsi = data_in;
    @(posedge ring_clk);
    data_out = wso;
  endtask

  task automatic tp_scan(input logic select, input bit capture, input int length,
                         input logic [63:0] data_in, input bit update, output logic [63:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    if (capture)
      tp_step(select, 1'b1, 1'b0, 1'b0, 1'b0, unused);
    for (int j = 0; j < length; j++) begin
      tp_step(select, 1'b0, 1'b1, 1'b0, data_in[j], bit_out);
      data_out[j] = bit_out;
    end
    if (update)
      tp_step(select, 1'b0, 1'b0, 1'b1, 1'b0, unused);
    tp_step(select, 1'b0, 1'b0, 1'b0, 1'b0, unused);
  endtask

  // Instruction load; every capture must show 001
  task automatic wir_load(input logic [2:0] code);
    logic [63:0] data_out;
    tp_scan(1'b1, 1'b1, 3, 64'(code), 1'b1, data_out);
    if (data_out[2:0] !== 3'b001)
      fail($sformatf("WIR captured %03b, expected 001", data_out[2:0]));
  endtask

  // Bypass is one bit that captures 0
  task automatic check_bypass(input string where);
    logic [63:0] data_out;
    logic [7:0]  pattern;
    pattern = 8'b1011_0010;
    tp_scan(1'b0, 1'b1, 8, 64'(pattern), 1'b0, data_out);
    if (data_out[7:0] !== {pattern[6:0], 1'b0})
      fail($sformatf("%s: bypass path gave %08b for %08b, expected %08b",
                     where, data_out[7:0], pattern, {pattern[6:0], 1'b0}));
  endtask

  // BIST status: 12 bits, then the first bits shifted in
  task automatic read_status(output logic [11:0] status);
    logic [63:0] data_out;
    tp_scan(1'b0, 1'b1, 16, 64'h000B, 1'b0, data_out);
    if (data_out[15:12] !== 4'hB)
      fail($sformatf("BIST status register is not 12 bits long (%016b shifted out)", data_out[15:0]));
    status = data_out[11:0];
  endtask

  task automatic wait_bist(input logic [11:0] expected, input string what);
    logic [11:0] status;
    real         started;
    started = $realtime;
    status = '0;

    // The start crosses into the core first, so the previous run's done
    // may still show right after the update; none may show after 5 us.
    for (int poll = 0; poll < 40; poll++) begin
      #5000;
      read_status(status);
      if (status[0] && poll == 0)
        fail($sformatf("%s shows done %0.1f us after its start", what, ($realtime - started) / 1000.0));
      if (status[0])
        break;
    end
    if (!status[0])
      fail($sformatf("%s not done 200 us after its start", what));
    else
      $display("%0.3f ns  %s done within %0.1f us, status %03h", $realtime, what,
               ($realtime - started) / 1000.0, status);
    if (status !== expected)
      fail($sformatf("%s status %012b, expected %012b", what, status, expected));
  endtask

  // wrstn low for three edges, released with a WIR capture armed for the
  // first edge after it
  task automatic wrstn_pulse();
    logic [63:0] data_out;
    logic        unused;
    logic        bit_out;
    @(posedge ring_clk);
    #(RING_DRIVE);
    wrstn = 1'b0;
    select_wir = 1'b0;
    capture_wr = 1'b0;
    shift_wr = 1'b0;
    update_wr = 1'b0;
    repeat (3) @(posedge ring_clk);
    wrstn_release();
    data_out = '0;
    for (int j = 0; j < 3; j++) begin
      tp_step(1'b1, 1'b0, 1'b1, 1'b0, 1'b0, bit_out);
      data_out[j] = bit_out;
    end
    tp_step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, unused);
    tp_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, unused);
    if (data_out[2:0] !== 3'b001)
      fail($sformatf("WIR captured %03b in the first cycle after wrstn, expected 001", data_out[2:0]));
  endtask

  // wrstn rises with the controls of a WIR capture, as a test input after
  // a rising ring_clk edge, so that recovery at the next edge is met
  task automatic wrstn_release();
    if ($realtime != ring_edge_time)
      @(posedge ring_clk);
    #(RING_DRIVE);
    select_wir = 1'b1;
    capture_wr = 1'b1;
    wrstn = 1'b1;
    wrstn_releases++;
  endtask

  // wrstn may rise only 0 to 18 ns after a rising ring_clk edge, the
  // window of the other test inputs. A release while ring_clk is held low
  // falls outside it as well.
  initial begin : wrstn_window
    forever begin
      @(posedge wrstn);
      if ($realtime > 0.0 && $realtime - ring_edge_time > WRSTN_WINDOW)
        fail($sformatf("wrstn released %0.3f ns after the rising ring_clk edge, outside 0 to %0.1f ns",
                       $realtime - ring_edge_time, WRSTN_WINDOW));
    end
  end

  initial begin : test_port_power_on
    #20.0;
    wrstn = 1'b0;
  end

  initial begin : wso_monitor
    forever begin
      @(posedge ring_clk);
      if (!wrstn && wso !== 1'b0 && $realtime > 100.0)
        fail("wso high while wrstn is low");
    end
  end

  // First access after wrstn rises from its power-on low
  task automatic wrstn_first_release();
    logic [63:0] data_out;
    logic        unused;
    logic        bit_out;
    wrstn_release();
    data_out = '0;
    for (int j = 0; j < 3; j++) begin
      tp_step(1'b1, 1'b0, 1'b1, 1'b0, 1'b0, bit_out);
      data_out[j] = bit_out;
    end
    tp_step(1'b1, 1'b0, 1'b0, 1'b1, 1'b0, unused);
    tp_step(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, unused);
    if (data_out[2:0] !== 3'b001)
      fail($sformatf("WIR captured %03b in the first cycle after wrstn, expected 001", data_out[2:0]));
  endtask

  // ==================================================================
  // Runs
  // ==================================================================

  task automatic wait_quiet();
    forever begin
      #1000;
      if (ring_queue.size() == 0 && !ring_busy && !ring_lock && $realtime - last_word_time >= QUIET_NS)
        break;
    end
  endtask

  task automatic run_traffic();
    traffic_go = 1'b1;
    wait (samples_done);
    $display("%0.3f ns  last sample driven", $realtime);
    if (!end_seen)
      $display("note: events.hex has no END event");
    if (last_word_time < $realtime)
      last_word_time = $realtime;
    wait_quiet();
    compare_reports();

    // A run with cut drains must have issued a reply in the cycle before a swap
    if (cut_blocks > 0) begin
      $display("swap cover: %0d of %0d cut drain(s) issued their last reply in the cycle before the swap",
               swap_issues, cut_blocks);
      if (swap_issues == 0)
        fail("no reply was issued in the cycle before a hit table swap");
    end
  endtask

  // Sample 0 is captured at the fourth rising edge after the power-on reset
  task automatic start_after_reset();
    wait (!rst_n);
    wait (rst_n);
    repeat (3) @(posedge smp_clk);
  endtask

  // Throughput from the status counters and the lane count
  task automatic workload_figures();
    bit          aborted;
    logic [15:0] capability;
    real         cycles_per_reply;
    ring_acquire();
    read_counters(aborted);
    if (!aborted)
      ring_read(REG_CAPABILITY, capability, aborted);
    ring_release();
    if (aborted) begin
      fail("final counter read cut by rst_n");
      return;
    end
    $display("CORRELATED %0d  ISSUE_CYCLES %0d", counter_value[CNT_CORRELATED], counter_value[CNT_ISSUE_CYCLES]);
    if (counter_value[CNT_CORRELATED] == 0) begin
      fail("no reply correlated, so the throughput cannot be measured");
      return;
    end
    cycles_per_reply = real'(counter_value[CNT_ISSUE_CYCLES]) / real'(counter_value[CNT_CORRELATED]);
    $display("FIGURE corr_cycles_per_reply %0.3f", cycles_per_reply);
    $display("FIGURE corr_lanes %0d", capability[3:0]);
  endtask

  // wrstn alone in mid-traffic, with test port accesses around it
  task automatic resets_test_port();
    wait (traffic_go);
    while (sample_index < sample_count / 2)
      @(posedge smp_clk);
    $display("%0.3f ns  wrstn released and pulsed at sample %0d", $realtime, sample_index);
    wrstn_first_release();
    check_bypass("after wrstn release");
    wrstn_pulse();
    check_bypass("after wrstn pulse");
  endtask

  // rst_n under the SCAN instruction drives every register reset directly, so a
  // report held on the port must drop at once. wrstn leaves SCAN before rst_n rises,
  // which keeps the scan enable low throughout.
  int scan_resets = 0;

  task automatic resets_scan_reset();
    int   pulse_at;
    logic valid_before;
    pulse_at = -1;
    for (int i = 0; i < event_count && pulse_at < 0; i++)
      if (event_mem[i][31:24] == OP_RST_PULSE && int'(event_mem[i][63:32]) > sample_index + 12)
        pulse_at = int'(event_mem[i][63:32]);
    if (pulse_at < 0) begin
      fail("the resets case has no rst_n pulse after its middle sample");
      return;
    end
    while (sample_index < pulse_at - 12)
      @(posedge smp_clk);
    wir_load(WIR_SCAN);
    valid_before = 1'b0;
    forever begin
      @(posedge smp_clk);
      if (!rst_n)
        break;
      valid_before = rpt_valid;
    end
    $display("%0.3f ns  rst_n low under SCAN, rpt_valid was %0d", $realtime, valid_before);
    if (valid_before !== 1'b1)
      fail("no report on the port when rst_n fell under SCAN");
    repeat (2) @(posedge smp_clk);
    wrstn_pulse();
    if (rst_n)
      fail("SCAN was left after the rst_n pulse had ended");
    scan_resets++;
  endtask

  // A pulse shorter than a core clock period under SCAN resets the
  // sweeper between two edges. Counters read zero after it and the reports
  // that wait or are being picked are lost, as the case files give.
  task automatic resets_scan_short();
    int pulse_at;
    pulse_at = -1;
    for (int i = 0; i < event_count && pulse_at < 0; i++)
      if (event_mem[i][31:24] == OP_SCAN_RST)
        pulse_at = int'(event_mem[i][63:32]);
    if (pulse_at < 0) begin
      fail("the resets case has no short rst_n pulse under SCAN");
      return;
    end
    while (sample_index < pulse_at - 12)
      @(posedge smp_clk);
    wir_load(WIR_SCAN);
    short_armed = 1'b1;
    wait (short_count > 0);
    short_armed = 1'b0;

    // SCAN deselects the macros and turns the read captures to din, so the
    // run leaves it at once, by wrstn to keep the scan enable low
    wrstn_pulse();
  endtask

  // ------------------------------------------------------------------
  // Stopped clocks
  // ------------------------------------------------------------------

  int clock_stops = 0;

  task automatic stop_core_clock();
    core_hold = 1'b1;
    wait (core_stopped);
  endtask

  task automatic start_core_clock();
    core_hold = 1'b0;
    wait (!core_stopped);
  endtask

  // clk_core held in mid-traffic for less time than the sample FIFO covers,
  // so the core reads the backlog once its clock runs again
  int core_pauses = 0;

  task automatic core_pause(input real pause_ns);
    stop_core_clock();
    $display("%0.3f ns  clk_core stopped for %0.1f ns at sample %0d", $realtime, pause_ns, sample_index);
    #(pause_ns);
    start_core_clock();
    core_pauses++;
  endtask

  // A hold leaves no rising edge of clk_core after its time, and the run
  // after it gives one at its own time. The clock finishes the period
  // under way, so its last edge comes up to one period before the hold.
  // Both fall a given time after the launch of their sample, so that a
  // hold can be placed at any phase of smp_clk.
  int core_holds = 0;

  task automatic hold_core(input real delay_ns);
    #(delay_ns);
    if (core_hold)
      fail("clk_core held again before it ran");
    core_hold = 1'b1;
    $display("%0.3f ns  clk_core held at sample %0d", $realtime, sample_index);
  endtask

  task automatic run_core(input real delay_ns);
    #(delay_ns);
    if (!core_stopped)
      fail("clk_core run again before it had stopped");
    core_hold = 1'b0;
    core_holds++;
    $display("%0.3f ns  clk_core runs at sample %0d", $realtime, sample_index);
  endtask

  // rst_n while clk_core is stopped. The core cannot leave reset to ask for
  // its fresh snapshot, so no copy is pending and SNAPSHOT[0] reads 0.
  task automatic stopped_core_reset();
    logic [15:0] snapshot;
    logic [15:0] status;
    bit          aborted;
    stop_core_clock();
    rst_n = 1'b0;
    #(2.0 * RING_PERIOD);
    rst_n = 1'b1;
    ring_acquire();
    ring_read(REG_SNAPSHOT, snapshot, aborted);
    if (!aborted)
      ring_read(REG_STATUS_REQ, status, aborted);
    ring_release();
    if (aborted)
      fail("SNAPSHOT read with clk_core stopped cut by rst_n");
    else if (snapshot[0] !== 1'b0 || status[0] !== 1'b0)
      fail($sformatf("SNAPSHOT reads %04h and STATUS_REQ %04h after rst_n with clk_core stopped, expected 0",
                     snapshot, status));
    start_core_clock();
    #3000;
  endtask

  // Entered with smp_clk held before a rising edge. Once the core has read
  // every sample, clk_core stops and smp_clk gives the given number of
  // rising edges, each writing one sample, so the FIFO fills with 16 and
  // drops the rest. The counters show the drops once clk_core runs again.
  // Two rst_n pulses with clk_core stopped then clear the chip, one on
  // each side of a snapshot copy, before smp_clk runs on.
  task automatic clock_stop(input int block, input int writes);
    bit aborted;
    $display("%0.3f ns  smp_clk held at sample %0d, clk_core stopped for %0d sample writes",
             $realtime, sample_index, writes);
    #500;
    stop_core_clock();
    smp_hold = 1'b0;
    repeat (writes) @(posedge smp_clk);
    smp_hold = 1'b1;

    // clk_core starts a quarter period after the last write, so that its
    // synchronisers never sample a pointer or toggle as it changes
    #(SMP_PERIOD / 4.0);
    start_core_clock();
    #1000;
    ring_acquire();
    read_counters(aborted);
    ring_release();
    if (aborted)
      fail("counter read after the stopped clk_core cut by rst_n");
    else
      compare_counters(block);
    stopped_core_reset();
    stopped_core_reset();
    $display("%0.3f ns  smp_clk runs on", $realtime);
    clock_stops++;
    smp_hold = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Overflow of the sample FIFO
  // ------------------------------------------------------------------

  int overflow_ops = 0;

  // Entered with smp_clk held. Once the core has read every sample,
  // clk_core stops and smp_clk runs on, so the FIFO fills with 16 and drops
  // the rest. After the given number of edges clk_core runs for a few
  // cycles between two smp_clk edges and stops again, and after more edges
  // it starts for good.
  task automatic core_burst(input int cycles, input int writes, input int later);
    $display("%0.3f ns  smp_clk held at sample %0d, clk_core stopped for %0d + %0d sample writes around a burst of %0d cycles",
             $realtime, sample_index, writes, later, cycles);
    #500;
    stop_core_clock();
    smp_hold = 1'b0;
    repeat (writes) @(posedge smp_clk);

    #(SMP_PERIOD / 4.0);
    core_hold = 1'b0;
    repeat (cycles) @(posedge clk_core);
    core_hold = 1'b1;
    wait (core_stopped);

    repeat (later) @(posedge smp_clk);
    #(SMP_PERIOD / 4.0);
    start_core_clock();
    overflow_ops++;
  endtask

  task automatic chip_reset_pulse();
    int accesses;
    accesses = first_accesses;
    pulse_count++;
    rst_n = 1'b0;
    $display("%0.3f ns  rst_n low for %0.1f ns", $realtime, 2.0 * RING_PERIOD);
    #(2.0 * RING_PERIOD);
    rst_n = 1'b1;
    ring_acquire();
    ring_release();
    if (first_accesses != accesses + 1)
      fail("no ring access in the first cycle after rst_n");
  endtask

  task automatic control_write(input logic [15:0] value);
    logic [15:0] answer;
    bit          aborted;
    ring_acquire();
    ring_write(REG_CONTROL, value, answer, aborted);
    ring_release();
    if (aborted)
      fail($sformatf("CONTROL write of %04h cut by rst_n", value));
  endtask

  // CONTROL cleared and read back in the next frame, the first access
  // after the reset ends
  task automatic control_release();
    bit aborted;
    ring_acquire();
    burst_request[0] = {1'b1, REG_CONTROL, 8'h00, 16'h0000};
    burst_request[1] = {1'b0, REG_CONTROL, 8'h00, 16'h0000};
    ring_burst(2, 0, aborted);
    ring_release();
    if (aborted)
      fail("CONTROL release cut by rst_n");
    else if (burst_response[1][15:0] !== 16'h0000)
      fail($sformatf("CONTROL reads %04h right after its release", burst_response[1][15:0]));
    else
      first_accesses++;
  endtask

  task automatic held_counters(input int block);
    bit aborted;
    ring_acquire();
    read_counters(aborted);
    ring_release();
    if (aborted)
      fail("counter read with smp_clk held cut by rst_n");
    else
      compare_counters(block);
  endtask

  // Entered with smp_clk held. clk_core stops once the core has read every
  // sample and the FIFO fills with 16, so that one domain is reset with
  // its drop flag set, with clk_core running or stopped. The counters are
  // read with smp_clk still held, before the reset where clk_core runs and
  // after it where clk_core was stopped.
  task automatic mid_reset(input int block, input int kind, input bit running);
    string name;
    name = (kind == RESET_CORE) ? "CONTROL.CORE_RST" : (kind == RESET_SMP) ? "CONTROL.SMP_RST" : "rst_n";
    $display("%0.3f ns  smp_clk held at sample %0d, %s in mid-overflow with clk_core %s",
             $realtime, sample_index, name, running ? "running" : "stopped");
    #500;
    stop_core_clock();

    // A sample reset asserts at the third smp_clk edge after CONTROL, so
    // CONTROL is written with 15 samples in the FIFO. The 16th fills it,
    // and the next one is the first drop, seen by a running core before
    // the reset clears the flag.
    if (kind == RESET_SMP) begin
      smp_hold = 1'b0;
      repeat (15) @(posedge smp_clk);
      smp_hold = 1'b1;
      control_write(16'h0002);
      smp_hold = 1'b0;
      @(posedge smp_clk);
      if (running) begin
        #(SMP_PERIOD / 4.0);
        start_core_clock();
      end
      repeat (2) @(posedge smp_clk);
      smp_hold = 1'b1;
      #1000;
      control_release();
      if (!running)
        start_core_clock();
      #1000;
      held_counters(block);
    end else begin
      smp_hold = 1'b0;
      repeat (17) @(posedge smp_clk);
      smp_hold = 1'b1;
      #(SMP_PERIOD / 4.0);
      if (running) begin
        start_core_clock();
        #1000;
        held_counters(block);
      end
      if (kind == RESET_CORE) begin
        control_write(16'h0001);
        if (!running)
          start_core_clock();
        #1000;
        control_release();
      end else begin
        chip_reset_pulse();
        if (!running)
          start_core_clock();
      end
      #3000;
      if (!running)
        held_counters(block);
    end
    $display("%0.3f ns  smp_clk runs on", $realtime);
    overflow_ops++;
    smp_hold = 1'b0;
  endtask

  // Cases of the overflow and restart runs
  string overflow_cases [$] = '{
    "overflow_counter", "overflow_ring", "overflow_burst",
    "overflow_smp_running", "overflow_smp_stopped", "overflow_core_running",
    "overflow_core_stopped", "overflow_rst_n_running", "overflow_rst_n_stopped"
  };
  string restart_cases [$] = '{"restart_10", "restart_14"};
  localparam int TWICE_PHASES = 16;

  task automatic clear_case();
    sample_count = 0;
    event_count = 0;
    report_count = 0;
    block_count = 0;
    event_next = 0;
    sample_index = 0;
    end_seen = 1'b0;
    samples_done = 1'b0;
    current_phase = 0;
    ready_request = 1'b1;
    outcome_count = 0;
    case_outcome = 0;
    got_report.delete();
    got_phase.delete();
    counter_before = '{default: '0};
    cut_blocks = 0;
    swap_issues = 0;
  endtask

  // rst_n in the phase that the power-on pulse has against smp_clk, for
  // the next case of the run. Its first access is left out, as at power-on.
  task automatic restart_chip();
    traffic_go = 1'b0;
    wait (!driver_busy);
    first_access = 1'b0;
    @(posedge smp_clk);
    #22.2;
    rst_n = 1'b0;
    #(4.0 * SMP_PERIOD);
    rst_n = 1'b1;
    wait (ring_ready);
    first_access = 1'b1;
  endtask

  function automatic int clock_events();
    return overflow_ops + clock_stops + ring_stops + core_pauses + core_holds;
  endfunction

  // A hold and its run count as one event
  function automatic int case_clock_events();
    int count;
    count = 0;
    for (int i = 0; i < event_count; i++)
      if (event_mem[i][31:24] inside {OP_CLOCK_STOP, OP_RING_STOP, OP_CORE_BURST, OP_MID_RESET,
                                      OP_CORE_PAUSE, OP_CORE_RUN})
        count++;
    return count;
  endfunction

  // Each case from a chip reset, with the clock events that its files name.
  // +case= picks one case, and each prints its own verdict.
  task automatic run_cases(input string names [$]);
    int    errors;
    int    failed;
    int    events;
    int    named;
    int    ran;
    string only;
    only = case_name;
    failed = 0;
    ran = 0;
    first_access = 1'b1;
    foreach (names[k]) begin
      if (only != test_name && only != names[k])
        continue;
      if (ran > 0)
        restart_chip();
      case_name = names[k];
      clear_case();
      load_case();
      watchdog_ns = $realtime + 500000.0 + 2.0 * SMP_PERIOD * real'(sample_count);
      errors = error_count;
      events = clock_events();
      named = case_clock_events();
      if (named == 0)
        fail($sformatf("case %s names no clock event", case_name));
      if (ran > 0)
        repeat (3) @(posedge smp_clk);
      else
        start_after_reset();
      ran++;
      run_traffic();
      if (clock_events() != events + named)
        fail($sformatf("case %s ran %0d clock event(s), expected %0d", case_name, clock_events() - events, named));
      errors = error_count - errors;
      if (errors != 0)
        failed++;
      $display("SUBCASE %s %s  %0d error(s)", case_name, (errors == 0) ? "PASS" : "FAIL", errors);
    end
    if (ran == 0)
      fail($sformatf("no %s case is named %s", test_name, only));
    else
      $display("%s cases: %0d run, %0d failed", test_name, ran, failed);
  endtask

  task automatic run_resets();
    first_access = 1'b1;
    fork
      begin
        resets_test_port();
        resets_scan_reset();
        resets_scan_short();
      end
    join_none
    run_traffic();
    $display("resets seen: %0d rst_n pulse(s), %0d CORE_RST, %0d SMP_RST, %0d wrstn release(s), %0d first-cycle ring access(es)",
             pulse_count, core_resets, smp_resets, wrstn_releases, first_accesses);
    if (pulse_count == 0)
      fail("the resets case has no rst_n pulse in traffic");
    if (core_resets == 0)
      fail("the resets case never sets CONTROL.CORE_RST");
    if (smp_resets == 0)
      fail("the resets case never sets CONTROL.SMP_RST");
    if (wrstn_releases < 3)
      fail("wrstn was not pulsed in traffic");
    if (scan_resets == 0)
      fail("rst_n was not pulsed under SCAN");
    if (short_count == 0)
      fail("no short rst_n pulse was sent under SCAN");
    if (clock_stops == 0)
      fail("clk_core was never stopped");
  endtask

  task automatic run_bist();
    // Pass, then every macro failing
    wrstn_first_release();
    wir_load(WIR_BIST);
    ring_check_read(REG_CAPABILITY, CAPABILITY_VALUE);
    wait_bist(12'h001, "BIST");
    wir_load(WIR_BYPASS);
    check_bypass("after BIST");
    #2000;
    wir_load(WIR_BIST_FAULT);
    wait_bist(12'hFFF, "BIST_FAULT");
    wir_load(WIR_BYPASS);
    #2000;

    // Abort in mid-run, then traffic
    wir_load(WIR_BIST);
    #20000;
    @(posedge ring_clk);
    #(RING_DRIVE);
    wrstn = 1'b0;
    $display("%0.3f ns  BIST aborted by wrstn", $realtime);
    #5000;
    run_traffic();
  endtask

  // ------------------------------------------------------------------
  // Traffic under SCAN
  // ------------------------------------------------------------------

  int scan_windows = 0;
  int store_checks = 0;

  function automatic int event_sample(input logic [7:0] op, input logic [7:0] arg);
    for (int i = 0; i < event_count; i++)
      if (event_mem[i][31:24] == op && (op != OP_PHASE || event_mem[i][23:16] == arg))
        return int'(event_mem[i][63:32]);
    return -1;
  endfunction

  task automatic wait_sample(input int index);
    while (sample_index < index)
      @(posedge smp_clk);
  endtask

  // DECODED alone, fast enough to fit between a reply's F1 and F2
  task automatic read_decoded(output logic [15:0] value, output bit aborted);
    logic [15:0] status;
    int          polls;
    ring_acquire();
    ring_write(REG_STATUS_REQ, 16'h0001, status, aborted);
    polls = 0;
    while (!aborted && status[0] && polls < 8) begin
      ring_read(REG_STATUS_REQ, status, aborted);
      polls++;
    end
    if (!aborted)
      ring_read(REG_COUNTER0 + 7'(2 * CNT_DECODED), value, aborted);
    ring_release();
    if (!aborted && status[0])
      fail("STATUS_REQ still pending after 8 reads");
  endtask

  // A reply whose F1 comes under SCAN and whose F2 comes after it must not
  // be found, since the pulse store takes no word while the macros are
  // deselected. SCAN is left by wrstn, which keeps the scan enable low and
  // the registers as the capture cycles left them.
  task automatic testpoints_store(input int scan_at, input int exit_at, input int check_at);
    logic [15:0] first;
    logic [15:0] second;
    bit          aborted;
    wait_sample(scan_at);
    checks_quiet = 1'b1;
    wir_load(WIR_SCAN);
    wait_sample(exit_at);
    wrstn_pulse();
    response_value.delete();
    response_start.delete();
    checks_quiet = 1'b0;
    read_decoded(first, aborted);
    wait_sample(check_at);
    if (!aborted)
      read_decoded(second, aborted);
    if (aborted) begin
      fail("DECODED read around the store check cut by rst_n");
      return;
    end
    $display("%0.3f ns  DECODED %0d before and %0d after the F2 whose F1 came under SCAN",
             $realtime, first, second);
    if (second != first)
      fail("a reply was found whose F1 came under SCAN, so the pulse store took a word under SCAN");
    store_checks++;
  endtask

  // BIST from one sample to another, then SCAN loaded while it still runs,
  // so that the macros see bist_en high under SCAN for the cycles that the
  // core takes to stop it. SCAN is left by wrstn before BIST is loaded,
  // because a WIR shift under SCAN would also shift the netlist's chains.
  task automatic bist_into_scan(input int bist_at, input int scan_at);
    wait_sample(bist_at);
    wrstn_pulse();
    wir_load(WIR_BIST);
    wait_sample(scan_at);
    wir_load(WIR_SCAN);
    $display("%0.3f ns  BIST from sample %0d, SCAN loaded over it at sample %0d", $realtime, bist_at,
             sample_index);
  endtask

  // SCAN over four sweeps of traffic with shift_wr low and two BIST runs in
  // between. The first runs 18 us, into the March element that reads ones,
  // so that every macro's DOUT then holds ones while din differs. The
  // second runs 3 us, in the element that writes one address a cycle, so
  // that the BIST address moves in the cycles under SCAN. BYPASS is loaded
  // while rst_n is low.
  task automatic testpoints_traffic(input int scan_at, input int pulse_at);
    wait_sample(scan_at);
    checks_quiet = 1'b1;
    wir_load(WIR_SCAN);
    $display("%0.3f ns  SCAN loaded at sample %0d", $realtime, sample_index);
    bist_into_scan(pulse_at - 760, pulse_at - 400);
    bist_into_scan(pulse_at - 160, pulse_at - 100);

    wait (!rst_n);
    wir_load(WIR_BYPASS);
    if (rst_n)
      fail("BYPASS was loaded after the rst_n pulse had ended");
    wait (rst_n);
    repeat (3) @(posedge ring_clk);
    response_value.delete();
    response_start.delete();
    checks_quiet = 1'b0;
    check_bypass("after SCAN");
    scan_windows++;
  endtask

  // Phases 1 to 3 time the store check and phase 4 the traffic under SCAN
  task automatic testpoints_scan();
    int marks [4];
    int pulse_at;
    for (int p = 0; p < 4; p++)
      marks[p] = event_sample(OP_PHASE, 8'(p + 1));
    pulse_at = event_sample(OP_RST_PULSE, 8'd0);
    if (marks[0] < 0 || marks[1] <= marks[0] || marks[2] <= marks[1] || marks[3] <= marks[2] ||
        pulse_at < marks[3] + 400) begin
      fail("the testpoints case needs phases 1 to 4 in order and an rst_n pulse 400 samples after phase 4");
      return;
    end
    wait (traffic_go);
    wrstn_first_release();
    check_bypass("before SCAN");
    testpoints_store(marks[0], marks[1], marks[2]);
    testpoints_traffic(marks[3], pulse_at);
  endtask

  task automatic run_testpoints();
    fork
      testpoints_scan();
    join_none
    run_traffic();
    if (store_checks == 0)
      fail("the pulse store check of the testpoints run did not end");
    if (scan_windows == 0)
      fail("the SCAN window of the testpoints run did not end");
  endtask

  task automatic run_testport();
    logic [63:0] data_out;
    logic        unused;
    bit          aborted;

    // Ring protocol while the test port is held in reset
    ring_check_read(REG_CAPABILITY, CAPABILITY_VALUE);
    ring_check_read(REG_DET_THRESH, 16'h00C8);
    ring_check_read(REG_COUNTER0, 16'h0000);
    ring_check_read(7'h0D, 16'h0000);
    ring_check_write(7'h40, 16'hBEEF, 16'h0000);
    ring_check_write(REG_CAPABILITY, 16'h1234, CAPABILITY_VALUE);
    ring_check_write(REG_DET_THRESH, 16'hFFFF, 16'h03FF);
    ring_check_read(REG_DET_THRESH, 16'h03FF);

    // A sync in mid-frame discards the partial request
    ring_acquire();
    burst_request[0] = {1'b1, REG_DET_THRESH, 8'h00, 16'h0055};
    burst_request[1] = {1'b0, REG_DET_THRESH, 8'h00, 16'h0000};
    ring_burst(2, 12, aborted);
    if (aborted)
      fail("partial frame test cut by rst_n");
    if (burst_response[1][15:0] !== 16'h03FF)
      fail($sformatf("partial write reached DET_THRESH, which reads %04h", burst_response[1][15:0]));

    // Frames without a gap
    burst_request[0] = {1'b1, REG_AMP_TOL, 8'h00, 16'h0011};
    burst_request[1] = {1'b0, REG_AMP_TOL, 8'h00, 16'h0000};
    burst_request[2] = {1'b0, REG_CONTROL, 8'h00, 16'h0000};
    ring_burst(3, 0, aborted);
    ring_release();
    if (aborted)
      fail("back-to-back frame test cut by rst_n");
    if (burst_response[1][15:0] !== 16'h0011)
      fail($sformatf("AMP_TOL reads %04h after a back-to-back write of 0011", burst_response[1][15:0]));

    // WIR capture in the first cycle after wrstn, bypass path
    wrstn_first_release();
    check_bypass("BYPASS after wrstn");

    // SCAN selected; the ring works in capture mode, bypass stays selected
    wir_load(WIR_SCAN);
    ring_check_read(REG_AMP_TOL, 16'h0011);
    tp_step(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, unused);
    tp_step(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, unused);
    if (unused !== 1'b0)
      fail("bypass register under SCAN did not capture 0");

    // Leaving SCAN shifts the netlist's chains, so the chip is reset after it
    checks_quiet = 1'b1;
    wir_load(WIR_BYPASS);
    reset_request = 2;
    wait (!rst_n);
    wait (rst_n);
    repeat (3) @(posedge ring_clk);
    response_value.delete();
    response_start.delete();
    checks_quiet = 1'b0;
    ring_check_read(REG_AMP_TOL, 16'h0028);
    ring_check_read(REG_CAPABILITY, CAPABILITY_VALUE);
    check_bypass("BYPASS after SCAN");

    // The update stage holds BIST while BYPASS is shifted in
    wir_load(WIR_BIST);
    tp_scan(1'b1, 1'b1, 3, 64'(WIR_BYPASS), 1'b0, data_out);
    if (data_out[2:0] !== 3'b001)
      fail($sformatf("WIR captured %03b under BIST, expected 001", data_out[2:0]));
    wait_bist(12'h001, "BIST with BYPASS shifted in");

    // wrstn returns both stages to BYPASS and leaves BIST
    wrstn_pulse();
    check_bypass("after wrstn in BIST");
    tp_scan(1'b1, 1'b0, 0, 64'd0, 1'b1, data_out);
    check_bypass("after an update that follows wrstn");
    #6000;
    ring_check_read(REG_CAPABILITY, CAPABILITY_VALUE);
    ring_check_read(REG_AMP_TOL, 16'h0028);
  endtask

  // ==================================================================
  // Main
  // ==================================================================

  real watchdog_ns = 0.0;

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    while ($realtime < watchdog_ns)
      #1000;
    $display("ERROR %0.3f ns  watchdog: run not finished", $realtime);
    stop("BENCH FAIL  watchdog");
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      stop("BENCH FAIL  no +test= given");
    end
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if ($value$plusargs("cases=%s", cases_dir) == 0)
      cases_dir = "tests/cases/";
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", core_period) == 0)
      core_period = 8.696;
    $display("run %s, case %s, clk_core %0.3f ns, %0d lanes", test_name, case_name, core_period, LANES);

    case (test_name)
      "basic", "garble", "workload", "pipeline", "edges", "backpressure", "resets", "bist",
      "testpoints":
        traffic_test = 1'b1;
      "overflow", "restart":
        traffic_test = 1'b0;
      "testport":
        traffic_test = 1'b0;
      default: begin
        stop($sformatf("BENCH FAIL  unknown test %s", test_name));
      end
    endcase

    if (traffic_test) begin
      load_case();
      watchdog_ns = 500000.0 + 2.0 * SMP_PERIOD * real'(sample_count);
    end else begin
      watchdog_ns = 500000.0;
    end

    if (test_name == "overflow") begin
      run_cases(overflow_cases);
      finish_run();
    end
    if (test_name == "restart") begin
      for (int p = 0; p < TWICE_PHASES; p++)
        restart_cases.push_back($sformatf("restart_twice_%02d", p));
      run_cases(restart_cases);
      finish_run();
    end
    start_after_reset();
    case (test_name)
      "testport":   run_testport();
      "bist":       run_bist();
      "resets":     run_resets();
      "testpoints": run_testpoints();
      default:      run_traffic();
    endcase
    if (test_name == "workload")
      workload_figures();
    finish_run();
  end

endmodule
