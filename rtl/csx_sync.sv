module csx_sync #(
    parameter int WIDTH = 1,
    parameter bit RESET = 1'b0,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    generate
        if (RESET) begin : g_reset
            always_ff @(posedge clk) begin
                if (rst) begin
                    stage1 <= RESET_VALUE;
                    stage2 <= RESET_VALUE;
                end else begin
                    stage1 <= d;
                    stage2 <= stage1;
                end
            end
        end else begin : g_plain
            always_ff @(posedge clk) begin
                stage1 <= d;
                stage2 <= stage1;
            end

            logic unused_rst;
            assign unused_rst = rst;
        end
    endgenerate

    assign q = stage2;

endmodule
