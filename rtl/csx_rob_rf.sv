module csx_rob_rf (
    input  logic         clk,
`ifdef CSX_FINE_GATING
    input  logic         scan_en,
`endif
    input  logic         wen,
    input  logic [6:0]   waddr,
    input  logic [127:0] wdata,
    input  logic         ren,
    input  logic [6:0]   raddr,
    output logic [127:0] rdata
);

`ifdef CSX_FINE_GATING
    // memory clocks
    // Each clock pin has a gate of its own, on its port's enable, so that the
    // gate can sit beside the pin. The macro ignores an edge with its enable
    // low, so the gates change its power and nothing else.
    logic wclk_lo;
    logic rclk_lo;
    logic wclk_hi;
    logic rclk_hi;

    csx_clock_gate u_clock_gate_wlo (
        .clk         (clk),
        .enable      (wen),
        .test_enable (scan_en),
        .gated_clk   (wclk_lo)
    );

    csx_clock_gate u_clock_gate_rlo (
        .clk         (clk),
        .enable      (ren),
        .test_enable (scan_en),
        .gated_clk   (rclk_lo)
    );

    csx_clock_gate u_clock_gate_whi (
        .clk         (clk),
        .enable      (wen),
        .test_enable (scan_en),
        .gated_clk   (wclk_hi)
    );

    csx_clock_gate u_clock_gate_rhi (
        .clk         (clk),
        .enable      (ren),
        .test_enable (scan_en),
        .gated_clk   (rclk_hi)
    );

    fakeregfile_128x64 u_macro_lo (
        .wclk      (wclk_lo),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata[63:0]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rclk_lo),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata[63:0])
    );

    fakeregfile_128x64 u_macro_hi (
        .wclk      (wclk_hi),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata[127:64]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rclk_hi),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata[127:64])
    );
`else
    fakeregfile_128x64 u_macro_lo (
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata[63:0]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata[63:0])
    );

    fakeregfile_128x64 u_macro_hi (
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata[127:64]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata[127:64])
    );
`endif

endmodule
