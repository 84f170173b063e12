# two lanes at 1.1 GHz, over the settings of the one-lane block
set threads 8
set_thread_count $threads

# floorplan
# The outline was sized from the derivative's own netlist at the target
# utilization in run place-2l-1 and is fixed here: 3,410 sites by 686 rows,
# a core of 3,402 sites by 684 rows that started at 55.92% in release 2.0.
# Release 2.1 keeps it as a drop-in, so it is no longer sized from the
# netlist and only the upper limit holds.
set die_outline {184.140 185.220}
set outline_from_netlist 0

# macros
# The lane gap keeps its least width, and the width that the larger core
# adds goes to the channel east of the bands.
set lane_gap_rule least

# ports' clock arrival
# The derivative takes release 2.0's place, and the parent has timed its ports
# against 2.0's clock arrival at the port registers. These are 2.0's means at
# SS by the tree stage's own estimate, in ps, from make reference-2l-arrivals
# on 2.0's rebuilt database after the tree stage.
# Against the extracted wires of the 2.1 layouts (run power-2l-1) the
# estimate placed the records registers 4.7 ps and the curve registers 4 ps
# later than it did in 2.0, so their targets are raised by that much.
set port_arrival_target {curve 302.8 records 306.4 frame 300.4}

# clock tree
# The register port's 181 clk_cfg flops in the channel came out in clusters
# of 11 to 14 under a tree of three levels, 18 ps later than release 2.0's
# two, against which the parent has timed the port. Clusters of up to 30
# sinks within 80 um give two levels, as in 2.0.
set clock_tree_options {-sink_clustering_size 30 -sink_clustering_max_diameter 80}

# register port
# The south band's west store macro takes the south edge's west end.
set register_port_place channel
