Signoff 14: release 2.0 from one commit, all three configurations
=================================================================

A clean clone of commit ``8f4f2db`` beside the locked limits, with
``build/`` a fresh link under ``/var/cache``, ran ``make signoff THREADS=10
SIGNOFF_FLAGS=--record`` from 02:07 to 05:56 (13,727 s, 229 minutes) on an
otherwise idle machine, except for the project's partial checks of the first
30 minutes. The commit holds the new lock (``csx-2l``'s die goal, and the
locked bench with the gate check for every lane and the fill part at two
lanes), no extra bench, the derivative's views and content-stamped placement
stages. The run ends with exit status 0.

Layouts
-------

::

   b5a0f99545e5a90d4f9f838932f483b53a5954c6b86d5b1ba87e0043404a116c  build/pnr/eco.def
   c0a2e0f598abf330b5f522043ff238599440a4ff64ceeb56051b9efb71612383  build/synth/csx.v
   4c18f55fe3e6b09d28d3b2e0a312195ad9f40b129487f84057d9cb420ee89ef9  build/2l/pnr/eco.def
   b67849ba4e7fc2a6300963680f7e67a707f0dc6cc4de5da2651dfe138cfff0ab  build/2l/synth/csx.v

The one-lane layout is release 1.3.1's (routed DEF and netlist as in runs
signoff-11 to signoff-13). The derivative's equals the working build that
the partial runs after the grid fix read (run signoff-2l-1b) and the clean
rebuild of run signoff-13. ``runs/layout-2l.png`` is drawn from this DEF.

Verdicts
--------

::

   build/ref/build/pnr/eco.def: OK
   SIGNOFF PASS csx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csx-1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csx-2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the ``record`` check writes ``runs/signoff.csv`` and
compares nothing. The one-lane rows were rewritten byte for byte, so the new
locked bench moved none of their recorded figures. The file gains the 17 rows
of ``csx-2l``. The release runs compare the record (below).

``csx-2l``
----------

Excerpt of the report (``build/signoff/csx-2l``)::

   PASS  placement    4 of 4 items passed       taps 12.42 um (at most 30)
   PASS  lvs          7 of 7 items passed       0 of 1083 ports lack their label; 0 of 106784 nets open
   PASS  bench        16 of 16 items passed     fill: 800 curves taken in 833 cycles, 0 of 661 offers refused
   PASS  slack        36 of 36 items passed     setup/func/SS 0.035672 ns, curve_valid to u_curve_in.spare_points[445]
                                                hold/func/FF 0.0119 ns
   PASS  routing      6 of 6 items passed       0 of 106782 signal nets open, 0 violations, 0 shorts
   PASS  power        4 of 4 items passed       102.9 mW on test=workload,seed=1, mode func, corner SS
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed       ran 258 rules; 0 violations
   PASS  ir           2 of 2 items passed       drop/VDD 0.98206 % (at most 2); drop/VSS 1.0716 % (at most 2), 6.75 mV
   PASS  mutants      2 of 2 items passed       96.7% of all, 90.0% of control
   PASS  clocks       16 of 16 items passed     port_skew/func/SS/clk_core 0.0096 ns (at most 0.04545), 1877 port registers
   PASS  goals        5 of 5 items passed       bench_lanes 2; hair_lane_cycles_per_curve 5 (at most 8);
                                                bench_unsplit_latency_cycles 17 (at most 20); die_area_um2 34106 (at most 34106)

==============================================  ==========================================
figure                                          ``csx-2l``
==============================================  ==========================================
die, core                                       184.140 x 185.220 um (34,106.4 um2),
                                                183.708 x 184.680 um (33,927.2 um2)
setup slack, SS, func and shift                 +35.7 ps at 0.909 ns, +432.3 ps at 10 ns
hold slack, FF                                  +11.9 ps (SS +31.7 ps)
cells, synthesized and placed                   80,231 and 101,941 (the sign-off's counts)
cell area, macro area, routed utilization       13,468.7 um2, 7,348.0 um2, 61.75%
registers, scan chains                          16,110, 32 chains
wire length, vias                               1,010,233 um, 1,193,409
power, hair workload, SS                        102.9 mW: memories 52.1, clock 6.5, leakage
                                                2.5 mW (estimate)
static drop                                     0.98% VDD (6.19 mV), 1.07% VSS (6.75 mV)
mean clock arrival at the port registers        ``clk_core`` 264.7 / 199.1 / 162.2 ps at
(SS / TT / FF)                                  SS / TT / FF, ``clk_cfg`` 78.5 / 58.4 /
                                                47.0 ps
port register skew, SS                          9.6 ps on ``clk_core`` (1,877 registers),
                                                1.1 ps on ``clk_cfg`` (72)
clock slew, TT                                  35.7 ps worst (at most 60)
coverage, lines and branches                    99.4% and 99.5%
mutants, all and control                        96.7% and 90.0%
bench                                           2 lanes, 2.5 hair cycles per curve, 17
                                                cycles unsplit latency
==============================================  ==========================================

The mutants' survivors are 4, 92 and 102, those of run mutants-2l-2. Each
is a patch that ``make unit-faults`` or ``make bench-lanes-faults`` applies
and must see fail; these targets came in commit ``b02a0b0``, after this
run's commit, and were run on the working tree (run mutants-2l-2).

The project's checks of the derivative that followed passed:

* the composed gate proofs (``gate-proof-2l``: lane pending at two and three
  lanes and the dispatch, by k-induction, and the emitter gate proof);
* the floorplan check, xprop with both lanes (31 passed), scan shift (32
  chains), SLVT 21.5% of 101,941 cells (limit 35%);
* the views (``make 2l-views``) and their read-back: abstract, netlists in
  both modes, and the timing models against flat timing, 104,900 values at
  SS and 130,076 at FF, all within 2.0 ps;
* the interface arrivals (``make 2l-interface-latency``), in ps:

  ==============  =======  =======  =========
  interface       SS       FF       registers
  ==============  =======  =======  =========
  curve           278.6    169.6    1,088
  records         279.6    169.2    518
  frame words     279.9    169.0    209
  register port   87.4     51.8     71
  ==============  =======  =======  =========

The register displacement report of the views (``build/2l/views/
displacement.rpt``, written by ``flow/report_displacement.tcl`` from the
final database) lists all 7,740 lane and emitter registers. Its summary::

   emit0 control      registers     9 worst_um 0.000
   emit0 coordinate   registers   480 worst_um 0.000
   emit0 field        registers   801 worst_um 0.000
   emit1 control      registers     9 worst_um 0.000
   emit1 coordinate   registers   480 worst_um 0.000
   emit1 field        registers   801 worst_um 0.000
   lane0 control      registers   180 worst_um 0.000
   lane0 coordinate   registers  2400 worst_um 0.000
   lane1 control      registers   180 worst_um 0.000
   lane1 coordinate   registers  2400 worst_um 0.000
   registers 7740 flops 7740 no_site 0 missing 0 foreign 0 unparsed 0 over_limit 0 worst_um 0.000 mean_um 0.000 limit_um 1.0

Clock insertion delay and skew over all registers, from the flow's final
report of the routed layout (``build/2l/pnr/final.rpt``, ``flow/finish.tcl``;
its skew holds the early and late derates' difference):

=============  ====================  ====================  ================
clock          SS, min to max        FF, min to max        skew, SS / FF
=============  ====================  ====================  ================
``clk_core``   232.3 to 294.6 ps     141.7 to 178.1 ps     62.2 / 36.3 ps
``clk_cfg``    71.2 to 88.1 ps       42.2 to 52.5 ps       16.9 / 10.3 ps
=============  ====================  ====================  ================

``csx`` and ``csx-1g2``
-----------------------

Both pass on the new locked bench with every figure of release 1.3.1: setup
+95.5 ps at 0.909 ns and +34.3 ps at 0.833 ns, hold +11.2 ps, power 73.0 and
78.4 mW, drop 1.15% and 1.25%, coverage 97.9% and 96.5%, mutants 100% and
90% with survivors 91 and 108 (the lane's gate terms). At one lane the fill
part notes that it is skipped. The own checks passed: floorplan check, xprop
(20 passed), scan shift (32 chains), SLVT 17.3%, views and read-back (104,900
and 130,076 model values within 2.0 ps), port latency against release 1.2
(PASS), the one-lane interface arrivals (curve 227.1 ps at SS and 138.0 ps at
FF), slack reports (+34.31 ps and +95.53 ps setup, +11.16 ps hold), the
copy-reset and box-only read proofs, and the box-only mutants (24 mutants, 22
caught, 2 proved).

Release runs
------------

On the same build, from 05:57, the three release runs ran side by side,
each with its own ``--out``::

   signoff run signoff/csx.toml --release -j 4 --out build/release-csx          4,884 s
   SIGNOFF PASS csx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/csx_1g2.toml --release -j 4 --out build/release-csx_1g2  4,943 s
   SIGNOFF PASS csx-1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/csx_2l.toml --release -j 6 --out build/release-csx_2l    4,429 s
   SIGNOFF PASS csx-2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each compared its figures with ``runs/signoff.csv`` (``record``: 19 of 19),
and ``csx-1g2``'s frozen table against release 1.2 passed (7 of 7). So
release 2.0 is signed off in all three configurations from commit
``8f4f2db``, which tag ``v2.0`` marks.
