module csx_fp_to_fixed #(
    parameter bit RADIUS = 1'b0
) (
    input  logic        clk,
    input  logic        advance,
    input  logic [31:0] value,
    output logic [7:0]  exponent,
    output logic        special,
    input  logic [7:0]  frame,
    output logic [29:0] fixed
);

    logic        zero;
    logic        negative_q;
    logic [7:0]  exponent_q;
    logic [23:0] mantissa_q;

    logic [8:0]  distance;
    logic [4:0]  amount;
    logic [60:0] shifted;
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

    always_ff @(posedge clk) begin
        if (advance) begin
            negative_q <= ~RADIUS & value[31];
            exponent_q <= value[30:23];
            mantissa_q <= zero ? 24'd0 : {1'b1, value[22:0]};
        end
    end

    // scale into the frame
    // the mantissa sits five places up and is shifted right by F - e, so the left
    // shifts become the low amounts; amounts of 30 and more give zero, like 31
    assign distance = {1'b0, frame} - {1'b0, exponent_q};
    assign amount = (distance > 9'd31) ? 5'd31 : distance[4:0];
    assign shifted = {mantissa_q, 5'd0, 32'd0} >> amount;
    assign magnitude = shifted[60:32];
    assign guard = shifted[31];
    assign sticky = |shifted[30:0];
    assign round_up = guard & (sticky | magnitude[0]);

    // round and negate with one incrementer: -(a + r) = ~a + (1 - r)
    assign result = ({1'b0, magnitude} ^ {30{negative_q}}) + {29'd0, negative_q ^ round_up};

    always_ff @(posedge clk) begin
        if (advance) begin
            fixed <= result;
        end
    end

endmodule
