// ==============================================================================
// unknown_sink.v
// Delay cell on the SRAM clock pin, which fits no group
// ==============================================================================

// expect: ^delay-cells: FAIL cannot read the netlist: h1 drives u_macro/clk .*fits no group

module unknown_sink (a, clk, y);
  input a;
  input clk;
  output [1:0] y;
  wire n1;

  HB1xp67_ASAP7_75t_R h1 (.A(clk), .Y(n1));
  fakeregfile_64x64 u_macro (.clk(n1), .wdata_in({a, a}), .rdata_out(y));
endmodule
