Sign-off run signoff-5: release 1.0
===================================

The release run of commit ``4bf864c``, tagged ``v1.0``. The main checkout,
clean and with an empty build folder, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, every layout
stage, the whole sign-off, the project's own checks, the hand-off views with
their read-back, and the slack report. ``signoff run signoff/csx.toml
--release -j 8`` then judged the same build against the release bars. The
flow's stages run at four threads and repeat exactly, so the layout equals
that of runs signoff-4 and the clean clone of commit ``d15cc5e``, DEF for DEF.

Lines from the reports of ``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  mutants      2 of 2 items passed, 997 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS csx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the release run on the same build::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS csx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check read the die area as 25,308 against its goal of at most
25,308 um2 (25,307.7 um2 unrounded), and the mutant check caught 30 of 30 and
18 of 20 control mutants, with 2 others proved equivalent.

The project's own checks on the same layout: floorplan check PASS, four-state
reset run 9 passed, scan shift 32 of 32 chains at 100 MHz, SLVT 15.8% of
cells, and ``views-check`` passed its abstract, ``func`` and ``shift`` steps.

=====================================  ==============
figure                                 signoff-5
=====================================  ==============
setup slack, func, SS                  +38.9 ps
hold slack, func, FF                   +12.9 ps
setup slack, shift, SS                 +510.2 ps
static drop, VDD and VSS               1.54% and 1.29%
port register skew, clk_core, SS       9.0 ps
lines and branches covered             97.9% and 96.2%
mutants caught, all and control        100% and 90%
synthesized and placed cells           58,644 and 71,986
die area                               25,307.7 um2
power, hair workload, SS               75.2 mW
=====================================  ==============

The memories' views are typical only, so their 41.4 mW of the power, the
static drop and the timing of paths into and out of them are estimates.

Mutants
-------

The two control survivors are those of every earlier run, both in the lane's
clock-gate enable (``rtl/csx_lane.sv`` line 278): 91, ``hold_valid`` stuck at
1, and 108, ``wr_pending`` stuck at 0. The sign-off's bench may use the ports
alone, and neither mutant changes a port. The project's gate check
(``make gate-check``) checks the specification's gate rule in every cycle of
every bench run through the hierarchy, and a copy of the RTL with mutant 91
failed all 11 of its runs. Mutant 108 passed them, because the term is
redundant, and ``make gate-proof`` proves that by k-induction. The sign-off's
score is therefore unchanged at 100% and 90%.

Slack distribution
------------------

From ``make slack-report`` on the final layout with the sign-off's parasitics,
one corner a session. A group is a register's name without its bit indices.
The worst values equal the sign-off's.

Ten worst setup paths at SS:

=====  ==========================================  ==============================
slack  start group                                 end group
=====  ==========================================  ==============================
38.9   ``u_convert.g_value[10].u_fixed.fixed``     ``u_issue.s1_magnitude``
39.2   ``u_convert.g_value[5].u_fixed.fixed``      ``u_issue.s1_magnitude``
39.7   ``u_convert.g_value[10].u_fixed.fixed``     ``u_issue.s1_magnitude``
39.9   ``u_convert.g_value[10].u_fixed.fixed``     ``u_issue.s1_magnitude``
41.2   ``u_convert.g_value[14].u_fixed.fixed``     ``u_issue.s1_magnitude``
42.2   ``u_convert.g_value[5].u_fixed.fixed``      ``u_issue.s1_magnitude``
42.3   ``u_convert.g_value[10].u_fixed.fixed``     ``u_issue.s1_magnitude``
43.0   ``g_lane[0].u_lane.cur_points``             ``g_lane[0].u_lane.wr_points``
43.2   ``u_convert.g_value[10].u_fixed.fixed``     ``u_issue.s1_magnitude``
43.5   ``u_convert.g_value[10].u_fixed.fixed``     ``u_issue.s1_magnitude``
=====  ==========================================  ==============================

Ten worst hold paths at FF:

=====  ================================================  ================================================
slack  start group                                       end group
=====  ================================================  ================================================
12.9   ``u_rob.head_data``                               ``u_rob.tail_data``
13.0   ``u_rob.skid_data``                               ``u_rob.skid_data``
13.6   ``u_regs.records_seen``                           ``u_regs.tol``
13.7   ``u_rob.skid_data``                               ``u_rob.skid_data``
13.7   ``u_issue.out_points``                            ``u_slot_alloc.spare_points``
13.7   ``u_regs.alive_seen``                             ``u_regs.cfg_rdata``
13.8   ``u_issue.s1_points``                             ``u_issue.s1_points``
13.8   ``u_rob.rec_data``                                ``u_rob.rec_data``
13.8   ``u_convert.g_value[4].u_fixed.s1_mantissa``      ``u_convert.g_value[4].u_fixed.s1_mantissa``
13.8   ``u_issue.out_points``                            ``u_issue.s1_points``
=====  ================================================  ================================================

========================  ==============  ==============
endpoint slack            setup at SS     hold at FF
========================  ==============  ==============
below 0                   0               0
0 to 10 ps                0               0
10 to 20 ps               0               5,629
20 to 30 ps               0               6,145
30 to 40 ps               4               4,374
40 to 50 ps               40              3,395
50 to 100 ps              971             4,036
100 ps and over           23,160          591
all endpoints             24,175          24,170
========================  ==============  ==============

No setup endpoint lies within 30 ps of zero, and 44 lie within 50 ps, all in
the converter-to-issue magnitude path and the lane's split loop. A faster
grade has those 39 ps to spend. Hold at FF is the opposite: 11,774 endpoints
lie within 30 ps, in line with the flow's hold repair margins of 15 ps after
the clock tree and 10 ps after global routing. An ECO that slows the clock to
a register, or speeds its data, has about 13 ps to spend before the first of
them fails.
