// ====================================================================
// sample_fifo.sv  Sample clock to core clock FIFO, 16 words
// ====================================================================

module sample_fifo
  import pex_pkg::*;
(
  input  logic    wr_clk,
  input  logic    wr_rst_n,
  input  logic    wr_en,
  input  sample_t wr_data,

  input  logic    rd_clk,
  input  logic    rd_rst_n,
  input  logic    rd_en,
  output logic    rd_valid,
  output sample_t rd_data,
  output logic    rd_side_reset,
  output logic    overflow_evt,
  output logic    overflow_gap
);

  // --------------------------------------------------------------------
  // Pointer coding
  // --------------------------------------------------------------------

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] code);
    logic [4:0] value;
    value[4] = code[4];
    for (int i = 3; i >= 0; i--)
      value[i] = value[i + 1] ^ code[i];
    return value;
  endfunction

  // --------------------------------------------------------------------
  // Storage and pointers
  // --------------------------------------------------------------------

  sample_t    store [16];

  logic       wr_up;
  logic       wr_saw_down;
  logic       wr_active;
  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_seen;
  logic [4:0] rd_bin_seen;
  logic       full;
  logic       write;
  logic       drop;
  logic       drop_run;
  logic       drop_toggle;
  logic       drop_pending;
  logic       drop_flag;
  logic       ack_seen;

  logic       rd_up;
  logic       rd_saw_down;
  logic       rd_active;
  logic [4:0] rd_bin;
  logic [4:0] rd_gray;
  logic [4:0] rd_next;
  logic [4:0] wr_gray_seen;
  logic [4:0] wr_bin_seen;
  logic       valid_q;
  logic       pop;
  logic       flag_seen;
  logic       flag_q;
  logic       toggle_seen;
  logic       toggle_q;
  logic       drop_ack;
  logic       event_now;

  // --------------------------------------------------------------------
  // Reset unit
  // --------------------------------------------------------------------

  fifo_reset_link u_wr_link (
    .clk           (wr_clk),
    .rst_n         (wr_rst_n),
    .peer_up       (rd_up),
    .peer_saw_down (rd_saw_down),
    .up            (wr_up),
    .saw_down      (wr_saw_down),
    .active        (wr_active)
  );

  fifo_reset_link u_rd_link (
    .clk           (rd_clk),
    .rst_n         (rd_rst_n),
    .peer_up       (wr_up),
    .peer_saw_down (wr_saw_down),
    .up            (rd_up),
    .saw_down      (rd_saw_down),
    .active        (rd_active)
  );

  // --------------------------------------------------------------------
  // Pointer synchronisers
  // --------------------------------------------------------------------

  for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
    sync_cell u_rd_gray (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_seen[i])
    );

    sync_cell u_wr_gray (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_seen[i])
    );
  end

  sync_cell u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (drop_flag),
    .q     (flag_seen)
  );

  sync_cell u_toggle_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (drop_toggle),
    .q     (toggle_seen)
  );

  sync_cell u_ack_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (drop_ack),
    .q     (ack_seen)
  );

  // --------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------

  assign full  = (wr_bin[3:0] == rd_bin_seen[3:0]) && (wr_bin[4] != rd_bin_seen[4]);
  assign write = wr_en & wr_active & ~full;
  assign drop  = wr_en & wr_active & full;

  // A run of drops toggles drop_toggle at its first drop, unless an
  // earlier toggle still waits for the core's acknowledge, and the run
  // then merges into that event. The flag stays set until the toggle is
  // acknowledged, so no run can start and end unseen while clk_core is
  // stopped.
  assign drop_pending = drop_toggle ^ ack_seen;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_bin          <= '0;
      wr_gray         <= '0;
      rd_bin_seen     <= '0;
      drop_run        <= 1'b0;
      drop_toggle     <= 1'b0;
      drop_flag       <= 1'b0;
    end else begin
      rd_bin_seen <= from_gray(rd_gray_seen);
      if (!wr_active) begin
        wr_bin  <= '0;
        wr_gray <= '0;
      end else if (write) begin
        wr_bin  <= wr_bin + 5'd1;
        wr_gray <= to_gray(wr_bin + 5'd1);
      end
      drop_run  <= wr_active & full & (drop_run | wr_en);
      drop_flag <= wr_active & ((full & (drop_run | wr_en)) | drop_pending);
      if (!wr_active)
        drop_toggle <= 1'b0;
      else if (drop && !drop_run && !drop_pending)
        drop_toggle <= ~drop_toggle;
    end

  always_ff @(posedge wr_clk)
    if (write)
      store[wr_bin[3:0]] <= wr_data;

  // --------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------

  assign rd_valid      = valid_q & rd_active;
  assign rd_data       = store[rd_bin[3:0]];
  assign rd_side_reset = ~rd_active;
  assign pop           = rd_en & rd_valid;
  assign rd_next       = rd_bin + {4'd0, pop};

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_bin      <= '0;
      rd_gray     <= '0;
      wr_bin_seen <= '0;
      valid_q     <= 1'b0;
    end else begin
      wr_bin_seen <= from_gray(wr_gray_seen);
      if (!rd_active) begin
        rd_bin  <= '0;
        rd_gray <= '0;
        valid_q <= 1'b0;
      end else begin
        rd_bin  <= rd_next;
        rd_gray <= to_gray(rd_next);
        valid_q <= rd_next != wr_bin_seen;
      end
    end

  // Overflow event, one core cycle per acknowledged toggle
  // The toggle and the flag are cleared with the pointers on both sides,
  // so the reset handshake that orders the pointers also keeps a cleared
  // toggle from being counted. The toggle's copy passes one register more
  // than the link's, so the side goes inactive first.
  assign event_now = rd_active & (toggle_q ^ drop_ack);

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      flag_q       <= 1'b0;
      toggle_q     <= 1'b0;
      drop_ack     <= 1'b0;
      overflow_evt <= 1'b0;
    end else begin
      flag_q   <= flag_seen;
      toggle_q <= toggle_seen;
      if (!rd_active) begin
        drop_ack     <= 1'b0;
        overflow_evt <= 1'b0;
      end else begin
        drop_ack     <= toggle_q;
        overflow_evt <= event_now;
      end
    end

  // Gap after an overflow
  // Set with the event and held until the flag has fallen and the FIFO
  // has then read empty. The flag falls only after the acknowledge, and
  // every word written before it fell was visible to the read side by the
  // time its fall was, so no word buffered before or during the drops is
  // read after the gap ends.
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)
      overflow_gap <= 1'b0;
    else if (event_now)
      overflow_gap <= 1'b1;
    else if (!flag_q && !valid_q)
      overflow_gap <= 1'b0;

endmodule
