module csx_regs_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime CORE_HALF = 0.4545;
    localparam realtime CFG_HALF = 2.0065;
    localparam realtime CFG_PERIOD = 2 * CFG_HALF;

    logic clk_core = 1'b0;
    logic clk_cfg = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_cfg_n = 1'b0;

    realtime core_half = CORE_HALF;

    always #(core_half) clk_core = ~clk_core;
    always #(CFG_HALF) clk_cfg = ~clk_cfg;

    // reset path as in the top
    logic rst_core_sync;
    logic rst_core_stage;
    logic rst_core;
    logic rst_cfg_sync;
    logic rst_cfg;

    csx_reset_sync u_core_reset (.clk(clk_core), .rst_n_in(rst_core_n), .rst_out(rst_core_sync));
    csx_reset_sync u_cfg_reset (.clk(clk_cfg), .rst_n_in(rst_cfg_n), .rst_out(rst_cfg_sync));

    always_ff @(posedge clk_core) begin
        rst_core_stage <= rst_core_sync;
        rst_core <= rst_core_stage;
    end

    always_ff @(posedge clk_cfg) begin
        rst_cfg <= rst_cfg_sync;
    end

    logic        cfg_req = 1'b0;
    logic        cfg_write = 1'b0;
    logic [7:0]  cfg_addr = '0;
    logic [31:0] cfg_wdata = '0;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        ctrl_valid;
    logic [31:0] tol;
    logic [1:0]  max_depth;
    logic        box_only;
    logic        count_curve = 1'b0;
    logic [1:0]  count_records = '0;

    csx_regs #(.LANES(2)) dut (.*);

    int errors = 0;

    task automatic fail(string text);
        $error("%s", text);
        errors++;
    endtask

    // counter traffic and its model
    logic    traffic = 1'b0;
    int      curve_pulses = 0;
    logic [31:0] model_curves = 0;
    logic [31:0] model_records = 0;
    logic        seen_curve = 0;
    logic [1:0]  seen_records = 0;

    always @(posedge clk_core) begin
        if (rst_core) begin
            model_curves <= 0;
            model_records <= 0;
            seen_curve <= 0;
            seen_records <= 0;
        end else begin
            seen_curve <= count_curve;
            seen_records <= count_records;
            model_curves <= model_curves + seen_curve;
            model_records <= model_records + seen_records;
        end
        count_curve <= #0.1 traffic && ($urandom_range(99) < 40);
        count_records <= #0.1 traffic ? 2'($urandom_range(2)) : 2'd0;
    end

    // history of the core counters for the sampling rule
    realtime     history_time[$];
    logic [31:0] history_curves[$];
    logic [31:0] history_records[$];
    realtime     core_reset_start = -1.0e9;
    realtime     core_reset_end = -1.0e9;
    logic        core_reset_seen = 1'b0;

    always @(posedge clk_core) begin
        history_time.push_back($realtime);
        history_curves.push_back(dut.curves);
        history_records.push_back(dut.records);
        if (history_time.size() > 4000) begin
            void'(history_time.pop_front());
            void'(history_curves.pop_front());
            void'(history_records.pop_front());
        end
        if (rst_core && !core_reset_seen) core_reset_start = $realtime;
        if (!rst_core && core_reset_seen) core_reset_end = $realtime;
        core_reset_seen = rst_core;
    end

    function automatic bit in_history(logic [31:0] value, bit records);
        realtime window;
        window = $realtime - 64 * CFG_PERIOD;
        // copies are kept while the core is in reset
        if (core_reset_start > window - 64 * CFG_PERIOD && core_reset_start < $realtime) begin
            window = core_reset_start - 64 * CFG_PERIOD;
        end
        for (int k = history_time.size() - 1; k >= 0; k--) begin
            if ((records ? history_records[k] : history_curves[k]) == value) return 1'b1;
            if (history_time[k] < window) return 1'b0;
        end
        return 1'b0;
    endfunction

    // register port
    int access_cycles;
    logic reset_in_access;

    always @(posedge clk_cfg) begin
        if (!rst_cfg_n || rst_cfg) reset_in_access = 1'b1;
    end

    task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
        @(posedge clk_cfg);
        #0.2;
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = addr;
        cfg_wdata = wdata;
        access_cycles = 0;
        reset_in_access = !rst_cfg_n || rst_cfg;
        do begin
            @(posedge clk_cfg);
            access_cycles++;
            if (access_cycles > 200) begin
                fail("no acknowledge");
                break;
            end
        end while (!cfg_ack);
        if (access_cycles > 2 && !reset_in_access) begin
            fail($sformatf("acknowledge after %0d cycles", access_cycles));
        end
        rdata = cfg_rdata;
        #0.2;
        cfg_req = 1'b0;
        do @(posedge clk_cfg); while (cfg_ack);
        // a read of STATUS with pending clear promises the landed values
        if (!write && addr == 8'h03 && rdata[1] == 1'b0) begin
            if (!ctrl_valid || tol != dut.reg_tol || max_depth != dut.reg_max_depth) begin
                fail($sformatf("pending read 0 but core holds %h/%0d, registers %h/%0d",
                               tol, max_depth, dut.reg_tol, dut.reg_max_depth));
            end
        end
    endtask

    task automatic write_reg(logic [7:0] addr, logic [31:0] value);
        logic [31:0] unused;
        access(1'b1, addr, value, unused);
    endtask

    task automatic read_reg(logic [7:0] addr, output logic [31:0] value);
        access(1'b0, addr, 32'd0, value);
    endtask

    task automatic wait_landed();
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            read_reg(8'h03, status);
            polls++;
            if (polls > 200) begin
                fail("pending never cleared");
                break;
            end
        end while (status != 32'd1);
    endtask

    task automatic check_core(logic [31:0] want_tol, logic [1:0] want_depth, string where);
        if (!ctrl_valid || tol !== want_tol || max_depth !== want_depth) begin
            fail($sformatf("%s: core holds %h/%0d valid %b, expected %h/%0d", where, tol, max_depth,
                           ctrl_valid, want_tol, want_depth));
        end
    endtask

    task automatic check_counters(string where);
        logic [31:0] value;
        read_reg(8'h04, value);
        if (!in_history(value, 1'b0)) fail($sformatf("%s: CURVES %0d not held in the last 64 cycles", where, value));
        read_reg(8'h05, value);
        if (!in_history(value, 1'b1)) fail($sformatf("%s: RECORDS %0d not held in the last 64 cycles", where, value));
    endtask

    // reset pulses at the specification's minimum lengths
    task automatic pulse_core_reset(int core_cycles);
        #($urandom_range(900) * 0.001);
        rst_core_n = 1'b0;
        repeat (core_cycles) @(posedge clk_core);
        #0.3;
        rst_core_n = 1'b1;
    endtask

    task automatic pulse_cfg_reset(int cfg_cycles);
        #($urandom_range(3900) * 0.001);
        rst_cfg_n = 1'b0;
        repeat (cfg_cycles) @(posedge clk_cfg);
        #0.7;
        rst_cfg_n = 1'b1;
    endtask

    // quiet windows
    int core_edges_in_reset = 0;
    int cfg_edges_in_reset = 0;

    always @(posedge clk_core) begin
        core_edges_in_reset = rst_core_n ? 0 : core_edges_in_reset + 1;
        if (core_edges_in_reset >= 6 && ctrl_valid) fail("ctrl_valid high from the 6th core edge of a reset");
    end

    always @(posedge clk_cfg) begin
        cfg_edges_in_reset = rst_cfg_n ? 0 : cfg_edges_in_reset + 1;
        if (cfg_edges_in_reset >= 5 && cfg_ack) fail("cfg_ack high from the 5th cfg edge of a reset");
        if (!cfg_ack && cfg_rdata != 32'd0) fail("cfg_rdata not zero while cfg_ack is low");
        if (dut.ctrl_start && !dut.alive_sync) fail("request raised while core-alive is low");
    end

    // the core takes only values that the register file held
    logic [33:0] allowed[$];
    logic        last_ctrl_valid = 1'b0;
    logic [33:0] last_core = '0;

    logic [33:0] last_allowed = '1;

    always @(posedge clk_cfg) begin
        if (last_allowed != {dut.reg_max_depth, dut.reg_tol}) begin
            allowed.push_back({dut.reg_max_depth, dut.reg_tol});
            last_allowed = {dut.reg_max_depth, dut.reg_tol};
        end
    end

    always @(negedge clk_core) begin
        if (ctrl_valid && (!last_ctrl_valid || last_core != {max_depth, tol})) begin
            if (!({max_depth, tol} inside {allowed})) fail($sformatf("core copied %h", {max_depth, tol}));
        end
        last_ctrl_valid = ctrl_valid;
        last_core = {max_depth, tol};
    end

    logic [31:0] value;
    logic [31:0] want_tol;
    logic [1:0]  want_depth;
    int          transfers_seen;

    initial begin
        // power-up, both in reset
        repeat (50) @(posedge clk_core);
        rst_core_n = 1'b1;
        repeat (3) @(posedge clk_cfg);
        rst_cfg_n = 1'b1;
        wait_landed();
        read_reg(8'h00, value);
        if (value != 32'h43535802) fail($sformatf("ID %h", value));
        read_reg(8'h01, value);
        if (value != 32'd3) fail($sformatf("CTRL %h", value));
        read_reg(8'h02, value);
        if (value != 32'd0) fail($sformatf("TOL %h", value));
        read_reg(8'h07, value);
        if (value != 32'd0) fail($sformatf("address 7 reads %h", value));
        write_reg(8'h00, 32'hffffffff);
        read_reg(8'h00, value);
        if (value != 32'h43535802) fail("ID was written");
        check_core(32'd0, 2'd3, "power-up");
        $display("power-up done");

        // writes and reads
        for (int k = 0; k < 60; k++) begin
            want_tol = $urandom;
            want_depth = 2'($urandom_range(3));
            write_reg(8'h02, want_tol);
            if ($urandom_range(1)) write_reg(8'h01, {$urandom, want_depth});
            else want_depth = dut.reg_max_depth;
            read_reg(8'h03, value);
            if (k % 3 == 0) begin
                wait_landed();
                check_core(want_tol, want_depth, "write");
            end
        end
        read_reg(8'h01, value);
        if (value != {30'd0, want_depth}) fail("CTRL upper bits kept");
        $display("writes done");

        // a second write while the first one's transfer is in flight; a slow
        // core clock widens the window in which the transfer is in flight
        core_half = 5.0;
        for (int gap = 0; gap < 12; gap++) begin
            write_reg(8'h02, $urandom);
            repeat (gap) @(posedge clk_cfg);
            want_tol = $urandom;
            write_reg(8'h02, want_tol);
            for (int k = 0; k < 8; k++) begin
                read_reg(8'h03, value);
            end
            wait_landed();
            check_core(want_tol, want_depth, $sformatf("write during a transfer, gap %0d", gap));
        end
        core_half = CORE_HALF;
        $display("overlapping writes done");

        // counters
        traffic = 1'b1;
        for (int k = 0; k < 100; k++) begin
            check_counters("traffic");
            repeat ($urandom_range(10)) @(posedge clk_cfg);
        end
        traffic = 1'b0;
        repeat (64) @(posedge clk_cfg);
        read_reg(8'h04, value);
        if (value != model_curves || model_curves == 0) fail($sformatf("CURVES %0d, model %0d", value, model_curves));
        read_reg(8'h05, value);
        if (value != model_records || model_records == 0) fail($sformatf("RECORDS %0d, model %0d", value, model_records));
        $display("counters done, %0d curves and %0d records", model_curves, model_records);

        // core reset alone in each cycle of a transfer
        for (int offset = 0; offset < 40; offset++) begin
            want_tol = $urandom;
            traffic = 1'b1;
            write_reg(8'h02, want_tol);
            repeat (offset) @(posedge clk_core);
            fork
                pulse_core_reset(40);
                check_counters("core reset");
            join
            wait_landed();
            check_core(want_tol, want_depth, $sformatf("core reset at %0d", offset));
        end
        traffic = 1'b0;
        repeat (70) @(posedge clk_cfg);
        read_reg(8'h04, value);
        if (value != model_curves) fail($sformatf("CURVES %0d after core resets, model %0d", value, model_curves));
        $display("core resets done");

        // configuration reset alone in each cycle of a transfer
        for (int offset = 0; offset < 14; offset++) begin
            write_reg(8'h02, $urandom | 32'h1);
            write_reg(8'h01, 32'd1);
            repeat (offset) @(posedge clk_cfg);
            value = tol;
            pulse_cfg_reset(8);
            if (!ctrl_valid) fail("core lost its values in a configuration reset");
            wait_landed();
            check_core(32'd0, 2'd3, $sformatf("cfg reset at %0d", offset));
            read_reg(8'h02, value);
            if (value != 32'd0) fail("TOL kept through a configuration reset");
        end
        $display("configuration resets done");

        // both resets together
        for (int offset = 0; offset < 20; offset++) begin
            write_reg(8'h02, $urandom | 32'h1);
            repeat (offset) @(posedge clk_core);
            fork
                pulse_core_reset(40);
                pulse_cfg_reset(8);
            join
            wait_landed();
            check_core(32'd0, 2'd3, $sformatf("both resets at %0d", offset));
        end
        $display("joint resets done");

        // stale request: configuration leaves reset first and is written meanwhile
        for (int k = 0; k < 10; k++) begin
            write_reg(8'h02, 32'h3f800000);
            wait_landed();
            #($urandom_range(900) * 0.001);
            rst_core_n = 1'b0;
            rst_cfg_n = 1'b0;
            repeat (12) @(posedge clk_cfg);
            rst_cfg_n = 1'b1;
            repeat (4 + k) @(posedge clk_cfg);
            want_tol = $urandom | 32'h1;
            write_reg(8'h02, want_tol);
            read_reg(8'h03, value);
            if (value != 32'd2) fail($sformatf("STATUS %h while the core is in reset", value));
            repeat (k) @(posedge clk_core);
            rst_core_n = 1'b1;
            fork
                begin
                    @(posedge ctrl_valid);
                    if (tol != want_tol) fail($sformatf("core copied %h after the stale case", tol));
                end
                wait_landed();
            join
            check_core(want_tol, 2'd3, "stale request");
        end
        $display("stale case done");

        // an access during a configuration reset waits and is answered after it
        fork
            pulse_cfg_reset(8);
            begin
                #(3 * CFG_PERIOD);
                read_reg(8'h00, value);
                if (value != 32'h43535802) fail("access across a configuration reset");
            end
        join
        wait_landed();
        check_core(32'd0, 2'd3, "access across reset");

        // an access during a core reset completes normally
        fork
            pulse_core_reset(200);
            begin
                #(5 * CFG_PERIOD);
                write_reg(8'h02, 32'h12345678);
                read_reg(8'h02, value);
                if (value != 32'h12345678) fail("access during a core reset");
            end
        join
        wait_landed();
        check_core(32'h12345678, 2'd3, "write during core reset");

        transfers_seen = allowed.size();
        $display("values held by the register file: %0d, errors %0d", transfers_seen, errors);
        if (errors == 0) $display("PASS csx_regs_tb");
        else $display("FAIL csx_regs_tb");
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL csx_regs_tb: time-out");
        $finish;
    end

endmodule
