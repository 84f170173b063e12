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
  scoreboard    sb = new();

  int           error_count = 0;
  int           checks = 0;
  bit           finished = 1'b0;
  bit           verbose = 1'b0;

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
    total = error_count + sb.errors;
    $display("SUMMARY %s: %0d frame words, %0d records (%0d boxes), %0d other checks, %0d errors", test_name,
             sb.frames_checked, sb.records_checked, sb.boxes_checked, checks, total);
    finished = 1'b1;
    if (total == 0 && checks + sb.frames_checked + sb.records_checked > 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
      $error("bench failed");
    end
    $finish;
  endtask

  // settings and clocks
  bit settings_ready = 1'b0;

  initial begin
    int core_ps;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    $timeformat(-9, 3, " ns", 0);
    rng = new(longint'(seed) * 64'd1000003 + 64'd17);
    noise = new(longint'(seed) * 64'd7919 + 64'd3);
    traffic_rng = new(longint'(seed) * 64'd104729 + 64'd5);
    core_ps = int'(core_period * 1000.0 + 0.5);
    core_high = real'(core_ps / 2) / 1000.0;
    core_low = real'(core_ps - core_ps / 2) / 1000.0;
    core_reset_min = ((40.0 * core_period > 8.0 * cfg_period) ? 40.0 * core_period : 8.0 * cfg_period) + 0.011;
    cfg_reset_min = 8.0 * cfg_period + 0.011;
    cfg_phase = 0.1 + real'(rng.below(1800)) / 1000.0;
    settings_ready = 1'b1;
    forever begin
      #(core_low);
      if (core_clock_on)
        clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
    end
  end

  initial begin
    wait (settings_ready);
    #(cfg_phase);
    forever begin
      clk_cfg = 1'b1;
      #(cfg_period / 2.0);
      clk_cfg = 1'b0;
      #(cfg_period / 2.0);
    end
  end

  // keep reset edges apart from both clocks, so that no synchronizer sees them in the same step as an edge
  function automatic bit near_edge();
    real now;
    real offset;
    now = $realtime;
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
      core_fresh = 1'b0;
    end

    // transfers
    accepted_last = curve_valid && seen_curve_ready === 1'b1;
    if (curve_valid && seen_curve_ready === 1'b1) begin
      if (!reset_at_edge) begin
        if (verbose)
          $display("NOTE %t curve %h %h %b%b", $realtime, driven.id, driven.points, driven.strand_start, driven.mode);
        sb.accept(driven);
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
    if (!driving && curve_queue.size() > 0 && !(curve_gap_pct > 0 && noise.below(100) < curve_gap_pct)) begin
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

  // register port
  // requesters are served in the order they ask
  int cfg_next_ticket = 0;
  int cfg_serving = 0;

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

    // one or two rising edges after the one that sees the request
    edges = 0;
    do begin
      @(negedge clk_cfg);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 400);
    clean = strict && epoch == cfg_reset_count && rst_cfg_n;
    rdata = cfg_rdata;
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
        mirror_ctrl = {30'd0, wdata[1:0]};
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
  task automatic wait_settled(input string what);
    logic [31:0] status;
    bit clean;
    for (int tries = 0; tries < 64; tries++) begin
      cfg_access(1'b0, ADDR_STATUS, 32'd0, status, clean);
      if (clean && status[31:2] != 30'd0)
        fail($sformatf("%s: STATUS reads %h, bits 31:2 must be zero", what, status));
      if (clean && status[1:0] == 2'b01) begin
        sb.settle(mirror_control());
        pass_check();
        return;
      end
    end
    fail($sformatf("%s: STATUS did not reach core_alive = 1, pending = 0 (last %h)", what, status));
  endtask

  task automatic program_control(input logic [31:0] tol, input logic [1:0] max_depth);
    if (mirror_tol !== tol)
      cfg_write_register(ADDR_TOL, tol);
    if (mirror_ctrl[1:0] !== max_depth)
      cfg_write_register(ADDR_CTRL, {30'd0, max_depth});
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

  function automatic void queue_traffic(input int count, input real scale, input real tolerance, input int mode_policy,
                                        input int strand_pct, input int wild_pct);
    control_t control;
    logic [511:0] points;
    bit mode;
    bit strand_start;
    int depth;
    control = mirror_control();
    for (int n = 0; n < count; n++) begin
      if (rng.chance(wild_pct))
        points = wild_points();
      else
        depth = pick_depth();
        points = curve_for_depth(rng, scale, tolerance, control, depth);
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

  task automatic test_fill();
    real tolerance;
    control_t control;

    start_up();
    tolerance = power_of_two(-10);
    program_control(fp32(tolerance), 2'd3);
    control = mirror_control();
    watch_limit = 20000;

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
    watch_limit = 6000;
    check_counters("fill");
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
      cfg_write_register(ADDR_CTRL, rng.bits32() & 32'hffff_fffc | v);
      expect_read(ADDR_CTRL, v, "CTRL");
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

  // run
  initial begin
    wait (settings_ready);
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "special": test_special();
      "fill": test_fill();
      "registers": test_registers();
      "resets": test_resets();
      "control_sweep": test_control_sweep();
      "counter_sweep": test_counter_sweep();
      "config_reset": test_config_reset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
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
