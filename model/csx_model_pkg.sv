package csx_model_pkg;

  typedef struct packed {
    logic        sign;
    logic [7:0]  exponent;
    logic [23:0] mantissa;
    logic        zero;
    logic        special;
  } fp_fields_t;

  // a value read as zero reports exponent 0 and mantissa 0
  function automatic fp_fields_t fp_read(input logic [31:0] value);
    fp_fields_t fields;
    fields.sign     = value[31];
    fields.special  = (value[30:23] == 8'd255);
    fields.zero     = (value[30:23] == 8'd0) || fields.special;
    fields.exponent = fields.zero ? 8'd0 : value[30:23];
    fields.mantissa = fields.zero ? 24'd0 : {1'b1, value[22:0]};
    return fields;
  endfunction

  function automatic logic [7:0] frame_exponent(input logic [511:0] points);
    logic [7:0] frame_exp = 8'd0;
    fp_fields_t fields;
    for (int k = 0; k < 16; k++) begin
      fields = fp_read(points[32*k +: 32]);
      if (fields.exponent > frame_exp)
        frame_exp = fields.exponent;
    end
    return frame_exp;
  endfunction

  function automatic logic [29:0] fp_to_fixed(input logic [31:0] value, input logic [7:0] frame_exp,
                                              input logic is_radius);
    fp_fields_t fields = fp_read(value);
    longint mantissa = longint'(fields.mantissa);
    longint magnitude;
    longint remainder;
    longint half;
    int shift;

    if (fields.zero)
      return 30'd0;

    shift = int'(fields.exponent) - int'(frame_exp) + 5;
    if (shift >= 0) begin
      magnitude = mantissa << shift;
    end else if (-shift > 40) begin
      magnitude = 0;
    end else begin
      magnitude = mantissa >> (-shift);
      remainder = mantissa & ((64'sd1 << (-shift)) - 1);
      half = 64'sd1 << (-shift - 1);
      if (remainder > half || (remainder == half && magnitude[0]))
        magnitude = magnitude + 1;
    end

    if (fields.sign && !is_radius)
      magnitude = -magnitude;
    return magnitude[29:0];
  endfunction

  // fixed point access
  function automatic longint component(input logic [479:0] segment, input int point, input int axis);
    logic signed [29:0] value = segment[30*(4*point+axis) +: 30];
    return longint'(value);
  endfunction

  function automatic void set_component(inout logic [479:0] segment, input int point, input int axis,
                                        input longint value);
    segment[30*(4*point+axis) +: 30] = value[29:0];
  endfunction

  function automatic logic [479:0] convert_curve(input logic [511:0] points, output logic [7:0] frame_exp,
                                                 output logic special);
    logic [479:0] fixed;
    fp_fields_t fields;
    frame_exp = frame_exponent(points);
    special = 1'b0;
    for (int k = 0; k < 16; k++) begin
      fields = fp_read(points[32*k +: 32]);
      special |= fields.special;
      fixed[30*k +: 30] = fp_to_fixed(points[32*k +: 32], frame_exp, (k % 4) == 3);
    end
    return fixed;
  endfunction

  function automatic logic [31:0] tol_to_frame(input logic [31:0] tol, input logic [7:0] frame_exp);
    logic [7:0] tol_exp = tol[30:23];
    logic [31:0] tol_mantissa = {8'd0, 1'b1, tol[22:0]};
    int shift;

    if (tol_exp == 8'd0)
      return 32'd0;
    if (tol_exp == 8'd255)
      return 32'hffff_ffff;

    shift = int'(tol_exp) - int'(frame_exp) + 5;
    if (shift >= 9)
      return 32'hffff_ffff;
    if (shift >= 0)
      return tol_mantissa << shift;
    if (-shift >= 24)
      return 32'd0;
    return tol_mantissa >> (-shift);
  endfunction

  function automatic longint absolute(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint bend(input logic [479:0] segment, input int first, input int axis);
    return absolute(component(segment, first, axis) - 2 * component(segment, first + 1, axis)
                    + component(segment, first + 2, axis));
  endfunction

  function automatic logic [31:0] second_difference(input logic [479:0] fixed);
    longint largest = 0;
    for (int axis = 0; axis < 4; axis++)
      for (int first = 0; first < 2; first++)
        if (bend(fixed, first, axis) > largest)
          largest = bend(fixed, first, axis);
    return largest[31:0];
  endfunction

  function automatic logic [1:0] choose_depth(input logic [31:0] largest_bend, input logic [31:0] tolerance,
                                              input logic [1:0] max_depth);
    longint bend_value = longint'(largest_bend);
    longint limit = longint'(tolerance);
    logic [1:0] depth;

    if (bend_value <= limit)
      depth = 2'd0;
    else if (bend_value <= 4 * limit)
      depth = 2'd1;
    else if (bend_value <= 16 * limit)
      depth = 2'd2;
    else
      depth = 2'd3;
    return (depth > max_depth) ? max_depth : depth;
  endfunction

  // de casteljau split
  function automatic longint round_shift(input longint sum, input int amount);
    return (sum + (64'sd1 << (amount - 1))) >>> amount;
  endfunction

  function automatic void split(input logic [479:0] segment, output logic [479:0] left,
                                output logic [479:0] right);
    longint q0, q1, q2, q3, middle;
    left = segment;
    right = segment;
    for (int axis = 0; axis < 4; axis++) begin
      q0 = component(segment, 0, axis);
      q1 = component(segment, 1, axis);
      q2 = component(segment, 2, axis);
      q3 = component(segment, 3, axis);
      middle = round_shift(q0 + 3 * q1 + 3 * q2 + q3, 3);
      set_component(left, 1, axis, round_shift(q0 + q1, 1));
      set_component(left, 2, axis, round_shift(q0 + 2 * q1 + q2, 2));
      set_component(left, 3, axis, middle);
      set_component(right, 0, axis, middle);
      set_component(right, 1, axis, round_shift(q1 + 2 * q2 + q3, 2));
      set_component(right, 2, axis, round_shift(q2 + q3, 1));
    end
  endfunction

  // leaf k takes the bits of k from the top, 0 left and 1 right
  function automatic logic [479:0] leaf_segment(input logic [479:0] fixed, input logic [1:0] depth, input int index);
    logic [479:0] segment = fixed;
    logic [479:0] left, right;
    for (int level = int'(depth) - 1; level >= 0; level--) begin
      split(segment, left, right);
      segment = index[level] ? right : left;
    end
    return segment;
  endfunction

  // primitives
  function automatic longint round_up_radius(input longint widened);
    return ((widened + (64'sd1 << 17) - 1) >>> 17) + 1;
  endfunction

  function automatic logic [127:0] sphere_record(input logic [479:0] leaf);
    longint chord_bound = 0;
    longint widening;
    logic [127:0] record;

    for (int axis = 0; axis < 4; axis++) begin
      if (bend(leaf, 0, axis) > bend(leaf, 1, axis))
        chord_bound += bend(leaf, 0, axis);
      else
        chord_bound += bend(leaf, 1, axis);
    end
    widening = chord_bound - (chord_bound >>> 2);

    for (int axis = 0; axis < 3; axis++) begin
      record[16*axis +: 16]      = 16'(round_shift(component(leaf, 0, axis), 17));
      record[64 + 16*axis +: 16] = 16'(round_shift(component(leaf, 3, axis), 17));
    end
    record[63:48]   = 16'(round_up_radius(component(leaf, 0, 3) + widening));
    record[127:112] = 16'(round_up_radius(component(leaf, 3, 3) + widening));
    return record;
  endfunction

  function automatic logic [127:0] box_record(input logic [479:0] leaf, input logic [7:0] slot,
                                              input logic [15:0] index);
    longint low = 0;
    longint high = 0;
    longint value, radius;
    logic [127:0] record = '0;

    for (int axis = 0; axis < 3; axis++) begin
      for (int point = 0; point < 4; point++) begin
        value = component(leaf, point, axis);
        radius = component(leaf, point, 3);
        if (point == 0 || value - radius < low)
          low = value - radius;
        if (point == 0 || value + radius > high)
          high = value + radius;
      end
      record[16*axis +: 16]      = 16'(low >>> 17);
      record[48 + 16*axis +: 16] = 16'((high + (64'sd1 << 17) - 1) >>> 17);
    end
    record[111:96]  = index;
    record[119:112] = slot;
    return record;
  endfunction

  function automatic logic [127:0] emit_record(input logic [479:0] leaf, input logic mode, input logic [7:0] slot,
                                               input logic [15:0] index);
    return mode ? box_record(leaf, slot, index) : sphere_record(leaf);
  endfunction

  function automatic logic [127:0] frame_word(input logic [31:0] id, input logic [31:0] largest_bend,
                                              input logic [7:0] frame_exp, input logic [7:0] first_slot,
                                              input logic [15:0] base, input logic [1:0] depth,
                                              input logic mode, input logic strand_start,
                                              input logic special);
    logic [127:0] word = '0;
    word[31:0]   = id;
    word[63:32]  = largest_bend;
    word[71:64]  = frame_exp;
    word[79:72]  = first_slot;
    word[95:80]  = base;
    word[97:96]  = depth;
    word[98]     = mode;
    word[99]     = strand_start;
    word[100]    = special;
    return word;
  endfunction

  class csx_model;
    logic [7:0]   slot;
    logic [15:0]  strand_index;
    logic [127:0] frame;
    logic [1:0]   depth;
    int           record_count;
    logic [127:0] records [8];
    logic [7:0]   record_slots [8];
    logic [479:0] leaves [8];

    function new();
      reset();
    endfunction

    function void reset();
      slot = 8'd0;
      strand_index = 16'd0;
      record_count = 0;
    endfunction

    // frame = model.process_curve(points, id, strand_start, mode, tol, max_depth, box_only) leaves the
    // curve's records in records[0 : record_count-1] in slot order, with record_slots, leaves and depth beside them
    function logic [127:0] process_curve(input logic [511:0] points, input logic [31:0] id,
                                         input logic strand_start, input logic mode,
                                         input logic [31:0] tol, input logic [1:0] max_depth,
                                         input logic box_only = 1'b0);
      logic [479:0] fixed;
      logic [7:0]   frame_exp;
      logic         special;
      logic [31:0]  largest_bend;
      logic [15:0]  base;
      logic         issued_mode;

      issued_mode = mode | box_only;
      fixed = convert_curve(points, frame_exp, special);
      largest_bend = second_difference(fixed);
      depth = choose_depth(largest_bend, tol_to_frame(tol, frame_exp), max_depth);
      base = strand_start ? 16'd0 : strand_index;
      frame = frame_word(id, largest_bend, frame_exp, slot, base, depth, issued_mode, strand_start, special);

      record_count = 1 << depth;
      for (int k = 0; k < record_count; k++) begin
        leaves[k] = leaf_segment(fixed, depth, k);
        record_slots[k] = slot + 8'(k);
        records[k] = emit_record(leaves[k], issued_mode, record_slots[k], base + 16'(k));
      end

      slot = slot + 8'(record_count);
      strand_index = base + 16'(record_count);
      return frame;
    endfunction
  endclass

endpackage
