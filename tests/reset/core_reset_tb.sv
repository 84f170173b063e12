`timescale 1ns/1ps

module core_reset_tb;

    parameter int LANES = 1;

    // clocks of the 1.1 GHz grade
    localparam real CORE_HIGH = 0.455;
    localparam real CORE_LOW = 0.454;
    localparam real CORE_PERIOD = CORE_HIGH + CORE_LOW;
    localparam real CFG_PERIOD = 4.0;

    // core reset length
    localparam int RESET_CORE_CYCLES = 40;
    localparam int RESET_CFG_CYCLES = 8;
    localparam real RESET_LENGTH = RESET_CORE_CYCLES * CORE_PERIOD > RESET_CFG_CYCLES * CFG_PERIOD
                                   ? RESET_CORE_CYCLES * CORE_PERIOD : RESET_CFG_CYCLES * CFG_PERIOD;

    // The table's edge for curve_ready (the 5th) allows the synchronizer one
    // edge more than it takes without delays. Here the last curve may transfer
    // at the 4th edge after the fall, and the core is in reset from the 5th
    // edge after the fall through the 4th edge after the rise.
    localparam int QUIET_EDGE = 5;
    localparam int RELEASE_EDGES = 4;

    localparam int BEFORE_EDGES = 12;
    localparam int RESUME_EDGES = 400;
    localparam real TIME_LIMIT = 200000.0;

    logic         clk_core = 1'b0;
    logic         clk_cfg = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_cfg_n = 1'b0;
    logic         curve_valid = 1'b0;
    logic         curve_ready;
    logic [511:0] curve_points = '0;
    logic [31:0]  curve_id = '0;
    logic         curve_strand_start = 1'b0;
    logic         curve_mode = 1'b0;
    logic [1:0]   rec_valid;
    logic         rec_ready = 1'b1;
    logic [255:0] rec_data;
    logic         frame_valid;
    logic         frame_ready = 1'b1;
    logic [127:0] frame_data;
    logic         cfg_req = 1'b0;
    logic         cfg_write = 1'b0;
    logic [7:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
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

    // phases
    typedef enum int {FREE, SKID, RANDOM} traffic_t;

    typedef struct {
        int       delay;
        traffic_t traffic;
        int       max_depth;
        real      offset;
    } phase_t;

    localparam int KINDS = 5;
    localparam int STEPS = 12;
    localparam int PHASES = KINDS * STEPS;

    phase_t phases [PHASES];
    string  traffic_names [3] = '{"free", "skid", "random"};

    // Each kind falls after consecutive cycle counts, so that the fall meets
    // every step of a pattern in which curve_ready toggles.
    initial begin
        real offsets [3] = '{0.1, 0.5, 0.9};
        for (int step = 0; step < STEPS; step++) begin
            real offset = offsets[step % 3];
            phases[KINDS * step + 0] = '{2 + step, FREE, 0, offset};
            phases[KINDS * step + 1] = '{40 + step, SKID, 0, offset};
            phases[KINDS * step + 2] = '{30 + step, RANDOM, 1, offset};
            phases[KINDS * step + 3] = '{150 + step, FREE, 2, offset};
            phases[KINDS * step + 4] = '{60 + step, SKID, 3, offset};
        end
    end

    // state shared by the stimulus and the checks
    int       phase = -1;
    traffic_t traffic = FREE;
    int       edge_count = 0;
    int       fall_edge = -1;
    int       rise_edge = -1;
    bit       in_reset = 1'b0;
    bit       resumed = 1'b1;

    int       before_transfers [PHASES];
    int       window_transfers [PHASES];
    int       last_edge_transfers [PHASES];
    int       held_off [PHASES];
    int       bad_black [PHASES];
    int       bad_white [PHASES];
    int       resume_edge [PHASES];
    int       transfers = 0;
    int       transfer_edges [$];

    // checks at each rising clk_core edge
    // The clock process samples immediately before it raises the clock, so
    // every value read is the one that the flops take at that edge.
    task automatic judge_edge();
        bit taken;
        int after_fall;
        int after_rise;
        bit core_in_reset;

        taken = curve_valid === 1'b1 && curve_ready === 1'b1;
        after_fall = edge_count - fall_edge;
        after_rise = edge_count - rise_edge;
        core_in_reset = fall_edge >= 0 && after_fall >= QUIET_EDGE && (in_reset || after_rise <= RELEASE_EDGES);

        if (taken) begin
            transfers++;
            transfer_edges.push_back(edge_count);
            if (transfer_edges.size() > BEFORE_EDGES) begin
                void'(transfer_edges.pop_front());
            end
        end

        if (phase < 0) begin
            return;
        end

        // black box
        if (taken && core_in_reset) begin
            bad_black[phase]++;
            $error("phase %0d: curve %0h transferred at edge %0d after the fall of rst_core_n, inside the core reset (%0.3f ns)",
                   phase, curve_id, after_fall, $realtime);
        end

        // white box
        if (taken && dut.rst_core !== 1'b0) begin
            bad_white[phase]++;
            $error("phase %0d: curve %0h transferred at %0.3f ns while dut.rst_core was %b", phase, curve_id,
                   $realtime, dut.rst_core);
        end

        if (in_reset && after_fall >= 1 && after_fall < QUIET_EDGE) begin
            window_transfers[phase] += taken;
            if (after_fall == QUIET_EDGE - 1) begin
                last_edge_transfers[phase] += taken;
            end
        end

        if (!in_reset && !resumed) begin
            if (taken && after_rise > RELEASE_EDGES) begin
                resumed = 1'b1;
                resume_edge[phase] = after_rise;
            end else if (after_rise > RESUME_EDGES) begin
                resumed = 1'b1;
                resume_edge[phase] = -1;
            end
        end

        if (!in_reset && resumed) begin
            held_off[phase] += curve_valid === 1'b1 && curve_ready !== 1'b1;
        end
    endtask

    // clocks
    initial begin
        forever begin
            #(CORE_LOW);
            edge_count++;
            judge_edge();
            clk_core = 1'b1;
            #(CORE_HIGH);
            clk_core = 1'b0;
        end
    end

    initial begin
        #1.3;
        forever #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;
    end

    // curve stream and consumers
    int cycle = 0;

    always @(negedge clk_core) begin
        cycle++;
        if (curve_valid) begin
            for (int word = 0; word < 16; word++) begin
                curve_points[32 * word +: 32] = $urandom;
            end
            curve_id = curve_id + 1;
            curve_strand_start = $urandom_range(3) == 0;
            curve_mode = $urandom_range(1);
        end

        case (traffic)
            FREE: begin
                rec_ready = 1'b1;
                frame_ready = 1'b1;
            end
            SKID: begin
                rec_ready = 1'b1;
                frame_ready = cycle % 5 >= 3;
            end
            RANDOM: begin
                rec_ready = $urandom_range(3) != 0;
                frame_ready = $urandom_range(3) != 0;
            end
        endcase
    end

    // register port
    task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data);
        @(negedge clk_cfg);
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = addr;
        cfg_wdata = data;
        do @(negedge clk_cfg); while (cfg_ack !== 1'b1);
        read_data = cfg_rdata;
        cfg_req = 1'b0;
        do @(negedge clk_cfg); while (cfg_ack !== 1'b0);
    endtask

    task automatic cfg_write_register(input logic [7:0] addr, input logic [31:0] data);
        logic [31:0] unused;
        cfg_access(1'b1, addr, data, unused);
    endtask

    // core reset at a sub-cycle offset, held for the minimum length
    task automatic core_reset(input int index);
        @(posedge clk_core);
        #(phases[index].offset * CORE_PERIOD);
        rst_core_n = 1'b0;
        fall_edge = edge_count;
        in_reset = 1'b1;
        before_transfers[index] = 0;
        foreach (transfer_edges[item]) begin
            before_transfers[index] += transfer_edges[item] > fall_edge - BEFORE_EDGES;
        end
        if (index + 1 < PHASES) begin
            fork
                cfg_write_register(8'h01, phases[index + 1].max_depth);
            join_none
        end
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        rise_edge = edge_count;
        resumed = 1'b0;
        in_reset = 1'b0;
        wait fork;
    endtask

    initial begin
        logic [31:0] status;
        int          failed = 0;
        int          passed = 0;
        int          boundary = 0;

        // both resets, then TOL and CTRL
        fork
            begin
                #(RESET_LENGTH + 0.2);
                rst_core_n = 1'b1;
            end
            begin
                repeat (RESET_CFG_CYCLES) @(posedge clk_cfg);
                #0.7;
                rst_cfg_n = 1'b1;
            end
        join
        cfg_write_register(8'h02, 32'h3f80_0000);
        cfg_write_register(8'h01, phases[0].max_depth);
        do cfg_access(1'b0, 8'h03, '0, status); while (status[1:0] != 2'b01);
        curve_valid = 1'b1;

        for (int index = 0; index < PHASES; index++) begin
            int start_count = transfers;

            wait (transfers > start_count);
            phase = index;
            traffic = phases[index].traffic;
            repeat (phases[index].delay) @(posedge clk_core);

            core_reset(index);
            traffic = FREE;
            wait (resumed);

            if (before_transfers[index] == 0) begin
                $error("phase %0d: no curve transferred in the %0d edges before the fall", index, BEFORE_EDGES);
            end
            if (phases[index].traffic == SKID && held_off[index] == 0) begin
                $error("phase %0d: back-pressure never held off the curve port before the fall", index);
            end
            if (resume_edge[index] < 0) begin
                $error("phase %0d: no curve transferred within %0d edges of the release", index, RESUME_EDGES);
            end
            if (bad_black[index] > 0 || bad_white[index] > 0 || before_transfers[index] == 0 || resume_edge[index] < 0
                || phases[index].traffic == SKID && held_off[index] == 0) begin
                failed++;
            end else begin
                passed++;
            end
            boundary += last_edge_transfers[index] > 0;

            $display("core-reset: phase %0d %s max_depth %0d fall at %0.0f%%: %0d before, %0d held off, %0d in edges 1 to %0d, %0d in reset (%0d white box), resumed at edge %0d after the rise",
                     index, traffic_names[phases[index].traffic], phases[index].max_depth, 100.0 * phases[index].offset,
                     before_transfers[index], held_off[index], window_transfers[index], QUIET_EDGE - 1,
                     bad_black[index], bad_white[index], resume_edge[index]);
        end

        $display("core-reset: LANES %0d, %0d curves transferred, %0d of %0d phases took a curve at edge %0d after the fall",
                 LANES, transfers, boundary, PHASES, QUIET_EDGE - 1);
        $display("core-reset: %0d passed, %0d failed", passed, failed);
        if (failed > 0) begin
            $fatal(1, "%0d of %0d phases failed", failed, PHASES);
        end
        $finish;
    end

    initial begin
        #(TIME_LIMIT);
        $fatal(1, "core-reset: time limit of %0.0f ns reached in phase %0d", TIME_LIMIT, phase);
    end

endmodule
