module csx_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_out
);

    // plain flops, so the pin reaches nothing but this chain
    logic stage1_n;
    logic stage2_n;

    always_ff @(posedge clk) begin
        stage1_n <= rst_n_in;
        stage2_n <= stage1_n;
    end

    assign rst_out = ~stage2_n;

endmodule
