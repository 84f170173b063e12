Signoff 10: release 1.3 candidate, both grades on one layout
===========================================================

A clean clone of commit ``55adbf8`` with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 54 minutes (22:35 to
23:29): the reference of release 1.2's commit ``8c45145`` and the hash check
of release 1.1's routed DEF, the layout at 0.833 ns (DEF equal to run
signoff-9's), both sign-offs and the own checks. ``make`` ended with exit 0::

   build/ref/build/pnr/eco.def: OK
   SIGNOFF PASS csx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN csx-1g2 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults, record

``csx-1g2`` is open only on the rows of ``tb/pending``: the locked bench's
box-only run at 0.833 ns (run signoff-9 gives the race) and the checks that
stop on it. The lock was not compared, because the clone lay outside the
folder that holds it; ``signoff lock`` in the project passes. The release
runs (``--release``) were not made.

Own checks::

   floorplan check: PASS (start 55.95%, die 150.768 x 146.340 um)
   xprop: 9 passed, 0 failed
   scan-shift: 32 passed, 0 failed
   PASS vt mix: SLVT 17.3% of cells, limit 35.0%
   views-compare ss: PASS (4196 values within 2.0 ps)
   views-compare ff: PASS (4196 values within 2.0 ps)
   port-latency: PASS (largest difference +2.48 ps, records at SS)
   copy-reset proof: reset_1 PASS, reset_lost PASS, inverted FAIL as expected
   box-only mutants: PASS, 24 mutants, 22 caught, 2 proved

Figures (sign-off): setup +34.3 ps at SS at 0.833 ns and +95.5 ps at
0.909 ns, hold +11.2 ps at FF, shift +470 ps; power 78.4 mW at 1.2 GHz and
73.0 mW at 1.1 GHz (estimates); drop 1.24%/1.25% and 1.14%/1.15%; 54,476
synthesized and 69,437 placed cells, 9,426.9 um2; routed utilization 62.8%;
coverage 97.9%/96.5% and mutants 100%/90% at 0.909 ns; frozen against
release 1.1's routed DEF: 0 changes in ports, pins, pin order, outline, M8,
V8 and M9.
