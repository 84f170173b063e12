module csx_dispatch #(
    parameter int LANES = 2
) (
    input  logic                        clk,
    input  logic                        rst,
`ifdef CSX_FINE_GATING
    input  logic                        scan_en,
`endif
    input  logic                        in_valid,
    input  logic [479:0]                in_points,
    input  logic [26:0]                 in_tag,
    output logic                        space,
    input  logic [LANES-1:0]            lane_room,
    output logic [LANES-1:0]            lane_valid,
    output logic [LANES-1:0][479:0]     lane_points,
    output logic [LANES-1:0][26:0]      lane_tag
);

    logic [1:0]       turn;
    logic [1:0]       chosen;
    logic [2:0]       candidate;
    logic [1:0]       next_turn;
    logic [3:0]       room;
    logic [LANES-1:0] select;

    assign room = 4'(lane_room);
    assign space = |lane_room;

    // first lane with room, starting at the turn
    always_comb begin
        chosen = turn;
        for (int offset = LANES - 1; offset >= 0; offset--) begin
            candidate = {1'b0, turn} + 3'(offset);
            if (candidate >= 3'(LANES)) begin
                candidate = candidate - 3'(LANES);
            end
            if (room[candidate[1:0]]) begin
                chosen = candidate[1:0];
            end
        end
    end

    assign next_turn = (chosen == 2'(LANES - 1)) ? 2'd0 : chosen + 2'd1;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            select[lane] = in_valid & (chosen == 2'(lane));
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            turn <= 2'd0;
            lane_valid <= '0;
        end else begin
            lane_valid <= select;
            if (in_valid) begin
                turn <= next_turn;
            end
        end
    end

`ifdef CSX_FINE_GATING
    // lane input registers
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic lane_clk;

        csx_clock_gate u_clock_gate_lane (
            .clk         (clk),
            .enable      (select[lane]),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            lane_points[lane] <= in_points;
            lane_tag[lane] <= in_tag;
        end
    end
`else
    // lane input registers
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (select[lane]) begin
                lane_points[lane] <= in_points;
                lane_tag[lane] <= in_tag;
            end
        end
    end
`endif

endmodule
