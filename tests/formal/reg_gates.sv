// Each unit with its register clock gates (u_gated) runs beside the same unit
// without them (u_ungated, the text of the build without CSX_FINE_GATING) on
// the same inputs. Every input comes from a flop on clk, as in csx, because a
// free input could change while a gate holds its latched enable. Scan is off.
// A gated register may hold a stale value where the ungated one loads an idle
// one, so registers and outputs are compared while their valid bit is set.

// The reorder buffer's banks return the data that the proof drives into
// read_data.
module csx_rob_rf (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         wen,
    input  logic [6:0]   waddr,
    input  logic [127:0] wdata,
    input  logic         ren,
    input  logic [6:0]   raddr,
    output logic [127:0] rdata
);

    wire [127:0] read_data;

    assign rdata = read_data;

endmodule

module csx_rob_rf_ungated (
    input  logic         clk,
    input  logic         wen,
    input  logic [6:0]   waddr,
    input  logic [127:0] wdata,
    input  logic         ren,
    input  logic [6:0]   raddr,
    output logic [127:0] rdata
);

    wire [127:0] read_data;

    assign rdata = read_data;

endmodule

// reset first
module reg_gates_reset (
    input  logic clk,
    input  logic rst,
    output logic reset_done
);

    initial reset_done = 1'b0;

    always_ff @(posedge clk) begin
        if (rst)
            reset_done <= 1'b1;
    end

    always_comb begin
        if (!reset_done)
            assume (rst);
    end

endmodule

module reg_gates_convert (
    input  logic         clk,
    input  logic         reset_request,
    input  logic         advance_next,
    input  logic         valid_next,
    input  logic [511:0] points_next,
    input  logic [31:0]  id_next,
    input  logic         strand_start_next,
    input  logic         mode_next
);

    logic         rst;
    logic         advance;
    logic         in_valid;
    logic [511:0] in_points;
    logic [31:0]  in_id;
    logic         in_strand_start;
    logic         in_mode;

    always_ff @(posedge clk) begin
        rst <= reset_request;
        advance <= advance_next;
        in_valid <= valid_next;
        in_points <= points_next;
        in_id <= id_next;
        in_strand_start <= strand_start_next;
        in_mode <= mode_next;
    end

    logic         gated_valid;
    logic [479:0] gated_points;
    logic [7:0]   gated_frame;
    logic         gated_special;
    logic [31:0]  gated_id;
    logic         gated_strand_start;
    logic         gated_mode;
    logic         ungated_valid;
    logic [479:0] ungated_points;
    logic [7:0]   ungated_frame;
    logic         ungated_special;
    logic [31:0]  ungated_id;
    logic         ungated_strand_start;
    logic         ungated_mode;

    csx_convert u_gated (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .advance          (advance),
        .in_valid         (in_valid),
        .in_points        (in_points),
        .in_id            (in_id),
        .in_strand_start  (in_strand_start),
        .in_mode          (in_mode),
        .out_valid        (gated_valid),
        .out_points       (gated_points),
        .out_frame        (gated_frame),
        .out_special      (gated_special),
        .out_id           (gated_id),
        .out_strand_start (gated_strand_start),
        .out_mode         (gated_mode)
    );

    csx_convert_ungated u_ungated (
        .clk              (clk),
        .rst              (rst),
        .advance          (advance),
        .in_valid         (in_valid),
        .in_points        (in_points),
        .in_id            (in_id),
        .in_strand_start  (in_strand_start),
        .in_mode          (in_mode),
        .out_valid        (ungated_valid),
        .out_points       (ungated_points),
        .out_frame        (ungated_frame),
        .out_special      (ungated_special),
        .out_id           (ungated_id),
        .out_strand_start (ungated_strand_start),
        .out_mode         (ungated_mode)
    );

    logic reset_done;

    reg_gates_reset u_reset (
        .clk        (clk),
        .rst        (rst),
        .reset_done (reset_done)
    );

    always_comb begin
        if (reset_done) begin
            // ports
            assert (gated_valid == ungated_valid);
            if (gated_valid) begin
                assert (gated_points == ungated_points);
                assert (gated_frame == ungated_frame);
                assert (gated_special == ungated_special);
                assert (gated_id == ungated_id);
                assert (gated_strand_start == ungated_strand_start);
                assert (gated_mode == ungated_mode);
            end

            // stages
            assert (u_gated.s1_valid == u_ungated.s1_valid);
            assert (u_gated.s2_valid == u_ungated.s2_valid);
            if (u_gated.s1_valid) begin
                for (int i = 0; i < 4; i++)
                    assert (u_gated.s1_frame[i] == u_ungated.s1_frame[i]);
                assert (u_gated.s1_special == u_ungated.s1_special);
                assert (u_gated.s1_id == u_ungated.s1_id);
                assert (u_gated.s1_strand_start == u_ungated.s1_strand_start);
                assert (u_gated.s1_mode == u_ungated.s1_mode);
            end
            if (u_gated.s2_valid) begin
                assert (u_gated.s2_frame == u_ungated.s2_frame);
                assert (u_gated.s2_special == u_ungated.s2_special);
                assert (u_gated.s2_id == u_ungated.s2_id);
                assert (u_gated.s2_strand_start == u_ungated.s2_strand_start);
                assert (u_gated.s2_mode == u_ungated.s2_mode);
            end
        end
    end

    // converter stages
    for (genvar k = 0; k < 16; k++) begin : g_value
        always_comb begin
            if (reset_done && u_gated.s1_valid) begin
                assert (u_gated.g_value[k].u_fixed.s1_negative == u_ungated.g_value[k].u_fixed.s1_negative);
                assert (u_gated.g_value[k].u_fixed.s1_exponent == u_ungated.g_value[k].u_fixed.s1_exponent);
                assert (u_gated.g_value[k].u_fixed.s1_mantissa == u_ungated.g_value[k].u_fixed.s1_mantissa);
            end
            if (reset_done && u_gated.s2_valid) begin
                assert (u_gated.g_value[k].u_fixed.s2_negative == u_ungated.g_value[k].u_fixed.s2_negative);
                assert (u_gated.g_value[k].u_fixed.s2_amount[0] == u_ungated.g_value[k].u_fixed.s2_amount[0]);
                assert (u_gated.g_value[k].u_fixed.s2_amount[1] == u_ungated.g_value[k].u_fixed.s2_amount[1]);
                assert (u_gated.g_value[k].u_fixed.s2_mantissa == u_ungated.g_value[k].u_fixed.s2_mantissa);
                assert (u_gated.g_value[k].u_fixed.s2_sticky == u_ungated.g_value[k].u_fixed.s2_sticky);
            end
        end
    end

endmodule

module reg_gates_issue (
    input  logic         clk,
    input  logic         reset_request,
    input  logic         advance_next,
    input  logic [31:0]  tol_next,
    input  logic [1:0]   max_depth_next,
    input  logic         box_only_next,
    input  logic         valid_next,
    input  logic [479:0] points_next,
    input  logic [7:0]   frame_next,
    input  logic         special_next,
    input  logic [31:0]  id_next,
    input  logic         strand_start_next,
    input  logic         mode_next
);

    logic         rst;
    logic         advance;
    logic [31:0]  tol;
    logic [1:0]   max_depth;
    logic         box_only;
    logic         in_valid;
    logic [479:0] in_points;
    logic [7:0]   in_frame;
    logic         in_special;
    logic [31:0]  in_id;
    logic         in_strand_start;
    logic         in_mode;

    always_ff @(posedge clk) begin
        rst <= reset_request;
        advance <= advance_next;
        tol <= tol_next;
        max_depth <= max_depth_next;
        box_only <= box_only_next;
        in_valid <= valid_next;
        in_points <= points_next;
        in_frame <= frame_next;
        in_special <= special_next;
        in_id <= id_next;
        in_strand_start <= strand_start_next;
        in_mode <= mode_next;
    end

    logic         gated_valid;
    logic [479:0] gated_points;
    logic [1:0]   gated_depth;
    logic [31:0]  gated_difference;
    logic [7:0]   gated_frame;
    logic         gated_special;
    logic [31:0]  gated_id;
    logic         gated_strand_start;
    logic         gated_mode;
    logic         ungated_valid;
    logic [479:0] ungated_points;
    logic [1:0]   ungated_depth;
    logic [31:0]  ungated_difference;
    logic [7:0]   ungated_frame;
    logic         ungated_special;
    logic [31:0]  ungated_id;
    logic         ungated_strand_start;
    logic         ungated_mode;

    csx_issue u_gated (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .advance          (advance),
        .tol              (tol),
        .max_depth        (max_depth),
        .box_only         (box_only),
        .in_valid         (in_valid),
        .in_points        (in_points),
        .in_frame         (in_frame),
        .in_special       (in_special),
        .in_id            (in_id),
        .in_strand_start  (in_strand_start),
        .in_mode          (in_mode),
        .out_valid        (gated_valid),
        .out_points       (gated_points),
        .out_depth        (gated_depth),
        .out_difference   (gated_difference),
        .out_frame        (gated_frame),
        .out_special      (gated_special),
        .out_id           (gated_id),
        .out_strand_start (gated_strand_start),
        .out_mode         (gated_mode)
    );

    csx_issue_ungated u_ungated (
        .clk              (clk),
        .rst              (rst),
        .advance          (advance),
        .tol              (tol),
        .max_depth        (max_depth),
        .box_only         (box_only),
        .in_valid         (in_valid),
        .in_points        (in_points),
        .in_frame         (in_frame),
        .in_special       (in_special),
        .in_id            (in_id),
        .in_strand_start  (in_strand_start),
        .in_mode          (in_mode),
        .out_valid        (ungated_valid),
        .out_points       (ungated_points),
        .out_depth        (ungated_depth),
        .out_difference   (ungated_difference),
        .out_frame        (ungated_frame),
        .out_special      (ungated_special),
        .out_id           (ungated_id),
        .out_strand_start (ungated_strand_start),
        .out_mode         (ungated_mode)
    );

    logic reset_done;

    reg_gates_reset u_reset (
        .clk        (clk),
        .rst        (rst),
        .reset_done (reset_done)
    );

    always_comb begin
        if (reset_done) begin
            // ports
            assert (gated_valid == ungated_valid);
            if (gated_valid) begin
                assert (gated_points == ungated_points);
                assert (gated_depth == ungated_depth);
                assert (gated_difference == ungated_difference);
                assert (gated_frame == ungated_frame);
                assert (gated_special == ungated_special);
                assert (gated_id == ungated_id);
                assert (gated_strand_start == ungated_strand_start);
                assert (gated_mode == ungated_mode);
            end

            // stage 1
            assert (u_gated.s1_valid == u_ungated.s1_valid);
            if (u_gated.s1_valid) begin
                assert (u_gated.s1_points == u_ungated.s1_points);
                for (int k = 0; k < 8; k++)
                    assert (u_gated.s1_magnitude[k] == u_ungated.s1_magnitude[k]);
                assert (u_gated.s1_threshold == u_ungated.s1_threshold);
                assert (u_gated.s1_threshold4 == u_ungated.s1_threshold4);
                assert (u_gated.s1_threshold16 == u_ungated.s1_threshold16);
                assert (u_gated.s1_frame == u_ungated.s1_frame);
                assert (u_gated.s1_special == u_ungated.s1_special);
                assert (u_gated.s1_id == u_ungated.s1_id);
                assert (u_gated.s1_strand_start == u_ungated.s1_strand_start);
                assert (u_gated.s1_mode == u_ungated.s1_mode);
            end
        end
    end

endmodule

module reg_gates_slot_alloc (
    input  logic         clk,
    input  logic         reset_request,
    input  logic         valid_next,
    input  logic [479:0] points_next,
    input  logic [1:0]   depth_next,
    input  logic [31:0]  difference_next,
    input  logic [7:0]   frame_next,
    input  logic         special_next,
    input  logic [31:0]  id_next,
    input  logic         strand_start_next,
    input  logic         mode_next,
    input  logic [1:0]   drain_count_next,
    input  logic         frame_credit_next,
    input  logic         dispatch_space_next
);

    logic         rst;
    logic         in_valid;
    logic [479:0] in_points;
    logic [1:0]   in_depth;
    logic [31:0]  in_difference;
    logic [7:0]   in_frame;
    logic         in_special;
    logic [31:0]  in_id;
    logic         in_strand_start;
    logic         in_mode;
    logic [1:0]   drain_count;
    logic         frame_credit;
    logic         dispatch_space;

    always_ff @(posedge clk) begin
        rst <= reset_request;
        in_valid <= valid_next;
        in_points <= points_next;
        in_depth <= depth_next;
        in_difference <= difference_next;
        in_frame <= frame_next;
        in_special <= special_next;
        in_id <= id_next;
        in_strand_start <= strand_start_next;
        in_mode <= mode_next;
        drain_count <= drain_count_next;
        frame_credit <= frame_credit_next;
        dispatch_space <= dispatch_space_next;
    end

    logic         gated_in_ready;
    logic         gated_frame_push;
    logic [100:0] gated_frame_word;
    logic         gated_issue_valid;
    logic [479:0] gated_issue_points;
    logic [26:0]  gated_issue_tag;
    logic         ungated_in_ready;
    logic         ungated_frame_push;
    logic [100:0] ungated_frame_word;
    logic         ungated_issue_valid;
    logic [479:0] ungated_issue_points;
    logic [26:0]  ungated_issue_tag;

    csx_slot_alloc u_gated (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (1'b0),
        .in_valid        (in_valid),
        .in_ready        (gated_in_ready),
        .in_points       (in_points),
        .in_depth        (in_depth),
        .in_difference   (in_difference),
        .in_frame        (in_frame),
        .in_special      (in_special),
        .in_id           (in_id),
        .in_strand_start (in_strand_start),
        .in_mode         (in_mode),
        .drain_count     (drain_count),
        .frame_credit    (frame_credit),
        .frame_push      (gated_frame_push),
        .frame_word      (gated_frame_word),
        .dispatch_space  (dispatch_space),
        .issue_valid     (gated_issue_valid),
        .issue_points    (gated_issue_points),
        .issue_tag       (gated_issue_tag)
    );

    csx_slot_alloc_ungated u_ungated (
        .clk             (clk),
        .rst             (rst),
        .in_valid        (in_valid),
        .in_ready        (ungated_in_ready),
        .in_points       (in_points),
        .in_depth        (in_depth),
        .in_difference   (in_difference),
        .in_frame        (in_frame),
        .in_special      (in_special),
        .in_id           (in_id),
        .in_strand_start (in_strand_start),
        .in_mode         (in_mode),
        .drain_count     (drain_count),
        .frame_credit    (frame_credit),
        .frame_push      (ungated_frame_push),
        .frame_word      (ungated_frame_word),
        .dispatch_space  (dispatch_space),
        .issue_valid     (ungated_issue_valid),
        .issue_points    (ungated_issue_points),
        .issue_tag       (ungated_issue_tag)
    );

    logic reset_done;

    reg_gates_reset u_reset (
        .clk        (clk),
        .rst        (rst),
        .reset_done (reset_done)
    );

    always_comb begin
        if (reset_done) begin
            // ports
            assert (gated_in_ready == ungated_in_ready);
            assert (gated_frame_push == ungated_frame_push);
            if (gated_frame_push)
                assert (gated_frame_word == ungated_frame_word);
            assert (gated_issue_valid == ungated_issue_valid);
            if (gated_issue_valid) begin
                assert (gated_issue_points == ungated_issue_points);
                assert (gated_issue_tag == ungated_issue_tag);
            end

            // skid entry and counters
            assert (u_gated.spare_valid == u_ungated.spare_valid);
            if (u_gated.spare_valid) begin
                assert (u_gated.spare_points == u_ungated.spare_points);
                assert (u_gated.spare_depth == u_ungated.spare_depth);
                assert (u_gated.spare_difference == u_ungated.spare_difference);
                assert (u_gated.spare_frame == u_ungated.spare_frame);
                assert (u_gated.spare_special == u_ungated.spare_special);
                assert (u_gated.spare_id == u_ungated.spare_id);
                assert (u_gated.spare_strand_start == u_ungated.spare_strand_start);
                assert (u_gated.spare_mode == u_ungated.spare_mode);
            end
            assert (u_gated.slot == u_ungated.slot);
            assert (u_gated.index == u_ungated.index);
            assert (u_gated.free_slots == u_ungated.free_slots);
            assert (u_gated.credits == u_ungated.credits);
        end
    end

endmodule

module reg_gates_frame_buf (
    input  logic         clk,
    input  logic         reset_request,
    input  logic         push_next,
    input  logic [100:0] data_next,
    input  logic         ready_next
);

    logic         rst;
    logic         push_valid;
    logic [100:0] push_data;
    logic         frame_ready;

    always_ff @(posedge clk) begin
        rst <= reset_request;
        push_valid <= push_next;
        push_data <= data_next;
        frame_ready <= ready_next;
    end

    logic         gated_credit;
    logic         gated_frame_valid;
    logic [127:0] gated_frame_data;
    logic         ungated_credit;
    logic         ungated_frame_valid;
    logic [127:0] ungated_frame_data;

    csx_frame_buf u_gated (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .push_valid  (push_valid),
        .push_data   (push_data),
        .credit      (gated_credit),
        .frame_valid (gated_frame_valid),
        .frame_ready (frame_ready),
        .frame_data  (gated_frame_data)
    );

    csx_frame_buf_ungated u_ungated (
        .clk         (clk),
        .rst         (rst),
        .push_valid  (push_valid),
        .push_data   (push_data),
        .credit      (ungated_credit),
        .frame_valid (ungated_frame_valid),
        .frame_ready (frame_ready),
        .frame_data  (ungated_frame_data)
    );

    logic reset_done;

    reg_gates_reset u_reset (
        .clk        (clk),
        .rst        (rst),
        .reset_done (reset_done)
    );

    always_comb begin
        if (reset_done) begin
            // ports
            assert (gated_credit == ungated_credit);
            assert (gated_frame_valid == ungated_frame_valid);
            if (gated_frame_valid)
                assert (gated_frame_data == ungated_frame_data);

            // entries
            assert (u_gated.valid == u_ungated.valid);
            assert (u_gated.back_head == u_ungated.back_head);
            assert (u_gated.back_tail == u_ungated.back_tail);
            for (int i = 0; i < 4; i++) begin
                assert (u_gated.shown[i] == u_ungated.shown[i]);
                assert (u_gated.shown[i] == u_gated.shown[0]);
            end
            for (int i = 0; i < 2; i++) begin
                if (u_gated.valid[i])
                    assert (u_gated.entry[i] == u_ungated.entry[i]);
            end
            if (u_gated.valid[2])
                assert (u_gated.g_queue[0].value == u_ungated.entry[2]);
            if (u_gated.valid[3])
                assert (u_gated.g_queue[1].value == u_ungated.entry[3]);
        end
    end

endmodule

module reg_gates_dispatch (
    input  logic         clk,
    input  logic         reset_request,
    input  logic         valid_next,
    input  logic [479:0] points_next,
    input  logic [26:0]  tag_next,
    input  logic [1:0]   room_next
);

    logic         rst;
    logic         in_valid;
    logic [479:0] in_points;
    logic [26:0]  in_tag;
    logic [1:0]   lane_room;

    always_ff @(posedge clk) begin
        rst <= reset_request;
        in_valid <= valid_next;
        in_points <= points_next;
        in_tag <= tag_next;
        lane_room <= room_next;
    end

    logic                gated_space;
    logic [1:0]          gated_valid;
    logic [1:0][479:0]   gated_points;
    logic [1:0][26:0]    gated_tag;
    logic                ungated_space;
    logic [1:0]          ungated_valid;
    logic [1:0][479:0]   ungated_points;
    logic [1:0][26:0]    ungated_tag;

    csx_dispatch #(
        .LANES (2)
    ) u_gated (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .in_valid    (in_valid),
        .in_points   (in_points),
        .in_tag      (in_tag),
        .space       (gated_space),
        .lane_room   (lane_room),
        .lane_valid  (gated_valid),
        .lane_points (gated_points),
        .lane_tag    (gated_tag)
    );

    csx_dispatch_ungated #(
        .LANES (2)
    ) u_ungated (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (in_valid),
        .in_points   (in_points),
        .in_tag      (in_tag),
        .space       (ungated_space),
        .lane_room   (lane_room),
        .lane_valid  (ungated_valid),
        .lane_points (ungated_points),
        .lane_tag    (ungated_tag)
    );

    logic reset_done;

    reg_gates_reset u_reset (
        .clk        (clk),
        .rst        (rst),
        .reset_done (reset_done)
    );

    always_comb begin
        if (reset_done) begin
            assert (gated_space == ungated_space);
            assert (gated_valid == ungated_valid);
            assert (u_gated.turn == u_ungated.turn);
            for (int lane = 0; lane < 2; lane++) begin
                if (gated_valid[lane]) begin
                    assert (gated_points[lane] == ungated_points[lane]);
                    assert (gated_tag[lane] == ungated_tag[lane]);
                end
            end
        end
    end

endmodule

// The banks of both copies return the same free data. That stands for equal
// contents, which holds because both copies must write and read the banks
// alike.
module reg_gates_rob (
    input  logic              clk,
    input  logic              reset_request,
    input  logic [1:0]        valid_next,
    input  logic [1:0][7:0]   slot_next,
    input  logic [1:0][127:0] data_next,
    input  logic              ready_next,
    input  logic [1:0][127:0] bank_data_next
);

    logic              rst;
    logic [1:0]        wr_valid;
    logic [1:0][7:0]   wr_slot;
    logic [1:0][127:0] wr_data;
    logic              rec_ready;
    logic [1:0][127:0] bank_data;

    always_ff @(posedge clk) begin
        rst <= reset_request;
        wr_valid <= valid_next;
        wr_slot <= slot_next;
        wr_data <= data_next;
        rec_ready <= ready_next;
        bank_data <= bank_data_next;
    end

    logic [1:0]   gated_wr_ready;
    logic [1:0]   gated_rec_valid;
    logic [255:0] gated_rec_data;
    logic [1:0]   gated_drain_count;
    logic [1:0]   ungated_wr_ready;
    logic [1:0]   ungated_rec_valid;
    logic [255:0] ungated_rec_data;
    logic [1:0]   ungated_drain_count;

    csx_rob #(
        .LANES (2)
    ) u_gated (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .wr_valid    (wr_valid),
        .wr_ready    (gated_wr_ready),
        .wr_slot     (wr_slot),
        .wr_data     (wr_data),
        .rec_valid   (gated_rec_valid),
        .rec_ready   (rec_ready),
        .rec_data    (gated_rec_data),
        .drain_count (gated_drain_count)
    );

    csx_rob_ungated #(
        .LANES (2)
    ) u_ungated (
        .clk         (clk),
        .rst         (rst),
        .wr_valid    (wr_valid),
        .wr_ready    (ungated_wr_ready),
        .wr_slot     (wr_slot),
        .wr_data     (wr_data),
        .rec_valid   (ungated_rec_valid),
        .rec_ready   (rec_ready),
        .rec_data    (ungated_rec_data),
        .drain_count (ungated_drain_count)
    );

    logic reset_done;

    reg_gates_reset u_reset (
        .clk        (clk),
        .rst        (rst),
        .reset_done (reset_done)
    );

    assign u_gated.g_bank[0].u_rf.read_data = bank_data[0];
    assign u_gated.g_bank[1].u_rf.read_data = bank_data[1];
    assign u_ungated.g_bank[0].u_rf.read_data = bank_data[0];
    assign u_ungated.g_bank[1].u_rf.read_data = bank_data[1];

    always_comb begin
        if (reset_done) begin
            // ports
            assert (gated_wr_ready == ungated_wr_ready);
            assert (gated_rec_valid == ungated_rec_valid);
            assert (gated_drain_count == ungated_drain_count);
            if (gated_rec_valid[0])
                assert (gated_rec_data == ungated_rec_data);

            // input entries
            assert (u_gated.head_valid == u_ungated.head_valid);
            assert (u_gated.tail_valid == u_ungated.tail_valid);
            for (int lane = 0; lane < 2; lane++) begin
                if (u_gated.head_valid[lane]) begin
                    assert (u_gated.head_slot[lane] == u_ungated.head_slot[lane]);
                    assert (u_gated.head_data[lane] == u_ungated.head_data[lane]);
                end
                if (u_gated.tail_valid[lane]) begin
                    assert (u_gated.tail_slot[lane] == u_ungated.tail_slot[lane]);
                    assert (u_gated.tail_data[lane] == u_ungated.tail_data[lane]);
                end
            end

            // banks, written and read alike
            assert (u_gated.favored == u_ungated.favored);
            assert (u_gated.bank_wen == u_ungated.bank_wen);
            assert (u_gated.bank_ren == u_ungated.bank_ren);
            assert (u_gated.bank_raddr == u_ungated.bank_raddr);
            for (int bank = 0; bank < 2; bank++) begin
                if (u_gated.bank_wen[bank]) begin
                    assert (u_gated.bank_waddr[bank] == u_ungated.bank_waddr[bank]);
                    assert (u_gated.bank_wdata[bank] == u_ungated.bank_wdata[bank]);
                end
            end

            // drain
            assert (u_gated.valid == u_ungated.valid);
            assert (u_gated.head == u_ungated.head);
            assert (u_gated.macro_valid == u_ungated.macro_valid);
            if (u_gated.macro_valid) begin
                assert (u_gated.macro_two == u_ungated.macro_two);
                assert (u_gated.macro_odd_first == u_ungated.macro_odd_first);
            end
            assert (u_gated.skid_valid == u_ungated.skid_valid);
            if (u_gated.skid_valid) begin
                assert (u_gated.skid_two == u_ungated.skid_two);
                assert (u_gated.skid_data == u_ungated.skid_data);
            end
        end
    end

endmodule
