module csx_rob_rf (
    input  logic         clk,
    input  logic         wen,
    input  logic [6:0]   waddr,
    input  logic [127:0] wdata,
    input  logic         ren,
    input  logic [6:0]   raddr,
    output logic [127:0] rdata
);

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

endmodule
