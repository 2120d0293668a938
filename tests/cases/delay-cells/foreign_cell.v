// ==============================================================================
// foreign_cell.v
// Delay cell into a cell of another library
// ==============================================================================

// expect: ^delay-cells: FAIL cannot read the netlist: 1 masters are neither kit cells nor fakeregfile_64x64: sky130_fd_sc_hd__dfxtp_1

module foreign_cell (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1;

  HB1xp67_ASAP7_75t_R h1 (.A(a), .Y(n1));
  sky130_fd_sc_hd__dfxtp_1 r1 (.CLK(clk), .D(n1), .Q(y));
endmodule
