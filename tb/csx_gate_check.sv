`timescale 1ns/1ps

// The sign-off bench may only use the ports of csx, so this check runs the same bench under a top of
// its own and reads the clock gates of lane 0 and its emitter through the hierarchy.
module csx_gate_check;

  csx_tb bench ();

  // A gate must pass the rising edge that ends a cycle exactly when one of its terms is high in that
  // cycle. The terms are flop outputs, so the falling edge sees the values that the gate latches.
  // Checks start once both units see the core reset, because nothing sets the gates' state before it.
  bit   armed = 1'b0;
  logic in_reset;
  logic lane_due;
  logic emit_due;
  int   lane_edges = 0;
  int   emit_edges = 0;
  int   lane_taken = 0;
  int   emit_taken = 0;
  int   lane_closed = 0;
  int   lane_open = 0;
  int   lane_busy = 0;
  int   emit_closed = 0;
  int   emit_open = 0;
  int   emit_busy = 0;

  always @(posedge bench.dut.g_lane[0].u_lane.gated_clk)
    lane_edges++;

  always @(posedge bench.dut.g_lane[0].u_emit.gated_clk)
    emit_edges++;

  function automatic logic lane_terms();
    return bench.scan_en || bench.dut.g_lane[0].u_lane.rst || bench.dut.g_lane[0].u_lane.in_valid
           || bench.dut.g_lane[0].u_lane.cur_valid || bench.dut.g_lane[0].u_lane.hold_valid
           || bench.dut.g_lane[0].u_lane.wr_pending || bench.dut.g_lane[0].u_lane.queue_count != 6'd0
           || bench.dut.g_lane[0].u_lane.stack_count != 2'd0;
  endfunction

  function automatic logic emit_terms();
    return bench.scan_en || bench.dut.g_lane[0].u_emit.rst || bench.dut.g_lane[0].u_emit.in_valid
           || !bench.dut.g_lane[0].u_emit.in_ready || bench.dut.g_lane[0].u_emit.s0_valid
           || bench.dut.g_lane[0].u_emit.s1_valid || bench.dut.g_lane[0].u_emit.s2_valid
           || bench.dut.g_lane[0].u_emit.s3_valid || bench.dut.g_lane[0].u_emit.s3_spare_valid;
  endfunction

  function automatic bit gate_agrees(input string unit, input logic due, input int passed);
    if ($isunknown(due) || passed > 1 || passed != int'(due)) begin
      bench.fail($sformatf("%s clock gate passed %0d edges at the end of a cycle whose gate terms were %b", unit, passed,
                           due));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge bench.clk_core) begin
    if (armed) begin
      if (gate_agrees("lane 0", lane_due, lane_edges - lane_taken)) begin
        if (lane_due)
          lane_open++;
        else
          lane_closed++;
        if (lane_due && !in_reset)
          lane_busy++;
      end
      if (gate_agrees("emitter 0", emit_due, emit_edges - emit_taken)) begin
        if (emit_due)
          emit_open++;
        else
          emit_closed++;
        if (emit_due && !in_reset)
          emit_busy++;
      end
    end
    lane_taken = lane_edges;
    emit_taken = emit_edges;

    lane_due = lane_terms();
    emit_due = emit_terms();
    in_reset = bench.dut.g_lane[0].u_lane.rst !== 1'b0 || bench.dut.g_lane[0].u_emit.rst !== 1'b0;

    // a store write is never pending without other work in the lane
    if (armed && !in_reset)
      assert (!bench.dut.g_lane[0].u_lane.wr_pending || bench.dut.g_lane[0].u_lane.cur_valid
              || bench.dut.g_lane[0].u_lane.queue_count != 6'd0 || bench.dut.g_lane[0].u_lane.stack_count != 2'd0)
      else bench.fail("lane 0 has a store write pending with no current segment and an empty queue and stack");

    if (bench.dut.g_lane[0].u_lane.rst === 1'b1 && bench.dut.g_lane[0].u_emit.rst === 1'b1)
      armed = 1'b1;
  end

  final begin
    $display("GATES lane 0: %0d cycles closed, %0d open (%0d outside reset); emitter 0: %0d closed, %0d open (%0d outside reset)",
             lane_closed, lane_open, lane_busy, emit_closed, emit_open, emit_busy);
    if (lane_closed == 0 || lane_busy == 0 || emit_closed == 0 || emit_busy == 0) begin
      $display("BENCH FAIL %s: a clock gate was never closed or never open outside reset", bench.test_name);
      $error("gate check failed");
    end
  end

endmodule
