`timescale 1ns/100fs

module idle_tb #(
    parameter int LANES = 2
);

    localparam real CORE_PERIOD = 0.909;
    localparam real CFG_PERIOD = 4.0;

    logic          clk_core = 1'b0;
    logic          clk_cfg = 1'b0;
    logic          rst_core_n = 1'b0;
    logic          rst_cfg_n = 1'b0;
    logic          scan_en = 1'b1;
    logic          curve_ready;
    logic [1:0]    rec_valid;
    logic [255:0]  rec_data;
    logic          frame_valid;
    logic [127:0]  frame_data;
    logic          cfg_ack;
    logic [31:0]   cfg_rdata;
    logic [31:0]   scan_out;

    // no curves, register port quiet, both consumers ready
    csx dut (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .curve_valid        (1'b0),
        .curve_ready        (curve_ready),
        .curve_points       ('0),
        .curve_id           ('0),
        .curve_strand_start (1'b0),
        .curve_mode         (1'b0),
        .rec_valid          (rec_valid),
        .rec_ready          (1'b1),
        .rec_data           (rec_data),
        .frame_valid        (frame_valid),
        .frame_ready        (1'b1),
        .frame_data         (frame_data),
        .clk_cfg            (clk_cfg),
        .rst_cfg_n          (rst_cfg_n),
        .cfg_req            (1'b0),
        .cfg_write          (1'b0),
        .cfg_addr           ('0),
        .cfg_wdata          ('0),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .scan_en            (scan_en),
        .scan_in            ('0),
        .scan_out           (scan_out)
    );

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

    // The memories' read registers start unknown and change only on a read,
    // which idle never makes, so they are set to zero once at the start.
    initial begin
        force dut.\u_rob.g_bank[0].u_rf.u_macro_hi .rdata_out = '0;
        force dut.\u_rob.g_bank[0].u_rf.u_macro_lo .rdata_out = '0;
        force dut.\u_rob.g_bank[1].u_rf.u_macro_hi .rdata_out = '0;
        force dut.\u_rob.g_bank[1].u_rf.u_macro_lo .rdata_out = '0;
        force dut.\g_lane[0].u_lane.u_store.g_macro[0].u_ram .rd_out = '0;
        force dut.\g_lane[0].u_lane.u_store.g_macro[1].u_ram .rd_out = '0;
        #1;
        release dut.\u_rob.g_bank[0].u_rf.u_macro_hi .rdata_out;
        release dut.\u_rob.g_bank[0].u_rf.u_macro_lo .rdata_out;
        release dut.\u_rob.g_bank[1].u_rf.u_macro_hi .rdata_out;
        release dut.\u_rob.g_bank[1].u_rf.u_macro_lo .rdata_out;
        release dut.\g_lane[0].u_lane.u_store.g_macro[0].u_ram .rd_out;
        release dut.\g_lane[0].u_lane.u_store.g_macro[1].u_ram .rd_out;
    end

    if (LANES > 1) begin : second_lane
        initial begin
            force dut.\g_lane[1].u_lane.u_store.g_macro[0].u_ram .rd_out = '0;
            force dut.\g_lane[1].u_lane.u_store.g_macro[1].u_ram .rd_out = '0;
            #1;
            release dut.\g_lane[1].u_lane.u_store.g_macro[0].u_ram .rd_out;
            release dut.\g_lane[1].u_lane.u_store.g_macro[1].u_ram .rd_out;
        end
    end

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("ERROR idle: %s at %0t", what, $time);
        end
    endtask

    function automatic int unknown_bits();
        int count = 0;
        foreach (rec_data[index]) count += $isunknown(rec_data[index]);
        foreach (frame_data[index]) count += $isunknown(frame_data[index]);
        foreach (cfg_rdata[index]) count += $isunknown(cfg_rdata[index]);
        foreach (scan_out[index]) count += $isunknown(scan_out[index]);
        return count;
    endfunction

    // Data outputs need only hold still, because a register that reads a
    // memory before its first write stays unknown.
    function automatic bit outputs_idle();
        return curve_ready === 1'b1 && rec_valid === 2'b00 && frame_valid === 1'b0 && cfg_ack === 1'b0;
    endfunction

    initial begin
        string vcd;
        int cycles;
        int settle;
        int shift;
        int depth;
        int busy_cycles;
        realtime start;
        logic [447:0] data;

        if (!$value$plusargs("vcd=%s", vcd)) vcd = "idle.vcd";
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 2200;
        if (!$value$plusargs("settle=%d", settle)) settle = 200;
        if (!$value$plusargs("shift=%d", shift)) shift = 1024;
        if (!$value$plusargs("depth=%d", depth)) depth = 2;

        // The data registers have no reset and the cell models start them
        // unknown, so zeros are first shifted through every scan chain, with
        // both resets held.
        repeat (shift) @(posedge clk_cfg);
        @(negedge clk_cfg);
        scan_en = 1'b0;

        // both resets over ten register clocks
        repeat (10) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;

        // CTRL and TOL stay at their reset values, which land in about 20 clk_cfg cycles
        repeat (settle) @(posedge clk_cfg);
        check(outputs_idle(), $sformatf("outputs not idle after the configuration settled (curve_ready %b, rec_valid %b, frame_valid %b, cfg_ack %b)",
            curve_ready, rec_valid, frame_valid, cfg_ack));
        $display("NOTE idle: %0d unknown bits on the data outputs", unknown_bits());

        // window from a rising edge to the rising edge CYCLES later, checked at falling edges
        @(posedge clk_core);
        start = $realtime;
        $dumpfile(vcd);
        $dumpvars(depth, dut);
        busy_cycles = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk_core);
            if (cycle == 0) data = {rec_data, frame_data, cfg_rdata, scan_out};
            if (!outputs_idle() || {rec_data, frame_data, cfg_rdata, scan_out} !== data) busy_cycles++;
            @(posedge clk_core);
        end
        $dumpflush;
        check(busy_cycles == 0, $sformatf("outputs left idle in %0d of %0d cycles", busy_cycles, cycles));

        $display("IDLE window %0.3f ns to %0.3f ns, %0d clk_core cycles", start, $realtime, cycles);
        $display("idle: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
