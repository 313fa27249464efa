// ====================================================================
// pex_core.sv  Wantage-PEX core inside the pad ring
// ====================================================================

module pex_core
  import pex_pkg::*;
(
  input  logic        smp_clk,
  input  logic [14:0] smp_d,
  input  logic [11:0] az,
  input  logic        trig,
  input  logic        mode_c,

  output logic [15:0] rpt_data,
  output logic        rpt_valid,
  output logic        rpt_last,
  input  logic        rpt_ready,

  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        ring_clk,
  input  logic        ring_in,
  input  logic        ring_sync_in,
  output logic        ring_out,
  output logic        ring_sync_out,

  input  logic        wrstn,
  input  logic        select_wir,
  input  logic        shift_wr,
  input  logic        capture_wr,
  input  logic        update_wr,
  input  logic        wsi,
  output logic        wso
);

  // ------------------------------------------------------------------
  // Test port and resets
  // ------------------------------------------------------------------

  logic        scan_mode;
  logic        scan_en;
  logic        bist_run;
  logic        bist_fault;
  logic        bist_start;
  logic        bist_done;
  logic [10:0] bist_fail;
  logic        bist_hold;

  logic        core_rst_req;
  logic        smp_rst_req;
  logic        ring_rst_n;
  logic        core_por_n;
  logic        core_rst_n;
  logic        smp_por_n;
  logic        smp_rst_n;

  test_port u_test_port (
    .ring_clk   (ring_clk),
    .wrstn      (wrstn),
    .select_wir (select_wir),
    .shift_wr   (shift_wr),
    .capture_wr (capture_wr),
    .update_wr  (update_wr),
    .wsi        (wsi),
    .wso        (wso),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .bist_run   (bist_run),
    .bist_fault (bist_fault),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  reset_control u_reset_control (
    .clk_core     (clk_core),
    .smp_clk      (smp_clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .core_rst_req (core_rst_req),
    .smp_rst_req  (smp_rst_req),
    .bist_hold    (bist_hold),
    .ring_rst_n   (ring_rst_n),
    .core_por_n   (core_por_n),
    .core_rst_n   (core_rst_n),
    .smp_por_n    (smp_por_n),
    .smp_rst_n    (smp_rst_n)
  );

  // ------------------------------------------------------------------
  // Control ring and core settings
  // ------------------------------------------------------------------

  settings_t                 snap_settings;
  logic                      snap_fresh;
  logic                      snap_toggle;
  logic                      snap_ack;
  logic                      fresh_req;
  settings_t                 settings;
  logic                      settings_ready;
  logic                      hold_req;
  logic                      hold_ack;
  logic [COUNTERS-1:0][31:0] hold_count;

  control_ring u_control_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .ring_in       (ring_in),
    .ring_sync_in  (ring_sync_in),
    .ring_out      (ring_out),
    .ring_sync_out (ring_sync_out),
    .core_rst_req  (core_rst_req),
    .smp_rst_req   (smp_rst_req),
    .snap_settings (snap_settings),
    .snap_fresh    (snap_fresh),
    .snap_toggle   (snap_toggle),
    .snap_ack      (snap_ack),
    .fresh_req     (fresh_req),
    .hold_req      (hold_req),
    .hold_ack      (hold_ack),
    .hold_count    (hold_count)
  );

  control_snapshot u_control_snapshot (
    .clk_core       (clk_core),
    .core_por_n     (core_por_n),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .snap_toggle    (snap_toggle),
    .snap_fresh     (snap_fresh),
    .snap_settings  (snap_settings),
    .snap_ack       (snap_ack),
    .fresh_req      (fresh_req),
    .settings       (settings),
    .settings_ready (settings_ready)
  );

  // ------------------------------------------------------------------
  // Sample path
  // ------------------------------------------------------------------

  logic    sample_wr_en;
  sample_t sample_wr_data;
  logic    sample_rd_en;
  logic    sample_rd_valid;
  sample_t sample_rd_data;
  logic    sample_side_reset;
  logic    overflow_evt;
  logic    overflow_gap;

  sample_capture u_sample_capture (
    .smp_clk   (smp_clk),
    .smp_rst_n (smp_rst_n),
    .smp_d     (smp_d),
    .az        (az),
    .trig      (trig),
    .mode_c    (mode_c),
    .wr_en     (sample_wr_en),
    .wr_data   (sample_wr_data)
  );

  sample_fifo u_sample_fifo (
    .wr_clk        (smp_clk),
    .wr_rst_n      (smp_rst_n),
    .wr_en         (sample_wr_en),
    .wr_data       (sample_wr_data),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .rd_en         (sample_rd_en),
    .rd_valid      (sample_rd_valid),
    .rd_data       (sample_rd_data),
    .rd_side_reset (sample_side_reset),
    .overflow_evt  (overflow_evt),
    .overflow_gap  (overflow_gap)
  );

  // ------------------------------------------------------------------
  // Pulse front end and reply decoder
  // ------------------------------------------------------------------

  logic        pulse_men;
  logic        pulse_wen;
  logic [8:0]  pulse_addr;
  logic [31:0] pulse_din;
  logic [31:0] pulse_q;

  logic        store_rd_req;
  logic [8:0]  store_rd_addr;
  logic        store_rd_gnt;
  pulse_t      store_rd_data;

  logic        word_valid;
  pulse_t      word;
  logic [10:0] word_sample;
  logic [11:0] word_az;
  logic        word_trigger;
  logic        word_mode_c;
  logic        word_range_valid;
  logic [15:0] word_n;
  logic        queue_room;

  pulse_front_end u_pulse_front_end (
    .clk              (clk_core),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .settings_ready   (settings_ready),
    .settings         (settings),
    .rd_valid         (sample_rd_valid),
    .rd_data          (sample_rd_data),
    .rd_side_reset    (sample_side_reset),
    .overflow_gap     (overflow_gap),
    .queue_room       (queue_room),
    .rd_en            (sample_rd_en),
    .pulse_men        (pulse_men),
    .pulse_wen        (pulse_wen),
    .pulse_addr       (pulse_addr),
    .pulse_din        (pulse_din),
    .pulse_q          (pulse_q),
    .store_rd_req     (store_rd_req),
    .store_rd_addr    (store_rd_addr),
    .store_rd_gnt     (store_rd_gnt),
    .store_rd_data    (store_rd_data),
    .word_valid       (word_valid),
    .word             (word),
    .word_sample      (word_sample),
    .word_az          (word_az),
    .word_trigger     (word_trigger),
    .word_mode_c      (word_mode_c),
    .word_range_valid (word_range_valid),
    .word_n           (word_n)
  );

  logic [1:0]       hit_men;
  logic [1:0]       hit_wen;
  logic [1:0][8:0]  hit_addr;
  logic [1:0][63:0] hit_din;
  logic [1:0][63:0] hit_q;

  logic             drain_start;
  logic [9:0]       drain_count;
  logic [11:0]      drain_az;
  logic             hit_rd_en;
  logic [8:0]       hit_rd_addr;
  logic [63:0]      hit_rd_data;

  logic             evt_fifth_drop;
  logic             evt_table_full;
  logic             evt_decoded;

  reply_decoder u_reply_decoder (
    .clk              (clk_core),
    .core_rst_n       (core_rst_n),
    .rd_side_reset    (sample_side_reset),
    .scan_en          (scan_en),
    .settings         (settings),
    .word_valid       (word_valid),
    .word             (word),
    .word_sample      (word_sample),
    .word_az          (word_az),
    .word_trigger     (word_trigger),
    .word_mode_c      (word_mode_c),
    .word_range_valid (word_range_valid),
    .word_n           (word_n),
    .queue_room       (queue_room),
    .store_rd_req     (store_rd_req),
    .store_rd_addr    (store_rd_addr),
    .store_rd_gnt     (store_rd_gnt),
    .store_rd_data    (store_rd_data),
    .hit_men          (hit_men),
    .hit_wen          (hit_wen),
    .hit_addr         (hit_addr),
    .hit_din          (hit_din),
    .hit_q            (hit_q),
    .drain_start      (drain_start),
    .drain_count      (drain_count),
    .drain_az         (drain_az),
    .hit_rd_en        (hit_rd_en),
    .hit_rd_addr      (hit_rd_addr),
    .hit_rd_data      (hit_rd_data),
    .evt_fifth_drop   (evt_fifth_drop),
    .evt_table_full   (evt_table_full),
    .evt_decoded      (evt_decoded)
  );

  // ------------------------------------------------------------------
  // Correlator and report FIFO
  // ------------------------------------------------------------------

  logic [7:0]       bank_men;
  logic [7:0]       bank_wen;
  logic [7:0][8:0]  bank_addr;
  logic [7:0][63:0] bank_din;
  logic [7:0][63:0] bank_q;

  logic             rpt_wr_en;
  report_t          rpt_wr_data;
  logic             rpt_room8;

  logic             evt_window_full;
  logic             evt_correlated;
  logic             evt_closed;
  logic             evt_issue_cycle;
  logic             undrained_add_en;
  logic [9:0]       undrained_add;

  correlator u_correlator (
    .clk              (clk_core),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .rng_tol          (settings.rng_tol),
    .az_win           (settings.az_win),
    .az_close         (settings.az_close),
    .code_tol         (settings.code_tol),
    .min_hits         (settings.min_hits),
    .drain_start      (drain_start),
    .drain_count      (drain_count),
    .drain_az         (drain_az),
    .hit_rd_en        (hit_rd_en),
    .hit_rd_addr      (hit_rd_addr),
    .hit_rd_data      (hit_rd_data),
    .bank_men         (bank_men),
    .bank_wen         (bank_wen),
    .bank_addr        (bank_addr),
    .bank_din         (bank_din),
    .bank_q           (bank_q),
    .rpt_wr_en        (rpt_wr_en),
    .rpt_wr_data      (rpt_wr_data),
    .rpt_room8        (rpt_room8),
    .evt_window_full  (evt_window_full),
    .evt_correlated   (evt_correlated),
    .evt_closed       (evt_closed),
    .evt_issue_cycle  (evt_issue_cycle),
    .undrained_add_en (undrained_add_en),
    .undrained_add    (undrained_add)
  );

  report_fifo u_report_fifo (
    .wr_clk     (clk_core),
    .wr_rst_n   (core_rst_n),
    .wr_en      (rpt_wr_en),
    .wr_data    (rpt_wr_data),
    .wr_room8   (rpt_room8),
    .rd_clk     (smp_clk),
    .rd_rst_n   (smp_rst_n),
    .port_rst_n (smp_por_n),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid),
    .rpt_last   (rpt_last),
    .rpt_ready  (rpt_ready)
  );

  // ------------------------------------------------------------------
  // Status counters
  // ------------------------------------------------------------------

  status_counters u_status_counters (
    .clk_core          (clk_core),
    .core_por_n        (core_por_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .evt_fifth_drop    (evt_fifth_drop),
    .evt_window_full   (evt_window_full),
    .evt_table_full    (evt_table_full),
    .undrained_add_en  (undrained_add_en),
    .undrained_add     (undrained_add),
    .evt_fifo_overflow (overflow_evt),
    .evt_decoded       (evt_decoded),
    .evt_correlated    (evt_correlated),
    .evt_closed        (evt_closed),
    .evt_issue_cycle   (evt_issue_cycle),
    .hold_req          (hold_req),
    .hold_ack          (hold_ack),
    .hold_count        (hold_count)
  );

  // ------------------------------------------------------------------
  // Memory BIST
  // ------------------------------------------------------------------

  // Macro order: u_bank[0] to u_bank[7], u_hit[0], u_hit[1], u_pulse
  logic [10:0]      func_hold;
  logic [10:0]      bist_en;
  logic [10:0]      bist_men;
  logic [10:0]      bist_wen;
  logic [10:0]      bist_ren;
  logic [10:0][8:0] bist_addr;
  logic [10:0]      bist_data;

  memory_bist u_memory_bist (
    .clk_core   (clk_core),
    .core_por_n (core_por_n),
    .scan_en    (scan_en),
    .bist_run   (bist_run),
    .bist_fault (bist_fault),
    .bist_start (bist_start),
    .core_hold  (bist_hold),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .func_hold  (func_hold),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bank_q     (bank_q),
    .hit_q      (hit_q),
    .pulse_q    (pulse_q)
  );

  // ------------------------------------------------------------------
  // SRAM macros
  // ------------------------------------------------------------------

  logic [7:0][63:0] bank_bist_din;
  logic [1:0][63:0] hit_bist_din;

  always_comb begin
    for (int k = 0; k < 8; k++)
      bank_bist_din[k] = {64{bist_data[k]}};
    for (int k = 0; k < 2; k++)
      hit_bist_din[k] = {64{bist_data[8 + k]}};
  end

  sram_512x64 u_bank [7:0] (
    .clk       (clk_core),
    .men       (bank_men),
    .wen       (bank_wen),
    .addr      (bank_addr),
    .din       (bank_din),
    .q         (bank_q),
    .func_hold (func_hold[7:0]),
    .scan_mode (scan_mode),
    .bist_en   (bist_en[7:0]),
    .bist_men  (bist_men[7:0]),
    .bist_wen  (bist_wen[7:0]),
    .bist_ren  (bist_ren[7:0]),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bank_bist_din)
  );

  sram_512x64 u_hit [1:0] (
    .clk       (clk_core),
    .men       (hit_men),
    .wen       (hit_wen),
    .addr      (hit_addr),
    .din       (hit_din),
    .q         (hit_q),
    .func_hold (func_hold[9:8]),
    .scan_mode (scan_mode),
    .bist_en   (bist_en[9:8]),
    .bist_men  (bist_men[9:8]),
    .bist_wen  (bist_wen[9:8]),
    .bist_ren  (bist_ren[9:8]),
    .bist_addr (bist_addr[9:8]),
    .bist_din  (hit_bist_din)
  );

  sram_512x32 u_pulse (
    .clk       (clk_core),
    .men       (pulse_men),
    .wen       (pulse_wen),
    .addr      (pulse_addr),
    .din       (pulse_din),
    .q         (pulse_q),
    .func_hold (func_hold[10]),
    .scan_mode (scan_mode),
    .bist_en   (bist_en[10]),
    .bist_men  (bist_men[10]),
    .bist_wen  (bist_wen[10]),
    .bist_ren  (bist_ren[10]),
    .bist_addr (bist_addr[10]),
    .bist_din  ({32{bist_data[10]}})
  );

endmodule
