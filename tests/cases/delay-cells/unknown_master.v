// ==============================================================================
// unknown_master.v
// Delay cell master that the kit does not have
// ==============================================================================

// expect: ^delay-cells: FAIL cannot read the netlist: delay cell masters outside the kit's four: HB5xp67_ASAP7_75t_R

module unknown_master (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;

  HB5xp67_ASAP7_75t_R h1 (.A(a), .Y(n1));
  SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n1), .SE(1'b0), .SI(1'b0), .QN(y));
endmodule
