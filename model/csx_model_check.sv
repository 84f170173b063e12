// check() zero-extends every value to the width of a segment
/* verilator lint_off WIDTHEXPAND */
module csx_model_check;
  import csx_model_pkg::*;

  int passed = 0;
  int failed = 0;

  csx_model     model;
  logic [511:0] points;
  logic [479:0] fixed;
  logic [479:0] expected_leaf;
  logic [127:0] frame;
  logic [7:0]   frame_exp;
  logic         special;
  fp_fields_t   fields;
  longint       value;

  longint leaf_x [8][4] = '{'{0, 1, 1, 1}, '{1, 1, 1, 1}, '{1, 1, 1, 1}, '{1, 0, 0, 0},
                            '{0, 0, 0, 0}, '{0, 0, 1, 1}, '{1, 2, 2, 3}, '{3, 4, 6, 7}};
  longint leaf_y [8][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0},
                            '{0, 0, 0, 0}, '{0, 0, 0, -1}, '{-1, -1, -2, -3}, '{-3, -4, -5, -7}};
  logic [127:0] split_boxes [8] = '{
    128'h0001_0001_0801_0001_0001_07ff_ffff_ffff, 128'h0002_0002_0801_0001_0001_07ff_ffff_ffff,
    128'h0003_0003_0801_0001_0001_07ff_ffff_ffff, 128'h0004_0004_0801_0001_0001_07ff_ffff_ffff,
    128'h0005_0005_0801_0001_0001_07ff_ffff_ffff, 128'h0006_0006_0801_0001_0001_07ff_ffff_ffff,
    128'h0007_0007_0801_0001_0001_07ff_ffff_ffff, 128'h0008_0008_0801_0000_0001_07ff_ffff_0000};

  function automatic void check(input string name, input logic [479:0] actual, input logic [479:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %h, expected %h", name, actual, expected);
    end
  endfunction

  function automatic logic [127:0] point(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z,
                                         input logic [31:0] radius);
    return {radius, z, y, x};
  endfunction

  function automatic logic [119:0] fixed_point(input longint x, input longint y, input longint z,
                                               input longint radius);
    return {radius[29:0], z[29:0], y[29:0], x[29:0]};
  endfunction

  // x and y from the tables, z at 2^28 and radius 2
  function automatic logic [479:0] split_leaf(input int k);
    logic [479:0] segment;
    for (int i = 0; i < 4; i++)
      segment[120*i +: 120] = fixed_point(leaf_x[k][i], leaf_y[k][i], 268435456, 2);
    return segment;
  endfunction

  function automatic logic [511:0] split_curve();
    return {point(32'h32e00000, 32'hb2e00000, 32'h3f800000, 32'h32000000),
            point(32'hb2a00000, 32'h32a00000, 32'h3f800000, 32'h32000000),
            point(32'h32400000, 32'hb2400000, 32'h3f800000, 32'h32000000),
            point(32'h00000000, 32'h00000000, 32'h3f800000, 32'h32000000)};
  endfunction

  function automatic logic [511:0] straight_curve();
    return {point(32'h40800000, 32'h00000000, 32'hc0000000, 32'h3f000000),
            point(32'h40400000, 32'h00000000, 32'hc0000000, 32'h3f000000),
            point(32'h40000000, 32'h00000000, 32'hc0000000, 32'h3f000000),
            point(32'h3f800000, 32'h00000000, 32'hc0000000, 32'h3f000000)};
  endfunction

  function automatic logic [511:0] extreme_curve(input logic [31:0] odd_radius);
    return {point(32'hff7fffff, 32'h7f7fffff, 32'hff7fffff, odd_radius),
            point(32'h7f7fffff, 32'hff7fffff, 32'h7f7fffff, 32'h7f7fffff),
            point(32'hff7fffff, 32'h7f7fffff, 32'hff7fffff, odd_radius),
            point(32'h7f7fffff, 32'hff7fffff, 32'h7f7fffff, 32'h7f7fffff)};
  endfunction

  function automatic logic [511:0] constant_curve(input logic [31:0] x, input logic [31:0] radius);
    return {4{point(x, 32'h00000000, 32'h00000000, radius)}};
  endfunction

  initial begin
    model = new();

    // fp reading
    fields = fp_read(32'h3f800000);
    check("read 1.0", {fields.sign, fields.exponent, fields.mantissa, fields.zero, fields.special},
          {1'b0, 8'd127, 24'h800000, 1'b0, 1'b0});
    fields = fp_read(32'hbfffef9e);
    check("read -1.9995", {fields.sign, fields.exponent, fields.mantissa, fields.zero, fields.special},
          {1'b1, 8'd127, 24'hffef9e, 1'b0, 1'b0});
    fields = fp_read(32'h00000001);
    check("read subnormal", {fields.exponent, fields.mantissa, fields.zero, fields.special},
          {8'd0, 24'd0, 1'b1, 1'b0});
    fields = fp_read(32'h7f800000);
    check("read infinity", {fields.exponent, fields.mantissa, fields.zero, fields.special},
          {8'd0, 24'd0, 1'b1, 1'b1});
    fields = fp_read(32'hffc00001);
    check("read nan", {fields.exponent, fields.mantissa, fields.zero, fields.special},
          {8'd0, 24'd0, 1'b1, 1'b1});

    // conversion and rne ties
    check("fixed 1.0", fp_to_fixed(32'h3f800000, 8'd127, 1'b0), 30'h10000000);
    check("fixed largest mantissa", fp_to_fixed(32'h3fffffff, 8'd127, 1'b0), 30'h1fffffe0);
    check("fixed -2.0", fp_to_fixed(32'hc0000000, 8'd128, 1'b0), 30'h30000000);
    check("tie to even down", fp_to_fixed(32'h3f800001, 8'd133, 1'b0), 30'h0400000);
    check("tie to even up", fp_to_fixed(32'h3f800003, 8'd133, 1'b0), 30'h0400002);
    check("tie negative", fp_to_fixed(32'hbf800003, 8'd133, 1'b0), 30'h3fbffffe);
    check("tie radius", fp_to_fixed(32'hbf800003, 8'd133, 1'b1), 30'h0400002);
    check("tie shift 2 down", fp_to_fixed(32'h3f800002, 8'd134, 1'b0), 30'h0200000);
    check("tie shift 2 up", fp_to_fixed(32'h3f800006, 8'd134, 1'b0), 30'h0200002);
    check("above half", fp_to_fixed(32'h3f800003, 8'd134, 1'b0), 30'h0200001);
    check("tie shift 24", fp_to_fixed(32'h3f800000, 8'd156, 1'b0), 30'h0);
    check("above half shift 24", fp_to_fixed(32'h3f800001, 8'd156, 1'b0), 30'h1);
    check("shift 25", fp_to_fixed(32'h3fffffff, 8'd157, 1'b0), 30'h0);
    check("fixed subnormal", fp_to_fixed(32'h00000001, 8'd127, 1'b0), 30'h0);
    check("fixed nan", fp_to_fixed(32'h7fc00000, 8'd127, 1'b0), 30'h0);
    check("fixed negative radius", fp_to_fixed(32'hbf000000, 8'd127, 1'b1), 30'h08000000);
    check("fixed negative coordinate", fp_to_fixed(32'hbf000000, 8'd127, 1'b0), 30'h38000000);

    points = {point(32'h0, 32'h0, 32'h0, 32'h0), point(32'hbf800003, 32'h0, 32'h0, 32'h0),
              point(32'h3f800001, 32'h0, 32'h0, 32'h0), point(32'h42800000, 32'h0, 32'h0, 32'h0)};
    fixed = convert_curve(points, frame_exp, special);
    check("tie curve frame", {frame_exp, special}, {8'd133, 1'b0});
    check("tie curve fixed", fixed, {120'd0, fixed_point(-4194306, 0, 0, 0), fixed_point(4194304, 0, 0, 0),
                                     fixed_point(268435456, 0, 0, 0)});

    // frame exponent
    check("frame all zero", frame_exponent('0), 8'd0);
    check("frame special only", frame_exponent({point(32'h7f800000, 32'h0, 32'h0, 32'h00000005), 384'd0}), 8'd0);
    check("frame largest", frame_exponent(extreme_curve(32'h0)), 8'd254);

    // tolerance
    check("tol zero", tol_to_frame(32'h00000000, 8'd127), 32'h0);
    check("tol subnormal", tol_to_frame(32'h00000001, 8'd127), 32'h0);
    check("tol infinity", tol_to_frame(32'h7f800000, 8'd127), 32'hffffffff);
    check("tol nan", tol_to_frame(32'h7fc00000, 8'd127), 32'hffffffff);
    check("tol shift 5", tol_to_frame(32'h3f800000, 8'd127), 32'h10000000);
    check("tol negative", tol_to_frame(32'hbf800000, 8'd127), 32'h10000000);
    check("tol shift 9", tol_to_frame(32'h3f800000, 8'd123), 32'hffffffff);
    check("tol shift 8", tol_to_frame(32'h3f800000, 8'd124), 32'h80000000);
    check("tol shift 0", tol_to_frame(32'h3f800000, 8'd132), 32'h00800000);
    check("tol shift -1", tol_to_frame(32'h3fc00000, 8'd133), 32'h00600000);
    check("tol truncate", tol_to_frame(32'h3fc00001, 8'd150), 32'h00000030);
    check("tol shift -23", tol_to_frame(32'h3f800000, 8'd155), 32'h00000001);
    check("tol shift -24", tol_to_frame(32'h3f800000, 8'd156), 32'h0);

    // depth
    check("depth 0", choose_depth(32'd20, 32'd20, 2'd3), 2'd0);
    check("depth 1", choose_depth(32'd20, 32'd5, 2'd3), 2'd1);
    check("depth 2", choose_depth(32'd20, 32'd4, 2'd3), 2'd2);
    check("depth 3", choose_depth(32'd20, 32'd1, 2'd3), 2'd3);
    check("depth limited", choose_depth(32'd20, 32'd1, 2'd2), 2'd2);
    check("depth flat", choose_depth(32'd0, 32'd0, 2'd3), 2'd0);
    check("depth wide tol", choose_depth(32'h7fffff80, 32'hffffffff, 2'd3), 2'd0);
    check("depth wide bend", choose_depth(32'h7fffff80, 32'h07fffff7, 2'd3), 2'd3);
    check("depth wide bend equal", choose_depth(32'h7fffff80, 32'h07fffff8, 2'd3), 2'd2);

    // straight line
    model.reset();
    frame = model.process_curve(straight_curve(), 32'h11111111, 1'b0, 1'b0, 32'h0, 2'd3);
    check("line frame", frame, 128'h00000000_00000081_00000000_11111111);
    check("line count", model.record_count, 1);
    check("line sphere", model.records[0], 128'h0101_fc00_0000_0800_0101_fc00_0000_0200);

    // box at the edge of the frame
    model.reset();
    frame = model.process_curve(constant_curve(32'h3fffef9e, 32'h3a83126f), 32'h0d0d0d01, 1'b0, 1'b1, 32'h0, 2'd3);
    check("edge frame", frame, 128'h00000004_0000007f_00000000_0d0d0d01);
    check("edge box", model.records[0], 128'h0000_0000_0003_0003_1002_fffd_fffd_0ffc);
    frame = model.process_curve(constant_curve(32'hbfffef9e, 32'h3a83126f), 32'h0d0d0d02, 1'b0, 1'b1, 32'h0, 2'd3);
    check("mirror frame", frame, 128'h00000004_0001017f_00000000_0d0d0d02);
    check("mirror box", model.records[0], 128'h0001_0001_0003_0003_f004_fffd_fffd_effe);

    // largest exponent
    model.reset();
    frame = model.process_curve(extreme_curve(32'h0), 32'h7f7f7f7f, 1'b0, 1'b0, 32'h0, 2'd0);
    check("extreme frame", frame, 128'h00000000_000000fe_7fffff80_7f7f7f7f);
    check("extreme sphere", model.records[0], 128'ha801_f000_1000_f000_b801_1000_f000_1000);
    model.reset();
    frame = model.process_curve(extreme_curve(32'h7f7fffff), 32'h7f7f7f7e, 1'b0, 1'b1, 32'h0, 2'd0);
    check("extreme box", model.records[0], 128'h0000_0000_2000_2000_2000_e000_e000_e000);

    // extremes split three times stay inside the frame
    for (int mode = 0; mode < 2; mode++) begin
      frame = model.process_curve(extreme_curve(mode != 0 ? 32'h7f7fffff : 32'h0), 32'h0, 1'b0, 1'(mode),
                                  32'h0, 2'd3);
      check("extreme split count", model.record_count, 8);
      for (int k = 0; k < model.record_count; k++) begin
        for (int i = 0; i < 16; i++) begin
          value = component(model.leaves[k], i / 4, i % 4);
          check("extreme split range", value >= -(64'sd1 << 29) && value < (64'sd1 << 29)
                                       && (i % 4 != 3 || value >= 0), 1'b1);
        end
        for (int axis = 0; axis < 3; axis++)
          if (mode == 1)
            check("extreme split box order",
                  $signed(model.records[k][16*axis +: 16]) <= $signed(model.records[k][48 + 16*axis +: 16]), 1'b1);
        if (mode == 0)
          check("extreme split radius", model.records[k][63:48] <= 16'd47107 && model.records[k][127:112] <= 16'd47107,
                1'b1);
      end
    end

    // special values
    model.reset();
    points = {point(32'h3f800000, 32'h0, 32'h0, 32'h0), point(32'h7fc00000, 32'h0, 32'h0, 32'h0),
              point(32'h7f800000, 32'h0, 32'h0, 32'h0), point(32'h00000001, 32'h0, 32'h0, 32'h0)};
    frame = model.process_curve(points, 32'h22222222, 1'b0, 1'b0, 32'h0, 2'd0);
    check("special frame", frame, 128'h00000010_0000007f_10000000_22222222);
    check("special sphere", model.records[0], 128'h0601_0000_0000_0800_0601_0000_0000_0000);

    // negative radius
    model.reset();
    frame = model.process_curve(constant_curve(32'h3f800000, 32'hbf000000), 32'h0, 1'b0, 1'b1, 32'h0, 2'd3);
    check("negative radius box", model.records[0], 128'h0000_0000_0400_0400_0c00_fc00_fc00_0400);
    model.reset();
    frame = model.process_curve(constant_curve(32'h3f800000, 32'hbf000000), 32'h0, 1'b0, 1'b0, 32'h0, 2'd3);
    check("negative radius sphere", model.records[0], 128'h0401_0000_0000_0800_0401_0000_0000_0800);

    // three splits, slots and strand-local indices
    model.reset();
    frame = model.process_curve(straight_curve(), 32'h11111111, 1'b1, 1'b0, 32'h0, 2'd3);
    check("first frame", frame, 128'h00000008_00000081_00000000_11111111);
    frame = model.process_curve(split_curve(), 32'h33333333, 1'b0, 1'b1, 32'h0, 2'd3);
    check("split frame", frame, 128'h00000007_0001017f_00000014_33333333);
    check("split count", model.record_count, 8);
    for (int k = 0; k < 8; k++) begin
      check($sformatf("split leaf %0d", k), model.leaves[k], split_leaf(k));
      check($sformatf("split slot %0d", k), model.record_slots[k], 8'(k + 1));
      check($sformatf("split box %0d", k), model.records[k], split_boxes[k]);
    end
    frame = model.process_curve(straight_curve(), 32'h44444444, 1'b1, 1'b0, 32'h0, 2'd3);
    check("strand start frame", frame, 128'h00000008_00000981_00000000_44444444);
    frame = model.process_curve(straight_curve(), 32'h55555555, 1'b0, 1'b0, 32'h0, 2'd3);
    check("strand next frame", frame, 128'h00000000_00010a81_00000000_55555555);

    // one split from the tolerance
    fixed = convert_curve(split_curve(), frame_exp, special);
    check("split bend", second_difference(fixed), 32'd20);
    check("split tol", tol_to_frame(32'h32a00000, frame_exp), 32'd5);
    frame = model.process_curve(split_curve(), 32'h66666666, 1'b0, 1'b1, 32'h32a00000, 2'd3);
    check("half frame", frame, 128'h00000005_00020b7f_00000014_66666666);
    expected_leaf = {fixed_point(0, 0, 268435456, 2), fixed_point(0, 0, 268435456, 2),
                     fixed_point(2, -1, 268435456, 2), fixed_point(0, 0, 268435456, 2)};
    check("half left", model.leaves[0], expected_leaf);
    expected_leaf = {fixed_point(7, -7, 268435456, 2), fixed_point(1, -1, 268435456, 2),
                     fixed_point(0, 0, 268435456, 2), fixed_point(0, 0, 268435456, 2)};
    check("half right", model.leaves[1], expected_leaf);

    // box only: the same curve with mode 0 gives the boxes and the frame word of mode 1
    model.reset();
    frame = model.process_curve(straight_curve(), 32'h11111111, 1'b1, 1'b0, 32'h0, 2'd3, 1'b1);
    check("box only first frame", frame, 128'h0000000c_00000081_00000000_11111111);
    frame = model.process_curve(split_curve(), 32'h33333333, 1'b0, 1'b0, 32'h0, 2'd3, 1'b1);
    check("box only frame", frame, 128'h00000007_0001017f_00000014_33333333);
    for (int k = 0; k < 8; k++)
      check($sformatf("box only box %0d", k), model.records[k], split_boxes[k]);
    frame = model.process_curve(straight_curve(), 32'h44444444, 1'b1, 1'b0, 32'h0, 2'd3, 1'b0);
    check("box only cleared frame", frame, 128'h00000008_00000981_00000000_44444444);
    check("box only cleared sphere", model.records[0], 128'h0101_fc00_0000_0800_0101_fc00_0000_0200);

    // slots wrap
    model.reset();
    frame = model.process_curve(straight_curve(), 32'h0, 1'b0, 1'b1, 32'h0, 2'd3);
    for (int n = 0; n < 31; n++)
      frame = model.process_curve(split_curve(), 32'h0, 1'b0, 1'b1, 32'h0, 2'd3);
    frame = model.process_curve(split_curve(), 32'h77777777, 1'b0, 1'b1, 32'h0, 2'd3);
    check("wrap frame", frame, 128'h00000007_00f9f97f_00000014_77777777);
    check("wrap slot 6", model.records[6][127:96], 32'h00ff_00ff);
    check("wrap slot 7", model.records[7][127:96], 32'h0000_0100);
    check("wrap counters", {model.slot, model.strand_index}, {8'd1, 16'd257});

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
