// ============================================================================
// tpl_sram_2p.sv
// Two-port 64 x 64 SRAM wrapper
// ============================================================================

module tpl_sram_2p #(
    parameter int WIDTH = 56
) (
    input  logic             clk,
    input  logic             write_enable,
    input  logic [5:0]       write_address,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read_enable,
    input  logic [5:0]       read_address,
    output logic [WIDTH-1:0] read_data
);

    logic [63:0] macro_write_data;

    // Bits above WIDTH are written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] macro_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign macro_write_data = {{(64 - WIDTH){1'b0}}, write_data};

    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (macro_write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (macro_read_data)
    );

    assign read_data = macro_read_data[WIDTH-1:0];

endmodule
