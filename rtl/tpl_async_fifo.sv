// ============================================================================
// tpl_async_fifo.sv
// Eight-word FIFO between two asynchronous clocks
// ============================================================================

module tpl_async_fifo #(
    parameter int WIDTH = 32
) (
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_valid,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_ready,

    input  logic             read_clk,
    input  logic             read_rst_n,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data,
    input  logic             read_ready
);

    localparam int DEPTH = 8;

    logic [WIDTH-1:0] storage_q [DEPTH];
    logic [3:0]       write_binary_q;
    logic [3:0]       write_gray_q;
    logic [3:0]       read_binary_q;
    logic [3:0]       read_gray_q;
    logic [3:0]       read_gray_synced;
    logic [3:0]       write_gray_synced;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic             push;
    logic [3:0]       write_binary_next;
    logic [3:0]       write_gray_next;
    logic             full_next;

    assign push              = write_valid & write_ready;
    assign write_binary_next = write_binary_q + {3'b000, push};
    assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
    assign full_next         = write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]};

    always_ff @(posedge write_clk) begin
        if (!write_rst_n) begin
            write_binary_q <= '0;
            write_gray_q   <= '0;
            write_ready    <= 1'b0;
        end else begin
            write_binary_q <= write_binary_next;
            write_gray_q   <= write_gray_next;
            write_ready    <= ~full_next;
        end
    end

    // The storage has no reset. After a reset of this side alone, the other
    // side can still take words for up to two of its own edges, and a word
    // cleared by the reset would then be taken as written.
    always_ff @(posedge write_clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (push && write_binary_q[2:0] == 3'(entry)) begin
                storage_q[entry] <= write_data;
            end
        end
    end

    tpl_sync #(.WIDTH(4)) u_read_gray_sync (
        .clk      (write_clk),
        .rst_n    (write_rst_n),
        .data_in  (read_gray_q),
        .data_out (read_gray_synced)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic       pop;
    logic [3:0] read_binary_next;
    logic [3:0] read_gray_next;

    assign pop              = read_valid & read_ready;
    assign read_binary_next = read_binary_q + {3'b000, pop};
    assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

    always_ff @(posedge read_clk) begin
        if (!read_rst_n) begin
            read_binary_q <= '0;
            read_gray_q   <= '0;
            read_valid    <= 1'b0;
        end else begin
            read_binary_q <= read_binary_next;
            read_gray_q   <= read_gray_next;
            read_valid    <= read_gray_next != write_gray_synced;
        end
    end

    assign read_data = storage_q[read_binary_q[2:0]];

    tpl_sync #(.WIDTH(4)) u_write_gray_sync (
        .clk      (read_clk),
        .rst_n    (read_rst_n),
        .data_in  (write_gray_q),
        .data_out (write_gray_synced)
    );

endmodule
