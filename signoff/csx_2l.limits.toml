kind = "block"
kit = "asap7"
# two-lane derivative: twice the planned 78,000 cells
cells = 156000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.909

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register port
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# curve, record and frame ports
[[timing.port]]
name = ["curve_*", "rec_*", "frame_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 40]

# scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_128x64 = 1.5

# lane count, throughput and latency
[[goal]]
figure = "bench_lanes"
min = 2
max = 2

[[goal]]
figure = "hair_lane_cycles_per_curve"
value = "bench_hair_cycles_per_curve * bench_lanes"
max = 8.0

[[goal]]
figure = "bench_unsplit_latency_cycles"
max = 20

# outline fixed at the first full pass: 56% starting utilization of its own netlist, die 184.140 x 185.220 um
[[goal]]
figure = "die_area_um2"
max = 34106.5
