Run route-5: lane schedule change, default synthesis
====================================================

The lane's unit check failed its depth-3 bound with 12.61 cycles per curve
against 12. A cycle trace of the lane in that check showed two causes. Its
window began at an idle lane and counted the queue's filling (0.61 cycles per
curve), and in the steady state the registered room flag let curves arrive in
pairs on every second curve, each arrival taking the write register ahead of a
wide split (one cycle per curve at depth 3). A change to ``rtl/csx_lane.sv``
gave a wide split the write register ahead of an arrival and counted the curve
in flight in the room flag. In the lane's bench it reached the current-segment
register's bound at every depth (1.00, 2.00, 5.00 and 11.00 cycles per curve),
and the top-level bench passed all runs.

The whole flow ran on that RTL (commit ``478bf28``) from a clean clone. The
synthesized netlist differed well beyond the change: the synthesizer mapped
more of the split network's carry-save adders to ``FAx1`` full adders (1,907
against 1,670), whose output slews reached 390 ps in the lane's loop.

================================  =================  =============
figure                            frozen RTL         route-5
                                  (signoff-4)
================================  =================  =============
synthesized cells                 58,644             58,053
``FAx1`` cells                    1,670              1,907
worst setup, global placement     -218.8 ps          -539.3 ps
first global-route overflow       5,762 tracks       16,636 tracks
global-route wire length          783,352 um         930,847 um
setup after global-route repair   +18.5 ps           -195.4 ps
router violations, 3 calls        0                  1,482
setup after detailed routing      +29.6 ps           -100.7 ps
================================  =================  =============

The worst path at global placement ran from ``cur_points[80]`` through four
``FAx1`` stages to ``wr_points[88]`` (-539 ps). Repair widened the lane band's
cells, the router detoured around the crowded band, and the router's count
stopped falling (2,352, 1,860, 1,482). The ECO stage then stopped on the
unrouted layout. The run was not converging and was stopped there.
