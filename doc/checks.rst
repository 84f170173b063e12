Gelnor-CSX own checks
=====================

The sign-off command covers function, equivalence, timing, the layout and the
physical rules of ``csx``. Three targets that it does not measure are checked by
the project's own make targets: the scan chains shift in the stitched netlist,
no control output is unknown once a reset has acted, and the share of SLVT
cells stays within the Vt mix target. The targets are defined in
``tests/checks.mk`` and write only below ``build/checks``. The unit benches,
the clock-gate rule, the slack distribution and the hand-off views have targets
of their own, described at the end.

==============  ==================================  ================================================  ==========================
target          input                               passes when                                       limit
==============  ==================================  ================================================  ==========================
``scan-shift``  placed database and chain report    every chain returns its pattern after exactly     no mismatch, no unknown bit
                                                    its length, inverted where the chain inverts
``xprop``       RTL, started unknown                no control output is unknown after the quiet      no unknown bit, ports low
                                                    window of the first reset, ports quiet in reset   in reset
``vt-mix``      placed DEF or any netlist           SLVT share of the counted cells within the limit  SLVT at most 35% of cells
==============  ==================================  ================================================  ==========================

Each target exits non-zero on a failure, on a missing input, and on a run that
does not print its closing line (``N passed, 0 failed``). A check that could not
observe what it checks (no record offered, no register read) also fails.

Scan shift
----------

The placed database of the layout stages (``10_detail_place.odb``) is written
out as a netlist, and ``tests/scan/chain_table.tcl`` walks every chain back from
its ``scan_out`` pin to its ``scan_in`` pin. Scan flops, buffers and inverters
are the only cells allowed on the way. Each scan flop drives the chain from
``QN``, so it inverts, and an inverter on the path inverts too. The walk fails
when a chain does not start at the ``scan_in`` of the same index, when its
length differs from the stitching report (``scan_chains.rpt``), when a
``scan_out`` port has no chain, or when a scan flop is on no chain. It then
writes each chain's length and inversion into a package for the testbench.

The testbench (``tests/scan/scan_shift_tb.sv``) simulates the netlist with the
kit's cell models. It holds ``scan_en`` high and both resets released, so every
clock gate passes its clock through the test enable alone, and runs
``clk_core`` and ``clk_cfg`` at 10 ns. A random pattern of the longest chain
plus 16 bits is shifted into every ``scan_in``. After rising edge *m*, each
``scan_out`` must show the bit that entered *L* edges before, where *L* is the
chain's length, inverted if the chain inverts. The first *L* outputs of each
chain are the unknown start state and are not judged. Every mismatch and every
unknown bit in the judged window counts, and the chain fails on the first.

The kit models its RVT cells only. Copies with the LVT and SLVT names are
written below ``build/checks/cells``, and taps and fillers use the kit's empty
models. The run has no delays, so it checks connectivity and order, not shift
timing, which the sign-off command checks in the ``shift`` mode. Capture
through the functional path is not checked.

===================  ==========================================  ===========================================
variable             default                                     use
===================  ==========================================  ===========================================
``SCAN_DB``          the placed database of the layout stages    database whose chains are walked
``SCAN_REPORT``      the stitching report beside it              chain lengths to compare against
``SCAN_NETLIST``     the netlist written from ``SCAN_DB``        netlist that is simulated
===================  ==========================================  ===========================================

Unknown states after reset
--------------------------

``tests/xprop/xprop_tb.sv`` runs the RTL in four states. Every flop, memory
and register starts unknown. The reset lengths and quiet windows are those of
the specification (section Reset lengths and windows).

=================  =============================================  ===========================================
reset              asserted for                                   judged from
=================  =============================================  ===========================================
``rst_core_n``     40 rising ``clk_core`` and 8 rising            the 6th rising ``clk_core`` edge after the
                   ``clk_cfg`` edges, both                        fall
``rst_cfg_n``      8 rising ``clk_cfg`` edges                     the 5th rising ``clk_cfg`` edge after the fall
=================  =============================================  ===========================================

The run first checks that the control outputs are unknown before any reset,
because a run that starts known proves nothing. Both resets are then applied
together at their minimum lengths, with the clocks at 0.909 ns and 4.0 ns out of
phase. Three rounds of 24 random curves and seven register accesses follow,
with ``rec_ready`` and ``frame_ready`` random. A core reset alone and then a
configuration reset alone fall during the first round, and both resets together
during the second. Curve fields are unknown while ``curve_valid`` is low, and
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are unknown while ``cfg_req`` is
low, so that an output that depends on an unqualified input is found.

From the judged edge of the first reset on, outputs are sampled in the middle
of each cycle of their clock.

==================================  ========================================================
output                              must be known
==================================  ========================================================
``curve_ready``                     always, and low while ``rst_core_n`` is low
``rec_valid``                       always, and low while ``rst_core_n`` is low
``frame_valid``                     always, and low while ``rst_core_n`` is low
``cfg_ack``                         always, and low while ``rst_cfg_n`` is low
``rec_data[127:0]``                 while ``rec_valid[0]`` is high
``rec_data[255:128]``               while ``rec_valid[1]`` is high
``frame_data``                      while ``frame_valid`` is high
``cfg_rdata``                       while ``cfg_ack`` is high
==================================  ========================================================

The run fails on any unknown bit, on a quiet port that is high in reset, and
on an output that was never sampled in the state that judges it. ``XPROP_RTL``
replaces the RTL files, for example with a modified copy below
``build/checks``.

Note that an unknown condition of an ``if`` in RTL simulation takes the
``else`` branch. A lost reset on a flop that only steers other logic can
therefore stall a port instead of making it unknown. The run then fails only
because the port's data was never sampled, and a lost reset whose flop changes
neither the ports' values nor their traffic is not found by this run.

Vt mix
------

``scripts/vt_mix.tcl`` counts the cells of a netlist or of a DEF's
``COMPONENTS`` by the kit's flavour suffix (``_R``, ``_L``, ``_SL``). Taps,
fillers and decaps carry no logic and are left out, so they cannot dilute the
SLVT share. Macros are not counted. A kit cell without a flavour suffix, an
unreadable file or a file without cells fails the check. The script prints the
count and share of every flavour and fails when SLVT is above 35% of the
counted cells. ``VT_INPUT`` selects the input, by default the placed DEF.

Unit benches
------------

``make unit`` runs every bench under ``tests/unit`` (lane, emitter, front end,
reorder buffer, register port) alone in the simulator with the RTL and the
renamed cell models. A bench passes when the simulator exits cleanly and its
only verdict line is ``PASS`` with its own name. The target prints one line a
bench and ``unit: N passed, M failed``, and fails on any failure or when no
bench runs. The lane bench holds each depth to the steady state of the
specification (section Lane schedule) plus 0.02 cycles per curve. A copy of the
emitter bench that expected a latency of five cycles failed the target, and so
did the lane bench with its earlier window, which measured 12.61 cycles per
depth-3 curve from an idle lane. The front-end bench holds ``box_only`` at 0
and the register-port bench leaves the new output open; the box-only
behaviour is the top-level bench's (``+test=box_only_suite``). Both benches
failed CI once the change was folded into the RTL, before they were given
the new port.

Clock gates
-----------

The sign-off bench may use only the ports of ``csx``, and a clock gate that
opens too often changes no port. ``make gate-check`` therefore runs every run
of the bench under a top of its own (``tb/csx_gate_check.sv``), which reads the
lane's and the emitter's gate terms through the hierarchy. At each falling edge
of ``clk_core`` it samples the terms of the specification (section Clock gates),
and at the next falling edge it requires exactly one gated rising edge when a
term was high and none when all were low. A run fails on a mismatch, and when
either gate was never closed or never open outside reset. The same top asserts
in every cycle that ``wr_pending`` is never high without a current segment, a
queued curve or a pending right half.

A copy of the RTL with ``hold_valid`` stuck at 1 in the lane's enable (a
survivor of the sign-off's mutants) failed all 11 runs of the target. A copy
with ``wr_pending`` stuck at 0 in the enable passed all 11, because the term is
redundant. ``make gate-proof`` proves this by k-induction on the lane alone
(``tests/formal/lane_pending.sby``, with an open model checker, because the
equivalence checker left the whole block undecided and, on the lane alone,
reported the difference from states that no dispatch reaches). Its environment
holds the reset until the gate has passed a reset edge and offers curves only
after a cycle with room, as the dispatch does. A deliberately false invariant
failed the proof's base case at step 7.

Slack by register group
-----------------------

``make slack-report`` times the final layout with the sign-off's extracted
parasitics, setup at SS and hold at FF, one corner to a session, with the
functional constraints and their derates (``flow/slack_groups.tcl``). It writes
the ten worst paths by start and end register group (a register's name without
its bit indices), the number of endpoints below 30 ps and below 0, and a
histogram of endpoint slack in 10 ps bins. The open timer reads the DEF,
because the layout tool's own timer picked another reference register for the
port budgets and read up to 20 ps below the sign-off away from the worst
paths. The report is read back line by line, and a missing parasitics file,
a missing section, an unparsed line or counts that disagree fail the target.
Each of these was seen to fail it, as were parasitics cut to 20,000 nets
(unannotated nets) and constraints without their derates.

Hand-off views
--------------

``make views`` writes the hand-off views below ``build/views`` from the final
layout, and ``make views-check`` reads them back as a parent would: the LEF
with the kit's technology LEF (outline, pins by edge and layer, supplies on M8
and M9), both Liberty models in the timer around a one-instance top (every
input and output timed at both corners, every output earlier at FF than at
SS, the kit's units), the netlist with each mode's SDC (no unmatched object, no
unconstrained port but the four unread radius sign bits), and the netlist's
ports against the LEF's pins by name, direction and width. A LEF with one pin
removed failed all three steps, and an SDC with one reference pin renamed
failed the mode's step. The views and what was read are listed in
``doc/integration.rst``.

``make views-check`` also compares the Liberty models with the block's own
timing (``flow/views_compare.tcl``, one session a corner). The timer reads the
one-instance top around the model and the routed netlist with that corner's
SPEF under the same constraints: ``constraints/func.sdc`` without the driving
cell, port delays and path exceptions, which a model cannot hold, and every
data port at delay 0 on each clock. Both sides are timed at several points:
the constraints' own (40 ps at every input, the specified 5 fF at every
output), and each pair of a transition at every input, clocks included, and a
load at every output taken from the model's tables. The transitions are those
that every table of the model holds (0, 40, 80 and 160 ps at SS, and 20 ps as
well at FF); the loads are those that at least half of its tables hold (2.88
to 92.16 fF), since the model gives each arc its own load axis and only the
two largest loads are in every table. At each point, for each port and clock,
it takes setup as the period less the worst setup slack, hold as the negated
worst hold slack, and the latest and earliest arrival at each output, rise and
fall, and fails where the model and the netlist differ by more than 2 ps,
where a check exists on one side only, or where a port has no check and is
not an unread input, a constant output or a clock. The tolerance is about four
times the largest difference left on values that need no interpolation
(0.51 ps). A model with one hold value raised by 3 ps failed on that value,
one with a port's setup arcs removed failed on both sides' lists, and a
missing SPEF stopped the step without a verdict, which fails it. A model with
one clock-to-output value raised by 5 ps at 0 ps and 92.16 fF (``rec_valid[1]``,
rise) failed at that point alone, which the constraints' own point does not
reach. ``ports_CORNER.csv`` in the compare folder holds every value.


Speed grade and drop-in (release 1.3)
-------------------------------------

Release 1.3 builds the block at 0.833 ns and must drop into release 1.2's
place. ECO 1 is folded into ``rtl/``, ``model/`` and ``tb/``; its checks
moved to the main line with it.

=======================  ==========================================  =================================================
target                   input                                       passes when
=======================  ==========================================  =================================================
``reference-check``      release 1.1's routed DEF, rebuilt from      its SHA-256 equals that of release 1.2's
                         commit ``8c45145`` in ``build/ref``         start (``flow/reference.sha256``)
``port-latency``         layout and views, and release 1.2's         each interface's mean clock arrival at its port
                         layout and views rebuilt in ``build/ref``   registers within 5 ps of 1.2's at SS and FF, and
                                                                     the model's curve input hold no larger than 1.2's
``floor-check``          placed layout                               start utilization at most 56.0%, die
                                                                     150.768 x 146.340 um, and the rest as before
``copy-reset-proof``     ``rtl/csx_regs.sv`` and three mutants       both reset mutants of the core's copy are proved
                                                                     equivalent, and the inverted copy is refuted
``box-only-read-proof``  register file and front end as ``csx``      a valid curve takes ``box_only`` only while
                         wires them                                  ``ctrl_valid`` is high; fails with the gate open
``box-only-mutants``     folded sources, 24 mutants                  the unmutated bench passes and every mutant of
                                                                     ECO 1's lines is caught or proved equivalent
``same-set``             folded sources                              listed miss, fails (below)
``bench-race``           the locked bench's reset parts, 60 seeds,   no run fails on the race's message, and every
                         both periods                                log has one verdict and one probe line (below)
=======================  ==========================================  =================================================

The reference is what the speed grade's ``[frozen]`` table compares with.
``make reference`` extracts commit ``8c45145`` into ``build/ref/src`` and runs
its own make there, with this tree's variables kept out of its environment,
so release 1.1's layout, release 1.2's ECO layout and 1.2's views are rebuilt
as they were signed off. Every use depends on ``reference-check``, which
failed on a copy of the DEF with one byte changed::

   build/ref-check-test/eco.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   build/ref-check-test/eco.def is not the routed layout of release 1.1 (flow/reference.sha256)

``port-latency`` finds the port registers of each interface (those that the
interface's inputs reach and those that launch its outputs), reads the
rising clock arrival at their clock pins with each layout's views SPEF, one
session per layout and corner, and compares the means. It reads the largest
hold value over the curve inputs from each timing model, and the value at
40 ps on both transition axes; 0.5 ps is allowed for the models' two-decimal
values. With release 1.2 on both sides every row passed with 0.00 ps; a
views folder with doubled parasitics and one raised hold value failed 9 rows,
and a truncated model and a SPEF of another layout stopped it.

The tree stage aims at the same figures by its own estimate (doc/floorplan.rst,
"Clock tree"); ``port-latency`` is the check.

Mutants of the changed lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command draws its mutants over the whole design, so few land in
the lines that ECO 1 changed. ``tests/mutants/run.py`` runs the bench on
each mutant listed in ``tests/mutants/box_only.toml``: each operator, constant, register
bit and reset of the changed statements of ``csx_regs``, ``csx_issue`` and
``csx``, inverted, stuck or lost, 24 in all. A mutant is caught when a run
prints no ``BENCH PASS``, prints ``BENCH FAIL``, exits with an error or runs
past 600 s. The unmutated sources must pass every run first. A survivor
passes only where the list names a proof that covers it.

Two mutants change the reset value of the core's copy of ``box_only`` (to 1,
or no reset at all). After a core reset ``curve_ready`` stays low until the
configuration side's value has overwritten the copy, so no port can show
them (review ER7). ``tests/formal/copy_reset.sby`` proves each equivalent with an open
model checker (PDR): ``csx_regs`` and the mutant run side by side
from one state with both resets held until each clock has seen them, the
resets free after that, and in every later cycle every output is equal and
``box_only`` is equal whenever ``ctrl_valid`` is high. A third task runs the
same proof on the mutant that inverts the copy and must find a
counterexample.

``make box-only-read-proof`` (``tests/formal/box_only_read.sby``) proves the
other half: the front end reads ``box_only`` into a valid curve only while
``ctrl_valid`` is high. The register file, input stage, converter and issue
stage are wired as in ``csx``, with the stall, the curve port, the register
port and both resets free once each clock has seen a reset, so resets in
mid-traffic are included. PDR proves that whenever the issue stage advances
a valid curve ``ctrl_valid`` is high, and that every valid curve at its
output took its mode while ``ctrl_valid`` was high. The same proof with the
input stage's ``accept_enable`` tied high fails (a counterexample in 13
steps), and a cover task reaches a valid issued curve after reset (17 steps),
so the assumptions leave the property reachable. Past the issue stage the
mode travels as data under the curve's valid bit, which the proof does not
follow.

Listed miss: one control state per curve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench checks a curve in flight during a control transfer by the rule of
the interface document, which allows the old ``TOL`` with the new ``CTRL``
values (review ER8). The plusarg ``+same_set`` makes it demand the whole set
from one state instead. That run fails on the RTL (and on release 1.1), at
0.833 ns as at 0.909 ns, and is kept as a listed miss outside the sign-off's
bench:

.. code-block:: text

   make same-set    (+test=box_only_suite +part=4 +seed=16 +same_set, 0.833 ns)
   ERROR curve 557: its first frame word matches none of the 2 control values
   allowed for it from 2 states, but matches TOL 3b000000 of state 0 with
   CTRL max_depth 3, box_only 0 of state 1

The bench's race at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-race`` measures a race that the box-only suite of an earlier
bench had with itself at 0.833 ns (review GR6); it judges nothing of the
design. It runs the box-only suite's two reset parts alone (``+part=4`` and
``+part=5``) for seeds 1 to 60 at 0.833 and 0.909 ns, with
``tests/race/race_probe.sv`` bound into the bench. After the reset of both
domains with the configuration side released first, the probe prints the core
release, the end of the first register access after the configuration
release and the rise of ``curve_ready``, from the configuration release.
``tests/race/race_table.py`` counts the runs by verdict and by which of the
two came first. The bench now notes the curve on offer beside its read, so
the order may not decide a run: the table exits 1 on any run that fails on
the race's message, whichever came first, and on a log without one verdict
and one probe line. Failures on other messages are counted and listed, and
do not fail it. Run race-1 gives the figures of the earlier bench and of the
change as a proposed patch, run race-2 those of the locked bench; the table
failed on altered logs in each form.
