Route 3 and 4: macros on the grid from the start
=================================================

The one-lane placed database of 23:28 was rebuilt from the macro stage in a
scratch folder, with the six macros moved onto the M4 pin grid before the
taps, the grid and placement (route 1 gives the rule). The stock placement
stages then ran unchanged, so the grid reaches the macros where they stand.
Each layout went through every stage to ``final.def`` and ``final.gds`` and
through ``signoff run signoff/csx.toml --only slack,electrical,clocks``.

Route 3
-------

The router's first call stopped with 697 violations along the east store
macro's pin edge (x = 80 to 90 um, y = 100 to 140 um), most of them
end-of-line and M6 shorts in the channel west of the macro:

.. code-block:: text

   [WARNING DRT-9910] 697 violations are left after 4 rounds; this call does not close the route.

Global routing had ended with no overflow, but 9.5% of the die above 100% of
what detailed routing can fill, against 4.8% for route 2. A second call of
``detailed_route`` on the routed design cleared every violation, so
``flow/detail_route.tcl`` now calls the router up to three times while the
count falls.

Sign-off then failed two items, and the project's displacement report, run
on ``final.odb`` with a copy of the placement's script, failed too:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst _067120_/A 0.3312 ns (at most 0.32), _082772_/C1 0.3206 ns (at most 0.32)
   registers 3870 flops 3870 ... over_limit 18 worst_um 1.696 mean_um 0.023 limit_um 1.0

The lane registers were released for repair after the tree and in global
routing, and repair moved 15 and then 3 more of them by 1.1 to 1.7 um. The
slew misses are nets from lane registers at x = 80 to 83 um to gates at
x = 123 um, east of the store macro, so about 40 um of each net runs over the
macro with no room for a buffer. Repair at global routing left them because
their estimated slew stayed under the limit.

Route 4
-------

The scripted registers are now held in place through both repair stages, and
``repair_design`` keeps 15% of each slew limit and 10% of each capacitance
limit in hand. A version that let repair move the registers and put back
only those displaced beyond 1 um was tried as well. It left 12 registers over
the limit, moved by the legalizer beside the west macro's pin edge, and was
dropped.

================================  ==========  ==========
figure                            route 3     route 4
================================  ==========  ==========
setup slack, func SS (sign-off)   +35.1 ps    +30.2 ps
hold slack, func FF (sign-off)    +5.6 ps     +4.8 ps
hold slack, func SS (sign-off)    +7.4 ps     +23.8 ps
clock pin slew, TT                37.0 ps     34.2 ps
clock skew                        24.3 ps     20.8 ps
port register skew, SS            7.0 ps      11.1 ps
clock latency, SS                 221.7 ps    220.0 ps
max slew at SS, pins over         2 (331 ps)  5 (355 ps)
router violations, by call        697, 0      633, 44, 0
registers over 1 um               18          0
cells (no macros, fill, taps)     72,115      71,481
cell area (um2)                   10,133      10,075
================================  ==========  ==========

The slew misses are not closed. The same nets are now driven by held
registers that repair no longer moves, and the wire over the macro is longer
after detailed routing than its estimate. Moving the gates at x = 123 um west
of the store macro, or a stronger driver on those nets, is the next step.

Not run: the sign-off groups ``routing``, ``drc``, ``lvs``, ``grid`` and
``power``. The supply grid in these runs comes from the scratch rebuild, and
the committed macro stage still places the macros off the grid.
