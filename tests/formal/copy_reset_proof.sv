module copy_reset_proof (
    input  logic        clk_cfg,
    input  logic        clk_core,
    input  logic        rst_cfg,
    input  logic        rst_core,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    input  logic        count_curve,
    input  logic [1:0]  count_records
);

    logic        ack [2];
    logic [31:0] rdata [2];
    logic        valid [2];
    logic [31:0] tol [2];
    logic [1:0]  max_depth [2];
    logic        box_only [2];

    csx_regs #(
        .LANES (1)
    ) original (
        .clk_cfg       (clk_cfg),
        .rst_cfg       (rst_cfg),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (ack[0]),
        .cfg_rdata     (rdata[0]),
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .ctrl_valid    (valid[0]),
        .tol           (tol[0]),
        .max_depth     (max_depth[0]),
        .box_only      (box_only[0]),
        .count_curve   (count_curve),
        .count_records (count_records)
    );

    csx_regs_mutant #(
        .LANES (1)
    ) mutant (
        .clk_cfg       (clk_cfg),
        .rst_cfg       (rst_cfg),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (ack[1]),
        .cfg_rdata     (rdata[1]),
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .ctrl_valid    (valid[1]),
        .tol           (tol[1]),
        .max_depth     (max_depth[1]),
        .box_only      (box_only[1]),
        .count_curve   (count_curve),
        .count_records (count_records)
    );

    // Both resets are held until each clock has seen them, so that neither side
    // samples the other's state from before its reset. Later resets are free.
    logic cfg_reset_done = 1'b0;
    logic core_reset_done = 1'b0;

    always_ff @(posedge clk_cfg) begin
        if (rst_cfg)
            cfg_reset_done <= 1'b1;
    end

    always_ff @(posedge clk_core) begin
        if (rst_core)
            core_reset_done <= 1'b1;
    end

    // Until then, both copies hold the same state, but for the mutated bit.
    always_comb begin
        if (!cfg_reset_done || !core_reset_done) begin
            assume (rst_cfg && rst_core);
            assume (original.cfg_ack == mutant.cfg_ack);
            assume (original.cfg_rdata == mutant.cfg_rdata);
            assume (original.reg_max_depth == mutant.reg_max_depth);
            assume (original.reg_box_only == mutant.reg_box_only);
            assume (original.reg_tol == mutant.reg_tol);
            assume (original.alive_seen == mutant.alive_seen);
            assume (original.ctrl_req == mutant.ctrl_req);
            assume (original.send_due == mutant.send_due);
            assume (original.fresh == mutant.fresh);
            assume (original.pending == mutant.pending);
            assume (original.ctrl_held == mutant.ctrl_held);
            assume (original.core_alive == mutant.core_alive);
            assume (original.ctrl_ack == mutant.ctrl_ack);
            assume (original.ctrl_valid == mutant.ctrl_valid);
            assume (original.tol == mutant.tol);
            assume (original.max_depth == mutant.max_depth);
            assume (original.curve_seen == mutant.curve_seen);
            assume (original.records_seen == mutant.records_seen);
            assume (original.curves == mutant.curves);
            assume (original.records == mutant.records);
            assume (original.count_req == mutant.count_req);
            assume (original.count_held == mutant.count_held);
            assume (original.count_ack == mutant.count_ack);
            assume (original.curves_copy == mutant.curves_copy);
            assume (original.records_copy == mutant.records_copy);
            assume (original.u_alive_sync.stage1 == mutant.u_alive_sync.stage1);
            assume (original.u_alive_sync.stage2 == mutant.u_alive_sync.stage2);
            assume (original.u_ctrl_ack_sync.stage1 == mutant.u_ctrl_ack_sync.stage1);
            assume (original.u_ctrl_ack_sync.stage2 == mutant.u_ctrl_ack_sync.stage2);
            assume (original.u_ctrl_req_sync.stage1 == mutant.u_ctrl_req_sync.stage1);
            assume (original.u_ctrl_req_sync.stage2 == mutant.u_ctrl_req_sync.stage2);
            assume (original.u_count_ack_sync.stage1 == mutant.u_count_ack_sync.stage1);
            assume (original.u_count_ack_sync.stage2 == mutant.u_count_ack_sync.stage2);
            assume (original.u_count_req_sync.stage1 == mutant.u_count_req_sync.stage1);
            assume (original.u_count_req_sync.stage2 == mutant.u_count_req_sync.stage2);
        end
    end

    // The core reads box_only only while ctrl_valid is high, because no curve
    // is accepted before, and every other output is equal in every cycle.
    always_comb begin
        if (cfg_reset_done && core_reset_done) begin
            assert (ack[0] == ack[1]);
            assert (rdata[0] == rdata[1]);
            assert (valid[0] == valid[1]);
            assert (tol[0] == tol[1]);
            assert (max_depth[0] == max_depth[1]);
            assert (!valid[0] || box_only[0] == box_only[1]);
        end
    end

endmodule
