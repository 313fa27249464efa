// ====================================================================
// reply_decoder.sv  Framing, reply slots, code pulses and hit tables
// ====================================================================

module reply_decoder
  import pex_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             rd_side_reset,
  input  logic             scan_en,
  input  settings_t        settings,

  input  logic             word_valid,
  input  pulse_t           word,
  input  logic [10:0]      word_sample,
  input  logic [11:0]      word_az,
  input  logic             word_trigger,
  input  logic             word_mode_c,
  input  logic             word_range_valid,
  input  logic [15:0]      word_n,
  output logic             queue_room,

  output logic             store_rd_req,
  output logic [8:0]       store_rd_addr,
  input  logic             store_rd_gnt,
  input  pulse_t           store_rd_data,

  output logic [1:0]       hit_men,
  output logic [1:0]       hit_wen,
  output logic [1:0][8:0]  hit_addr,
  output logic [1:0][63:0] hit_din,
  input  logic [1:0][63:0] hit_q,

  output logic             drain_start,
  output logic [9:0]       drain_count,
  output logic [11:0]      drain_az,
  input  logic             hit_rd_en,
  input  logic [8:0]       hit_rd_addr,
  output logic [63:0]      hit_rd_data,

  output logic             evt_fifth_drop,
  output logic             evt_table_full,
  output logic             evt_decoded
);

  typedef struct packed {
    logic        trigger;
    logic        mode_c;
    logic [11:0] az;
    logic [10:0] sample;
    logic [9:0]  amp;
    logic [9:0]  angle;
    logic [15:0] n;
  } item_t;

  typedef enum logic [2:0] {
    IDLE,
    SWAP,
    FRAME_READ,
    FRAME_WAIT,
    FRAME_CHECK,
    DECIDE,
    CODE,
    FINISH
  } state_t;

  // Earliest F1 of a word: offset 2 puts it 405 samples back
  localparam logic [15:0] FIRST_REACH = 16'(FRAME_SAMPLES - 1);

  // Read address of F1 is s - 406 modulo 512
  localparam logic [8:0] FRAME_BACK = 9'(512 - FRAME_SAMPLES);

  state_t state;

  // Settings of other units and word fields decided elsewhere
  logic unused_inputs;

  assign unused_inputs = ^{settings.det_thresh, settings.rsls_margin, settings.rng_tol,
                           settings.az_win, settings.az_close, settings.code_tol,
                           settings.min_hits, settings.cal, word.zero, word.near_edge, word.above,
                           word.offset, store_rd_data.zero, store_rd_data.le};

  // ------------------------------------------------------------------
  // Word queue
  // ------------------------------------------------------------------

  // Only trigger words and leading edges that can close a frame are kept.
  logic  push;
  logic  pop;
  logic  queue_empty;
  item_t push_item;
  item_t head;

  assign push = word_valid & ~rd_side_reset
              & (word_trigger | (word.le & word_range_valid & (word_n >= FIRST_REACH)));

  assign push_item.trigger = word_trigger;
  assign push_item.mode_c  = word_mode_c;
  assign push_item.az      = word_az;
  assign push_item.sample  = word_sample;
  assign push_item.amp     = word.amp;
  assign push_item.angle   = word.angle;
  assign push_item.n       = word_n;

  assign pop = (state == IDLE) & ~queue_empty;

  // Eight words cover four replies decoded back to back while leading
  // edges keep arriving every second sample. The front end reads the
  // sample FIFO only while the queue has room (queue_room), so no word
  // meets a full queue and a backlog waits in the sample FIFO.
  decoder_queue #(
    .WIDTH ($bits(item_t)),
    .DEPTH (8)
  ) u_queue (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .clear      (rd_side_reset),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_item),
    .pop        (pop),
    .head       (head),
    .empty      (queue_empty),
    .room       (queue_room)
  );

  // Current word
  item_t current;
  logic  current_clk;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (current_clk)
  );

  always_ff @(posedge current_clk)
    current <= head;

  logic unused_current;

  assign unused_current = current.trigger;

  // ------------------------------------------------------------------
  // Pulse store reads
  // ------------------------------------------------------------------

  logic       code_issue;
  logic [3:0] issued;
  logic [3:0] returned;
  logic [1:0] return_pipe;
  logic       code_return;

  assign code_issue    = (state == CODE) & (issued != 4'd12);
  assign store_rd_req  = (state == FRAME_READ) | code_issue;
  assign code_return   = return_pipe[1];

  // ------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------

  logic signed [11:0] frame_amp_low;
  logic signed [11:0] frame_amp_high;
  logic signed [11:0] frame_angle_low;
  logic signed [11:0] frame_angle_high;
  logic [2:0]         n_reach;
  logic               frame_amp_ok;
  logic               frame_angle_ok;
  logic               frame_n_ok;
  logic               frame_found;
  logic [1:0]         first_offset;
  logic [9:0]         first_amp;
  logic [9:0]         first_angle;
  logic [3:0]         occupied;
  logic [3:0]         occupied_held;

  // F2 bounds, and n against s - s1 of 405, 406 and 407 samples
  always_ff @(posedge clk) begin
    if (state == FRAME_READ) begin
      frame_amp_low    <= $signed({2'b00, current.amp}) - $signed({2'b00, settings.amp_tol});
      frame_amp_high   <= $signed({2'b00, current.amp}) + $signed({2'b00, settings.amp_tol});
      frame_angle_low  <= 12'($signed(current.angle)) - $signed({2'b00, settings.ang_tol});
      frame_angle_high <= 12'($signed(current.angle)) + $signed({2'b00, settings.ang_tol});
      n_reach[0]       <= current.n >= 16'(FRAME_SAMPLES - 1);
      n_reach[1]       <= current.n >= 16'(FRAME_SAMPLES);
      n_reach[2]       <= current.n >= 16'(FRAME_SAMPLES + 1);
    end
  end

  assign frame_amp_ok   = $signed({2'b00, store_rd_data.amp}) >= frame_amp_low
                        && $signed({2'b00, store_rd_data.amp}) <= frame_amp_high;
  assign frame_angle_ok = 12'($signed(store_rd_data.angle)) >= frame_angle_low
                        && 12'($signed(store_rd_data.angle)) <= frame_angle_high;

  always_comb begin
    case (store_rd_data.offset)
      2'd0:    frame_n_ok = n_reach[1];
      2'd1:    frame_n_ok = n_reach[2];
      2'd2:    frame_n_ok = n_reach[0];
      default: frame_n_ok = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_found   <= 1'b0;
      first_offset  <= 2'd0;
      occupied_held <= 4'b0000;
    end else if (state == FRAME_CHECK) begin
      frame_found   <= store_rd_data.near_edge & frame_amp_ok & frame_angle_ok & frame_n_ok;
      first_offset  <= store_rd_data.offset;
      occupied_held <= occupied;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FRAME_CHECK) begin
      first_amp   <= store_rd_data.amp;
      first_angle <= store_rd_data.angle;
    end
  end

  // ------------------------------------------------------------------
  // Slots
  // ------------------------------------------------------------------

  logic        slot_free;
  logic [1:0]  free_slot;
  logic        allocate;
  logic [10:0] first_back;
  logic [8:0]  code_step;
  logic [10:0] first_sample;
  logic [3:0]  others;
  logic [11:0] shared;
  logic [11:0] shared_held;
  logic        code_start;
  logic        shared_start;

  assign slot_free = ~&occupied_held;

  always_comb begin
    if (!occupied_held[0])
      free_slot = 2'd0;
    else if (!occupied_held[1])
      free_slot = 2'd1;
    else if (!occupied_held[2])
      free_slot = 2'd2;
    else
      free_slot = 2'd3;
  end

  assign allocate = (state == DECIDE) & frame_found & slot_free;

  // s - s1 is 406, 407 or 405 for offsets 0, 1 and 2, and the first
  // code position s1 + 29 is reached from s in one step modulo 512
  always_comb begin
    case (first_offset)
      2'd1: begin
        first_back = 11'(FRAME_SAMPLES + 1);
        code_step  = 9'(512 + CODE_SAMPLES - FRAME_SAMPLES - 1);
      end
      2'd2: begin
        first_back = 11'(FRAME_SAMPLES - 1);
        code_step  = 9'(512 + CODE_SAMPLES - FRAME_SAMPLES + 1);
      end
      default: begin
        first_back = 11'(FRAME_SAMPLES);
        code_step  = 9'(512 + CODE_SAMPLES - FRAME_SAMPLES);
      end
    endcase
  end

  decoder_slots u_slots (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .clear          (rd_side_reset),
    .stream_valid   (word_valid),
    .stream_sample  (word_sample),
    .last_sample    (current.sample),
    .occupied       (occupied),
    .allocate       (allocate),
    .allocate_slot  (free_slot),
    .allocate_last  (current.sample),
    .allocate_first (current.sample - first_back),
    .hold_leads     (code_start),
    .first_sample   (first_sample),
    .others         (others),
    .shared         (shared)
  );

  // ------------------------------------------------------------------
  // Reply set-up
  // ------------------------------------------------------------------

  logic signed [11:0] code_amp_low;
  logic signed [11:0] code_amp_high;
  logic signed [11:0] code_angle_low;
  logic signed [11:0] code_angle_high;
  logic [15:0]        first_n;
  logic [13:0]        azimuth;
  logic [11:0]        range_fraction;
  logic [16:0]        range_sum;
  logic [15:0]        range_value;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      others       <= 4'b0000;
      code_start   <= 1'b0;
      shared_start <= 1'b0;
    end else begin
      code_start   <= allocate;
      shared_start <= code_start;
      if (allocate)
        others <= occupied_held;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      first_sample    <= current.sample - first_back;
      first_n         <= current.n - 16'(first_back);
      azimuth         <= {current.az, 2'b00} + 14'($signed(first_angle));
      code_amp_low    <= $signed({2'b00, first_amp}) - $signed({2'b00, settings.amp_tol});
      code_amp_high   <= $signed({2'b00, first_amp}) + $signed({2'b00, settings.amp_tol});
      code_angle_low  <= 12'($signed(first_angle)) - $signed({2'b00, settings.ang_tol});
      code_angle_high <= 12'($signed(first_angle)) + $signed({2'b00, settings.ang_tol});
    end
    if (shared_start)
      shared_held <= shared;
    else if (code_return)
      shared_held <= {1'b0, shared_held[11:1]};
  end

  // Range of F1, n1 * 4244 / 4096 = n1 + n1 * 37 / 1024, over two cycles
  assign range_sum = {1'b0, first_n} + {5'd0, range_fraction};

  always_ff @(posedge clk) begin
    if (state == CODE) begin
      range_fraction <= 12'(({6'd0, first_n} * 22'd37) >> 10);
      range_value   <= range_sum[16] ? 16'hFFFF : range_sum[15:0];
    end
  end

  // ------------------------------------------------------------------
  // Code pulses
  // ------------------------------------------------------------------

  logic        code_amp_ok;
  logic        code_angle_ok;
  logic        code_match;
  logic        code_bit;
  logic        code_conf;
  logic [11:0] bits_held;
  logic [11:0] conf_held;

  assign code_amp_ok   = $signed({2'b00, store_rd_data.amp}) >= code_amp_low
                       && $signed({2'b00, store_rd_data.amp}) <= code_amp_high;
  assign code_angle_ok = 12'($signed(store_rd_data.angle)) >= code_angle_low
                       && 12'($signed(store_rd_data.angle)) <= code_angle_high;
  assign code_match    = code_amp_ok & code_angle_ok;

  assign code_bit  = store_rd_data.near_edge & code_match;
  assign code_conf = store_rd_data.near_edge ? code_match & ~shared_held[0]
                                        : ~store_rd_data.above;

  // Bits in read order C1 A1 C2 A2 C4 A4 B1 D1 B2 D2 B4 D4, first at bit 0
  always_ff @(posedge clk) begin
    if (code_return) begin
      bits_held <= {code_bit, bits_held[11:1]};
      conf_held <= {code_conf, conf_held[11:1]};
    end
  end

  logic [11:0] code;
  logic [11:0] conf;

  assign code = {bits_held[5], bits_held[3], bits_held[1], bits_held[10], bits_held[8], bits_held[6],
                 bits_held[4], bits_held[2], bits_held[0], bits_held[11], bits_held[9], bits_held[7]};
  assign conf = {conf_held[5], conf_held[3], conf_held[1], conf_held[10], conf_held[8], conf_held[6],
                 conf_held[4], conf_held[2], conf_held[0], conf_held[11], conf_held[9], conf_held[7]};

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  logic       write_table;
  logic [9:0] table_count;
  logic       sweep_mode_c;
  logic       hit_write;
  logic       hit_write_table;
  logic [8:0] hit_write_addr;
  logic       table_full;

  assign table_full = table_count[9];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state         <= IDLE;
      store_rd_addr <= 9'd0;
      issued        <= 4'd0;
      returned      <= 4'd0;
      return_pipe   <= 2'b00;
    end else if (rd_side_reset) begin
      state         <= IDLE;
      store_rd_addr <= 9'd0;
      issued        <= 4'd0;
      returned      <= 4'd0;
      return_pipe   <= 2'b00;
    end else begin
      return_pipe <= {return_pipe[0], code_issue & store_rd_gnt};
      case (state)
        IDLE: begin
          if (!queue_empty) begin
            store_rd_addr <= head.sample[8:0] + FRAME_BACK;
            state         <= head.trigger ? SWAP : FRAME_READ;
          end
        end
        SWAP: begin
          state <= IDLE;
        end
        FRAME_READ: begin
          if (store_rd_gnt)
            state <= FRAME_WAIT;
        end
        FRAME_WAIT: begin
          state <= FRAME_CHECK;
        end
        FRAME_CHECK: begin
          state <= DECIDE;
        end
        DECIDE: begin
          issued   <= 4'd0;
          returned <= 4'd0;
          if (allocate) begin
            store_rd_addr <= current.sample[8:0] + code_step;
            state         <= CODE;
          end else begin
            state <= IDLE;
          end
        end
        CODE: begin
          if (code_issue && store_rd_gnt) begin
            issued        <= issued + 4'd1;
            store_rd_addr <= store_rd_addr + ((issued == 4'd5) ? 9'(2 * CODE_SAMPLES) : 9'(CODE_SAMPLES));
          end
          if (code_return) begin
            returned <= returned + 4'd1;
            if (returned == 4'd11)
              state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Tables, hand-over and events
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_table     <= 1'b0;
      table_count     <= 10'd0;
      sweep_mode_c    <= 1'b0;
      drain_start     <= 1'b0;
      drain_count     <= 10'd0;
      drain_az        <= 12'd0;
      hit_write       <= 1'b0;
      hit_write_table <= 1'b0;
      hit_write_addr  <= 9'd0;
      evt_fifth_drop  <= 1'b0;
      evt_table_full  <= 1'b0;
      evt_decoded     <= 1'b0;
    end else begin
      drain_start    <= 1'b0;
      hit_write      <= 1'b0;
      evt_fifth_drop <= 1'b0;
      evt_table_full <= 1'b0;
      evt_decoded    <= 1'b0;
      if (state == SWAP && !rd_side_reset) begin
        drain_start  <= 1'b1;
        drain_count  <= table_count;
        drain_az     <= current.az;
        write_table  <= ~write_table;
        table_count  <= 10'd0;
        sweep_mode_c <= current.mode_c;
      end
      if (state == DECIDE && frame_found && !slot_free && !rd_side_reset)
        evt_fifth_drop <= 1'b1;
      if (state == FINISH && !rd_side_reset) begin
        evt_decoded     <= 1'b1;
        evt_table_full  <= table_full;
        hit_write       <= ~table_full;
        hit_write_table <= write_table;
        hit_write_addr  <= table_count[8:0];
        if (!table_full)
          table_count <= table_count + 10'd1;
      end
    end
  end

  // Hit word
  hit_t hit_word;
  logic hit_clk;

  clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (state == FINISH),
    .test_enable (scan_en),
    .gclk        (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_word.range   <= range_value;
    hit_word.az      <= azimuth;
    hit_word.code    <= code;
    hit_word.conf    <= conf;
    hit_word.mode_c  <= sweep_mode_c;
    hit_word.garbled <= ~&conf;
    hit_word.zero    <= 8'd0;
  end

  // ------------------------------------------------------------------
  // Hit table ports
  // ------------------------------------------------------------------

  logic       drain_table;
  logic       read_table;
  logic [2:0] read_table_pipe;

  assign drain_table = ~write_table;

  // A read comes one cycle after its issue, so it takes the table that was
  // handed over when it issued, even where a swap falls between the two
  assign read_table = read_table_pipe[0];

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic table_write;
    logic table_read;

    assign table_write = hit_write && hit_write_table == 1'(t);
    assign table_read  = hit_rd_en && read_table == 1'(t);
    assign hit_men[t]  = table_write | table_read;
    assign hit_wen[t]  = table_write;
    assign hit_addr[t] = table_write ? hit_write_addr : hit_rd_addr;
    assign hit_din[t]  = hit_word;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      read_table_pipe <= 3'b000;
    else
      read_table_pipe <= {read_table_pipe[1:0], drain_table};
  end

  assign hit_rd_data = hit_q[read_table_pipe[2]];

  // The correlator never reads the table being written
  one_table_access : assert property (@(posedge clk)
                                      hit_write && hit_rd_en |-> hit_write_table != read_table);

endmodule
