{
  "top": "csx",
  "files": [
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/csx_sync.sv",
    "rtl/csx_reset_sync.sv",
    "rtl/csx_clock_gate.sv",
    "rtl/csx_fp_to_fixed.sv",
    "rtl/csx_curve_in.sv",
    "rtl/csx_convert.sv",
    "rtl/csx_issue.sv",
    "rtl/csx_slot_alloc.sv",
    "rtl/csx_frame_buf.sv",
    "rtl/csx_dispatch.sv",
    "rtl/csx_seg_sram.sv",
    "rtl/csx_lane.sv",
    "rtl/csx_emit.sv",
    "rtl/csx_rob_rf.sv",
    "rtl/csx_rob.sv",
    "rtl/csx_regs.sv",
    "rtl/csx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_cfg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "csx_tb",
    "files": ["model/csx_model_pkg.sv", "tb/csx_tb_pkg.sv", "tb/csx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=special +seed=4",
      "+test=fill +seed=5",
      "+test=registers +seed=6",
      "+test=resets +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=control_sweep +seed=9",
      "+test=counter_sweep +seed=10",
      "+test=config_reset +seed=11",
      "+test=box_only_suite +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csx_model_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "hair_lane_cycles_per_curve", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
