`timescale 1ns/1ps

module scan_shift_tb;
    import scan_chains_pkg::*;

    localparam real PERIOD = 10.0;
    localparam int MARGIN = 16;

    function automatic int longest();
        int result = 0;
        foreach (LENGTH[chain]) begin
            result = LENGTH[chain] > result ? LENGTH[chain] : result;
        end
        return result;
    endfunction

    localparam int PATTERN = longest() + MARGIN;

    logic        clk_core = 1'b0;
    logic        clk_cfg = 1'b0;
    logic [31:0] scan_in = '0;
    wire  [31:0] scan_out;

    // functional inputs idle, resets released
    // The resets stay high so that every clock gate is held open by scan_en
    // alone, and a gate whose test enable is lost stops its chain.
    csx dut (
        .clk_core           (clk_core),
        .rst_core_n         (1'b1),
        .curve_valid        (1'b0),
        .curve_ready        (),
        .curve_points       ('0),
        .curve_id           ('0),
        .curve_strand_start (1'b0),
        .curve_mode         (1'b0),
        .rec_valid          (),
        .rec_ready          (1'b0),
        .rec_data           (),
        .frame_valid        (),
        .frame_ready        (1'b0),
        .frame_data         (),
        .clk_cfg            (clk_cfg),
        .rst_cfg_n          (1'b1),
        .cfg_req            (1'b0),
        .cfg_write          (1'b0),
        .cfg_addr           ('0),
        .cfg_wdata          ('0),
        .cfg_ack            (),
        .cfg_rdata          (),
        .scan_en            (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // both clocks at the shift period, in phase
    always #(PERIOD / 2) clk_core = ~clk_core;
    always #(PERIOD / 2) clk_cfg = ~clk_cfg;

    bit pattern [CHAINS][PATTERN];
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int first_error [CHAINS];

    initial begin
        int failed;

        foreach (pattern[chain, bit_index]) begin
            pattern[chain][bit_index] = $urandom_range(1);
        end
        foreach (first_error[chain]) begin
            first_error[chain] = -1;
        end

        // Inputs change and outputs are sampled at the falling edge, so the
        // value seen after rising edge m is the bit driven m - LENGTH edges
        // before, inverted where the chain inverts.
        for (int edge_count = 0; edge_count < longest() + PATTERN; edge_count++) begin
            @(negedge clk_core);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int offset;
                logic seen;

                offset = edge_count - LENGTH[chain];
                seen = scan_out[PORT[chain]];
                if (offset >= 0 && offset < PATTERN) begin
                    if ($isunknown(seen)) begin
                        unknowns[chain]++;
                    end else if (seen !== (pattern[chain][offset] ^ INVERTED[chain])) begin
                        mismatches[chain]++;
                    end
                    if ((unknowns[chain] + mismatches[chain]) > 0 && first_error[chain] < 0) begin
                        first_error[chain] = offset;
                    end
                end
                scan_in[PORT[chain]] = edge_count < PATTERN ? pattern[chain][edge_count] : 1'b0;
            end
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] + unknowns[chain] > 0) begin
                failed++;
                $error("chain %0d (%0d flops, %s): %0d mismatches and %0d unknown bits of %0d, first at bit %0d",
                       PORT[chain], LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting",
                       mismatches[chain], unknowns[chain], PATTERN, first_error[chain]);
            end
        end
        $display("scan shift: %0d chains, pattern of %0d bits at %0.1f ns", CHAINS, PATTERN, PERIOD);
        $display("scan-shift: %0d passed, %0d failed", CHAINS - failed, failed);
        $finish;
    end

endmodule
