# The parts of both grades' configurations that follow the implementation:
# memories, inserted scan, crossings and allowances.

# memories
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every flop after the floorplan, and the chains are stitched by location after the first global placement"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_req", "u_regs.ctrl_ack", "u_regs.count_req", "u_regs.count_ack", "u_regs.core_alive"]
reason = "request, acknowledge and core-alive bits of the register crossings, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_held"]
to = ["u_regs.tol", "u_regs.max_depth", "u_regs.box_only"]
reason = "control values held on the configuration side from the start of a transfer, copied by the core only while its synchronized request is high and its acknowledge low"

[[crossing]]
scheme = "qualified"
from = ["u_regs.count_held"]
to = ["u_regs.curves_copy", "u_regs.records_copy"]
reason = "counter values held on the core side from the start of a transfer, copied by the configuration side only while its synchronized request is high and its acknowledge low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

# structure
[[allow]]
what = "constant_output"
names = ["frame_data[101]", "frame_data[102]", "frame_data[103]", "frame_data[104]", "frame_data[105]", "frame_data[106]", "frame_data[107]", "frame_data[108]", "frame_data[109]", "frame_data[110]", "frame_data[111]", "frame_data[112]", "frame_data[113]", "frame_data[114]", "frame_data[115]", "frame_data[116]", "frame_data[117]", "frame_data[118]", "frame_data[119]", "frame_data[120]", "frame_data[121]", "frame_data[122]", "frame_data[123]", "frame_data[124]", "frame_data[125]", "frame_data[126]", "frame_data[127]"]
reason = "bits 127:101 of the frame word are reserved and read as zero"

[[allow]]
what = "unread_input"
names = ["curve_points[127]", "curve_points[255]", "curve_points[383]", "curve_points[511]"]
reason = "sign bits of the four control radii, which the conversion ignores so that a negative radius is read as its magnitude"
