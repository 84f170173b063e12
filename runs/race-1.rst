Race 1: the locked bench's box-only reset parts over many seeds
================================================================

Run signoff-9 traced the speed grade's one failing bench run
(``+test=box_only_suite +seed=12`` at 0.833 ns) to a race in the bench's own
bookkeeping, on one seed. This run measures the race over 60 seeds at both
periods, on the RTL of commit ``2c490da`` (no design change since), with
``make -j4 bench-race``: parts 4 and 5 of the box-only suite (the two parts
with resets), each alone with ``+part=N +seed=S`` for S from 1 to 60, in the
project's simulator. A probe bound into the bench from ``tests/race``, not
part of the design or the bench, prints for the reset of both domains with
the configuration side released first, in ns from that release: the core
release, the end of the bench's ``CTRL`` read (the first ``cfg_ack`` fall)
and ``curve_ready``'s first rise. ``+part=4 +seed=12`` and ``+part=5
+seed=12`` are the parts of the sign-off's run; part 5 repeats signoff-9's
failure to the picosecond (serial 793, expected 796, at 3,123.330 ns).

The bench's part, as signoff-9 gives it: it releases the configuration side,
releases the core ``40 x T - 32`` ns later (the two minimum reset lengths),
reads ``CTRL`` at once, and notes the curve on offer only when the read has
returned; it then requires that curve to be the one taken as ``curve_ready``
rises. The specification lets ``curve_ready`` rise once the first control
copy has landed after the core reset, which takes the configuration side's
synchronizer and the core's, and says nothing of the register port.

Locked bench
------------

::

   period  runs  verdict       order               core release  read end ns     ready rise ns   rise - read end ns
   0.833     61  FAIL          curve_ready first    1.333 to  1.359  16.026 to 19.955  16.322 to 20.505  -1.445 to  3.335
   0.833     59  pass          read first
   0.909      3  FAIL (other)  read first           4.373 to  4.386  16.051 to 19.926  19.833 to 24.383   2.733 to  7.618
   0.909    117  pass          read first
   bench-race: 240 runs, 0 unexplained

- At 0.833 ns, 61 of 120 runs fail, every one on the race's message
  ("the curve on offer was not taken as curve_ready rose") and every one
  with ``curve_ready`` rising before the read ends; every run with the read
  ending first passes. Which comes first follows the phase of ``clk_cfg``
  against the releases, which each seed draws: the read ends 16.0 to 20.0 ns
  after the configuration release, ``curve_ready`` rises 16.3 to 20.5 ns
  after it.
- At 0.909 ns the core is released 3 ns later, ``curve_ready`` rises 2.7 to
  7.6 ns after the read's end in all 120 runs, and the race does not occur.
- Three runs at 0.909 ns (part 4, seeds 22, 25 and 49) fail on another of
  the bench's checks: "no curve took TOL and CTRL from two control states,
  the mixed case was not exercised", a goal of the bench's own stimulus that
  those draws do not reach. The sign-off's seed reaches it at both periods.

So the locked bench fails at 0.833 ns for about half of all seeds on the
RTL, and the sign-off's seed is among them. The table
exits 1 on a run that the race does not explain (a run failing on the race's
message with the read first, a run with ``curve_ready`` first that passes,
or a log without one verdict and one probe line); it did so on a copy of the
logs with one probe line's sign changed and another's line removed (2
unexplained).

A bench with the read beside the release
----------------------------------------

``tests/race/read_beside_release.patch`` changes three lines of a copy of the
bench: the ``CTRL`` read and the note of the curve on offer at the core's
release run side by side (``fork ... join``), as the bench's other branch
already notes the curve before its read. It is a proposed change to the
locked bench; no sign-off uses it. The same 240 runs with that copy::

   period  runs  verdict       order               core release  read end ns     ready rise ns   rise - read end ns
   0.833      1  FAIL (other)  curve_ready first    1.333 to  1.359  16.026 to 19.955  16.322 to 20.505  -1.445 to  3.335
   0.833     60  pass          curve_ready first
   0.833     59  pass          read first
   0.909      3  FAIL (other)  read first           4.373 to  4.386  16.051 to 19.926  19.833 to 24.383   2.733 to  7.618
   0.909    117  pass          read first
   bench-race: 240 runs, 0 unexplained

No run fails on the race's message; the four failures are the mixed-case
goal above (part 4, seed 45 at 0.833 ns, and the same three at 0.909 ns).
With ``--patched`` the table exits 1 on any race failure, and did so on the
patched logs with one locked log added. ``make bench-patched`` ran the
design's twelve bench runs with the patched copy: all twelve pass at
0.833 ns and at 0.909 ns (``BENCH_PERIOD=0.909``), the box-only suite with
``+seed=12`` included.

The speed grade's pending rows in ``tb/pending`` stand: the sign-off runs
the locked bench.
