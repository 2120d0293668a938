// ============================================================================
// reset_order_top.sv
// Configuration port transfers and engine outputs against resets
// ============================================================================

module reset_order_top;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int SHOWN     = 10;
    localparam int SLICES    = 24;
    localparam int POSITIONS = 2 * SLICES;

    tb_andernach_tpl bench ();

    string test_name = "";

    initial void'($value$plusargs("test=%s", test_name));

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
    // Packet engine outputs against clk edges
    // ------------------------------------------------------------------------

    // The register file and the frame timer hold flops that cfg_rst_n does
    // not clear. With rst_n high, every signal that the packet engine drives
    // into them must change only in a time step that holds a rising clk
    // edge. A change away from an edge is held until the next edge, because
    // a change in the same time step may be seen before the edge itself.
    realtime clk_rise         = -1.0;
    realtime held_times [$];
    realtime held_edges [$];
    string   held_names [$];
    bit      rst_low_seen     = 1'b0;
    bit      released         = 1'b0;
    int      changes_judged   = 0;
    int      changes_on_edge  = 0;
    int      changes_unknown  = 0;
    int      changes_left_x   = 0;
    int      changes_early    = 0;
    int      changes_in_reset = 0;
    int      edge_violations  = 0;
    realtime first_edge_time  = -1.0;
    string   first_edge_name  = "";
    int      side_falls       = 0;
    int      engine_falls     = 0;

    function automatic bit judging();
        return released && bench.dut.rst_n === 1'b1 && bench.dut.test_mode === 1'b0;
    endfunction

    function automatic void edge_violation(string name, realtime when, realtime last_edge);
        edge_violations++;
        if (first_edge_time < 0.0) begin
            first_edge_time = when;
            first_edge_name = name;
        end
        if (edge_violations <= SHOWN)
            $display("reset-order: %s changed at %0.3f ns, away from a clk edge (the last at %0.3f ns, cfg_rst_n fell at %0.3f ns)",
                     name, when, last_edge, bench.cfg_rst_fall);
    endfunction

    function automatic void note_change(string name, bit to_unknown, bit from_unknown);
        if (!released) begin
            changes_early++;
            return;
        end
        if (!judging()) begin
            changes_in_reset++;
            return;
        end
        changes_judged++;
        if (from_unknown) changes_left_x++;
        if (to_unknown) begin
            changes_unknown++;
            if (changes_unknown <= SHOWN) $display("reset-order: %s became unknown at %0.3f ns", name, $realtime);
        end
        if ($realtime == clk_rise) begin
            changes_on_edge++;
        end else begin
            held_times.push_back($realtime);
            held_edges.push_back(clk_rise);
            held_names.push_back(name);
        end
    endfunction

    function automatic void judge_held();
        foreach (held_times[i]) begin
            if (held_times[i] == clk_rise) changes_on_edge++;
            else edge_violation(held_names[i], held_times[i], held_edges[i]);
        end
        held_times.delete();
        held_edges.delete();
        held_names.delete();
    endfunction

    always @(posedge bench.dut.clk) begin
        clk_rise = $realtime;
        judge_held();
    end

    // Judged from the first release of rst_n on, because the time before the
    // first reset holds unknowns.
    always @(bench.dut.rst_n) begin
        if (bench.dut.rst_n === 1'b0) rst_low_seen = 1'b1;
        else if (bench.dut.rst_n === 1'b1 && rst_low_seen) released = 1'b1;
    end

    always @(negedge bench.dut.cfg_rst_n) if (judging()) side_falls++;

    // Engine reset and enables
    logic       engine_reset;
    logic       engine_reset_last;
    logic [5:0] enables;
    logic [5:0] enables_last;
    string      enable_names [6] = '{"take_payload", "cut", "store", "commit", "reload", "touched"};

    assign engine_reset = bench.dut.u_config.engine_rst_n;
    assign enables      = {bench.dut.u_config.touched, bench.dut.u_config.reload, bench.dut.u_config.commit,
                           bench.dut.u_config.store, bench.dut.u_config.cut, bench.dut.u_config.take_payload};

    always @(engine_reset) begin
        note_change("engine_rst_n in u_config", $isunknown(engine_reset), $isunknown(engine_reset_last));
        if (judging() && engine_reset_last === 1'b1 && engine_reset === 1'b0) engine_falls++;
        engine_reset_last = engine_reset;
    end

    always @(enables) begin
        for (int i = 0; i < 6; i++)
            if (enables[i] !== enables_last[i])
                note_change(enable_names[i], $isunknown(enables[i]), $isunknown(enables_last[i]));
        enables_last = enables;
    end

    // Engine state that selects and counts the registers written
    logic [2:0]  state;
    logic [15:0] cursor;
    logic [6:0]  remaining;
    logic [25:0] engine_state;
    logic [25:0] engine_state_last;

    assign state        = bench.dut.u_config.state_q;
    assign cursor       = bench.dut.u_config.cursor_q;
    assign remaining    = bench.dut.u_config.remaining_q;
    assign engine_state = {state, cursor, remaining};

    always @(engine_state) begin
        note_change("state_q, cursor_q or remaining_q", $isunknown(engine_state), $isunknown(engine_state_last));
        engine_state_last = engine_state;
    end

    // Values at the data inputs of the shadow and active registers. The
    // command word is not watched itself, because the command FIFO's storage
    // moves on cfg_clk edges while the FIFO is empty, and the word reaches
    // these registers only through the values below.
    logic [1:0]             factor_written;
    logic [SLICES-1:0]      mask_written;
    logic [15:0]            length_written;
    logic [7*SLICES-1:0]    delay_written;
    logic [10*SLICES-1:0]   trim_written;
    logic [6*POSITIONS-1:0] position_written;

    assign factor_written = bench.dut.u_config.factor_written;
    assign mask_written   = bench.dut.u_config.mask_written;
    assign length_written = bench.dut.u_config.length_written;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
        assign delay_written[7*s +: 7]  = bench.dut.u_config.g_slice_table[s].delay_written;
        assign trim_written[10*s +: 10] = bench.dut.u_config.g_slice_table[s].trim_written;
    end

    for (genvar p = 0; p < POSITIONS; p++) begin : g_position
        assign position_written[6*p +: 6] = bench.dut.u_config.g_position_table[p].position_written;
    end

    logic [2+SLICES+16-1:0] single_written;
    logic [2+SLICES+16-1:0] single_written_last;
    logic [7*SLICES-1:0]    delay_written_last;
    logic [10*SLICES-1:0]   trim_written_last;
    logic [6*POSITIONS-1:0] position_written_last;

    assign single_written = {factor_written, mask_written, length_written};

    always @(single_written) begin
        note_change("factor_written, mask_written or length_written",
                    $isunknown(single_written), $isunknown(single_written_last));
        single_written_last = single_written;
    end

    always @(delay_written) begin
        note_change("delay_written", $isunknown(delay_written), $isunknown(delay_written_last));
        delay_written_last = delay_written;
    end

    always @(trim_written) begin
        note_change("trim_written", $isunknown(trim_written), $isunknown(trim_written_last));
        trim_written_last = trim_written;
    end

    always @(position_written) begin
        note_change("position_written", $isunknown(position_written), $isunknown(position_written_last));
        position_written_last = position_written;
    end

    // Requests into the frame timer
    logic [17:0] timer_inputs;
    logic [17:0] timer_inputs_last;

    assign timer_inputs = {bench.dut.apply_request, bench.dut.holdoff_request, bench.dut.shadow_frame_length};

    always @(timer_inputs) begin
        note_change("apply_request, holdoff_request or shadow_frame_length",
                    $isunknown(timer_inputs), $isunknown(timer_inputs_last));
        timer_inputs_last = timer_inputs;
    end

`ifdef RESET_ORDER_SYSREF_MODES
    // SYSREF mode store, its written bit and the shadow mode. The written
    // bit leaves its unknown value on the first packet and the shadow mode on
    // the first write of SYSREF_CTRL, as neither has a reset.
    logic [1:0] mode_enables;
    logic [1:0] mode_enables_last;
    logic [1:0] shadow_mode;
    logic [1:0] shadow_mode_last;

    assign mode_enables = {bench.dut.u_config.sysref_mode_store, bench.dut.sysref_mode_written};
    assign shadow_mode  = bench.dut.shadow_sysref_mode;

    always @(mode_enables) begin
        note_change("sysref_mode_store or sysref_mode_written", $isunknown(mode_enables), $isunknown(mode_enables_last));
        mode_enables_last = mode_enables;
    end

    always @(shadow_mode) begin
        note_change("shadow_sysref_mode", $isunknown(shadow_mode), $isunknown(shadow_mode_last));
        shadow_mode_last = shadow_mode;
    end
`endif

    // ------------------------------------------------------------------------
    // Coverage of the checks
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
        string edges;
        judge_held();
        edges = $sformatf("%0d changes into the register file and frame timer judged, all on clk edges, %0d of them from an unknown value (%0d before the first reset and %0d with rst_n low not judged)",
                          changes_judged, changes_left_x, changes_early, changes_in_reset);
        if (violations > 0)
            $display("reset-order: FAIL, %0d transfers while the logic behind the port was in reset, the first at %0.3f ns",
                     violations, first_violation);
        else if (edge_violations > 0)
            $display("reset-order: FAIL, %0d changes into the register file away from a clk edge, the first of %s at %0.3f ns",
                     edge_violations, first_edge_name, first_edge_time);
        else if (changes_unknown > 0)
            $display("reset-order: FAIL, %0d changes into the register file to an unknown value with rst_n high",
                     changes_unknown);
        else if (bench.failed)
            $display("reset-order: FAIL, the testbench failed");
        else if (changes_judged == 0)
            $display("reset-order: FAIL, no change into the register file was judged");
        else if (test_name == "reset_order" && main_falls == 0)
            $display("reset-order: FAIL, rst_n never fell alone");
        else if (test_name == "reset_order" && judged_words == 0)
            $display("reset-order: FAIL, cfg_in took no word while rst_n was low alone, so the check judged nothing");
        else if (test_name == "reset_order")
            $display("reset-order: PASS, %0d falls of rst_n alone, %0d words taken on cfg_in after a fall, none with the engine in reset, %s",
                     main_falls, judged_words, edges);
        else if (test_name == "reset_write" && (side_falls == 0 || engine_falls == 0))
            $display("reset-order: FAIL, %0d falls of cfg_rst_n alone put the packet engine into reset %0d times, so the edge check met no engine reset",
                     side_falls, engine_falls);
        else if (test_name == "reset_write")
            $display("reset-order: PASS, %0d falls of cfg_rst_n alone, %0d engine resets, %s",
                     side_falls, engine_falls, edges);
        else
            $display("reset-order: FAIL, the wrapper has no coverage rule for test '%s'", test_name);
    end

endmodule
