// ============================================================================
// andernach_tpl.sv
// Interleave reorder and transport layer, top level
// ============================================================================

module andernach_tpl #(
    parameter int NUM_SLICES = 24
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic [28*NUM_SLICES-1:0]   slice_data,
    output logic [24*NUM_SLICES-1:0]   lane_data,
    output logic [NUM_SLICES/2-1:0]    lane_valid,
    output logic                       lane_frame_start,
    output logic [7:0]                 lane_frame_count,
    input  logic                       sysref,

    input  logic                       cfg_clk,
    input  logic                       cfg_rst_n,
    input  logic [31:0]                cfg_in_data,
    input  logic                       cfg_in_valid,
    output logic                       cfg_in_ready,
    output logic [31:0]                cfg_out_data,
    output logic                       cfg_out_valid,
    input  logic                       cfg_out_ready,

    input  logic                       test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                       scan_en,
    input  logic [16:0]                scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0]                scan_out
);

    localparam int SAMPLES = 2 * NUM_SLICES;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic datapath_rst_n;
    logic engine_rst_n;
    logic host_rst_n;

    tpl_reset_sync u_rst_sync_main (
        .clk       (clk),
        .clear_n   (rst_n),
        .data      (1'b1),
        .test_mode (test_mode),
        .rst_n     (datapath_rst_n)
    );

    tpl_reset_sync u_rst_sync_cfg_main (
        .clk       (clk),
        .clear_n   (rst_n),
        .data      (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n     (engine_rst_n)
    );

    tpl_reset_sync u_rst_sync_cfg (
        .clk       (cfg_clk),
        .clear_n   (cfg_rst_n),
        .data      (rst_n),
        .test_mode (test_mode),
        .rst_n     (host_rst_n)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    logic                       cmd_ready;
    logic                       command_valid;
    logic [31:0]                command;
    logic                       command_ready;
    logic                       response_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]                response;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                       response_ready;
    logic                       rsp_valid;

    logic                       apply_request;
    logic                       holdoff_request;
    logic                       pending;
    logic [1:0]                 shadow_factor;
    logic [NUM_SLICES-1:0]      shadow_mask;
    logic [15:0]                shadow_frame_length;
    logic [7*NUM_SLICES-1:0]    shadow_delay;
    logic [10*NUM_SLICES-1:0]   shadow_trim;
    logic [6*SAMPLES-1:0]       shadow_position;

    logic                       apply_slice;
    logic                       apply_crossbar;
    logic                       apply_lane;
    logic                       apply_done;
    logic                       frame_start_lane;
    logic                       frame_zero_lane;
    logic                       frame_valid_lane;
    logic                       lanes_valid;
    logic                       sysref_seen;

    // No transfer while the host side is in reset
    assign cfg_in_ready  = cmd_ready & host_rst_n;
    assign cfg_out_valid = rsp_valid & host_rst_n;

    tpl_async_fifo #(.WIDTH(32)) u_cmd_fifo (
        .write_clk   (cfg_clk),
        .write_rst_n (host_rst_n),
        .write_valid (cfg_in_valid),
        .write_data  (cfg_in_data),
        .write_ready (cmd_ready),
        .read_clk    (clk),
        .read_rst_n  (engine_rst_n),
        .read_valid  (command_valid),
        .read_data   (command),
        .read_ready  (command_ready)
    );

    // Bit 28 (the top bit of STATUS) and bit 24 of a response are always
    // zero, so they are not stored.
    logic [29:0] rsp_word;

    tpl_async_fifo #(.WIDTH(30)) u_rsp_fifo (
        .write_clk   (clk),
        .write_rst_n (engine_rst_n),
        .write_valid (response_valid),
        .write_data  ({response[31:29], response[27:25], response[23:0]}),
        .write_ready (response_ready),
        .read_clk    (cfg_clk),
        .read_rst_n  (host_rst_n),
        .read_valid  (rsp_valid),
        .read_data   (rsp_word),
        .read_ready  (cfg_out_ready)
    );

    assign cfg_out_data = {rsp_word[29:27], 1'b0, rsp_word[26:24], 1'b0, rsp_word[23:0]};

    tpl_config #(.NUM_SLICES(NUM_SLICES)) u_config (
        .clk                 (clk),
        .rst_n               (datapath_rst_n),
        .engine_rst_n        (engine_rst_n),
        .command_valid       (command_valid),
        .command             (command),
        .command_ready       (command_ready),
        .response_valid      (response_valid),
        .response            (response),
        .response_ready      (response_ready),
        .apply_taken         (apply_slice),
        .apply_done          (apply_done),
        .lanes_valid         (lanes_valid),
        .sysref_seen         (sysref_seen),
        .apply_request       (apply_request),
        .holdoff_request     (holdoff_request),
        .pending             (pending),
        .shadow_factor       (shadow_factor),
        .shadow_mask         (shadow_mask),
        .shadow_frame_length (shadow_frame_length),
        .shadow_delay        (shadow_delay),
        .shadow_trim         (shadow_trim),
        .shadow_position     (shadow_position)
    );

    tpl_frame_timer u_frame_timer (
        .clk               (clk),
        .rst_n             (datapath_rst_n),
        .sysref            (sysref),
        .apply_request     (apply_request),
        .holdoff_request   (holdoff_request),
        .next_frame_length (shadow_frame_length),
        .apply_slice       (apply_slice),
        .apply_crossbar    (apply_crossbar),
        .apply_lane        (apply_lane),
        .apply_done        (apply_done),
        .frame_start_lane  (frame_start_lane),
        .frame_zero_lane   (frame_zero_lane),
        .frame_valid_lane  (frame_valid_lane),
        .lanes_valid       (lanes_valid),
        .sysref_seen       (sysref_seen)
    );

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    logic [12*SAMPLES-1:0] reconciled;

    for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
        logic        gated_clk;
        logic [27:0] aligned;
        logic        aligned_active;
        logic [9:0]  trim;

        tpl_slice u_slice (
            .clk            (clk),
            .rst_n          (datapath_rst_n),
            .test_mode      (test_mode),
            .slice_data     (slice_data[28*slice +: 28]),
            .apply          (apply_slice),
            .pending        (pending),
            .next_enable    (shadow_mask[slice]),
            .next_delay     (shadow_delay[7*slice +: 7]),
            .next_trim      (shadow_trim[10*slice +: 10]),
            .gated_clk      (gated_clk),
            .aligned        (aligned),
            .aligned_active (aligned_active),
            .trim           (trim)
        );

        for (genvar half = 0; half < 2; half++) begin : g_half
            tpl_reconcile u_reconcile (
                .clk    (gated_clk),
                .rst_n  (datapath_rst_n),
                .active (aligned_active),
                .trim   (trim),
                .sample (aligned[14*half +: 14]),
                .result (reconciled[12*(2*slice + half) +: 12])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Crossbar and lanes
    // ------------------------------------------------------------------------

    logic [12*SAMPLES-1:0] placed;

    tpl_crossbar #(.NUM_SLICES(NUM_SLICES)) u_crossbar (
        .clk           (clk),
        .rst_n         (datapath_rst_n),
        .apply         (apply_crossbar),
        .next_position (shadow_position),
        .samples       (reconciled),
        .placed        (placed)
    );

    tpl_lane_packer #(.NUM_SLICES(NUM_SLICES)) u_lane_packer (
        .clk              (clk),
        .rst_n            (datapath_rst_n),
        .test_mode        (test_mode),
        .apply            (apply_lane),
        .pending          (pending),
        .next_factor      (shadow_factor),
        .placed           (placed),
        .frame_start      (frame_start_lane),
        .frame_zero       (frame_zero_lane),
        .frame_valid      (frame_valid_lane),
        .lane_data        (lane_data),
        .lane_valid       (lane_valid),
        .lane_frame_start (lane_frame_start),
        .lane_frame_count (lane_frame_count)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains are stitched in the layout, which reads scan_en and
    // scan_in and drives scan_out
    assign scan_out = '0;

endmodule
