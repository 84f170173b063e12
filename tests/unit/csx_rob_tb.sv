module csx_rob_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LANES = 2;
    localparam int RECORDS = 20000;

    logic                    clk = 1'b0;
    logic                    rst;
    logic [LANES-1:0]        wr_valid;
    logic [LANES-1:0]        wr_ready;
    logic [LANES-1:0][7:0]   wr_slot;
    logic [LANES-1:0][127:0] wr_data;
    logic [1:0]              rec_valid;
    logic                    rec_ready;
    logic [255:0]            rec_data;
    logic [1:0]              drain_count;

    csx_rob #(.LANES(LANES)) dut (.*);

    always #0.4545 clk = ~clk;

    function automatic logic [127:0] record_of(int serial);
        return {serial[31:0] ^ 32'h5a5a_1234, ~serial[31:0], serial[31:0] * 32'd2654435761, serial[31:0]};
    endfunction

    // allocator model: slots are handed out in order and returned by drain_count
    int issued;
    int free_slots;
    int lane_queue[LANES][$];
    int mode;
    int errors;

    int drained;
    int pairs;
    int singles;
    int conflicts;
    int stall_cycles;
    int collisions;

    logic [1:0]   last_valid;
    logic [255:0] last_data;
    logic         last_held;
    int           moved;
    int           expected_drain;
    logic [LANES-1:0] last_winner_valid;
    int               dut_last_winner[2];

    // emitters
    always @(posedge clk) begin
        if (rst) begin
            wr_valid <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (wr_valid[lane] && wr_ready[lane]) begin
                    wr_valid[lane] <= 1'b0;
                end
                if ((!wr_valid[lane] || wr_ready[lane]) && lane_queue[lane].size() > 0 && ($urandom_range(99) < 85)) begin
                    int pick;
                    int serial;
                    // mode 1 emits out of order inside the lane's queue
                    pick = (mode == 1) ? $urandom_range(lane_queue[lane].size() - 1) : 0;
                    serial = lane_queue[lane][pick];
                    lane_queue[lane].delete(pick);
                    wr_valid[lane] <= 1'b1;
                    wr_slot[lane] <= serial[7:0];
                    wr_data[lane] <= record_of(serial);
                end
            end
        end
    end

    // allocation: mode 2 hands pairs of same-parity slots to both lanes
    always @(posedge clk) begin
        if (!rst) begin
            free_slots <= free_slots + drain_count;
            if (issued < RECORDS && free_slots > 8 && $urandom_range(99) < 70) begin
                int count;
                int lane;
                count = 1 << $urandom_range(3);
                lane = $urandom_range(LANES - 1);
                for (int k = 0; k < count; k++) begin
                    if (mode == 2) begin
                        lane_queue[(issued + k) % 4 < 2 ? 0 : 1].push_back(issued + k);
                    end else begin
                        lane_queue[lane].push_back(issued + k);
                    end
                end
                issued <= issued + count;
                free_slots <= free_slots + drain_count - count;
            end
        end
    end

    // consumer
    always @(posedge clk) begin
        if (rst) begin
            rec_ready <= 1'b0;
        end else begin
            case (mode)
                0: rec_ready <= 1'b1;
                3: rec_ready <= ($urandom_range(99) < 10);
                default: rec_ready <= ($urandom_range(99) < 60);
            endcase
        end
    end

    // checks
    always @(posedge clk) begin
        if (!rst) begin
            if (rec_valid == 2'b10) begin
                $error("rec_valid is 2'b10");
                errors++;
            end
            if (last_held && (rec_valid != last_valid || rec_data != last_data)) begin
                $error("offered records changed before the transfer");
                errors++;
            end
            if (drain_count != expected_drain) begin
                $error("drain_count %0d, expected %0d", drain_count, expected_drain);
                errors++;
            end
            moved = 0;
            if (rec_valid[0] && rec_ready) begin
                for (int k = 0; k < 2; k++) begin
                    if (rec_valid[k]) begin
                        if (rec_data[128*k +: 128] !== record_of(drained + moved)) begin
                            $error("record %0d wrong: %h", drained + moved, rec_data[128*k +: 128]);
                            errors++;
                        end
                        moved++;
                    end
                end
                if (rec_valid[1]) pairs++; else singles++;
            end else if (rec_valid[0]) begin
                stall_cycles++;
            end
            drained = drained + moved;
            expected_drain = moved;
            last_held = rec_valid[0] && !rec_ready;
            last_valid = rec_valid;
            last_data = rec_data;

            for (int bank = 0; bank < 2; bank++) begin
                if (dut.bank_ren[bank] && dut.bank_wen[bank] && dut.bank_raddr[bank] == dut.bank_waddr[bank]) begin
                    $error("bank %0d reads the word it writes", bank);
                    collisions++;
                    errors++;
                end
                if (dut.bank_wen[bank] && dut.valid[bank][dut.bank_waddr[bank]]) begin
                    $error("bank %0d overwrites a valid slot", bank);
                    errors++;
                end
                if (dut.conflict[bank]) begin
                    conflicts++;
                    if (last_winner_valid[bank] && dut.grant[bank][dut_last_winner[bank]]) begin
                        $error("bank %0d: the winner of the previous conflict won again", bank);
                        errors++;
                    end
                    dut_last_winner[bank] = dut.grant[bank][1] ? 1 : 0;
                    last_winner_valid[bank] = 1'b1;
                end
            end
        end
    end

    task automatic run(int run_mode, int cycles_limit);
        mode = run_mode;
        rst = 1'b1;
        issued = 0;
        free_slots = 256;
        drained = 0;
        expected_drain = 0;
        last_held = 1'b0;
        last_winner_valid = '0;
        for (int lane = 0; lane < LANES; lane++) lane_queue[lane].delete();
        repeat (5) @(posedge clk);
        #0.1 rst = 1'b0;
        for (int cycle = 0; cycle < cycles_limit && (issued < RECORDS || drained < issued); cycle++) begin
            @(posedge clk);
        end
        repeat (20) @(posedge clk);
        if (issued < RECORDS || drained != issued) begin
            $error("mode %0d: %0d of %0d records drained", run_mode, drained, issued);
            errors++;
        end
    endtask

    int start_time;

    initial begin
        errors = 0;
        pairs = 0;
        singles = 0;
        conflicts = 0;
        stall_cycles = 0;
        collisions = 0;
        for (int run_mode = 0; run_mode < 4; run_mode++) begin
            int before_conflicts;
            int before_pairs;
            int before_singles;
            before_conflicts = conflicts;
            before_pairs = pairs;
            before_singles = singles;
            run(run_mode, 400000);
            $display("mode %0d: drained %0d, pairs %0d, singles %0d, conflicts %0d", run_mode, drained,
                     pairs - before_pairs, singles - before_singles, conflicts - before_conflicts);
        end
        if (conflicts == 0) begin
            $error("no bank conflict was exercised");
            errors++;
        end
        if (stall_cycles == 0) begin
            $error("no back-pressure was exercised");
            errors++;
        end
        $display("stall cycles %0d, errors %0d", stall_cycles, errors);
        if (errors == 0) $display("PASS csx_rob_tb");
        else $display("FAIL csx_rob_tb");
        $finish;
    end

endmodule
