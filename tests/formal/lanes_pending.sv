module lanes_pending #(
    parameter int LANES = 2,
    parameter bit WITH_LANES = 1'b1
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             curve_valid,
    input  logic [479:0]     curve_points,
    input  logic [1:0]       curve_depth,
    input  logic [31:0]      curve_difference,
    input  logic [7:0]       curve_frame,
    input  logic             curve_special,
    input  logic [31:0]      curve_id,
    input  logic             curve_strand_start,
    input  logic             curve_mode,
    input  logic [1:0]       drain_count,
    input  logic             frame_credit,
    input  logic [LANES-1:0] leaf_ready,
    input  logic [LANES-1:0] free_room
);

    logic         curve_ready;
    logic         frame_push;
    logic [100:0] frame_word;
    logic         dispatch_space;
    logic         alloc_valid;
    logic [479:0] alloc_points;
    logic [26:0]  alloc_tag;

    csx_slot_alloc u_slot_alloc (
        .clk             (clk),
        .rst             (rst),
`ifdef CSX_FINE_GATING
        .scan_en         (scan_en),
`endif
        .in_valid        (curve_valid),
        .in_ready        (curve_ready),
        .in_points       (curve_points),
        .in_depth        (curve_depth),
        .in_difference   (curve_difference),
        .in_frame        (curve_frame),
        .in_special      (curve_special),
        .in_id           (curve_id),
        .in_strand_start (curve_strand_start),
        .in_mode         (curve_mode),
        .drain_count     (drain_count),
        .frame_credit    (frame_credit),
        .frame_push      (frame_push),
        .frame_word      (frame_word),
        .dispatch_space  (dispatch_space),
        .issue_valid     (alloc_valid),
        .issue_points    (alloc_points),
        .issue_tag       (alloc_tag)
    );

    logic [LANES-1:0]        lane_room;
    logic [LANES-1:0]        lane_valid;
    logic [LANES-1:0][479:0] lane_points;
    logic [LANES-1:0][26:0]  lane_tag;

    csx_dispatch #(
        .LANES (LANES)
    ) u_dispatch (
        .clk         (clk),
        .rst         (rst),
`ifdef CSX_FINE_GATING
        .scan_en     (scan_en),
`endif
        .in_valid    (alloc_valid),
        .in_points   (alloc_points),
        .in_tag      (alloc_tag),
        .space       (dispatch_space),
        .lane_room   (lane_room),
        .lane_valid  (lane_valid),
        .lane_points (lane_points),
        .lane_tag    (lane_tag)
    );

    // reset first, through every lane's gate
    logic [LANES-1:0] reset_seen;
    logic             reset_done;
    logic [LANES-1:0] room_before;

    assign reset_done = &reset_seen;

    always_comb begin
        if (!reset_done)
            assume (rst);
    end

    always_ff @(posedge clk) begin
        room_before <= lane_room;
    end

    // Without the lanes the room flags are free registers, which leaves the
    // dispatch's own promise to check.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        always_comb begin
            if (reset_done)
                assert (!lane_valid[lane] || room_before[lane]);
        end

        if (WITH_LANES) begin : g_model
            logic         leaf_valid;
            logic [479:0] leaf_points;
            logic [26:0]  leaf_tag;

            csx_lane u_lane (
                .clk         (clk),
                .rst         (rst),
                .scan_en     (scan_en),
                .in_valid    (lane_valid[lane]),
                .in_points   (lane_points[lane]),
                .in_tag      (lane_tag[lane]),
                .room        (lane_room[lane]),
                .leaf_valid  (leaf_valid),
                .leaf_ready  (leaf_ready[lane]),
                .leaf_points (leaf_points),
                .leaf_tag    (leaf_tag)
            );

            logic seen = 1'b0;

            always_ff @(posedge u_lane.gated_clk) begin
                if (rst)
                    seen <= 1'b1;
            end

            assign reset_seen[lane] = seen;

            always_comb begin
                if (reset_done) begin
                    assert (!u_lane.wr_pending || u_lane.cur_valid || u_lane.queue_count != 6'd0
                            || u_lane.stack_count != 2'd0);

                    // queue bounds that make the property inductive
                    assert (u_lane.queue_count <= 6'd61);
                    assert (!lane_valid[lane] || u_lane.queue_count <= 6'd60);
                    assert (lane_room[lane] == (u_lane.queue_count <= 6'd59));
                    assert (!u_lane.skid_valid || u_lane.queue_count != 6'd0);
                end
            end
        end else begin : g_free
            logic seen = 1'b0;
            logic room;

            always_ff @(posedge clk) begin
                if (rst)
                    seen <= 1'b1;
                room <= free_room[lane];
            end

            assign reset_seen[lane] = seen;
            assign lane_room[lane] = room;
        end
    end

endmodule
