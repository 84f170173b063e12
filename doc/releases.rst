Gelnor-CSX releases
===================

Releases 1.0 to 1.3.1 of Gelnor-CSX are the one-lane block ``csx``, one flat
hard macro on ASAP7. Release 2.0 adds the two-lane derivative ``csx-2l`` and
signs off three configurations from one commit: ``csx-1g2`` (one lane,
0.833 ns), ``csx`` (the same layout at 0.909 ns) and ``csx-2l`` (two lanes,
0.909 ns, a layout of its own). The main line builds all three.

Releases and commits
--------------------

Each release names the commit that its sign-off run built. Where the tag sits
on a later commit, that commit adds only the run's records and documents.
Those of release 1.3.1 follow its tagged commit. A clone may not carry the
tags, so the commits are named beside them.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 12 12 14

   * - release
     - content
     - tag
     - tag on
     - built from
     - sign-off run
   * - 1.0
     - the first release
     - ``v1.0``
     - ``4bf864c``
     - ``4bf864c``
     - signoff-5
   * - 1.1
     - release 1.0 in a smaller outline, 150.768 x 146.340 um
     - ``v1.1``
     - ``78162be``
     - ``562408d``
     - signoff-7
   * - 1.2
     - release 1.1 with ``CTRL.box_only`` (ECO 1)
     - ``v1.2``
     - ``09e041d``
     - ``8c45145``
     - signoff-8
   * - 1.3
     - release 1.2 as the 1.2 GHz speed grade, signed off at 1.1 GHz only
     - ``v1.3``
     - ``80013d1``
     - ``80013d1``
     - signoff-11
   * - 1.3.1
     - release 1.3 with the corrected bench, signed off at 1.2 and 1.1 GHz
     - ``v1.3.1``
     - ``dd64951``
     - ``dd64951``
     - signoff-12
   * - 2.0
     - release 1.3.1's layout on the new locked bench, and the two-lane
       derivative ``csx-2l``
     - ``v2.0``
     - ``8f4f2db``
     - ``8f4f2db``
     - signoff-14

An earlier release is built from its own commit, for example release 1.2 with
``git checkout 8c45145 && make signoff``.

Release 2.1 of the derivative
-----------------------------

Release 2.1 is to be ``csx-2l`` with at least 10% less power on the locked
workload and a drop-in for release 2.0: the same function, clocks, modes,
ports, outline, pins, pin order, supply straps, ``ID`` and targets, built
again from RTL in the frozen outline. Every power change sits behind the
define ``CSX_FINE_GATING``, which only ``design_2l.json`` and the
derivative's make variables give, so the gates left the one-lane netlist
(``c0a2e0f5...``) and routed DEF (``b5a0f995...``) unchanged (design review
PR4) until the curve port's reset fix below changed every configuration.

The power was measured by unit first (run power-2l-0): of release 2.0's
102.9 mW, the memories took 52.1 mW, 23.7 mW of it in the register files'
eight clock pins on every cycle, and 8,370 registers ran on the free clock.
Two levers were kept (run power-2l-1). Twelve memory clock gates, one per
macro clock pin on its port's enable, cut the memories to 41.3 mW. Seventeen
register gates on the stages behind the ports, which load only on their
valid qualifier, cut the registers' and the clock tree's power and 480 um2
of enable multiplexers. Port, skid, frame word, register port and crossing
registers stay on the free clock (review PR3), and release 2.0's arrivals
are the derivative's arrival targets.

The first whole sign-off of the derivative (run signoff-2l-21, commit
``3b22bae``) passed 28 checks, the frozen table among them, at 86.5 mW,
and failed the ``rtl`` check: the frame buffer's queue entries were one
array written on three clocks, which the sign-off's reading kept as a
memory. Commit ``c3a8fdb`` gives each gated entry a register of its own.
On the layout after it, the tree builder put the register port's flops
under three levels instead of two, 18 ps later than release 2.0, and the
curve interface came 6.4 ps late at SS, so the derivative's tree options
now keep the register port's clusters at up to 30 flops. Run signoff-2l-22
(commit ``63c42b9``) then ended ``SIGNOFF PASS csx-2l`` with 29 checks
passed, the frozen table among them, at 87.9 mW, 14.6% below release 2.0.
Setup slack is +28.0 ps at SS, hold +11.1 ps at FF, the drop 1.10%, and
every interface's arrival within 4.4 ps of release 2.0's.

In every configuration the curve port takes no transfer while the logic
behind it is in reset: ``curve_ready`` is cleared from the reset pipeline's
stage before ``rst_core`` as well (commit ``502b78f``, checked by ``make
core-reset-check``). The one-lane netlist is ``e178eb41...`` and its routed
DEF ``5fc28698...``. Run signoff-15 signed off all three configurations on
this RTL: ``csx`` at +73.8 ps, ``csx-1g2`` at +31.4 ps with its frozen table
against release 1.2, and ``csx-2l`` at +26.7 ps, hold +8.8 ps and 87.4 mW
with its frozen table against release 2.0 (routed DEF ``74038110...``). The
derivative's interface check, which also compares the two releases' timing
models at every port bit, fails on that layout. At SS the records and frame
interfaces' mean arrivals are 6.65 ps later and 5.33 ps earlier than
release 2.0's, the curve port's hold requirement is up to 25.2 ps larger,
and some port of every interface differs by more than 5 ps, up to 141 ps.
Release 2.1 keeps release 2.0's outline, pins, pin order and straps, and a
parent must time it with its own models.

CI runs its quick steps first and then three chains side by side. On a
fresh clone of ``0457062`` with an empty ``HOME`` and the machine otherwise
idle, ``.ci/run`` passed 32 steps in 14.7 minutes, within the 20-minute aim
(run ci-23). The same steps one after another took 32.1 minutes at
``6cdbc8b`` (run ci-22).

Open items of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Release 2.1 is no timing drop-in for release 2.0 (run signoff-15, above).
  ``make 2l-interface-latency`` fails, so ``make signoff`` ends with status 2.
  The same comparison of the one-lane block's models with release 1.2's
  (``port_latency_report.py --models``, by hand) finds single ports moved
  by up to 139 ps while the means and the curve hold pass, so GR4's two
  conditions do not bound a port's own timing. Release 1.2's models come
  from that release's view scripts.
* Release 2.1 is not made: the release runs with the record compared and the
  tag ``v2.1`` are still to come.
* Macro clock arrival is not held to release 2.0's: on the layout of run
  signoff-15 the register files' high-half clocks came 86 to 105 ps early
  and bank 0's low-half write clock 34 ps early at SS, with every macro's
  setup and hold met (worst hold at FF 12.2 ps, 17.5 ps in 2.0).
* Survivor 12 of run signoff-2l-21's mutants sits on the register-file
  model's arm for a read that meets a write of the same word, which the
  reorder buffer never takes; no check shows that no run takes it. The
  draw of run signoff-2l-22 set it aside.
* Physical recovery (lever 4) was not tried.
* The open items of release 2.0 below hold as they stand.

Release 2.0
-----------

Release 2.0 holds two products. The one-lane block keeps release 1.3.1's
RTL at one lane, netlist and layout (routed DEF ``b5a0f995...``), signed off
at 1.2 GHz (``csx-1g2``) and 1.1 GHz (``csx``). The two-lane derivative
``csx-2l`` builds the same RTL with ``CSX_LANES`` = 2: two split lanes and
emitters behind one dispatch, eight memory macros, 1.1 GHz only, in a die of
184.140 x 185.220 um (34,106.4 um2), and ``ID`` 0x43535802. The only RTL
change is that ``csx`` takes ``LANES`` from the define.

The lock of release 2.0 adds the derivative's outline as a goal
(``die_area_um2`` at most 34,106.5) and takes the project's change to the
bench (design review LR1 and LR2): the gate check covers every lane and
emitter, and at two lanes the fill test holds one lane's queue at its room
limit while the other lane keeps receiving. The one-lane figures did not move
on it.

The derivative was closed in four steps: a first full pass (runs synth-2l,
place-2l-1 and signoff-2l-1), which failed only the static drop (26.5%)
because no core M7 strap pair crossed the reorder-buffer column; a grid rule
that gives such a macro M7 straps of its own (commit ``0facb61``, drop
1.07%); the bench change in the lock; and tests for the mutants that
survive on it (run mutants-2l-2).

Run signoff-14 built a clean clone of commit ``8f4f2db`` with ``make
signoff`` and ended ``SIGNOFF PASS`` for ``csx``, ``csx-1g2`` and ``csx-2l``
with every own check passing; its ``--record`` rewrote the one-lane rows of
``runs/signoff.csv`` byte for byte and added the derivative's. On the same build, ``signoff run --release`` ran for each configuration
side by side, each with its own ``--out`` (``-j 4``, ``-j 4`` and ``-j 6``):
``SIGNOFF PASS csx`` (29 passed, 81 minutes), ``SIGNOFF PASS csx-1g2`` (30
passed, frozen 7 of 7, 82 minutes) and ``SIGNOFF PASS csx-2l`` (29 passed,
74 minutes), each with the record compared (19 of 19). Tag ``v2.0`` marks
commit ``8f4f2db``; the commits after it add the run's records and
documents and the tests of run mutants-2l-2.

Targets and results of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are from run signoff-14 (commit ``8f4f2db``). The one-lane
column gives ``csx-1g2`` at 0.833 ns unless it names 0.909 ns (``csx``).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - target
     - specification
     - ``csx-1g2`` and ``csx``
     - ``csx-2l``
   * - setup slack at SS, func
     - met at the period
     - +34.3 ps at 0.833 ns, +95.5 ps at 0.909 ns
     - +35.7 ps at 0.909 ns
   * - setup slack at SS, shift (10 ns)
     - met
     - +470 ps (+546 ps with 0.909 ns)
     - +432 ps
   * - hold slack at FF
     - met
     - +11.2 ps
     - +11.9 ps
   * - die
     - ``csx-1g2`` at most 22,063.4 um2, ``csx-2l`` at most 34,106.5 um2
     - 150.768 x 146.340 um, frozen against release 1.2
     - 184.140 x 185.220 um (34,106.4 um2)
   * - start and routed utilization
     - at most 56% at start
     - 55.95% and 62.8%
     - 55.92% (run place-2l-1) and 61.75%
   * - cells, synthesized and placed (sign-off's counts)
     - ``cells`` 100,000 and 156,000
     - 54,476 and 69,437
     - 80,231 and 101,941
   * - SLVT share
     - at most 35%
     - 17.3%
     - 21.5%
   * - static drop, worse rail
     - 2%
     - 1.25% at 1.2 GHz, 1.15% at 1.1 GHz
     - 1.07%
   * - port register skew, ``clk_core`` at SS
     - 5% of the period
     - 16.9 ps
     - 9.6 ps
   * - lane and emitter registers on site
     - within 1 um
     - 3,870, worst 0.000 um
     - 7,740, worst 0.000 um
   * - lanes; hair cycles per curve times lanes; unsplit latency
     - ``csx-2l`` 2 lanes; at most 8; at most 20 cycles
     - 1; 5.0 x 1; 17 cycles
     - 2; 2.5 x 2; 17 cycles
   * - DRC, LVS, router violations
     - clean
     - clean, 0
     - clean, 0
   * - coverage, lines and branches
     - 90%
     - 97.9% and 96.5% at both periods
     - 99.4% and 99.5%
   * - mutants, all and control
     - 85% and 70%
     - 100% and 90% at both periods
     - 96.7% and 90%
   * - power, hair workload at SS
     - recorded
     - 78.4 mW at 1.2 GHz, 73.0 mW at 1.1 GHz
     - 102.9 mW at 1.1 GHz

Power and drop are estimates on the memories' typical-only views. Run
synth-2l's synthesis count of the same netlist, 80,239 cells, counts the
cells in the synthesis log's own way and differs from the sign-off's 80,231;
the table gives the sign-off's.

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The open items of release 1.3.1 below hold for both products. The derivative
adds these:

* The fill part at two lanes holds lane 0 at its room limit for 34 of its
  833 cycles. Its refusal count rests on lane 1 staying below its limit in
  that window, which holds for the present lane schedule but needs a new
  count of pairs if the schedule changes. A dispatch that ignores room is
  caught by the watchdog, not by a named check.
* Synthesis at two lanes misses 0.909 ns by its own estimate (65 ps, run
  synth-2l); the routed layout meets it with +35.7 ps.
* Of the mutants that survive the sign-off at two lanes, two change only a
  clock gate and one only a curve's timing at the lane's leaf port. The
  sign-off's mutants cannot see them; the gate checks and the lane drain
  bench catch each (run mutants-2l-2).
* The composed two-lane gate proof was not shown to fail from reset on the
  room fault (the dispatch proof catches it), the emitter gate proof
  compares stage valid bits rather than all stage data, and the lane drain
  bench does not mix depths.
* The derivative's tree has no arrival target at its port registers; its
  arrivals are measured (``make 2l-interface-latency``) and given in the
  integration notes.
* The plan's 32 scan chains are read as 32 in all, as the port list fixes
  (chain 0 on ``clk_cfg``, 181 flops; 31 chains of 509 to 514 flops on
  ``clk_core``).

Release 1.3.1
-------------

Release 1.3.1 is release 1.3 with the corrected locked bench, signed off at
1.2 GHz and at 1.1 GHz on the same layout. RTL, model, constraints, flow and
layout are those of release 1.3, and the routed DEF has the sha256 of run
signoff-11's.

Release 1.3's sign-off of the speed grade stayed open on the locked bench. In
its box-only reset part the bench read ``CTRL`` after the configuration
release and noted the curve on offer only when that read returned. At
0.833 ns the core may raise ``curve_ready`` first, as the specification
allows, so the bench expected the wrong curve for about half of all seeds
(review GR6, run race-1). The locked bench now takes the read and the note of
the curve side by side. With it ``tb/pending`` is empty, and no run of the
reset parts fails on the race over 60 seeds at either period (run race-2).

Run signoff-12 built a clean clone of commit ``dd64951`` with ``make
signoff`` and then made both release runs on the same build. It ended
``SIGNOFF PASS csx`` and ``SIGNOFF PASS csx-1g2``, the latter with bench,
gate simulation on both netlists, coverage and mutants at 0.833 ns. Both
release runs pass with the sign-off record compared. Tag ``v1.3.1`` marks
commit ``dd64951``.

Release 1.3, the speed grade
----------------------------

Release 1.3 is the 1.2 GHz speed grade of release 1.2. The function is release
1.2's (release 1.1 with ``CTRL.box_only``), now in ``rtl/``, ``model/`` and
``tb/``. The core clock is 0.833 ns, half of a 2.4 GHz L2 clock, and the same
layout is signed off at 0.909 ns too.

The block drops into release 1.2's place in the parent. It keeps the outline,
the port list, the pin shapes, layers, positions and order, and the supply
straps on M8 and M9. The speed grade's configuration states these as a frozen
table against release 1.1's routed DEF (the outline and pins of 1.2), which
make rebuilds from release 1.2's commit ``8c45145`` and checks against its
hash before use. The clock arrival at the port registers of every interface
stays within 5 ps of 1.2's (``make port-latency``). No stage was added, so the
latency (17 cycles unsplit), the reset lengths and every cycle of the
interface are 1.2's.

Release 1.3 (run signoff-11) was signed off at 1.1 GHz only, because the
bench's race above held the speed grade open.

How the speed grade was closed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's layout timed at 0.833 ns fails 499 endpoints, worst -34.9 ps,
in the classes that the plan named: the lane's split loop, the emitter's
steps, the converter's values into the issue stage's compare and the
converter's shift (run speed-grade-1). Synthesis and layout target 0.833 ns
from the first run, and the flow's sizing and SLVT swaps after placement
closed every class. No RTL change and no pipeline stage was needed. Two
changes were made, each for a measured cause.

* The first synthesis at 0.833 ns started at 56.05%, over the 56.0% limit
  (review GR1). Synthesis counted an output's budget from the clock's source
  and lost the tree's depth on every output path, which layout gives back
  through the mean arrival. With the output budgets on virtual clocks in
  synthesis alone, the start fell to 55.95% and the synthesis estimate met
  the clock.
* The first tree was 7.4 ps deeper than release 1.2's and put the port
  registers 7 to 13 ps later (review GR4). The tree stage now steps the
  buffers above the port registers until each interface's arrival is back at
  1.2's.

Every other target is as in release 1.2.

Release 1.2 against release 1.3.1
---------------------------------

The port arrivals and the model hold of both columns come from ``make
port-latency`` in run signoff-12, on each layout's views (1.2's rebuilt from
``8c45145`` in the same run). Power and drop rest on the memories'
typical-only views, and 44.1 of the 78.4 mW at 1.2 GHz are in the memories.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.2 (signoff-8, ``8c45145``)
     - release 1.3.1 (signoff-12, ``dd64951``)
   * - core clock
     - 1.1 GHz (0.909 ns)
     - 1.2 GHz (0.833 ns), also signed off at 1.1 GHz
   * - setup slack at SS, 0.909 ns
     - +41.1 ps
     - +95.5 ps
   * - setup slack at SS, 0.833 ns
     - -34.9 ps, 499 of 24,181 endpoints failing (run speed-grade-1)
     - +34.3 ps
   * - hold slack at FF
     - +7.5 ps (curve inputs)
     - +11.2 ps
   * - mean clock arrival at the port registers, SS / FF, curve
     - 227.8 / 136.9 ps
     - 227.1 / 138.0 ps (-0.8 / +1.1)
   * - records
     - 227.4 / 138.3 ps
     - 229.8 / 139.2 ps (+2.5 / +0.9)
   * - frame words
     - 222.8 / 135.5 ps
     - 224.5 / 135.6 ps (+1.8 / +0.1)
   * - register port
     - 90.3 / 53.2 ps
     - 90.3 / 53.2 ps (-0.0 / -0.1)
   * - largest curve input hold of the timing model, SS / FF
     - 199.3 / 123.0 ps
     - 175.7 / 112.7 ps
   * - start utilization (floorplan check)
     - 55.73%
     - 55.95% (at most 56.0%)
   * - routed utilization
     - 61.3%
     - 62.8%
   * - cells, synthesized and placed
     - 54,221 and 67,430
     - 54,476 and 69,437
   * - cell area, placed
     - 9,093.0 um2
     - 9,426.9 um2
   * - SLVT share
     - 15.1%
     - 17.3%
   * - power, hair workload at SS
     - 72.1 mW at 1.1 GHz
     - 73.0 mW at 1.1 GHz, 78.4 mW at 1.2 GHz (estimates)
   * - static drop, VDD and VSS
     - 1.10% and 1.14%
     - 1.14% and 1.15% at 1.1 GHz, 1.24% and 1.25% at 1.2 GHz
   * - die
     - 150.768 x 146.340 um, 22,063.4 um2
     - the same outline (frozen)
   * - unsplit latency
     - 17 cycles
     - 17 cycles
   * - coverage, lines and branches
     - 97.9% and 96.5% at 0.909 ns
     - 97.9% and 96.5% at 0.833 ns and at 0.909 ns
   * - mutants, all and control
     - 100% and 90% at 0.909 ns
     - 100% and 90% at 0.833 ns and at 0.909 ns

Targets and results of release 1.3.1
------------------------------------

The figures are from run signoff-12 at 0.833 ns (configuration ``csx-1g2``)
unless the row names 0.909 ns (configuration ``csx``).

.. list-table::
   :header-rows: 1
   :widths: 20 26 38 16

   * - target
     - specification
     - measured
     - run
   * - core clock, SS 0.63 V 100 C, 5% OCV
     - 1.2 GHz (0.833 ns) and 1.1 GHz (0.909 ns)
     - setup +34.3 ps at 0.833 ns, +95.5 ps at 0.909 ns
     - signoff-12
   * - hold, FF 0.77 V 0 C
     - met, and at the curve inputs at least 1.2's +7.5 ps
     - +11.2 ps worst of all endpoints
     - signoff-12
   * - configuration clock, asynchronous
     - 250 MHz
     - met in both modes
     - signoff-12
   * - scan shift mode
     - 100 MHz
     - setup +470 ps, 32 chains flushed
     - signoff-12
   * - uncertainty, derates, port budgets, driver and load
     - as specified, budgets as shares of 0.833 ns
     - met, port register skew 16.9 ps at SS
     - signoff-12
   * - outline
     - release 1.2's, die at most 22,063.4 um2, 56% at start
     - 150.768 x 146.340 um, frozen against 1.2 with 0 changes in ports,
       pins, pin order, outline, M8, V8 and M9; 55.95% at start and 62.8%
       routed
     - signoff-12
   * - clock arrival at the port registers
     - within 5 ps of 1.2's at SS and FF
     - largest difference +2.5 ps (records, SS); the model's curve input
       hold 175.7 ps against 199.3 ps at SS
     - signoff-12 (``make port-latency``)
   * - layers
     - signals M1 to M7, grid M8 and M9
     - signals on M2 to M7 only
     - signoff-12
   * - static drop per rail
     - 2%
     - 1.24% VDD and 1.25% VSS at 1.2 GHz (estimate)
     - signoff-12
   * - SLVT share
     - at most 35% of cells
     - 17.3%
     - signoff-12 (``make vt-mix``)
   * - lane and emitter registers
     - within 1 um of their sites
     - 3,870 registers, worst 0.000 um
     - signoff-12 (views)
   * - hair cycles per curve times lanes
     - at most 8
     - 5.0 x 1 = 5.0
     - signoff-12 (bench)
   * - unsplit latency
     - at most 20 cycles
     - 17 cycles
     - signoff-12 (bench)
   * - full scan, clock gating per lane and emitter
     - as specified
     - 11,455 scan flops in 32 chains, gates as in 1.2
     - signoff-12
   * - DRC, LVS, routing
     - clean
     - 0 router violations, DRC and LVS pass
     - signoff-12
   * - coverage
     - 90% of lines and branches
     - 97.9% and 96.5% at 0.833 ns, the same at 0.909 ns
     - signoff-12
   * - mutants
     - 85% of all, 70% of control
     - 100% and 90% at 0.833 ns, all 54 mutants with the same verdict at
       0.909 ns
     - signoff-12
   * - power, hair workload at SS
     - recorded
     - 78.4 mW at 1.2 GHz and 73.0 mW at 1.1 GHz (estimates)
     - signoff-12

The two surviving control mutants change only the lane's clock-gate enable,
which no port shows. ``make gate-check`` checks the specification's gate rule
in every cycle of every bench run, and ``make gate-proof`` proves the second
mutant equivalent (design review, finding F1). The lines that ECO 1 changed
have 24 mutants of their own (``make box-only-mutants``), of which 22 are
caught and 2 proved equivalent by ``make copy-reset-proof``.

Open items of release 1.3.1
---------------------------

* The locked bench's reset part with ``TOL`` and ``CTRL`` changed (part 4 of
  the box-only suite) fails its own mixed-case goal for some seeds, 1 of 60
  at 0.833 ns and 3 of 60 at 0.909 ns (run race-2). The draw gives no curve
  between the two issue stages as a control copy lands. The sign-off's seed
  reaches it at both periods.
* CI misses its 20-minute aim. In a fresh clone with an empty HOME on this
  machine with nothing else running, it took 35.4 minutes at ``4964017`` and
  30.9 minutes at ``3f88052``, which runs the bench's simulations eight side
  by side, with 12 passed and 0 failed in both. Most of it is the bench,
  coverage and mutants of ``csx`` (``make verify``, 26 and 22 minutes). The
  earlier machine took 18.6 minutes at ``2c490da``.
* A curve that is between the two issue stages when a control copy lands uses
  the old ``TOL`` with the new ``CTRL`` values (review ER8). The specification
  states it and the bench checks it. The stricter check of one control state
  per curve fails and is kept as a listed miss (``make same-set``).
* The box-only suite starts its later parts from a reset, not from power-up.
  The mixed ``TOL`` and ``CTRL`` case rests on two curves of one part. The
  bench turns the periods into 0.910 and 0.834 ns, within the sign-off's 1%.
* ER7 rests on two proofs. The core's copy of ``box_only`` equals the
  mutants' whenever ``ctrl_valid`` is high (``make copy-reset-proof``), and
  the front end takes ``box_only`` into a valid curve only while
  ``ctrl_valid`` is high (``make box-only-read-proof``). Past the issue stage
  the mode travels as data under the curve's valid bit, which neither proof
  follows.
* The tree stage's port-arrival step aims at release 1.2's arrivals by its
  own estimate. The check is ``make port-latency`` on the views, and 1.2's
  figures come from its rebuilt layout in the same run.
* The memories' figures are estimates: typical-only views, a 10% derate on
  their paths, their power and its share of the drop.
* The static drop is the block's alone, from ideal supplies at its M9 pins.
  The parent's drop adds to it.
* The SPEF views are not compared with the sign-off's extraction. The timing
  models are compared with the block's flat timing at the constraints' point
  and at the table points from 0 to 160 ps of input transition and 2.88 to
  92.16 fF of output load, not in a parent.
* The register port's region holds only its flops, so a corner of about
  200 um2 stays empty.
* Scan capture, test patterns and fault coverage are not provided.
* A lane schedule that gives a wide split the write register first would take
  depth-3 curves in 11 cycles instead of 12, but its layout needed 2,600 more
  cells (runs route-5 and route-6). No target asks for it.

Layout picture
--------------

The README's picture is the routed layout of the 1.2 GHz grade (releases 1.3
and 1.3.1 share one layout) with the supply and signal wires hidden. The
picture step (``flow/picture.tcl``) draws it from the routed DEF, and ``make
publish-pictures`` copies it into ``runs/``. The standard cells are coloured
by unit: front end green, lane yellow, emitter cyan, reorder buffer magenta,
register port and synchronizers red, and clock-tree buffers blue. Repair and
port buffers stay grey. The lane's two segment-store macros (yellow) stand at
the north edge with the lane's register slices between them, the four
reorder-buffer macros (magenta) form the column near the east edge, and the
register port sits beside its pins at the west end of the south edge. Only
registers and macros keep their unit in their names, so every other cell is
given the unit of the nearest register or macro that it drives.

RTL freeze
----------

The RTL was frozen at commit ``9740e3d`` ("Shorten the converter, issue and
frame-buffer paths"). Since then an RTL change needs a reason from a report,
a review or a failing test. The changes since are ECO 1 (``CTRL.box_only``),
folded into ``rtl/`` for release 1.3 as release 1.2's patch left it, and, for
the two-lane derivative, the default of ``csx``'s parameter ``LANES`` taken
from the define ``CSX_LANES``, which is 1 unless given, so the one-lane build
is unchanged. The speed grade needed no RTL change.
