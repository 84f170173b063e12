Signoff 12: release 1.3.1, both grades on one layout with the corrected bench
=============================================================================

A clean clone of commit ``dd64951`` beside the locked limits, with an empty
build folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (10:51 to
12:54, 124 minutes; the machine ran nothing else but the first 5 minutes of
run race-2's table). The commit holds the corrected locked bench (review GR6)
and an empty ``tb/pending``; the RTL, model, constraints, flow and layout
scripts are those of release 1.3 (commit ``80013d1``). ``make`` ended with
status 0::

   build/ref/build/pnr/eco.def: OK
   SIGNOFF PASS csx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csx-1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both configurations compared the lock (``lock``: 3 of 3). The speed grade's
checks that the bench's race held open in run signoff-11 now pass at
0.833 ns::

   PASS  bench        16 of 16 items passed, 1518 s
   PASS  coverage     3 of 3 items passed, 1767 s
   PASS  gatesim      24 of 24 items passed, 2054 s
   PASS  mutants      2 of 2 items passed, 2400 s

``gatesim`` runs the bench list on the synthesized and on the routed netlist,
each from four start states. ``--record`` wrote ``runs/signoff.csv`` byte for
byte as runs signoff-10 and signoff-11 had (coverage and mutant scores are not
among its figures), so no recorded figure moved.

The same layout
---------------

Nothing of the design changed, and the layout is release 1.3's. The routed
DEF that both configurations read (``build/pnr/eco.def``) has the sha256 of
run signoff-11's, which that run's build folder still held::

   signoff-11  b5a0f99545e5a90d4f9f838932f483b53a5954c6b86d5b1ba87e0043404a116c
   signoff-12  b5a0f99545e5a90d4f9f838932f483b53a5954c6b86d5b1ba87e0043404a116c

They are equal, as is the synthesized netlist (``c0a2e0f5...`` in both). The
merged GDS files differ in 2,316 bytes, all in the date stamps of the library
and structure headers (386 records); with those fields zeroed both hash to
``2d97a9fb...``.

Coverage and mutants at both periods
------------------------------------

::

   csx-1g2 (0.833 ns)  lines 97.864% (779 of 796), branches 96.467% (355 of 368)
                       mutants all 100% (30 of 30 caught, 2 proved equivalent),
                       control 90% (18 of 20 caught, 2 proved equivalent)
   csx (0.909 ns)      the same figures, and the same uncovered lines and branches

The limits are 90% of lines and branches, 85% of all mutants and 70% of
control mutants. Both periods draw the same 54 mutants (32 over all lines,
22 over control), and each of the 54 has the same verdict at both periods
(``mutants.csv`` of both configurations compared row by row): in the draw
over all lines 30 caught and 2 proved equivalent, in the control draw 18
caught, 2 proved equivalent and 2 survivors. The survivors are 91 and 108,
terms of the lane's clock-gate enable (``hold_valid`` stuck at 1 and
``wr_pending`` stuck at 0 in ``lane_busy``), which no port shows: ``make
gate-check`` catches the first in every bench run, and ``make gate-proof``
proves the second equivalent (doc/design_review.rst, F1). So no mutant
survives at 0.833 ns that is caught at 0.909 ns. Three mutants (2, 28 and
29) are caught at the two periods by different first runs (``random`` seed
3 at 0.909 ns, ``resets`` seed 8 at 0.833 ns), which changes no verdict.

The ``rtl`` check notes in both configurations, as in run signoff-11, that 4
of 35,901 compare points (``g_lane[0].u_emit.s2_chord`` bits) rest on 20,000
random cycles rather than a full proof; the check passes, and ``equiv``
passes in full.

Own checks
----------

::

   floorplan check: PASS
   xprop: 9 passed, 0 failed
   scan-shift: 32 passed, 0 failed
   PASS vt mix: SLVT 17.3% of cells, limit 35.0%
   views-compare ss: PASS (104900 values within 2.0 ps)
   views-compare ff: PASS (130076 values within 2.0 ps)
   port-latency: PASS (largest difference +2.48 ps, records at SS)
   copy-reset proof: reset_1 PASS, reset_lost PASS, inverted FAIL as expected
   box-only read proof: gated PASS, ungated FAIL as expected, reach PASS
   box-only mutants: PASS, 24 mutants, 22 caught, 2 proved, 0 survived without a proof

Figures (sign-off, equal to signoff-11's): setup +34.3 ps at SS at 0.833 ns
and +95.5 ps at 0.909 ns, hold +11.2 ps at FF, shift +470 ps; power 78.4 mW
at 1.2 GHz and 73.0 mW at 1.1 GHz (estimates, 44.1 and 41.4 mW of them in
the memories); drop 1.25% at 1.2 GHz and 1.15% at 1.1 GHz (the worse rail);
54,476 synthesized and 69,437 placed cells, 9,426.9 um2; routed utilization
62.8%; frozen against release 1.1's routed DEF: 0 changes in ports, pins,
pin order, outline, M8, V8 and M9.

Release runs
------------

On the same build, each with its own output folder, side by side at seven
cores each (14:07 to 14:57)::

   signoff run signoff/csx.toml --release -j 7 --out build/signoff-release/csx
   SIGNOFF PASS csx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/csx_1g2.toml --release -j 7 --out build/signoff-release/csx-1g2
   SIGNOFF PASS csx-1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both pass their release bars, nothing open, with the sign-off record
compared (``record``: 19 of 19 figures as in ``runs/signoff.csv`` in each),
in 49 and 48 minutes. So release 1.3.1 is signed off at 1.2 GHz and at
1.1 GHz on release 1.3's layout. Tag ``v1.3.1`` marks commit ``dd64951``.
