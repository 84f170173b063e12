module csx_dispatch_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CURVES = 4000;

    logic clk = 1'b0;
    logic rst = 1'b1;
    int   room_mode = 0;
    int   offer_percent = 100;

    always #0.4545 clk = ~clk;

    // one dispatch at the derivative's lane count and one at the largest
    dispatch_check #(.LANES(2)) u_two (.clk(clk), .rst(rst), .room_mode(room_mode), .offer_percent(offer_percent));
    dispatch_check #(.LANES(3)) u_three (.clk(clk), .rst(rst), .room_mode(room_mode), .offer_percent(offer_percent));

    task automatic reset();
        #0.1 rst = 1'b1;
        repeat (3) @(posedge clk);
        #0.1 rst = 1'b0;
    endtask

    task automatic phase(input int mode, input int percent);
        int target_two;
        int target_three;
        room_mode = mode;
        offer_percent = percent;
        target_two = u_two.sent + CURVES;
        target_three = u_three.sent + CURVES;
        while (u_two.sent < target_two || u_three.sent < target_three) begin
            @(posedge clk);
        end
    endtask

    initial begin
        int errors;
        reset();

        // every lane with room, then the room modes one by one
        phase(0, 100);
        phase(1, 100);
        phase(2, 100);
        phase(3, 100);
        reset();
        phase(4, 100);
        phase(1, 60);
        phase(5, 100);
        reset();
        phase(4, 80);
        phase(3, 100);
        repeat (4) @(posedge clk);

        errors = u_two.report() + u_three.report();
        if (errors == 0) $display("PASS csx_dispatch_tb");
        else $display("FAIL csx_dispatch_tb");
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL csx_dispatch_tb");
        $fatal(1, "time limit reached");
    end

endmodule

module dispatch_check #(
    parameter int LANES = 2
) (
    input logic clk,
    input logic rst,
    input int   room_mode,
    input int   offer_percent
);

    logic                    in_valid;
    logic [479:0]            in_points;
    logic [26:0]             in_tag;
    logic                    space;
    logic [LANES-1:0]        lane_room;
    logic [LANES-1:0]        lane_valid;
    logic [LANES-1:0][479:0] lane_points;
    logic [LANES-1:0][26:0]  lane_tag;
`ifdef CSX_FINE_GATING
    logic                    scan_en = 1'b0;
`endif

    csx_dispatch #(.LANES(LANES)) dut (.*);

    // The allocator offers its head curve only while dispatch reports space.
    logic pending;

    assign in_valid = pending && space;

    int turn;
    int errors;
    int sent;
    int loaded [LANES];
    int skipped [LANES];
    int stalls;
    int skip_then_open;
    int reset_firsts;
    logic [LANES-1:0]        expected_valid;
    logic [LANES-1:0][479:0] expected_points;
    logic [LANES-1:0][26:0]  expected_tag;
    bit skip_before;
    bit after_reset;

    function automatic void fail(input string message);
        if (errors < 10) $error("LANES=%0d: %s", LANES, message);
        errors++;
    endfunction

    // the lane that takes a curve: the one at the turn if it has room,
    // otherwise the next one with room after it
    function automatic int lane_for(input logic [LANES-1:0] room);
        for (int step = 0; step < LANES; step++) begin
            if (room[(turn + step) % LANES]) return (turn + step) % LANES;
        end
        return -1;
    endfunction

    function automatic logic [LANES-1:0] room_pattern();
        logic [LANES-1:0] room;
        for (int lane = 0; lane < LANES; lane++) begin
            case (room_mode)
                0: room[lane] = 1'b1;
                1: room[lane] = $urandom_range(99) < 50;
                // lane 0 never has room
                2: room[lane] = lane != 0 && $urandom_range(99) < 70;
                // mostly full, so curves wait for room
                3: room[lane] = $urandom_range(99) < 15;
                // the lane at the turn is full more often than not
                4: room[lane] = (lane == turn) ? $urandom_range(99) < 30 : $urandom_range(99) < 80;
                // the last lane never has room
                default: room[lane] = lane != LANES - 1 && $urandom_range(99) < 70;
            endcase
        end
        return room;
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            turn = 0;
            pending <= 1'b0;
            lane_room <= '0;
            expected_valid = '0;
            skip_before = 1'b0;
            after_reset = 1'b1;
        end else begin
            // registered outputs of the last edge
            if (lane_valid !== expected_valid) begin
                fail($sformatf("lane_valid %b, expected %b", lane_valid, expected_valid));
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (expected_valid[lane]
                        && (lane_points[lane] !== expected_points[lane] || lane_tag[lane] !== expected_tag[lane])) begin
                    fail($sformatf("lane %0d got tag %h, expected %h", lane, lane_tag[lane], expected_tag[lane]));
                end
            end

            if (space !== |lane_room) begin
                fail($sformatf("space %b with room %b", space, lane_room));
            end

            // this edge
            expected_valid = '0;
            if (pending && !(|lane_room)) begin
                stalls++;
            end
            if (in_valid) begin
                int lane;
                lane = lane_for(lane_room);
                if (lane < 0) begin
                    fail("curve offered with no lane that has room");
                end else begin
                    if (skip_before && &lane_room) begin
                        skip_then_open++;
                    end
                    skip_before = lane != turn;
                    if (lane != turn) begin
                        skipped[turn]++;
                    end
                    if (after_reset && lane_room[0]) begin
                        reset_firsts++;
                    end
                    after_reset = 1'b0;
                    expected_valid[lane] = 1'b1;
                    expected_points[lane] = in_points;
                    expected_tag[lane] = in_tag;
                    loaded[lane]++;
                    turn = (lane + 1) % LANES;
                end
                sent++;
            end

            // next offer and room flags
            if (!pending || in_valid) begin
                pending <= $urandom_range(99) < offer_percent;
                for (int word = 0; word < 15; word++) in_points[32*word +: 32] <= $urandom;
                in_tag <= 27'($urandom);
            end
            lane_room <= room_pattern();
        end
    end

    initial begin
        errors = 0;
        sent = 0;
        stalls = 0;
        skip_then_open = 0;
        reset_firsts = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            loaded[lane] = 0;
            skipped[lane] = 0;
        end
    end

    function automatic int report();
        string counts;
        counts = "";
        for (int lane = 0; lane < LANES; lane++) begin
            counts = {counts, $sformatf(" lane %0d: %0d loaded, %0d skipped;", lane, loaded[lane], skipped[lane])};
            if (loaded[lane] == 0 || skipped[lane] == 0) fail($sformatf("lane %0d never loaded or never skipped", lane));
        end
        $display("LANES=%0d: %0d curves;%s %0d stall cycles, %0d skips followed by all lanes with room, %0d first curves after a reset with lane 0 free, errors %0d",
                 LANES, sent, counts, stalls, skip_then_open, reset_firsts, errors);
        if (stalls == 0) fail("no curve waited for room");
        if (skip_then_open == 0) fail("no skip was followed by a curve with every lane free");
        if (reset_firsts == 0) fail("no first curve after a reset found lane 0 with room");
        return errors;
    endfunction

endmodule
