Signoff 9: first whole run of the speed grade
=============================================

A clean clone of commit ``4f762b8`` with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (21:47 to 22:39). It
rebuilt the reference of release 1.2's commit ``8c45145`` in ``build/ref``
(release 1.1's layout, the ECO's layout and its views, about seven minutes),
checked release 1.1's routed DEF against its hash, built the speed grade at
0.833 ns, signed it off in both configurations and ran the own checks.

::

   build/ref/build/pnr/eco.def: OK
   SIGNOFF FAIL csx (not signed off): 26 passed; failed: crossings
   SIGNOFF FAIL csx-1g2 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, crossings

Two faults, both mended before run signoff-10:

- ``crossings`` in both: the shared configuration did not list the core's
  copy ``u_regs.box_only`` among the qualified copies of ``ctrl_held``, as
  release 1.2's configuration had. Added; ``--only crossings`` on
  ``csx-1g2`` then passed 6 of 6.
- ``bench`` of ``csx-1g2``: the locked bench's box-only run fails at
  0.833 ns, in the sign-off's simulator as in the project's::

     ERROR 19795.824 ns both resets: the curve on offer was not taken as curve_ready rose (serial 814, expected 816)

  ``gatesim`` fails the same run on both netlists, and ``coverage`` and
  ``mutants`` stop on it. A probe bound into the bench from a scratch file
  (``+part=5`` alone) showed the cause, a race of the bench's bookkeeping::

     3101.574  rst_cfg_n=1          configuration released; the bench's CTRL read starts
     3102.907  rst_core_n=1         core released 1.33 ns later (40 x 0.833 - 32 ns)
     3116.115  cfg_ack=1
     3118.743  curve_ready=1        15.8 ns after the core's release; curve 793 on offer
     3120.115  cfg_ack=0            the read ends; the bench notes the curve on offer: 796
     ERROR 3123.330 ns both resets: the curve on offer was not taken as curve_ready rose (serial 793, expected 796)

  At 0.909 ns the core is released 4.36 ns after the configuration side and
  the rise comes after the read, and the run passes (configuration ``csx``,
  bench 16 of 16). The rows stand in ``tb/pending``.

Everything else passed. The speed grade's configuration at 0.833 ns::

   PASS  frozen       7 of 7 items passed      (ports, pins, pin_order, outline, M8, V8, M9: 0 changes)
   PASS  slack        36 of 36 items passed    (setup +34.3 ps SS, hold +11.2 ps FF)
   PASS  goals        3 of 3 items passed      (hair 5 of 8, latency 17 of 20, die 22,063 of 22,063 um2)

The own checks: floorplan check PASS (start 55.95%), xprop 9 passed, scan
shift 32 of 32, SLVT 17.3%, views-check and views-compare PASS at SS and FF
(4,196 values within 2.0 ps), port-latency PASS, slack reports at both
periods. The layout is the one of the trials in run speed-grade-1, DEF for
DEF.
