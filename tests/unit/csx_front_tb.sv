module csx_front_tb;
    import csx_model_pkg::*;

    parameter int LANES = 2;
    parameter int CURVES = 20000;

    // acceptance edge to lane register load of an idle front end
    localparam int FRONT_LATENCY = 6;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    // stimulus
    logic         accept_enable;
    logic         curve_valid;
    logic [511:0] curve_points;
    logic [31:0]  curve_id;
    logic         curve_strand_start;
    logic         curve_mode;
    logic [31:0]  tol;
    logic [1:0]   max_depth;
    logic [1:0]   drain_count;
    logic [LANES-1:0] lane_room;
    logic         frame_ready;

    // chain
    logic         curve_ready;
    logic         accepted;
    logic         advance;
    logic         front_valid;
    logic [511:0] front_points;
    logic [31:0]  front_id;
    logic         front_strand_start;
    logic         front_mode;
    logic         fixed_valid;
    logic [479:0] fixed_points;
    logic [7:0]   fixed_frame;
    logic         fixed_special;
    logic [31:0]  fixed_id;
    logic         fixed_strand_start;
    logic         fixed_mode;
    logic         issued_valid;
    logic [479:0] issued_points;
    logic [1:0]   issued_depth;
    logic [31:0]  issued_difference;
    logic [7:0]   issued_frame;
    logic         issued_special;
    logic [31:0]  issued_id;
    logic         issued_strand_start;
    logic         issued_mode;
    logic         frame_credit;
    logic         frame_push;
    logic [100:0] alloc_word;
    logic         dispatch_space;
    logic         alloc_valid;
    logic [479:0] alloc_points;
    logic [26:0]  alloc_tag;
    logic         frame_valid;
    logic [127:0] frame_data;
    logic [LANES-1:0]        lane_valid;
    logic [LANES-1:0][479:0] lane_points;
    logic [LANES-1:0][26:0]  lane_tag;

    csx_curve_in u_curve_in (
        .clk                (clk),
        .rst                (rst),
        .rst_early          (rst),
        .accept_enable      (accept_enable),
        .curve_valid        (curve_valid),
        .curve_ready        (curve_ready),
        .curve_points       (curve_points),
        .curve_id           (curve_id),
        .curve_strand_start (curve_strand_start),
        .curve_mode         (curve_mode),
        .out_valid          (front_valid),
        .out_ready          (advance),
        .out_points         (front_points),
        .out_id             (front_id),
        .out_strand_start   (front_strand_start),
        .out_mode           (front_mode),
        .accepted           (accepted)
    );

    csx_convert u_convert (
        .clk              (clk),
        .rst              (rst),
`ifdef CSX_FINE_GATING
        .scan_en          (1'b0),
`endif
        .advance          (advance),
        .in_valid         (front_valid),
        .in_points        (front_points),
        .in_id            (front_id),
        .in_strand_start  (front_strand_start),
        .in_mode          (front_mode),
        .out_valid        (fixed_valid),
        .out_points       (fixed_points),
        .out_frame        (fixed_frame),
        .out_special      (fixed_special),
        .out_id           (fixed_id),
        .out_strand_start (fixed_strand_start),
        .out_mode         (fixed_mode)
    );

    csx_issue u_issue (
        .clk              (clk),
        .rst              (rst),
`ifdef CSX_FINE_GATING
        .scan_en          (1'b0),
`endif
        .advance          (advance),
        .tol              (tol),
        .max_depth        (max_depth),
        .box_only         (1'b0),
        .in_valid         (fixed_valid),
        .in_points        (fixed_points),
        .in_frame         (fixed_frame),
        .in_special       (fixed_special),
        .in_id            (fixed_id),
        .in_strand_start  (fixed_strand_start),
        .in_mode          (fixed_mode),
        .out_valid        (issued_valid),
        .out_points       (issued_points),
        .out_depth        (issued_depth),
        .out_difference   (issued_difference),
        .out_frame        (issued_frame),
        .out_special      (issued_special),
        .out_id           (issued_id),
        .out_strand_start (issued_strand_start),
        .out_mode         (issued_mode)
    );

    csx_slot_alloc u_slot_alloc (
        .clk             (clk),
        .rst             (rst),
`ifdef CSX_FINE_GATING
        .scan_en         (1'b0),
`endif
        .in_valid        (issued_valid),
        .in_ready        (advance),
        .in_points       (issued_points),
        .in_depth        (issued_depth),
        .in_difference   (issued_difference),
        .in_frame        (issued_frame),
        .in_special      (issued_special),
        .in_id           (issued_id),
        .in_strand_start (issued_strand_start),
        .in_mode         (issued_mode),
        .drain_count     (drain_count),
        .frame_credit    (frame_credit),
        .frame_push      (frame_push),
        .frame_word      (alloc_word),
        .dispatch_space  (dispatch_space),
        .issue_valid     (alloc_valid),
        .issue_points    (alloc_points),
        .issue_tag       (alloc_tag)
    );

    csx_frame_buf u_frame_buf (
        .clk         (clk),
        .rst         (rst),
`ifdef CSX_FINE_GATING
        .scan_en     (1'b0),
`endif
        .push_valid  (frame_push),
        .push_data   (alloc_word),
        .credit      (frame_credit),
        .frame_valid (frame_valid),
        .frame_ready (frame_ready),
        .frame_data  (frame_data)
    );

    csx_dispatch #(
        .LANES (LANES)
    ) u_dispatch (
        .clk         (clk),
        .rst         (rst),
`ifdef CSX_FINE_GATING
        .scan_en     (1'b0),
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

    // traffic settings, changed between phases
    int valid_percent;
    int room_percent;
    int ready_percent;
    int drain_percent;
    int center;

    // expected stream
    csx_model     model;
    logic [479:0] expected_points [$];
    logic [26:0]  expected_tag [$];
    logic [127:0] expected_frame [$];
    int           accept_cycle [$];

    int cycle;
    int errors;
    int sent;
    int dispatched;
    int frames;
    int accepted_count;
    int resident;
    int largest_resident;
    int latency_min;
    int latency_max;
    int depth_seen [4];
    int stall_room;
    int stall_credit;
    int stall_space;
    int skid_full;
    int turn;
    logic [LANES-1:0] room_before;
    logic         frame_held;
    logic [127:0] frame_before;
    logic         enable_before;

    // hand-computed conversions, frame exponent 127
    localparam logic [31:0] HAND_VALUES [16] = '{
        32'h3f800000, 32'hbf800000, 32'h34020000, 32'hbf800000,
        32'h34060000, 32'h34020001, 32'hb4060000, 32'h00000000,
        32'h00000001, 32'h30ffffff, 32'h31000000, 32'h31000001,
        32'h3fffffff, 32'h80000000, 32'h7f800000, 32'h3d000000};
    localparam logic [29:0] HAND_FIXED [16] = '{
        30'h1000_0000, 30'h3000_0000, 30'd32, 30'h1000_0000,
        30'd34, 30'd33, 30'h3fff_ffde, 30'd0,
        30'd0, 30'd0, 30'd0, 30'd1,
        30'h1fff_ffe0, 30'd0, 30'd0, 30'h0080_0000};
    logic hand_pending;

    // all values 1.0 but P1.x = 1.5, so D = 2^28 in frame 127
    logic boundary_pending;
    logic [1:0] boundary_depth;

    function automatic logic [31:0] random_value(input int exponent_center, input bit smooth,
                                                 input logic [22:0] fraction_base, input int position);
        int kind;
        int exponent;
        int low;
        logic [22:0] fraction;

        kind = $urandom_range(0, 199);
        if (kind == 0) begin
            return {$urandom_range(0, 1) == 1, 8'd255, 23'($urandom)};
        end
        if (kind < 6) begin
            return {$urandom_range(0, 1) == 1, 8'd0, 23'($urandom_range(0, 3) == 0 ? 0 : $urandom)};
        end
        if (smooth) begin
            exponent = exponent_center;
            fraction = fraction_base + 23'(position * 4096) + 23'($urandom_range(0, 255));
        end else begin
            exponent = exponent_center - 28 + $urandom_range(0, 30);
            fraction = 23'($urandom);
        end
        if (exponent < 1) begin
            exponent = 1;
        end
        if (exponent > 254) begin
            exponent = 254;
        end
        if ($urandom_range(0, 3) == 0) begin
            low = $urandom_range(1, 22);
            fraction = (fraction >> low << low) | (23'd1 << (low - 1));
        end
        return {$urandom_range(0, 7) == 0, 8'(exponent), fraction};
    endfunction

    function automatic logic [511:0] new_points();
        logic [511:0] points;
        int exponent_center;
        bit smooth;
        logic [22:0] fraction_base;

        if (hand_pending) begin
            for (int k = 0; k < 16; k++) begin
                points[32*k +: 32] = HAND_VALUES[k];
            end
            return points;
        end
        if (boundary_pending) begin
            for (int k = 0; k < 16; k++) begin
                points[32*k +: 32] = 32'h3f800000;
            end
            points[32*4 +: 32] = 32'h3fc00000;
            return points;
        end
        case ($urandom_range(0, 19))
            0: exponent_center = $urandom_range(1, 12);
            1: exponent_center = $urandom_range(240, 254);
            default: exponent_center = center - 4 + $urandom_range(0, 8);
        endcase
        smooth = $urandom_range(0, 2) != 0;
        for (int k = 0; k < 16; k++) begin
            fraction_base = 23'($urandom_range(0, 1 << 21));
            points[32*k +: 32] = random_value(exponent_center, smooth, fraction_base, k / 4);
        end
        return points;
    endfunction

    task automatic expect_curve();
        logic [479:0] fixed;
        logic [7:0]   frame_exp;
        logic         special;
        logic [31:0]  largest;
        logic [31:0]  limit;
        logic [1:0]   depth;
        logic [127:0] frame;
        logic [127:0] word;

        fixed = convert_curve(curve_points, frame_exp, special);
        largest = second_difference(fixed);
        limit = tol_to_frame(tol, frame_exp);
        depth = choose_depth(largest, limit, max_depth);
        if (frame_exp != frame_exponent(curve_points)) begin
            $error("model frame exponent disagrees with itself");
        end
        word = frame_word(curve_id, largest, frame_exp, model.slot,
                          curve_strand_start ? 16'd0 : model.strand_index, depth, curve_mode,
                          curve_strand_start, special);
        frame = model.process_curve(curve_points, curve_id, curve_strand_start, curve_mode, tol, max_depth);
        if (frame !== word) begin
            $error("model process_curve and frame_word disagree");
            errors++;
        end
        if (hand_pending) begin
            for (int k = 0; k < 16; k++) begin
                if (fixed[30*k +: 30] !== HAND_FIXED[k]) begin
                    $error("model converts hand value %0d to %h, expected %h", k, fixed[30*k +: 30], HAND_FIXED[k]);
                    errors++;
                end
            end
            if (frame_exp != 8'd127 || !special) begin
                $error("hand curve frame %0d special %0d", frame_exp, special);
                errors++;
            end
        end
        if (boundary_pending && (largest != 32'h1000_0000 || depth != boundary_depth)) begin
            $error("boundary curve: D %h depth %0d, expected 10000000 and %0d", largest, depth, boundary_depth);
            errors++;
        end
        expected_points.push_back(fixed);
        expected_tag.push_back({curve_mode, depth, frame[95:80], frame[79:72]});
        expected_frame.push_back(frame);
        accept_cycle.push_back(cycle);
        depth_seen[depth]++;
    endtask

    // drive and check
    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (!rst) begin
            // curve port
            if (curve_ready && !enable_before) begin
                $error("curve_ready high without accept_enable");
                errors++;
            end
            if (curve_valid && curve_ready) begin
                expect_curve();
                hand_pending = 1'b0;
                boundary_pending = 1'b0;
                sent++;
            end
            if (!curve_valid || curve_ready) begin
                if ($urandom_range(1, 100) <= valid_percent) begin
                    curve_points <= new_points();
                    curve_id <= hand_pending ? 32'hfeed_0001 : $urandom;
                    curve_strand_start <= hand_pending || $urandom_range(0, 5) == 0;
                    curve_mode <= $urandom_range(0, 1) == 1;
                    curve_valid <= 1'b1;
                end else begin
                    curve_valid <= 1'b0;
                end
            end

            if (accepted) begin
                accepted_count++;
            end

            // lanes
            if (!$onehot0(lane_valid)) begin
                $error("two lanes loaded in one cycle");
                errors++;
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_valid[lane]) begin
                    int chosen;
                    chosen = -1;
                    for (int offset = LANES - 1; offset >= 0; offset--) begin
                        if (room_before[(turn + offset) % LANES]) begin
                            chosen = (turn + offset) % LANES;
                        end
                    end
                    if (!room_before[lane]) begin
                        $error("lane %0d loaded without room", lane);
                        errors++;
                    end
                    if (chosen != lane) begin
                        $error("lane %0d loaded out of turn, expected %0d", lane, chosen);
                        errors++;
                    end
                    turn = (lane + 1) % LANES;
                    if (expected_points.size() == 0) begin
                        $error("lane %0d loaded with no curve expected", lane);
                        errors++;
                    end else begin
                        logic [479:0] points;
                        logic [26:0]  tag;
                        int           latency;
                        points = expected_points.pop_front();
                        tag = expected_tag.pop_front();
                        latency = cycle - accept_cycle.pop_front() - 1;
                        if (lane_points[lane] !== points) begin
                            $error("curve %0d points %h, expected %h", dispatched, lane_points[lane], points);
                            errors++;
                        end
                        if (lane_tag[lane] !== tag) begin
                            $error("curve %0d tag %h, expected %h", dispatched, lane_tag[lane], tag);
                            errors++;
                        end
                        if (latency < latency_min) begin
                            latency_min = latency;
                        end
                        if (latency > latency_max) begin
                            latency_max = latency;
                        end
                        resident = resident + (1 << tag[25:24]);
                        dispatched++;
                    end
                end
            end
            if (resident > largest_resident) begin
                largest_resident = resident;
            end
            if (resident > 256) begin
                $error("%0d records held, more than 256 slots", resident);
                errors++;
            end
            room_before <= lane_room;
            for (int lane = 0; lane < LANES; lane++) begin
                lane_room[lane] <= $urandom_range(1, 100) <= room_percent;
            end

            // reorder buffer drain, reported one cycle later
            begin
                int drained;
                drained = 0;
                if ($urandom_range(1, 100) <= drain_percent) begin
                    drained = $urandom_range(1, 2);
                end
                if (drained > resident) begin
                    drained = resident;
                end
                resident = resident - drained;
                drain_count <= 2'(drained);
            end

            // frame port
            if (frame_held && (!frame_valid || frame_data !== frame_before)) begin
                $error("frame word changed or withdrawn before its transfer");
                errors++;
            end
            if (frame_valid && frame_ready) begin
                if (expected_frame.size() == 0) begin
                    $error("frame word with none expected");
                    errors++;
                end else begin
                    logic [127:0] word;
                    word = expected_frame.pop_front();
                    if (frame_data !== word) begin
                        $error("frame %0d is %h, expected %h", frames, frame_data, word);
                        errors++;
                    end
                end
                frames++;
            end
            frame_held <= frame_valid && !frame_ready;
            frame_before <= frame_data;
            frame_ready <= $urandom_range(1, 100) <= ready_percent;
            if (frame_push && u_frame_buf.valid == 4'b1111 && !(frame_valid && frame_ready)) begin
                $error("frame buffer overflow");
                errors++;
            end

            // stall causes
            if (u_slot_alloc.head_valid && !u_slot_alloc.room) begin
                stall_room++;
            end
            if (u_slot_alloc.head_valid && u_slot_alloc.credits == 3'd0) begin
                stall_credit++;
            end
            if (u_slot_alloc.head_valid && !dispatch_space) begin
                stall_space++;
            end
            if (!advance) begin
                skid_full++;
            end
        end
        enable_before <= accept_enable;
    end

    task automatic settle(input int limit);
        int waited;
        waited = 0;
        while ((curve_valid || expected_points.size() != 0 || expected_frame.size() != 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit) begin
            $error("pipeline did not drain: %0d curves and %0d frames left", expected_points.size(), expected_frame.size());
            errors++;
        end
    endtask

    task automatic phase(input int curves, input int valid_p, input int room_p, input int ready_p, input int drain_p,
                         input logic [31:0] tolerance, input logic [1:0] limit_depth);
        int target;
        settle(200000);
        valid_percent = 0;
        repeat (4) @(posedge clk);
        tol <= tolerance;
        max_depth <= limit_depth;
        valid_percent = valid_p;
        room_percent = room_p;
        ready_percent = ready_p;
        drain_percent = drain_p;
        target = sent + curves;
        while (sent < target) begin
            @(posedge clk);
        end
        valid_percent = 0;
    endtask

    // tolerances that put D exactly on T, 4T and 16T
    task automatic boundary(input logic [31:0] tolerance, input logic [1:0] depth);
        int target;
        settle(10000);
        tol <= tolerance;
        max_depth <= 2'd3;
        repeat (4) @(posedge clk);
        boundary_depth = depth;
        boundary_pending = 1'b1;
        target = sent + 1;
        valid_percent = 100;
        while (sent < target) begin
            @(posedge clk);
        end
        valid_percent = 0;
        settle(10000);
    endtask

    initial begin
        int seed;
        int idle_latency;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        model = new();
        errors = 0;
        sent = 0;
        dispatched = 0;
        frames = 0;
        accepted_count = 0;
        resident = 0;
        largest_resident = 0;
        latency_min = 1 << 30;
        latency_max = 0;
        turn = 0;
        cycle = 0;
        center = 127;
        hand_pending = 1'b0;
        boundary_pending = 1'b0;
        boundary_depth = 2'd0;
        accept_enable = 1'b0;
        curve_valid = 1'b0;
        curve_points = '0;
        curve_id = '0;
        curve_strand_start = 1'b0;
        curve_mode = 1'b0;
        tol = 32'h3f800000;
        max_depth = 2'd3;
        drain_count = 2'd0;
        lane_room = '0;
        frame_ready = 1'b0;
        frame_held = 1'b0;
        valid_percent = 0;
        room_percent = 100;
        ready_percent = 100;
        drain_percent = 100;
        enable_before = 1'b0;

        repeat (5) @(posedge clk);
        rst <= 1'b0;

        // ready stays low until the control values land, and the first curve is the hand-computed one
        hand_pending = 1'b1;
        valid_percent = 100;
        repeat (10) @(posedge clk);
        if (sent != 0) begin
            $error("curve accepted before accept_enable");
            errors++;
        end
        accept_enable <= 1'b1;
        while (sent == 0) begin
            @(posedge clk);
        end
        valid_percent = 0;
        while (dispatched == 0) begin
            @(posedge clk);
        end
        idle_latency = latency_max;
        if (idle_latency != FRONT_LATENCY) begin
            $error("idle latency %0d cycles, expected %0d", idle_latency, FRONT_LATENCY);
            errors++;
        end
        settle(1000);

        boundary(32'h3f800000, 2'd0);
        boundary(32'h3e800000, 2'd1);
        boundary(32'h3d800000, 2'd2);
        boundary(32'h3d000000, 2'd3);

        // full rate with unsplit curves
        begin
            int first_cycle;
            int first_sent;
            phase(0, 0, 100, 100, 100, 32'h7f000000, 2'd0);
            first_cycle = cycle;
            first_sent = sent;
            phase(2000, 100, 100, 100, 100, 32'h7f000000, 2'd0);
            $display("unsplit burst: %0d curves in %0d cycles", sent - first_sent, cycle - first_cycle);
        end

        // random phases
        phase(CURVES / 8, 100, 100, 100, 100, 32'h3f000000, 2'd3);
        phase(CURVES / 8, 70, 80, 60, 60, 32'h3c000000, 2'd3);
        phase(CURVES / 8, 100, 30, 90, 100, 32'h3a800000, 2'd2);
        phase(CURVES / 8, 90, 100, 15, 100, 32'h3b800000, 2'd3);
        phase(CURVES / 8, 100, 100, 100, 8, 32'h00000000, 2'd3);
        phase(CURVES / 8, 50, 50, 50, 50, 32'h3e000000, 2'd1);
        center = 200;
        phase(CURVES / 8, 100, 70, 70, 40, 32'h64000000, 2'd3);
        center = 30;
        phase(CURVES - sent, 80, 90, 80, 30, 32'h0f000000, 2'd3);
        settle(200000);
        drain_percent = 100;
        repeat (200) @(posedge clk);
        if (u_slot_alloc.free_slots != 9'd256 || u_slot_alloc.credits != 3'd4 || resident != 0) begin
            $error("after the drain: %0d free slots, %0d credits, %0d records held",
                   u_slot_alloc.free_slots, u_slot_alloc.credits, resident);
            errors++;
        end

        $display("curves %0d, dispatched %0d, frames %0d, errors %0d", sent, dispatched, frames, errors);
        $display("depths 0/1/2/3: %0d %0d %0d %0d", depth_seen[0], depth_seen[1], depth_seen[2], depth_seen[3]);
        $display("acceptance edge to lane register load: %0d cycles idle (range %0d to %0d)",
                 idle_latency, latency_min, latency_max);
        $display("largest count of records held %0d", largest_resident);
        $display("stall cycles: slots %0d, frame credits %0d, lane room %0d, skid full %0d",
                 stall_room, stall_credit, stall_space, skid_full);
        if (latency_min != FRONT_LATENCY) begin
            $error("shortest latency %0d cycles, expected %0d", latency_min, FRONT_LATENCY);
            errors++;
        end
        if (accepted_count != sent) begin
            $error("%0d accepted pulses for %0d curves", accepted_count, sent);
            errors++;
        end
        if (errors != 0 || sent < CURVES || dispatched != sent || frames != sent) begin
            $display("FAIL csx_front_tb");
            $fatal(1, "front check failed");
        end
        $display("PASS csx_front_tb");
        $finish;
    end

endmodule
