Sign-off run signoff-1
======================

The first whole sign-off of the routed one-lane layout, in both modes and at
every corner, with eight jobs. The layout is the routing stages' output from
the placed database of run place-3 (netlist ``c0444cb34903``), copied aside so
that later runs could not change it while it was read. The pending list still
held a row for every check, so most checks report only that nothing fails
under their row.

Results
-------

Every check passed its own items except the four below.

==============  ==========================================================================
check           finding
==============  ==========================================================================
structure       27 constant outputs (``frame_data[127:101]``, reserved) and four unread
                inputs (the radius sign bits) were not listed under ``[[allow]]``
electrical      two pins over the 0.32 ns slew limit at SS, in both modes
ir              VDD 2.90% and VSS 3.32% against 2%, at the reorder-buffer macros
record          runs/signoff.csv has no row yet
==============  ==========================================================================

Lines from the report::

    fail slew/func/SS: 2 pins over; worst _067120_/A 0.3312 ns (at most 0.32), _082772_/C1 0.3206 ns (at most 0.32)
    fail drop/VDD: 2.9011 % (at most 2), 18.3 mV at u_rob.g_bank[0].u_rf.u_macro_lo (137.398, 97.536)
    fail drop/VSS: 3.3216 % (at most 2), 20.9 mV at u_rob.g_bank[0].u_rf.u_macro_hi (137.398, 132.912)
    note: not a full proof: 8 of 35892 compare points rest on 20000 random cycles (g_lane[0].u_emit.s2_chord[25], ...)
    note: 31617 markers lie in 15 rules that stock blocks break too, and are not judged
    figures: setup_slack_ns=0.035141 hold_slack_ns=0.005574 power_mw=75.691 utilisation_pct=60.44

=================================  ============
figure                             value
=================================  ============
setup slack, SS, func              +35.1 ps
hold slack, FF                     +5.6 ps
clock skew, ``clk_core``           24.3 ps
clock slew at typical              37.0 ps
line and branch coverage           97.9%, 96.2%
mutants caught (all, control)      86.7%, 80.0%
power, hair workload at SS         75.7 mW (41.4 mW in macros)
core                               154.5 x 155.0 um (23,952 um2)
utilization after routing          60.4%
router violations, DRC             0, 0 (31,617 markers in stock-block rules)
=================================  ============

Diagnosis and fix
-----------------

The reserved frame bits and the ignored radius signs are what the
specification asks for, so both are listed under ``[[allow]]`` with their
reasons. The two slew misses are single nets left after the last repair, for an
ECO stage on the routed database. The drop peaks where four reorder-buffer
macros, about 7.6 mW each, stand in an 8.4 um column and draw their current
through the thin M5 straps over them; the grid over the macros is to be
strengthened. Mutant survivors: seven of the fifty drawn (three in all logic,
four in control logic) within the bars, each to get a better test.

Not checked here: the timing views of the macros are typical only, so the
paths through them are estimates, and their power is what Liberty and the
specification's per-macro figures give.
