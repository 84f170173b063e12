module csx_fp_to_fixed #(
    parameter bit RADIUS = 1'b0
) (
`ifdef CSX_FINE_GATING
    input  logic        stage1_clk,
    input  logic        stage2_clk,
    input  logic        stage3_clk,
`else
    input  logic        clk,
    input  logic        advance,
`endif
    input  logic [31:0] value,
    output logic [7:0]  exponent,
    output logic        special,
    input  logic [7:0]  frame,
    output logic [29:0] fixed
);

    logic        zero;
    logic        s1_negative;
    logic [7:0]  s1_exponent;
    logic [23:0] s1_mantissa;

    logic [8:0]  distance;
    logic [4:0]  amount;
    logic        below_guard;
    logic        s2_negative;
    logic [4:0]  s2_amount [2];
    logic [23:0] s2_mantissa;
    logic        s2_sticky;

    logic [29:0] upper;
    logic [29:0] lower;
    logic [29:0] shifted;
    logic        unused_halves;
    logic [28:0] magnitude;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [29:0] result;

    // frame contribution
    assign special = &value[30:23];
    assign exponent = special ? 8'd0 : value[30:23];

    // decode ahead of the register to keep the zero test off the shifter path
    assign zero = (value[30:23] == 8'd0) | special;

`ifdef CSX_FINE_GATING
    always_ff @(posedge stage1_clk) begin
        s1_negative <= ~RADIUS & value[31];
        s1_exponent <= value[30:23];
        s1_mantissa <= zero ? 24'd0 : {1'b1, value[22:0]};
    end
`else
    always_ff @(posedge clk) begin
        if (advance) begin
            s1_negative <= ~RADIUS & value[31];
            s1_exponent <= value[30:23];
            s1_mantissa <= zero ? 24'd0 : {1'b1, value[22:0]};
        end
    end
`endif

    // shift amount
    // the mantissa sits five places up and is shifted right by F - e, so the left
    // shifts become the low amounts; amounts of 30 and more give zero, like 31
    assign distance = {1'b0, frame} - {1'b0, s1_exponent};
    assign amount = (distance > 9'd31) ? 5'd31 : distance[4:0];

    // sticky bit ahead of the shifter
    // mantissa bit i lands below the guard bit when i + 7 <= amount
    always_comb begin
        below_guard = 1'b0;
        for (int i = 0; i < 24; i++) begin
            if (i + 7 <= int'(amount)) begin
                below_guard = below_guard | s1_mantissa[i];
            end
        end
    end

`ifdef CSX_FINE_GATING
    always_ff @(posedge stage2_clk) begin
        s2_negative <= s1_negative;
        // one copy for each half of the shifter, to halve the fan-out
        s2_amount[0] <= amount;
        s2_amount[1] <= amount;
        s2_mantissa <= s1_mantissa;
        s2_sticky <= below_guard;
    end
`else
    always_ff @(posedge clk) begin
        if (advance) begin
            s2_negative <= s1_negative;
            // one copy for each half of the shifter, to halve the fan-out
            s2_amount[0] <= amount;
            s2_amount[1] <= amount;
            s2_mantissa <= s1_mantissa;
            s2_sticky <= below_guard;
        end
    end
`endif

    // scale into the frame
    assign upper = {s2_mantissa, 6'd0} >> s2_amount[0];
    assign lower = {s2_mantissa, 6'd0} >> s2_amount[1];
    assign shifted = {upper[29:15], lower[14:0]};
    assign unused_halves = ^{upper[14:0], lower[29:15]};
    assign magnitude = shifted[29:1];
    assign guard = shifted[0];
    assign sticky = s2_sticky;
    assign round_up = guard & (sticky | magnitude[0]);

    // round and negate with one incrementer: -(a + r) = ~a + (1 - r)
    assign result = ({1'b0, magnitude} ^ {30{s2_negative}}) + {29'd0, s2_negative ^ round_up};

`ifdef CSX_FINE_GATING
    always_ff @(posedge stage3_clk) begin
        fixed <= result;
    end
`else
    always_ff @(posedge clk) begin
        if (advance) begin
            fixed <= result;
        end
    end
`endif

endmodule
