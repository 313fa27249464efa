// ====================================================================
// pulse_front_end.sv  Pulse detection, angle, range and pulse store
// ====================================================================

module pulse_front_end
  import pex_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        settings_ready,
  input  settings_t   settings,

  input  logic        rd_valid,
  input  sample_t     rd_data,
  input  logic        rd_side_reset,
  input  logic        overflow_gap,
  input  logic        queue_room,
  output logic        rd_en,

  output logic        pulse_men,
  output logic        pulse_wen,
  output logic [8:0]  pulse_addr,
  output logic [31:0] pulse_din,
  input  logic [31:0] pulse_q,

  input  logic        store_rd_req,
  input  logic [8:0]  store_rd_addr,
  output logic        store_rd_gnt,
  output pulse_t      store_rd_data,

  output logic        word_valid,
  output pulse_t      word,
  output logic [10:0] word_sample,
  output logic [11:0] word_az,
  output logic        word_trigger,
  output logic        word_mode_c,
  output logic        word_range_valid,
  output logic [15:0] word_n
);

  // ------------------------------------------------------------------
  // FIFO read
  // ------------------------------------------------------------------

  logic    read_last;
  logic    in_valid;
  logic    capture_clk;
  sample_t in_sample;

  // One word every second cycle at most, so that every other port cycle
  // is left for decoder reads of the pulse store, and only while the
  // decoder's queue has room for every word that can still come out of
  // this pipeline. A backlog therefore waits in the sample FIFO.
  assign rd_en = rd_valid & settings_ready & ~rd_side_reset & ~read_last & queue_room;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_last <= 1'b0;
      in_valid  <= 1'b0;
    end else begin
      read_last <= rd_en;
      in_valid  <= rd_en;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  // A word read in an overflow gap carries a high trigger, so that no
  // trigger is taken from it or from the first word after the gap
  always_ff @(posedge capture_clk) begin
    in_sample      <= rd_data;
    in_sample.trig <= rd_data.trig | overflow_gap;
  end

  // ------------------------------------------------------------------
  // Stage 1: RSLS, detection, calibration segment
  // ------------------------------------------------------------------

  logic               accept;
  logic               above;
  logic [10:0]        rsls_level;
  logic signed [11:0] ratio;
  logic [9:0]         ratio_index;
  logic [15:0]        segment_cal;

  assign rsls_level = {1'b0, in_sample.ctrl} + {1'b0, settings.rsls_margin};
  assign accept     = {1'b0, in_sample.sum} >= rsls_level;
  assign above      = accept & (in_sample.sum >= settings.det_thresh);

  assign ratio = $signed({2'b00, in_sample.diff}) - $signed({2'b00, in_sample.sum}) + 12'sd512;

  always_comb begin
    if (ratio < 12'sd0)
      ratio_index = 10'd0;
    else if (ratio > 12'sd1023)
      ratio_index = 10'd1023;
    else
      ratio_index = ratio[9:0];
  end

  assign segment_cal = settings.cal[ratio_index[9:6]];

  // Settings of other units
  logic unused_settings;

  assign unused_settings = ^{settings.amp_tol, settings.ang_tol, settings.rng_tol, settings.az_win,
                             settings.az_close, settings.code_tol, settings.min_hits};

  logic              stage1_valid;
  logic              stage1_clk;
  logic              stage1_above;
  logic [9:0]        stage1_sum;
  logic [5:0]        stage1_fraction;
  logic signed [7:0] stage1_base;
  logic signed [7:0] stage1_slope;
  logic [11:0]       stage1_az;
  logic              stage1_trig;
  logic              stage1_mode_c;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid & ~rd_side_reset;
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_above    <= above;
    stage1_sum      <= in_sample.sum;
    stage1_fraction <= ratio_index[5:0];
    stage1_base     <= segment_cal[7:0];
    stage1_slope    <= segment_cal[15:8];
    stage1_az       <= in_sample.az;
    stage1_trig     <= in_sample.trig;
    stage1_mode_c   <= in_sample.mode_c;
  end

  // ------------------------------------------------------------------
  // Stage 2: angle interpolation
  // ------------------------------------------------------------------

  logic signed [14:0] product;
  logic signed [9:0]  angle;

  assign product = stage1_slope * $signed({1'b0, stage1_fraction});
  assign angle   = 10'(stage1_base) + 10'(product >>> 6);

  logic              stage2_valid;
  logic              stage2_clk;
  logic              stage2_above;
  logic [9:0]        stage2_sum;
  logic [9:0]        stage2_angle;
  logic [11:0]       stage2_az;
  logic              stage2_trig;
  logic              stage2_mode_c;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid & ~rd_side_reset;
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_above  <= stage1_above;
    stage2_sum    <= stage1_sum;
    stage2_angle  <= angle;
    stage2_az     <= stage1_az;
    stage2_trig   <= stage1_trig;
    stage2_mode_c <= stage1_mode_c;
  end

  // ------------------------------------------------------------------
  // Stage 3: leading edges and the word of the sample two back
  // ------------------------------------------------------------------

  // History holds samples t-1 and t-2 and the leading edge of t-3 when
  // sample t leaves stage 2.
  logic        above_last;
  logic        edge_new;
  logic [1:0]  history_fill;
  logic        edge_back3;
  logic        edge_back1;
  logic        edge_back2;
  logic        above_back1;
  logic        above_back2;
  logic        history_clk;
  logic [9:0]  sum_back1;
  logic [9:0]  sum_back2;
  logic [9:0]  angle_back1;
  logic [9:0]  angle_back2;
  logic [11:0] az_back1;
  logic [11:0] az_back2;
  logic        trig_back1;
  logic        trig_back2;
  logic        mode_c_back1;
  logic        mode_c_back2;
  logic        emit;

  assign edge_new = stage2_above & ~above_last;
  assign emit     = stage2_valid & (history_fill == 2'd2);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      above_last   <= 1'b0;
      history_fill <= 2'd0;
      edge_back3   <= 1'b0;
      edge_back2   <= 1'b0;
      edge_back1   <= 1'b0;
      above_back1  <= 1'b0;
      above_back2  <= 1'b0;
    end else if (rd_side_reset) begin
      above_last   <= 1'b0;
      history_fill <= 2'd0;
      edge_back3   <= 1'b0;
      edge_back2   <= 1'b0;
      edge_back1   <= 1'b0;
      above_back1  <= 1'b0;
      above_back2  <= 1'b0;
    end else begin
      if (stage2_valid) begin
        if (history_fill != 2'd2)
          history_fill <= history_fill + 2'd1;
        edge_back3  <= edge_back2;
        edge_back2  <= edge_back1;
        edge_back1  <= edge_new;
        above_back2 <= above_back1;
        above_back1 <= stage2_above;
      end
      if (overflow_gap)
        above_last <= 1'b0;
      else if (stage2_valid)
        above_last <= stage2_above;
    end
  end

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  always_ff @(posedge history_clk) begin
    sum_back2    <= sum_back1;
    sum_back1    <= stage2_sum;
    angle_back2  <= angle_back1;
    angle_back1  <= stage2_angle;
    az_back2     <= az_back1;
    az_back1     <= stage2_az;
    trig_back2   <= trig_back1;
    trig_back1   <= stage2_trig;
    mode_c_back2 <= mode_c_back1;
    mode_c_back1 <= stage2_mode_c;
  end

  // Pulse store word of sample s = t-2
  pulse_t word_next;

  always_comb begin
    word_next       = '0;
    word_next.le    = edge_back2;
    word_next.near_edge = edge_back3 | edge_back2 | edge_back1;
    word_next.above = above_back2;
    if (edge_back2) begin
      word_next.offset = 2'd0;
      word_next.amp    = sum_back1;
      word_next.angle  = angle_back1;
    end else if (edge_back3) begin
      word_next.offset = 2'd1;
      word_next.amp    = sum_back2;
      word_next.angle  = angle_back2;
    end else if (edge_back1) begin
      word_next.offset = 2'd2;
      word_next.amp    = stage2_sum;
      word_next.angle  = stage2_angle;
    end
  end

  // ------------------------------------------------------------------
  // Trigger, range counter and sample number
  // ------------------------------------------------------------------

  logic        trig_last;
  logic        trigger;
  logic        range_valid;
  logic [15:0] since_trigger;
  logic [15:0] since_next;
  logic [10:0] sample_count;
  logic        emit_clk;

  assign trigger = trig_back2 & ~trig_last;

  always_comb begin
    if (trigger)
      since_next = 16'd0;
    else if (since_trigger == 16'hFFFF)
      since_next = since_trigger;
    else
      since_next = since_trigger + 16'd1;
  end

  // The previous trigger state restarts high, so that a trigger is only
  // taken from a low to high change seen within the accepted samples.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trig_last        <= 1'b1;
      range_valid      <= 1'b0;
      since_trigger    <= 16'd0;
      sample_count     <= 11'd0;
      word_valid       <= 1'b0;
      word_trigger     <= 1'b0;
      word_range_valid <= 1'b0;
    end else if (rd_side_reset) begin
      trig_last        <= 1'b1;
      range_valid      <= 1'b0;
      since_trigger    <= 16'd0;
      sample_count     <= 11'd0;
      word_valid       <= 1'b0;
      word_trigger     <= 1'b0;
      word_range_valid <= 1'b0;
    end else begin
      word_valid <= emit;
      if (emit) begin
        sample_count     <= sample_count + 11'd1;
        word_trigger     <= trigger;
        word_range_valid <= (trigger | range_valid) & ~overflow_gap;
        since_trigger    <= since_next;
      end
      if (overflow_gap) begin
        trig_last   <= 1'b1;
        range_valid <= 1'b0;
      end else if (emit) begin
        trig_last   <= trig_back2;
        range_valid <= trigger | range_valid;
      end
    end
  end

  clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    word        <= word_next;
    word_sample <= sample_count;
    word_az     <= az_back2;
    word_mode_c <= mode_c_back2;
    word_n      <= since_next;
  end

  // ------------------------------------------------------------------
  // Pulse store port, writes first
  // ------------------------------------------------------------------

  assign pulse_men     = word_valid | store_rd_req;
  assign pulse_wen     = word_valid;
  assign pulse_addr    = word_valid ? word_sample[8:0] : store_rd_addr;
  assign pulse_din     = word;
  assign store_rd_gnt  = ~word_valid;
  assign store_rd_data = pulse_q;

endmodule
