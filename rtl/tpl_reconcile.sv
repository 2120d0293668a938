// ============================================================================
// tpl_reconcile.sv
// Gain-stage halving, offset trim and saturation of one sample
// ============================================================================

module tpl_reconcile (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        active,
    input  logic [9:0]  trim,
    input  logic [13:0] sample,
    output logic [11:0] result
);

    // ------------------------------------------------------------------------
    // Halve and trim
    // ------------------------------------------------------------------------

    logic [12:0] code;
    logic        flag;
    logic [13:0] base;
    logic        round_up;
    logic [13:0] sum;
    logic [13:0] sum_q;

    assign code = sample[12:0];
    assign flag = sample[13];

    // Half to even: an odd code rounds up only when its halved value is odd
    assign base     = flag ? {{2{code[12]}}, code[12:1]} : {code[12], code};
    assign round_up = flag & code[0] & code[1];
    assign sum      = base + {{4{trim[9]}}, trim} + {13'd0, round_up};

    always_ff @(posedge clk) begin
        if (!rst_n || !active) begin
            sum_q <= '0;
        end else begin
            sum_q <= sum;
        end
    end

    // ------------------------------------------------------------------------
    // Saturate to 12 bits
    // ------------------------------------------------------------------------

    logic        in_range;
    logic [11:0] saturated;
    logic [11:0] result_q;

    assign in_range  = sum_q[13:11] == 3'b000 || sum_q[13:11] == 3'b111;
    assign saturated = in_range  ? sum_q[11:0] :
                       sum_q[13] ? 12'h800 : 12'h7ff;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_q <= '0;
        end else begin
            result_q <= saturated;
        end
    end

    assign result = result_q;

endmodule
