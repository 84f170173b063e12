Mutants 2l-1: the four survivors of run signoff-2l-1
====================================================

Run signoff-2l-1 of the two-lane derivative (``csx-2l``, ``CSX_LANES`` = 2,
``clk_core`` at 0.909 ns) left four mutants alive, three of them in the
control draw. That run was made on commit ``4d3e108``, before the proposed
bench change became an extra bench of ``csx-2l``, so its mutants were judged
by the locked bench alone. Its report lists only ``tb/csx_tb.sv`` and
``tb/csx_tb_pkg.sv`` among its bench inputs, and no run in its mutants folder
names the patched copy.

Each mutant was rebuilt by hand from the sign-off's description and its
mutated netlist. The copy of ``rtl/`` under ``build/survivors/NUMBER/rtl``
gives ``csx_lane`` a parameter that switches the change on and sets it in the
named lane only, and ``build/survivors/NUMBER/unit/csx_lane.sv`` has it always
on for the unit benches. In the netlist, mutant 100 inverts the output of the
``hold_after`` register for every reader, the register's own hold path
included, and the copy does the same.

=======  ==========  ==================================================  ===================
mutant   draw, lane  change                                              kind of difference
=======  ==========  ==================================================  ===================
4        all, 1      ``queue_stored`` bit 1 stuck at 0 in                timing at the lane's
                     ``second_valid`` while one stack word is in use     leaf port
92       control, 0  ``hold_valid`` stuck at 1 in ``lane_busy``          clock gate only
100      control, 1  ``hold_after`` inverted                             leaf order and timing
102      control, 1  ``in_valid`` stuck at 1 in the gate enable          clock gate only
=======  ==========  ==================================================  ===================

What each mutant changes
------------------------

Mutant 4 drops the read ahead of the queue head when exactly two stored
curves wait behind a stack word that is being taken. The read is then issued
one cycle later, once the stack is empty, and the next curve reaches the
current-segment register a cycle late. ``csx_lane_tb``, which checks the
value and order of every leaf, passes on it. A probe outside the project ran
the real and the mutated lane side by side on the same random stimulus for
60,000 cycles. The condition came up 29 times, and the leaf ports differed in
1,470 cycles, first at cycle 42, where the mutant's leaf came one cycle after
the real one. No bench of the whole block caught the shift, because the
reorder buffer restores the order and no part holds the block to an exact
cycle count.

Mutant 92 keeps lane 0's clock gate open in every cycle, and mutant 102 does
the same for lane 1. Neither changed a result in the bench runs below.

Mutant 100 shows the hold register first, so the right leaf of a narrow
split leaves ahead of the left one. While the leaf port is stalled the
inverted register toggles, so a held leaf can also change before it is taken.
By the register's logic, which was read and not measured, a depth-1 curve
then holds the current-segment register for three cycles where the
specification's lane schedule gives two.

Commands
--------

All runs used the project's simulator at two lanes and 0.909 ns, with four
threads a run and at most three runs side by side, on the working tree at
commits ``bd7d48a`` and ``befb79c``, which have the same ``rtl/``, ``tb/`` and
``tests/``, with ``tests/lanes/lanes.patch`` unchanged. The patched
copies were built with ``make bench-lanes-tb LANES_DIR=build/survivors/lanes``.
The twelve bench runs under the patched bench, the patched gate check and the
locked gate check were given to ``tests/lanes/lanes_runs.py`` with the
command lines of ``tests/lanes/lanes.mk``, the mutant's copy of ``rtl/`` in
place of ``rtl/``. The unit benches of the lane ran alone against each
mutant's ``csx_lane.sv``, with the rest of ``rtl/`` as ``make unit`` reads
it::

   make unit CHECKS_DIR=build/survivors/checks
   make bench-lanes LANES_DIR=build/survivors/lanes LANES_PARALLEL=2

Results
-------

The new unit bench ``csx_lane_drain_tb`` queues curves of one depth behind a
stalled leaf port, 3, 4, 5, 9, 30 and 58 curves at each depth from 0 to 3,
and then drains them with the port ready and no arrivals. It checks every
leaf's value and order, and from the second curve on it requires the gap
between first leaves to be exactly 2, 5 and 11 cycles at depths 1 to 3 (the
current-segment register's count in the specification, section Lane
schedule) and 1 or 2 cycles at depth 0, where a read from the store needs
two cycles to reach the register.

=======  ================  ===============  ================  ===============  =====================
mutant   patched bench,    patched gate     locked gate       ``csx_lane_tb``  ``csx_lane_drain_tb``
         12 runs           check, 12 runs   check, 12 runs
=======  ================  ===============  ================  ===============  =====================
4        12 pass           12 pass          12 pass           pass             FAIL
92       12 pass           12 FAIL          12 FAIL           pass             pass
100      11 pass, fill     11 pass, fill    12 pass           FAIL             FAIL
         fails             fails
102      12 pass           12 FAIL          12 pass           pass             pass
=======  ================  ===============  ================  ===============  =====================

The first failing message of each::

   4    depth 2, 3 curves: curve 0 took 6 cycles, allowed 5 to 5
   92   ERROR 72.800 ns lane 0 clock gate passed 1 edges at the end of a cycle whose gate terms were 0
   100  ERROR 10507.315 ns lanes: 37 offers refused with slots to spare, dispatch did not pass curves to the lane with room
   100  ERROR: tests/unit/csx_lane_tb.sv:138: leaf changed or dropped while waiting for ready
   102  ERROR 72.800 ns lane 1 clock gate passed 1 edges at the end of a cycle whose gate terms were 0

Mutant 100's fill run under the patched bench reported ``800 curves taken in
875 cycles, 37 of 692 offers refused with slots to spare``, against 833
cycles and none refused on the real RTL. Mutant 4's fill run gave the real
RTL's note unchanged. ``csx_lane_tb`` compared 16,666 leaves on mutant 100
with 16,129 errors, and ``csx_lane_drain_tb`` 1,635 leaves with 1,817 errors.

On the real RTL, ``make unit`` passed all seven benches, and
``csx_lane_drain_tb`` compared 1,635 leaves and 412 curve gaps without an
error. ``make bench-lanes`` passed its five sets, 12 of 12 runs each, with
17.9 to 19.4 s of wall time summed over each set's runs.

Catching each survivor
----------------------

- Mutant 4 is caught only by ``csx_lane_drain_tb``. No bench of the whole
  block catches it.
- Mutant 92 is caught by both gate checks. They reach inside the block, so
  the sign-off's mutants check does not run them.
- Mutant 100 is caught by the patched fill test, which an extra bench now
  brings into the sign-off, and by ``csx_lane_tb`` and ``csx_lane_drain_tb``.
- Mutant 102 is caught by the patched gate check only, which the sign-off's
  mutants check does not run either.

No survivor is an equivalent, so no proof was written. The proposed bench
change needed no new part.

Open points
-----------

- Mutant 4 fails one of the new bench's 412 gaps, the round of three depth-2
  curves, because in longer queues the head has already been read when the
  stack word is taken. The schedule depends on the depths alone, so the
  failure should repeat at every seed, which was not tried. Rounds of two to eight curves of mixed
  depths were tried and dropped, because the real RTL failed the same rule
  there (800 of 1,667 gaps, for example 10 cycles after a depth-3 curve). When
  depths differ, a curve's first leaf can wait behind the previous curve's
  held right leaf or overtake its schedule, so the gap between first leaves is
  not the previous curve's count. A rule for mixed queues would have to watch
  the current-segment register itself, and none was written. The first try of
  those rounds ran for 30 minutes without finishing and was stopped. Its list
  of depths was never cleared, so it most likely outgrew the queue's room.
  With the list cleared the same rounds finished in under 90 s.
- Mutant 100's fill failure is reported as a dispatch fault, although the
  dispatch is unchanged. Lane 1's slower narrow splits were not traced to the
  refusals.
- Mutants 92 and 102 remain survivors of the sign-off's own count, because
  the gate checks are not among its benches.
- The sign-off's mutants check was not rerun, with or without the extra
  bench, so its figures for ``csx-2l`` are still those of run signoff-2l-1.
  The mutants were run from hand-made RTL copies, not from the sign-off's
  mutated netlist, and not at one lane.
