# two lanes at 1.1 GHz, over the settings of the one-lane block
set threads 8
set_thread_count $threads

# floorplan
# The outline was sized from the derivative's own netlist at the target
# utilization in run place-2l-1 and is fixed here: 3,410 sites by 686 rows,
# a core of 3,402 sites by 684 rows that starts at 55.92%.
set die_outline {184.140 185.220}
set outline_from_netlist 1

# macros
# The lane gap keeps its least width, and the width that the larger core
# adds goes to the channel east of the bands.
set lane_gap_rule least

# ports' clock arrival
# The derivative takes release 2.0's place, and the parent has timed its ports
# against 2.0's clock arrival at the port registers. These are 2.0's means at
# SS by the tree stage's own estimate, in ps, from make reference-2l-arrivals
# on 2.0's rebuilt database after the tree stage.
set port_arrival_target {curve 298.8 records 301.7 frame 300.4}

# register port
# The south band's west store macro takes the south edge's west end.
set register_port_place channel
