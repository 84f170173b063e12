Sign-off run signoff-2l-1
=========================

The first full pass of the two-lane derivative: the placed design of run
place-2l-1 through the clock tree, global and detailed routing, the flow's
ECO stage and the GDS merge (``make 2l-route``, eight threads, 8.6 minutes
from placement to GDS), then one whole sign-off,
``signoff run signoff/csx_2l.toml -j 4`` on the tree of commit ``4d3e108``
(104 minutes, with simulations of the one-lane work beside it). The proposed
bench change was not yet an extra bench of ``csx-2l``, so coverage and
mutants count the locked bench alone.

Routing
-------

====================================  ==============  ==============
figure (flow's own extraction)        global route    after the ECO
                                      after repair    stage
====================================  ==============  ==============
worst setup, SS                       +21.6 ps        +32.1 ps
worst hold, FF                        +11.8 ps        +11.8 ps
overflow                              0               
router violations                                     0
====================================  ==============  ==============

Global routing after the tree had 0 overflow in its final congestion report,
and detailed routing ended with 0 violations, so the 550 curve pins on 78.1
um of the west edge are reached without a fault (review LR4).

Verdict
-------

::

   PASS  bench        16 of 16 items passed, 3092 s
   PASS  gatesim      24 of 24 items passed, 5452 s
   PASS  coverage     3 of 3 items passed, 4484 s
   PASS  mutants      2 of 2 items passed, 6245 s
   FAIL  ir           0 of 2 items passed, 4187 s
           fail drop/VDD: 26.485 % (at most 2), 167 mV at u_rob.g_bank[1].u_rf.u_macro_hi (167.206, 74.736)
           fail drop/VSS: 24.597 % (at most 2), 155 mV at u_rob.g_bank[0].u_rf.u_macro_hi (167.206, 145.872)
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for csx-2l: run once with --record, and commit it
   SIGNOFF FAIL csx-2l (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, size, structure, crossings, equiv,
rtl, placement, lvs, grid, electrical, parasitics, slack, corners, macros,
power, routing, drc, exceptions, constrained, clocks and sdc.

=====================================  ===========================================
figure                                 value
=====================================  ===========================================
setup slack, SS                        +37.8 ps (converter frame to sticky bit)
hold slack, FF                         +11.4 ps
shift setup, SS                        +479 ps
port skew, clk_core at SS              8.3 ps of 45.5 ps allowed, 1,874 registers
cells (sign-off count)                 79,898 of at most 234,000, 80,231 synthesized
placed cells                           102,139
die                                    184.140 x 185.220 um, 34,106.4 um2
routed utilization                     61.9%
wire length                            1,005,379 um, 1,133,686 vias
power, hair workload at SS             103.4 mW (macros 52.1 mW, clock 7.1 mW)
lanes, hair cycles per curve, latency  2, 2.5, 17 cycles
coverage, lines and branches           99.4%, 99.5%
mutants, all and control               96.7% (29 of 30), 85% (17 of 20)
=====================================  ===========================================

Failures by class
-----------------

Static drop. Both rails fail at the reorder-buffer macros. The grid gives
each macro M5 and M6 straps of its own, which replace the core's M5 and M6
over it and join the core's M7 straps that cross the macro. The core's M7
pairs stand 21.6 um apart (1.944 um plus 21.6 um steps), and the derivative's
column, 8.36 um wide at 163.026 to 171.386 um, lies between the pairs at
153.1 and 174.7 um. Its macros therefore reach the grid only through the thin
M4 and M5 around them. In the one-lane block the column (129.33 to 137.69 um)
is crossed by the pair at 131.5 um. The grid stage now finds every macro
that no M7 pair crosses and gives it a grid of its own with M7 straps at a
4.32 um pitch, which join the core's M8. The one-lane grid is unchanged,
because every macro there is crossed (routed DEF ``b5a0f995...`` rebuilt
after the change).

Record. ``runs/signoff.csv`` holds no row for ``csx-2l`` yet. It gets one from
the derivative's first run with ``--record`` once the layout is closed.

Surviving mutants (the draw is new at two lanes): lane 1's ``queue_stored``
bit 1 stuck at 0 in its ``second_valid`` term, lane 0's ``hold_valid`` stuck
at 1 in ``lane_busy``, lane 1's ``hold_after`` inverted, and lane 1's
``in_valid`` stuck at 1 in its clock-gate enable. Each is taken up in run
mutants-2l-1.

After the fix
-------------

``make 2l-route`` on commit ``0facb61`` rebuilt the derivative from the grid
stage. The grid log names the four reorder-buffer macros as lying between the
core's M7 pairs, and each now has two M7 pairs over it (163.754 and 168.074
um). The routed layout again has 0 router violations, with +29.5 ps of setup
at SS and +12.0 ps of hold at FF by the flow's extraction. The sign-off's
power and drop checks alone (``--only power,ir``, 29 minutes):

::

   PASS  power        4 of 4 items passed, 1183 s
   PASS  ir           2 of 2 items passed, 1753 s
   drop/VDD  0.98206 % (at most 2), 6.19 mV at _129624_ (78.948, 166.32)
   drop/VSS  1.0716 % (at most 2), 6.75 mV at clkbuf_4_8__f_clk_core (174.15, 49.95)
   figures: power_mw=102.88

The drop is 1.07% on the worse rail, near the 1.2% that the plan expected.
A second partial run on the same layout (``--only
grid,routing,drc,lvs,slack``, 52 minutes beside other runs) passed all five:

::

   PASS  grid         7 of 7 items passed, 352 s
   PASS  lvs          7 of 7 items passed, 527 s
   PASS  slack        36 of 36 items passed, 1532 s
   PASS  routing      6 of 6 items passed, 2301 s
   PASS  drc          3 of 3 items passed, 3132 s
   figures: wire_length_um=1.0102e+06 period_ns=0.909 setup_slack_ns=0.035672 hold_slack_ns=0.01189

Setup is +35.7 ps and hold +11.9 ps. The other checks (among them gate
simulation, equivalence and the clock and electrical checks on the rebuilt
netlist, and the record) were not run on the changed layout, so ``csx-2l`` is
not signed off.
