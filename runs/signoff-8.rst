Signoff 8: release 1.2, release 1.1 plus ECO 1
===============================================

A clean clone of commit ``8c45145`` with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 52 minutes. It rebuilt
the 1.1 database from the frozen RTL and scripts, signed it off with
``signoff/csx.toml``, ran the project's checks and views on it, then checked
the rebuilt routed DEF against run signoff-7's hash, ran ECO 1 and signed off
the ECO's layout with ``signoff/csx_eco.toml``, followed by the ECO's own
checks, the mutants of its changed lines, the proof for its survivors and its
views. Both configurations passed; the lock was not compared, because the
clone lay outside the folder that holds it::

   SIGNOFF PASS csx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS csx-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The ECO configuration's frozen comparison against the 1.1 routed DEF::

   PASS  frozen       11 of 11 items passed
   figures: cells_added=9 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=39

The own checks on the ECO's layout::

   floorplan check: PASS
   xprop: 9 passed, 0 failed
   scan-shift: 32 passed, 0 failed
   PASS vt mix: SLVT 15.1% of cells, limit 35.0%
   mutants: 24 in changed lines, 22 caught, 2 survived with a proof, 0 survived without one, 0 not applied
   SBY [build/eco/formal/copy_reset_inverted] DONE (FAIL, rc=0)
   SBY [build/eco/formal/copy_reset_reset_1] DONE (PASS, rc=0)
   SBY [build/eco/formal/copy_reset_reset_lost] DONE (PASS, rc=0)
   views-compare ss: PASS (4196 values within 2.0 ps)
   views-compare ff: PASS (4196 values within 2.0 ps)

The rebuild gave the layout of run signoff-7, as its DEF hash showed, and
the 1.1 sign-off of the same run gave its slacks (+41.1 ps setup, +7.5 ps
hold).

Release 1.1 against release 1.2
-------------------------------

=======================================  =======================  =======================
figure                                   1.1 (signoff-7)          1.2 (signoff-8, csx-eco)
=======================================  =======================  =======================
cells added by the ECO                                            9 (3 flops, 6 gates)
fillers removed, fillers added                                    64, 8
start cells moved or removed                                      0
nets opened by the ECO, nets rerouted                             27, 39
placed cells                             67,421                   67,430
cell area                                9,091.3 um2              9,093.0 um2
setup slack, SS                          +41.1 ps                 +41.1 ps
hold slack, FF                           +7.5 ps                  +7.5 ps
shift setup slack, SS                    +550 ps                  +550 ps
power, hair workload, SS (estimate)      72.1 mW                  72.1 mW
static IR drop, VDD and VSS              1.10% and 1.14%          1.10% and 1.14%
die                                      22,063.4 um2             22,063.4 um2
coverage, lines and branches             97.9% and 96.2%          97.9% and 96.5%
mutants, all and control                 100% and 90%             100% and 90%
=======================================  =======================  =======================

No worst path of 1.1 passes through the ECO's cells, so the worst slacks
are unchanged. The sign-off counts 39 rerouted nets where the ECO opened 27,
because the router also moved wires of neighbouring nets. The ECO
configuration's ``synth_cells`` (54,221) is the synthesis of the patched RTL
that ``equiv`` compares against, not the layout, which keeps 1.1's netlist
plus nine cells.

The ECO's bench is the bench of 1.1 with the box-only suite as a twelfth run.
Its largest compiled function first held every test and took the C++
compiler about half an hour (80 MB of source); starting the tests from three
processes brought it to 39 MB, and the bench check then took 12 minutes of
the run's wall time, in parallel with the other checks.

CI
--

``.ci/run`` with an empty ``HOME`` in a fresh clone of commit ``8c45145``
passed 13 steps, the ECO's bench among them, in 16.5 minutes while this
sign-off ran beside it.

Release runs
------------

On the same build, in a copy of the clone beside the locked limits,
``signoff run signoff/csx.toml --release -j 8`` and then
``signoff run signoff/csx_eco.toml --release -j 8`` compared the lock and the
record as well::

   SIGNOFF PASS csx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS csx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run of ``csx`` gave 67,421 placed cells, +41.1 ps setup and
+7.5 ps hold, the figures of run signoff-7.

Not checked here
----------------

The sign-off's mutant draw covers the whole design; the lines that ECO 1
changed are covered by ``make eco-mutants`` instead.
