// ====================================================================
// reset_sync.sv  Reset synchroniser with scan bypass
// ====================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  (* keep *)
  logic bypass;

  // Asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end

  // Under scan the reset pin drives every register reset directly
  // The bypass net is kept, so that synthesis cannot fold the reset pin
  // into the logic behind it. A folded form read the raw reset into
  // clock gate enables in functional mode, where the mode holds it off.
  assign bypass    = test_mode ? test_rst_n : stage2;
  assign rst_out_n = bypass;

endmodule
