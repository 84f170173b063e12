Placement run place-2l-1
========================

The first floorplan and placement of the two-lane derivative, on the netlist
of run synth-2l (build S1, 80,239 cells), with ``make 2l-place`` and
``make 2l-place-report`` in ``build/2l/pnr`` at eight threads (about three
minutes to detailed placement). Timing is at SS with the functional
constraints, ideal clocks and placement parasitics.

Outline
-------

Without a fixed outline the floorplan stage sized the core from the netlist at
56%. The floorplan check then measured the start utilization from the column
stage's components. The outline was fixed at that die in
``flow/settings_2l.tcl`` and the stages run again, which gave the same placed
DEF byte for byte.

============================  =====================================
figure                        value
============================  =====================================
cells, scan growth, taps      10,315.6, 1,174.4, 159.6 um2
macros                        7,348.0 um2 (eight)
sized core                    33,922.6 um2
core                          183.708 x 184.680 um (3,402 sites,
                              684 rows), aspect 1.005
die                           184.140 x 185.220 um, 34,106.4 um2
start utilization             55.92% (one row pair lower: 56.08%)
register port region          40.298 um x 24 rows, 127.9 um2 of
                              cells, 351 flops
scripted registers            7,740, worst displacement 0.000 um
scan chains                   32: 181 flops on clk_cfg, 509 to 514
                              on clk_core
============================  =====================================

Timing and congestion
---------------------

::

   global place    worst slack max -206.0   tns max -71133.0
   detail place    worst slack max 27.8     tns max 0.0     worst slack min 16.8
   u_issue.s1_magnitude[1][17]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  841.94  814.18   27.77 (MET)
   g_lane[0].u_lane.cur_points[298]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  839.79  811.35   28.43 (MET)

After repair the worst setup paths are the converter's values into the issue
stage's largest-magnitude compare and lane 0's split loop, the two classes
that bound the one-lane block too. Nothing of the second lane, the dispatch's
path into the south band or the reorder buffer's arbitration is among them.
Placed setup is met with 27.8 ps before the clock tree, against the aim of
about 5% of the period.

The placement stage's trial global route ended with 2 tracks of overflow on 2
gcell edges after three extra iterations, with every layer at 0 in the final
congestion report. Its tightest area is at the top edge of lane 1's columns
(62.7 to 65.0, 44.5 to 46.7 um, 120% of what detailed routing can fill), and
8.6% of the die lies above 100%. The routed run (signoff-2l-1) has no
overflow and no router violation, at the west edge's curve pins or anywhere
(review LR4).

Bands
-----

=======  ===============================  =========  =======
band     span (um)                        cell area  density
                                          (um2)
=======  ===============================  =========  =======
lane0    33.466 to 85.158, north band     1,521.2    68.6%
lane1    33.466 to 85.158, south band     1,520.6    68.5%
middle   0.216 to 118.408, between lanes  5,395.4    50.1%
channel  118.408 to 163.026               3,685.1    49.5%
east     171.386 to 183.924               693.3      36.2%
=======  ===============================  =========  =======

The lane bands come out at the one-lane block's density (68.3%). The
placement picture shows the front end spread over the middle band and the
channel, the emitters on the centre side of their lanes and the register port
in the channel at the south edge.

Checks
------

``make 2l-floor-check`` passes. It was seen to fail on the first outline
(``settings: no fixed outline``), on a derivative four rows taller (``start
utilization 55.60% is more than one row pair below 56.0%``), and with the
channel rule read over the one-lane layout (register-port pins and flops
outside the channel, and no south-band store macros). ``make 2l-early`` (the
sign-off's early run on the placed DEF) passes lock, placement, exceptions,
constrained and sdc. ``make 2l-equiv`` and ``make 2l-equiv-place`` prove the
synthesized and the placed netlist, with its scan chains, equal to the RTL at
two lanes.
