`ifndef CSX_LANES
`define CSX_LANES 1
`endif

module csx #(
    parameter int LANES = `CSX_LANES
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         curve_valid,
    output logic         curve_ready,
    input  logic [511:0] curve_points,
    input  logic [31:0]  curve_id,
    input  logic         curve_strand_start,
    input  logic         curve_mode,
    output logic [1:0]   rec_valid,
    input  logic         rec_ready,
    output logic [255:0] rec_data,
    output logic         frame_valid,
    input  logic         frame_ready,
    output logic [127:0] frame_data,
    input  logic         clk_cfg,
    input  logic         rst_cfg_n,
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,
    input  logic         scan_en,
    input  logic [31:0]  scan_in,
    output logic [31:0]  scan_out
);

    // resets
    logic rst_core_sync;
    logic rst_core_stage;
    logic rst_core;
    logic rst_cfg_sync;
    logic rst_cfg;

    csx_reset_sync u_rst_core_sync (
        .clk      (clk_core),
        .rst_n_in (rst_core_n),
        .rst_out  (rst_core_sync)
    );

    always_ff @(posedge clk_core) begin
        rst_core_stage <= rst_core_sync;
        rst_core <= rst_core_stage;
    end

    csx_reset_sync u_rst_cfg_sync (
        .clk      (clk_cfg),
        .rst_n_in (rst_cfg_n),
        .rst_out  (rst_cfg_sync)
    );

    always_ff @(posedge clk_cfg) begin
        rst_cfg <= rst_cfg_sync;
    end

    // register file and crossings
    logic        ctrl_valid;
    logic [31:0] tol;
    logic [1:0]  max_depth;
    logic        box_only;
    logic        accepted;
    logic [1:0]  drain_count;

    csx_regs #(
        .LANES (LANES)
    ) u_regs (
        .clk_cfg       (clk_cfg),
        .rst_cfg       (rst_cfg),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .ctrl_valid    (ctrl_valid),
        .tol           (tol),
        .max_depth     (max_depth),
        .box_only      (box_only),
        .count_curve   (accepted),
        .count_records (drain_count)
    );

    // input stage
    logic         front_valid;
    logic         advance;
    logic [511:0] front_points;
    logic [31:0]  front_id;
    logic         front_strand_start;
    logic         front_mode;

    csx_curve_in u_curve_in (
        .clk                (clk_core),
        .rst                (rst_core),
        .rst_early          (rst_core_stage),
        .accept_enable      (ctrl_valid),
        .curve_valid        (curve_valid),
        .curve_ready        (curve_ready),
        .curve_points       (curve_points),
        .curve_id           (curve_id),
        .curve_strand_start (curve_strand_start),
        .curve_mode         (curve_mode),
        .out_valid          (front_valid),
        .out_ready          (advance),
        .out_points         (front_points),
        .out_id             (front_id),
        .out_strand_start   (front_strand_start),
        .out_mode           (front_mode),
        .accepted           (accepted)
    );

    // converter
    logic         fixed_valid;
    logic [479:0] fixed_points;
    logic [7:0]   fixed_frame;
    logic         fixed_special;
    logic [31:0]  fixed_id;
    logic         fixed_strand_start;
    logic         fixed_mode;

    csx_convert u_convert (
        .clk              (clk_core),
        .rst              (rst_core),
`ifdef CSX_FINE_GATING
        .scan_en          (scan_en),
`endif
        .advance          (advance),
        .in_valid         (front_valid),
        .in_points        (front_points),
        .in_id            (front_id),
        .in_strand_start  (front_strand_start),
        .in_mode          (front_mode),
        .out_valid        (fixed_valid),
        .out_points       (fixed_points),
        .out_frame        (fixed_frame),
        .out_special      (fixed_special),
        .out_id           (fixed_id),
        .out_strand_start (fixed_strand_start),
        .out_mode         (fixed_mode)
    );

    // issue
    logic         issued_valid;
    logic [479:0] issued_points;
    logic [1:0]   issued_depth;
    logic [31:0]  issued_difference;
    logic [7:0]   issued_frame;
    logic         issued_special;
    logic [31:0]  issued_id;
    logic         issued_strand_start;
    logic         issued_mode;

    csx_issue u_issue (
        .clk              (clk_core),
        .rst              (rst_core),
`ifdef CSX_FINE_GATING
        .scan_en          (scan_en),
`endif
        .advance          (advance),
        .tol              (tol),
        .max_depth        (max_depth),
        .box_only         (box_only),
        .in_valid         (fixed_valid),
        .in_points        (fixed_points),
        .in_frame         (fixed_frame),
        .in_special       (fixed_special),
        .in_id            (fixed_id),
        .in_strand_start  (fixed_strand_start),
        .in_mode          (fixed_mode),
        .out_valid        (issued_valid),
        .out_points       (issued_points),
        .out_depth        (issued_depth),
        .out_difference   (issued_difference),
        .out_frame        (issued_frame),
        .out_special      (issued_special),
        .out_id           (issued_id),
        .out_strand_start (issued_strand_start),
        .out_mode         (issued_mode)
    );

    // slot allocator and frame buffer
    logic         frame_credit;
    logic         frame_push;
    logic [100:0] frame_word;
    logic         dispatch_space;
    logic         alloc_valid;
    logic [479:0] alloc_points;
    logic [26:0]  alloc_tag;

    csx_slot_alloc u_slot_alloc (
        .clk             (clk_core),
        .rst             (rst_core),
`ifdef CSX_FINE_GATING
        .scan_en         (scan_en),
`endif
        .in_valid        (issued_valid),
        .in_ready        (advance),
        .in_points       (issued_points),
        .in_depth        (issued_depth),
        .in_difference   (issued_difference),
        .in_frame        (issued_frame),
        .in_special      (issued_special),
        .in_id           (issued_id),
        .in_strand_start (issued_strand_start),
        .in_mode         (issued_mode),
        .drain_count     (drain_count),
        .frame_credit    (frame_credit),
        .frame_push      (frame_push),
        .frame_word      (frame_word),
        .dispatch_space  (dispatch_space),
        .issue_valid     (alloc_valid),
        .issue_points    (alloc_points),
        .issue_tag       (alloc_tag)
    );

    csx_frame_buf u_frame_buf (
        .clk         (clk_core),
        .rst         (rst_core),
`ifdef CSX_FINE_GATING
        .scan_en     (scan_en),
`endif
        .push_valid  (frame_push),
        .push_data   (frame_word),
        .credit      (frame_credit),
        .frame_valid (frame_valid),
        .frame_ready (frame_ready),
        .frame_data  (frame_data)
    );

    // dispatch
    logic [LANES-1:0]         lane_room;
    logic [LANES-1:0]         lane_valid;
    logic [LANES-1:0][479:0]  lane_points;
    logic [LANES-1:0][26:0]   lane_tag;

    csx_dispatch #(
        .LANES (LANES)
    ) u_dispatch (
        .clk         (clk_core),
        .rst         (rst_core),
`ifdef CSX_FINE_GATING
        .scan_en     (scan_en),
`endif
        .in_valid    (alloc_valid),
        .in_points   (alloc_points),
        .in_tag      (alloc_tag),
        .space       (dispatch_space),
        .lane_room   (lane_room),
        .lane_valid  (lane_valid),
        .lane_points (lane_points),
        .lane_tag    (lane_tag)
    );

    // lanes and emitters
    logic [LANES-1:0]         leaf_valid;
    logic [LANES-1:0]         leaf_ready;
    logic [LANES-1:0][479:0]  leaf_points;
    logic [LANES-1:0][26:0]   leaf_tag;
    logic [LANES-1:0]         record_valid;
    logic [LANES-1:0]         record_ready;
    logic [LANES-1:0][7:0]    record_slot;
    logic [LANES-1:0][127:0]  record_data;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        csx_lane u_lane (
            .clk         (clk_core),
            .rst         (rst_core),
            .scan_en     (scan_en),
            .in_valid    (lane_valid[lane]),
            .in_points   (lane_points[lane]),
            .in_tag      (lane_tag[lane]),
            .room        (lane_room[lane]),
            .leaf_valid  (leaf_valid[lane]),
            .leaf_ready  (leaf_ready[lane]),
            .leaf_points (leaf_points[lane]),
            .leaf_tag    (leaf_tag[lane])
        );

        csx_emit u_emit (
            .clk       (clk_core),
            .rst       (rst_core),
            .scan_en   (scan_en),
            .in_valid  (leaf_valid[lane]),
            .in_ready  (leaf_ready[lane]),
            .in_points (leaf_points[lane]),
            .in_tag    (leaf_tag[lane]),
            .out_valid (record_valid[lane]),
            .out_ready (record_ready[lane]),
            .out_slot  (record_slot[lane]),
            .out_data  (record_data[lane])
        );
    end

    // reorder buffer
    csx_rob #(
        .LANES (LANES)
    ) u_rob (
        .clk         (clk_core),
        .rst         (rst_core),
`ifdef CSX_FINE_GATING
        .scan_en     (scan_en),
`endif
        .wr_valid    (record_valid),
        .wr_ready    (record_ready),
        .wr_slot     (record_slot),
        .wr_data     (record_data),
        .rec_valid   (rec_valid),
        .rec_ready   (rec_ready),
        .rec_data    (rec_data),
        .drain_count (drain_count)
    );

    // scan chains are stitched in the layout
    logic unused_scan;
    assign unused_scan = ^scan_in;
    assign scan_out = 32'd0;

endmodule
