// ============================================================================
// scan_shift_tb.sv
// Shift test through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    // Chain lengths, parities, clocks and stage taps of the netlist under test
    `include "scan_chains.svh"

    localparam int TAIL      = 64;
    localparam int SNAPSHOTS = 32;
    localparam int SHIFTS    = LONGEST + TAIL;

    logic        clk;
    logic        cfg_clk;
    logic [16:0] scan_in;
    logic [16:0] scan_out;

    andernach_tpl dut (
        .clk              (clk),
        .rst_n            (1'b1),
        .slice_data       ('0),
        .lane_data        (),
        .lane_valid       (),
        .lane_frame_start (),
        .lane_frame_count (),
        .sysref           (1'b0),
        .cfg_clk          (cfg_clk),
        .cfg_rst_n        (1'b1),
        .cfg_in_data      ('0),
        .cfg_in_valid     (1'b0),
        .cfg_in_ready     (),
        .cfg_out_data     (),
        .cfg_out_valid    (),
        .cfg_out_ready    (1'b0),
        .test_mode        (1'b1),
        .scan_en          (1'b1),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    bit history [CHAINS][SHIFTS + 1];
    int output_errors [CHAINS];
    int stage_errors [CHAINS];
    int first_output_error [CHAINS];
    int compared_bits;
    int compared_stages;
    int reported;

    // One clock runs at a time, so that a flop on the wrong clock breaks
    // its chain.
    task automatic shift_domain(input int domain);
        int shifts;
        shifts = TAIL;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (DOMAIN[chain] == domain && LENGTH[chain] + TAIL > shifts) begin
                shifts = LENGTH[chain] + TAIL;
            end
        end

        for (int shift = 1; shift <= shifts; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (DOMAIN[chain] == domain) begin
                    history[chain][shift] = 1'($urandom);
                    scan_in[chain] = history[chain][shift];
                end
            end
            #4;
            if (domain == 0) begin
                clk = 1'b1;
            end else begin
                cfg_clk = 1'b1;
            end
            #1;

            // Output of a chain of length L after shift e is input bit e - L + 1
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (DOMAIN[chain] == domain && shift >= LENGTH[chain]) begin
                    compared_bits++;
                    if (scan_out[chain] !== (history[chain][shift - LENGTH[chain] + 1] ^ PARITY[chain])) begin
                        if (output_errors[chain] == 0) begin
                            first_output_error[chain] = shift;
                        end
                        output_errors[chain]++;
                    end
                end
            end

            // Stage j holds input bit e - j, inverted j + 1 times
            if (shift > shifts - SNAPSHOTS) begin
                sample_stages();
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (DOMAIN[chain] != domain) begin
                        continue;
                    end
                    for (int position = 0; position < LENGTH[chain]; position++) begin
                        compared_stages++;
                        if (stage[chain][position] !== (history[chain][shift - position] ^ 1'((position + 1) % 2))) begin
                            stage_errors[chain]++;
                            if (reported < 20) begin
                                $display("chain %0d position %0d (%s) holds %b after shift %0d", chain, position,
                                         stage_name[chain][position], stage[chain][position], shift);
                                reported++;
                            end
                        end
                    end
                end
            end

            #4;
            clk = 1'b0;
            cfg_clk = 1'b0;
            #1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Run and verdict
    // ------------------------------------------------------------------------

    initial begin
        int failed_chains;
        int stages;

        clk = 1'b0;
        cfg_clk = 1'b0;
        scan_in = '0;
        #10;
        shift_domain(0);
        shift_domain(1);

        $display("%5s %8s %7s %7s %14s %13s", "chain", "clock", "length", "parity", "output errors", "stage errors");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%5d %8s %7d %7d %14d %13d", chain, DOMAIN[chain] == 0 ? "clk" : "cfg_clk", LENGTH[chain],
                     PARITY[chain], output_errors[chain], stage_errors[chain]);
            if (output_errors[chain] > 0) begin
                $display("chain %0d: first wrong scan_out bit after shift %0d", chain, first_output_error[chain]);
            end
            if (output_errors[chain] > 0 || stage_errors[chain] > 0) begin
                failed_chains++;
            end
            stages += LENGTH[chain];
        end

        if (failed_chains == 0 && compared_bits > 0) begin
            $display("scan-shift: PASS %0d chains, %0d stages, %0d scan_out bits and %0d stage values as shifted in",
                     CHAINS, stages, compared_bits, compared_stages);
        end else begin
            $display("scan-shift: FAIL %0d of %0d chains broken, misordered or of the wrong length", failed_chains, CHAINS);
            $error("scan chains differ from their record");
        end
        $finish;
    end

endmodule
