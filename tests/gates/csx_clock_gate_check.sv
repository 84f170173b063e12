`timescale 1ns/1ps

`ifndef CSX_LANES
`define CSX_LANES 1
`endif

// One row for each gate: name, gate instance and the clock pin or net that it
// drives, both below the design's top, and the expression that must open it.
// A memory gate's expression is its wrapper's port, a register gate's the
// enable term as its unit writes it, in the unit's own signals.
`define DUT bench.dut
`define GATE_PROBE(kind, id, gate_path, open_when, clock_path) \
    clock_gate_probe #(.KIND(kind), .NAME(`"gate_path`")) id ( \
        .armed       (armed), \
        .clk_in      (`DUT.gate_path.clk), \
        .clk_out     (`DUT.clock_path), \
        .enable      (open_when), \
        .test_enable (`DUT.scan_en) \
    );
`define MEM_GATE(id, gate_path, open_when, clock_path) `GATE_PROBE("memory", id, gate_path, open_when, clock_path)
`define REG_GATE(id, gate_path, open_when, clock_path) `GATE_PROBE("register", id, gate_path, open_when, clock_path)

module csx_clock_gate_check;

    csx_tb bench ();

    // The enables are known only after the first rising edge with the core
    // reset high. Arming at the falling edge keeps it apart from the edges
    // that the probes sample.
    bit reset_taken = 1'b0;
    bit armed = 1'b0;

    always @(posedge bench.clk_core)
        if (bench.dut.rst_core === 1'b1)
            reset_taken = 1'b1;

    always @(negedge bench.clk_core)
        if (reset_taken)
            armed = 1'b1;

    initial
        if (`CSX_LANES != 2)
            $fatal(1, "the gate table is written for two lanes, not %0d", `CSX_LANES);

    // reorder buffer banks
    `MEM_GATE(bank0_write_lo, u_rob.g_bank[0].u_rf.u_clock_gate_wlo, `DUT.u_rob.g_bank[0].u_rf.wen, u_rob.g_bank[0].u_rf.u_macro_lo.wclk)
    `MEM_GATE(bank0_write_hi, u_rob.g_bank[0].u_rf.u_clock_gate_whi, `DUT.u_rob.g_bank[0].u_rf.wen, u_rob.g_bank[0].u_rf.u_macro_hi.wclk)
    `MEM_GATE(bank0_read_lo,  u_rob.g_bank[0].u_rf.u_clock_gate_rlo, `DUT.u_rob.g_bank[0].u_rf.ren, u_rob.g_bank[0].u_rf.u_macro_lo.rclk)
    `MEM_GATE(bank0_read_hi,  u_rob.g_bank[0].u_rf.u_clock_gate_rhi, `DUT.u_rob.g_bank[0].u_rf.ren, u_rob.g_bank[0].u_rf.u_macro_hi.rclk)
    `MEM_GATE(bank1_write_lo, u_rob.g_bank[1].u_rf.u_clock_gate_wlo, `DUT.u_rob.g_bank[1].u_rf.wen, u_rob.g_bank[1].u_rf.u_macro_lo.wclk)
    `MEM_GATE(bank1_write_hi, u_rob.g_bank[1].u_rf.u_clock_gate_whi, `DUT.u_rob.g_bank[1].u_rf.wen, u_rob.g_bank[1].u_rf.u_macro_hi.wclk)
    `MEM_GATE(bank1_read_lo,  u_rob.g_bank[1].u_rf.u_clock_gate_rlo, `DUT.u_rob.g_bank[1].u_rf.ren, u_rob.g_bank[1].u_rf.u_macro_lo.rclk)
    `MEM_GATE(bank1_read_hi,  u_rob.g_bank[1].u_rf.u_clock_gate_rhi, `DUT.u_rob.g_bank[1].u_rf.ren, u_rob.g_bank[1].u_rf.u_macro_hi.rclk)

    // store RAMs, below each lane's own gate
    `MEM_GATE(lane0_ram0, g_lane[0].u_lane.u_store.g_macro[0].u_clock_gate, `DUT.g_lane[0].u_lane.u_store.ce, g_lane[0].u_lane.u_store.g_macro[0].u_ram.clk)
    `MEM_GATE(lane0_ram1, g_lane[0].u_lane.u_store.g_macro[1].u_clock_gate, `DUT.g_lane[0].u_lane.u_store.ce, g_lane[0].u_lane.u_store.g_macro[1].u_ram.clk)
    `MEM_GATE(lane1_ram0, g_lane[1].u_lane.u_store.g_macro[0].u_clock_gate, `DUT.g_lane[1].u_lane.u_store.ce, g_lane[1].u_lane.u_store.g_macro[0].u_ram.clk)
    `MEM_GATE(lane1_ram1, g_lane[1].u_lane.u_store.g_macro[1].u_clock_gate, `DUT.g_lane[1].u_lane.u_store.ce, g_lane[1].u_lane.u_store.g_macro[1].u_ram.clk)

    // register gates
    // These rows show that each gate passes exactly the cycles that its enable
    // names. The register gate proof shows that the enable covers every load
    // of the group, so together they show that no load loses its edge.
    `REG_GATE(convert_stage1, u_convert.u_clock_gate_stage1, `DUT.u_convert.advance & `DUT.u_convert.in_valid, u_convert.g_value[15].u_fixed.stage1_clk)
    `REG_GATE(convert_stage2, u_convert.u_clock_gate_stage2, `DUT.u_convert.advance & `DUT.u_convert.s1_valid, u_convert.g_value[15].u_fixed.stage2_clk)
    `REG_GATE(convert_stage3, u_convert.u_clock_gate_stage3, `DUT.u_convert.advance & `DUT.u_convert.s2_valid, u_convert.g_value[15].u_fixed.stage3_clk)
    `REG_GATE(issue_stage1, u_issue.u_clock_gate_stage1, `DUT.u_issue.advance & `DUT.u_issue.in_valid, u_issue.stage1_clk)
    `REG_GATE(issue_stage2, u_issue.u_clock_gate_stage2, `DUT.u_issue.advance & `DUT.u_issue.s1_valid, u_issue.stage2_clk)
    `REG_GATE(alloc_spare, u_slot_alloc.u_clock_gate_spare, ~`DUT.u_slot_alloc.spare_valid & `DUT.u_slot_alloc.in_valid, u_slot_alloc.spare_clk)
    `REG_GATE(alloc_word, u_slot_alloc.u_clock_gate_word, `DUT.u_slot_alloc.go, u_slot_alloc.word_clk)
    `REG_GATE(frame_queue0, u_frame_buf.g_queue[0].u_clock_gate_queue, `DUT.u_frame_buf.push_valid & ~`DUT.u_frame_buf.direct & (`DUT.u_frame_buf.back_tail == 1'b0), u_frame_buf.g_queue[0].queue_clk)
    `REG_GATE(frame_queue1, u_frame_buf.g_queue[1].u_clock_gate_queue, `DUT.u_frame_buf.push_valid & ~`DUT.u_frame_buf.direct & (`DUT.u_frame_buf.back_tail == 1'b1), u_frame_buf.g_queue[1].queue_clk)
    `REG_GATE(dispatch_lane0, u_dispatch.g_lane[0].u_clock_gate_lane, `DUT.u_dispatch.select[0], u_dispatch.g_lane[0].lane_clk)
    `REG_GATE(dispatch_lane1, u_dispatch.g_lane[1].u_clock_gate_lane, `DUT.u_dispatch.select[1], u_dispatch.g_lane[1].lane_clk)
    `REG_GATE(rob_head0, u_rob.g_entry[0].u_clock_gate_head, `DUT.u_rob.head_load[0] & (`DUT.u_rob.tail_valid[0] | `DUT.u_rob.wr_valid[0]), u_rob.g_entry[0].head_clk)
    `REG_GATE(rob_head1, u_rob.g_entry[1].u_clock_gate_head, `DUT.u_rob.head_load[1] & (`DUT.u_rob.tail_valid[1] | `DUT.u_rob.wr_valid[1]), u_rob.g_entry[1].head_clk)
    `REG_GATE(rob_tail0, u_rob.g_entry[0].u_clock_gate_tail, `DUT.u_rob.push[0], u_rob.g_entry[0].tail_clk)
    `REG_GATE(rob_tail1, u_rob.g_entry[1].u_clock_gate_tail, `DUT.u_rob.push[1], u_rob.g_entry[1].tail_clk)
    `REG_GATE(rob_write0, u_rob.g_write[0].u_clock_gate_write, |`DUT.u_rob.request[0], u_rob.g_write[0].write_clk)
    `REG_GATE(rob_write1, u_rob.g_write[1].u_clock_gate_write, |`DUT.u_rob.request[1], u_rob.g_write[1].write_clk)

endmodule
