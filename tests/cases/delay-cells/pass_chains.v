// ==============================================================================
// pass_chains.v
// One delay chain into each group, within every limit
// ==============================================================================

// args: --max-total 7 --max-sram 3 --max-reg 1 --max-scan 1 --max-other 2
// expect: ^SRAM write data +1 +1 +0 +0 +2$
// expect: ^SRAM address, enable +0 +0 +1 +0 +1$
// expect: ^Register D +1 +0 +0 +0 +1$
// expect: ^Scan SI +1 +0 +0 +0 +1$
// expect: ^Other logic +0 +1 +0 +1 +2$
// expect: \(1 here\)
// expect: ^delay-cells: PASS 7 delay cells

module pass_chains (a, b, clk, scan_in, y);
  input a;
  input b;
  input clk;
  input scan_in;
  output y;
  wire [1:0] address;
  wire [1:0] data;
  wire [1:0] read;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire q1;
  wire q2;
  wire q3;

  assign y = n7;

  // write data through two cells
  HB1xp67_ASAP7_75t_R h1 (.A(a), .Y(n1));
  HB2xp67_ASAP7_75t_R h2 (.A(n1), .Y(data[0]));
  BUFx2_ASAP7_75t_R u1 (.A(b), .Y(data[1]));

  // address bit 1, reached through the whole vector
  HB3xp67_ASAP7_75t_R h3 (.A(b), .Y(address[1]));
  BUFx2_ASAP7_75t_R u2 (.A(a), .Y(address[0]));

  fakeregfile_64x64 \g_slice[0].u_macro  (.clk(clk),
    .waddr_in(address),
    .wdata_in({data[1], data[0]}),
    .wen_in(1'b1),
    .rdata_out(read));

  // register D and scan SI
  HB1xp67_ASAP7_75t_R h4 (.A(read[0]), .Y(n4));
  HB1xp67_ASAP7_75t_R h5 (.A(scan_in), .Y(n5));
  SDFHx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n4), .SE(b), .SI(n5), .QN(q1));

  // scan SI and logic on one net
  HB4xp67_ASAP7_75t_R h6 (.A(q1), .Y(n6));
  SDFHx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(read[1]), .SE(b), .SI(n6), .QN(q2));
  NAND2xp5_ASAP7_75t_R u3 (.A(n6), .B(q2), .Y(q3));

  // output port through an assign
  HB2xp67_ASAP7_75t_R h7 (.A(q3), .Y(n7));
endmodule
