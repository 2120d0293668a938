// ============================================================================
// tpl_frame_timer.sv
// Frame counter, SYSREF restart and table apply bits
// ============================================================================

module tpl_frame_timer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sysref,

    input  logic        apply_request,
    input  logic        holdoff_request,
    input  logic [15:0] next_frame_length,

    output logic        apply_slice,
    output logic        apply_crossbar,
    output logic        apply_lane,
    output logic        apply_done,
    output logic        frame_start_lane,
    output logic        frame_zero_lane,
    output logic        frame_valid_lane,
    output logic        lanes_valid,
    output logic        sysref_seen
);

    // Cycles without valid lanes from a frame start that begins a hold-off,
    // less the frame-start cycle itself
    localparam logic [7:0] HOLDOFF_CYCLES = 8'd135;

    // ------------------------------------------------------------------------
    // SYSREF capture and rising edge
    // ------------------------------------------------------------------------

    logic       sysref_q;
    logic       sysref_last_q;
    logic [1:0] restart_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sysref_q      <= 1'b0;
            sysref_last_q <= 1'b0;
            restart_q     <= '0;
        end else begin
            sysref_q      <= sysref;
            sysref_last_q <= sysref_q;
            restart_q     <= {restart_q[0], sysref_q & ~sysref_last_q};
        end
    end

    // ------------------------------------------------------------------------
    // Frame counter
    // ------------------------------------------------------------------------

    // The counter runs one cycle ahead of the align register, so that its
    // bits can switch the slices on the edge that aligns a new frame.
    logic        first_q;
    logic        start_q;
    logic        zero_q;
    logic        apply_q;
    logic [15:0] left_q;
    logic [15:0] length_q;
    logic        seen_q;

    logic        restart;
    logic        start;
    logic        apply;
    logic [15:0] next_length;

    assign restart     = restart_q[1] | first_q;
    assign start       = restart | left_q == 16'd0;
    assign apply       = start & apply_request & ~apply_q;
    assign next_length = next_frame_length < 16'd8 ? 16'd7 : next_frame_length - 16'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_q  <= 1'b1;
            start_q  <= 1'b0;
            zero_q   <= 1'b0;
            apply_q  <= 1'b0;
            left_q   <= '0;
            length_q <= 16'd255;
            seen_q   <= 1'b0;
        end else begin
            first_q <= 1'b0;
            start_q <= start;
            zero_q  <= restart;
            apply_q <= apply;
            if (apply) begin
                length_q <= next_length;
            end
            if (!start) begin
                left_q <= left_q - 16'd1;
            end else if (apply) begin
                left_q <= next_length;
            end else begin
                left_q <= length_q;
            end
            if (restart_q[1]) begin
                seen_q <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Hold-off
    // ------------------------------------------------------------------------

    logic       valid_q;
    logic [7:0] wait_q;
    logic       holdoff;

    assign holdoff = start & (first_q | (apply & holdoff_request));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            wait_q  <= '0;
        end else if (holdoff) begin
            valid_q <= 1'b0;
            wait_q  <= HOLDOFF_CYCLES;
        end else if (wait_q != 8'd0) begin
            valid_q <= 1'b0;
            wait_q  <= wait_q - 8'd1;
        end else begin
            valid_q <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Bits that travel with the samples
    // ------------------------------------------------------------------------

    // Bit 0 goes with the align register, bits 1 and 2 with the reconcile
    // stages, 3 and 4 with the crossbar and 5 with the lane register.
    logic [4:0] start_pipe_q;
    logic [4:0] zero_pipe_q;
    logic [5:0] valid_pipe_q;
    logic [5:0] apply_pipe_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_pipe_q <= '0;
            zero_pipe_q  <= '0;
            valid_pipe_q <= '0;
            apply_pipe_q <= '0;
        end else begin
            start_pipe_q <= {start_pipe_q[3:0], start_q};
            zero_pipe_q  <= {zero_pipe_q[3:0], zero_q};
            valid_pipe_q <= {valid_pipe_q[4:0], valid_q};
            apply_pipe_q <= {apply_pipe_q[4:0], apply_q};
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign apply_slice      = apply_q;
    assign apply_crossbar   = apply_pipe_q[1];
    assign apply_lane       = apply_pipe_q[4];
    assign apply_done       = apply_pipe_q[5];
    assign frame_start_lane = start_pipe_q[4];
    assign frame_zero_lane  = zero_pipe_q[4];
    assign frame_valid_lane = valid_pipe_q[4];
    assign lanes_valid      = valid_pipe_q[5];
    assign sysref_seen      = seen_q;

endmodule
