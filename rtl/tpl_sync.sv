// ============================================================================
// tpl_sync.sv
// Two-flop synchronizer
// ============================================================================

module tpl_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] first_q;
    logic [WIDTH-1:0] second_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_q  <= '0;
            second_q <= '0;
        end else begin
            first_q  <= data_in;
            second_q <= first_q;
        end
    end

    assign data_out = second_q;

endmodule
