// ============================================================================
// tpl_config.sv
// Packet engine and shadow and active register file
// ============================================================================

module tpl_config #(
    parameter int NUM_SLICES = 24
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      engine_rst_n,

    input  logic                      command_valid,
    // Bits 28:24 of a header are reserved and ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]               command,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                      command_ready,
    output logic                      response_valid,
    output logic [31:0]               response,
    input  logic                      response_ready,

    input  logic                      apply_taken,
    input  logic                      apply_done,
    input  logic                      lanes_valid,
    input  logic                      sysref_seen,

    output logic                      apply_request,
    output logic                      holdoff_request,
    output logic                      pending,
    output logic [1:0]                shadow_factor,
    output logic [NUM_SLICES-1:0]     shadow_mask,
    output logic [15:0]               shadow_frame_length,
    output logic [7*NUM_SLICES-1:0]   shadow_delay,
    output logic [10*NUM_SLICES-1:0]  shadow_trim,
    output logic [6*2*NUM_SLICES-1:0] shadow_position
);

    localparam int POSITIONS     = 2 * NUM_SLICES;
    localparam int LANES         = NUM_SLICES / 2;
    localparam int SLICE_BITS    = $clog2(NUM_SLICES);
    localparam int POSITION_BITS = $clog2(POSITIONS);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [15:0] ADDRESS_ID           = 16'h0000;
    localparam logic [15:0] ADDRESS_FACTOR       = 16'h0002;
    localparam logic [15:0] ADDRESS_MASK         = 16'h0003;
    localparam logic [15:0] ADDRESS_FRAME_LENGTH = 16'h0004;
    localparam logic [15:0] ADDRESS_DELAY        = 16'h0100;
    localparam logic [15:0] ADDRESS_TRIM         = 16'h0200;
    localparam logic [15:0] ADDRESS_POSITION     = 16'h0300;

    // No register is wider than 24 bits, ID included
    localparam logic [23:0] ID = {8'ha7, 8'(LANES), 8'(NUM_SLICES)};

    localparam logic [1:0] STATUS_OK        = 2'd0;
    localparam logic [1:0] STATUS_MALFORMED = 2'd1;
    localparam logic [1:0] STATUS_TOO_LONG  = 2'd2;
    localparam logic [1:0] STATUS_UNMAPPED  = 2'd3;

    typedef enum logic [2:0] {
        SKIP,
        HEADER,
        CHECK,
        WRITE,
        WAIT,
        REPLY,
        FETCH,
        PUSH
    } state_t;

    // ------------------------------------------------------------------------
    // Packet engine
    // ------------------------------------------------------------------------

    state_t      state_q;
    logic [1:0]  op_q;
    logic [7:0]  length_q;
    logic [15:0] address_q;
    logic [16:0] last_q;
    logic [15:0] cursor_q;
    logic [6:0]  remaining_q;
    logic [1:0]  status_q;
    logic        lost_q;
    logic        touched_q;
    logic [23:0] read_word_q;

    logic        header_slot;
    logic        take_header;
    logic        take_stray;
    logic        take_payload;
    logic        cut;
    logic        commit;
    logic        reload;
    logic        store;
    logic        touched;
    logic [23:0] read_value;

    assign header_slot  = state_q == SKIP || state_q == HEADER;
    assign take_header  = header_slot & ~pending & command_valid & command[31];
    assign take_stray   = header_slot & ~pending & command_valid & ~command[31];
    assign take_payload = state_q == WRITE && command_valid && !command[31];
    assign cut          = state_q == WRITE && command_valid && command[31];

    // A cut header stays in the FIFO and is read again as a new packet
    assign command_ready = (header_slot & ~pending) | (state_q == WRITE && !command[31]);

    // Checks in the order of their priority
    logic [16:0] first;
    logic        malformed;
    logic        too_long;
    logic        readable;
    logic        writable;
    logic        unmapped;
    logic [1:0]  status;

    function automatic logic covers(input logic [16:0] low, input logic [16:0] high,
                                    input logic [16:0] base, input logic [16:0] count);
        return low >= base && high < base + count;
    endfunction

    assign first     = {1'b0, address_q};
    assign malformed = op_q[1] || length_q == 8'd0;
    assign too_long  = length_q > 8'd64;
    assign readable  = covers(first, last_q, 17'(ADDRESS_ID), 17'd5) ||
                       covers(first, last_q, 17'(ADDRESS_DELAY), 17'(NUM_SLICES)) ||
                       covers(first, last_q, 17'(ADDRESS_TRIM), 17'(NUM_SLICES)) ||
                       covers(first, last_q, 17'(ADDRESS_POSITION), 17'(POSITIONS));
    assign writable  = covers(first, last_q, 17'(ADDRESS_FACTOR), 17'd3) ||
                       covers(first, last_q, 17'(ADDRESS_DELAY), 17'(NUM_SLICES)) ||
                       covers(first, last_q, 17'(ADDRESS_TRIM), 17'(NUM_SLICES)) ||
                       covers(first, last_q, 17'(ADDRESS_POSITION), 17'(POSITIONS));
    assign unmapped  = op_q[0] ? !readable : !writable;
    assign status    = malformed ? STATUS_MALFORMED :
                       too_long  ? STATUS_TOO_LONG  :
                       unmapped  ? STATUS_UNMAPPED  : STATUS_OK;

    always_ff @(posedge clk) begin
        if (!engine_rst_n) begin
            state_q     <= SKIP;
            op_q        <= '0;
            length_q    <= '0;
            address_q   <= '0;
            last_q      <= '0;
            cursor_q    <= '0;
            remaining_q <= '0;
            status_q    <= STATUS_OK;
            lost_q      <= 1'b1;
            touched_q   <= 1'b0;
            read_word_q <= '0;
        end else begin
            case (state_q)
                SKIP, HEADER: begin
                    if (take_header) begin
                        op_q        <= command[30:29];
                        length_q    <= command[23:16];
                        address_q   <= command[15:0];
                        last_q      <= {1'b0, command[15:0]} + {9'd0, command[23:16]} - 17'd1;
                        cursor_q    <= command[15:0];
                        remaining_q <= command[22:16];
                        state_q     <= CHECK;
                    end else if (take_stray && state_q == HEADER) begin
                        lost_q <= 1'b1;
                    end
                end
                CHECK: begin
                    status_q  <= status;
                    touched_q <= 1'b0;
                    state_q   <= status == STATUS_OK && !op_q[0] ? WRITE : REPLY;
                end
                WRITE: begin
                    if (cut) begin
                        status_q <= STATUS_MALFORMED;
                        state_q  <= REPLY;
                    end else if (take_payload) begin
                        cursor_q    <= cursor_q + 16'd1;
                        remaining_q <= remaining_q - 7'd1;
                        touched_q   <= touched;
                        if (remaining_q == 7'd1) begin
                            state_q <= WAIT;
                        end
                    end
                end
                WAIT: begin
                    if (!pending) begin
                        state_q <= REPLY;
                    end
                end
                // A rejected or cut request is followed by SKIP. After a cut
                // the new header is still at the head of the FIFO, and SKIP
                // takes a header exactly as HEADER does.
                REPLY: begin
                    if (response_ready) begin
                        lost_q  <= 1'b0;
                        state_q <= status_q != STATUS_OK ? SKIP :
                                   op_q[0]               ? FETCH : HEADER;
                    end
                end
                FETCH: begin
                    read_word_q <= read_value;
                    state_q     <= PUSH;
                end
                default: begin
                    if (response_ready) begin
                        cursor_q    <= cursor_q + 16'd1;
                        remaining_q <= remaining_q - 7'd1;
                        state_q     <= remaining_q == 7'd1 ? HEADER : FETCH;
                    end
                end
            endcase
        end
    end

    assign response_valid = state_q == REPLY || state_q == PUSH;
    assign response       = state_q == PUSH ? {8'd0, read_word_q} :
                            {1'b1, op_q, 1'b0, status_q, lost_q, 1'b0, length_q, address_q};

    // ------------------------------------------------------------------------
    // Shadow and active register file
    // ------------------------------------------------------------------------

    // The range check has already confined the cursor to mapped registers,
    // so region and index bits alone select one.
    logic [1:0]               region;
    logic [SLICE_BITS-1:0]    slice_index;
    logic [POSITION_BITS-1:0] position_index;

    assign region         = cursor_q[9:8];
    assign slice_index    = cursor_q[SLICE_BITS-1:0];
    assign position_index = cursor_q[POSITION_BITS-1:0];

    assign store   = take_payload & engine_rst_n;
    assign commit  = store && remaining_q == 7'd1;
    assign reload  = cut | ~engine_rst_n;
    assign touched = touched_q | (store & (cursor_q == ADDRESS_FACTOR || cursor_q == ADDRESS_MASK || region == 2'd1));

    logic [1:0]            shadow_factor_q;
    logic [1:0]            active_factor_q;
    logic [NUM_SLICES-1:0] shadow_mask_q;
    logic [NUM_SLICES-1:0] active_mask_q;
    logic [15:0]           shadow_length_q;
    logic [15:0]           active_length_q;
    logic [6:0]            active_delay_q    [NUM_SLICES];
    logic [9:0]            active_trim_q     [NUM_SLICES];
    logic [5:0]            active_position_q [POSITIONS];

    // Single registers
    logic [1:0]            factor_written;
    logic [NUM_SLICES-1:0] mask_written;
    logic [15:0]           length_written;

    assign factor_written = store && cursor_q == ADDRESS_FACTOR       ? command[1:0]            : shadow_factor_q;
    assign mask_written   = store && cursor_q == ADDRESS_MASK         ? command[NUM_SLICES-1:0] : shadow_mask_q;
    assign length_written = store && cursor_q == ADDRESS_FRAME_LENGTH ? command[15:0]           : shadow_length_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shadow_factor_q <= '0;
            active_factor_q <= '0;
            shadow_mask_q   <= '1;
            active_mask_q   <= '1;
            shadow_length_q <= 16'd256;
            active_length_q <= 16'd256;
        end else begin
            shadow_factor_q <= reload ? active_factor_q : factor_written;
            shadow_mask_q   <= reload ? active_mask_q   : mask_written;
            shadow_length_q <= reload ? active_length_q : length_written;
            if (commit) begin
                active_factor_q <= factor_written;
                active_mask_q   <= mask_written;
                active_length_q <= length_written;
            end
        end
    end

    assign shadow_factor       = shadow_factor_q;
    assign shadow_mask         = shadow_mask_q;
    assign shadow_frame_length = shadow_length_q;

    // Slice tables
    for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice_table
        logic [6:0] shadow_delay_q;
        logic [9:0] shadow_trim_q;
        logic [6:0] delay_written;
        logic [9:0] trim_written;

        assign delay_written = store && region == 2'd1 && slice_index == SLICE_BITS'(slice) ? command[6:0] : shadow_delay_q;
        assign trim_written  = store && region == 2'd2 && slice_index == SLICE_BITS'(slice) ? command[9:0] : shadow_trim_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                shadow_delay_q        <= '0;
                active_delay_q[slice] <= '0;
                shadow_trim_q         <= '0;
                active_trim_q[slice]  <= '0;
            end else begin
                shadow_delay_q <= reload ? active_delay_q[slice] : delay_written;
                shadow_trim_q  <= reload ? active_trim_q[slice]  : trim_written;
                if (commit) begin
                    active_delay_q[slice] <= delay_written;
                    active_trim_q[slice]  <= trim_written;
                end
            end
        end

        assign shadow_delay[7*slice +: 7]  = shadow_delay_q;
        assign shadow_trim[10*slice +: 10] = shadow_trim_q;
    end

    // Position table
    for (genvar position = 0; position < POSITIONS; position++) begin : g_position_table
        localparam logic [5:0] RESET_SOURCE = 6'(2*(position % NUM_SLICES) + position / NUM_SLICES);

        logic [5:0] shadow_position_q;
        logic [5:0] position_written;

        assign position_written = store && region == 2'd3 && position_index == POSITION_BITS'(position) ?
                                  command[5:0] : shadow_position_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                shadow_position_q           <= RESET_SOURCE;
                active_position_q[position] <= RESET_SOURCE;
            end else begin
                shadow_position_q <= reload ? active_position_q[position] : position_written;
                if (commit) begin
                    active_position_q[position] <= position_written;
                end
            end
        end

        assign shadow_position[6*position +: 6] = shadow_position_q;
    end

    // Reads return the active set
    logic [6:0] delay_read;
    logic [9:0] trim_read;
    logic [5:0] position_read;

    always_comb begin
        delay_read    = '0;
        trim_read     = '0;
        position_read = '0;
        for (int slice = 0; slice < NUM_SLICES; slice++) begin
            delay_read = delay_read | ({7{slice_index == SLICE_BITS'(slice)}} & active_delay_q[slice]);
            trim_read  = trim_read  | ({10{slice_index == SLICE_BITS'(slice)}} & active_trim_q[slice]);
        end
        for (int position = 0; position < POSITIONS; position++) begin
            position_read = position_read | ({6{position_index == POSITION_BITS'(position)}} & active_position_q[position]);
        end
    end

    always_comb begin
        case (region)
            2'd0: begin
                case (cursor_q[2:0])
                    3'd0:    read_value = ID;
                    3'd1:    read_value = {22'd0, sysref_seen, lanes_valid};
                    3'd2:    read_value = {22'd0, active_factor_q};
                    3'd3:    read_value = 24'(active_mask_q);
                    default: read_value = {8'd0, active_length_q};
                endcase
            end
            2'd1:    read_value = {17'd0, delay_read};
            2'd2:    read_value = {14'd0, trim_read};
            default: read_value = {18'd0, position_read};
        endcase
    end

    // ------------------------------------------------------------------------
    // Apply request
    // ------------------------------------------------------------------------

    // Set by the last payload word of a write, taken by the frame timer at
    // the next frame start and in flight until it reaches the lane register.
    logic request_q;
    logic flight_q;
    logic holdoff_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            flight_q  <= 1'b0;
            holdoff_q <= 1'b0;
        end else begin
            if (commit) begin
                request_q <= 1'b1;
                holdoff_q <= touched;
            end else if (apply_taken) begin
                request_q <= 1'b0;
            end
            if (apply_taken) begin
                flight_q <= 1'b1;
            end else if (apply_done) begin
                flight_q <= 1'b0;
            end
        end
    end

    assign apply_request   = request_q;
    assign holdoff_request = holdoff_q;
    assign pending         = request_q | flight_q;

endmodule
