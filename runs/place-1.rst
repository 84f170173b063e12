Placement run place-1
=====================

The first pass of the layout stages, floorplan to detailed placement, on the
two-lane trial netlist (synth-trial-2, 77,711 cells, RTL snapshot
``872d476314e7``), with four threads. Timing is at SS with the functional
constraints, ideal clocks and placement parasitics.

The core came to 184.302 um by 185.220 um (56.00% by the floorplan's
estimate, 55.98% measured with the inserted taps), with the lane gap at
50.0 um. All stages ran clean, check_power_grid found both nets connected,
global routing showed no overflow (24.7% of the resources used), and 4,772
lane and emitter registers held their scripted sites.

Worst paths
-----------

The first pass (place-1a) had no setup repair. Its worst paths were the lane
loop, from ``cur_points`` through the split network back to ``cur_points`` and
``wr_points`` in both lanes::

    g_lane[1].u_lane.cur_points[478]/D   required 842.1   arrival 992.8   slack -150.7
    g_lane[0].u_lane.wr_points[88]/D     required 854.7   arrival 994.2   slack -139.5

Along that path the carry-save adders (``FAx1``) drove fanouts of three to
five at slews of 167 to 202 ps, and the placer's own buffering had used cells
with ``xp`` in their names (``HB1xp67``), which synthesis keeps out.

Fix
---

The placement stages got the same cells kept out as synthesis (no ``xp`` or
``x1p`` sizes, no SLVT or RVT flops), and the detailed placement stage got a
setup repair after the first legalization, followed by a second one
(place-1b). The lane loop then met timing, and the worst paths moved to the
emitter's first stage, from the lane's ``hold_valid`` through the leaf select
and the second differences into ``s1_bend``.

===================  ==========  ===========
figure               place-1a    place-1b
===================  ==========  ===========
WNS at SS (ps)       -150.7      -14.0
TNS at SS (ns)       -111.2      -0.64
worst hold (ps)      11.4        6.0
design area (um2)    19,603      20,021
utilization          57%         59%
SLVT share           24.1%       31.2%
routing overflow     0           0
worst displacement   0.000 um    0.000 um
===================  ==========  ===========

The floorplan check then failed on chains 12 and 19, whose QN nets now
reached the next scan input through more repair inverters than it followed.
The check was given a deeper search (ten cells), after which it passed.

Not checked: the clock tree, routing and extraction are outside these stages,
so hold and all slack figures are with ideal clocks. The project then moved
to one lane, and run place-2 replaces this one.
