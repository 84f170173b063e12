Race 2: the corrected locked bench's box-only reset parts over many seeds
=========================================================================

Run race-1 measured a race in the bench's own bookkeeping: in the box-only
suite's reset part with both resets and the configuration side released
first, the bench read ``CTRL`` and only then noted the curve on offer, and at
0.833 ns the core may raise ``curve_ready`` before that read returns. The
locked bench now takes the read and the note of the curve on offer at the
core release side by side (``fork ... join``), the change that race-1
measured as a proposed patch; ``tb/`` holds the locked copy, and the patch
and its ``bench-patched`` target are retired.

This run repeats race-1's measurement on the locked bench: ``make -j12
bench-race`` on commit ``474a089`` (RTL unchanged since ``80013d1``), parts 4
and 5 of the box-only suite, each alone with ``+part=N +seed=S`` for S from
1 to 60, at 0.833 and 0.909 ns, in the project's simulator, with the probe
of ``tests/race`` bound in (the core release, the end of the first register
access after the configuration release and ``curve_ready``'s first rise, in
ns from that release). The 240 runs took about 5 minutes. The table script now
exits 1 on any run that fails on the race's message ("the curve on offer
was not taken as curve_ready rose"), whichever of the two events came first,
and on a log without one verdict and one probe line.

::

   period  runs  verdict       order               core release  read end ns     ready rise ns   rise - read end ns
   0.833      1  FAIL (other)  curve_ready first    1.333 to  1.359  16.026 to 19.955  16.322 to 20.505  -1.445 to  3.335
   0.833     60  pass          curve_ready first
   0.833     59  pass          read first
   0.909      3  FAIL (other)  read first           4.373 to  4.386  16.051 to 19.926  19.833 to 24.383   2.733 to  7.618
   0.909    117  pass          read first
   other failure: 0.909 part 4 seed 22: ERROR 7306.774 ns box_only resets: no curve took TOL and CTRL from two control states, the mixed case was not exercised
   other failure: 0.909 part 4 seed 25: ERROR 7475.072 ns box_only resets: no curve took TOL and CTRL from two control states, the mixed case was not exercised
   other failure: 0.833 part 4 seed 45: ERROR 6835.038 ns box_only resets: no curve took TOL and CTRL from two control states, the mixed case was not exercised
   other failure: 0.909 part 4 seed 49: ERROR 7314.211 ns box_only resets: no curve took TOL and CTRL from two control states, the mixed case was not exercised
   bench-race: 240 runs, 0 failing on the race or unread, 4 failing on other messages

- No run fails on the race's message. At 0.833 ns ``curve_ready`` still
  rises before the read ends in 61 of 120 runs, and 60 of them pass; the
  one failure among them is the mixed-case goal below. The timing of the
  events is race-1's to the picosecond: the design and the stimulus are
  unchanged, only the bench's bookkeeping is.
- Four runs fail another of the bench's checks, the goal of its own stimulus
  that a curve takes ``TOL`` and ``CTRL`` from two control states (part 4:
  seed 45 at 0.833 ns; seeds 22, 25 and 49 at 0.909 ns). Those draws give no
  curve between the two issue stages as a control copy lands. This is a
  weakness of the locked bench and stays listed; the sign-off's seed (12)
  reaches the mixed case at both periods. These are the same four runs that
  race-1 saw with the proposed patch.

The table was seen to fail on bad input: on a folder of two logs of this run
with one ``BENCH PASS`` line replaced by the race's message and ``BENCH
FAIL``, it exited 1 ("fails on the race's message"); with the other log's
probe line removed as well, it listed that log too ("0 probe lines").
