// ============================================================================
// tpl_lane_packer.sv
// Lane registers, lane valid and frame outputs
// ============================================================================

module tpl_lane_packer #(
    parameter int NUM_SLICES = 24
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_mode,

    input  logic                       apply,
    input  logic                       pending,
    input  logic [1:0]                 next_factor,
    input  logic [12*2*NUM_SLICES-1:0] placed,
    input  logic                       frame_start,
    input  logic                       frame_zero,
    input  logic                       frame_valid,

    output logic [24*NUM_SLICES-1:0]   lane_data,
    output logic [NUM_SLICES/2-1:0]    lane_valid,
    output logic                       lane_frame_start,
    output logic [7:0]                 lane_frame_count
);

    localparam int LANES = NUM_SLICES / 2;

    // ------------------------------------------------------------------------
    // Active lanes
    // ------------------------------------------------------------------------

    logic [LANES-1:0] next_on;
    logic [LANES-1:0] on;
    logic [LANES-1:0] on_q;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_next_on
        if (lane < LANES / 4) begin : g_quarter
            assign next_on[lane] = 1'b1;
        end else if (lane < LANES / 2) begin : g_half
            assign next_on[lane] = ~next_factor[1];
        end else begin : g_all
            assign next_on[lane] = next_factor == 2'd0;
        end
    end

    assign on = apply ? next_on : on_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            on_q <= '1;
        end else begin
            on_q <= on;
        end
    end

    // ------------------------------------------------------------------------
    // Lane registers
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic        gated_clk;
        logic [47:0] data_q;
        logic        valid_q;

        tpl_clock_gate u_gate (
            .clk         (clk),
            .enable      (on_q[lane] | (pending & next_on[lane]) | ~rst_n),
            .test_enable (test_mode),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (!rst_n || !on[lane]) begin
                data_q <= '0;
            end else begin
                data_q <= placed[48*lane +: 48];
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= on[lane] & frame_valid;
            end
        end

        assign lane_data[48*lane +: 48] = data_q;
        assign lane_valid[lane]         = valid_q;
    end

    // ------------------------------------------------------------------------
    // Frame start and count
    // ------------------------------------------------------------------------

    logic       frame_start_q;
    logic [7:0] frame_count_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_start_q <= 1'b0;
            frame_count_q <= '0;
        end else begin
            frame_start_q <= frame_start;
            if (frame_start) begin
                frame_count_q <= frame_zero ? 8'd0 : frame_count_q + 8'd1;
            end
        end
    end

    assign lane_frame_start = frame_start_q;
    assign lane_frame_count = frame_count_q;

endmodule
