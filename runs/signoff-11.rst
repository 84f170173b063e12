Signoff 11: release 1.3, both grades on one layout, and the release runs
========================================================================

A clean clone of commit ``80013d1`` beside the locked limits, with an empty
build folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (04:08 to
06:47, 159 minutes): the reference of release 1.2's commit ``8c45145`` and the hash
check of release 1.1's routed DEF, the layout at 0.833 ns, both sign-offs and
the own checks. The run shared the machine with a CI run for its first half
hour and with the release runs for its last part, which made it slower than
run signoff-10. ``make`` ended without an error (its exit status was not kept)::

   build/ref/build/pnr/eco.def: OK
   SIGNOFF PASS csx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN csx-1g2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

The lock was compared this time (``lock``: 3 of 3 in both), since the clone
lay beside the folder that holds it. ``--record`` wrote ``runs/signoff.csv``
byte for byte as run signoff-10 had, so every recorded figure of both
configurations (slack, cells, area, wire length, power, endpoints) is
unchanged on this machine. ``csx-1g2`` is open only on the rows of
``tb/pending``: the locked bench's box-only run at 0.833 ns and the checks
that stop on it (run race-1 measures the race)::

   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed

The ``rtl`` check (RTL against the netlist) notes, in both configurations,
that 4 of 35,901 compare points (``g_lane[0].u_emit.s2_chord`` bits) rest on
20,000 random cycles rather than a full proof; the check passes, and
``equiv`` passes in full.

Own checks::

   floorplan check: PASS
   xprop: 9 passed, 0 failed
   scan-shift: 32 passed, 0 failed
   PASS vt mix: SLVT 17.3% of cells, limit 35.0%
   views-compare ss: PASS (104900 values within 2.0 ps)
   views-compare ff: PASS (130076 values within 2.0 ps)
   port-latency: PASS (largest difference +2.48 ps, records at SS)
   copy-reset proof: reset_1 PASS, reset_lost PASS, inverted FAIL as expected
   box-only read proof: gated PASS, ungated FAIL as expected, cover reached
   box-only mutants: PASS, 24 mutants, 22 caught, 2 proved, 0 survived without a proof

The model comparison now covers the tables: 25 points at SS (transitions 0,
40, 80 and 160 ps, loads 2.88 to 92.16 fF, and the constraints' 40 ps and
5 fF) and 31 at FF (20 ps as well), largest difference 0.96 ps at SS and
0.56 ps at FF.

Release runs
------------

On the same build, each with its own output folder, side by side at six
cores each::

   signoff run signoff/csx.toml --release -j 6 --out build/signoff-release/csx
   SIGNOFF PASS csx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/csx_1g2.toml --release -j 6 --out build/signoff-release/csx-1g2
   SIGNOFF FAIL csx-1g2 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

The 1.1 GHz grade passes its release bars in 70 minutes, the sign-off record
included (``record``: 19 of 19 figures as in ``runs/signoff.csv``). The speed
grade's release run fails exactly the four checks that ``tb/pending`` holds
open, since the release bars allow nothing open; its record (``record``: 19
of 19), frozen table and every other check pass. So release 1.3 is signed off at
1.1 GHz and not at 1.2 GHz.

Figures (sign-off): setup +34.3 ps at SS at 0.833 ns and +95.5 ps at
0.909 ns, hold +11.2 ps at FF, shift +470 ps; power 78.4 mW at 1.2 GHz and
73.0 mW at 1.1 GHz (estimates); drop 1.25% at 1.2 GHz and 1.15% at 1.1 GHz
(the worse rail); 54,476 synthesized and 69,437 placed cells, 9,426.9 um2;
routed utilization 62.8%; coverage 97.9%/96.5% and mutants 100%/90% at
0.909 ns; frozen against release 1.1's routed DEF: 0 changes in ports, pins,
pin order, outline, M8, V8 and M9.
