// ============================================================================
// config_unit.sv
// Register file with its two clk reset synchronizers
// ============================================================================

// Every input that the rest of the block drives into u_config is free here,
// so a proof on this unit holds for the whole block.
module config_unit #(
    parameter int NUM_SLICES = 24
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      cfg_rst_n,
    input  logic                      test_mode,

    input  logic                      command_valid,
    input  logic [31:0]               command,
    input  logic                      response_ready,
    input  logic                      apply_taken,
    input  logic                      apply_done,
    input  logic                      lanes_valid,
    input  logic                      sysref_seen,

    output logic                      datapath_rst_n,
    output logic                      engine_rst_n,
    output logic                      command_ready,
    output logic                      response_valid,
    output logic [31:0]               response,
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
        .apply_taken         (apply_taken),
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

endmodule
