// ====================================================================
// decoder_queue.sv  In-order queue of words awaiting the decoder
// ====================================================================

module decoder_queue #(
  parameter int WIDTH = 61,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             clear,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             room
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   level;
  logic [WIDTH-1:0]         entry [DEPTH];
  logic                     full;
  logic                     write;
  logic                     read;

  assign write = push & ~full;
  assign read  = pop & ~empty;
  assign empty = (level == '0);
  assign full  = (level == (POINTER_WIDTH + 1)'(DEPTH));
  assign head  = entry[read_pointer];

  // Room for a read of the sample FIFO: the word being read and the two
  // that can still be in the front end's pipeline, since it reads at most
  // every second cycle and takes four cycles to push
  assign room  = (level <= (POINTER_WIDTH + 1)'(DEPTH - 3));

  // Pointers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (read)
        read_pointer <= read_pointer + 1'b1;
      if (write & ~read)
        level <= level + 1'b1;
      else if (read & ~write)
        level <= level - 1'b1;
    end
  end

  // Storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk)
      data <= push_data;

    assign entry[i] = data;
  end

  no_overrun : assert property (@(posedge clk) push |-> !full);

endmodule
