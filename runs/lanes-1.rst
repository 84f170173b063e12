Lanes 1: the locked bench at two lanes and its proposed patch
=============================================================

The two-lane derivative (``csx-2l``, ``CSX_LANES`` = 2, ``clk_core`` at
0.909 ns) runs the locked bench unchanged, and two of its gaps show there.
The clock-gate check reads lane 0 and emitter 0 only, so a lane 1 gate that
stays open in idle cycles passes. No part fills a lane's queue at two lanes,
because the lanes share the 256 reorder-buffer slots: the locked fill test
brought the queues to at most 52 and 49 curves, below the room limit of 60
(the patched gate-check top's queue note on the locked bench, seed 5). A
dispatch that does not skip a lane without room therefore passes every run
of the locked bench.

The proposed change is a patch to the locked bench (``tests/lanes/lanes.patch``),
which ``tests/lanes/lanes.mk`` applies to copies under ``build/lanes/tb``, so
``tb/`` stays as it is. The gate check monitors and asserts every lane and
emitter in a generate loop and prints one ``GATES`` line per lane, with a note
of the highest queue count per lane. The fill test reads ``ID`` while its first
round runs and, when ``ID`` reports two lanes, adds a part at its end: after a
core reset dispatch alternates, so lane 0 takes 300 depth-1 curves with a
depth-2 curve in ten while lane 1 takes depth-0 curves, then 200 depth-0
curves follow and then 200 curves with a depth-3 curve in eight. While the
first 800 curves are offered, the bench counts every offer refused while the
slots in use, by its own count of accepted slots and transferred records, are
240 or fewer, so that the allocator has room for any curve. The frame port is
held ready and lane 1 stays below its limit in that window, so a refusal there
can only come from dispatch waiting for the full lane, and the part fails on
any. At one lane the part prints a note that it is skipped.

Commands, in the project's simulator with three runs side by side, on
commit ``4d3e108``, whose ``rtl/`` and ``tb/`` are those of ``8f3c3a8``. The
first run of ``bench-lanes`` and ``make gate-check`` came before those commits,
on a working tree with the same ``rtl/`` and ``tb/``::

   make -f Makefile -f tests/lanes/lanes.mk bench-lanes
   make -f Makefile -f tests/lanes/lanes.mk bench-lanes-faults
   make gate-check

Results
-------

The five sets of ``bench-lanes`` all pass, in both runs of the target. The
wall time is the sum over a set's twelve runs, each with four simulator
threads and three runs side by side, and it moved by up to 4 s between the
two runs.

========================  ======  ===========  ======  ===============
set                       lanes   period (ns)  pass    time (s), runs
========================  ======  ===========  ======  ===============
patched bench             1       0.833        12/12   16.0, 15.5
patched bench             1       0.909        12/12   14.6, 17.8
patched bench             2       0.909        12/12   16.9, 20.4
patched gate check        1       0.909        12/12   15.2, 19.3
patched gate check        2       0.909        12/12   17.5, 21.1
========================  ======  ===========  ======  ===============

At one lane the twelve ``GATES`` lines of the patched gate check are byte for
byte those of ``make gate-check`` on the locked bench. The whole logs differ
only in the two notes and, in the fill run, one more passed check (the ``ID``
read). The fill run at two lanes::

   NOTE lanes: 800 curves taken in 833 cycles, 0 of 661 offers refused with slots to spare
   GATES lane 0: 4846 cycles closed, 6449 open (6334 outside reset); emitter 0: 4770 closed, 6525 open (6410 outside reset)
   GATES lane 1: 5453 cycles closed, 5842 open (5727 outside reset); emitter 1: 5173 closed, 6122 open (6007 outside reset)
   NOTE lane 0 queue: at most 61 curves, 69 cycles with 60 or more, 0 cycles with both stack words and 59 or more
   NOTE lane 1 queue: at most 61 curves, 48 cycles with 60 or more, 6 cycles with both stack words and 59 or more

Each fault patch is applied to a copy of ``rtl/`` and run at two lanes in the
fill test, under the patched bench and then under the locked one.

=========================  ==================================  ===============================================================
fault                      locked bench, 12 runs at two lanes  patched bench, fill test (first message)
=========================  ==================================  ===============================================================
dispatch_ignores_room      12 pass                             caught: watchdog, no transfer for 2000 clk_core cycles
dispatch_waits_for_turn    12 pass                             caught: lanes: 208 offers refused with slots to spare
lane1_gate_open            12 pass (gate check)                caught: lane 1 clock gate passed 1 edges ... terms were 0
=========================  ==================================  ===============================================================

``dispatch_ignores_room`` sends each curve to the lane whose turn it is, so
the full queue overflows and curves are lost. The records then stop, and the
part's watchdog ends the run. ``dispatch_waits_for_turn`` holds the curve until that
lane has room, which loses nothing and only slows acceptance (1009 cycles for
the 800 curves), and only the refusal count catches it. ``lane1_gate_open``
holds lane 1's gate open through its test enable.

Open points
-----------

- Lane 0 is at the room limit for only 34 cycles of the 833-cycle window, as
  a probe top outside the patch showed, while lane 1 reached at most 46. With
  dispatch correct, the lane at its limit takes whatever curve comes next, so
  its queue soon holds depth-0 curves, and the 256 shared slots do not allow
  a longer hold with depth-1 curves.
- The part's timing depends on the depths alone, so it is the same for every
  seed: the fill run at seeds 1, 2, 5, 9 and 23 gave the same note lines. On
  the trial copy that the part was taken from, 240 or 270 pairs in place of
  300 made the correct RTL refuse 3 to 72 offers, in runs where lane 1 also
  held 60 or more curves for 17 to 330 cycles. Those refusals were not traced
  further, and 300 pairs were chosen because they give none. A change of lane
  timing can therefore make the refusal check fail on correct RTL, which then
  needs a new count of pairs.
- Both stack words were in use with the queue at 59 or more only in lane 1,
  for 6 cycles, and only in the depth-3 part behind the window.
- The 40-second budget was judged in the project's simulator. An own
  Verilator 5.046 build of the patched bench at two lanes (``--binary
  --timing``, not signoff's command line) took 7.4 minutes to build, and its
  twelve runs at 0.909 ns passed in 3.1 s together, with the same note line
  from the fill run. The two-lane gate check ran at 0.909 ns only, and the
  one-lane sets were not built in Verilator.
- ``signoff run`` was not run with the proposed extra bench of ``csx-2l``. Its
  entry was read by ``signoff validate`` only, and coverage and mutants at two
  lanes were not run.
