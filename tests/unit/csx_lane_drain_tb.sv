module csx_lane_drain_tb;

    import csx_model_pkg::*;

    localparam longint LARGEST = (64'sd1 << 29) - 1;
    localparam int WATCHDOG_CYCLES = 2000;
    localparam int SETTLE_CYCLES = 40;
    localparam int ROUNDS = 6;
    localparam int CURVES [ROUNDS] = '{3, 4, 5, 9, 30, 58};

    logic         clk = 1'b0;
    logic         rst = 1'b1;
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
        .scan_en     (1'b0),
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
    int       first_leaf_cycle[$];

    int errors = 0;
    int compared = 0;
    int cycle = 0;
    int idle_cycles = 0;
    int checked_gaps = 0;

    function automatic logic [479:0] random_segment();
        logic [479:0] segment;
        for (int point = 0; point < 4; point++) begin
            for (int axis = 0; axis < 4; axis++) begin
                longint value;
                value = longint'($urandom_range(32'h3fff_fffe, 0)) - LARGEST;
                if (axis == 3 && value < 0) begin
                    value = -value;
                end
                set_component(segment, point, axis, value);
            end
        end
        return segment;
    endfunction

    // queue a curve and its leaves, left to right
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

    // dispatch model: one curve a cycle while room is high
    always @(posedge clk) begin
        if (!rst && room && to_send.size() != 0) begin
            segment_t curve;
            curve = to_send.pop_front();
            in_valid <= 1'b1;
            in_points <= curve.points;
            in_tag <= curve.tag;
        end else begin
            in_valid <= 1'b0;
            in_points <= 'x;
            in_tag <= 'x;
        end
    end

    // leaf order and values, and the cycle of each curve's first leaf
    logic [26:0] first_tags[$];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst && leaf_valid && leaf_ready) begin
            segment_t want;
            idle_cycles <= 0;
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
            if (first_tags.size() != 0 && leaf_tag == first_tags[0]) begin
                void'(first_tags.pop_front());
                first_leaf_cycle.push_back(cycle);
            end
        end else if (!rst && expected.size() != 0 && leaf_ready) begin
            idle_cycles <= idle_cycles + 1;
        end
    end

    // Curves of one depth are queued behind a stalled leaf port and then drained with the port ready. With no
    // arrivals every store read is issued one segment ahead, so from the second curve on each split curve holds
    // the current-segment register for exactly 3 * 2^(d-1) - 1 cycles. Unsplit curves take one or two cycles,
    // because a read from the macros reaches the current-segment register two cycles after it is issued.
    task automatic drain_round(input logic [1:0] depth, input int curves);
        int least;
        int most;
        least = (depth == 2'd0) ? 1 : 3 * (1 << (depth - 1)) - 1;
        most = (depth == 2'd0) ? 2 : least;
        leaf_ready <= 1'b0;
        first_leaf_cycle.delete();
        first_tags.delete();
        for (int n = 0; n < curves; n++) begin
            add_curve(depth);
            first_tags.push_back({to_send[$].tag[26], 2'd0, to_send[$].tag[23:0]});
        end
        wait (to_send.size() == 0);
        repeat (SETTLE_CYCLES) @(posedge clk);
        leaf_ready <= 1'b1;
        while (expected.size() != 0 && idle_cycles < WATCHDOG_CYCLES) begin
            @(posedge clk);
        end
        repeat (2) @(posedge clk);
        if (expected.size() != 0 || first_leaf_cycle.size() != curves) begin
            $error("depth %0d, %0d curves: %0d leaves missing, %0d first leaves seen", depth, curves,
                   expected.size(), first_leaf_cycle.size());
            errors++;
            expected.delete();
            return;
        end
        for (int n = 1; n < curves; n++) begin
            checked_gaps++;
            if (first_leaf_cycle[n] - first_leaf_cycle[n - 1] < least
                    || first_leaf_cycle[n] - first_leaf_cycle[n - 1] > most) begin
                $error("depth %0d, %0d curves: curve %0d took %0d cycles, allowed %0d to %0d", depth, curves, n - 1,
                       first_leaf_cycle[n] - first_leaf_cycle[n - 1], least, most);
                errors++;
            end
        end
    endtask

    initial begin
        repeat (6) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        for (int depth = 0; depth < 4; depth++) begin
            for (int round = 0; round < ROUNDS; round++) begin
                drain_round(2'(depth), CURVES[round]);
            end
        end

        $display("compared %0d leaves, %0d curve gaps, %0d errors", compared, checked_gaps, errors);
        if (errors == 0 && checked_gaps > 400) begin
            $display("PASS csx_lane_drain_tb");
        end else begin
            $display("FAIL csx_lane_drain_tb");
        end
        $finish;
    end

endmodule
