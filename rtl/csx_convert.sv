module csx_convert (
    input  logic         clk,
    input  logic         rst,
`ifdef CSX_FINE_GATING
    input  logic         scan_en,
`endif
    input  logic         advance,
    input  logic         in_valid,
    input  logic [511:0] in_points,
    input  logic [31:0]  in_id,
    input  logic         in_strand_start,
    input  logic         in_mode,
    output logic         out_valid,
    output logic [479:0] out_points,
    output logic [7:0]   out_frame,
    output logic         out_special,
    output logic [31:0]  out_id,
    output logic         out_strand_start,
    output logic         out_mode
);

    logic [7:0]  exponent [16];
    logic [15:0] special;
    logic [7:0]  level1 [8];
    logic [7:0]  level2 [4];
    logic [7:0]  level3 [2];
    logic [7:0]  largest;

    logic        s1_valid;
    logic [7:0]  s1_frame [4];
    logic        s1_special;
    logic [31:0] s1_id;
    logic        s1_strand_start;
    logic        s1_mode;

    logic        s2_valid;
    logic [7:0]  s2_frame;
    logic        s2_special;
    logic [31:0] s2_id;
    logic        s2_strand_start;
    logic        s2_mode;

`ifdef CSX_FINE_GATING
    // stage clocks
    // A stage loads only a valid curve, so its registers hold the last curve
    // through idle cycles.
    logic stage1_clk;
    logic stage2_clk;
    logic stage3_clk;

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

    csx_clock_gate u_clock_gate_stage3 (
        .clk         (clk),
        .enable      (advance & s2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    // converters in value order
    for (genvar k = 0; k < 16; k++) begin : g_value
        csx_fp_to_fixed #(
            .RADIUS ((k % 4) == 3)
        ) u_fixed (
            .stage1_clk (stage1_clk),
            .stage2_clk (stage2_clk),
            .stage3_clk (stage3_clk),
            .value      (in_points[32*k +: 32]),
            .exponent   (exponent[k]),
            .special    (special[k]),
            .frame      (s1_frame[k / 4]),
            .fixed      (out_points[30*k +: 30])
        );
    end
`else
    // converters in value order
    for (genvar k = 0; k < 16; k++) begin : g_value
        csx_fp_to_fixed #(
            .RADIUS ((k % 4) == 3)
        ) u_fixed (
            .clk      (clk),
            .advance  (advance),
            .value    (in_points[32*k +: 32]),
            .exponent (exponent[k]),
            .special  (special[k]),
            .frame    (s1_frame[k / 4]),
            .fixed    (out_points[30*k +: 30])
        );
    end
`endif

    // frame exponent
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            level1[k] = (exponent[2*k] > exponent[2*k+1]) ? exponent[2*k] : exponent[2*k+1];
        end
        for (int k = 0; k < 4; k++) begin
            level2[k] = (level1[2*k] > level1[2*k+1]) ? level1[2*k] : level1[2*k+1];
        end
        for (int k = 0; k < 2; k++) begin
            level3[k] = (level2[2*k] > level2[2*k+1]) ? level2[2*k] : level2[2*k+1];
        end
        largest = (level3[0] > level3[1]) ? level3[0] : level3[1];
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
    always_ff @(posedge stage1_clk) begin
        for (int i = 0; i < 4; i++) begin
            s1_frame[i] <= largest;
        end
        s1_special <= |special;
        s1_id <= in_id;
        s1_strand_start <= in_strand_start;
        s1_mode <= in_mode;
    end
`else
    // F is copied once per point so that each copy feeds only four subtractors
    always_ff @(posedge clk) begin
        if (advance) begin
            for (int i = 0; i < 4; i++) begin
                s1_frame[i] <= largest;
            end
            s1_special <= |special;
            s1_id <= in_id;
            s1_strand_start <= in_strand_start;
            s1_mode <= in_mode;
        end
    end
`endif

    // stage 2
    always_ff @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else if (advance) begin
            s2_valid <= s1_valid;
        end
    end

`ifdef CSX_FINE_GATING
    always_ff @(posedge stage2_clk) begin
        s2_frame <= s1_frame[0];
        s2_special <= s1_special;
        s2_id <= s1_id;
        s2_strand_start <= s1_strand_start;
        s2_mode <= s1_mode;
    end
`else
    always_ff @(posedge clk) begin
        if (advance) begin
            s2_frame <= s1_frame[0];
            s2_special <= s1_special;
            s2_id <= s1_id;
            s2_strand_start <= s1_strand_start;
            s2_mode <= s1_mode;
        end
    end
`endif

    // stage 3
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (advance) begin
            out_valid <= s2_valid;
        end
    end

`ifdef CSX_FINE_GATING
    always_ff @(posedge stage3_clk) begin
        out_frame <= s2_frame;
        out_special <= s2_special;
        out_id <= s2_id;
        out_strand_start <= s2_strand_start;
        out_mode <= s2_mode;
    end
`else
    always_ff @(posedge clk) begin
        if (advance) begin
            out_frame <= s2_frame;
            out_special <= s2_special;
            out_id <= s2_id;
            out_strand_start <= s2_strand_start;
            out_mode <= s2_mode;
        end
    end
`endif

endmodule
