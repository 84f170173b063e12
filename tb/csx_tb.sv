`timescale 1ns/1ps

module csx_tb;
  import csx_model_pkg::*;
  import csx_tb_pkg::*;

  // ports
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         curve_valid = 1'b0;
  logic         curve_ready;
  logic [511:0] curve_points = '0;
  logic [31:0]  curve_id = '0;
  logic         curve_strand_start = 1'b0;
  logic         curve_mode = 1'b0;
  logic [1:0]   rec_valid;
  logic         rec_ready = 1'b0;
  logic [255:0] rec_data;
  logic         frame_valid;
  logic         frame_ready = 1'b0;
  logic [127:0] frame_data;
  logic         clk_cfg = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  csx dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .curve_valid        (curve_valid),
    .curve_ready        (curve_ready),
    .curve_points       (curve_points),
    .curve_id           (curve_id),
    .curve_strand_start (curve_strand_start),
    .curve_mode         (curve_mode),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .frame_valid        (frame_valid),
    .frame_ready        (frame_ready),
    .frame_data         (frame_data),
    .clk_cfg            (clk_cfg),
    .rst_cfg_n          (rst_cfg_n),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // run settings
  string        test_name = "workload";
  int           seed = 1;
  real          core_period = 0.909;
  real          cfg_period = 4.0;
  real          core_high = 0.454;
  real          core_low = 0.455;
  real          cfg_phase = 1.0;
  real          core_reset_min = 36.37;
  real          cfg_reset_min = 32.01;
  bit           core_clock_on = 1'b1;
  random_source rng = new(64'd1);
  random_source noise = new(64'd2);
  random_source traffic_rng = new(64'd3);
  random_source cfg_noise = new(64'd4);
  scoreboard    sb = new();

  int           error_count = 0;
  int           checks = 0;
  bit           finished = 1'b0;
  bit           verbose = 1'b0;

  // counts of the scoreboards that finished parts of a suite handed over
  int           retired_frames = 0;
  int           retired_records = 0;
  int           retired_boxes = 0;
  int           retired_forced = 0;
  int           retired_spheres = 0;
  int           retired_mixed = 0;

  function automatic void fail(input string message);
    $display("ERROR %t %s", $realtime, message);
    error_count++;
    if (error_count + sb.errors > 40 && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count + sb.errors);
      $error("bench failed");
      $finish;
    end
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  task automatic finish_run();
    int total;
    int frames;
    int records;
    total = error_count + sb.errors;
    frames = retired_frames + sb.frames_checked;
    records = retired_records + sb.records_checked;
    $display("NOTE box_only: %0d curves of mode 0 issued as boxes, %0d as spheres", retired_forced + sb.forced_boxes,
             retired_spheres + sb.plain_spheres);
    $display("NOTE %0d curves took TOL and CTRL from two control states", retired_mixed + sb.mixed_states);
    $display("SUMMARY %s: %0d frame words, %0d records (%0d boxes), %0d other checks, %0d errors", test_name,
             frames, records, retired_boxes + sb.boxes_checked, checks, total);
    finished = 1'b1;
    if (total == 0 && checks + frames + records > 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
      $error("bench failed");
    end
    $finish;
  endtask

  // settings and clocks
  bit settings_ready = 1'b0;

  // the first draw of rng sets the clk_cfg phase
  function automatic real seed_sources(input int value);
    rng = new(longint'(value) * 64'd1000003 + 64'd17);
    noise = new(longint'(value) * 64'd7919 + 64'd3);
    traffic_rng = new(longint'(value) * 64'd104729 + 64'd5);
    cfg_noise = new(longint'(value) * 64'd15485863 + 64'd11);
    return 0.1 + real'(rng.below(1800)) / 1000.0;
  endfunction

  initial begin
    int core_ps;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    // +same_set holds every curve to TOL, max_depth and box_only of one control state, stricter than the
    // specification, which lets a curve in flight over a copy take the old TOL with the new CTRL values
    sb.same_set = $test$plusargs("same_set");
    $timeformat(-9, 3, " ns", 0);
    core_ps = int'(core_period * 1000.0 + 0.5);
    core_high = real'(core_ps / 2) / 1000.0;
    core_low = real'(core_ps - core_ps / 2) / 1000.0;
    core_reset_min = ((40.0 * core_period > 8.0 * cfg_period) ? 40.0 * core_period : 8.0 * cfg_period) + 0.011;
    cfg_reset_min = 8.0 * cfg_period + 0.011;
    cfg_phase = seed_sources(seed);
    sb.edge_offset = core_high;
    settings_ready = 1'b1;
    forever begin
      #(core_low);
      if (core_clock_on)
        clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
    end
  end

  // a suite parks clk_cfg low between parts and starts it again with the next part's phase
  bit      cfg_clock_hold = 1'b0;
  bit      cfg_clock_parked = 1'b0;
  realtime part_origin = 0.0;

  initial begin
    wait (settings_ready);
    forever begin
      #(cfg_phase);
      while (!cfg_clock_hold) begin
        clk_cfg = 1'b1;
        #(cfg_period / 2.0);
        clk_cfg = 1'b0;
        #(cfg_period / 2.0);
      end
      cfg_clock_parked = 1'b1;
      wait (!cfg_clock_hold);
      cfg_clock_parked = 1'b0;
    end
  end

  // keep reset edges apart from both clocks, so that no synchronizer sees them in the same step as an edge
  function automatic bit near_edge();
    real now;
    real offset;
    now = $realtime - part_origin;
    offset = now - core_period * $floor(now / core_period);
    if (offset < 0.01 || core_period - offset < 0.01 || (offset - core_low < 0.01 && core_low - offset < 0.01))
      return 1'b1;
    offset = (now - cfg_phase) - (cfg_period / 2.0) * $floor((now - cfg_phase) / (cfg_period / 2.0));
    return offset < 0.01 || cfg_period / 2.0 - offset < 0.01;
  endfunction

  task automatic away_from_edges();
    #(0.013);
    while (near_edge())
      #(0.013);
  endtask

  // register mirror
  logic [31:0] mirror_ctrl = CTRL_RESET;
  logic [31:0] mirror_tol = TOL_RESET;
  bit          control_write_active = 1'b0;
  control_t    control_write_value;

  function automatic control_t mirror_control();
    return control_of(mirror_tol, mirror_ctrl);
  endfunction

  // counter history, for reads that must return a value the counter held
  realtime     curves_when [$];
  int unsigned curves_value [$];
  realtime     records_when [$];
  int unsigned records_value [$];
  int unsigned curves_count = 0;
  int unsigned records_count = 0;

  function automatic void note_count(input bit records, input int unsigned value);
    realtime horizon;
    horizon = $realtime - 130.0 * cfg_period;
    if (records) begin
      records_when.push_back($realtime);
      records_value.push_back(value);
      while (records_when.size() > 2 && records_when[1] < horizon) begin
        void'(records_when.pop_front());
        void'(records_value.pop_front());
      end
    end else begin
      curves_when.push_back($realtime);
      curves_value.push_back(value);
      while (curves_when.size() > 2 && curves_when[1] < horizon) begin
        void'(curves_when.pop_front());
        void'(curves_value.pop_front());
      end
    end
  endfunction

  realtime cfg_rise_time = 0.0;

  function automatic bit count_legal(input bit records, input int unsigned value, input realtime seen_at);
    realtime horizon;
    realtime held_until;
    horizon = seen_at - 64.0 * cfg_period - 2.0 * cfg_period;
    if (value == 0 && seen_at - cfg_rise_time < 70.0 * cfg_period)
      return 1'b1;
    if (records) begin
      foreach (records_when[i]) begin
        held_until = (i + 1 < records_when.size()) ? records_when[i + 1] : seen_at;
        if (records_value[i] == value && records_when[i] <= seen_at && held_until >= horizon)
          return 1'b1;
      end
    end else begin
      foreach (curves_when[i]) begin
        held_until = (i + 1 < curves_when.size()) ? curves_when[i + 1] : seen_at;
        if (curves_value[i] == value && curves_when[i] <= seen_at && held_until >= horizon)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // configuration side edges
  longint  cfg_cycle = 0;
  int      cfg_edges_since_fall = 0;
  int      cfg_edges_since_rise = 0;
  int      cfg_reset_count = 0;

  // core side state
  longint  core_cycle = 0;
  int      core_edges_since_fall = 0;
  int      core_low_cfg_edges = 0;
  bit      core_checks_on = 1'b0;
  bit      core_fresh = 1'b1;
  realtime core_rise_time = 0.0;
  int      lost_curves = 0;

  curve_t  curve_queue [$];
  curve_t  driven;
  bit      driving = 1'b0;
  bit      junk_inputs = 1'b1;
  bit      offer_on_ready = 1'b0;
  int      ready_rise_serial = -1;
  int      curve_gap_pct = 0;
  int      rec_ready_pct = 100;
  int      frame_ready_pct = 100;
  bit      rec_bursty = 1'b0;
  bit      frame_bursty = 1'b0;
  int      rec_run_left = 0;
  int      frame_run_left = 0;
  bit      rec_run_level = 1'b1;
  bit      frame_run_level = 1'b1;

  bit           rec_offer_held = 1'b0;
  logic [1:0]   rec_held_valid;
  logic [255:0] rec_held_data;
  bit           frame_offer_held = 1'b0;
  logic [127:0] frame_held_data;

  longint  last_progress_cycle = 0;
  bit      watch_armed = 1'b1;
  int      watch_limit = 6000;
  bit      latency_armed = 1'b0;
  longint  latency_accept_cycle = -1;
  longint  latency_record_cycle = -1;
  bit      log_accepts = 1'b0;
  longint  accept_cycles [$];
  int      stalled_cycles = 0;
  int      accepted_slots = 0;
  bit      count_slots = 1'b0;

  // Offers counted while the slots in use, by the bench's count, leave the allocator room for any curve. The
  // drain count reaches the allocator a cycle late, so 240 keeps eight slots free with margin.
  bit          lane_watch = 1'b0;
  int unsigned lane_watch_records = 0;
  int          lane_watch_offers = 0;
  int          lane_watch_refusals = 0;

  always @(negedge rst_core_n) begin
    core_edges_since_fall = 0;
    core_low_cfg_edges = 0;
  end

  always @(posedge rst_core_n) begin
    core_rise_time = $realtime;
    sb.settle(mirror_control());
    if (control_write_active)
      sb.unsettle(control_write_value);
  end

  function automatic void clear_core_state();
    sb.flush();
    curves_count = 0;
    records_count = 0;
    note_count(1'b0, 0);
    note_count(1'b1, 0);
    rec_offer_held = 1'b0;
    frame_offer_held = 1'b0;
    core_fresh = 1'b1;
  endfunction

  // the bench samples and drives at the falling edge, because Verilator may run a bench process at a rising
  // edge after the design's flops have updated
  bit           sampled = 1'b0;
  logic         seen_curve_ready;
  logic [1:0]   seen_rec_valid;
  logic [255:0] seen_rec_data;
  logic         seen_frame_valid;
  logic [127:0] seen_frame_data;
  bit           reset_at_edge = 1'b1;
  bit           accepted_last = 1'b0;
  bit           core_flushed = 1'b0;

  always @(posedge clk_core) begin
    reset_at_edge = !rst_core_n;
    if (!rst_core_n)
      core_edges_since_fall++;
  end

  // checks the rising edge just past, with the outputs sampled before it and the inputs driven before it
  function automatic void check_core_ports();
    bit quiet;
    int taken;

    quiet = reset_at_edge && core_edges_since_fall >= 6;
    if (quiet && (seen_curve_ready !== 1'b0 || seen_rec_valid !== 2'b00 || seen_frame_valid !== 1'b0))
      fail($sformatf("core port not quiet at the %0d. clk_core edge of the core reset: curve_ready %b rec_valid %b frame_valid %b",
                     core_edges_since_fall, seen_curve_ready, seen_rec_valid, seen_frame_valid));
    if ($isunknown({seen_curve_ready, seen_rec_valid, seen_frame_valid}))
      fail($sformatf("unknown core control output: curve_ready %b rec_valid %b frame_valid %b", seen_curve_ready,
                     seen_rec_valid, seen_frame_valid));
    if (seen_rec_valid === 2'b10)
      fail("rec_valid is 2'b10");

    // offers held from the edge before
    if (rec_offer_held && !reset_at_edge) begin
      if (seen_rec_valid[0] !== 1'b1 || seen_rec_data[127:0] !== rec_held_data[127:0])
        fail($sformatf("record offer changed before its transfer: rec_valid %b, rec_data[127:0] %h, was %h", seen_rec_valid,
                       seen_rec_data[127:0], rec_held_data[127:0]));
      else if (rec_held_valid[1] && (seen_rec_valid[1] !== 1'b1 || seen_rec_data[255:128] !== rec_held_data[255:128]))
        fail($sformatf("second record offer changed before its transfer: rec_valid %b, rec_data[255:128] %h, was %h",
                       seen_rec_valid, seen_rec_data[255:128], rec_held_data[255:128]));
    end
    if (frame_offer_held && !reset_at_edge && (seen_frame_valid !== 1'b1 || seen_frame_data !== frame_held_data))
      fail($sformatf("frame offer changed before its transfer: frame_valid %b, frame_data %h, was %h", seen_frame_valid,
                     seen_frame_data, frame_held_data));

    // curve_ready after a core reset
    if (core_fresh && !reset_at_edge && seen_curve_ready === 1'b1) begin
      if ($realtime - core_high - core_rise_time < cfg_period)
        fail($sformatf("curve_ready rose %0.3f ns after rst_core_n rose, before a control copy could have landed",
                       $realtime - core_high - core_rise_time));
      if (!rst_cfg_n && cfg_edges_since_fall >= 6)
        fail("curve_ready rose after a core reset while the configuration side is in reset");
      ready_rise_serial = curve_valid ? sb.serial : -1;
      core_fresh = 1'b0;
    end

    // transfers
    accepted_last = curve_valid && seen_curve_ready === 1'b1;
    if (curve_valid && seen_curve_ready === 1'b1) begin
      if (!reset_at_edge) begin
        if (verbose)
          $display("NOTE %t curve %h %h %b%b", $realtime, driven.id, driven.points, driven.strand_start, driven.mode);
        sb.accept(driven, $realtime);
        curves_count++;
        note_count(1'b0, curves_count);
        if (log_accepts)
          accept_cycles.push_back(core_cycle);
        if (latency_armed && latency_accept_cycle < 0)
          latency_accept_cycle = core_cycle;
        if (count_slots)
          accepted_slots += 1 << depth_under(driven.points, mirror_control());
      end else begin
        lost_curves++;
      end
      last_progress_cycle = core_cycle;
    end
    if (seen_frame_valid === 1'b1 && frame_ready) begin
      sb.check_frame(seen_frame_data, $realtime);
      last_progress_cycle = core_cycle;
    end
    if (seen_rec_valid[0] === 1'b1 && rec_ready) begin
      sb.check_record(seen_rec_data[127:0], 0, $realtime);
      taken = 1;
      if (seen_rec_valid[1] === 1'b1) begin
        sb.check_record(seen_rec_data[255:128], 1, $realtime);
        taken = 2;
      end
      records_count += taken;
      note_count(1'b1, records_count);
      if (latency_armed && latency_record_cycle < 0)
        latency_record_cycle = core_cycle;
      last_progress_cycle = core_cycle;
    end

    rec_offer_held = !reset_at_edge && seen_rec_valid[0] === 1'b1 && !rec_ready;
    rec_held_valid = seen_rec_valid;
    rec_held_data = seen_rec_data;
    frame_offer_held = !reset_at_edge && seen_frame_valid === 1'b1 && !frame_ready;
    frame_held_data = seen_frame_data;

    stalled_cycles = (curve_valid && seen_curve_ready !== 1'b1) ? stalled_cycles + 1 : 0;
    if (lane_watch && curve_valid && accepted_slots - int'(records_count - lane_watch_records) <= 240) begin
      lane_watch_offers++;
      if (seen_curve_ready !== 1'b1)
        lane_watch_refusals++;
    end

    if (watch_armed && rst_core_n && (!sb.idle() || curve_queue.size() > 0)
        && core_cycle - last_progress_cycle > longint'(watch_limit)) begin
      fail($sformatf("watchdog: no transfer for %0d clk_core cycles with %0d curves queued, %0d accepted curves and %0d records outstanding",
                     watch_limit, curve_queue.size(), sb.waiting.size(), sb.record_expected.size()));
      last_progress_cycle = core_cycle;
    end
  endfunction

  function automatic bit next_ready(input int percent, input bit bursty, inout int run_left, inout bit run_level);
    if (!bursty)
      return percent >= 100 || (percent > 0 && noise.below(100) < percent);
    if (run_left <= 0) begin
      run_level = noise.below(100) < percent;
      run_left = 1 + noise.below(40);
    end
    run_left--;
    return run_level;
  endfunction

  always @(negedge clk_core) begin
    core_cycle++;
    if (reset_at_edge && core_edges_since_fall >= 6)
      core_checks_on = 1'b1;
    if (core_checks_on && sampled)
      check_core_ports();
    if (reset_at_edge && core_edges_since_fall >= 6 && !core_flushed) begin
      clear_core_state();
      core_flushed = 1'b1;
    end
    if (!reset_at_edge)
      core_flushed = 1'b0;
    if (reset_at_edge || (sb.idle() && curve_queue.size() == 0))
      last_progress_cycle = core_cycle;

    seen_curve_ready = curve_ready;
    seen_rec_valid = rec_valid;
    seen_rec_data = rec_data;
    seen_frame_valid = frame_valid;
    seen_frame_data = frame_data;
    sampled = 1'b1;

    // curve driver
    if (driving && accepted_last)
      driving = 1'b0;
    accepted_last = 1'b0;
    if (!driving && curve_queue.size() > 0 && !(curve_gap_pct > 0 && noise.below(100) < curve_gap_pct)
        && !(offer_on_ready && curve_ready !== 1'b1)) begin
      driven = curve_queue.pop_front();
      driving = 1'b1;
    end
    curve_valid = driving;
    if (driving) begin
      curve_points = driven.points;
      curve_id = driven.id;
      curve_strand_start = driven.strand_start;
      curve_mode = driven.mode;
    end else if (junk_inputs) begin
      for (int k = 0; k < 8; k++)
        curve_points[64*k +: 64] = noise.next64();
      curve_id = noise.bits32();
      curve_strand_start = noise.chance(50);
      curve_mode = noise.chance(50);
    end

    rec_ready = next_ready(rec_ready_pct, rec_bursty, rec_run_left, rec_run_level);
    frame_ready = next_ready(frame_ready_pct, frame_bursty, frame_run_left, frame_run_level);
  end

  // configuration side state
  bit      cfg_checks_on = 1'b0;
  logic    cfg_ack_was = 1'b0;
  logic [31:0] cfg_rdata_was = '0;

  always @(negedge rst_cfg_n) begin
    cfg_edges_since_fall = 0;
    cfg_reset_count++;
    mirror_ctrl = CTRL_RESET;
    mirror_tol = TOL_RESET;
    sb.unsettle(mirror_control());
  end

  always @(posedge rst_cfg_n) begin
    cfg_edges_since_rise = 0;
    cfg_rise_time = $realtime;
  end

  always @(posedge clk_cfg) begin
    cfg_cycle++;
    if (!rst_core_n)
      core_low_cfg_edges++;
    if (!rst_cfg_n)
      cfg_edges_since_fall++;
    else
      cfg_edges_since_rise++;
  end

  // the value sampled here is the one the next rising edge sees
  always @(negedge clk_cfg) begin
    if (!rst_cfg_n && cfg_edges_since_fall >= 4)
      cfg_checks_on = 1'b1;
    if (cfg_checks_on) begin
      if (!rst_cfg_n && cfg_edges_since_fall >= 4 && cfg_ack !== 1'b0)
        fail($sformatf("cfg_ack is %b at the %0d. clk_cfg edge of the configuration reset", cfg_ack,
                       cfg_edges_since_fall + 1));
      if ($isunknown(cfg_ack))
        fail("cfg_ack is unknown");
      if (cfg_ack === 1'b0 && cfg_rdata !== 32'd0)
        fail($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
      if (cfg_ack === 1'b1 && cfg_ack_was === 1'b1 && !cfg_write && cfg_rdata !== cfg_rdata_was)
        fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", cfg_rdata_was, cfg_rdata));
    end
    cfg_ack_was = cfg_ack;
    cfg_rdata_was = cfg_rdata;
  end

  // idle register inputs
  // cfg_write, cfg_addr and cfg_wdata only count while cfg_req is high, so they carry noise otherwise,
  // mostly writes of CTRL and TOL
  always @(negedge clk_cfg) begin
    if (!cfg_req) begin
      cfg_write = cfg_noise.chance(70);
      if (cfg_noise.chance(35))
        cfg_addr = ADDR_CTRL;
      else if (cfg_noise.chance(40))
        cfg_addr = ADDR_TOL;
      else
        cfg_addr = 8'(cfg_noise.below(256));
      cfg_wdata = cfg_noise.bits32();
    end
  end

  // register port
  // requesters are served in the order they ask
  int cfg_next_ticket = 0;
  int cfg_serving = 0;
  bit cfg_immediate = 1'b0;
  realtime access_request_at = 0.0;
  realtime access_ack_at = 0.0;

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit clean);
    int edges;
    int epoch;
    bit strict;
    bit control;
    int ticket;

    ticket = cfg_next_ticket;
    cfg_next_ticket++;
    while (cfg_serving != ticket)
      @(negedge clk_cfg);
    // an immediate request goes up at once, so the first clk_cfg edge after a reset release sees it
    if (cfg_immediate)
      cfg_immediate = 1'b0;
    else
      @(negedge clk_cfg);
    epoch = cfg_reset_count;
    strict = rst_cfg_n && cfg_edges_since_rise >= 6;
    control = write && (addr == ADDR_CTRL || addr == ADDR_TOL);
    if (control) begin
      control_write_value = (addr == ADDR_CTRL) ? control_of(mirror_tol, wdata) : control_of(wdata, mirror_ctrl);
      control_write_active = 1'b1;
      sb.unsettle(control_write_value);
    end
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    access_request_at = $realtime;

    // one or two rising edges after the one that sees the request
    edges = 0;
    do begin
      @(negedge clk_cfg);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 400);
    clean = strict && epoch == cfg_reset_count && rst_cfg_n;
    rdata = cfg_rdata;
    access_ack_at = $realtime - cfg_period / 2.0;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for a %s of address %h after %0d clk_cfg cycles", write ? "write" : "read", addr, edges));
      clean = 1'b0;
    end else if (clean && (edges < 1 || edges > 2)) begin
      fail($sformatf("cfg_ack rose %0d clk_cfg cycles after the edge that took cfg_req, not one or two", edges));
    end else if (clean) begin
      pass_check();
    end
    if (cfg_ack === 1'b1 && write && rst_cfg_n) begin
      if (addr == ADDR_CTRL)
        mirror_ctrl = {29'd0, wdata[2:0]};
      else if (addr == ADDR_TOL)
        mirror_tol = wdata;
    end
    cfg_req = 1'b0;

    edges = 0;
    do begin
      @(negedge clk_cfg);
      edges++;
    end while (cfg_ack !== 1'b0 && edges < 400);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack still high %0d clk_cfg cycles after cfg_req fell", edges));
    else if (clean && epoch == cfg_reset_count && (edges < 1 || edges > 2))
      fail($sformatf("cfg_ack fell %0d clk_cfg cycles after the edge that saw cfg_req low", edges));
    clean = clean && epoch == cfg_reset_count;
    if (control)
      control_write_active = 1'b0;
    cfg_serving++;
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] value);
    bit clean;
    cfg_access(1'b0, addr, 32'd0, value, clean);
  endtask

  task automatic cfg_write_register(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    bit clean;
    cfg_access(1'b1, addr, value, unused, clean);
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit clean;
    cfg_access(1'b0, addr, 32'd0, value, clean);
    if (!clean)
      fail($sformatf("%s: read of %h was disturbed by a reset", what, addr));
    else if (value !== expected)
      fail($sformatf("%s: address %h read %h, expected %h", what, addr, value, expected));
    else
      pass_check();
  endtask

  // wait for STATUS = core_alive and not pending; curves accepted later must use the registers
  realtime settled_at = 0.0;

  task automatic wait_settled(input string what);
    logic [31:0] status;
    bit clean;
    for (int tries = 0; tries < 64; tries++) begin
      cfg_access(1'b0, ADDR_STATUS, 32'd0, status, clean);
      if (clean && status[31:2] != 30'd0)
        fail($sformatf("%s: STATUS reads %h, bits 31:2 must be zero", what, status));
      if (clean && status[1:0] == 2'b01) begin
        settled_at = access_ack_at;
        sb.settle(mirror_control());
        pass_check();
        return;
      end
    end
    fail($sformatf("%s: STATUS did not reach core_alive = 1, pending = 0 (last %h)", what, status));
  endtask

  task automatic program_control(input logic [31:0] tol, input logic [1:0] max_depth, input bit box_only = 1'b0);
    if (mirror_tol !== tol)
      cfg_write_register(ADDR_TOL, tol);
    if (mirror_ctrl[2:0] !== {box_only, max_depth})
      cfg_write_register(ADDR_CTRL, {29'd0, box_only, max_depth});
    wait_settled("control values");
  endtask

  // background reader
  bit reader_on = 1'b0;
  int reader_kind = 0;
  int reader_reads = 0;

  task automatic reader_loop();
    logic [31:0] value;
    bit clean;
    bit core_down;
    int which = 0;
    logic [7:0] addr;
    forever begin
      if (!reader_on) begin
        @(posedge clk_cfg);
        continue;
      end
      if (reader_kind == 1) begin
        addr = (which % 2 == 0) ? ADDR_CURVES : ADDR_RECORDS;
        cfg_access(1'b0, addr, 32'd0, value, clean);
        if (clean) begin
          if (!count_legal(addr == ADDR_RECORDS, value, $realtime))
            fail($sformatf("%s read %0d (%h), a value the core counter did not hold in the last 64 clk_cfg cycles",
                           addr == ADDR_RECORDS ? "RECORDS" : "CURVES", value, value));
          else
            pass_check();
        end
      end else begin
        case (which % 4)
          0: addr = ADDR_STATUS;
          1: addr = ADDR_TOL;
          2: addr = ADDR_ID;
          default: addr = ADDR_CTRL;
        endcase
        core_down = !rst_core_n && core_low_cfg_edges >= 5;
        cfg_access(1'b0, addr, 32'd0, value, clean);
        core_down = core_down && !rst_core_n;
        if (clean) begin
          case (addr)
            ADDR_STATUS: begin
              if (value[31:2] != 30'd0 || (core_down && value[1:0] != 2'b10))
                fail($sformatf("STATUS read %h%s", value, core_down ? " during a core reset, expected 00000002" : ""));
              else
                pass_check();
            end
            ADDR_TOL: if (value !== mirror_tol) fail($sformatf("TOL read %h, expected %h", value, mirror_tol)); else pass_check();
            ADDR_CTRL: if (value !== mirror_ctrl) fail($sformatf("CTRL read %h, expected %h", value, mirror_ctrl)); else pass_check();
            default: if (value[31:8] !== ID_NAME) fail($sformatf("ID read %h", value)); else pass_check();
          endcase
        end
      end
      which++;
      reader_reads++;
    end
  endtask

  initial begin
    wait (settings_ready);
    fork
      reader_loop();
    join_none
  end

  // resets
  task automatic pulse_core_reset(input real hold);
    away_from_edges();
    rst_core_n = 1'b0;
    #(hold);
    away_from_edges();
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input real hold);
    away_from_edges();
    rst_cfg_n = 1'b0;
    #(hold);
    away_from_edges();
    rst_cfg_n = 1'b1;
  endtask

  // both asserted together, released in the order given
  task automatic pulse_both_resets(input real hold, input int order, input real gap);
    away_from_edges();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(hold);
    away_from_edges();
    if (order == 0) begin
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
    end else if (order == 1) begin
      rst_cfg_n = 1'b1;
      #(gap);
      away_from_edges();
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      #(gap);
      away_from_edges();
      rst_cfg_n = 1'b1;
    end
  endtask

  task automatic wait_core_ready(input int limit, input string what);
    int waited;
    waited = 0;
    while (curve_ready !== 1'b1 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (curve_ready !== 1'b1)
      fail($sformatf("%s: curve_ready still low %0d clk_core cycles later", what, limit));
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_cfg_cycles(input int count);
    repeat (count) @(posedge clk_cfg);
  endtask

  task automatic start_up();
    #(core_reset_min + cfg_reset_min);
    away_from_edges();
    if (rng.chance(50)) begin
      rst_cfg_n = 1'b1;
      #(real'(rng.below(20)) + 0.3);
      away_from_edges();
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      #(real'(rng.below(20)) + 0.3);
      away_from_edges();
      rst_cfg_n = 1'b1;
    end
    wait_core_ready(400, "start");
    wait_settled("start");
  endtask

  // stimulus
  function automatic logic [31:0] new_id();
    return rng.bits32();
  endfunction

  function automatic void send(input logic [511:0] points, input bit strand_start, input bit mode);
    logic [31:0] id;
    id = new_id();
    curve_queue.push_back(make_curve(points, id, strand_start, mode));
  endfunction

  // the mode is drawn after the points, in its own statement, so every simulator draws in the same order
  function automatic void send_mixed(input logic [511:0] points, input bit strand_start);
    bit mode;
    mode = rng.chance(50);
    send(points, strand_start, mode);
  endfunction

  task automatic wait_sent(input int limit, input string what);
    int waited;
    waited = 0;
    while ((curve_queue.size() > 0 || driving) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (curve_queue.size() > 0 || driving)
      fail($sformatf("%s: %0d curves still unsent after %0d clk_core cycles", what, curve_queue.size(), limit));
  endtask

  task automatic drain(input int limit, input string what);
    int waited;
    rec_ready_pct = 100;
    frame_ready_pct = 100;
    rec_bursty = 1'b0;
    frame_bursty = 1'b0;
    waited = 0;
    while ((curve_queue.size() > 0 || driving || !sb.idle()) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (curve_queue.size() > 0 || driving || !sb.idle())
      fail($sformatf("%s: not drained after %0d clk_core cycles: %0d curves unsent, %0d accepted curves and %0d records outstanding",
                     what, limit, curve_queue.size(), sb.waiting.size(), sb.record_expected.size()));
    wait_core_cycles(12);
  endtask

  task automatic check_counters(input string what);
    wait_cfg_cycles(70);
    expect_read(ADDR_CURVES, curves_count, {what, ": CURVES after idle"});
    expect_read(ADDR_RECORDS, records_count, {what, ": RECORDS after idle"});
  endtask

  // curve makers
  function automatic int pick_depth();
    int roll;
    roll = int'(rng.below(100));
    if (roll < 25)
      return 0;
    if (roll < 55)
      return 1;
    if (roll < 85)
      return 2;
    return 3;
  endfunction

  function automatic logic [511:0] wild_points();
    logic [511:0] points;
    int anchor;
    int exponent;
    bit sign;
    anchor = rng.range(1, 254);
    for (int k = 0; k < 16; k++) begin
      exponent = anchor - int'(rng.below(rng.chance(50) ? 6 : 40));
      if (exponent < 0)
        exponent = 0;
      if (rng.chance(2))
        exponent = 255;
      sign = rng.chance(50);
      points[32*k +: 32] = fp32_bits(sign, exponent, rng.bits32());
    end
    return points;
  endfunction

  function automatic logic [511:0] straight_points(input real scale);
    logic [511:0] points;
    real base [3];
    real step [3];
    for (int c = 0; c < 3; c++) begin
      base[c] = (rng.uniform() - 0.5) * scale;
      step[c] = (rng.uniform() - 0.5) * scale / 8.0;
    end
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 3; c++)
        points[32*(4*i+c) +: 32] = fp32(base[c] + step[c] * real'(i));
      points[32*(4*i+3) +: 32] = fp32(scale / 64.0);
    end
    return points;
  endfunction

  int wild_sent = 0;

  function automatic void queue_traffic(input int count, input real scale, input real tolerance, input int mode_policy,
                                        input int strand_pct, input int wild_pct);
    control_t control;
    logic [511:0] points;
    bit mode;
    bit strand_start;
    int depth;
    control = mirror_control();
    for (int n = 0; n < count; n++) begin
      if (rng.chance(wild_pct)) begin
        points = wild_points();
        wild_sent++;
      end else begin
        depth = pick_depth();
        points = curve_for_depth(rng, scale, tolerance, control, depth);
      end
      if (mode_policy == 2)
        mode = rng.chance(50);
      else
        mode = mode_policy[0];
      strand_start = rng.chance(strand_pct);
      send(points, strand_start, mode);
    end
  endfunction

  // powers of two
  function automatic real power_of_two(input int exponent);
    real value;
    value = 1.0;
    if (exponent >= 0)
      repeat (exponent) value = value * 2.0;
    else
      repeat (-exponent) value = value / 2.0;
    return value;
  endfunction

  // workload
  task automatic test_workload();
    logic [31:0] id_value;
    control_t control;
    real tolerance;
    logic [511:0] points;
    int strand_length;
    int window_start;
    int window;
    real per_curve;
    longint latency;

    start_up();
    cfg_read(ADDR_ID, id_value);
    if (id_value !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", id_value, ID_VALUE));
    $display("FIGURE lanes %0d", id_value[7:0]);

    tolerance = power_of_two(-10);
    program_control(fp32(tolerance), 2'd3);
    control = mirror_control();

    // unsplit curve into an idle block
    do
      points = straight_points(1.0);
    while (depth_under(points, control) != 2'd0);
    latency_armed = 1'b1;
    send(points, 1'b1, 1'b0);
    wait_sent(100, "latency curve");
    drain(200, "latency curve");
    latency_armed = 1'b0;
    if (latency_accept_cycle < 0 || latency_record_cycle < 0) begin
      fail("the unsplit curve gave no record");
    end else begin
      latency = latency_record_cycle - latency_accept_cycle;
      $display("FIGURE unsplit_latency_cycles %0d", latency);
      if (latency > 20)
        fail($sformatf("unsplit curve took %0d cycles from acceptance to its record transfer, over 20", latency));
      else
        pass_check();
    end

    // sustained hair traffic, every curve of depth 2
    sb.want_depth = 2;
    strand_length = 0;
    for (int n = 0; n < 2600; n++) begin
      do
        points = hair_points(rng, 1.0, bow_for_depth(rng, tolerance, 2), 1.0 / 256.0);
      while (depth_under(points, control) != 2'd2);
      send(points, strand_length == 0, n % 16 == 15);
      strand_length = (strand_length + 1) % 8;
    end
    accept_cycles.delete();
    log_accepts = 1'b1;
    wait_sent(40000, "workload");
    drain(2000, "workload");
    log_accepts = 1'b0;
    sb.want_depth = -1;

    // the window starts well after the lane queues and the reorder buffer have filled
    window_start = 1400;
    window = 1024;
    if (accept_cycles.size() < window_start + window + 1) begin
      fail($sformatf("workload accepted only %0d curves", accept_cycles.size()));
    end else begin
      per_curve = real'(accept_cycles[window_start + window] - accept_cycles[window_start]) / real'(window);
      $display("FIGURE hair_cycles_per_curve %0.4f", per_curve);
      if (per_curve * real'(id_value[7:0]) > 8.0)
        fail($sformatf("depth-2 hair curves took %0.4f cycles each over %0d curves with %0d lanes, over 8 for each lane",
                       per_curve, window, id_value[7:0]));
      else
        pass_check();
    end
    check_counters("workload");
  endtask

  // random traffic
  task automatic test_random();
    real scale;
    real tolerance;
    int batches;
    int count;
    logic [1:0] max_depth;
    logic [31:0] ctrl_word;
    int mode_policy;
    int strand_pct;
    int special_frames;

    start_up();
    batches = 24;
    reader_kind = 0;
    for (int batch = 0; batch < batches; batch++) begin
      scale = power_of_two(rng.range(-12, 12));
      scale = scale * (1.0 + rng.uniform());
      tolerance = scale * power_of_two(-rng.range(6, 13));
      if (rng.chance(60))
        max_depth = 2'd3;
      else
        max_depth = 2'(rng.below(3));
      if (rng.chance(50))
        drain(20000, "random batch");
      reader_on = 1'b0;
      if (mirror_tol !== fp32(tolerance))
        cfg_write_register(ADDR_TOL, fp32(tolerance));
      ctrl_word = {rng.bits32() & 32'hffff_fffc} | {30'd0, max_depth};
      if (mirror_ctrl[1:0] !== max_depth || rng.chance(30))
        cfg_write_register(ADDR_CTRL, ctrl_word);
      wait_settled("random batch");
      reader_on = rng.chance(70);

      if (rng.chance(25))
        rec_ready_pct = 100;
      else
        rec_ready_pct = rng.range(10, 90);
      if (rng.chance(25))
        frame_ready_pct = 100;
      else
        frame_ready_pct = rng.range(10, 90);
      rec_bursty = rng.chance(40);
      frame_bursty = rng.chance(40);
      if (rng.chance(50))
        curve_gap_pct = 0;
      else
        curve_gap_pct = rng.range(5, 60);
      count = rng.range(40, 110);
      mode_policy = int'(rng.below(3));
      strand_pct = rng.chance(50) ? 12 : 60;
      queue_traffic(count, scale, tolerance, mode_policy, strand_pct, 8);
      wait_sent(60000, "random batch");
    end
    reader_on = 1'b0;
    curve_gap_pct = 0;
    drain(40000, "random");
    special_frames = 0;
    foreach (sb.frame_seen[n])
      special_frames += sb.frame_seen[n][100];
    $display("NOTE random: %0d of %0d curves with wild values, %0d frame words flagged special", wild_sent, sb.serial,
             special_frames);
    if (wild_sent == 0 || special_frames == 0)
      fail("random: no curve with wild values or no special frame word");
    check_counters("random");
  endtask

  // special and boundary values
  function automatic logic [511:0] filled(input logic [31:0] value);
    logic [511:0] points;
    for (int k = 0; k < 16; k++)
      points[32*k +: 32] = value;
    return points;
  endfunction

  function automatic logic [511:0] along_x(input logic [31:0] x [4], input logic [31:0] radius [4]);
    logic [511:0] points;
    for (int i = 0; i < 4; i++)
      points[128*i +: 128] = point_of(x[i], 32'd0, 32'd0, radius[i]);
    return points;
  endfunction

  // alternating coordinates at one magnitude give the widest chord bound of that frame
  function automatic logic [511:0] zigzag(input logic [31:0] magnitude, input bit first_negative, input bit radius_odd);
    logic [511:0] points;
    logic [31:0] plus;
    logic [31:0] minus;
    bit negative;
    plus = {1'b0, magnitude[30:0]};
    minus = {1'b1, magnitude[30:0]};
    for (int i = 0; i < 4; i++) begin
      negative = first_negative ^ i[0];
      points[128*i +: 128] = point_of(negative ? minus : plus, negative ? plus : minus, negative ? minus : plus,
                                      (i[0] == radius_odd) ? plus : 32'd0);
    end
    return points;
  endfunction

  // one anchor sets the frame, the rest sit 1 to 30 binades below it with a tie in their dropped bits
  function automatic logic [511:0] ties(input int anchor, input bit round_up);
    logic [511:0] points;
    int shifts [15];
    int shift;
    logic [22:0] fraction;
    shifts = '{1, 2, 3, 5, 8, 11, 13, 16, 19, 21, 22, 23, 24, 25, 29};
    points[31:0] = fp32_bits(1'b0, anchor, rng.bits32());
    for (int k = 1; k < 16; k++) begin
      shift = shifts[k - 1];
      fraction = rng.bits32();
      if (shift <= 23) begin
        fraction = fraction & ~((23'd1 << shift) - 23'd1);
        fraction = fraction | (23'd1 << (shift - 1));
        if (shift < 23)
          fraction[shift] = round_up;
      end else if (shift == 24) begin
        fraction = round_up ? 23'd1 : 23'd0;
      end
      points[32*k +: 32] = fp32_bits((k % 4 != 3) && rng.chance(50), anchor - 5 - shift, fraction);
    end
    return points;
  endfunction

  function automatic void special_curves(ref logic [511:0] list [$]);
    logic [511:0] points;
    logic [31:0] x [4];
    logic [31:0] radius [4];
    real edge_values [4];

    list.push_back('0);
    list.push_back(filled(32'h8000_0000));
    list.push_back(filled(FP_SUB_MAX));
    for (int k = 0; k < 16; k++)
      points[32*k +: 32] = fp32_bits(k % 3 == 0, 0, rng.bits32());
    list.push_back(points);
    list.push_back(filled(FP_INF));
    list.push_back(filled(FP_QNAN));
    list.push_back(filled(FP_MIN_NORM));
    for (int k = 0; k < 16; k++)
      points[32*k +: 32] = (k % 2 == 0) ? FP_MIN_NORM : FP_SUB_MAX;
    list.push_back(points);

    // infinities and NaNs inside ordinary curves
    points = hair_points(rng, 1.0, 0.01, 0.01);
    points[31:0] = FP_INF;
    list.push_back(points);
    points = hair_points(rng, 1.0, 0.01, 0.01);
    points[32*11 +: 32] = 32'hff80_0000;
    list.push_back(points);
    points = hair_points(rng, 1.0, 0.01, 0.01);
    points[32*5 +: 32] = FP_QNAN;
    points[32*14 +: 32] = FP_SNAN;
    points[32*3 +: 32] = 32'hffc0_0000;
    list.push_back(points);
    points = hair_points(rng, 1.0e-20, 1.0e-22, 1.0e-21);
    points[32*15 +: 32] = FP_SNAN;
    list.push_back(points);

    // negative radius
    points = hair_points(rng, 4.0, 0.05, 0.2);
    for (int i = 0; i < 4; i++)
      points[32*(4*i+3) + 31] = 1'b1;
    list.push_back(points);
    points = hair_points(rng, 1.0, 0.2, 0.5);
    points[32*3 + 31] = 1'b1;
    points[32*11 + 31] = 1'b1;
    list.push_back(points);

    // near the edge of the frame, +-(2 - r)
    edge_values[0] = 1.9995;
    edge_values[1] = 2.0 - power_of_two(-10);
    edge_values[2] = 2.0 - power_of_two(-23);
    edge_values[3] = 1.5;
    for (int v = 0; v < 4; v++) begin
      for (int sign = 0; sign < 2; sign++) begin
        for (int i = 0; i < 4; i++) begin
          x[i] = fp32(sign ? -edge_values[v] : edge_values[v]);
          radius[i] = (v == 0) ? fp32(0.001) : (v == 3) ? fp32(1.99) : fp32(2.0 - edge_values[v]);
        end
        list.push_back(along_x(x, radius));
      end
    end
    for (int i = 0; i < 4; i++) begin
      x[i] = fp32(i[0] ? -1.9995 : 1.9995);
      radius[i] = fp32(0.001);
    end
    list.push_back(along_x(x, radius));

    // widest chord bound, at the largest exponent and at the unit binade
    list.push_back(zigzag(FP_MAX, 1'b0, 1'b1));
    list.push_back(zigzag(FP_MAX, 1'b1, 1'b0));
    list.push_back(zigzag(32'h3fff_ffff, 1'b0, 1'b1));
    list.push_back(zigzag(32'h0080_0000, 1'b1, 1'b1));
    list.push_back(filled(FP_MAX));
    points = filled(FP_MAX);
    for (int i = 0; i < 4; i++)
      points[128*i +: 96] = {32'hff7f_ffff, 32'hff7f_ffff, 32'hff7f_ffff};
    list.push_back(points);

    // largest exponent with values far below it
    points = hair_points(rng, 1.0, 0.1, 0.01);
    points[32*6 +: 32] = FP_MAX;
    list.push_back(points);

    // rounding ties, both ways, in three frames
    list.push_back(ties(140, 1'b0));
    list.push_back(ties(140, 1'b1));
    list.push_back(ties(254, 1'b1));
    list.push_back(ties(40, 1'b0));

    // degenerate and radius-only bends
    points = hair_points(rng, 1.0, 0.0, 0.01);
    for (int i = 1; i < 4; i++)
      points[128*i +: 128] = points[127:0];
    list.push_back(points);
    points = straight_points(1.0);
    points[32*7 +: 32] = fp32(0.4);
    points[32*11 +: 32] = fp32(0.4);
    list.push_back(points);
  endfunction

  // One value drops k mantissa bits with a chosen pattern below its new LSB: 0 an exact tie on an even LSB,
  // 1 a tie with only the next bit below the half set, 2 a tie with only mantissa bit 0 set, 3 just under
  // the half, 4 an exact tie on an odd LSB. The frame anchor repeats at all four points of another
  // component and every other value is zero, so D in the frame word is this value alone, once or twice.
  function automatic logic [511:0] rounding_probe(input int position, input int dropped, input int pattern);
    logic [511:0] points;
    logic [23:0] mantissa;
    logic [31:0] anchor;
    int frame;
    int anchor_axis;

    frame = rng.range(dropped + 6, 254);
    anchor_axis = (position % 4 == 3) ? 0 : 3;
    anchor = fp32_bits(rng.chance(50), frame, rng.bits32());
    points = '0;
    for (int i = 0; i < 4; i++)
      points[32*(4*i + anchor_axis) +: 32] = anchor;

    mantissa = {1'b1, 23'(rng.bits32())};
    for (int b = 0; b < dropped; b++)
      mantissa[b] = 1'b0;
    if (dropped < 24)
      mantissa[dropped] = (pattern == 4);
    mantissa[dropped - 1] = (pattern != 3);
    case (pattern)
      1: if (dropped >= 2) mantissa[dropped - 2] = 1'b1;
      2: if (dropped >= 2) mantissa[0] = 1'b1;
      3: for (int b = 0; b < dropped - 1; b++) mantissa[b] = 1'b1;
      default: ;
    endcase
    points[32*position +: 32] = fp32_bits(rng.chance(50), frame - 5 - dropped, mantissa[22:0]);
    return points;
  endfunction

  // Radii just above a grid step at the midpoint of a depth-1 split. The coordinates are constant, and
  // one end radius rises far above the other three, so the leaf beside that end has the larger radius
  // bend and its midpoint radius plus widening lands 1 to 3 units above a multiple of 2^17. Radii sit at
  // F - 5, where X is the mantissa itself, so a common offset moves every leaf radius by exactly that much.
  function automatic logic [511:0] radius_edge_curve();
    logic [511:0] points;
    logic [479:0] fixed;
    logic [479:0] leaf;
    logic [7:0] frame_exp;
    logic special;
    longint radius [4];
    longint base;
    longint widening;
    longint edge_radius;
    longint offset;
    int frame;
    int rising;
    int target;
    logic [31:0] x;
    logic [31:0] y;

    frame = rng.range(8, 254);
    rising = rng.chance(50) ? 3 : 0;
    target = rng.range(1, 3);
    x = fp32_bits(rng.chance(50), frame, rng.bits32());
    y = rng.chance(50) ? 32'd0 : fp32_bits(rng.chance(50), frame - rng.range(0, 7), rng.bits32());
    base = (64'sd1 << 23) + longint'(rng.below(1 << 21));
    for (int i = 0; i < 4; i++)
      radius[i] = base + longint'(rng.below(1 << 12));
    radius[rising] += (64'sd1 << 19) + longint'(rng.below(1 << 19));

    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 4; i++)
        points[128*i +: 128] = point_of(x, y, 32'd0, fp32_bits(rng.chance(50), frame - 5, radius[i][22:0]));
      fixed = convert_curve(points, frame_exp, special);
      leaf = leaf_segment(fixed, 2'd1, rising == 3 ? 0 : 1);
      widening = 0;
      for (int axis = 0; axis < 4; axis++)
        widening += (bend(leaf, 0, axis) > bend(leaf, 1, axis)) ? bend(leaf, 0, axis) : bend(leaf, 1, axis);
      widening = widening - (widening >>> 2);
      edge_radius = component(leaf, rising == 3 ? 3 : 0, 3) + widening;
      offset = (longint'(target) - edge_radius) & ((64'sd1 << 17) - 1);
      if (pass == 1 && offset != 0)
        fail($sformatf("radius edge curve missed its grid step by %0d", offset));
      for (int i = 0; i < 4; i++)
        radius[i] += offset;
    end
    return points;
  endfunction

  task automatic test_special();
    logic [511:0] list [$];
    logic [31:0] tolerances [10];
    logic [1:0] depths [10];

    start_up();
    special_curves(list);
    tolerances[0] = fp32(power_of_two(-10));
    tolerances[1] = 32'd0;
    tolerances[2] = FP_INF;
    tolerances[3] = FP_QNAN;
    tolerances[4] = fp32(-power_of_two(-6));
    tolerances[5] = FP_SUB_MAX;
    tolerances[6] = FP_MAX;
    tolerances[7] = FP_ONE;
    tolerances[8] = 32'd0;
    tolerances[9] = 32'd0;
    depths = '{2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd3, 2'd2, 2'd0, 2'd1};
    for (int setting = 0; setting < 10; setting++) begin
      program_control(tolerances[setting], depths[setting]);
      rec_ready_pct = (setting % 3 == 0) ? 100 : 60;
      frame_ready_pct = (setting % 3 == 1) ? 100 : 70;
      foreach (list[i]) begin
        send(list[i], i % 5 == 0, 1'b0);
        send(list[i], i % 7 == 0, 1'b1);
      end
      if (setting < 4)
        for (int n = 0; n < 250; n++)
          begin
            logic [511:0] points;
            bit strand_start;
            points = wild_points();
            strand_start = rng.chance(20);
            send_mixed(points, strand_start);
          end
      wait_sent(40000, "special values");
      drain(20000, "special values");
    end

    // rounding of every value position over every shift that keeps bits
    program_control(32'd0, 2'd0);
    for (int dropped = 1; dropped <= 24; dropped++)
      for (int pattern = 0; pattern < 5; pattern++)
        for (int position = 0; position < 16; position++)
          send_mixed(rounding_probe(position, dropped, pattern), position == 0);
    wait_sent(40000, "rounding probes");
    drain(20000, "rounding probes");

    program_control(32'd0, 2'd1);
    for (int n = 0; n < 240; n++)
      send(radius_edge_curve(), n % 8 == 0, 1'b0);
    wait_sent(40000, "radius edge curves");
    drain(20000, "radius edge curves");
    check_counters("special values");
  endtask

  // full lane queue and reorder buffer, then depth-3 curves
  task automatic hold_until_blocked(input int quiet, input int limit, input string what);
    int waited;
    waited = 0;
    while (stalled_cycles < quiet && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (stalled_cycles < quiet)
      fail($sformatf("%s: curve acceptance never stopped", what));
  endtask

  // one lane's queue at its room limit, two lanes only
  function automatic logic [511:0] curve_of_depth(input real tolerance, input control_t control, input int depth);
    logic [511:0] points;
    do
      points = curve_for_depth(rng, 1.0, tolerance, control, depth);
    while (int'(depth_under(points, control)) != depth);
    return points;
  endfunction

  // From a core reset both lanes have room, so dispatch alternates and lane 0 takes the even curves. Depth-1
  // curves with a depth-2 curve in ten there outrun lane 0 until its queue reaches the room limit, while lane 1
  // takes depth-0 curves. The depth-0 curves behind them must go to lane 1 whenever lane 0 has no room, so an
  // offer refused while the allocator has slots to spare fails the part: the frame port is held ready and lane 1
  // stays below its limit. Depth-3 curves follow behind the full queue.
  task automatic test_lane_fill(input real tolerance, input control_t control);
    int first;
    int first_deep;
    longint start;

    pulse_core_reset(core_reset_min);
    wait_core_ready(600, "lanes: core reset");
    wait_settled("lanes: core reset");
    watch_limit = 2000;
    accepted_slots = 0;
    count_slots = 1'b1;
    lane_watch_records = records_count;
    lane_watch_offers = 0;
    lane_watch_refusals = 0;
    first = sb.serial;

    for (int n = 0; n < 300; n++) begin
      send_mixed(curve_of_depth(tolerance, control, n % 10 == 9 ? 2 : 1), n == 0);
      send_mixed(curve_of_depth(tolerance, control, 0), 1'b0);
    end
    for (int n = 0; n < 200; n++)
      send_mixed(curve_of_depth(tolerance, control, 0), 1'b0);
    first_deep = sb.serial + curve_queue.size();
    for (int n = 0; n < 200; n++)
      send_mixed(curve_of_depth(tolerance, control, n % 8 == 0 ? 3 : 0), 1'b0);

    start = core_cycle;
    lane_watch = 1'b1;
    while (sb.serial < first_deep && core_cycle - start < 4000)
      @(posedge clk_core);
    lane_watch = 1'b0;
    count_slots = 1'b0;
    $display("NOTE lanes: %0d curves taken in %0d cycles, %0d of %0d offers refused with slots to spare",
             sb.serial - first, core_cycle - start, lane_watch_refusals, lane_watch_offers);
    if (sb.serial < first_deep)
      fail($sformatf("lanes: only %0d of %0d curves taken after %0d cycles", sb.serial - first, first_deep - first,
                     core_cycle - start));
    else if (lane_watch_offers < 400)
      fail($sformatf("lanes: only %0d offers with slots to spare, the part did not keep the reorder buffer open",
                     lane_watch_offers));
    else if (lane_watch_refusals > 0)
      fail($sformatf("lanes: %0d offers refused with slots to spare, dispatch did not pass curves to the lane with room",
                     lane_watch_refusals));
    else
      pass_check();

    wait_sent(8000, "lanes: depth-3 curves behind the full queue");
    drain(8000, "lanes: depth-3 curves behind the full queue");
    watch_limit = 20000;
  endtask

  logic [31:0] fill_id = '0;
  bit          fill_id_read = 1'b0;

  task automatic test_fill();
    real tolerance;
    control_t control;

    start_up();
    tolerance = power_of_two(-10);
    program_control(fp32(tolerance), 2'd3);
    control = mirror_control();
    watch_limit = 20000;

    // read while the first round runs, so that the core sees the same cycles as before
    fork
      begin
        cfg_read(ADDR_ID, fill_id);
        fill_id_read = 1'b1;
      end
    join_none

    for (int round = 0; round < 3; round++) begin
      watch_armed = 1'b0;
      rec_ready_pct = 0;
      frame_ready_pct = (round == 1) ? 0 : 100;
      accepted_slots = 0;
      count_slots = 1'b1;
      for (int n = 0; n < 320; n++) begin
        if (round == 0)
          send_mixed(curve_for_depth(rng, 1.0, tolerance, control, n % 2 == 0 ? 1 : 0), n % 9 == 0);
        else if (round == 1)
          send_mixed(curve_for_depth(rng, 1.0, tolerance, control, 3), n % 9 == 0);
        else
          send_mixed(curve_for_depth(rng, 1.0, tolerance, control, n % 2 == 0 ? 2 : 0), n % 9 == 0);
      end
      for (int n = 0; n < 48; n++)
        send_mixed(curve_for_depth(rng, 1.0, tolerance, control, 3), 1'b0);

      if (round == 1) begin
        hold_until_blocked(200, 4000, "frame buffer full");
        $display("NOTE fill round 1: %0d slots accepted with both output ports held", accepted_slots);
        frame_ready_pct = 100;
      end
      hold_until_blocked(300, 8000, "reorder buffer full");
      $display("NOTE fill round %0d: %0d slots accepted with rec_ready held low", round, accepted_slots);
      if (accepted_slots < 249)
        fail($sformatf("fill round %0d: acceptance stopped at %0d reorder-buffer slots, before the buffer was full",
                       round, accepted_slots));
      else
        pass_check();
      count_slots = 1'b0;

      watch_armed = 1'b1;
      last_progress_cycle = core_cycle;
      rec_ready_pct = (round == 2) ? 10 : 100;
      wait_sent(40000, "after the fill");
      drain(20000, "after the fill");
    end

    // records flowing: depth-1 curves fill the lane queue faster than it empties, then every fifth curve has
    // depth 3, so the lane splits them with its queue at the limit and both stack words in use
    for (int n = 0; n < 150; n++)
      send_mixed(curve_for_depth(rng, 1.0, tolerance, control, 1), n == 0);
    for (int n = 0; n < 400; n++)
      send_mixed(curve_for_depth(rng, 1.0, tolerance, control, n % 5 == 0 ? 3 : 0), n % 11 == 0);
    wait_sent(40000, "depth-3 curves behind a full queue");
    drain(20000, "depth-3 curves behind a full queue");

    wait (fill_id_read);
    if (fill_id !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", fill_id, ID_VALUE));
    if (fill_id[7:0] == 8'd2)
      test_lane_fill(tolerance, control);
    else
      $display("NOTE lanes: skipped, the queue fill needs two lanes and ID reports %0d", fill_id[7:0]);
    watch_limit = 6000;
    check_counters("fill");
  endtask

  // the copy may still hold its reset value, or any value the core counter held
  task automatic count_read_after_reset(input bit records);
    logic [31:0] value;
    bit clean;
    cfg_access(1'b0, records ? ADDR_RECORDS : ADDR_CURVES, 32'd0, value, clean);
    if (!count_legal(records, value, $realtime))
      fail($sformatf("%s read %0d right after a configuration reset, neither 0 nor a value the core counter held",
                     records ? "RECORDS" : "CURVES", value));
    else
      pass_check();
  endtask

  // registers
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] tol_a;
    logic [31:0] tol_b;
    control_t control_a;
    control_t control_b;
    logic [511:0] points;
    real tolerance;
    int made;
    int depth;

    start_up();
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after reset");
    expect_read(ADDR_TOL, TOL_RESET, "TOL after reset");
    expect_read(ADDR_STATUS, 32'd1, "STATUS after reset");
    expect_read(ADDR_CURVES, 32'd0, "CURVES after reset");
    expect_read(ADDR_RECORDS, 32'd0, "RECORDS after reset");

    // unmapped addresses
    for (int addr = 6; addr < 256; addr++)
      expect_read(8'(addr), 32'd0, "unmapped read");
    for (int addr = 6; addr < 256; addr++)
      cfg_write_register(8'(addr), rng.bits32() | 32'h1);
    expect_read(ADDR_STATUS, 32'd1, "STATUS after unmapped writes");
    for (int addr = 6; addr < 256; addr += 7)
      expect_read(8'(addr), 32'd0, "unmapped read after writes");

    // read-only registers ignore writes and leave pending alone
    cfg_write_register(ADDR_ID, 32'hffff_ffff);
    cfg_write_register(ADDR_STATUS, 32'hffff_ffff);
    cfg_write_register(ADDR_CURVES, 32'h1234_5678);
    cfg_write_register(ADDR_RECORDS, 32'h8765_4321);
    expect_read(ADDR_STATUS, 32'd1, "STATUS after writes to read-only registers");
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_CURVES, 32'd0, "CURVES after a write");
    expect_read(ADDR_RECORDS, 32'd0, "RECORDS after a write");
    expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after writes elsewhere");
    expect_read(ADDR_TOL, TOL_RESET, "TOL after writes elsewhere");

    // read-write registers
    for (int v = 0; v < 4; v++) begin
      value = rng.bits32() & 32'hffff_fffc | v;
      cfg_write_register(ADDR_CTRL, value);
      expect_read(ADDR_CTRL, value & 32'h7, "CTRL");
    end
    for (int n = 0; n < 6; n++) begin
      value = rng.bits32();
      cfg_write_register(ADDR_TOL, value);
      expect_read(ADDR_TOL, value, "TOL");
    end
    wait_settled("after register writes");

    // with clk_core stopped, a control write still acknowledges and stays pending
    wait_core_cycles(2);
    core_clock_on = 1'b0;
    cfg_write_register(ADDR_TOL, FP_ONE);
    expect_read(ADDR_STATUS, 32'd3, "STATUS after a write with clk_core stopped");
    expect_read(ADDR_TOL, FP_ONE, "TOL with clk_core stopped");
    wait_cfg_cycles(10);
    expect_read(ADDR_STATUS, 32'd3, "STATUS later with clk_core stopped");
    pulse_cfg_reset(cfg_reset_min);
    cfg_read(ADDR_STATUS, value);
    wait_cfg_cycles(6);
    cfg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("STATUS reads %h after a configuration reset with clk_core stopped, pending must be 1", value));
    else
      pass_check();
    expect_read(ADDR_TOL, TOL_RESET, "TOL after a configuration reset");
    core_clock_on = 1'b1;
    wait_settled("after clk_core restarted");

    // new control values apply to the batch after pending clears
    tolerance = power_of_two(-10);
    tol_a = fp32(tolerance);
    tol_b = fp32(tolerance * 16.0);
    program_control(tol_a, 2'd3);
    control_a = control_of(tol_a, 32'd3);
    control_b = control_of(tol_b, 32'd3);
    for (int batch = 0; batch < 4; batch++) begin
      rec_ready_pct = (batch % 2 == 0) ? 100 : 50;
      made = 0;
      while (made < 30) begin
        depth = 1 + int'(rng.below(3));
        points = curve_for_depth(rng, 1.0, tolerance, control_a, depth);
        if (depth_under(points, control_a) != depth_under(points, control_b)) begin
          send_mixed(points, made == 0);
          made++;
        end
      end
      wait_sent(4000, "batch before a TOL change");
      if (batch == 2) begin
        cfg_write_register(ADDR_TOL, fp32(tolerance * 4.0));
        cfg_write_register(ADDR_TOL, (batch % 2 == 0) ? tol_b : tol_a);
      end else begin
        cfg_write_register(ADDR_TOL, (batch % 2 == 0) ? tol_b : tol_a);
      end
      wait_settled("TOL change");
      begin
        control_t swap;
        swap = control_a;
        control_a = control_b;
        control_b = swap;
      end
    end
    made = 0;
    while (made < 30) begin
      points = curve_for_depth(rng, 1.0, tolerance, control_a, 3);
      if (depth_under(points, control_a) == 2'd3) begin
        send_mixed(points, made == 0);
        made++;
      end
    end
    wait_sent(4000, "batch before a CTRL change");
    cfg_write_register(ADDR_CTRL, 32'd1);
    wait_settled("CTRL change");
    sb.want_depth = -1;
    for (int n = 0; n < 30; n++)
      send_mixed(curve_for_depth(rng, 1.0, tolerance, control_a, 3), n == 0);
    drain(20000, "CTRL change");
    for (int d = 0; d < 4; d++)
      $display("NOTE depth %0d: %0d curves", d, sb.depth_count[d]);
    check_counters("registers");

    // counter copies straight after a configuration reset, before the core's next sample lands
    for (int pass = 0; pass < 2; pass++) begin
      pulse_cfg_reset(cfg_reset_min + real'(pass) * 9.0);
      count_read_after_reset(pass == 0);
      count_read_after_reset(pass != 0);
      wait_settled("after a configuration reset");
      expect_read(ADDR_RECORDS, records_count, "RECORDS once the copy has landed");
      expect_read(ADDR_CURVES, curves_count, "CURVES once the copy has landed");
    end

    // during a core reset the port still answers, and STATUS shows the core down
    fork
      pulse_core_reset(core_reset_min + 60.0);
    join_none
    wait_cfg_cycles(6);
    expect_read(ADDR_STATUS, 32'd2, "STATUS during a core reset");
    cfg_write_register(ADDR_TOL, tol_b);
    expect_read(ADDR_TOL, tol_b, "TOL written during a core reset");
    expect_read(ADDR_STATUS, 32'd2, "STATUS after a write during a core reset");
    wait (rst_core_n === 1'b1);
    wait_core_ready(400, "after the core reset");
    wait_settled("after the core reset");
    program_control(tol_a, 2'd3);
    queue_traffic(40, 1.0, tolerance, 2, 20, 0);
    drain(20000, "after the core reset");
    check_counters("after the core reset");
  endtask

  // resets in traffic
  bit traffic_on = 1'b0;
  real traffic_scale = 1.0;
  real traffic_tolerance = 0.001;
  int traffic_mode = 2;
  int traffic_depth = -1;

  task automatic traffic_loop();
    control_t control;
    logic [511:0] points;
    logic [31:0] id;
    int depth;
    bit strand_start;
    bit mode;
    forever begin
      @(posedge clk_core);
      if (traffic_on && curve_queue.size() < 3) begin
        control = mirror_control();
        if (traffic_depth >= 0)
          depth = traffic_depth;
        else
          depth = int'(traffic_rng.below(4));
        points = curve_for_depth(traffic_rng, traffic_scale, traffic_tolerance, control, depth);
        id = traffic_rng.bits32();
        strand_start = traffic_rng.chance(15);
        if (traffic_mode == 2)
          mode = traffic_rng.chance(50);
        else
          mode = traffic_mode[0];
        curve_queue.push_back(make_curve(points, id, strand_start, mode));
      end
    end
  endtask

  initial begin
    wait (settings_ready);
    fork
      traffic_loop();
    join_none
  end

  task automatic first_cfg_access_after(input string what);
    logic [31:0] value;
    bit clean;
    cfg_access(1'b0, ADDR_ID, 32'd0, value, clean);
    if (value[31:8] !== ID_NAME)
      fail($sformatf("%s: first read after the reset returned %h for ID", what, value));
    else
      pass_check();
  endtask

  task automatic settle_traffic(input string what);
    wait_core_ready(600, what);
    wait_core_cycles(rng.range(50, 250));
  endtask

  task automatic test_resets();
    real tolerance;
    int kind;
    int order;
    real gap;

    start_up();
    tolerance = power_of_two(-9);
    traffic_tolerance = tolerance;
    program_control(fp32(tolerance), 2'd3);
    traffic_on = 1'b1;
    reader_kind = 0;

    for (int round = 0; round < 28; round++) begin
      kind = round % 7;
      if (rng.chance(50))
        rec_ready_pct = 100;
      else
        rec_ready_pct = rng.range(20, 90);
      if (rng.chance(50))
        frame_ready_pct = 100;
      else
        frame_ready_pct = rng.range(20, 90);
      rec_bursty = rng.chance(30);
      traffic_depth = -1;
      reader_on = rng.chance(60);
      wait_core_cycles(rng.range(20, 200));
      if (verbose)
        $display("NOTE %t reset round %0d, kind %0d", $realtime, round, kind);
      case (kind)
        0: begin
          // core reset alone at its minimum, a register access straight after
          reader_on = 1'b0;
          pulse_core_reset(core_reset_min);
          reader_on = 1'b0;
          first_cfg_access_after("core reset");
          settle_traffic("core reset");
        end
        1: begin
          // configuration reset alone; the core keeps running on its own copy
          reader_on = rng.chance(50);
          pulse_cfg_reset(cfg_reset_min);
          reader_on = 1'b0;
          first_cfg_access_after("configuration reset");
          wait_settled("configuration reset");
          program_control(fp32(tolerance), 2'd3);
        end
        2: begin
          order = int'(rng.below(3));
          gap = real'(rng.below(40)) + 0.5;
          pulse_both_resets(core_reset_min, order, gap);
          reader_on = 1'b0;
          first_cfg_access_after("both resets");
          settle_traffic("both resets");
          wait_settled("both resets");
          program_control(fp32(tolerance), 2'd3);
        end
        3: begin
          // emitter stalled behind held records
          traffic_depth = 1;
          rec_ready_pct = 0;
          wait_core_cycles(rng.range(10, 120));
          pulse_core_reset(core_reset_min);
          rec_ready_pct = 100;
          settle_traffic("core reset with records held");
        end
        4: begin
          traffic_depth = 1;
          rec_ready_pct = 100;
          wait_core_cycles(rng.range(30, 90));
          pulse_core_reset(core_reset_min + real'(rng.below(50)));
          settle_traffic("core reset during bank conflicts");
        end
        5: begin
          pulse_core_reset(core_reset_min + real'(rng.below(200)));
          settle_traffic("long core reset");
        end
        default: begin
          pulse_cfg_reset(cfg_reset_min + real'(rng.below(100)));
          wait_settled("long configuration reset");
          program_control(fp32(tolerance), 2'd3);
        end
      endcase
    end
    traffic_on = 1'b0;
    reader_on = 1'b0;
    drain(40000, "resets");
    check_counters("resets");
  endtask

  // reset swept over a control-value transfer
  task automatic test_control_sweep();
    logic [31:0] tol_a;
    logic [31:0] tol_b;
    real tolerance;
    logic [511:0] probe [$];
    control_t control_a;
    control_t control_b;
    control_t control_reset;
    logic [511:0] points;
    logic [31:0] written;
    int kind;

    start_up();
    tolerance = power_of_two(-10);
    tol_a = fp32(tolerance);
    tol_b = fp32(tolerance * 64.0);
    control_a = control_of(tol_a, 32'd3);
    control_b = control_of(tol_b, 32'd3);
    control_reset = control_of(TOL_RESET, CTRL_RESET);
    while (probe.size() < 24) begin
      points = curve_for_depth(rng, 1.0, tolerance, control_a, 2);
      if (depth_under(points, control_a) == 2'd2 && depth_under(points, control_b) == 2'd0
          && depth_under(points, control_reset) == 2'd3)
        probe.push_back(points);
    end
    program_control(tol_a, 2'd3);

    // offsets in clk_core cycles from the write request, past the acknowledge of the transfer that follows
    for (int step = 0; step < 108; step++) begin
      kind = step / 36;
      written = (step % 2 == 0) ? tol_b : tol_a;
      if (kind != 0 && mirror_tol === TOL_RESET)
        program_control(tol_a, 2'd3);
      send(probe[step % 24], 1'b1, step[0]);
      send(probe[(step + 5) % 24], 1'b0, step[1]);
      fork
        cfg_write_register(ADDR_TOL, written);
      join_none
      @(posedge cfg_req);
      wait_core_cycles(step % 36);
      case (kind)
        0: pulse_core_reset(core_reset_min);
        1: pulse_cfg_reset(cfg_reset_min);
        default: pulse_both_resets(core_reset_min, step % 3, 3.0 + real'(step % 5));
      endcase
      send(probe[(step + 11) % 24], 1'b1, 1'b0);
      wait_core_ready(600, "control sweep");
      wait_settled("control sweep");
      send(probe[(step + 17) % 24], 1'b0, 1'b1);
      drain(2000, "control sweep");
    end

    if (mirror_tol === TOL_RESET)
      program_control(tol_a, 2'd3);

    // Core reset over a TOL transfer, with TOL written back before the reset ends. A transfer that the
    // reset caught in flight must be dropped, so the curves waiting at the release see the old TOL only.
    for (int step = 0; step < 30; step++) begin
      logic [31:0] previous;
      previous = mirror_tol;
      written = (previous === tol_a) ? tol_b : tol_a;
      send(probe[step % 24], 1'b1, step[0]);
      fork
        cfg_write_register(ADDR_TOL, written);
      join_none
      @(posedge cfg_req);
      wait_core_cycles(step);
      fork
        pulse_core_reset(core_reset_min + 80.0);
      join_none
      wait (rst_core_n === 1'b0);
      cfg_write_register(ADDR_TOL, previous);
      if (rst_core_n !== 1'b0)
        fail("control sweep: the write back finished after the core reset");
      send(probe[(step + 7) % 24], 1'b0, step[1]);
      wait (rst_core_n === 1'b1);
      send(probe[(step + 11) % 24], 1'b1, 1'b0);
      wait_core_ready(600, "write back over a core reset");
      wait_settled("write back over a core reset");
      send(probe[(step + 17) % 24], 1'b0, 1'b1);
      drain(2000, "write back over a core reset");
    end
    for (int d = 0; d < 4; d++)
      $display("NOTE depth %0d: %0d curves", d, sb.depth_count[d]);
    check_counters("control sweep");
  endtask

  // core reset swept over the counter transfer that follows the last record
  task automatic test_counter_sweep();
    real tolerance;
    int count;
    int waited;

    start_up();
    tolerance = power_of_two(-9);
    program_control(fp32(tolerance), 2'd3);
    for (int step = 0; step < 40; step++) begin
      count = 40 + int'(rng.below(90));
      queue_traffic(count, 1.0, tolerance, 2, 10, 0);
      reader_kind = 1;
      reader_on = 1'b1;
      waited = 0;
      while ((curve_queue.size() > 0 || driving || !sb.idle()) && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
      if (!sb.idle())
        fail("counter sweep: traffic did not drain");
      wait_core_cycles(step);
      pulse_core_reset(core_reset_min);
      wait_core_ready(600, "counter sweep");
      wait_cfg_cycles(12);
      reader_on = 1'b0;
      if (step % 8 == 7)
        check_counters("counter sweep");
    end
  endtask

  // control values across resets of either side
  task automatic probe_curves(input int count, input control_t control, input int depth, input real tolerance);
    logic [511:0] points;
    int made;
    int tries;
    made = 0;
    tries = 0;
    while (made < count && tries < 400) begin
      points = curve_for_depth(rng, 1.0, tolerance, control, depth);
      if (int'(depth_under(points, control)) == depth
          && depth_under(points, control_of(TOL_RESET, CTRL_RESET)) == 2'd3) begin
        send(points, made == 0, made % 2 == 1);
        made++;
      end
      tries++;
    end
    if (made < count)
      fail($sformatf("no probe curve of depth %0d for TOL %h", depth, control.tol));
  endtask

  task automatic core_reset_with_curves(input real hold, input int count, input control_t control, input int depth,
                                        input real tolerance);
    fork
      pulse_core_reset(hold);
    join_none
    wait (rst_core_n === 1'b0);
    wait_core_cycles(12);
    probe_curves(count, control, depth, tolerance);
    wait (rst_core_n === 1'b1);
  endtask

  task automatic test_config_reset();
    real tolerance;
    logic [31:0] tol_a;
    logic [31:0] tol_b;
    control_t control_a;
    control_t control_b;
    control_t control_reset;
    realtime asserted;

    start_up();
    tolerance = power_of_two(-10);
    tol_a = fp32(tolerance * 1024.0);
    tol_b = fp32(tolerance * 4.0);
    control_a = control_of(tol_a, 32'd3);
    control_b = control_of(tol_b, 32'd3);
    control_reset = control_of(TOL_RESET, CTRL_RESET);

    for (int round = 0; round < 4; round++) begin
      rec_ready_pct = (round == 1) ? 60 : 100;

      // core reset alone, curves waiting for the first cycle after it
      program_control(tol_a, 2'd3);
      probe_curves(4, control_a, 0, tolerance * 1024.0);
      core_reset_with_curves(core_reset_min, 6, control_a, 0, tolerance * 1024.0);
      wait_core_ready(600, "core reset alone");
      drain(4000, "core reset alone");

      // configuration reset alone: the reset values take over once they land
      probe_curves(20, control_a, 0, tolerance * 1024.0);
      wait_core_cycles(rng.range(0, 10));
      pulse_cfg_reset(cfg_reset_min);
      wait_settled("configuration reset alone");
      probe_curves(6, control_reset, 3, tolerance);
      drain(4000, "configuration reset alone");

      // programming while the core is in reset
      program_control(tol_a, 2'd3);
      fork
        pulse_core_reset(core_reset_min + 40.0);
      join_none
      wait_cfg_cycles(5);
      expect_read(ADDR_STATUS, 32'd2, "STATUS during the core reset");
      cfg_write_register(ADDR_TOL, tol_b);
      probe_curves(6, control_b, 1, tolerance * 4.0);
      wait (rst_core_n === 1'b1);
      wait_core_ready(600, "programmed during the core reset");
      drain(4000, "programmed during the core reset");

      // both resets, configuration released first and TOL written while the core is still in reset
      away_from_edges();
      asserted = $realtime;
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
      #(cfg_reset_min);
      away_from_edges();
      rst_cfg_n = 1'b1;
      first_cfg_access_after("configuration released first");
      cfg_write_register(ADDR_TOL, tol_b);
      expect_read(ADDR_STATUS, 32'd2, "STATUS while the core is still in reset");
      probe_curves(6, control_b, 1, tolerance * 4.0);
      if ($realtime - asserted < core_reset_min)
        #(core_reset_min - ($realtime - asserted));
      away_from_edges();
      rst_core_n = 1'b1;
      wait_core_ready(600, "core released after TOL was written");
      drain(4000, "core released after TOL was written");

      // both at their minimum, core released first: curve_ready waits for the configuration side
      fork
        pulse_both_resets(core_reset_min, 2, 30.0 + 10.0 * real'(round));
      join_none
      wait (rst_core_n === 1'b0);
      probe_curves(6, control_reset, 3, tolerance);
      wait (rst_cfg_n === 1'b1);
      wait_core_ready(600, "both resets, core first");
      drain(4000, "both resets, core first");

      // max_depth survives a core reset too
      cfg_write_register(ADDR_CTRL, 32'd1);
      wait_settled("max_depth 1");
      core_reset_with_curves(core_reset_min + real'(round) * 7.0, 4, control_of(TOL_RESET, 32'd1), 1, tolerance);
      wait_core_ready(600, "max_depth after a core reset");
      drain(4000, "max_depth after a core reset");
    end
    for (int d = 0; d < 4; d++)
      $display("NOTE depth %0d: %0d curves", d, sb.depth_count[d]);
    check_counters("config resets");
  endtask

  // box_only
  int issued_depths [2][4];

  // Every curve in [first, last) has given its frame word and was issued with box_only as given, with no
  // other control value allowed for it.
  task automatic expect_issued(input int first, input int last, input bit box_only, input string what,
                               output int boxes, output int spheres);
    int depth;
    boxes = 0;
    spheres = 0;
    for (int n = first; n < last; n++) begin
      if (!sb.frame_seen.exists(n)) begin
        fail($sformatf("%s: curve %0d gave no frame word", what, n));
        continue;
      end
      if (sb.candidate_count[n] != 1 || sb.issued_box_only[n] !== box_only)
        fail($sformatf("%s: curve %0d was checked against %0d control values, box_only %b", what, n,
                       sb.candidate_count[n], sb.issued_box_only[n]));
      if (sb.frame_seen[n][98] !== (sb.mode_of[n] | box_only))
        fail($sformatf("%s: curve %0d of mode %b has issued mode %b with box_only %b", what, n, sb.mode_of[n],
                       sb.frame_seen[n][98], box_only));
      else
        pass_check();
      depth = int'(sb.frame_seen[n][97:96]);
      issued_depths[sb.mode_of[n]][depth]++;
      if (!sb.mode_of[n] && sb.frame_seen[n][98])
        boxes++;
      else if (!sb.mode_of[n])
        spheres++;
    end
  endtask

  task automatic clear_issued_depths();
    for (int mode = 0; mode < 2; mode++)
      for (int depth = 0; depth < 4; depth++)
        issued_depths[mode][depth] = 0;
  endtask

  // CTRL written with random bits 31:3, then read back
  task automatic write_ctrl(input logic [1:0] max_depth, input bit box_only, input string what);
    logic [31:0] written;
    written = rng.bits32();
    written[2:0] = {box_only, max_depth};
    cfg_write_register(ADDR_CTRL, written);
    expect_read(ADDR_CTRL, {29'd0, box_only, max_depth}, what);
  endtask

  task automatic test_box_only();
    real tolerance;
    logic [31:0] tol_value;
    logic [31:0] written;
    logic [511:0] by_depth [$];
    logic [511:0] deep [$];
    logic [511:0] points;
    control_t control;
    int first;
    int boxes;
    int spheres;

    start_up();
    expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after reset");
    for (int n = 0; n < 12; n++) begin
      written = rng.bits32();
      written[2] = n[0];
      cfg_write_register(ADDR_CTRL, written);
      expect_read(ADDR_CTRL, written & 32'h7, "CTRL read-back");
    end
    expect_read(ADDR_TOL, TOL_RESET, "TOL after CTRL writes");

    // every depth through TOL
    tolerance = power_of_two(-10);
    tol_value = fp32(tolerance);
    cfg_write_register(ADDR_TOL, tol_value);
    write_ctrl(2'd3, 1'b1, "CTRL with box_only");
    wait_settled("box_only set");
    control = mirror_control();
    for (int depth = 0; depth < 4; depth++)
      for (int n = 0; n < 5; n++) begin
        points = curve_for_depth(rng, 1.0, tolerance, control, depth);
        by_depth.push_back(points);
        if (depth >= 2)
          deep.push_back(points);
      end
    clear_issued_depths();
    first = sb.serial;
    rec_ready_pct = 70;
    frame_ready_pct = 80;
    foreach (by_depth[i]) begin
      send(by_depth[i], i % 5 == 0, 1'b0);
      send(by_depth[i], 1'b0, 1'b1);
    end
    wait_sent(8000, "box_only by TOL");
    drain(8000, "box_only by TOL");
    expect_issued(first, sb.serial, 1'b1, "box_only by TOL", boxes, spheres);
    $display("NOTE box_only by TOL: %0d curves of mode 0 issued as boxes, %0d as spheres", boxes, spheres);

    // every depth through max_depth, with TOL 0 asking for depth 3
    cfg_write_register(ADDR_TOL, 32'd0);
    for (int limit = 0; limit < 4; limit++) begin
      write_ctrl(2'(limit), 1'b1, "CTRL with box_only and max_depth");
      wait_settled("box_only with max_depth");
      sb.want_depth = limit;
      first = sb.serial;
      rec_ready_pct = (limit % 2 == 0) ? 100 : 50;
      foreach (deep[i]) begin
        send(deep[i], i == 0, 1'b0);
        send(deep[i], i == 3, 1'b1);
      end
      wait_sent(8000, "box_only by max_depth");
      drain(8000, "box_only by max_depth");
      sb.want_depth = -1;
      expect_issued(first, sb.serial, 1'b1, "box_only by max_depth", boxes, spheres);
    end
    for (int mode = 0; mode < 2; mode++)
      for (int depth = 0; depth < 4; depth++)
        if (issued_depths[mode][depth] == 0)
          fail($sformatf("box_only: no curve of mode %0d came out at depth %0d", mode, depth));
    $display("NOTE box_only set: curves by depth %0d %0d %0d %0d (mode 0), %0d %0d %0d %0d (mode 1)",
             issued_depths[0][0], issued_depths[0][1], issued_depths[0][2], issued_depths[0][3],
             issued_depths[1][0], issued_depths[1][1], issued_depths[1][2], issued_depths[1][3]);

    // cleared again, the same curves
    cfg_write_register(ADDR_TOL, tol_value);
    write_ctrl(2'd3, 1'b0, "CTRL with box_only cleared");
    wait_settled("box_only cleared");
    first = sb.serial;
    rec_ready_pct = 80;
    foreach (by_depth[i]) begin
      send(by_depth[i], i % 7 == 0, 1'b0);
      send(by_depth[i], 1'b0, 1'b1);
    end
    wait_sent(8000, "box_only cleared");
    drain(8000, "box_only cleared");
    expect_issued(first, sb.serial, 1'b0, "box_only cleared", boxes, spheres);
    if (spheres == 0)
      fail("box_only cleared: no sphere came out");
    $display("NOTE box_only cleared: %0d curves of mode 0 issued as boxes, %0d as spheres", boxes, spheres);
    check_counters("box_only");
  endtask

  // Curves in [first, last) against the rule for one write: the old value when the frame word transferred
  // before the write's cfg_req, the new value when the curve was accepted after the cfg_ack of the STATUS read
  // that returned pending = 0, and either otherwise. The scoreboard has already matched every frame word and
  // record bit for bit against a control value allowed for the curve.
  task automatic check_window(input int first, input int last, input bit old_value, input bit new_value,
                              input realtime request_at, input realtime read_at, input string what,
                              output int took_new, output int either);
    bit issued;
    took_new = 0;
    either = 0;
    // A curve whose edge coincides with the write or the read counts as either. The half picosecond keeps that
    // tie from being decided by the rounding of large time values.
    for (int n = first; n < last; n++) begin
      if (!sb.frame_seen.exists(n)) begin
        fail($sformatf("%s: curve %0d gave no frame word", what, n));
        continue;
      end
      issued = sb.frame_seen[n][98];
      if (sb.frame_at[n] < request_at - 0.0005) begin
        if (issued !== (sb.mode_of[n] | old_value))
          fail($sformatf("%s: curve %0d, frame word before the write, has issued mode %b, mode %b and box_only %b before",
                         what, n, issued, sb.mode_of[n], old_value));
        else
          pass_check();
      end else if (sb.accepted_at[n] > read_at + 0.0005) begin
        if (issued !== (sb.mode_of[n] | new_value))
          fail($sformatf("%s: curve %0d, accepted after pending = 0, has issued mode %b, mode %b and box_only %b after",
                         what, n, issued, sb.mode_of[n], new_value));
        else
          pass_check();
      end else begin
        either++;
        if (!sb.mode_of[n] && issued === new_value)
          took_new++;
      end
    end
  endtask

  // Batch 1 is offered only while curve_ready is high and stops once acceptance stops, so that every curve of
  // it is accepted before the write. With rec_ready low its last curves wait ahead of the depth decision.
  task automatic window_round(input bit old_value, input bit release_early, input real tolerance,
                              output int took_new);
    control_t control;
    logic [31:0] ctrl_word;
    realtime request_at;
    int first;
    int split;
    int blocked;
    int waited;
    int without_frame;
    int either;
    int second_new;
    int delay;
    bit new_value;

    new_value = !old_value;
    program_control(fp32(tolerance), 2'd3, old_value);
    control = mirror_control();
    rec_ready_pct = 0;
    frame_ready_pct = 100;
    first = sb.serial;
    offer_on_ready = 1'b1;
    for (int n = 0; n < 100; n++)
      send(curve_for_depth(rng, 1.0, tolerance, control, 2), n % 16 == 0, n % 8 == 7);
    blocked = 0;
    waited = 0;
    while (blocked < 150 && waited < 6000) begin
      @(posedge clk_core);
      waited++;
      blocked = (curve_ready === 1'b1) ? 0 : blocked + 1;
    end
    if (blocked < 150)
      fail("window: acceptance did not stop with rec_ready low");
    curve_queue.delete();
    while (driving)
      @(posedge clk_core);
    offer_on_ready = 1'b0;
    split = sb.serial;
    without_frame = 0;
    for (int n = first; n < split; n++)
      if (!sb.frame_at.exists(n))
        without_frame++;

    ctrl_word = rng.bits32();
    ctrl_word[2:0] = {new_value, 2'd3};
    delay = rng.range(0, 40);
    if (release_early) begin
      fork
        cfg_write_register(ADDR_CTRL, ctrl_word);
        begin
          @(posedge cfg_req);
          wait_core_cycles(delay);
          rec_ready_pct = 100;
        end
      join
    end else begin
      cfg_write_register(ADDR_CTRL, ctrl_word);
    end
    request_at = access_request_at;
    wait_settled("window");
    rec_ready_pct = 100;
    queue_traffic(24, 1.0, tolerance, 2, 20, 0);
    wait_sent(8000, "window second batch");
    drain(20000, "window");
    check_window(first, split, old_value, new_value, request_at, settled_at, "window first batch", took_new, either);
    $display("NOTE window box_only %0d to %0d, rec_ready released %s: first batch %0d curves, %0d without a frame word at the write, %0d either, %0d of mode 0 took the new value",
             old_value, new_value, release_early ? $sformatf("%0d clk_core cycles after cfg_req", delay) : "after pending = 0",
             split - first, without_frame, either, took_new);
    check_window(split, sb.serial, old_value, new_value, request_at, settled_at, "window second batch", second_new,
                 either);
    if (either != 0)
      fail($sformatf("window: %0d curves of the second batch were accepted before pending = 0", either));
  endtask

  // The first batch's frame words have all left before the write, while its records are still in the lane.
  task automatic window_in_order(input bit old_value, input real tolerance);
    control_t control;
    logic [31:0] ctrl_word;
    realtime request_at;
    int first;
    int waited;
    int held;
    int took_new;
    int either;
    bit new_value;

    new_value = !old_value;
    program_control(fp32(tolerance), 2'd3, old_value);
    control = mirror_control();
    rec_ready_pct = 100;
    frame_ready_pct = 100;
    first = sb.serial;
    for (int n = 0; n < 30; n++)
      send(curve_for_depth(rng, 1.0, tolerance, control, n % 4 == 0 ? 2 : 3), n == 0, n % 8 == 7);
    wait_sent(4000, "batch before box_only");
    waited = 0;
    while (!sb.frame_at.exists(sb.serial - 1) && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!sb.frame_at.exists(sb.serial - 1))
      fail("box_only in order: the last frame word of the first batch did not leave");
    ctrl_word = rng.bits32();
    ctrl_word[2:0] = {new_value, 2'd3};
    cfg_write_register(ADDR_CTRL, ctrl_word);
    request_at = access_request_at;
    wait_settled("box_only in order");
    held = sb.outstanding_records();
    if (held == 0)
      fail("box_only in order: no record of the first batch was left once the write had landed");
    rec_ready_pct = 60;
    queue_traffic(24, 1.0, tolerance, 2, 20, 0);
    wait_sent(8000, "batch after box_only");
    drain(20000, "box_only in order");
    check_window(first, sb.serial, old_value, new_value, request_at, settled_at, "box_only in order", took_new,
                 either);
    if (either != 0)
      fail($sformatf("box_only in order: %0d curves fell between the write and pending = 0", either));
    for (int n = first; n < sb.serial; n++)
      if (sb.candidate_count.exists(n) && sb.candidate_count[n] != 1)
        fail($sformatf("box_only in order: curve %0d was checked against %0d control values", n, sb.candidate_count[n]));
    $display("NOTE box_only %0d to %0d in order: %0d curves exact, %0d records of the first batch not yet transferred when pending cleared",
             old_value, new_value, sb.serial - first, held);
  endtask

  task automatic test_box_only_window();
    real tolerance;
    int took_new;
    int late_total;
    int early_total;

    start_up();
    tolerance = power_of_two(-10);
    late_total = 0;
    early_total = 0;
    for (int round = 0; round < 4; round++) begin
      window_round(round[0], round >= 2, tolerance, took_new);
      if (round < 2)
        late_total += took_new;
      else
        early_total += took_new;
    end
    $display("NOTE window: %0d first-batch curves took the new value with rec_ready released after pending = 0, %0d with it released early",
             late_total, early_total);
    if (late_total == 0)
      fail("window: no curve of a first batch took the new value, the window was not exercised");
    window_in_order(1'b0, tolerance);
    window_in_order(1'b1, tolerance);
    check_counters("box_only window");
  endtask

  // feature probe on an idle block
  task automatic feature_probe(input string what);
    logic [31:0] previous;
    logic [31:0] value;
    if (!sb.idle() || curve_queue.size() > 0 || driving)
      fail($sformatf("%s: the block is not idle", what));
    cfg_read(ADDR_CTRL, previous);
    if (previous !== mirror_ctrl)
      fail($sformatf("%s: CTRL reads %h, expected %h", what, previous, mirror_ctrl));
    cfg_write_register(ADDR_CTRL, previous | 32'h4);
    cfg_read(ADDR_CTRL, value);
    if (value !== (previous | 32'h4))
      fail($sformatf("%s: CTRL reads %h after a write of %h, box_only not found", what, value, previous | 32'h4));
    else
      pass_check();
    cfg_write_register(ADDR_CTRL, previous);
    wait_settled(what);
    expect_read(ADDR_CTRL, previous, {what, ": CTRL restored"});
  endtask

  task automatic test_box_only_probe();
    real tolerance;
    int first;
    int boxes;
    int spheres;
    int total;

    start_up();
    tolerance = power_of_two(-10);
    total = 0;
    feature_probe("probe after reset");
    first = sb.serial;
    for (int n = 0; n < 30; n++)
      send(curve_for_depth(rng, 1.0, tolerance, control_of(TOL_RESET, CTRL_RESET), 3), n == 0, n % 3 == 2);
    wait_sent(4000, "after the probe");
    drain(8000, "after the probe");
    expect_issued(first, sb.serial, 1'b0, "after the probe", boxes, spheres);
    total += spheres;

    for (int round = 0; round < 2; round++) begin
      program_control(fp32(tolerance), round == 0 ? 2'd2 : 2'd1);
      rec_ready_pct = 70;
      queue_traffic(40, 1.0, tolerance, 2, 20, 0);
      wait_sent(8000, "before the probe");
      drain(8000, "before the probe");
      feature_probe("probe after traffic");
      first = sb.serial;
      queue_traffic(40, 1.0, tolerance, 2, 20, 0);
      wait_sent(8000, "after the probe");
      drain(8000, "after the probe");
      expect_issued(first, sb.serial, 1'b0, "after the probe", boxes, spheres);
      total += spheres;
    end
    $display("NOTE probe: %0d curves of mode 0 after the probes, all spheres", total);
    if (total == 0)
      fail("probe: no curve of mode 0 was sent after a probe");
    check_counters("box_only probe");
  endtask

  // resets with box_only set
  task automatic read_after_reset(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit clean;
    // one step later, so the bench's own reset bookkeeping has run first; no clock edge is that close
    #(0.001);
    cfg_immediate = 1'b1;
    cfg_access(1'b0, addr, 32'd0, value, clean);
    if (value !== expected)
      fail($sformatf("%s: first read of %h after the reset returned %h, expected %h", what, addr, value, expected));
    else
      pass_check();
  endtask

  // the acceptance is logged at the falling edge after the one that took the curve
  task automatic check_ready_rise(input int after, input string what);
    @(negedge clk_core);
    @(negedge clk_core);
    if (ready_rise_serial != after)
      fail($sformatf("%s: the curve on offer was not taken as curve_ready rose (serial %0d, expected %0d)", what,
                     ready_rise_serial, after));
    else
      pass_check();
  endtask

  // With reset_tol, TOL stays at its reset value, so that a configuration reset changes CTRL alone. With
  // want_mixed, the run fails unless some curve needed TOL and CTRL from two control states.
  task automatic test_box_only_resets(input bit reset_tol, input bit want_mixed);
    real tolerance;
    logic [31:0] tol_value;
    logic [31:0] value;
    int after;
    int kind;
    int boxes;
    int spheres;
    int took_new;
    int either;
    int first_boxes;
    int first_spheres;
    logic [1:0] limit;

    start_up();
    tolerance = power_of_two(-9);
    tol_value = reset_tol ? TOL_RESET : fp32(tolerance);
    limit = reset_tol ? 2'd1 : 2'd3;
    traffic_tolerance = tolerance;
    program_control(tol_value, limit, 1'b1);
    reader_on = 1'b0;
    first_boxes = 0;
    first_spheres = 0;

    for (int round = 0; round < 9; round++) begin
      kind = round % 3;
      traffic_mode = (round < 6) ? 0 : 2;
      traffic_depth = reset_tol ? 1 : -1;
      rec_ready_pct = rng.chance(50) ? 100 : rng.range(30, 90);
      frame_ready_pct = rng.chance(50) ? 100 : rng.range(30, 90);
      traffic_on = 1'b1;
      wait_core_cycles(rng.range(40, 160));
      case (kind)
        0: begin
          pulse_core_reset(core_reset_min);
          after = sb.serial;
          read_after_reset(ADDR_CTRL, {29'd0, 1'b1, limit}, "core reset");
          wait_core_ready(600, "core reset");
          check_ready_rise(after, "core reset");
          wait_core_cycles(rng.range(60, 200));
          traffic_on = 1'b0;
          drain(20000, "core reset");
          expect_issued(after, sb.serial, 1'b1, "after a core reset", boxes, spheres);
          if (sb.frame_seen.exists(after) && !sb.mode_of[after])
            first_boxes += sb.frame_seen[after][98];
        end
        1: begin
          after = sb.serial;
          pulse_cfg_reset(cfg_reset_min);
          read_after_reset(ADDR_CTRL, CTRL_RESET, "configuration reset");
          wait_settled("configuration reset");
          wait_core_cycles(rng.range(60, 200));
          traffic_on = 1'b0;
          drain(20000, "configuration reset");
          check_window(after, sb.serial, 1'b1, 1'b0, 0.0, settled_at, "configuration reset", took_new, either);
          expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after a configuration reset");
          $display("NOTE configuration reset: %0d curves between the reset and pending = 0, %0d of them of mode 0 already spheres",
                   either, took_new);
        end
        default: begin
          if (round % 2 == 0) begin
            pulse_both_resets(core_reset_min, 0, 0.0);
            after = sb.serial;
            read_after_reset(ADDR_CTRL, CTRL_RESET, "both resets");
          end else begin
            // each released at its own minimum, the register access straight after the configuration release
            away_from_edges();
            rst_core_n = 1'b0;
            rst_cfg_n = 1'b0;
            #(cfg_reset_min);
            away_from_edges();
            rst_cfg_n = 1'b1;
            fork
              begin
                #(core_reset_min - cfg_reset_min);
                away_from_edges();
                rst_core_n = 1'b1;
              end
            join_none
            fork
              read_after_reset(ADDR_CTRL, CTRL_RESET, "both resets, configuration released first");
              begin
                wait (rst_core_n === 1'b1);
                after = sb.serial;
              end
            join
          end
          wait_core_ready(600, "both resets");
          check_ready_rise(after, "both resets");
          wait_core_cycles(rng.range(60, 200));
          traffic_on = 1'b0;
          drain(20000, "both resets");
          expect_issued(after, sb.serial, 1'b0, "after both resets", boxes, spheres);
          if (sb.frame_seen.exists(after) && !sb.mode_of[after])
            first_spheres += !sb.frame_seen[after][98];
        end
      endcase
      program_control(tol_value, limit, 1'b1);
    end
    traffic_depth = -1;
    $display("NOTE resets: the curve taken as curve_ready rose was of mode 0 and a box %0d times after a core reset, a sphere %0d times after both",
             first_boxes, first_spheres);

    // pending covers the reset values: with clk_core stopped they cannot land
    wait_core_cycles(2);
    core_clock_on = 1'b0;
    pulse_cfg_reset(cfg_reset_min);
    read_after_reset(ADDR_CTRL, CTRL_RESET, "configuration reset with clk_core stopped");
    for (int n = 0; n < 4; n++) begin
      wait_cfg_cycles(4);
      cfg_read(ADDR_STATUS, value);
      if (value[1] !== 1'b1)
        fail($sformatf("STATUS reads %h after a configuration reset with clk_core stopped, pending must be 1", value));
      else
        pass_check();
    end
    core_clock_on = 1'b1;
    wait_settled("clk_core restarted");
    after = sb.serial;
    for (int n = 0; n < 24; n++)
      send(curve_for_depth(rng, 1.0, tolerance, control_of(TOL_RESET, CTRL_RESET), 3), n == 0, n % 2 == 1);
    wait_sent(4000, "after the stopped clock");
    drain(8000, "after the stopped clock");
    expect_issued(after, sb.serial, 1'b0, "after the stopped clock", boxes, spheres);
    check_counters("box_only resets");
    if (want_mixed && sb.mixed_states == 0)
      fail("box_only resets: no curve took TOL and CTRL from two control states, the mixed case was not exercised");
    else if (want_mixed)
      pass_check();
  endtask

  // all box_only runs in one
  int part_errors = 0;
  int part_checks = 0;

  // Both resets, then the bench as it stands at time 0 of a separate run with this seed: a new scoreboard, the
  // default traffic settings, and the next part started where clk_core and clk_cfg have the phases that run gives
  // them, with the sources seeded alike.
  task automatic restart_bench(input int part_seed);
    realtime now;
    longint core_ps;
    longint start;

    while (cfg_serving != cfg_next_ticket)
      @(negedge clk_cfg);
    if (!sb.idle() || curve_queue.size() > 0 || driving)
      fail("suite: the block is not idle at the end of a part");
    reader_on = 1'b0;
    traffic_on = 1'b0;
    away_from_edges();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait (core_flushed);

    // scoreboard
    error_count += sb.errors;
    retired_frames += sb.frames_checked;
    retired_records += sb.records_checked;
    retired_boxes += sb.boxes_checked;
    retired_forced += sb.forced_boxes;
    retired_spheres += sb.plain_spheres;
    retired_mixed += sb.mixed_states;
    sb = new();
    sb.same_set = $test$plusargs("same_set");
    sb.edge_offset = core_high;

    // counter history, as the first core reset leaves it
    curves_when.delete();
    curves_value.delete();
    records_when.delete();
    records_value.delete();
    note_count(1'b0, 0);
    note_count(1'b1, 0);

    // traffic and port settings
    curve_queue.delete();
    lost_curves = 0;
    junk_inputs = 1'b1;
    offer_on_ready = 1'b0;
    ready_rise_serial = -1;
    curve_gap_pct = 0;
    rec_ready_pct = 100;
    frame_ready_pct = 100;
    rec_bursty = 1'b0;
    frame_bursty = 1'b0;
    rec_run_left = 0;
    frame_run_left = 0;
    rec_run_level = 1'b1;
    frame_run_level = 1'b1;
    watch_armed = 1'b1;
    watch_limit = 6000;
    latency_armed = 1'b0;
    latency_accept_cycle = -1;
    latency_record_cycle = -1;
    log_accepts = 1'b0;
    accept_cycles.delete();
    stalled_cycles = 0;
    accepted_slots = 0;
    count_slots = 1'b0;
    reader_kind = 0;
    traffic_scale = 1.0;
    traffic_tolerance = 0.001;
    traffic_mode = 2;
    traffic_depth = -1;
    wild_sent = 0;
    core_clock_on = 1'b1;
    control_write_active = 1'b0;
    cfg_immediate = 1'b0;
    settled_at = 0.0;
    clear_issued_depths();

    // The next part starts at a clk_core fall, which stands for time 0, with clk_cfg restarted at the phase
    // that a separate run of its seed draws.
    cfg_clock_hold = 1'b1;
    wait (cfg_clock_parked);
    // One simulator truncates $realtime to whole ns inside an integer cast, so the time is copied to a real first
    now = $realtime;
    core_ps = longint'(core_low * 1000.0) + longint'(core_high * 1000.0);
    start = longint'(now * 1000.0) / core_ps + 1;
    while (real'(start * core_ps) / 1000.0 <= now)
      start++;
    #(real'(start * core_ps) / 1000.0 - now);
    part_origin = $realtime;
    cfg_phase = seed_sources(part_seed);
    cfg_clock_hold = 1'b0;

    // Seed again after the clk_core fall of this step, which a run from time 0 does not have. The first clk_cfg
    // edge comes at least 100 ps later.
    fork
      begin
        #(0.05);
        void'(seed_sources(part_seed));
      end
    join_none
  endtask

  task automatic begin_part(input int part, input string name);
    part_errors = error_count + sb.errors;
    part_checks = checks;
    $display("NOTE part %0d, %s with seed %0d, starts at %t", part, name, seed + part, $realtime);
  endtask

  task automatic end_part(input int part, input string name);
    $display("NOTE part %0d, %s: %0d frame words, %0d records (%0d boxes), %0d other checks, %0d curves with TOL and CTRL from two states, %0d errors, ends at %t",
             part, name, sb.frames_checked, sb.records_checked, sb.boxes_checked, checks - part_checks,
             sb.mixed_states, error_count + sb.errors - part_errors, $realtime);
    if (sb.frames_checked == 0 || sb.records_checked == 0)
      fail($sformatf("part %0d, %s: no frame word or no record was checked", part, name));
  endtask

  // part k draws as the separate run with seed + k, so +seed=12 repeats seeds 12 to 17
  // Each part is called from one place, so that simulators that inline tasks build it once. +part=N runs part N
  // alone, as its own run with the seed given.
  task automatic test_box_only_suite();
    string name;
    int only;
    bit alone;
    alone = $value$plusargs("part=%d", only);
    for (int part = 0; part < 6; part++) begin
      if (alone && part != only)
        continue;
      if (part > 0 && !alone)
        restart_bench(seed + part);
      case (part)
        0: name = "box_only";
        1, 2: name = "box_only_window";
        3: name = "box_only_probe";
        4: name = "box_only_resets";
        default: name = "box_only_resets with TOL at reset";
      endcase
      begin_part(part, name);
      case (part)
        0: test_box_only();
        1, 2: test_box_only_window();
        3: test_box_only_probe();
        default: test_box_only_resets(part == 5, part == 4);
      endcase
      end_part(part, name);
    end
  endtask

  // run
  // The tests are started from three processes, because a simulator that
  // inlines tasks compiles each process as one function, and one function
  // holding every test took the compiler many minutes.
  initial begin
    wait (settings_ready);
    case (test_name)
      "workload", "random", "special", "fill", "registers", "resets", "control_sweep", "counter_sweep",
      "config_reset", "box_only_suite": ;
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
  end

  initial begin
    wait (settings_ready);
    if (test_name inside {"workload", "random", "special", "fill"}) begin
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "special": test_special();
        default: test_fill();
      endcase
      finish_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name inside {"registers", "resets", "control_sweep", "counter_sweep", "config_reset"}) begin
      case (test_name)
        "registers": test_registers();
        "resets": test_resets();
        "control_sweep": test_control_sweep();
        "counter_sweep": test_counter_sweep();
        default: test_config_reset();
      endcase
      finish_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "box_only_suite") begin
      test_box_only_suite();
      finish_run();
    end
  end

  initial begin
    #(400000.0);
    $display("ERROR %t watchdog: the run did not finish (cycles %0d %0d, rst_core_n %b, rst_cfg_n %b, cfg_req %b, cfg_ack %b, curve_ready %b, %0d curves queued, %0d outstanding)",
             $realtime, core_cycle, cfg_cycle, rst_core_n, rst_cfg_n, cfg_req, cfg_ack, curve_ready, curve_queue.size(), sb.waiting.size());
    $display("BENCH FAIL %s: watchdog", test_name);
    $error("bench failed");
    finished = 1'b1;
    $finish;
  end

endmodule
