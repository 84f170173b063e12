module csx_frame_buf (
    input  logic         clk,
    input  logic         rst,
    input  logic         push_valid,
    input  logic [100:0] push_data,
    output logic         credit,
    output logic         frame_valid,
    input  logic         frame_ready,
    output logic [127:0] frame_data
);

    logic [3:0]   valid;
    logic [100:0] entry [4];

    logic       pop;
    logic [3:0] kept;
    logic [3:0] write;

    assign pop = valid[0] & frame_ready;

    // shift toward the port on a pop, push behind the last entry kept
    assign kept = pop ? {1'b0, valid[3:1]} : valid;

    assign write = {4{push_valid}} & ~kept & {kept[2:0], 1'b1};

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= 4'd0;
            credit <= 1'b0;
        end else begin
            valid <= kept | write;
            credit <= pop;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_entry
        logic [100:0] behind;

        if (k < 3) begin : g_shift
            assign behind = entry[k+1];
        end else begin : g_last
            assign behind = entry[k];
        end

        always_ff @(posedge clk) begin
            if (write[k]) begin
                entry[k] <= push_data;
            end else if (pop) begin
                entry[k] <= behind;
            end
        end
    end

    assign frame_valid = valid[0];
    assign frame_data = {27'd0, entry[0]};

endmodule
