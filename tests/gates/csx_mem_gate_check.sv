`timescale 1ns/1ps

`ifndef CSX_LANES
`define CSX_LANES 1
`endif

// One row for each gate: name, gate instance and the clock pin that it
// drives, both below the design's top, and the expression that must open it.
`define DUT bench.dut
`define MEM_GATE(id, gate_path, open_when, clock_path) \
    mem_gate_probe #(.NAME(`"gate_path`")) id ( \
        .armed       (armed), \
        .clk_in      (`DUT.gate_path.clk), \
        .clk_out     (`DUT.clock_path), \
        .enable      (open_when), \
        .test_enable (`DUT.scan_en) \
    );

module csx_mem_gate_check;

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

endmodule
