module csx_seg_sram (
    input  logic         clk,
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

        fakeram7_64x256 u_ram (
            .clk     (clk),
            .ce_in   (ce),
            .we_in   (we),
            .addr_in (addr),
            .wd_in   (macro_wdata[m]),
            .rd_out  (macro_rdata[m])
        );
    end

endmodule
