module csx_issue (
    input  logic         clk,
    input  logic         rst,
`ifdef CSX_FINE_GATING
    input  logic         scan_en,
`endif
    input  logic         advance,
    input  logic [31:0]  tol,
    input  logic [1:0]   max_depth,
    input  logic         box_only,
    input  logic         in_valid,
    input  logic [479:0] in_points,
    input  logic [7:0]   in_frame,
    input  logic         in_special,
    input  logic [31:0]  in_id,
    input  logic         in_strand_start,
    input  logic         in_mode,
    output logic         out_valid,
    output logic [479:0] out_points,
    output logic [1:0]   out_depth,
    output logic [31:0]  out_difference,
    output logic [7:0]   out_frame,
    output logic         out_special,
    output logic [31:0]  out_id,
    output logic         out_strand_start,
    output logic         out_mode
);

    logic signed [31:0] coordinate [4][4];
    logic signed [31:0] second [4][2];
    logic signed [31:0] negated [4][2];
    logic [30:0]        magnitude [8];

    logic [7:0]         tol_exponent;
    logic signed [9:0]  tol_shift;
    logic [9:0]         tol_right;
    logic [23:0]        tol_mantissa;
    logic               unused_tol_sign;
    logic [31:0]        threshold;

    logic               s1_valid;
    logic [479:0]       s1_points;
    logic [30:0]        s1_magnitude [8];
    logic [31:0]        s1_threshold;
    logic [33:0]        s1_threshold4;
    logic [35:0]        s1_threshold16;
    logic [7:0]         s1_frame;
    logic               s1_special;
    logic [31:0]        s1_id;
    logic               s1_strand_start;
    logic               s1_mode;

    logic [1:0]         level [8];
    logic [1:0]         depth;
    logic [1:0]         limited;
    logic               preferred [8][8];
    logic [7:0]         largest_at;
    logic [30:0]        largest;

    // second differences per component
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int c = 0; c < 4; c++) begin
                coordinate[i][c] = {{2{in_points[30*(4*i+c)+29]}}, in_points[30*(4*i+c) +: 30]};
            end
        end
        for (int c = 0; c < 4; c++) begin
            for (int j = 0; j < 2; j++) begin
                second[c][j] = coordinate[j][c] - (coordinate[j+1][c] <<< 1) + coordinate[j+2][c];
                negated[c][j] = (coordinate[j+1][c] <<< 1) - coordinate[j][c] - coordinate[j+2][c];
                magnitude[2*c+j] = second[c][j][31] ? negated[c][j][30:0] : second[c][j][30:0];
            end
        end
    end

    // tolerance in the curve frame, truncated and saturated
    assign unused_tol_sign = tol[31];
    assign tol_exponent = tol[30:23];
    assign tol_mantissa = {1'b1, tol[22:0]};
    assign tol_shift = $signed({2'b00, tol_exponent}) + 10'sd5 - $signed({2'b00, in_frame});
    assign tol_right = 10'd0 - tol_shift;

    always_comb begin
        if (tol_exponent == 8'd0) begin
            threshold = 32'd0;
        end else if ((&tol_exponent) || tol_shift >= 10'sd9) begin
            threshold = 32'hffff_ffff;
        end else if (tol_shift >= 10'sd0) begin
            threshold = {8'd0, tol_mantissa} << tol_shift[3:0];
        end else if (tol_right >= 10'd24) begin
            threshold = 32'd0;
        end else begin
            threshold = {8'd0, tol_mantissa >> tol_right[4:0]};
        end
    end

    // stage 1
    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else if (advance) begin
            s1_valid <= in_valid;
        end
    end

`ifdef CSX_FINE_GATING
    // stage clocks
    logic stage1_clk;
    logic stage2_clk;

    csx_clock_gate u_clock_gate_stage1 (
        .clk         (clk),
        .enable      (advance & in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    csx_clock_gate u_clock_gate_stage2 (
        .clk         (clk),
        .enable      (advance & s1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage1_clk) begin
        s1_points <= in_points;
        s1_magnitude <= magnitude;
        // T, 4T and 16T are kept as three registers to split the fan-out of the 24 compares
        s1_threshold <= threshold;
        s1_threshold4 <= {threshold, 2'd0};
        s1_threshold16 <= {threshold, 4'd0};
        s1_frame <= in_frame;
        s1_special <= in_special;
        s1_id <= in_id;
        s1_strand_start <= in_strand_start;
        s1_mode <= in_mode;
    end
`else
    always_ff @(posedge clk) begin
        if (advance) begin
            s1_points <= in_points;
            s1_magnitude <= magnitude;
            // T, 4T and 16T are kept as three registers to split the fan-out of the 24 compares
            s1_threshold <= threshold;
            s1_threshold4 <= {threshold, 2'd0};
            s1_threshold16 <= {threshold, 4'd0};
            s1_frame <= in_frame;
            s1_special <= in_special;
            s1_id <= in_id;
            s1_strand_start <= in_strand_start;
            s1_mode <= in_mode;
        end
    end
`endif

    // depth per difference, then the largest; this equals the depth of the largest
    // difference and keeps the compares off the maximum tree
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            if ({1'b0, s1_magnitude[k]} <= s1_threshold) begin
                level[k] = 2'd0;
            end else if ({3'd0, s1_magnitude[k]} <= s1_threshold4) begin
                level[k] = 2'd1;
            end else if ({5'd0, s1_magnitude[k]} <= s1_threshold16) begin
                level[k] = 2'd2;
            end else begin
                level[k] = 2'd3;
            end
        end
        depth = 2'd0;
        for (int k = 0; k < 8; k++) begin
            if (level[k] > depth) begin
                depth = level[k];
            end
        end
    end

    // largest second difference
    // every pair is compared at once and the first of the largest is selected,
    // which replaces three compare and select levels by one
    always_comb begin
        for (int a = 0; a < 8; a++) begin
            preferred[a][a] = 1'b1;
            for (int b = a + 1; b < 8; b++) begin
                preferred[a][b] = s1_magnitude[a] >= s1_magnitude[b];
                preferred[b][a] = ~preferred[a][b];
            end
        end
        largest = 31'd0;
        for (int k = 0; k < 8; k++) begin
            largest_at[k] = 1'b1;
            for (int j = 0; j < 8; j++) begin
                largest_at[k] = largest_at[k] & preferred[k][j];
            end
            largest = largest | ({31{largest_at[k]}} & s1_magnitude[k]);
        end
    end

    assign limited = (depth > max_depth) ? max_depth : depth;

    // stage 2
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= s1_valid;
        end
    end

`ifdef CSX_FINE_GATING
    always_ff @(posedge stage2_clk) begin
        out_points <= s1_points;
        out_depth <= limited;
        out_difference <= {1'b0, largest};
        out_frame <= s1_frame;
        out_special <= s1_special;
        out_id <= s1_id;
        out_strand_start <= s1_strand_start;
        out_mode <= s1_mode | box_only;
    end
`else
    always_ff @(posedge clk) begin
        if (advance) begin
            out_points <= s1_points;
            out_depth <= limited;
            out_difference <= {1'b0, largest};
            out_frame <= s1_frame;
            out_special <= s1_special;
            out_id <= s1_id;
            out_strand_start <= s1_strand_start;
            out_mode <= s1_mode | box_only;
        end
    end
`endif

endmodule
