// ==============================================================================
// over_registers.v
// Two delay cells on register D and one on scan SI against a limit of two
// ==============================================================================

// args: --max-registers 2 --max-reg 5 --max-sram 10
// expect: ^delay-cells: FAIL register D, scan SI and other logic: 3 above the limit of 2 in

module over_registers (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q1;

  HB1xp67_ASAP7_75t_R h1 (.A(a), .Y(n1));
  HB1xp67_ASAP7_75t_R h2 (.A(n1), .Y(n2));
  HB2xp67_ASAP7_75t_R h3 (.A(b), .Y(n3));
  SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n2), .SE(1'b0), .SI(n3), .QN(q1));
  INVx1_ASAP7_75t_R u1 (.A(q1), .Y(y));
endmodule
