// ==============================================================================
// unparseable.v
// Netlist cut short inside an instance
// ==============================================================================

// expect: ^delay-cells: FAIL cannot read the netlist: .*unparseable.v:[0-9]+: .*expected

module unparseable (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;

  HB1xp67_ASAP7_75t_R h1 (.A(a), .Y(n1));
  SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n1), .SE(1'b0),
endmodule
