// ============================================================================
// xcheck_tb.sv
// Unknown outputs after both resets, in function and shift
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

    localparam int  RESET_CFG_CYCLES = 16;
    localparam int  RUN_CYCLES       = 400;
    localparam int  SHIFT_TAIL       = 32;
    localparam real CLK_HALF         = 0.47059;
    localparam real CFG_HALF         = 2.0;
    localparam real SHIFT_HALF       = 5.0;

    // Read of the ID register, one word
    localparam logic [31:0] READ_ID = 32'hA001_0000;

    logic         clk;
    logic         rst_n;
    logic [671:0] slice_data;
    logic [575:0] lane_data;
    logic [11:0]  lane_valid;
    logic         lane_frame_start;
    logic [7:0]   lane_frame_count;
    logic         sysref;
    logic         cfg_clk;
    logic         cfg_rst_n;
    logic [31:0]  cfg_in_data;
    logic         cfg_in_valid;
    logic         cfg_in_ready;
    logic [31:0]  cfg_out_data;
    logic         cfg_out_valid;
    logic         cfg_out_ready;
    logic         test_mode;
    logic         scan_en;
    logic [16:0]  scan_in;
    logic [16:0]  scan_out;

    andernach_tpl dut (.*);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real clk_half = CLK_HALF;
    real cfg_half = CFG_HALF;

    initial begin
        clk = 1'b0;
        forever #(clk_half) clk = ~clk;
    end

    initial begin
        cfg_clk = 1'b0;
        forever #(cfg_half) cfg_clk = ~cfg_clk;
    end

    // ------------------------------------------------------------------------
    // Checks at the ports
    // ------------------------------------------------------------------------

    bit functional = 1'b1;
    int clk_edges;
    int cfg_edges;
    int errors;
    int valid_cycle = -1;
    int responses;

    function automatic void fault(input string text);
        if (errors < 20) begin
            $display("%t: %s", $realtime, text);
        end
        errors++;
    endfunction

    always @(posedge clk) begin
        clk_edges++;
    end

    always @(posedge cfg_clk) begin
        cfg_edges++;
    end

    // Outputs are judged between edges, once the first edge has loaded them.
    always @(negedge clk) begin
        if (functional && clk_edges > 0) begin
            if ($isunknown({lane_valid, lane_frame_start, lane_frame_count})) begin
                fault($sformatf("lane controls unknown: valid %b, frame start %b, count %b",
                                lane_valid, lane_frame_start, lane_frame_count));
            end
            if (!rst_n && (lane_valid !== '0 || lane_frame_start !== 1'b0 || lane_frame_count !== '0
                           || lane_data !== '0)) begin
                fault("lane outputs not 0 while rst_n is low");
            end
            for (int lane = 0; lane < 12; lane++) begin
                if (lane_valid[lane] === 1'b1 && $isunknown(lane_data[48*lane +: 48])) begin
                    fault($sformatf("lane %0d valid with unknown data", lane));
                end
            end
            if (rst_n && valid_cycle < 0 && lane_valid === '1) begin
                valid_cycle = clk_edges;
            end
        end
    end

    always @(negedge cfg_clk) begin
        if (functional && cfg_edges > 0) begin
            if ($isunknown({cfg_in_ready, cfg_out_valid})) begin
                fault($sformatf("config controls unknown: in ready %b, out valid %b", cfg_in_ready, cfg_out_valid));
            end
            if ((!rst_n || !cfg_rst_n) && (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0)) begin
                fault("config ports not idle in reset");
            end
            if (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data)) begin
                fault($sformatf("response word unknown: %h", cfg_out_data));
            end
            if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
                responses++;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        for (int word = 0; word < 21; word++) begin
            slice_data[32*word +: 32] = $urandom;
        end
    end

    // Ready seen between edges takes the word on the next rising edge.
    task automatic send(input logic [31:0] word);
        bit taken;
        @(negedge cfg_clk);
        cfg_in_valid = 1'b1;
        cfg_in_data  = word;
        do begin
            taken = cfg_in_ready === 1'b1;
            @(negedge cfg_clk);
        end while (!taken);
        cfg_in_valid = 1'b0;
        cfg_in_data  = 'x;
    endtask

    initial begin
        int flush;
        int shift_unknown;
        int release_edge;
        string name;

        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("flush=%d", flush)) begin
            flush = 0;
        end
        if (!$value$plusargs("name=%s", name)) begin
            name = "design";
        end

        // Both resets at their minimum length, from an unknown state
        rst_n         = 1'b0;
        cfg_rst_n     = 1'b0;
        sysref        = 1'b0;
        cfg_in_valid  = 1'b0;
        cfg_in_data   = 'x;
        cfg_out_ready = 1'b1;
        test_mode     = 1'b0;
        scan_en       = 1'b0;
        scan_in       = '0;
        repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
        release_edge = clk_edges;

        // One read while the lanes fill
        repeat (8) @(negedge cfg_clk);
        send(READ_ID);
        while (clk_edges < release_edge + RUN_CYCLES) begin
            @(negedge clk);
        end

        // Shift mode, with the clocks at the shift period
        @(negedge clk);
        functional = 1'b0;
        test_mode  = 1'b1;
        scan_en    = 1'b1;
        wait (cfg_clk == 1'b0);
        clk_half = SHIFT_HALF;
        cfg_half = SHIFT_HALF;
        for (int shift = 0; shift < flush + SHIFT_TAIL; shift++) begin
            @(posedge clk);
            @(negedge clk);
            if ($isunknown(scan_out)) begin
                if (shift < flush) begin
                    shift_unknown += $countbits(scan_out, 1'bx, 1'bz);
                end else begin
                    fault($sformatf("scan_out unknown after %0d shifts: %b", shift + 1, scan_out));
                end
            end
        end

        if (valid_cycle < 0) begin
            fault("lane_valid never rose on every lane, so lane data went unjudged");
        end
        if (responses != 2) begin
            fault($sformatf("%0d response words to the read, 2 expected", responses));
        end
        if (errors == 0) begin
            $display("xcheck: PASS %s, outputs known after reset, lanes valid %0d cycles after release, scan_out known after %0d shifts (%0d unknown bits before)",
                     name, valid_cycle - release_edge, flush, shift_unknown);
        end else begin
            $display("xcheck: FAIL %s, %0d unknown or wrong outputs", name, errors);
            $error("outputs unknown after reset");
        end
        $finish;
    end

endmodule
