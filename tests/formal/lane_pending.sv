module lane_pending (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         offer,
    input  logic [479:0] in_points,
    input  logic [26:0]  in_tag,
    input  logic         leaf_ready
);

    logic         in_valid;
    logic         room;
    logic         leaf_valid;
    logic [479:0] leaf_points;
    logic [26:0]  leaf_tag;

    csx_lane u_lane (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .in_valid    (in_valid),
        .in_points   (in_points),
        .in_tag      (in_tag),
        .room        (room),
        .leaf_valid  (leaf_valid),
        .leaf_ready  (leaf_ready),
        .leaf_points (leaf_points),
        .leaf_tag    (leaf_tag)
    );

    // dispatch register of a single lane
    always_ff @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= offer && room;
    end

    // reset first
    logic reset_done = 1'b0;

    always_ff @(posedge u_lane.gated_clk) begin
        if (rst)
            reset_done <= 1'b1;
    end

    always_comb begin
        if (!reset_done)
            assume (rst);
    end

    always_comb begin
        if (reset_done) begin
            assert (!u_lane.wr_pending || u_lane.cur_valid || u_lane.queue_count != 6'd0
                    || u_lane.stack_count != 2'd0);

            // queue bounds that make the property inductive
            assert (u_lane.queue_count <= 6'd61);
            assert (!in_valid || u_lane.queue_count <= 6'd60);
            assert (room == (u_lane.queue_count <= 6'd59));
            assert (!u_lane.skid_valid || u_lane.queue_count != 6'd0);
        end
    end

endmodule
