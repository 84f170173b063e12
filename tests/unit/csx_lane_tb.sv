module csx_lane_tb;

    import csx_model_pkg::*;

    localparam longint LARGEST = (64'sd1 << 29) - 1;
    localparam int WATCHDOG_CYCLES = 4000;
    localparam real STEADY_CYCLES [4] = '{1.0, 8.0 / 3.0, 5.0, 12.0};

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         scan_en = 1'b0;
    logic         in_valid = 1'b0;
    logic [479:0] in_points = '0;
    logic [26:0]  in_tag = '0;
    logic         room;
    logic         leaf_valid;
    logic         leaf_ready = 1'b0;
    logic [479:0] leaf_points;
    logic [26:0]  leaf_tag;

    csx_lane dut (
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

    always #1 clk = ~clk;

    typedef struct packed {
        logic [479:0] points;
        logic [26:0]  tag;
    } segment_t;

    segment_t to_send[$];
    segment_t expected[$];

    int errors = 0;
    int compared = 0;
    int cycle = 0;
    int idle_cycles = 0;
    int leaves_out = 0;
    int curves_in = 0;
    int largest_queue = 0;

    // stimulus controls
    int gap_percent = 0;
    int ready_percent = 100;
    int pace = 0;
    int pace_count = 0;

    // segments
    function automatic longint random_value(input bit radius);
        longint value;
        case ($urandom_range(9, 0))
            0: value = LARGEST;
            1: value = radius ? 64'sd0 : -LARGEST;
            2: value = 64'sd0;
            default: value = longint'($urandom_range(32'h3fff_fffe, 0)) - (radius ? 64'sd0 : LARGEST);
        endcase
        if (radius && value < 0) begin
            value = -value;
        end
        return value;
    endfunction

    function automatic logic [479:0] random_segment();
        logic [479:0] segment;
        for (int point = 0; point < 4; point++) begin
            for (int axis = 0; axis < 4; axis++) begin
                set_component(segment, point, axis, random_value(axis == 3));
            end
        end
        return segment;
    endfunction

    // queue a curve and the leaves that it must produce
    task automatic add_curve(input logic [1:0] depth);
        segment_t curve;
        segment_t leaf;
        logic [7:0] slot;
        logic [15:0] index;
        logic mode;
        slot = 8'($urandom);
        index = 16'($urandom);
        mode = 1'($urandom);
        curve.points = random_segment();
        curve.tag = {mode, depth, index, slot};
        to_send.push_back(curve);
        for (int k = 0; k < (1 << depth); k++) begin
            leaf.points = leaf_segment(curve.points, depth, k);
            leaf.tag = {mode, 2'd0, index + 16'(k), slot + 8'(k)};
            expected.push_back(leaf);
        end
    endtask

    // dispatch model: a registered one-cycle pulse while room is high
    always @(posedge clk) begin
        logic send;
        send = !rst && room && to_send.size() != 0 && $urandom_range(99, 0) >= gap_percent;
        if (pace != 0) begin
            send = send && pace_count == 0;
            pace_count <= (pace_count == pace - 1) ? 0 : pace_count + 1;
        end
        if (send) begin
            segment_t curve;
            curve = to_send.pop_front();
            in_valid <= 1'b1;
            in_points <= curve.points;
            in_tag <= curve.tag;
            curves_in <= curves_in + 1;
        end else begin
            in_valid <= 1'b0;
            in_points <= 'x;
            in_tag <= 'x;
        end
        leaf_ready <= $urandom_range(99, 0) < ready_percent;
    end

    // leaf check
    logic         held_valid = 1'b0;
    logic [479:0] held_points;
    logic [26:0]  held_tag;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            held_valid <= 1'b0;
        end else begin
            if (held_valid && !(leaf_valid && leaf_points == held_points && leaf_tag == held_tag)) begin
                $error("leaf changed or dropped while waiting for ready");
                errors <= errors + 1;
            end
            held_valid <= leaf_valid && !leaf_ready;
            held_points <= leaf_points;
            held_tag <= leaf_tag;
            if (leaf_valid && leaf_ready) begin
                segment_t want;
                idle_cycles <= 0;
                leaves_out <= leaves_out + 1;
                if (expected.size() == 0) begin
                    $error("unexpected leaf %h", leaf_tag);
                    errors <= errors + 1;
                end else begin
                    want = expected.pop_front();
                    compared <= compared + 1;
                    if (leaf_points != want.points || leaf_tag != want.tag) begin
                        $error("leaf mismatch: tag %h, expected %h", leaf_tag, want.tag);
                        errors <= errors + 1;
                    end
                end
            end else if (expected.size() != 0) begin
                idle_cycles <= idle_cycles + 1;
                if (idle_cycles == WATCHDOG_CYCLES) begin
                    $error("no leaf for %0d cycles with %0d outstanding", WATCHDOG_CYCLES, expected.size());
                    $display("FAIL csx_lane_tb");
                    $finish;
                end
            end
            if (int'(dut.queue_count) > largest_queue) begin
                largest_queue <= int'(dut.queue_count);
            end
            if (dut.queue_count > 6'd61 || dut.stack_count > 2'd2) begin
                $error("queue %0d or stack %0d over its limit", dut.queue_count, dut.stack_count);
                errors <= errors + 1;
            end
        end
    end

    task automatic drain();
        while (expected.size() != 0 || to_send.size() != 0) begin
            @(posedge clk);
            if (idle_cycles > WATCHDOG_CYCLES) begin
                break;
            end
        end
        repeat (4) @(posedge clk);
    endtask

    // cycles per curve over the middle of a back-to-back stream
    task automatic measure(input logic [1:0] depth, input int curves, input int paced, output real per_curve);
        int first_cycle;
        int first_leaf;
        int window;
        int leaves_before;
        window = curves / 2;
        pace = paced;
        leaves_before = leaves_out;
        for (int n = 0; n < curves; n++) begin
            add_curve(depth);
        end
        wait (leaves_out >= leaves_before + ((curves / 4) << depth));
        @(posedge clk);
        first_cycle = cycle;
        first_leaf = leaves_out;
        wait (leaves_out >= first_leaf + (window << depth));
        per_curve = real'(cycle - first_cycle) / real'(window);
        drain();
        pace = 0;
    endtask

    initial begin
        real per_curve;
        int start;
        int accepted;

        repeat (6) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        // unsplit curve into an idle lane
        add_curve(2'd0);
        wait (in_valid);
        start = cycle;
        wait (leaf_valid);
        $display("unsplit latency %0d cycles from in_valid", cycle - start);
        if (cycle - start > 2) begin
            $error("unsplit curve took %0d cycles", cycle - start);
            errors++;
        end
        drain();

        // random mix with gaps and back-pressure
        gap_percent = 60;
        ready_percent = 70;
        for (int n = 0; n < 3000; n++) begin
            add_curve(2'($urandom_range(3, 0)));
        end
        drain();

        // throughput per depth, against the steady state of 1, 8/3, 5 and 12
        // cycles per curve; the window's edges may add one cycle
        gap_percent = 0;
        ready_percent = 100;
        for (int depth = 0; depth < 4; depth++) begin
            measure(2'(depth), 200, 0, per_curve);
            $display("FIGURE depth%0d_cycles_per_curve %0.2f", depth, per_curve);
            if (per_curve > STEADY_CYCLES[depth] + 0.02) begin
                $error("depth %0d takes %0.2f cycles per curve", depth, per_curve);
                errors++;
            end
        end

        // hair workload share of one lane: a depth-2 curve every eight cycles
        largest_queue = 0;
        measure(2'd2, 400, 8, per_curve);
        $display("FIGURE paced_depth2_cycles_per_curve %0.2f largest_queue %0d", per_curve, largest_queue);
        if (largest_queue > 2) begin
            $error("lane falls behind a depth-2 curve every eight cycles");
            errors++;
        end

        // fill the queue with the emitter stalled, then depth-3 curves behind it
        ready_percent = 0;
        largest_queue = 0;
        accepted = curves_in;
        for (int n = 0; n < 90; n++) begin
            add_curve(n < 40 ? 2'($urandom_range(3, 0)) : 2'd3);
        end
        repeat (300) @(posedge clk);
        $display("stalled lane took %0d curves, largest queue %0d, room %0b", curves_in - accepted, largest_queue, room);
        if (largest_queue != 59 && largest_queue != 60 && largest_queue != 61) begin
            $error("queue did not fill to its limit");
            errors++;
        end
        ready_percent = 50;
        drain();

        // reset with work in flight
        gap_percent = 0;
        ready_percent = 30;
        for (int n = 0; n < 20; n++) begin
            add_curve(2'd3);
        end
        repeat (40) @(posedge clk);
        rst <= 1'b1;
        to_send.delete();
        repeat (3) @(posedge clk);
        expected.delete();
        rst <= 1'b0;
        ready_percent = 80;
        for (int n = 0; n < 100; n++) begin
            add_curve(2'($urandom_range(3, 0)));
        end
        drain();

        if (expected.size() != 0) begin
            $error("%0d leaves never came out", expected.size());
            errors++;
        end
        $display("compared %0d leaves, %0d errors", compared, errors);
        if (errors == 0 && compared > 10000) begin
            $display("PASS csx_lane_tb");
        end else begin
            $display("FAIL csx_lane_tb");
        end
        $finish;
    end

endmodule
