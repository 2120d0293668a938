// ==============================================================================
// over_sram.v
// Write data and write enable padded against an SRAM limit of one
// ==============================================================================

// args: --max-sram 1
// expect: ^delay-cells: FAIL SRAM inputs: 2 above the limit of 1 in

module over_sram (a, b, clk, y);
  input a;
  input b;
  input clk;
  output [1:0] y;
  wire n1;
  wire n2;

  HB3xp67_ASAP7_75t_R h1 (.A(a), .Y(n1));
  HB4xp67_ASAP7_75t_R h2 (.A(b), .Y(n2));
  fakeregfile_64x64 u_macro (.clk(clk), .wdata_in({n1, a}), .wen_in(n2), .rdata_out(y));
endmodule
