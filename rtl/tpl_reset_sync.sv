// ============================================================================
// tpl_reset_sync.sv
// Reset synchronizer, asserted at once, released after two edges
// ============================================================================

module tpl_reset_sync (
    input  logic clk,
    input  logic clear_n,
    input  logic data,
    input  logic test_mode,
    output logic rst_n
);

    logic first_qn;
    logic second_qn;

    // The kit flop stores its data inverted, so the stages are joined by an
    // inverter and the output is taken from QN through another.
    DFFASRHQNx1_ASAP7_75t_L u_first (
        .CLK    (clk),
        .D      (data),
        .RESETN (clear_n),
        .SETN   (1'b1),
        .QN     (first_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_second (
        .CLK    (clk),
        .D      (~first_qn),
        .RESETN (clear_n),
        .SETN   (1'b1),
        .QN     (second_qn)
    );

    // Held released in scan test
    assign rst_n = ~second_qn | test_mode;

endmodule
