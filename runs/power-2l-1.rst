Power 2l-1: the levers of release 2.1
=====================================

Release 2.1 of ``csx-2l`` is release 2.0's derivative with clock gates on
its memories and on the stages behind its ports, all behind
``CSX_FINE_GATING``. Each lever was judged on a routed layout by the
sign-off's power check (``signoff run signoff/csx_2l.toml --only power``,
an output folder of its own), on the locked workload at SS and 0.909 ns, and
its area over three synthesis seeds. Run power-2l-0 gives the starting
point. The power target, 92.6 mW, is 10% below release 2.0.

Levers
------

``L1`` is the memory gates alone: each register-file macro's write clock
gated by ``wen`` and its read clock by ``ren``, and each store RAM's clock
by ``ce`` below its lane's gate (commit ``962d532``, tree stage of
``28c171d``). ``L1+L2`` adds 17 register gates on the converter's and
issue's stages, the allocator's skid entry and frame word, the frame
buffer's queue entries, the dispatch's lane registers and the reorder
buffer's head, tail and bank write registers (``d854521``). The gated
registers load only on a valid qualifier, so the logic behind them holds
still on idle cycles, which is lever 3 in the form that costs no logic.
``2l-21`` is ``L1+L2`` with the arrival targets and the memory gates'
choice of leaf corrected (``3b22bae``); its figures are the whole
sign-off's (run signoff-2l-21). That run failed only the ``rtl`` check, on
the frame buffer's queue entries. The layout after the fix (``c3a8fdb``)
and the derivative's tree options (``63c42b9``) was signed off at 87.89 mW
by run signoff-2l-22, 1.4 mW above this column: its clock tree has more
buffers (5.61 mW) and its synthesis gave larger emitters (6.49 and 6.50
mW).

=================  ========  ========  ========  ========
figure             2.0       L1        L1+L2     2l-21
=================  ========  ========  ========  ========
routed DEF         4c18f55f  099eb173  8a4ecfd8  ef67d7bd
``power_mw``       102.88    93.87     86.79     86.47
internal           63.30     53.44     48.79     48.61
switching          21.07     21.68     19.28     19.22
leakage            2.52      2.74      2.73      2.65
clock              6.54      6.82      5.42      5.41
sequential         22.76     22.86     18.68     18.69
combinational      21.46     22.85     21.35     21.04
macro              52.13     41.34     41.33     41.33
synthesized cells  80,239    79,447    74,990    74,990
synthesized um2    17,486.0  17,450.8  16,967.3  16,967.3
routed cell um2    20,950    21,472    21,020    20,996
hold buffers       5,519     6,120     7,485     7,840
hold buffers mW    0.727     0.856     0.769     0.806
flow setup SS ps   +29.5     +24.4     +23.5     +17.4
flow hold FF ps    +12.0     +12.0     +12.4     +11.8
=================  ========  ========  ========  ========

The flow's slack is its own figure after the ECO stage (``eco.rpt``); the
sign-off's is in run signoff-2l-21. Hold buffers are the cells named
``hold*`` in the routed netlist. The memory gates cut the macros' power by
10.8 mW, as the enables' duty in run power-2l-0 predicted (register files
enabled on 73.4% of cycles, store RAMs on 55%). The logic of ``L1`` drew
1.4 mW more combinational and 0.3 mW more clock power than 2.0's. Its
lanes and emitters, which the gates do not touch, account for 1.4 mW of
that, and its netlist came from a synthesis whose estimate missed the clock
by 145 ps where 2.0's missed it by 65 ps. The register gates take 4.2 mW off the
registers and 1.4 mW off the clock tree, and remove 480 um2 of enable
multiplexers.

Area over synthesis seeds
-------------------------

Three seeds of each build, both with the define and at 0.909 ns. The base
is ``L1``.

====  ============  ============  ==========  ==========
seed  L1 um2        L1+L2 um2     L1 cells    L1+L2 cells
====  ============  ============  ==========  ==========
1     17,450.8      16,967.3      79,447      74,990
2     17,381.2      16,846.7      78,395      72,293
3     17,255.4      16,822.9      76,463      71,827
mean  17,362.5      16,879.0
====  ============  ============  ==========  ==========

The register gates take 483.5 um2 (2.8%) off the mean, and every gated seed
is smaller than every base seed. The synthesis's own worst slack is noisier
with the gates (seed 1 to 3: -513.7, -371.5 and -650.8 ps by its timer,
against -439.8 to -462.3 ps), which its layout estimate also shows (seed 1
misses the clock by 245 ps where release 2.0's build missed it by 65 ps).
Every gate enable had at least +202 ps in seed 1. Seed 1 stays the build
that the layout takes.

Levers not kept
---------------

Zeroing the converter's input exponents while no curve is valid would have
held the frame-exponent search still on the workload's idle cycles, since
the bench drives noise on the curve bus between curves. It cost 40 ps on
the path from the input register's valid bit to the converter's first stage
in synthesis, against release 2.0's 35.7 ps of margin, and was taken out
before any layout. Physical recovery (lever 4: fewer or smaller clock
buffers, sizing and threshold recovery on paths with slack) was not tried,
because the target was met with 5.8 mW to spare by the gates alone.

Gates and closing
-----------------

``make gate-table-check`` runs every bench run with a probe on each of the
29 gates. The register gates' share of closed cycles on the workload is
63.3% for the converter, issue and allocator, 81.6% for the dispatch lanes
and 26.5% for the reorder buffer; the memory gates close on 26.5%
(register files) and 40.9% (store RAMs) of their input clock's cycles. The
frame queue gates never open on the workload, whose ``frame_ready`` is
always high, and open in six other runs. 13,595 of the 16,110 registers are
now behind a gate (7,740 in 2.0); 2,334 stay on the free-running
``clk_core`` tree and 181 on ``clk_cfg``.

Power by unit
-------------

From ``make 2l-power-units`` on each layout's instance table (run
power-2l-0 gives the method), in mW on the workload. The memory rows are
the views alone; the sign-off adds 16.0 mW of assumed array power to the
total in every column.

========================  ======  ======  ======
unit                      2.0     L1      2l-21 
========================  ======  ======  ======
front end                  2.619   2.596   2.539
converter                  3.940   3.908   2.051
issue                      3.267   3.360   1.899
slot allocator             1.161   1.190   0.644
dispatch                   1.734   1.790   1.076
lane 0                     7.435   7.738   7.595
lane 0 store RAMs          5.868   3.614   3.613
lane 1                     7.755   8.037   7.752
lane 1 store RAMs          5.866   3.614   3.614
emitter 0                  5.778   6.263   5.919
emitter 1                  5.669   6.038   5.990
reorder buffer             3.530   3.601   3.289
reorder register files    24.397  18.113  18.106
frame buffer               0.580   0.571   0.353
register port              0.270   0.270   0.272
resets                     0.006   0.006   0.006
clock tree                 6.530   6.703   5.270
port buffers               0.479   0.453   0.486
all cells, views          86.884  77.865  70.473
========================  ======  ======  ======

The memory gates take 6.3 mW off the reorder buffer's register files and
2.3 mW off each lane's store RAMs. The register gates take 4.4 mW off the
converter, issue, allocator and dispatch, nearly half of what they drew,
0.5 mW off the reorder buffer's logic and frame buffer, and 1.3 mW off the
clock tree. The lanes and emitters, which no new gate touches, draw 0.6 mW
more than in release 2.0. 13,595 registers are behind a gate and 7,840
cells are hold buffers (0.806 mW).

Idle power
----------

``make 2l-idle-power`` on the layout of run signoff-2l-21 with that run's
SS SPEF, made as in run power-2l-0 (the routed netlist idle after reset
for 2,200 cycles, every driven net annotated from the dump). Figures in mW.

=============  ======  ======
group          2.0     2l-21
=============  ======  ======
sequential     9.920   3.162
combinational  1.853   2.033
clock          3.715   1.303
macro          24.706  1.031
views          40.193  7.529
with memories  56.193  23.529
=============  ======  ======

At idle every memory gate is closed, so the register files' 23.7 mW of
clock pin power is gone, and the register gates stop 13,595 of the 16,110
registers. What remains is leakage (3.52 mW), the free-running registers
and their tree, and the requirements' assumed 16.0 mW of array power.

Macro clocks
------------

``make 2l-macro-clocks`` on the layout of run signoff-2l-21 against release 2.0's rebuilt
layout, on each one's SPEF views, one session a corner (design review
PR1). Figures in ps; the change is against 2.0.

=================================  ===============  ============  ============
pins                               arrival SS       slew SS       hold at FF
=================================  ===============  ============  ============
store RAMs, 4 clock pins           -19.2 to -15.3   51.9 to 52.1  17.8 to 20.5
register files, 4 read clocks      +0.4 to +23.2    52.9 to 53.3  14.7 to 19.3
register files, 4 write clocks     -67.3 to +23.1   51.8 to 53.1  (as above)
release 2.0, all 12 clock pins     287.2 to 293.5   29.5 to 53.7  17.5 to 24.5
=================================  ===============  ============  ============

The last row gives release 2.0's own figures. The hold column is the worst hold slack over each macro's other pins at FF,
one figure per macro. Every gate is an ICGx5 and gives its pin 51.8 to
53.3 ps at SS, within release 2.0's worst macro clock slew (53.7 ps); the
store RAMs had 29.5 to 31.3 ps on a copy of a BUFx16f. Arrival is not held
to release 2.0's. The tree stage matches each pin to the flops of a nearby
leaf by its estimate, within 11.4 ps, but the extracted arrivals at two
register files' write pins are 41 to 67 ps early and at the read and write
pins of ``g_bank[0]``'s low macro 23 ps late. The worst macro setup slack is
445.9 ps at FF and at least 117 ps at SS, and the worst macro hold at FF is
14.7 ps (17.5 ps in 2.0), so the sign-off's timing passes with these
arrivals, but the plan's rule is not met and stays open.

What was not checked
--------------------

Power comes from a simulation without cell delays, so glitch power is not
counted, and the memories' figures are estimates from their typical views
with the requirements' assumed array power. The lever runs were each one
layout at one seed; the seed study covers area and the synthesis estimate
only.
