module csx_emit (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [479:0] in_points,
    input  logic [26:0]  in_tag,
    output logic         out_valid,
    input  logic         out_ready,
    output logic [7:0]   out_slot,
    output logic [127:0] out_data
);

    logic gated_clk;
    logic clock_enable;

    logic                  s0_valid;
    logic [479:0]          s0_points;
    logic [15:0]           s0_index;
    logic [7:0]            s0_slot;
    logic                  s0_mode;

    logic                  s1_valid;
    logic [3:0][30:0]      s1_bend;
    logic [1:0][29:0]      s1_radius;
    logic [5:0][14:0]      s1_ends;
    logic [15:0]           s1_index;
    logic [7:0]            s1_slot;
    logic                  s1_mode;

    logic                  s2_valid;
    logic [32:0]           s2_chord;
    logic [1:0][29:0]      s2_radius;
    logic [5:0][14:0]      s2_ends;
    logic [15:0]           s2_index;
    logic [7:0]            s2_slot;
    logic                  s2_mode;

    logic                  s3_valid;
    logic [127:0]          s3_data;
    logic [7:0]            s3_slot;

    logic                  s3_spare_valid;
    logic [127:0]          s3_spare_data;
    logic [7:0]            s3_spare_slot;

    logic accept;
    logic s1_load;
    logic s2_load;
    logic s2_advance;
    logic s2_to_spare;
    logic s3_load;
    logic s0_valid_next;
    logic s1_valid_next;
    logic s2_valid_next;
    logic s3_valid_next;
    logic s3_spare_valid_next;
    logic unused_depth;

    // clock gate
    // an arriving leaf opens the gate for its own capture edge, and a low in_ready
    // keeps it open after reset until the space flag has been raised
    assign clock_enable = rst | in_valid | ~in_ready | s0_valid | s1_valid | s2_valid | s3_valid | s3_spare_valid;

    csx_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // leaf values, [point][axis]
    logic [3:0][3:0][29:0] value;

    assign value = s0_points;

    // second differences and their per-axis maxima
    logic [3:0][30:0] bend_next;

    for (genvar axis = 0; axis < 4; axis++) begin : g_bend
        logic [1:0][30:0] magnitude;

        for (genvar first = 0; first < 2; first++) begin : g_first
            logic signed [31:0] outer;
            logic signed [31:0] inner;
            logic signed [31:0] difference;
            logic signed [31:0] negated;
            logic unused_sign;

            assign outer = 32'(signed'(value[first][axis])) + 32'(signed'(value[first + 2][axis]));
            assign inner = 32'(signed'(value[first + 1][axis])) <<< 1;

            // both signs in parallel so the magnitude is a mux after one adder
            assign difference = outer - inner;
            assign negated = inner - outer;
            assign magnitude[first] = difference[31] ? negated[30:0] : difference[30:0];
            assign unused_sign = negated[31];
        end

        assign bend_next[axis] = (magnitude[0] >= magnitude[1]) ? magnitude[0] : magnitude[1];
    end

    // sphere centres
    logic [5:0][14:0] centre;

    for (genvar axis = 0; axis < 3; axis++) begin : g_centre
        assign centre[axis] = {{2{value[0][axis][29]}}, value[0][axis][29:17]} + 15'(value[0][axis][16]);
        assign centre[axis + 3] = {{2{value[3][axis][29]}}, value[3][axis][29:17]} + 15'(value[3][axis][16]);
    end

    // all six comparisons at once, so the pick is one level of and-or after them
    function automatic logic [14:0] lowest(input logic [3:0][14:0] candidate);
        logic [3:0] wins;
        logic [14:0] result;
        for (int i = 0; i < 4; i++) begin
            wins[i] = 1'b1;
            for (int j = 0; j < 4; j++) begin
                if (j > i)
                    wins[i] &= $signed(candidate[i]) <= $signed(candidate[j]);
                if (j < i)
                    wins[i] &= $signed(candidate[i]) < $signed(candidate[j]);
            end
        end
        result = '0;
        for (int i = 0; i < 4; i++)
            result |= {15{wins[i]}} & candidate[i];
        return result;
    endfunction

    function automatic logic [14:0] highest(input logic [3:0][14:0] candidate);
        logic [3:0] wins;
        logic [14:0] result;
        for (int i = 0; i < 4; i++) begin
            wins[i] = 1'b1;
            for (int j = 0; j < 4; j++) begin
                if (j > i)
                    wins[i] &= $signed(candidate[i]) >= $signed(candidate[j]);
                if (j < i)
                    wins[i] &= $signed(candidate[i]) > $signed(candidate[j]);
            end
        end
        result = '0;
        for (int i = 0; i < 4; i++)
            result |= {15{wins[i]}} & candidate[i];
        return result;
    endfunction

    // box extents on the grid
    logic [5:0][14:0] extent;

    for (genvar axis = 0; axis < 3; axis++) begin : g_box
        logic [3:0][14:0] low;
        logic [3:0][14:0] high;

        for (genvar point = 0; point < 4; point++) begin : g_point
            logic signed [31:0] coordinate;
            logic signed [31:0] radius;
            logic signed [31:0] lower;
            logic signed [31:0] upper;
            logic unused_fraction;

            assign coordinate = 32'(signed'(value[point][axis]));
            assign radius = 32'(signed'(value[point][3]));
            assign lower = coordinate - radius;
            assign upper = coordinate + radius + 32'sh1ffff;
            assign low[point] = lower[31:17];
            assign high[point] = upper[31:17];
            assign unused_fraction = ^{lower[16:0], upper[16:0]};
        end

        assign extent[axis] = lowest(low);
        assign extent[axis + 3] = highest(high);
    end

    // centres and box extents share one field from here on
    logic [5:0][14:0] ends_next;

    assign ends_next = s0_mode ? extent : centre;

    // a leaf has no splits left
    assign unused_depth = ^in_tag[25:24];

    // handshake
    // the skid entry is kept behind stage 3, where a record is narrowest, and the
    // upper stages close up on any bubble, so in_ready drops only when all five places fill
    assign accept = in_valid & in_ready;
    assign s3_load = ~s3_valid | out_ready;
    assign s2_advance = s3_load | ~s3_spare_valid;
    assign s2_to_spare = s3_load == s3_spare_valid;
    assign s2_load = ~s2_valid | s2_advance;
    assign s1_load = ~s1_valid | s2_load;

    assign s0_valid_next = accept | (s0_valid & ~s1_load);
    assign s1_valid_next = s1_load ? s0_valid : s1_valid;
    assign s2_valid_next = s2_load ? s1_valid : s2_valid;
    assign s3_valid_next = s3_load ? (s3_spare_valid | s2_valid) : s3_valid;
    assign s3_spare_valid_next = s3_load ? (s3_spare_valid & s2_valid) : (s3_spare_valid | s2_valid);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            in_ready <= 1'b0;
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s3_spare_valid <= 1'b0;
        end else begin
            in_ready <= ~(s0_valid_next & s1_valid_next & s2_valid_next & s3_valid_next & s3_spare_valid_next);
            s0_valid <= s0_valid_next;
            s1_valid <= s1_valid_next;
            s2_valid <= s2_valid_next;
            s3_valid <= s3_valid_next;
            s3_spare_valid <= s3_spare_valid_next;
        end
    end

    // input stage
    always_ff @(posedge gated_clk) begin
        if (accept) begin
            s0_points <= in_points;
            s0_index <= in_tag[23:8];
            s0_slot <= in_tag[7:0];
            s0_mode <= in_tag[26];
        end
    end

    // stage 1
    always_ff @(posedge gated_clk) begin
        if (s1_load & s0_valid) begin
            s1_bend <= bend_next;
            s1_radius <= {value[3][3], value[0][3]};
            s1_ends <= ends_next;
            s1_index <= s0_index;
            s1_slot <= s0_slot;
            s1_mode <= s0_mode;
        end
    end

    // stage 2: chord bound
    logic [32:0] chord_next;

    assign chord_next = 33'(s1_bend[0]) + 33'(s1_bend[1]) + 33'(s1_bend[2]) + 33'(s1_bend[3]);

    always_ff @(posedge gated_clk) begin
        if (s2_load & s1_valid) begin
            s2_chord <= chord_next;
            s2_radius <= s1_radius;
            s2_ends <= s1_ends;
            s2_index <= s1_index;
            s2_slot <= s1_slot;
            s2_mode <= s1_mode;
        end
    end

    // stage 3: widened radii and the record
    // q(r + H) = (r + W - (W >> 2) + 2^18 - 1) >> 17 with the subtraction folded into an inverse
    logic [33:0] quarter_inverse;
    logic [1:0][33:0] widened;
    logic [1:0][15:0] grid_radius;

    assign quarter_inverse = ~{3'b000, s2_chord[32:2]};

    for (genvar side = 0; side < 2; side++) begin : g_radius
        assign widened[side] = 34'(signed'(s2_radius[side])) + 34'(s2_chord) + quarter_inverse + 34'h40000;
        assign grid_radius[side] = widened[side][32:17];
    end

    logic [127:0] record;
    logic [5:0][15:0] ends_wide;

    for (genvar field = 0; field < 6; field++) begin : g_ends
        assign ends_wide[field] = 16'(signed'(s2_ends[field]));
    end

    always_comb begin
        record[47:0] = ends_wide[2:0];
        if (s2_mode) begin
            record[95:48] = ends_wide[5:3];
            record[111:96] = s2_index;
            record[119:112] = s2_slot;
            record[127:120] = 8'd0;
        end else begin
            record[63:48] = grid_radius[0];
            record[111:64] = ends_wide[5:3];
            record[127:112] = grid_radius[1];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (s3_load & (s3_spare_valid | s2_valid)) begin
            if (s3_spare_valid) begin
                s3_data <= s3_spare_data;
                s3_slot <= s3_spare_slot;
            end else begin
                s3_data <= record;
                s3_slot <= s2_slot;
            end
        end
    end

    // stage 3 skid entry
    always_ff @(posedge gated_clk) begin
        if (s2_to_spare & s2_valid) begin
            s3_spare_data <= record;
            s3_spare_slot <= s2_slot;
        end
    end

    assign out_valid = s3_valid;
    assign out_data = s3_data;
    assign out_slot = s3_slot;

endmodule
