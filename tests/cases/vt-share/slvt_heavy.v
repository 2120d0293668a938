// ==============================================================================
// slvt_heavy.v
// Netlist with four SLVT cells in ten
// ==============================================================================

// expect: ^vt-share: FAIL SLVT 4 of 10 standard cells

module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire q;

  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_SL u4 (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_R u5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R u7 (.A(n6), .Y(n7));
  OR2x2_ASAP7_75t_L u8 (.A(n7), .B(b), .Y(n8));
  DFFHQNx1_ASAP7_75t_L u9 (.CLK(clk), .D(n8), .QN(q));
  INVx1_ASAP7_75t_L u10 (.A(q), .Y(y));

  // Left out of the count
  TAPCELL_ASAP7_75t_R tap1 ();
  FILLER_ASAP7_75t_R fill1 ();
  FILLERxp5_ASAP7_75t_SL fill2 ();
endmodule
