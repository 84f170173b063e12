Placement run place-2
=====================

The layout stages on the one-lane netlist (``build/synth/csx.v`` of 22:59,
SHA-256 ``cd72bf9436a4``), with four threads, after the lane count was set to
one. Timing is at SS with the functional constraints, ideal clocks and
placement parasitics.

Floorplan change
----------------

The first floorplan stage sized the core to 151.0 um, and the macro stage
stopped because it expected two lanes. With one lane the north band alone
holds the store macros. The width left between them after a west strip of 17%
of the core would have been 22 um, too narrow for sixteen value positions, so
the west store macro now stands flush with the west edge, the gap takes the
rest of the width (48.1 um), and the west pins stop below the band. The
macro stage and the floorplan check accept one or two lanes.

Results
-------

=============================  ========================================
figure                         place-2
=============================  ========================================
core                           151.038 um x 151.740 um, aspect 1.005
starting utilization           55.89%
utilization after placement    58% (13,322 um2 with macros)
cells                          61,652 without macros and taps
WNS at SS                      +28.9 ps
TNS at SS                      0
worst hold                     +0.1 ps (ideal clocks)
SLVT share                     21.4%
routing overflow               0 (23.4% of resources used)
scripted registers             2,223, worst displacement 0.000 um
scan chains                    1 of 179 (clk_cfg), 31 of at most 341
=============================  ========================================

The worst setup paths run from the converters into the issue stage's
second-difference magnitudes::

    u_convert.g_value[12].u_fixed.fixed[1] -> u_issue.s1_magnitude[1][6]/D   slack 28.9

The tightest global-routing tile (120% of what the detailed router can fill)
is at the south-west corner of the east store macro, where its read pins meet
the register columns. Setup repair found 408 failing endpoints before it ran
and none after.

The floorplan check passed. It was also run on a copy of this database with
the east store macro turned to MY, and failed as it should::

    FAIL g_lane\[0\].u_lane.u_store.g_macro\[1\].u_ram: orientation MY, expected R0
    FAIL g_lane\[0\].u_lane.u_store.g_macro\[1\].u_ram: pins face east, expected west towards the register columns
    FAIL g_lane\[0\].u_lane.u_store.g_macro\[1\].u_ram: 6362 cells inside its keep-out of 2.16 um
    floorplan check: FAIL (3)

The early sign-off run on ``build/pnr/10_detail_place.def`` gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing.

Not checked: the clock tree, routing, extraction, IR drop and the fast
corner. Hold is read with ideal clocks only. The equivalence of the placed
netlist with its scan chains was not run here.
