// ============================================================================
// tpl_slice.sv
// Input, skew buffer and alignment of one slice
// ============================================================================

module tpl_slice (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic [27:0] slice_data,

    input  logic        apply,
    input  logic        pending,
    input  logic        next_enable,
    input  logic [6:0]  next_delay,
    input  logic [9:0]  next_trim,

    output logic        gated_clk,
    output logic [27:0] aligned,
    output logic        aligned_active,
    output logic [9:0]  trim
);

    // ------------------------------------------------------------------------
    // Active tables
    // ------------------------------------------------------------------------

    // Bit 0 belongs to the sample in the align register, bits 1 and 2 to
    // those in the two reconcile stages behind it.
    logic [2:0] active_q;
    logic [6:0] delay_q;
    logic [9:0] trim_q;
    logic       enable;

    assign enable = apply ? next_enable : active_q[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_q <= '1;
            delay_q  <= '0;
            trim_q   <= '0;
        end else begin
            active_q <= {active_q[1:0], enable};
            if (apply) begin
                delay_q <= next_delay;
                trim_q  <= next_trim;
            end
        end
    end

    assign aligned_active = active_q[0];
    assign trim           = trim_q;

    // ------------------------------------------------------------------------
    // Slice clock gate
    // ------------------------------------------------------------------------

    // The gate stays open until the last reconcile stage has taken its zeros,
    // and opens ahead of an apply that switches the slice on.
    logic gate_enable;

    assign gate_enable = (|active_q) | (pending & next_enable) | ~rst_n;

    tpl_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Write and read schedule
    // ------------------------------------------------------------------------

    logic       write_cycle_q;
    logic       write_enable_q;
    logic       read_enable_q;
    logic [5:0] write_address_q;
    logic [5:0] read_address_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_cycle_q   <= 1'b0;
            write_enable_q  <= 1'b0;
            read_enable_q   <= 1'b0;
            write_address_q <= '0;
            read_address_q  <= '0;
        end else begin
            write_cycle_q  <= ~write_cycle_q;
            write_enable_q <= ~write_cycle_q & enable;
            read_enable_q  <= write_cycle_q & enable;
            if (write_cycle_q) begin
                write_address_q <= write_address_q + 6'd1;
                read_address_q  <= write_address_q - delay_q[6:1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Input, pair, held and align registers
    // ------------------------------------------------------------------------

    logic [27:0] input_q;
    logic [27:0] pair_q;
    logic [27:0] held_q;
    logic [27:0] aligned_q;
    logic [55:0] read_data;
    logic        take_earlier;
    logic [27:0] selected;

    tpl_sram_2p #(.WIDTH(56)) u_sram (
        .clk           (clk),
        .write_enable  (write_enable_q),
        .write_address (write_address_q),
        .write_data    ({input_q, pair_q}),
        .read_enable   (read_enable_q),
        .read_address  (read_address_q),
        .read_data     (read_data)
    );

    // An even delay takes the earlier half on the write edge after the read
    // and the later half on the read edge. An odd delay takes the earlier
    // half on the next read edge and the later half from held_q after it.
    assign take_earlier = write_cycle_q ^ delay_q[0];
    assign selected     = take_earlier ? read_data[27:0] :
                          delay_q[0]   ? held_q : read_data[55:28];

    always_ff @(posedge gated_clk) begin
        if (!rst_n || !enable) begin
            input_q   <= '0;
            pair_q    <= '0;
            held_q    <= '0;
            aligned_q <= '0;
        end else begin
            input_q   <= slice_data;
            pair_q    <= input_q;
            held_q    <= read_data[55:28];
            aligned_q <= selected;
        end
    end

    assign aligned = aligned_q;

endmodule
