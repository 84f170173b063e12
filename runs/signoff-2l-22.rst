Signoff 2l-22: release 2.1's derivative signed off
==================================================

The working tree at commit ``63c42b9`` (with the scan table fix of
``50cc805``, which no sign-off input reads) ran ``make 2l-signoff
THREADS=10 SIGNOFF_FLAGS=--record`` from 13:31 to 14:31 (59 minutes), beside
the project's own checks of the same layout. Make rebuilt nothing but the
layout, from the frame buffer fix of ``c3a8fdb`` and the derivative's tree
options of ``63c42b9``.

::

   fceba3f7af5a2ab00db98f8d496283b72b7d3b2ea1541c43e457c8226ea2efc5  build/2l/pnr/eco.def
   e435dd6f5b15cfd4d7df60a1e76fc18ff375c2960ac89a1f3fe4ef2e439ed17f  build/2l/synth/csx.v
   build/ref-2l/build/2l/pnr/eco.def: OK

Verdict
-------

::

   PASS  frozen       7 of 7 items passed, 570 s
   PASS  rtl          7 of 7 items passed, 1827 s
   PASS  power        4 of 4 items passed, 2146 s
   PASS  mutants      2 of 2 items passed, 2564 s
   SIGNOFF PASS csx-2l: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``--record`` rewrote ``csx-2l``'s rows of ``runs/signoff.csv``; the
release run compares them.

Figures
-------

============================  ===========  ===========
figure                        release 2.0  this run
============================  ===========  ===========
power on the workload, SS     102.88 mW    87.89 mW
internal power                63.30 mW     49.47 mW
switching power               21.07 mW     19.63 mW
leakage power                 2.52 mW      2.79 mW
clock power                   6.54 mW      5.75 mW
sequential power              22.76 mW     18.58 mW
combinational power           21.46 mW     22.22 mW
macro power                   52.13 mW     41.34 mW
setup slack, func, SS         +35.7 ps     +28.0 ps
setup slack, shift, SS        +432 ps      +444 ps
hold slack, FF                +11.9 ps     +11.1 ps
static drop, worse rail       1.07%        1.10%
port skew, ``clk_core``       9.6 ps       35.0 ps
worst clock slew              35.7 ps      30.8 ps
synthesized cells             80,231       71,959
placed cells                  101,941      103,248
coverage, lines               99.4%        99.4%
coverage, branches            99.5%        98.9%
mutants, all                  96.7%        96.7%
mutants, control              90%          90%
============================  ===========  ===========

Power is 14.6% below release 2.0 and 4.7 mW under the target of 92.6 mW.
The port skew limit is 45.5 ps (5% of the period); the gated stages behind
the ports spread the port registers' arrivals more than in 2.0. The three
mutant survivors (4, 91 and 101) are those of release 2.0, each caught by
``make unit-faults`` or ``make bench-lanes-faults`` (run mutants-2l-2).

Own checks on the same layout
-----------------------------

=====================================  ==========================================
check                                  result
=====================================  ==========================================
``2l-floor-check``                     pass, start utilization 53.95% (at most 56.0%)
displacement report                    7,740 registers, worst 0.000 um
``2l-scan-shift``                      32 of 32 chains (after ``50cc805``)
``2l-xprop``                           31 passed
``2l-vt-mix``                          SLVT 23.0% (at most 35%)
``gate-proof-2l``                      proofs pass, both faults fail as required
``2l-views``, ``2l-views-check``       pass; models within 2.0 ps of flat timing
                                       (104,900 values at SS, 130,076 at FF)
``2l-interface-latency``               every interface within 4.4 ps of 2.0
``2l-macro-clocks``                    report below
``2l-idle-power``                      7.79 mW views, 23.79 mW with memories
=====================================  ==========================================

The scan table stopped at a ``CKINVDCx16`` that repair put on chain 7 and
failed (514 flops on no chain) until ``50cc805`` let it follow the kit's
clock inverters. Macro clocks at SS against release 2.0: read clocks
-5.6 to +7.3 ps, write clocks of three register files 45 to 49 ps early,
store RAMs -42 to +14 ps; slew 51.9 to 53.2 ps; worst macro hold at FF
15.8 ps (17.5 ps in 2.0). The flow's final report gives ``clk_core``
211.3 to 309.2 ps at SS and 127.6 to 179.4 ps at FF, ``clk_cfg`` 71.9 to
88.3 ps and 42.1 to 51.9 ps.

By unit (``make 2l-power-units``): the register files 18.11 mW and the
store RAMs 3.61 mW each lane, views only; clock tree 5.61 mW; converter,
issue, allocator and dispatch 5.67 mW; lanes 7.53 and 7.68 mW; emitters
6.49 and 6.50 mW; 13,595 registers behind a gate; 8,587 hold buffers
(0.886 mW).
