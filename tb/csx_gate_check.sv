`timescale 1ns/1ps

`ifndef CSX_LANES
`define CSX_LANES 1
`endif

// The sign-off bench may only use the ports of csx, so this check runs the same bench under a top of
// its own and reads the clock gates of every lane and emitter through the hierarchy.
module csx_gate_check;

  localparam int LANES = `CSX_LANES;

  csx_tb bench ();

  // A gate must pass the rising edge that ends a cycle exactly when one of its terms is high in that
  // cycle. The terms are flop outputs, so the falling edge sees the values that the gate latches.
  // Checks start once both units see the core reset, because nothing sets the gates' state before it.
  int lane_closed [LANES] = '{default: 0};
  int lane_open [LANES] = '{default: 0};
  int lane_busy [LANES] = '{default: 0};
  int emit_closed [LANES] = '{default: 0};
  int emit_open [LANES] = '{default: 0};
  int emit_busy [LANES] = '{default: 0};

  // queue depth reached
  int queue_highest [LANES] = '{default: 0};
  int queue_full [LANES] = '{default: 0};
  int stack_full [LANES] = '{default: 0};

  function automatic bit gate_agrees(input string unit, input logic due, input int passed);
    if ($isunknown(due) || passed > 1 || passed != int'(due)) begin
      bench.fail($sformatf("%s clock gate passed %0d edges at the end of a cycle whose gate terms were %b", unit, passed,
                           due));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bit   armed = 1'b0;
    logic in_reset;
    logic lane_due;
    logic emit_due;
    int   lane_edges = 0;
    int   emit_edges = 0;
    int   lane_taken = 0;
    int   emit_taken = 0;

    always @(posedge bench.dut.g_lane[lane].u_lane.gated_clk)
      lane_edges++;

    always @(posedge bench.dut.g_lane[lane].u_emit.gated_clk)
      emit_edges++;

    function automatic logic lane_terms();
      return bench.scan_en || bench.dut.g_lane[lane].u_lane.rst || bench.dut.g_lane[lane].u_lane.in_valid
             || bench.dut.g_lane[lane].u_lane.cur_valid || bench.dut.g_lane[lane].u_lane.hold_valid
             || bench.dut.g_lane[lane].u_lane.wr_pending || bench.dut.g_lane[lane].u_lane.queue_count != 6'd0
             || bench.dut.g_lane[lane].u_lane.stack_count != 2'd0;
    endfunction

    function automatic logic emit_terms();
      return bench.scan_en || bench.dut.g_lane[lane].u_emit.rst || bench.dut.g_lane[lane].u_emit.in_valid
             || !bench.dut.g_lane[lane].u_emit.in_ready || bench.dut.g_lane[lane].u_emit.s0_valid
             || bench.dut.g_lane[lane].u_emit.s1_valid || bench.dut.g_lane[lane].u_emit.s2_valid
             || bench.dut.g_lane[lane].u_emit.s3_valid || bench.dut.g_lane[lane].u_emit.s3_spare_valid;
    endfunction

    always @(negedge bench.clk_core) begin
      if (armed) begin
        if (gate_agrees($sformatf("lane %0d", lane), lane_due, lane_edges - lane_taken)) begin
          if (lane_due)
            lane_open[lane]++;
          else
            lane_closed[lane]++;
          if (lane_due && !in_reset)
            lane_busy[lane]++;
        end
        if (gate_agrees($sformatf("emitter %0d", lane), emit_due, emit_edges - emit_taken)) begin
          if (emit_due)
            emit_open[lane]++;
          else
            emit_closed[lane]++;
          if (emit_due && !in_reset)
            emit_busy[lane]++;
        end
      end
      lane_taken = lane_edges;
      emit_taken = emit_edges;

      lane_due = lane_terms();
      emit_due = emit_terms();
      in_reset = bench.dut.g_lane[lane].u_lane.rst !== 1'b0 || bench.dut.g_lane[lane].u_emit.rst !== 1'b0;

      // a store write is never pending without other work in the lane
      if (armed && !in_reset)
        assert (!bench.dut.g_lane[lane].u_lane.wr_pending || bench.dut.g_lane[lane].u_lane.cur_valid
                || bench.dut.g_lane[lane].u_lane.queue_count != 6'd0 || bench.dut.g_lane[lane].u_lane.stack_count != 2'd0)
        else bench.fail($sformatf("lane %0d has a store write pending with no current segment and an empty queue and stack",
                                  lane));

      if (armed && !in_reset) begin
        if (int'(bench.dut.g_lane[lane].u_lane.queue_count) > queue_highest[lane])
          queue_highest[lane] = int'(bench.dut.g_lane[lane].u_lane.queue_count);
        if (bench.dut.g_lane[lane].u_lane.queue_count >= 6'd60)
          queue_full[lane]++;
        if (bench.dut.g_lane[lane].u_lane.queue_count >= 6'd59 && bench.dut.g_lane[lane].u_lane.stack_count == 2'd2)
          stack_full[lane]++;
      end

      if (bench.dut.g_lane[lane].u_lane.rst === 1'b1 && bench.dut.g_lane[lane].u_emit.rst === 1'b1)
        armed = 1'b1;
    end
  end

  final begin
    bit missed;
    missed = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("GATES lane %0d: %0d cycles closed, %0d open (%0d outside reset); emitter %0d: %0d closed, %0d open (%0d outside reset)",
               lane, lane_closed[lane], lane_open[lane], lane_busy[lane], lane, emit_closed[lane], emit_open[lane],
               emit_busy[lane]);
      if (lane_closed[lane] == 0 || lane_busy[lane] == 0 || emit_closed[lane] == 0 || emit_busy[lane] == 0)
        missed = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++)
      $display("NOTE lane %0d queue: at most %0d curves, %0d cycles with 60 or more, %0d cycles with both stack words and 59 or more",
               lane, queue_highest[lane], queue_full[lane], stack_full[lane]);
    if (missed) begin
      $display("BENCH FAIL %s: a clock gate was never closed or never open outside reset", bench.test_name);
      $error("gate check failed");
    end
  end

endmodule
