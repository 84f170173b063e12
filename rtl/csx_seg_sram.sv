module csx_seg_sram (
    input  logic         clk,
`ifdef CSX_FINE_GATING
    input  logic         scan_en,
`endif
    input  logic         ce,
    input  logic         we,
    input  logic [5:0]   addr,
    input  logic [511:0] wdata,
    output logic [511:0] rdata
);

    logic [255:0] macro_wdata [2];
    logic [255:0] macro_rdata [2];

    // bit-major order, eight values per macro
    for (genvar m = 0; m < 2; m++) begin : g_macro
        for (genvar v = 0; v < 8; v++) begin : g_value
            for (genvar b = 0; b < 30; b++) begin : g_bit
                assign macro_wdata[m][8*b + v] = wdata[30*(8*m + v) + b];
                assign rdata[30*(8*m + v) + b] = macro_rdata[m][8*b + v];
            end
        end

        // tag and padding
        assign macro_wdata[m][255:240] = wdata[480 + 16*m +: 16];
        assign rdata[480 + 16*m +: 16] = macro_rdata[m][255:240];

`ifdef CSX_FINE_GATING
        // memory clock
        // The macro ignores an edge with ce low, so the gate changes its
        // power and nothing else.
        logic macro_clk;

        csx_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (ce),
            .test_enable (scan_en),
            .gated_clk   (macro_clk)
        );

        fakeram7_64x256 u_ram (
            .clk     (macro_clk),
            .ce_in   (ce),
            .we_in   (we),
            .addr_in (addr),
            .wd_in   (macro_wdata[m]),
            .rd_out  (macro_rdata[m])
        );
`else
        fakeram7_64x256 u_ram (
            .clk     (clk),
            .ce_in   (ce),
            .we_in   (we),
            .addr_in (addr),
            .wd_in   (macro_wdata[m]),
            .rd_out  (macro_rdata[m])
        );
`endif
    end

endmodule
