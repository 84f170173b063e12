Mutants 2l-2: the survivors of ``csx-2l`` on the locked bench
=============================================================

With the bench change in the lock, the locked bench is ``csx-2l``'s own
bench, and its mutants count the fill part at two lanes. A partial sign-off,
``signoff run signoff/csx_2l.toml -j 6 --only
lock,design,bench,coverage,mutants,gatesim``, on the working tree with the
new lock taken and the extra bench removed (the bench and configuration of
commit ``8e15861``) and the derivative's netlist of the build since commit
``0facb61`` (``b67849ba...``), gave:

==============================  ================================
check                           result
==============================  ================================
lock, design                    pass (3 of 3, 14 of 14)
bench                           16 of 16; 2 lanes, 2.5 hair cycles
                                per curve, 17 cycles latency
coverage, lines and branches    99.4% and 99.5%
gate simulation                 24 of 24
mutants, all and control        96.7% and 90.0%
==============================  ================================

The sign-off's draw is the one of run signoff-2l-1 (the same mutant numbers).
Of its 52 mutants, 47 were caught, 2 were proved equivalent by the sign-off
(16 and 101), and 3 survived. Mutant 100 (lane 1's ``hold_after`` inverted),
which the former locked bench passed, is now caught by the locked bench's
fill run (``+test=fill +seed=5``). The three survivors are those of run
signoff-2l-1 besides 100:

=======  ==========  ==================================================  ============================================
mutant   draw, lane  change                                              caught by
=======  ==========  ==================================================  ============================================
4        all, 1      ``queue_stored`` bit 1 stuck at 0 in                the lane drain unit bench (``make
                     ``second_valid`` while one stack word is in use     unit-faults``): a depth-2 curve takes 6
                                                                         cycles where 5 are allowed
92       control, 0  ``hold_valid`` stuck at 1 in ``lane_busy``          the locked gate check at two lanes (``make
                                                                         bench-lanes-faults``): lane 0's gate passes
                                                                         an edge in a cycle whose terms are all 0
102      control, 1  ``in_valid`` stuck at 1 in lane 1's gate enable     the locked gate check at two lanes, on lane
                                                                         1's gate
=======  ==========  ==================================================  ============================================

Mutant 4 changes only the time at which a curve's leaves leave the lane (run
mutants-2l-1 describes it); its twin in lane 0 is caught by the locked bench.
Mutants 92 and 102 change only when a clock gate is open, which no port
shows, and the sign-off's mutants do not run the gate check. None of the
three is equivalent.

Each survivor is now a patch that the project's checks apply to a copy of
``rtl/`` and that must fail:

* ``tests/unit/faults/second_read_skipped.patch`` (mutant 4, in every lane's
  instance, since the unit bench holds one lane) under ``make unit-faults``;
* ``tests/lanes/faults/lane0_busy_hold_stuck.patch`` (mutant 92) and
  ``tests/lanes/faults/lane1_gate_in_valid_stuck.patch`` (mutant 102), each
  confined to its lane by a parameter, under ``make bench-lanes-faults``,
  which runs the fill test under the locked gate-check top at two lanes.

Both targets are in ``make check`` and CI. With the patches added on commit
``8f4f2db``, ``make unit-faults`` printed::

   caught second_read_skipped by csx_lane_drain_tb: ERROR: tests/unit/csx_lane_drain_tb.sv:165: depth 2, 3 curves: curve 0 took 6 cycles, allowed 5 to 5

and ``make bench-lanes-faults`` caught all five of its faults::

   caught  dispatch_ignores_room ... watchdog: no transfer for 2000 clk_core cycles with 511 curves queued, ...
   caught  dispatch_waits_for_turn ... lanes: 208 offers refused with slots to spare, ...
   caught  lane1_gate_open ... lane 1 clock gate passed 1 edges at the end of a cycle whose gate terms were 0
   caught  lane0_busy_hold_stuck ... lane 0 clock gate passed 1 edges at the end of a cycle whose gate terms were 0
   caught  lane1_gate_in_valid_stuck ... lane 1 clock gate passed 1 edges at the end of a cycle whose gate terms were 0

``make unit-faults`` failed, as it must, when its patch was replaced by one
that leaves ``second_valid`` as it is (``MISSED second_read_skipped``).

The one-lane configuration ``csx`` on the same locked bench (``--only
lock,design,bench,coverage,mutants``) gave bench 16 of 16, coverage 97.9% and
96.5%, and mutants 100% and 90%, with survivors 91 and 108, the two clock-gate
terms of release 1.3.1 (``make gate-check`` catches the first, ``make
gate-proof`` proves the second redundant). These are release 1.3.1's figures.
