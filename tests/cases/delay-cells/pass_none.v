// ==============================================================================
// pass_none.v
// Netlist without delay cells, which is a count of zero
// ==============================================================================

// args: --max-total 0
// expect: ^All +0 +0 +0 +0 +0$
// expect: ^delay-cells: PASS 0 delay cells

module pass_none (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;

  BUFx2_ASAP7_75t_R u1 (.A(a), .Y(n1));
  SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n1), .SE(1'b0), .SI(1'b0), .QN(y));
endmodule
