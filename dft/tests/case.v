// ====================================================================
// case.v  Known-answer netlist of the pattern generator
// ====================================================================

module atpg_case (a, b, si, se, rstn, clka, clkb, y, so);
 input a;
 input b;
 input si;
 input se;
 input rstn;
 input clka;
 input clkb;
 output y;
 output so;

 wire n1;
 wire q1;
 wire t1;
 wire l1;
 wire ckn;
 wire q2;
 wire n3;
 wire gck;
 wire w;
 wire sp0;
 wire sp1;

 sg13g2_nand2_1 g1 (.A(a), .B(so), .Y(n1));
 sg13g2_sdfrbpq_1 r1 (.CLK(clka), .D(n1), .SCD(si), .SCE(se), .RESET_B(rstn), .Q(q1));
 sg13g2_tiehi th (.L_HI(t1));
 sg13g2_dllrq_1 lk (.D(q1), .GATE_N(clka), .RESET_B(t1), .Q(l1));
 sg13g2_inv_1 ci (.A(clkb), .Y(ckn));
 sg13g2_sdfrbpq_1 f2 (.CLK(ckn), .D(b), .SCD(l1), .SCE(se), .RESET_B(rstn), .Q(q2));
 sg13g2_xor2_1 g3 (.A(q1), .B(q2), .X(n3));
 sg13g2_slgcp_1 cg (.GATE(a), .SCE(se), .CLK(clkb), .GCLK(gck));
 sg13g2_sdfrbpq_1 r3 (.CLK(gck), .D(n3), .SCD(q2), .SCE(se), .RESET_B(rstn), .Q(so));
 sg13g2_and2_1 g4 (.A(q2), .B(b), .X(w));
 sg13g2_or2_1 g5 (.A(q2), .B(w), .X(y));
 sg13g2_tielo spare_tie (.L_LO(sp0));
 sg13g2_nand2_1 spare_nand (.A(sp0), .B(sp0), .Y(sp1));
endmodule
