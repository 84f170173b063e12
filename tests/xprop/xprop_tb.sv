`timescale 1ns/1ps

module xprop_tb;

    parameter int LANES = 1;

    localparam real CORE_PERIOD = 0.833;
    localparam real CFG_PERIOD = 4.0;

    // reset lengths and quiet windows of the specification
    localparam int CORE_RESET_CORE_CYCLES = 40;
    localparam int CORE_RESET_CFG_CYCLES = 8;
    localparam int CFG_RESET_CYCLES = 8;
    localparam int CORE_QUIET_EDGE = 6;
    localparam int CFG_QUIET_EDGE = 5;

    localparam int CURVES = 24;
    localparam real TIME_LIMIT = 20000.0;

    logic         clk_core = 1'b0;
    logic         clk_cfg = 1'b0;
    logic         rst_core_n = 1'b1;
    logic         rst_cfg_n = 1'b1;
    logic         curve_valid = 1'b0;
    logic         curve_ready;
    logic [511:0] curve_points = 'x;
    logic [31:0]  curve_id = 'x;
    logic         curve_strand_start = 1'bx;
    logic         curve_mode = 1'bx;
    logic [1:0]   rec_valid;
    logic         rec_ready = 1'b0;
    logic [255:0] rec_data;
    logic         frame_valid;
    logic         frame_ready = 1'b0;
    logic [127:0] frame_data;
    logic         cfg_req = 1'b0;
    logic         cfg_write = 1'bx;
    logic [7:0]   cfg_addr = 'x;
    logic [31:0]  cfg_wdata = 'x;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic [31:0]  scan_out;

    csx #(
        .LANES (LANES)
    ) dut (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .curve_valid        (curve_valid),
        .curve_ready        (curve_ready),
        .curve_points       (curve_points),
        .curve_id           (curve_id),
        .curve_strand_start (curve_strand_start),
        .curve_mode         (curve_mode),
        .rec_valid          (rec_valid),
        .rec_ready          (rec_ready),
        .rec_data           (rec_data),
        .frame_valid        (frame_valid),
        .frame_ready        (frame_ready),
        .frame_data         (frame_data),
        .clk_cfg            (clk_cfg),
        .rst_cfg_n          (rst_cfg_n),
        .cfg_req            (cfg_req),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .scan_en            (1'b0),
        .scan_in            ('0),
        .scan_out           (scan_out)
    );

    // clocks, out of phase
    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #1.3;
        forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
    end

    // edges since each reset fell
    int  core_edges = 0;
    int  cfg_edges = 0;
    bit  core_fell = 1'b0;
    bit  cfg_fell = 1'b0;
    bit  core_watched = 1'b0;
    bit  cfg_watched = 1'b0;

    always @(negedge rst_core_n) begin
        core_edges = 0;
        core_fell = 1'b1;
    end

    always @(negedge rst_cfg_n) begin
        cfg_edges = 0;
        cfg_fell = 1'b1;
    end

    always @(posedge clk_core) core_edges++;
    always @(posedge clk_cfg) cfg_edges++;

    // checks at mid-cycle, on what the last rising edge left
    // The ports come first, then the control signals of every lane and
    // emitter, which the ports of a two-lane block may not show.
    localparam int PORT_CHECKS = 8;
    localparam int LANE_CHECKS = 10;
    localparam int CHECKS = PORT_CHECKS + LANE_CHECKS * LANES;

    string names [CHECKS];
    int unknown [CHECKS];
    int checked [CHECKS];
    int quiet_errors [4];
    int quiet_checked [4];

    function automatic void note(input int index, input bit bad, input string value);
        checked[index]++;
        if (bad) begin
            if (unknown[index] == 0) begin
                $error("%s is %s at %0.3f ns", names[index], value, $realtime);
            end
            unknown[index]++;
        end
    endfunction

    function automatic void quiet(input int index, input logic [1:0] value);
        quiet_checked[index]++;
        if (value !== 2'b00) begin
            if (quiet_errors[index] == 0) begin
                $error("%s is %b in reset at %0.3f ns", names[index], value, $realtime);
            end
            quiet_errors[index]++;
        end
    endfunction

    initial begin
        names[0:PORT_CHECKS-1] = '{"curve_ready", "rec_valid", "frame_valid", "cfg_ack",
                                   "rec_data[127:0]", "rec_data[255:128]", "frame_data", "cfg_rdata"};
        for (int lane = 0; lane < LANES; lane++) begin
            string unit_names [LANE_CHECKS];
            unit_names = '{"in_valid", "room", "leaf_valid", "gate enable", "leaf_points and leaf_tag",
                           "emitter in_ready", "emitter out_valid", "emitter gate enable",
                           "emitter out_slot and out_data", "reorder buffer wr_ready"};
            foreach (unit_names[item]) begin
                names[PORT_CHECKS + LANE_CHECKS * lane + item] = $sformatf("lane %0d %s", lane, unit_names[item]);
            end
        end
    end

    always @(negedge clk_core) begin
        if (core_fell && core_edges >= CORE_QUIET_EDGE) begin
            core_watched = 1'b1;
        end
        if (core_watched) begin
            note(0, $isunknown(curve_ready), $sformatf("%b", curve_ready));
            note(1, $isunknown(rec_valid), $sformatf("%b", rec_valid));
            note(2, $isunknown(frame_valid), $sformatf("%b", frame_valid));
            if (rec_valid[0] === 1'b1) begin
                note(4, $isunknown(rec_data[127:0]), "unknown");
            end
            if (rec_valid[1] === 1'b1) begin
                note(5, $isunknown(rec_data[255:128]), "unknown");
            end
            if (frame_valid === 1'b1) begin
                note(6, $isunknown(frame_data), "unknown");
            end
        end
        if (!rst_core_n && core_edges >= CORE_QUIET_EDGE) begin
            quiet(0, {1'b0, curve_ready});
            quiet(1, rec_valid);
            quiet(2, {1'b0, frame_valid});
        end
    end

    // lanes and emitters
    int lane_curves [LANES];
    int lane_records [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
        localparam int BASE = PORT_CHECKS + LANE_CHECKS * lane;

        always @(negedge clk_core) begin
            if (core_watched) begin
                note(BASE + 0, $isunknown(dut.lane_valid[lane]), "unknown");
                note(BASE + 1, $isunknown(dut.lane_room[lane]), "unknown");
                note(BASE + 2, $isunknown(dut.leaf_valid[lane]), "unknown");
                note(BASE + 3, $isunknown(dut.g_lane[lane].u_lane.u_gate.enable), "unknown");
                if (dut.leaf_valid[lane] === 1'b1) begin
                    note(BASE + 4, $isunknown({dut.leaf_points[lane], dut.leaf_tag[lane]}), "unknown");
                end
                note(BASE + 5, $isunknown(dut.leaf_ready[lane]), "unknown");
                note(BASE + 6, $isunknown(dut.record_valid[lane]), "unknown");
                note(BASE + 7, $isunknown(dut.g_lane[lane].u_emit.clock_enable), "unknown");
                if (dut.record_valid[lane] === 1'b1) begin
                    note(BASE + 8, $isunknown({dut.record_slot[lane], dut.record_data[lane]}), "unknown");
                end
                note(BASE + 9, $isunknown(dut.record_ready[lane]), "unknown");
            end
        end

        always @(posedge clk_core) begin
            if (dut.lane_valid[lane] === 1'b1) begin
                lane_curves[lane]++;
            end
            if (dut.record_valid[lane] === 1'b1 && dut.record_ready[lane] === 1'b1) begin
                lane_records[lane]++;
            end
        end
    end

    always @(negedge clk_cfg) begin
        if (cfg_fell && cfg_edges >= CFG_QUIET_EDGE) begin
            cfg_watched = 1'b1;
        end
        if (cfg_watched) begin
            note(3, $isunknown(cfg_ack), $sformatf("%b", cfg_ack));
            if (cfg_ack === 1'b1) begin
                note(7, $isunknown(cfg_rdata), "unknown");
            end
        end
        if (!rst_cfg_n && cfg_edges >= CFG_QUIET_EDGE) begin
            quiet(3, {1'b0, cfg_ack});
        end
    end

    // resets at their minimum lengths
    // Each reset falls away from the clock edges and rises as soon as it has
    // seen the minimum number of rising edges of every clock it must cover.
    task automatic core_reset();
        @(negedge clk_core);
        #0.2;
        rst_core_n = 1'b0;
        fork
            repeat (CORE_RESET_CORE_CYCLES) @(posedge clk_core);
            repeat (CORE_RESET_CFG_CYCLES) @(posedge clk_cfg);
        join
        #0.2;
        rst_core_n = 1'b1;
    endtask

    task automatic cfg_reset();
        @(negedge clk_cfg);
        #0.7;
        rst_cfg_n = 1'b0;
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        #0.7;
        rst_cfg_n = 1'b1;
    endtask

    task automatic both_resets();
        fork
            core_reset();
            cfg_reset();
        join
    endtask

    // traffic
    // Data inputs are unknown whenever their request or valid is low, so that
    // no output may depend on a field that is not qualified.
    int sent = 0;
    int records = 0;
    int frames = 0;
    int accesses = 0;

    task automatic send_curve();
        @(negedge clk_core);
        curve_valid = 1'b1;
        for (int word = 0; word < 16; word++) begin
            curve_points[32 * word +: 32] = $urandom;
        end
        curve_id = sent;
        curve_strand_start = $urandom_range(1);
        curve_mode = $urandom_range(1);
        forever begin
            bit taken = curve_ready === 1'b1;
            @(negedge clk_core);
            if (taken) begin
                break;
            end
        end
        sent++;
        curve_valid = 1'b0;
        curve_points = 'x;
        curve_id = 'x;
        curve_strand_start = 1'bx;
        curve_mode = 1'bx;
        repeat ($urandom_range(3)) @(negedge clk_core);
    endtask

    task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] data);
        @(negedge clk_cfg);
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = addr;
        cfg_wdata = write ? data : 'x;
        do @(negedge clk_cfg); while (cfg_ack !== 1'b1);
        cfg_req = 1'b0;
        cfg_write = 1'bx;
        cfg_addr = 'x;
        cfg_wdata = 'x;
        do @(negedge clk_cfg); while (cfg_ack !== 1'b0);
        accesses++;
    endtask

    task automatic cfg_traffic();
        cfg_access(1'b1, 8'h02, 32'h3f80_0000);
        cfg_access(1'b1, 8'h01, 32'h0000_0002);
        cfg_access(1'b0, 8'h00, 'x);
        cfg_access(1'b0, 8'h03, 'x);
        cfg_access(1'b0, 8'h04, 'x);
        cfg_access(1'b0, 8'h05, 'x);
        cfg_access(1'b0, 8'h40, 'x);
    endtask

    always @(negedge clk_core) begin
        rec_ready = $urandom_range(3) != 0;
        frame_ready = $urandom_range(3) != 0;
    end

    always @(posedge clk_core) begin
        if (rec_valid[0] === 1'b1 && rec_ready) begin
            records++;
        end
        if (frame_valid === 1'b1 && frame_ready) begin
            frames++;
        end
    end

    initial begin
        int failed;
        bit unknown_start;

        // The run only means something if the block starts unknown.
        repeat (3) @(negedge clk_cfg);
        unknown_start = $isunknown({curve_ready, rec_valid, frame_valid, cfg_ack});
        if (!unknown_start) begin
            $error("every control output is known before the first reset");
        end
        both_resets();

        fork
            repeat (CURVES) send_curve();
            cfg_traffic();
            begin
                repeat (150) @(posedge clk_core);
                core_reset();
                repeat (20) @(posedge clk_cfg);
                cfg_reset();
            end
        join
        fork
            repeat (CURVES) send_curve();
            cfg_traffic();
            begin
                repeat (100) @(posedge clk_core);
                both_resets();
            end
        join
        fork
            repeat (CURVES) send_curve();
            cfg_traffic();
        join
        repeat (400) @(posedge clk_core);

        failed = unknown_start ? 0 : 1;
        foreach (names[index]) begin
            if (unknown[index] > 0 || index < 4 && quiet_errors[index] > 0) begin
                failed++;
            end else if (checked[index] == 0 || index < 4 && quiet_checked[index] == 0) begin
                failed++;
                $error("%s was never checked", names[index]);
            end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_curves[lane] == 0 || lane_records[lane] == 0) begin
                failed++;
                $error("lane %0d took %0d curves and its emitter passed %0d records", lane, lane_curves[lane],
                       lane_records[lane]);
            end
        end
        $display("xprop: %0d curves sent, %0d records and %0d frame words taken, %0d register accesses",
                 sent, records, frames, accesses);
        for (int lane = 0; lane < LANES; lane++) begin
            $display("xprop: lane %0d took %0d curves, its emitter passed %0d records", lane, lane_curves[lane],
                     lane_records[lane]);
        end
        foreach (names[index]) begin
            if (index < 4) begin
                $display("xprop: %s: %0d samples, %0d unknown, %0d in reset, %0d not low", names[index],
                         checked[index], unknown[index], quiet_checked[index], quiet_errors[index]);
            end else if (index < PORT_CHECKS) begin
                $display("xprop: %s: %0d samples while valid, %0d unknown", names[index], checked[index],
                         unknown[index]);
            end else begin
                $display("xprop: %s: %0d samples, %0d unknown", names[index], checked[index], unknown[index]);
            end
        end
        $display("xprop: %0d passed, %0d failed", 1 + CHECKS + LANES - failed, failed);
        $finish;
    end

    initial begin
        #(TIME_LIMIT);
        $fatal(1, "xprop: time limit of %0.0f ns reached, %0d curves sent", TIME_LIMIT, sent);
    end

endmodule
