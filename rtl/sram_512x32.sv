// ====================================================================
// sram_512x32.sv  512x32 single-port SRAM with read capture and test points
// ====================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] q,
  input  logic        func_hold,
  input  logic        scan_mode,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  localparam int OBSERVED = 32 + 30;
  localparam int TREES    = 8;

  logic                access;
  logic                bist_enable;
  logic                bist_select;
  logic [31:0]         dout;
  logic [OBSERVED-1:0] observed;
  logic [TREES-1:0]    compacted;
  (* keep *)
  logic [TREES-1:0]    obs;

  // Selects, held off around BIST and under scan
  // The scan instruction deselects the macro whatever the chains load
  // into the select registers, so that no capture pattern writes it.
  assign access      = men & ~func_hold & ~scan_mode;
  assign bist_enable = bist_en & ~scan_mode;
  assign bist_select = bist_men & ~scan_mode;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_select),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Read capture beside the macro pins
  // Under scan the capture takes the write data in place of DOUT, so
  // that the logic behind q is tested without the macro.
  always_ff @(posedge clk)
    q <= scan_mode ? din : dout;

  // Observation of the macro inputs
  // A_WEN and A_REN fall into neighbouring trees and the repeated BIST
  // data enters once, because XOR cancels a complement or a second copy.
  assign observed = {bist_din[0], bist_addr, bist_ren, bist_wen, bist_men, bist_select,
                     bist_en, bist_enable, func_hold, men, access, ~wen, wen, addr, din};

  always_comb begin
    compacted = '0;
    for (int i = 0; i < OBSERVED; i++)
      compacted[i % TREES] ^= observed[i];
  end

  // Captured under scan only
  // Nothing in the design reads obs, so it carries keep to stay through
  // synthesis. The scan chains are its only reader.
  always_ff @(posedge clk)
    if (scan_mode)
      obs <= compacted;

  // One access a cycle, at the macro pins
  one_access : assert property (@(posedge clk) !(access && bist_select));
  bist_access : assert property (@(posedge clk) bist_select |-> bist_enable);
  no_access_in_bist : assert property (@(posedge clk) access |-> !bist_enable);

  // Two idle cycles before and after each BIST enable edge
  // Unknown history at the start of simulation is not counted as an access.
  idle_before_bist : assert property (@(posedge clk) $rose(bist_enable) |-> $past(access, 1) !== 1'b1 && $past(access, 2) !== 1'b1);
  idle_after_bist : assert property (@(posedge clk) access |-> $past(bist_enable, 1) !== 1'b1 && $past(bist_enable, 2) !== 1'b1);

endmodule
