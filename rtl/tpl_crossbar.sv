// ============================================================================
// tpl_crossbar.sv
// Any of the samples to any time position
// ============================================================================

module tpl_crossbar #(
    parameter int NUM_SLICES = 24
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       apply,
    input  logic [6*2*NUM_SLICES-1:0]  next_position,
    input  logic [12*2*NUM_SLICES-1:0] samples,
    output logic [12*2*NUM_SLICES-1:0] placed
);

    localparam int SAMPLES = 2 * NUM_SLICES;
    localparam int LANES   = NUM_SLICES / 2;
    localparam int GROUPS  = SAMPLES / 8;

    // ------------------------------------------------------------------------
    // Bit columns
    // ------------------------------------------------------------------------

    logic [SAMPLES-1:0] column [12];

    for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_column
        for (genvar source = 0; source < SAMPLES; source++) begin : g_source
            assign column[bit_index][source] = samples[12*source + bit_index];
        end
    end

    // ------------------------------------------------------------------------
    // Lane rows
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < LANES; lane++) begin : g_row
        for (genvar slot = 0; slot < 4; slot++) begin : g_slot
            localparam int POSITION     = 4*lane + slot;
            localparam int RESET_SOURCE = 2*(POSITION % NUM_SLICES) + POSITION / NUM_SLICES;
            localparam logic [SAMPLES-1:0] RESET_SELECT = {{(SAMPLES-1){1'b0}}, 1'b1} << RESET_SOURCE;

            // One-hot select, decoded from the shadow table. A source number
            // past the last sample matches no bit, so the position carries 0.
            logic [SAMPLES-1:0] select_next;
            logic [SAMPLES-1:0] select_q;

            for (genvar source = 0; source < SAMPLES; source++) begin : g_decode
                assign select_next[source] = next_position[6*POSITION +: 6] == 6'(source);
            end

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    select_q <= RESET_SELECT;
                end else if (apply) begin
                    select_q <= select_next;
                end
            end

            // First stage ORs groups of eight sources, second stage the groups
            for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_bit
                logic [GROUPS-1:0] partial;
                logic [GROUPS-1:0] partial_q;
                logic              placed_q;

                for (genvar group = 0; group < GROUPS; group++) begin : g_group
                    assign partial[group] = |(select_q[8*group +: 8] & column[bit_index][8*group +: 8]);
                end

                always_ff @(posedge clk) begin
                    if (!rst_n) begin
                        partial_q <= '0;
                        placed_q  <= 1'b0;
                    end else begin
                        partial_q <= partial;
                        placed_q  <= |partial_q;
                    end
                end

                assign placed[12*POSITION + bit_index] = placed_q;
            end
        end
    end

endmodule
