// The front end as csx wires it (register file, input stage, converter and
// issue stage), with the stall and every other input free. It proves that the
// issue stage takes box_only into a valid curve only while ctrl_valid is high,
// so that the core copy's reset value never reaches a curve. GATED = 0 ties
// the input stage's accept_enable high, which must break the proof, and the
// cover task must reach a valid curve out of the issue stage after reset.
module box_only_read_proof #(
    parameter bit GATED = 1'b1
) (
    input  logic         clk_cfg,
    input  logic         clk_core,
    input  logic         rst_cfg,
    input  logic         rst_core_stage,
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    input  logic [1:0]   count_records,
    input  logic         curve_valid,
    input  logic [511:0] curve_points,
    input  logic [31:0]  curve_id,
    input  logic         curve_strand_start,
    input  logic         curve_mode,
    input  logic         advance
);

    // the last stage of the core's reset pipeline, as in csx
    logic        rst_core = 1'b1;

    always_ff @(posedge clk_core)
        rst_core <= rst_core_stage;

    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic        ctrl_valid;
    logic [31:0] tol;
    logic [1:0]  max_depth;
    logic        box_only;
    logic        accepted;

    csx_regs #(
        .LANES (1)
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
        .count_records (count_records)
    );

    // input stage
    logic         curve_ready;
    logic         front_valid;
    logic [511:0] front_points;
    logic [31:0]  front_id;
    logic         front_strand_start;
    logic         front_mode;

    csx_curve_in u_curve_in (
        .clk                (clk_core),
        .rst                (rst_core),
        .rst_early          (rst_core_stage),
        .accept_enable      (GATED ? ctrl_valid : 1'b1),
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

    // ctrl_valid as the issue stage last took box_only into its output
    logic taken_valid;

    always_ff @(posedge clk_core) begin
        if (advance)
            taken_valid <= ctrl_valid;
    end

    // Both resets are held until each clock has seen them; later resets are free.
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

    always_comb begin
        if (!cfg_reset_done || !core_reset_done)
            assume (rst_cfg && rst_core_stage);
    end

    // box_only is taken into a valid curve only while ctrl_valid is high
    always_comb begin
        if (cfg_reset_done && core_reset_done) begin
            assert (!(advance && u_issue.s1_valid) || ctrl_valid);
            assert (!issued_valid || taken_valid);
            cover (issued_valid);
        end
    end

endmodule
