`ifndef CSX_LANES
`define CSX_LANES 1
`endif

package csx_tb_pkg;
  import csx_model_pkg::*;

  // register map
  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h01;
  localparam logic [7:0] ADDR_TOL     = 8'h02;
  localparam logic [7:0] ADDR_STATUS  = 8'h03;
  localparam logic [7:0] ADDR_CURVES  = 8'h04;
  localparam logic [7:0] ADDR_RECORDS = 8'h05;

  localparam logic [23:0] ID_NAME    = 24'h435358;
  localparam logic [31:0] ID_VALUE   = {ID_NAME, 8'(`CSX_LANES)};
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] TOL_RESET  = 32'h0000_0000;

  // fp32 patterns
  localparam logic [31:0] FP_ONE      = 32'h3f80_0000;
  localparam logic [31:0] FP_MAX      = 32'h7f7f_ffff;
  localparam logic [31:0] FP_MIN_NORM = 32'h0080_0000;
  localparam logic [31:0] FP_SUB_MAX  = 32'h007f_ffff;
  localparam logic [31:0] FP_SUB_MIN  = 32'h0000_0001;
  localparam logic [31:0] FP_INF      = 32'h7f80_0000;
  localparam logic [31:0] FP_QNAN     = 32'h7fc0_0000;
  localparam logic [31:0] FP_SNAN     = 32'h7f80_0001;

  typedef struct packed {
    logic [511:0] points;
    logic [31:0]  id;
    logic         strand_start;
    logic         mode;
  } curve_t;

  typedef struct packed {
    logic [31:0] tol;
    logic [1:0]  max_depth;
    logic        box_only;
  } control_t;

  function automatic control_t control_of(input logic [31:0] tol, input logic [31:0] ctrl);
    control_t value;
    value.tol = tol;
    value.max_depth = ctrl[1:0];
    value.box_only = ctrl[2];
    return value;
  endfunction

  // splitmix64, so every simulator draws the same sequence for a seed
  class random_source;
    longint unsigned state;

    function new(input longint unsigned seed);
      state = seed ^ 64'h5851_f42d_4c95_7f2d;
    endfunction

    function longint unsigned next64();
      longint unsigned z;
      state = state + 64'h9e37_79b9_7f4a_7c15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z ^ (z >> 31);
    endfunction

    function int unsigned below(input int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next64() % longint'(limit));
    endfunction

    function int range(input int low, input int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function real uniform();
      return real'(next64() >> 11) / 9007199254740992.0;
    endfunction

    function logic [31:0] bits32();
      return next64() >> 32;
    endfunction
  endclass

  // real to fp32, mantissa truncated; the generators stay in the normal range
  function automatic logic [31:0] fp32(input real value);
    logic [63:0] double_bits;
    int exponent;
    if (value == 0.0)
      return 32'd0;
    double_bits = $realtobits(value);
    exponent = int'(double_bits[62:52]) - 1023 + 127;
    if (exponent <= 0)
      return {double_bits[63], 31'd0};
    if (exponent >= 255)
      return {double_bits[63], 8'hfe, 23'h7f_ffff};
    return {double_bits[63], 8'(exponent), double_bits[51:29]};
  endfunction

  function automatic logic [31:0] fp32_bits(input bit sign, input int exponent, input logic [22:0] fraction);
    return {sign, 8'(exponent), fraction};
  endfunction

  function automatic logic [127:0] point_of(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z,
                                            input logic [31:0] radius);
    return {radius, z, y, x};
  endfunction

  function automatic logic [511:0] points_of(input logic [127:0] p0, input logic [127:0] p1,
                                             input logic [127:0] p2, input logic [127:0] p3);
    return {p3, p2, p1, p0};
  endfunction

  function automatic curve_t make_curve(input logic [511:0] points, input logic [31:0] id,
                                        input logic strand_start, input logic mode);
    curve_t curve;
    curve.points = points;
    curve.id = id;
    curve.strand_start = strand_start;
    curve.mode = mode;
    return curve;
  endfunction

  // depth a curve gets under a control value, from the model alone
  function automatic logic [1:0] depth_under(input logic [511:0] points, input control_t control);
    logic [479:0] fixed;
    logic [7:0] frame_exp;
    logic special;
    fixed = convert_curve(points, frame_exp, special);
    return choose_depth(second_difference(fixed), tol_to_frame(control.tol, frame_exp), control.max_depth);
  endfunction

  // box fields as signed values
  function automatic bit box_ordered(input logic [127:0] record);
    for (int axis = 0; axis < 3; axis++)
      if ($signed(record[16*axis +: 16]) > $signed(record[48 + 16*axis +: 16]))
        return 1'b0;
    return 1'b1;
  endfunction

  // hair curve in world units
  // the curve bows by bend along one axis, so its largest second difference is about bend
  function automatic logic [511:0] hair_points(input random_source rng, input real scale, input real bend,
                                               input real radius);
    real base [3];
    real step [3];
    real bow [3];
    real value;
    logic [511:0] points;
    int axis;

    axis = int'(rng.below(3));
    for (int c = 0; c < 3; c++) begin
      base[c] = (rng.uniform() * 1.2 - 0.6) * scale;
      step[c] = (rng.uniform() * 0.2 - 0.1) * scale;
      bow[c] = 0.0;
    end
    bow[axis] = rng.chance(50) ? bend : -bend;
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 3; c++) begin
        value = base[c] + step[c] * real'(i) + ((i == 1 || i == 2) ? bow[c] : 0.0);
        points[32*(4*i+c) +: 32] = fp32(value);
      end
      points[32*(4*i+3) +: 32] = fp32(radius * (1.0 + 0.05 * rng.uniform()));
    end
    return points;
  endfunction

  // a bow that lands in the wanted depth for a tolerance
  function automatic real bow_for_depth(input random_source rng, input real tolerance, input int depth);
    real quarter;
    if (depth == 0)
      return tolerance * 0.9 * rng.uniform();
    quarter = tolerance * real'(1 << (2 * (depth - 1)));
    if (depth == 3)
      return quarter * (1.2 + 6.0 * rng.uniform());
    return quarter * (1.2 + 2.6 * rng.uniform());
  endfunction

  function automatic logic [511:0] curve_for_depth(input random_source rng, input real scale, input real tolerance,
                                                   input control_t control, input int depth);
    logic [511:0] points;
    for (int attempt = 0; attempt < 8; attempt++) begin
      points = hair_points(rng, scale, bow_for_depth(rng, tolerance, depth), scale / 64.0);
      if (int'(depth_under(points, control)) == depth)
        break;
    end
    return points;
  endfunction

  // TOL from one control state with max_depth and box_only from another
  function automatic control_t mixed_control(input control_t tol_from, input control_t ctrl_from);
    control_t value;
    value = ctrl_from;
    value.tol = tol_from.tol;
    return value;
  endfunction

  // accepted curve waiting for its results, with the control states it may meet, oldest first
  class accepted_curve;
    curve_t   curve;
    int       serial;
    control_t states [$];
  endclass

  localparam int BY_NONE   = 0;
  localparam int BY_FRAME  = 1;
  localparam int BY_RECORD = 2;

  // The model turns accepted curves into expected frame words and records, in order. A curve is expanded
  // only when its first result appears, because until then the core may still take a control state of an
  // unsettled write.
  class scoreboard;
    csx_model      model;
    accepted_curve waiting [$];
    control_t      current [$];
    bit            same_set;

    logic [127:0]  frame_expected [$];
    int            frame_serial [$];
    logic [127:0]  record_expected [$];
    int            record_serial [$];
    logic          record_mode [$];
    int            expanded_depth [$];

    int            serial;
    int            frames_checked;
    int            records_checked;
    int            boxes_checked;
    int            errors;
    int            depth_count [4];
    int            want_depth;

    // per curve, by serial, for the tests that check when control values took effect
    realtime       edge_offset;
    realtime       accepted_at [int];
    realtime       frame_at [int];
    logic [127:0]  frame_seen [int];
    logic          mode_of [int];
    logic          issued_box_only [int];
    int            candidate_count [int];
    int            forced_boxes;
    int            plain_spheres;
    int            mixed_states;

    function new();
      model = new();
      serial = 0;
      same_set = 1'b0;
      settle(control_of(TOL_RESET, CTRL_RESET));
      frames_checked = 0;
      records_checked = 0;
      boxes_checked = 0;
      errors = 0;
      want_depth = -1;
      edge_offset = 0.0;
      forced_boxes = 0;
      plain_spheres = 0;
      mixed_states = 0;
      for (int d = 0; d < 4; d++)
        depth_count[d] = 0;
    endfunction

    function void settle(input control_t control);
      current.delete();
      current.push_back(control);
    endfunction

    // A control state that the core may take from now on, for curves not yet issued too. The states stay in
    // the order they were written, repeats included, because a curve may combine an older TOL with a newer CTRL.
    function void unsettle(input control_t control);
      if (current[$] != control)
        current.push_back(control);
      foreach (waiting[i])
        if (waiting[i].states[$] != control)
          waiting[i].states.push_back(control);
    endfunction

    // TOL from a state no newer than the one that gives max_depth and box_only; +same_set takes all three from one.
    // The single states come first, so a curve counts as mixed only when no single state explains it.
    function void allowed_controls(input accepted_curve entry, output control_t allowed [$]);
      control_t value;
      allowed.delete();
      foreach (entry.states[ctrl_from])
        if (!(entry.states[ctrl_from] inside {allowed}))
          allowed.push_back(entry.states[ctrl_from]);
      if (same_set)
        return;
      foreach (entry.states[ctrl_from])
        for (int tol_from = 0; tol_from < ctrl_from; tol_from++) begin
          value = mixed_control(entry.states[tol_from], entry.states[ctrl_from]);
          if (!(value inside {allowed}))
            allowed.push_back(value);
        end
    endfunction

    // a pairing of states that the rule refuses and that explains what was seen, for the error message
    function string refused_match(input accepted_curve entry, input int by, input logic [127:0] seen,
                                  input logic [7:0] start_slot, input logic [15:0] start_index);
      logic [127:0] frame;
      foreach (entry.states[ctrl_from])
        foreach (entry.states[tol_from]) begin
          if (tol_from == ctrl_from || (tol_from < ctrl_from && !same_set))
            continue;
          model.slot = start_slot;
          model.strand_index = start_index;
          frame = run_model(entry, mixed_control(entry.states[tol_from], entry.states[ctrl_from]));
          if ((by == BY_FRAME && frame === seen) || (by == BY_RECORD && model.records[0] === seen))
            return $sformatf(", but matches TOL %h of state %0d with CTRL max_depth %0d, box_only %b of state %0d",
                             entry.states[tol_from].tol, tol_from, entry.states[ctrl_from].max_depth,
                             entry.states[ctrl_from].box_only, ctrl_from);
        end
      return "";
    endfunction

    function void accept(input curve_t curve, input realtime now);
      accepted_curve entry = new();
      entry.curve = curve;
      entry.serial = serial;
      entry.states = current;
      waiting.push_back(entry);
      accepted_at[serial] = now - edge_offset;
      mode_of[serial] = curve.mode;
      serial++;
    endfunction

    function void flush();
      waiting.delete();
      frame_expected.delete();
      frame_serial.delete();
      record_expected.delete();
      record_serial.delete();
      record_mode.delete();
      model.reset();
    endfunction

    function bit idle();
      return waiting.size() == 0 && frame_expected.size() == 0 && record_expected.size() == 0;
    endfunction

    function int outstanding_records();
      return record_expected.size();
    endfunction

    function logic [127:0] run_model(input accepted_curve entry, input control_t control);
      return model.process_curve(entry.curve.points, entry.curve.id, entry.curve.strand_start, entry.curve.mode,
                                 control.tol, control.max_depth, control.box_only);
    endfunction

    // pick the allowed control value that explains what was seen, then commit it
    function void expand(input int by, input logic [127:0] seen);
      accepted_curve entry = waiting.pop_front();
      logic [7:0] start_slot = model.slot;
      logic [15:0] start_index = model.strand_index;
      logic [127:0] frame;
      control_t allowed [$];
      int chosen = 0;

      allowed_controls(entry, allowed);
      if (allowed.size() > 1 && by != BY_NONE) begin
        chosen = -1;
        foreach (allowed[i]) begin
          model.slot = start_slot;
          model.strand_index = start_index;
          frame = run_model(entry, allowed[i]);
          if ((by == BY_FRAME && frame === seen) || (by == BY_RECORD && model.records[0] === seen)) begin
            chosen = i;
            break;
          end
        end
        if (chosen < 0) begin
          $display("ERROR curve %0d: its first %s matches none of the %0d control values allowed for it from %0d states%s",
                   entry.serial, by == BY_FRAME ? "frame word" : "record", allowed.size(), entry.states.size(),
                   refused_match(entry, by, seen, start_slot, start_index));
          errors++;
          chosen = 0;
        end
      end

      model.slot = start_slot;
      model.strand_index = start_index;
      frame = run_model(entry, allowed[chosen]);
      frame_expected.push_back(frame);
      frame_serial.push_back(entry.serial);
      for (int k = 0; k < model.record_count; k++) begin
        record_expected.push_back(model.records[k]);
        record_serial.push_back(entry.serial);
        record_mode.push_back(entry.curve.mode | allowed[chosen].box_only);
      end
      issued_box_only[entry.serial] = allowed[chosen].box_only;
      candidate_count[entry.serial] = entry.states.size();
      if (!(allowed[chosen] inside {entry.states}))
        mixed_states++;
      if (!entry.curve.mode && allowed[chosen].box_only)
        forced_boxes++;
      else if (!entry.curve.mode)
        plain_spheres++;
      depth_count[model.depth]++;
      expanded_depth.push_back(int'(model.depth));
      if (want_depth >= 0 && int'(model.depth) != want_depth) begin
        $display("ERROR curve %0d has depth %0d in the model, the test wants %0d", entry.serial, model.depth, want_depth);
        errors++;
      end
    endfunction

    function void check_frame(input logic [127:0] seen, input realtime now);
      logic [127:0] expected;
      int number;
      if (frame_expected.size() == 0) begin
        if (waiting.size() == 0) begin
          $display("ERROR %0t frame_data %h with no curve outstanding", now, seen);
          errors++;
          return;
        end
        expand(BY_FRAME, seen);
      end
      expected = frame_expected.pop_front();
      number = frame_serial.pop_front();
      frames_checked++;
      frame_at[number] = now - edge_offset;
      frame_seen[number] = seen;
      if (seen !== expected) begin
        $display("ERROR %0t frame word of curve %0d: expected %h, seen %h", now, number, expected, seen);
        errors++;
      end
    endfunction

    function void check_record(input logic [127:0] seen, input int lane_half, input realtime now);
      logic [127:0] expected;
      logic mode;
      int number;
      if (record_expected.size() == 0) begin
        if (waiting.size() == 0) begin
          $display("ERROR %0t rec_data[%0d +: 128] %h with no record outstanding", now, 128 * lane_half, seen);
          errors++;
          return;
        end
        expand(BY_RECORD, seen);
      end
      expected = record_expected.pop_front();
      number = record_serial.pop_front();
      mode = record_mode.pop_front();
      records_checked++;
      if (seen !== expected) begin
        $display("ERROR %0t record of curve %0d in rec_data[%0d +: 128]: expected %h, seen %h", now, number,
                 128 * lane_half, expected, seen);
        errors++;
      end
      if (mode) begin
        boxes_checked++;
        if (!box_ordered(seen)) begin
          $display("ERROR %0t box of curve %0d has min above max: %h", now, number, seen);
          errors++;
        end
      end
    endfunction
  endclass

endpackage
