module csx_emit_tb;

    import csx_model_pkg::*;

    localparam int RANDOM_LEAVES = 20000;
    localparam longint LARGEST = (64'sd1 << 29) - 1;
    localparam longint LATENCY = 4;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         scan_en = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [479:0] in_points = '0;
    logic [26:0]  in_tag = '0;
    logic         out_valid;
    logic         out_ready = 1'b0;
    logic [7:0]   out_slot;
    logic [127:0] out_data;

    csx_emit dut (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_points (in_points),
        .in_tag    (in_tag),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_slot  (out_slot),
        .out_data  (out_data)
    );

    always #1 clk = ~clk;

    typedef struct packed {
        logic [127:0] data;
        logic [7:0]   slot;
        longint       accepted_at;
    } expected_t;

    expected_t expected[$];

    int errors = 0;
    int compared = 0;
    int accepted_mode[2] = '{0, 0};
    int accepted = 0;

    // leaf generation
    function automatic longint random_coordinate();
        longint value = longint'($urandom_range(32'h3fff_fffe, 0));
        return value - LARGEST;
    endfunction

    function automatic longint random_radius();
        return longint'($urandom_range(32'h1fff_ffff, 0));
    endfunction

    // values just around a grid step and its half step
    function automatic longint near_grid(input bit radius);
        longint step = longint'($urandom_range(4095, 0));
        longint offsets[6] = '{-1, 0, 1, 65535, 65536, 65537};
        longint value = step * 131072 + offsets[$urandom_range(5, 0)];
        if (value > LARGEST)
            value = LARGEST;
        if (value < 0)
            value = 0;
        if (!radius && $urandom_range(1, 0) == 1)
            value = -value;
        return value;
    endfunction

    function automatic longint pick(input longint choices[5]);
        return choices[$urandom_range(4, 0)];
    endfunction

    function automatic logic [479:0] make_leaf(input int kind);
        logic [479:0] leaf = '0;
        longint value;
        bit flip;
        for (int axis = 0; axis < 4; axis++) begin
            flip = bit'($urandom_range(1, 0));
            for (int point = 0; point < 4; point++) begin
                case (kind)
                    0: value = (axis == 3) ? random_radius() : random_coordinate();
                    1: value = LARGEST;
                    2: value = (axis == 3) ? 0 : -LARGEST;
                    // alternating extremes give the widest second differences
                    3: begin
                        if (axis == 3)
                            value = ((point % 2 == 1) ^ flip) ? LARGEST : 0;
                        else
                            value = ((point % 2 == 1) ^ flip) ? LARGEST : -LARGEST;
                    end
                    4: value = (axis == 3) ? 0 : random_coordinate();
                    5: value = (axis == 3) ? LARGEST : random_coordinate();
                    6: value = near_grid(axis == 3);
                    7: value = (axis == 3) ? longint'($urandom_range(300000, 0))
                                            : longint'($urandom_range(600000, 0)) - 300000;
                    default: begin
                        if (axis == 3)
                            value = pick('{0, 1, 131071, 131072, LARGEST});
                        else
                            value = pick('{-LARGEST, -1, 0, 1, LARGEST});
                    end
                endcase
                set_component(leaf, point, axis, value);
            end
        end
        return leaf;
    endfunction

    function automatic logic [26:0] make_tag(input logic mode);
        logic [26:0] tag;
        tag[7:0] = 8'($urandom);
        tag[23:8] = 16'($urandom);
        tag[25:24] = 2'($urandom);
        tag[26] = mode;
        return tag;
    endfunction

    // stimulus queue
    logic [479:0] leaf_queue[$];
    logic [26:0]  tag_queue[$];
    int in_chance = 100;
    int ready_chance = 100;

    task automatic add_leaf(input int kind, input logic mode);
        leaf_queue.push_back(make_leaf(kind));
        tag_queue.push_back(make_tag(mode));
    endtask

    // driver
    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            if (in_valid & in_ready) begin
                expected.push_back('{emit_record(in_points, in_tag[26], in_tag[7:0], in_tag[23:8]), in_tag[7:0],
                                     longint'($time)});
                accepted++;
                accepted_mode[in_tag[26]]++;
            end
            if (!in_valid || in_ready) begin
                if (leaf_queue.size() != 0 && $urandom_range(99, 0) < in_chance) begin
                    in_valid <= 1'b1;
                    in_points <= leaf_queue.pop_front();
                    in_tag <= tag_queue.pop_front();
                end else begin
                    in_valid <= 1'b0;
                    in_points <= {16{30'h2aaa_aaaa}};
                    in_tag <= 27'h5555555;
                end
            end
        end
        out_ready <= ($urandom_range(99, 0) < ready_chance);
    end

    // monitor
    logic         held_valid = 1'b0;
    logic [127:0] held_data;
    logic [7:0]   held_slot;
    expected_t    head;
    longint       shortest = -1;
    longint       cycles;
    longint       last_latency = -1;

    always @(posedge clk) begin
        if (held_valid && (!out_valid || out_data !== held_data || out_slot !== held_slot)) begin
            errors++;
            $display("stalled record changed at %0t", $time);
        end
        held_valid <= out_valid & ~out_ready & ~rst;
        held_data <= out_data;
        held_slot <= out_slot;

        if (!rst && out_valid && out_ready) begin
            if (expected.size() == 0) begin
                errors++;
                $display("unexpected record %h at %0t", out_data, $time);
            end else begin
                head = expected.pop_front();
                compared++;
                // the clock period is two time units
                cycles = (longint'($time) - head.accepted_at) / 2;
                if (shortest < 0 || cycles < shortest)
                    shortest = cycles;
                last_latency = cycles;
                if (out_data !== head.data || out_slot !== head.slot) begin
                    errors++;
                    if (errors <= 10)
                        $display("record %0d: got %h slot %h, expected %h slot %h", compared, out_data, out_slot,
                                 head.data, head.slot);
                end
            end
        end
    end

    task automatic wait_drained(input int limit);
        int cycles = 0;
        while ((leaf_queue.size() != 0 || expected.size() != 0 || in_valid) && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        if (cycles >= limit) begin
            errors++;
            $display("not drained after %0d cycles: %0d leaves, %0d records left", limit, leaf_queue.size(),
                     expected.size());
        end
    endtask

    int window_accepted;
    int boundary_count;

    task automatic check_in_reset();
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
            errors++;
            $display("in reset: in_ready %b out_valid %b at %0t", in_ready, out_valid, $time);
        end
    endtask

    initial begin
        repeat (8) @(posedge clk);
        check_in_reset();
        @(negedge clk) rst = 1'b0;
        repeat (4) @(posedge clk);

        // boundary leaves in both modes, several tags each
        for (int kind = 1; kind <= 8; kind++)
            for (int repeat_index = 0; repeat_index < 50; repeat_index++)
                for (int mode = 0; mode < 2; mode++)
                    add_leaf(kind, 1'(mode));
        boundary_count = leaf_queue.size();
        in_chance = 100;
        ready_chance = 100;
        wait_drained(100000);

        // random leaves under back-pressure
        for (int phase = 0; phase < 4; phase++) begin
            for (int index = 0; index < RANDOM_LEAVES / 4; index++)
                add_leaf(($urandom_range(3, 0) == 0) ? int'($urandom_range(8, 1)) : 0, 1'($urandom));
            in_chance = (phase % 2 == 0) ? 100 : 60;
            ready_chance = (phase < 2) ? 50 : 15;
            wait_drained(400000);
        end

        // full rate with the output open
        in_chance = 100;
        ready_chance = 100;
        for (int index = 0; index < 600; index++)
            add_leaf(0, 1'($urandom));
        repeat (50) @(posedge clk);
        window_accepted = accepted;
        repeat (400) @(posedge clk);
        window_accepted = accepted - window_accepted;
        if (window_accepted != 400) begin
            errors++;
            $display("full-rate window took %0d leaves in 400 cycles", window_accepted);
        end
        wait_drained(10000);

        // lone leaves, so the clock gate closes between them
        for (int index = 0; index < 40; index++) begin
            add_leaf(int'($urandom_range(8, 0)), 1'($urandom));
            wait_drained(40);
            if (last_latency != LATENCY) begin
                errors++;
                $display("lone leaf %0d took %0d cycles", index, last_latency);
            end
            repeat (int'($urandom_range(6, 2))) @(posedge clk);
        end

        // reset with records held by back-pressure
        ready_chance = 0;
        for (int index = 0; index < 6; index++)
            add_leaf(0, 1'($urandom));
        repeat (20) @(posedge clk);
        if (!out_valid || in_ready) begin
            errors++;
            $display("pipeline not full before reset: out_valid %b in_ready %b", out_valid, in_ready);
        end
        @(negedge clk) rst = 1'b1;
        leaf_queue.delete();
        tag_queue.delete();
        repeat (3) @(posedge clk);
        expected.delete();
        @(negedge clk) rst = 1'b0;
        @(posedge clk);
        ready_chance = 100;
        repeat (20) @(posedge clk);
        if (out_valid || !in_ready) begin
            errors++;
            $display("state survived reset: out_valid %b in_ready %b", out_valid, in_ready);
        end
        for (int index = 0; index < 200; index++)
            add_leaf(($urandom_range(1, 0) == 0) ? 0 : int'($urandom_range(8, 1)), 1'($urandom));
        wait_drained(10000);

        // reset while idle, with the clock gate closed
        repeat (10) @(posedge clk);
        @(negedge clk) rst = 1'b1;
        repeat (3) @(posedge clk);
        check_in_reset();
        @(negedge clk) rst = 1'b0;
        repeat (3) @(posedge clk);
        for (int index = 0; index < 100; index++)
            add_leaf(0, 1'($urandom));
        wait_drained(10000);

        if (shortest != LATENCY) begin
            errors++;
            $display("shortest latency %0d cycles, expected %0d", shortest, LATENCY);
        end

        $display("accepted %0d (%0d spheres, %0d boxes), compared %0d records (%0d boundary leaves), latency %0d, %0d errors",
                 accepted, accepted_mode[0], accepted_mode[1], compared, boundary_count, shortest, errors);
        if (errors != 0 || compared < RANDOM_LEAVES + boundary_count || accepted_mode[0] == 0 || accepted_mode[1] == 0) begin
            $display("FAIL csx_emit_tb");
            $fatal(1, "csx_emit unit test failed");
        end
        $display("PASS csx_emit_tb");
        $finish;
    end

endmodule
