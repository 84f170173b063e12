module emit_gate (
    input  logic         clk,
    input  logic         reset_request,
    input  logic         scan_en,
    input  logic         offer,
    input  logic [479:0] offer_points,
    input  logic [26:0]  offer_tag,
    input  logic         room
);

    // The reset, the lane's leaf and the reorder buffer's space all come from
    // flip-flops on clk_core, so they change only at its rising edge. Free
    // inputs would change while the gate holds its latched enable.
    logic         rst;
    logic         in_valid;
    logic [479:0] in_points;
    logic [26:0]  in_tag;
    logic         out_ready;

    always_ff @(posedge clk) begin
        rst <= reset_request;
        in_valid <= offer;
        in_points <= offer_points;
        in_tag <= offer_tag;
        out_ready <= room;
    end

    logic         gated_in_ready;
    logic         gated_out_valid;
    logic [7:0]   gated_out_slot;
    logic [127:0] gated_out_data;
    logic         open_in_ready;
    logic         open_out_valid;
    logic [7:0]   open_out_slot;
    logic [127:0] open_out_data;

    csx_emit_tested u_gated (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_ready  (gated_in_ready),
        .in_points (in_points),
        .in_tag    (in_tag),
        .out_valid (gated_out_valid),
        .out_ready (out_ready),
        .out_slot  (gated_out_slot),
        .out_data  (gated_out_data)
    );

    // the same emitter with its gate always open
    csx_emit_open u_open (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_ready  (open_in_ready),
        .in_points (in_points),
        .in_tag    (in_tag),
        .out_valid (open_out_valid),
        .out_ready (out_ready),
        .out_slot  (open_out_slot),
        .out_data  (open_out_data)
    );

    // reset first
    logic reset_done = 1'b0;
    logic after_reset;

    always_ff @(posedge u_gated.gated_clk) begin
        if (rst)
            reset_done <= 1'b1;
    end

    always_ff @(posedge clk) begin
        after_reset <= rst;
    end

    always_comb begin
        if (!reset_done)
            assume (rst);
    end

    always_comb begin
        if (reset_done) begin
            // ports
            assert (gated_in_ready == open_in_ready);
            assert (gated_out_valid == open_out_valid);

            // stages
            assert (u_gated.s0_valid == u_open.s0_valid);
            assert (u_gated.s1_valid == u_open.s1_valid);
            assert (u_gated.s2_valid == u_open.s2_valid);
            assert (u_gated.s3_valid == u_open.s3_valid);
            assert (u_gated.s3_spare_valid == u_open.s3_spare_valid);

            // Comparing the wide stage registers of both copies is too slow for
            // the solver, so every load condition must open the gate instead.
            assert (u_gated.clock_enable || !(u_gated.accept || (u_gated.s1_load && u_gated.s0_valid)
                    || (u_gated.s2_load && u_gated.s1_valid)
                    || (u_gated.s3_load && (u_gated.s3_spare_valid || u_gated.s2_valid))
                    || (u_gated.s2_to_spare && u_gated.s2_valid)));

            // The spare record never opens the gate alone, and a low in_ready
            // opens it alone only in the first cycle after the reset.
            assert (!u_gated.s3_spare_valid || u_gated.s3_valid);
            assert (u_gated.in_ready || rst || after_reset || (u_gated.s0_valid && u_gated.s1_valid
                    && u_gated.s2_valid && u_gated.s3_valid && u_gated.s3_spare_valid));
        end
    end

endmodule
