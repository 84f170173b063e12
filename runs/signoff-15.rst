Signoff 15: all three configurations after the curve port's reset fix
======================================================================

Commit ``502b78f`` clears ``curve_ready`` from the core reset pipeline's
stage before ``rst_core`` as well as from ``rst_core``, so the curve port
takes no curve at an edge where the logic behind it is in reset. The fix is
in the RTL of every configuration, so every netlist and layout changed.
With ``build/`` a fresh link under ``/var/cache`` (a new machine, no cached
stage), the two reference layouts (release 1.2 from ``8c45145``, release 2.0
from ``8f4f2db``) and both layouts of ``502b78f`` were built side by side
from 23:45 to 23:55, four layout threads each. ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` then ran from 00:07 to 01:34 (86 minutes) on them.
Commits ``e5d4abb`` to ``7f480d3`` landed during the run. They change tests,
documents and the derivative's interface check (``e0e9e4b``), and no input
of a layout or a sign-off. The run ends with exit status 2, from the two
failures given below.

Layouts
-------

::

   e178eb4153827c28e0602e1e093f42890b9786cc7056397593d3bc31874730d3  build/synth/csx.v
   5fc2869824209b08a7aac12cf5deaf0162eb5288df4a07a3763a0ed25e9a57e9  build/pnr/eco.def
   1403ff6f877e0abcb95386f8a9769a542a849676429ce66dc53a13071591758c  build/2l/synth/csx.v
   7403811027a12a980e551af0d1b653ed8767be02f460f4f006b97ce0c82e908b  build/2l/pnr/eco.def
   build/ref/build/pnr/eco.def: OK
   build/ref-2l/build/2l/pnr/eco.def: OK

The one-lane netlist and routed DEF replace ``c0a2e0f5...`` and
``b5a0f995...`` of releases 1.3.1 and 2.0. The flow reached the routed
one-lane layout at +24.3 ps (SS, 0.833 ns) and the derivative's at +12.2 ps
(SS, 0.909 ns) by its own extraction, with no ECO beyond the flow's scripted
stage. ``runs/layout.png`` and ``runs/layout-2l.png`` are drawn from these
DEFs.

Verdicts
--------

::

   SIGNOFF PASS csx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csx-1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csx-2l: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   port-latency: PASS
   box-only mutants: FAIL, tests/mutants/box_only.toml cannot be used as it stands, no mutant run
   interface-latency: FAIL (19)

The frozen tables pass 7 of 7 items in ``csx-1g2`` (against release 1.2's
layout) and in ``csx-2l`` (against release 2.0's). ``--record`` rewrote every
row of ``runs/signoff.csv``.

The box-only mutants had not run since the register gates of
``CSX_FINE_GATING`` wrote the issue stage's mode line twice. Commit
``1f02a8a`` names the ungated branch's line, and the target then passed on
the same tree: 24 mutants, 22 caught, 2 proved, none surviving.
``2l-interface-latency`` fails, and stays a listed miss (below).

Figures
-------

==============================  ==================  ==================  ===========
figure                          ``csx-1g2``         ``csx``             ``csx-2l``
==============================  ==================  ==================  ===========
period                          0.833 ns            0.909 ns            0.909 ns
setup slack, func, SS           +31.4 ps            +73.8 ps            +26.7 ps
setup slack, shift, SS          +399 ps             +475 ps             +337 ps
hold slack, FF                  +11.4 ps            +11.4 ps            +8.8 ps
power, workload, SS             79.19 mW            73.71 mW            87.43 mW
of it in the memories           44.10 mW            41.41 mW            41.33 mW
clock network                   5.56 mW             5.10 mW             5.74 mW
static drop, VDD and VSS        1.22%, 1.32%        1.12%, 1.21%        0.93%, 1.01%
port skew, ``clk_core``, SS     17.9 ps             17.9 ps             44.7 ps
synthesized and placed cells    53,605 and 71,378   same layout         71,885 and 103,355
cell area                       9,651.9 um2         same layout         13,848.9 um2
start and routed utilization    55.77%, 63.8%       same layout         53.91%, 62.9%
coverage, lines and branches    97.9%, 96.5%        97.9%, 96.5%        99.4%, 98.9%
mutants, all and control        100%, 90%           100%, 90%           100%, 90%
==============================  ==================  ==================  ===========

Against run signoff-14 the one-lane block lost 21.7 ps of setup slack at
1.1 GHz and 2.9 ps at 1.2 GHz, and gained 225 um2 of cell area (9,426.9 um2
before) and 0.7 mW. The derivative, against run signoff-2l-22, lost 1.3 ps
of setup and 2.3 ps of hold slack and used 0.5 mW less. Its port skew is
44.7 ps against the limit of 45.5 ps: the curve input's skid registers
(``u_curve_in.spare_points``) see the clock up to 45 ps after the mean of
258.9 ps. The mutant survivors are 91 and 108 at one lane and 91 and 101 at
two, those of earlier runs: ``make gate-check`` catches 91 and ``make
gate-proof`` proves 108 redundant at one lane, and ``make
bench-lanes-faults`` catches 91 and 101 at two lanes.

Own checks
----------

=============================================  ===================================================
check                                          result
=============================================  ===================================================
``floor-check``, ``2l-floor-check``            pass, start utilization 55.77% and 53.91%
displacement report                            3,870 and 7,740 registers, worst 0.000 um
``xprop``, ``2l-xprop``                        20 and 31 passed
``scan-shift``, ``2l-scan-shift``              32 of 32 chains each
``vt-mix``, ``2l-vt-mix``                      SLVT 18.4% and 21.9% (at most 35%)
``views-check``, ``2l-views-check``            pass; models within 2.0 ps of flat timing (one lane
                                               104,900 values at SS and 155,252 at FF; two lanes
                                               104,900 and 130,076)
``port-latency``                               pass against release 1.2 (table below)
``slack-report``, ``slack-report-1g1``         reports written
``copy-reset-proof``, ``box-only-read-proof``  pass
``gate-proof-2l``                              pass
``2l-interface-latency``                       FAIL (19), below
``2l-macro-clocks``                            report below
``2l-power-units``, ``2l-idle-power``          pass; idle 7.80 mW in the views, 23.80 mW with the
                                               assumed memory power
=============================================  ===================================================

One-lane interface arrivals against release 1.2 (``make port-latency``):

::

   interface      clock     corner  registers (1.2/new)  1.2 mean ps  new mean ps  difference ps  limit ps  result
   curve          clk_core  ss      1088/1088            227.84       226.53       -1.31          5         PASS
   curve          clk_core  ff      1088/1088            136.88       139.39       +2.51          5         PASS
   records        clk_core  ss      518/518              227.36       227.81       +0.45          5         PASS
   records        clk_core  ff      518/518              138.29       137.05       -1.24          5         PASS
   frame          clk_core  ss      209/209              222.75       224.79       +2.04          5         PASS
   frame          clk_core  ff      209/209              135.51       136.04       +0.53          5         PASS
   register_port  clk_cfg   ss      71/71                90.31        91.81        +1.50          5         PASS
   register_port  clk_cfg   ff      71/71                53.21        54.08        +0.87          5         PASS

   curve hold            corner  pins (1.2/new)  1.2 ps  new ps  difference ps  limit  result
   largest table value   ss      543/543         199.34  162.41  -36.93         +0.5   PASS
   at 40 ps transitions  ss      543/543         152.70  127.88  -24.82         +0.5   PASS
   largest table value   ff      543/543         123.04  103.21  -19.83         +0.5   PASS
   at 40 ps transitions  ff      543/543         97.88   86.12   -11.76         +0.5   PASS

Release 2.1 against release 2.0
-------------------------------

``make 2l-interface-latency`` compares the means of the port registers'
clock arrival and, since ``e0e9e4b``, the two releases' timing models at
every port bit. It fails:

::

   interface      clock     corner  registers (2.0/new)  2.0 mean ps  new mean ps  difference ps  limit ps  result
   curve          clk_core  ss      1088/1088            278.56       283.35       +4.79          5         PASS
   curve          clk_core  ff      1088/1088            169.60       170.10       +0.50          5         PASS
   records        clk_core  ss      518/518              279.61       286.26       +6.65          5         FAIL
   records        clk_core  ff      518/518              169.22       173.24       +4.02          5         PASS
   frame          clk_core  ss      209/209              279.88       274.55       -5.33          5         FAIL
   frame          clk_core  ff      209/209              168.96       171.59       +2.63          5         PASS
   register_port  clk_cfg   ss      71/71                87.40        85.49        -1.92          5         PASS
   register_port  clk_cfg   ff      71/71                51.82        50.19        -1.63          5         PASS

   curve hold            corner  pins (2.0/new)  2.0 ps  new ps  difference ps  limit  result
   largest table value   ss      543/543         193.98  207.24  +13.26         +0.5   FAIL
   at 40 ps transitions  ss      543/543         148.18  173.40  +25.22         +0.5   FAIL
   largest table value   ff      543/543         133.45  127.56  -5.89          +0.5   PASS
   at 40 ps transitions  ff      543/543         108.82  110.27  +1.45          +0.5   FAIL

At every interface and both corners some port bit's setup, hold or
clock-to-output moves by more than 5 ps, the worst by 141 ps
(``frame_data[79]``'s late clock-to-output at SS). So release 2.1 keeps
release 2.0's outline, pins, pin order and straps but does not drop into
release 2.0's place by the design review's GR4 conditions, and a parent must
time it with its own models. The same comparison of the one-lane models
against release 1.2's, run by hand (``port_latency_report.py --models``),
also finds every interface moved by more than 5 ps at single ports, the worst
by 139 ps (``scan_out[28]``'s early clock-to-output at SS) and at a
functional port by 134 ps (``curve_points[337]``'s setup at SS), while its
means and curve hold pass. Release 1.2's models come from that release's
own view scripts.

Macro clocks of the derivative at SS against release 2.0 (``make
2l-macro-clocks``): the store RAMs +1.1 to +13.2 ps, the register files'
high-half clocks 86 to 105 ps early and bank 0's low-half write clock 34 ps
early. Every macro's setup and hold are met, the worst hold at FF 12.2 ps
(17.5 ps in release 2.0).

By unit (``make 2l-power-units``): the register files 18.11 mW and the store
RAMs 3.61 mW a lane, views only; clock tree 5.60 mW; lanes 7.51 and
7.64 mW; emitters 6.48 and 6.32 mW; 13,595 of 16,110 registers behind a
gate; 9,913 hold buffers (1.04 mW).
