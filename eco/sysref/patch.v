// ============================================================================
// patch.v
// Logic of the SYSREF modes fix, built from spare cells
// ============================================================================

// Every input is a net of the release 1.4 netlist or the QN of a spare
// flip-flop, and every output drives pins that the fix moves onto it. The
// flip-flops themselves are spares, so this module holds only their next
// states. Flip-flop outputs arrive inverted, as the kit's scan flop has QN
// alone.
module sysref_patch (
    input  wire       restart_n,
    input  wire       datapath_rst_n,
    input  wire       apply_next,
    input  wire       engine_rst_n,
    input  wire       store,
    input  wire [1:0] command,
    input  wire       in_check,
    input  wire       not_fetch,
    input  wire       region_zero,
    input  wire [2:0] cursor_n,
    input  wire       op_read_n,
    input  wire [4:0] last_n,
    input  wire       last_16_10_zero,
    input  wire       last_10_7_zero,
    input  wire       last_7_5_zero,
    input  wire       address_15_8_nonzero,
    input  wire       address_7_1_zero,
    input  wire [1:0] status_next,
    input  wire       status_next_n0,
    input  wire [2:1] state_next,
    input  wire [2:0] read_next,
    input  wire       length_select_n,

    input  wire [1:0] shadow_mode_n,
    input  wire       mode_written_n,
    input  wire [1:0] mode_n,
    input  wire       armed_n,

    output wire       restart_taken_n,
    output wire [1:0] shadow_mode_next,
    output wire       mode_written_next,
    output wire [1:0] mode_next,
    output wire       armed_next,
    output wire [1:0] status_fixed,
    output wire [2:1] state_fixed,
    output wire [2:0] read_fixed,
    output wire       length_select_fixed_n,
    output wire       cursor_2_fixed
);

    wire [1:0] shadow_mode  = ~shadow_mode_n;
    wire       mode_written = ~mode_written_n;
    wire [1:0] mode         = ~mode_n;
    wire       armed        = ~armed_n;
    wire [2:0] cursor       = ~cursor_n;
    wire [4:0] last_low     = ~last_n;

    // Late inputs (the registers' own next states, the apply and the restart
    // edge) reach their outputs through the hand-placed gates at the end of
    // each part, and the rest is built from register outputs ahead of them.

    // Restart gate
    wire restart_allowed = mode == 2'd0 || (mode == 2'd1 && armed);
    wire restart_edge;

    INVx1_ASAP7_75t_R  u_restart_edge  (.A(restart_n), .Y(restart_edge));
    NAND2x1_ASAP7_75t_R u_restart_taken (.A(restart_edge), .B(restart_allowed), .Y(restart_taken_n));

    wire restart_taken = restart_edge & restart_allowed;

    // Address decode of 0x0005 and 0x0001 within region 0
    wire low_one     = cursor[0] & ~cursor[1];
    wire select_mode = region_zero & cursor[2] & low_one;
    wire select_1    = region_zero & ~cursor[2] & low_one;
    wire store_mode  = store & select_mode;

    // Shadow mode and its written bit
    assign shadow_mode_next  = store_mode ? command : shadow_mode;
    assign mode_written_next = store_mode | (mode_written & ~in_check);

    // Mode and one-shot, taken with the apply. apply_next already holds the
    // datapath reset, so each register chooses between two early values.
    wire [1:0] mode_held   = {2{datapath_rst_n}} & mode;
    wire [1:0] mode_taken  = mode_written ? shadow_mode : mode_held;
    wire       armed_held  = datapath_rst_n & armed & ~restart_taken;
    wire       armed_taken = mode_written ? shadow_mode == 2'd1 : armed_held;
    wire       apply_n;
    wire [1:0] mode_taken_n = ~mode_taken;
    wire [1:0] mode_held_n  = ~mode_held;
    wire       armed_taken_n = ~armed_taken;
    wire       armed_held_n  = ~armed_held;

    INVx1_ASAP7_75t_R  u_apply_n (.A(apply_next), .Y(apply_n));
    OAI22x1_ASAP7_75t_R u_mode_0 (.A1(apply_n), .A2(mode_taken_n[0]), .B1(apply_next), .B2(mode_held_n[0]), .Y(mode_next[0]));
    OAI22x1_ASAP7_75t_R u_mode_1 (.A1(apply_n), .A2(mode_taken_n[1]), .B1(apply_next), .B2(mode_held_n[1]), .Y(mode_next[1]));
    OAI22x1_ASAP7_75t_R u_armed  (.A1(apply_n), .A2(armed_taken_n), .B1(apply_next), .B2(armed_held_n), .Y(armed_next));

    // Range check: a last address of 5 is now in range for a read, and for a
    // write from 0x0002 on. An UNMAPPED verdict (status 3) then becomes OK,
    // and a write goes on to its payload instead of its response.
    wire last_is_5  = last_16_10_zero & last_10_7_zero & last_7_5_zero & ~last_low[4] & ~last_low[3] &
                      last_low[2] & ~last_low[1] & last_low[0];
    wire first_ge_2 = address_15_8_nonzero | ~address_7_1_zero;
    wire now_ok     = in_check & last_is_5 & (~op_read_n | first_ge_2);
    wire now_write  = now_ok & op_read_n;
    wire now_write_n = ~now_write;
    wire status_next_n1;
    wire state_next_n1;
    wire state_next_n2;
    wire write_status_1_n;
    wire write_status_1;

    INVx1_ASAP7_75t_R   u_status_n1 (.A(status_next[1]), .Y(status_next_n1));
    AOI22x1_ASAP7_75t_R u_status_1  (.A1(now_ok), .A2(status_next[0]), .B1(status_next_n1), .B2(status_next_n1), .Y(status_fixed[1]));
    AOI22x1_ASAP7_75t_R u_status_0  (.A1(now_ok), .A2(status_next[1]), .B1(status_next_n0), .B2(status_next_n0), .Y(status_fixed[0]));

    NAND2x1_ASAP7_75t_R u_write_1_n (.A(now_write), .B(status_next[1]), .Y(write_status_1_n));
    NOR2x1_ASAP7_75t_R  u_write_1   (.A(now_write_n), .B(status_next_n1), .Y(write_status_1));
    INVx1_ASAP7_75t_R   u_state_n1  (.A(state_next[1]), .Y(state_next_n1));
    INVx1_ASAP7_75t_R   u_state_n2  (.A(state_next[2]), .Y(state_next_n2));
    OAI22x1_ASAP7_75t_R u_state_1   (.A1(state_next_n1), .A2(state_next_n1), .B1(write_status_1_n), .B2(status_next_n0), .Y(state_fixed[1]));
    AOI22x1_ASAP7_75t_R u_state_2   (.A1(write_status_1), .A2(status_next[0]), .B1(state_next_n2), .B2(state_next_n2), .Y(state_fixed[2]));

    // Read data: 0x0005 no longer reads FRAME_LEN, and returns the mode,
    // and STATUS gains the arming in bit 2
    wire       fetch = engine_rst_n & ~not_fetch;
    wire [2:0] added_n = ~({armed, mode} & {fetch & select_1, {2{fetch & select_mode}}});
    wire [2:0] read_next_n;

    assign length_select_fixed_n = length_select_n | low_one;
    assign cursor_2_fixed        = cursor[2] & ~low_one;

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_read
        INVx1_ASAP7_75t_R   u_read_n (.A(read_next[bit_index]), .Y(read_next_n[bit_index]));
        NAND2x1_ASAP7_75t_R u_read   (.A(read_next_n[bit_index]), .B(added_n[bit_index]), .Y(read_fixed[bit_index]));
    end

endmodule
