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
`ifdef CSX_FINE_GATING
    logic                    scan_en = 1'b0;
`endif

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

    // input registers and bank arbitration as the specification gives them
    typedef struct packed {
        logic [7:0]   slot;
        logic [127:0] data;
    } entry_t;

    entry_t           held[LANES][$];
    int               favored[2];
    logic [1:0]       expect_wen;
    logic [1:0][6:0]  expect_waddr;
    logic [1:0][127:0] expect_wdata;
    logic [LANES-1:0] expect_ready;
    int               won[2][LANES];
    int               cycle;
    logic [1:0]       port_wen;
    logic [1:0][6:0]  port_waddr;
    int               accepted_at[256];
    int               lane_of[256];
    int               longest_wait[LANES];
    int               waits[8];
    int               loser_stalled;
    logic [LANES-1:0] lost;
    logic [LANES-1:0] asking;
    logic [LANES-1:0] head_bank;

    assign port_wen = {dut.g_bank[1].u_rf.wen, dut.g_bank[0].u_rf.wen};
    assign port_waddr = {dut.g_bank[1].u_rf.waddr, dut.g_bank[0].u_rf.waddr};

    // emitters
    always @(posedge clk) begin
        if (rst) begin
            wr_valid <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (wr_valid[lane] && wr_ready[lane]) begin
                    wr_valid[lane] <= 1'b0;
                end
                if ((!wr_valid[lane] || wr_ready[lane]) && lane_queue[lane].size() > 0
                        && (mode == 4 || $urandom_range(99) < 85)) begin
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

    // allocation: mode 2 hands pairs of same-parity slots to both lanes, and
    // mode 4 has both lanes emit two even slots and then two odd ones
    localparam int SAME_BANK_ORDER [8] = '{0, 2, 1, 3, 4, 6, 5, 7};

    always @(posedge clk) begin
        if (!rst) begin
            free_slots <= free_slots + drain_count;
            if (issued < RECORDS && free_slots > 8 && $urandom_range(99) < 70) begin
                int count;
                int lane;
                count = (mode == 4) ? 8 : 1 << $urandom_range(3);
                lane = $urandom_range(LANES - 1);
                for (int k = 0; k < count; k++) begin
                    if (mode == 4) begin
                        lane_queue[k / 4].push_back(issued + SAME_BANK_ORDER[k]);
                    end else if (mode == 2) begin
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
            end

            // A record waits at most four cycles from its acceptance to its bank
            // write: the entry ahead of it and the record itself each lose at
            // most one conflict.
            for (int bank = 0; bank < 2; bank++) begin
                if (port_wen[bank] === 1'b1) begin
                    int slot;
                    int wait_cycles;
                    slot = {port_waddr[bank], bank[0]};
                    wait_cycles = cycle - accepted_at[slot];
                    waits[wait_cycles > 7 ? 7 : wait_cycles]++;
                    if (wait_cycles > longest_wait[lane_of[slot]]) longest_wait[lane_of[slot]] = wait_cycles;
                    if (wait_cycles > 4) begin
                        $error("slot %0d from lane %0d written %0d cycles after its acceptance", slot, lane_of[slot],
                               wait_cycles);
                        errors++;
                    end
                end
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (wr_valid[lane] && wr_ready[lane]) begin
                    accepted_at[wr_slot[lane]] = cycle;
                    lane_of[wr_slot[lane]] = lane;
                end
            end
            cycle++;

            // bank write ports, one edge after the arbitration
            if (dut.g_bank[0].u_rf.wen !== expect_wen[0] || dut.g_bank[1].u_rf.wen !== expect_wen[1]) begin
                $error("bank writes %b, expected %b", {dut.g_bank[1].u_rf.wen, dut.g_bank[0].u_rf.wen}, expect_wen);
                errors++;
            end
            if (expect_wen[0] && (dut.g_bank[0].u_rf.waddr !== expect_waddr[0] || dut.g_bank[0].u_rf.wdata !== expect_wdata[0])) begin
                $error("even bank writes word %0d, expected slot %0d", dut.g_bank[0].u_rf.waddr, 2 * expect_waddr[0]);
                errors++;
            end
            if (expect_wen[1] && (dut.g_bank[1].u_rf.waddr !== expect_waddr[1] || dut.g_bank[1].u_rf.wdata !== expect_wdata[1])) begin
                $error("odd bank writes word %0d, expected slot %0d", dut.g_bank[1].u_rf.waddr, 2 * expect_waddr[1] + 1);
                errors++;
            end
            if (wr_ready !== expect_ready) begin
                $error("wr_ready %b, expected %b", wr_ready, expect_ready);
                errors++;
            end

            // The lane that lost the previous conflict on a bank wins the next
            // one. Lane 0 wins the first after reset.
            for (int lane = 0; lane < LANES; lane++) begin
                lost[lane] = 1'b0;
                asking[lane] = held[lane].size() > 0;
                if (asking[lane]) head_bank[lane] = held[lane][0].slot[0];
            end
            for (int bank = 0; bank < 2; bank++) begin
                int requests;
                int winner;
                requests = 0;
                winner = 0;
                for (int lane = LANES - 1; lane >= 0; lane--) begin
                    if (asking[lane] && head_bank[lane] == bank[0]) begin
                        requests++;
                        winner = lane;
                    end
                end
                if (requests > 1) begin
                    int loser;
                    winner = favored[bank];
                    loser = 1 - winner;
                    favored[bank] = loser;
                    conflicts++;
                    won[bank][winner]++;
                    lost[loser] = 1'b1;
                end
                expect_wen[bank] = requests > 0;
                if (requests > 0) begin
                    expect_waddr[bank] = held[winner][0].slot[7:1];
                    expect_wdata[bank] = held[winner][0].data;
                    void'(held[winner].pop_front());
                end
            end
            for (int lane = 0; lane < LANES; lane++) begin
                if (wr_valid[lane] && wr_ready[lane]) begin
                    held[lane].push_back('{slot: wr_slot[lane], data: wr_data[lane]});
                end
                if (held[lane].size() > 2) begin
                    $error("lane %0d: record taken with both input entries in use", lane);
                    errors++;
                    void'(held[lane].pop_back());
                end
                expect_ready[lane] = held[lane].size() < 2;
                if (lost[lane] && !expect_ready[lane]) loser_stalled++;
            end
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                held[lane].delete();
            end
            favored = '{0, 0};
            expect_wen = '0;
            expect_ready = '0;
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
        for (int run_mode = 0; run_mode < 5; run_mode++) begin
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
        $display("conflicts won: even bank %0d and %0d, odd bank %0d and %0d (lane 0 and 1); %0d losers took another record and dropped ready;",
                 won[0][0], won[0][1], won[1][0], won[1][1], loser_stalled);
        if (won[0][0] == 0 || won[0][1] == 0 || won[1][0] == 0 || won[1][1] == 0) begin
            $error("some lane never won a conflict on some bank");
            errors++;
        end
        if (loser_stalled == 0) begin
            $error("no loser of a conflict had to drop its ready");
            errors++;
        end
        $display("cycles from acceptance to bank write: %0d at 2, %0d at 3, %0d at 4, %0d above; longest %0d in lane 0, %0d in lane 1",
                 waits[2], waits[3], waits[4], waits[5] + waits[6] + waits[7], longest_wait[0], longest_wait[1]);
        if (waits[4] == 0) begin
            $error("no record waited the longest time the arbitration allows");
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
