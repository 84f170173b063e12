Placement run place-3
=====================

The layout stages from the floorplan to detailed placement on the one-lane
netlist (``build/synth/csx.v`` of 23:19, SHA-256 ``c0444cb34903``), with four
threads, in ``build/pnr-cols``. Timing is at SS with the functional
constraints, ideal clocks and placement parasitics.

Cause and fix
-------------

The RTL had gained registers that the register-column stage did not know:
the lane's read register ``rd_points``, its skid register ``skid_*`` and its
control flops, and the emitter's input stage ``s0_*``. The stage found its
registers by a list of register names and stage prefixes, so on this netlist
it scripted 2,223 of the 3,870 lane and emitter flops (the lane's
``cur_points``, ``hold_points`` and ``wr_points`` and the emitter's stages 1
to 3, spare record included) and left the rest to the placer unreported. The
displacement report only read back the sites it had been given.

The stage now takes every flop under each lane and emitter instance by query
(name prefix and a sequential master that is not a clock gate) and gives each
one a site: coordinate bits in the bit-ordered slices, emitter fields by bit
weight beside them, and the rest in a control block per unit. The
displacement report repeats the query and also fails on a flop without a
site. The settings now list the five lane points registers and the emitter's
field widths.

Results
-------

The three runs below share the floorplan, macros, taps, grid and scan swap of
this netlist and differ only in the column stage.

===============================  ==============  ==============  ==============
figure                           place-3         old column      no register
                                                 stage           scripted
===============================  ==============  ==============  ==============
scripted registers               3,870           2,223           0
worst displacement               0.000 um        0.000 um        none
WNS at SS after global place     -303.1 ps       -39.2 ps        -56.4 ps
TNS at SS after global place     -17,549 ps      -357 ps         -6,356 ps
endpoints failing before repair  578             102             299
WNS at SS after detail place     +24.1 ps        +44.3 ps        +41.0 ps
TNS at SS after detail place     0               0               0
worst hold (ideal clocks)        -2.2 ps         +0.5 ps         -6.2 ps
utilization after placement      57.8%           57.6%           57.6%
cells without macros and taps    64,875          63,047          63,334
their area                       9,472 um2       9,431 um2       9,433 um2
die above router capacity        7.3%            2.8%            0.0%
tightest routing tile            120%            117%            111%
routing overflow                 0               0               0
===============================  ==============  ==============  ==============

The core is 154.548 um by 154.980 um with a starting utilization of 55.87%,
and the floorplan check passed. The displacement report gave::

    emit0 control      registers     9 worst_um 0.000
    emit0 coordinate   registers   480 worst_um 0.000
    emit0 field        registers   801 worst_um 0.000
    lane0 control      registers   180 worst_um 0.000
    lane0 coordinate   registers  2400 worst_um 0.000
    registers 3870 flops 3870 no_site 0 missing 0 foreign 0 unparsed 0 over_limit 0 worst_um 0.000 mean_um 0.000 limit_um 1.0
    displacement check: pass

The worst setup paths after detailed placement run from the emitter's input
stage into the bend maxima of stage 1, from value 15 (the radius of point 3)
at the east end of the value columns to bend fields on the west side::

    g_lane[0].u_emit.s0_points[451] -> g_lane[0].u_emit.s1_bend[100]/D   slack 24.10
    g_lane[0].u_emit.s0_points[451] -> g_lane[0].u_emit.s1_bend[95]/D    slack 26.71
    g_lane[0].u_emit.s0_points[451] -> g_lane[0].u_emit.s1_bend[105]/D   slack 27.50
    u_issue.s1_magnitude[1][5]/D                                         slack 27.54

Cost of the fixed registers
---------------------------

The FIRM registers make the placer crowd and the timing worse. Before repair
the worst paths are the split network's carry chains into the lane's top
bits (``wr_points[88]`` at -303.1 ps, ``cur_points[448]`` at -294.6 ps),
because five registers a value make each lane slice five rows high, and the
30 slices now span 43.7 um of the band. The tightest routing tile sits at the
foot of the lane band, where the lane's slice 0 meets the emitter's first
rows. Setup repair met timing with 1,541 more cells than the run with no
register scripted, and the final slack is 16.9 ps below it.

Bad inputs
----------

The displacement check was run on two damaged copies of this run, and failed
as it should (exit 1):

* ``rd_points[100]`` moved 2 um east in a copy of the placed database::

    g_lane\[0\].u_lane.rd_points\[100\]$_DFF_P_  lane0  coordinate  10  46.332  125.820  48.332  125.820  2.000
    registers 3870 flops 3870 no_site 0 missing 0 foreign 0 unparsed 0 over_limit 1 worst_um 2.000 mean_um 0.001 limit_um 1.0
    displacement check: FAIL

* the site of ``skid_tag[3]`` removed from a copy of the sites file::

    g_lane\[0\].u_lane.skid_tag\[3\]$_DFFE_PP_  no site (0 u_lane)
    registers 3869 flops 3870 no_site 1 missing 0 foreign 0 unparsed 0 over_limit 0 worst_um 0.000 mean_um 0.000 limit_um 1.0
    displacement check: FAIL

Not checked
-----------

The clock tree, routing, extraction, IR drop and the fast corner were not
run. Hold is read with ideal clocks only, and its -2.2 ps is left to the
clock-tree stage's repair. The equivalence of the placed netlist was not
run. No placement picture of the columns was drawn; the geometry was read
from the sites file. The lane slices keep the read pins' order but not their
pitch (slice 29 lies 31 um beyond its pins).
