// ============================================================================
// reset_order_top.sv
// Configuration port transfers against the packet engine reset
// ============================================================================

module reset_order_top;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int SHOWN = 10;

    tb_andernach_tpl bench ();

    int      violations     = 0;
    realtime first_violation = -1.0;
    int      main_falls     = 0;
    int      judged_words   = 0;

    // ------------------------------------------------------------------------
    // Transfers while the logic behind a port is in reset
    // ------------------------------------------------------------------------

    // An unknown reset counts as asserted, and an unknown handshake as no
    // transfer, so that the time before the first reset is not judged.
    function automatic void violation(string port, string logic_name);
        violations++;
        if (first_violation < 0.0) first_violation = $realtime;
        if (violations <= SHOWN)
            $display("reset-order: %s transfer at %0.3f ns while %s is in reset (engine_rst_n %b, rst_n %b, cfg_rst_n %b)",
                     port, $realtime, logic_name, $sampled(bench.dut.engine_rst_n), $sampled(bench.dut.rst_n),
                     $sampled(bench.dut.cfg_rst_n));
    endfunction

    property command_open;
        @(posedge bench.dut.cfg_clk)
            !(bench.dut.test_mode === 1'b0 && bench.dut.cfg_in_valid === 1'b1 && bench.dut.cfg_in_ready === 1'b1
              && (bench.dut.engine_rst_n !== 1'b1 || bench.dut.u_cmd_fifo.read_rst_n !== 1'b1));
    endproperty

    property response_open;
        @(posedge bench.dut.cfg_clk)
            !(bench.dut.test_mode === 1'b0 && bench.dut.cfg_out_valid === 1'b1 && bench.dut.cfg_out_ready === 1'b1
              && (bench.dut.engine_rst_n !== 1'b1 || bench.dut.u_rsp_fifo.write_rst_n !== 1'b1));
    endproperty

    assert property (command_open)
        else begin
            violation("cfg_in", "the packet engine or the command FIFO's read side");
            $error("cfg_in transfer in reset");
        end

    assert property (response_open)
        else begin
            violation("cfg_out", "the packet engine or the response FIFO's write side");
            $error("cfg_out transfer in reset");
        end

    // ------------------------------------------------------------------------
    // Coverage of the check
    // ------------------------------------------------------------------------

    always @(negedge bench.dut.rst_n) begin
        if (bench.dut.test_mode === 1'b0 && bench.dut.cfg_rst_n === 1'b1) main_falls++;
    end

    cover property (@(posedge bench.dut.cfg_clk)
                    bench.dut.test_mode === 1'b0 && bench.dut.rst_n === 1'b0 && bench.dut.cfg_rst_n === 1'b1
                    && bench.dut.cfg_in_valid === 1'b1 && bench.dut.cfg_in_ready === 1'b1)
        judged_words++;

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    final begin
        if (violations > 0)
            $display("reset-order: FAIL, %0d transfers while the logic behind the port was in reset, the first at %0.3f ns",
                     violations, first_violation);
        else if (bench.failed)
            $display("reset-order: FAIL, the testbench failed");
        else if (main_falls == 0)
            $display("reset-order: FAIL, rst_n never fell alone");
        else if (judged_words == 0)
            $display("reset-order: FAIL, cfg_in took no word while rst_n was low alone, so the check judged nothing");
        else
            $display("reset-order: PASS, %0d falls of rst_n alone, %0d words taken on cfg_in after a fall, none with the engine in reset",
                     main_falls, judged_words);
    end

endmodule
