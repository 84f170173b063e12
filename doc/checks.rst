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

The two-lane derivative ``csx-2l`` runs the same targets through ``make
2l-TARGET`` (``make 2l-xprop``, for example), which sets ``LANES`` to 2, the
core period to 0.909 ns and the derivative's layout settings, and writes
below ``build/2l/checks``. It also gives the RTL the derivative's defines
(``RTL_DEFINES``, ``CSX_FINE_GATING`` from release 2.1), which the one-lane
runs leave empty. The two-lane checks that run outside ``2l-TARGET``
(``gate-check-2l``, the two-lane sets of ``bench-lanes``,
``bench-lanes-faults`` and ``gate-proof-2l``) take the same defines from the
derivative's make variables. The checks that only two lanes need are
described with the unit benches and clock gates and at the end.

Scan shift
----------

The placed database of the layout stages (``10_detail_place.odb``) is written
out as a netlist, and ``tests/scan/chain_table.tcl`` walks every chain back from
its ``scan_out`` pin to its ``scan_in`` pin. Scan flops, buffers and inverters
are the only cells allowed on the way, the kit's clock inverters
(``CKINVDC``) among the inverters, since repair uses them on data nets too
(one stood on chain 7 of the derivative's release 2.1 layout, run
signoff-2l-22). Each scan flop drives the chain from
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

``tests/xprop/xprop_tb.sv`` runs the RTL in four states at the lane count
``LANES`` and writes one log for each lane count (``xprop_lanes1.log`` and
``xprop_lanes2.log``). Every flop, memory and register starts unknown. The
reset lengths and quiet windows are those of the specification (section
Reset lengths and windows).

=================  =============================================  ===========================================
reset              asserted for                                   judged from
=================  =============================================  ===========================================
``rst_core_n``     40 rising ``clk_core`` and 8 rising            the 6th rising ``clk_core`` edge after the
                   ``clk_cfg`` edges, both                        fall
``rst_cfg_n``      8 rising ``clk_cfg`` edges                     the 5th rising ``clk_cfg`` edge after the fall
=================  =============================================  ===========================================

The run first checks that the control outputs are unknown before any reset,
because a run that starts known proves nothing. Both resets are then applied
together at their minimum lengths, with the clocks at 0.833 ns and 4.0 ns out of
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

At two lanes one lane's unknown state can wait behind the reorder buffer and
never reach a port, so the control signals of every lane and emitter are read
through the hierarchy as well, from the same edge and in the middle of every
``clk_core`` cycle. The names are those of the log, each prefixed with the
lane.

==================================  ========================================================
signal of each lane                 must be known
==================================  ========================================================
``in_valid``, ``room``              always (the dispatch's curve and the lane's room flag)
``leaf_valid``, ``gate enable``     always
``leaf_points and leaf_tag``        while ``leaf_valid`` is high
``emitter in_ready``,               always
``emitter out_valid``,
``emitter gate enable``
``emitter out_slot and out_data``   while ``out_valid`` is high
``reorder buffer wr_ready``         always
==================================  ========================================================

Every lane must also take a curve and every emitter pass a record. The run
counts one check for the unknown start, one for each output, ten for each
lane and one for each lane's traffic, so it passes with ``xprop: 20 passed,
0 failed`` at one lane and ``xprop: 31 passed, 0 failed`` at two.

The run fails on any unknown bit, on a quiet port that is high in reset, and
on an output or lane signal that was never sampled in the state that judges
it. ``XPROP_RTL`` replaces the RTL files, for example with a modified copy
below ``build/checks``.

Note that an unknown condition of an ``if`` in RTL simulation takes the
``else`` branch. A lost reset on a flop that only steers other logic can
therefore stall a port instead of making it unknown. The run then fails only
because the port's data was never sampled, and a lost reset whose flop changes
neither the ports' values nor their traffic is not found by this run.

Curve port in a core reset
--------------------------

The curve port must accept no transfer while the logic behind it is in
reset. The core reset pin passes through the two-flop synchronizer and the
two pipeline stages of the core (``rst_core_stage``, then ``rst_core``), and
the specification (section Reset lengths and windows) gives the edges of
each stage in simulation. The core's logic takes its reset from the 5th
rising ``clk_core`` edge after the fall, and ``curve_ready``, which is cleared
from ``rst_core_stage`` as well, is low after the 4th. The specification's
table gives the curve port the 5th edge, because it allows the synchronizer
one edge more for a fall close to an edge. The simulation has no delays, so
the testbench takes the simulation's edges. The last curve can transfer at
the 4th edge after the fall, and none from the 5th edge after the fall
through the 4th edge after the rise, the last edge at which the core's logic
sees ``rst_core``.

``make core-reset-check`` (``tests/reset/reset.mk``) runs ``tests/reset/core_reset_tb.sv`` around ``csx``
in four configurations and writes one log for each below ``build/reset/check``.

=====================  =====  ===========================================
run                    lanes  defines
=====================  =====  ===========================================
``lanes1``             1      none
``lanes2``             2      none
``lanes2-derivative``  2      ``CSX_LANES=2`` and the derivative's defines
``lanes3``             3      none
=====================  =====  ===========================================

A run passes when the simulator exits cleanly and its one verdict line reads
``core-reset: N passed, 0 failed`` with N above zero. The target fails if any
run does not.

Stimulus
~~~~~~~~

``clk_core`` runs at 0.909 ns and ``clk_cfg`` at 4.0 ns, started 1.3 ns
later. Both resets are asserted at their minimum lengths and released. The
register port then writes ``TOL`` (1.0) and ``CTRL`` and reads ``STATUS``
until ``core_alive`` is 1 and ``pending`` is 0. From then on ``curve_valid``
stays high, also in every reset, and the curve's fields change in every
cycle.

The run is divided into 60 phases. A phase starts at the first transfer after
the previous release, runs its traffic for a number of cycles and then drops
``rst_core_n`` at 10%, 50% or 90% of the period after a rising edge. The pin
is held for 36.36 ns, the larger of 40 ``clk_core`` and 8 ``clk_cfg`` cycles,
and ``CTRL`` is written for the next phase while it is low. Both consumers are
then kept ready until a curve transfers again.

======================  =========  ===================================================  ==============
traffic                 max_depth  consumers                                            fall after
======================  =========  ===================================================  ==============
free                    0          ``rec_ready`` and ``frame_ready`` high               2 to 13 cycles
skid                    0          ``frame_ready`` high in 2 cycles of every 5          40 to 51
random                  1          each ready high with probability 3/4                 30 to 41
free, lane-bound        2          both high                                            150 to 161
skid, deep              3          ``frame_ready`` high in 2 cycles of every 5          60 to 71
======================  =========  ===================================================  ==============

Each kind falls after 12 consecutive cycle counts, and the offsets rotate
among them, so the fall meets every step of a pattern in which
``curve_ready`` toggles. The input stage's skid entry fills in every phase
but those of the free kind, and at one lane the lane-bound kind fills the
lane's queue to 61 curves, so ``curve_ready`` then follows the lane's room.
Both were read through the hierarchy by a copy of the testbench at one lane,
which the target does not run.

Checks
~~~~~~

The clock process samples just before it raises ``clk_core``, so each value
is the one that the flops take at that edge. A transfer is ``curve_valid``
and ``curve_ready`` both high there.

==========================  ================================================================
check                       a phase fails when
==========================  ================================================================
port                        a curve transfers from the 5th edge after the fall through the
                            4th edge after the rise, counted from the pin alone
reset pipeline              a curve transfers at an edge where ``dut.rst_core`` is high
traffic before the fall     no curve transferred at the 12 edges up to the fall
back-pressure               a skid phase never held off an offered curve before the fall
resumption                  no curve transfers within 400 edges after the rise
==========================  ================================================================

Every failure is reported with ``$error``, and a run with a failed phase ends
with ``$fatal``. The log also gives, for each phase, the transfers before the
fall and at edges 1 to 4, the cycles in which an offered curve was held off,
and the edge after the rise at which curves flowed again, and it counts the
phases that took a curve at the 4th edge.

Faults
~~~~~~

``make core-reset-faults`` applies ``tests/reset/faults/curve_ready_late.patch``
to a copy of the RTL below ``build/reset/faults``. The patch clears
``curve_ready`` from ``rst_core`` alone, as before commit 502b78f. Every run of
``core-reset-check`` is repeated on the copy and must fail with a failing
verdict line and with errors from both the port check and the reset pipeline
check. A run that passes, does not build or ends without a verdict fails the
target.

Results
~~~~~~~

The figures below come from ``make core-reset-check`` and ``make
core-reset-faults`` with ``THREADS=2`` on the RTL of commit 502b78f. Each
target took under 2 s.

=====================  ============================  ==============================  ===========================
run                    present RTL                   phases with a transfer          patched copy
                                                     at the 4th edge
=====================  ============================  ==============================  ===========================
``lanes1``             60 passed, 0 failed           33                              31 passed, 29 failed
``lanes2``             60 passed, 0 failed           36                              28 passed, 32 failed
``lanes2-derivative``  60 passed, 0 failed           36                              28 passed, 32 failed
``lanes3``             60 passed, 0 failed           37                              27 passed, 33 failed
=====================  ============================  ==============================  ===========================

Every failure of the patched copy is a transfer at the 5th edge, reported by
both checks. Outside the target, seeds 1 to 10 of the simulator passed at one,
two and three lanes, and the patched copy failed at each lane count for seeds
1 to 5. The two files of the RTL as they were before commit 502b78f
(``csx.sv`` and ``csx_curve_in.sv``), run once at one lane, failed the same 29
phases, the first with::

   ERROR: tests/reset/core_reset_tb.sv:163: phase 0: curve 8 transferred at edge 5 after the fall of rst_core_n, inside the core reset (108.625 ns)

Copies of the testbench were seen to fail each stimulus check: a resumption
limit of 15 edges failed all 60 phases, and skid traffic with ``frame_ready``
held high failed the 12 skid phases on the back-pressure check. The same copy
failed two deep phases on the traffic check, because at depth 3 with free
consumers the lane left more than 12 edges between transfers. A window of 8 edges
before the fall failed one lane-bound phase at one lane, which is why the
window is 12 edges. With ``curve_valid`` held low the run stopped at its time
limit.

Limits
~~~~~~

* The port check judges from the simulation's 5th edge, one edge ahead of
  the specification's table, which allows for the synchronizer. On a copy of
  the testbench that judged from the 6th edge, the port check passed the RTL
  before commit 502b78f, which then failed on the reset pipeline check alone.
  A fall close to an edge in hardware is therefore judged by the table, not
  by this run.
* Without delays the sub-cycle offset of the fall does not change which edge
  the synchronizer takes it at. Metastability and a fall next to the edge are
  not simulated.
* Only ``curve_ready`` is judged. ``rec_valid`` and ``frame_valid`` in reset
  are judged by ``xprop``. The fate of curves accepted at edges 1 to 4, which
  the core drops, is not checked, and neither are the ``CURVES`` and
  ``RECORDS`` counters.
* The target runs one seed, one core period and one phase of ``clk_cfg``. The
  configuration reset is asserted only at the start, together with the core
  reset, and ``scan_en`` is held low.
* The traffic checks are tuned to the present lane timing. A slower lane can
  leave more than 12 edges between transfers and fail a lane-bound phase on
  correct RTL.
* The check is not part of the sign-off command, and ``make signoff`` does not
  run it.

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

``make unit`` runs every bench under ``tests/unit`` (lane, lane drain, emitter, front
end, dispatch, reorder buffer, register port) alone in the simulator with the RTL
and the renamed cell models. A bench passes when the simulator exits cleanly and its
only verdict line is ``PASS`` with its own name. The target prints one line a
bench and ``unit: N passed, M failed``, and fails on any failure or when no
bench runs. ``make 2l-unit`` and ``make 2l-unit-faults`` run the same benches
with the derivative's defines, under which each bench ties the ``scan_en``
port of the units it instantiates low. The lane bench holds each depth to the steady state of the
specification (section Lane schedule) plus 0.02 cycles per curve. A copy of the
emitter bench that expected a latency of five cycles failed the target, and so
did the lane bench with its earlier window, which measured 12.61 cycles per
depth-3 curve from an idle lane. The front-end bench holds ``box_only`` at 0
and the register-port bench leaves the new output open; the box-only
behaviour is the top-level bench's (``+test=box_only_suite``). Both benches
failed CI once the change was folded into the RTL, before they were given
the new port.

The lane drain bench (``csx_lane_drain_tb``) queues curves of one depth
behind a stalled leaf port and then drains them, checking every leaf's value
and order. From the second curve on, the gap between curves must be exactly
2, 5 and 11 cycles at depths 1 to 3, the lane schedule of the specification,
and 1 or 2 cycles at depth 0. A lane whose queue-head read was skipped with
two curves stored behind a stack word (a survivor of the sign-off's mutants
of ``csx-2l`` in lane 1, whose twin in lane 0 the locked bench catches)
failed it on one gap (runs mutants-2l-1 and mutants-2l-2). ``make
unit-faults`` applies that mutant (``tests/unit/faults``) to a copy of the
RTL and requires the bench to end with its own ``FAIL`` line; a run that does
not build or gives no verdict fails the target, and a patch that changes
nothing failed it. Drains that mix depths are not checked.

The dispatch bench (``csx_dispatch_tb``) runs a dispatch at two lanes and one
at three side by side against a model of the specification's rule (section
Pipeline). A curve goes to the lane at the turn if that lane has room and
otherwise to the next lane with room after it, the turn then passes to the
lane after the one that took the curve, and a reset puts the turn at lane 0.
An allocator model offers a curve only while ``space`` is high. In every
cycle the bench compares each lane's valid bit, points and tag with the
model, and ``space`` with the OR of the room flags. The room flags are drawn
in six patterns (every lane free, random, lane 0 or the last lane never free,
mostly full, and the lane at the turn mostly full) over ten phases of 4,000
curves, some with fewer offers, with two resets between them. The bench also
fails unless every lane was loaded and skipped, a curve waited for room, a
skip was followed by a curve with every lane free, and a first curve after a
reset found lane 0 with room. Copies of the dispatch that ignored room,
reported ``space`` only while every lane had room or in every cycle, advanced
the turn from the old turn, or reset the turn to lane 1 each failed it.

The reorder-buffer bench (``csx_rob_tb``) drives the buffer at two lanes from
two emitter models, an allocator model and a consumer, in five modes of
20,000 records: in order, out of order inside a lane, same-parity slots on
both lanes, a slow consumer, and both emitters sending two even and then two
odd slots as fast as they can, so that they meet on one bank. Besides the
order and content of the records at the output and the drain count, it
models the two-entry input registers and the bank arbitration of the
specification (section Reorder buffer). In every cycle it compares each
bank's write enable, address and data and each emitter's ``wr_ready`` with
the model, in which the bank's favoured lane wins a conflict, the favour
passes to the losing lane, and lane 0 is favoured after a reset. At the macros' write
ports a record must be written at most four cycles after its acceptance,
because the entry ahead of it and the record itself can each lose one
conflict. A bank that reads the word it writes or overwrites a valid slot
fails the bench, and so does a run in which some lane never won a conflict on
some bank, no losing emitter had to drop its ready, or no record took the
full four cycles. Copies of the buffer that took every write address from
lane 0, kept the favour fixed, dropped the losing record, or updated
``wr_ready`` a cycle late each failed it.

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
queued curve or a pending right half. The top reads every lane and emitter;
``make gate-check-2l`` runs it at two lanes (see Two-lane derivative).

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

``make gate-proof`` also proves the emitter's gate by k-induction to depth 20
(``tests/formal/emit_gate.sby``). The emitter under test runs beside a copy
whose enable is tied high, on the same inputs, which are registered on the
clock because in ``csx`` they come from flops. Once a reset has passed the
gate, both copies must show the same ``in_ready``, ``out_valid`` and valid
bit of every stage and of the spare record, and every load of a stage
register must find the gate open. The stage registers themselves are not
compared, because their width made the proof too slow. Two more assertions
keep the induction closed: the spare record is valid only with stage 3, and
a low ``in_ready`` is the only open term only in the first cycle after a
reset. The target requires exactly these outcomes:

==============  ===========================================  ===============================
task            emitter enable                               required outcome
==============  ===========================================  ===============================
``gated``       as in the RTL                                proof
``no_spare``    without ``s3_spare_valid``                   proof, because the term is
                                                             redundant
``no_stage2``   without ``s2_valid``                         counterexample in the base case
``no_ready``    without ``~in_ready``                        counterexample in the base case
==============  ===========================================  ===============================

The lane proof assumes that a lane gets a curve only after a cycle in which
it reported room. ``make gate-proof-2l`` discharges that assumption by
k-induction to depth 8 (``tests/formal/lanes_pending.sby``). It wires the
slot allocator, the dispatch and real lanes as ``csx`` does, with the curve
stream, the drain count, the frame credit and every lane's ``leaf_ready``
free, and holds the reset until every lane's gate has passed a reset edge.
For each lane it asserts that a curve arrives only after a cycle with room,
and the lane proof's invariant on ``wr_pending``. Bounds on the queue make
the invariant inductive: at most 61 curves, at most 60 when a curve arrives,
room exactly while 59 or fewer are queued, and a curve in the skid register
only with a queue that is not empty.

==================  ===============================================  ===============================
task                model                                            required outcome
==================  ===============================================  ===============================
``two``             allocator, dispatch and two lanes                proof
``three``           allocator, dispatch and three lanes              proof
``dispatch_two``    allocator and dispatch at two lanes, with the    proof of the room promise
                    room flags free
``room_ignored``    as ``dispatch_two``, with a dispatch that gives  counterexample in the base case
                    the lane at the turn every curve
``pending_stuck``   as ``two``, with a lane whose store write stays  counterexample in the base case
                    pending once set, to depth 30
==================  ===============================================  ===============================

Both targets read the solver's summary of every task and fail on any other
outcome, so a proof that stops proving and a fault that stops failing both
fail the target. CI runs both.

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
failed the mode's step. The views and what was read are listed in the
integration notes (Gelnor-CSX integration notes, section Views).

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

CI and the whole sign-off
-------------------------

CI (``.ci/run``) runs every step that ``make check-steps`` prints, each as a
make target of its own, and fails if any step fails or if a step of ``make
check`` has no verdict line. ``make check-chains`` gives the order. Its first
line runs alone, and the others run side by side, each a chain of steps one
after another:

#. alone: ``model-check``, ``unit``, ``unit-faults``, ``core-reset-check``,
   ``core-reset-faults``, ``2l-unit``, ``2l-unit-faults``, ``gate-check``
   (one lane), ``gate-check-2l``, ``bench-lanes-faults``, ``gate-proof``,
   ``gate-proof-2l``, ``gate-table-check`` and ``gate-table-faults``, which
   also make the cell models that later steps share
#. ``2l-verify`` (lock, design, bench, coverage and mutants of ``csx-2l``
   on the locked bench)
#. ``mem-gate-proof``, ``reg-gate-proof`` and ``bench`` (the sign-off's
   lock, design and bench checks of the 1.2 GHz configuration)
#. ``synth``, ``equiv``, ``place``, ``equiv-place``, ``early``,
   ``floor-check`` and ``scan-shift`` for ``csx``, then the same seven
   ``2l-`` steps for ``csx-2l``, one flow at a time to bound the memory

Coverage and mutants run in CI at two lanes only. Those of the one-lane
configurations run in ``make signoff``, and neither block is routed in CI.

``make signoff`` builds from a clean tree the reference of release 1.1 and
the layout of ``csx`` to GDS, signs off both grades, and then runs the
project's own checks: ``floor-check``, ``xprop``, ``scan-shift`` on the
final database and ``vt-mix`` on the final DEF, the views and their
read-back, ``port-latency``, both slack reports, the two box-only proofs and
the box-only mutants. It then routes ``csx-2l`` and signs it off with its own
configuration (``make 2l-signoff``), and runs the derivative's
``2l-floor-check``, ``2l-xprop``, ``2l-scan-shift`` on its ECO database and
``2l-vt-mix`` on its ECO DEF. Each group runs even after an earlier one has
failed, and any failure fails the target.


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

The tree stage aims at the same figures by its own estimate (Gelnor-CSX
floorplan, power grid and clocking, section Clock tree), and
``port-latency`` is the check.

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


Two-lane derivative
-------------------

At two lanes the former locked bench missed two things (run lanes-1). Its
gate-check top read lane 0 and emitter 0 only, so a lane 1 gate that stayed
open in idle cycles passed. No part brought a lane's queue to its room limit,
because the two lanes share the 256 reorder-buffer slots, so a dispatch that
sent a curve to a lane without room passed every run. The unit benches of
the dispatch and the reorder buffer and ``make gate-proof-2l`` above cover
the new logic alone. The project's change to the bench, which run lanes-1
measured as a patch (commit 7189785), covers it in the whole block, and the
lock has taken it unchanged (design review LR1 and LR2). ``csx-2l`` has no
extra bench: the locked bench is its bench, and its coverage and mutants
count the fill part.

The locked bench at two lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The gate-check top checks the gate of every lane and emitter and the
  ``wr_pending`` rule of every lane, and prints one ``GATES`` line and one
  note of the highest queue count for each lane. At one lane its ``GATES``
  lines are those of the former gate check byte for byte (run lanes-1).
* The fill test reads ``ID`` during its first round and fails on a value
  other than the bench's. When ``ID`` reports two lanes, a part follows the
  fill test's own. After a core reset it offers 300 pairs of a depth-1 curve
  (depth 2 for every tenth pair), which dispatch gives to lane 0, and a
  depth-0 curve for lane 1, then 200 depth-0 curves and then 200 curves with
  a depth-3 curve in eight. Lane 0 falls behind until its queue reaches the
  room limit, and the depth-0 curves must then go to lane 1.
* Over the first 800 curves of the part the bench counts every offer made
  while the slots in use, by its own count, are 240 or fewer, and every such
  offer that is refused. The drain count reaches the allocator a cycle late,
  so 240 leaves it room for any curve with a margin. The frame port is held
  ready and lane 1 stays below its limit, so only a dispatch that waits for
  the full lane refuses such an offer. The part fails on any refusal, on
  fewer than 400 counted offers, when the 800 curves are not taken within
  4,000 cycles, and when the bench's watchdog sees no transfer for 2,000
  cycles. The depth-3 curves are then drained and checked. At one lane the
  part prints a note that it is skipped.

Weaknesses of the part, which stay listed: it holds lane 0 at its room limit
for 34 cycles of its 833-cycle window; its refusal count rests on lane 1
staying below its limit in that window, which holds for the present lane
schedule at every seed tried but would need a new count of pairs if the
schedule changed; and a dispatch that ignores room is caught by the
watchdog, not by a named check.

==========================  ==================================================  ===============================================
target                      runs                                                passes when
==========================  ==================================================  ===============================================
``gate-check-2l``           the design's twelve bench runs under the locked     every run exits cleanly with ``BENCH PASS`` and
                            gate-check top at two lanes and 0.909 ns            no ``BENCH FAIL`` and prints one ``GATES`` line
                                                                                for each of the two lanes
``bench-lanes``             the design's twelve bench runs in five sets: the    every run exits cleanly with ``BENCH PASS`` and
                            locked bench at one lane at 0.833 and 0.909 ns      no ``BENCH FAIL``, and each gate-check run
                            and at two lanes at 0.909 ns, and the gate check    prints one ``GATES`` line per lane
                            at one and two lanes at 0.909 ns
``bench-lanes-faults``      the fill test at two lanes and 0.909 ns on each     every fault run fails
                            fault, under the locked bench or, for the gate
                            fault, its gate-check top
==========================  ==================================================  ===============================================

``bench-lanes`` and ``bench-lanes-faults`` run three simulations side by side
(``LANES_PARALLEL``), print a line for each run and a total for each set, and
write them to ``build/lanes/bench.txt`` and ``build/lanes/faults.txt``. A
fault run that passes is printed as ``MISSED`` and fails the target. Each
fault is a patch in ``tests/lanes/faults``, applied to a copy of ``rtl/``.
The target requires only that the run fail; the table gives what caught each
fault. In run lanes-1 the former locked bench passed all twelve runs with
each of them.

=============================  ==============================================  ===================================================
fault                          change                                          caught by
=============================  ==============================================  ===================================================
``dispatch_ignores_room``      the lane at the turn takes every curve,         the watchdog, after the full queue overflows and
                               with room or without                            no transfer follows for 2,000 cycles
``dispatch_waits_for_turn``    a curve waits until the lane at the turn has    the refusal count (208 offers refused)
                               room, instead of going to the other lane
``lane1_gate_open``            the test enable of lane 1's gate is held high   the gate check on lane 1's gate
``lane0_busy_hold_stuck``      lane 0's ``hold_valid`` stuck at 1 in its       the gate check on lane 0's gate
                               gate's busy term (a survivor of the sign-off's
                               mutants, run mutants-2l-2)
``lane1_gate_in_valid_stuck``  lane 1's ``in_valid`` stuck at 1 in its gate's  the gate check on lane 1's gate
                               enable (a survivor, run mutants-2l-2)
=============================  ==============================================  ===================================================

Floorplan check
~~~~~~~~~~~~~~~

``make 2l-floor-check`` runs the floorplan check of ``csx`` (Gelnor-CSX
floorplan, power grid and clocking, section Checks) with the derivative's
settings. Three items were added for it.

* The settings must give a fixed outline, and the die must equal it
  (184.140 x 185.220 um for the derivative). A build without one fails with
  ``settings: no fixed outline``.
* For an outline sized from the netlist (``outline_from_netlist``), the start
  utilization must be at most 56.0% and must exceed it with the core one row
  pair lower, so that the outline is the smallest in whole row pairs. The
  derivative starts at 55.92%, which would be 56.08% one row pair lower
  (run place-2l-1).
* With the register port in the channel (``register_port_place channel``),
  every register-port flop must lie in the channel east of the south band and
  under the rows that its cells fill at a density of 0.5 over the channel's
  width, plus two. Every register-port pin must lie in the channel on the
  south edge, and the south band must hold two store macros, neither of which
  reaches into the channel with its halo.

The check failed on the first outline, which was not fixed, on a derivative
four rows taller (start utilization 55.60%), and with the channel rule read
over the one-lane layout (run place-2l-1).

Interface latency and timing models against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block that drops into release 2.0's place must keep 2.0's interface
timing, and ``make 2l-interface-latency`` holds release 2.1 to it. It first compares the mean clock arrival
at each interface's port registers with that of release 2.0's rebuilt layout,
as ``port-latency`` does against release 1.2, and each mean must stay within
5 ps at SS and FF. A mean can hold while single port registers move by tens of
picoseconds, and each such move changes the setup and hold requirement or the
clock-to-output of its port in the hand-off model. The target therefore also
compares release 2.1's SS and FF models (``build/2l/views``) with release
2.0's (``build/ref-2l/build/2l/views``) at every port bit, and writes both
parts into ``latency.rpt`` below ``build/2l/views/work/latency``. Any failure
fails the closing line ``interface-latency: FAIL (n)``.

Every timing group of every port bit is read, keyed by related clock, timing
type and table (rise and fall separately). A delay arc comes as two groups,
the late times and the early times, and the early group is the one that
carries an ``sdf_cond``. Each table is reduced to two figures: its worst value
over the whole table, and its value at 40 ps on every transition axis and
46.08 fF on the load axis. 40 ps is a breakpoint of every transition axis and
46.08 fF of every clock-to-output table in release 2.0's models, so the fixed
point is read without interpolation there. The specified 5 fF output load lies
below the first load of some tables (5.3155 fF for ``scan_out[19]``) and cannot
be used. The worst value is the largest, except for early clock-to-output,
where it is the smallest.

============================================================  ==========  ======
figure                                                        worse when  limit
============================================================  ==========  ======
hold of each curve input                                      larger      0.5 ps
largest hold over the curve inputs, whole table and at 40 ps  larger      0.5 ps
setup and hold of every other input                           larger      5 ps
minimum pulse width and period of a clock                     larger      5 ps
late clock-to-output                                          larger      5 ps
early clock-to-output                                         smaller     5 ps
clock tree path, minimum and maximum                          either way  5 ps
============================================================  ==========  ======

The second row is design review GR4's condition at the curve port, computed
as ``port-latency`` computes it. The first holds each curve input to it
alone, so that one raised input fails even where another input sets the
largest value. The 0.5 ps allows for the models' two-decimal values, and 5 ps
is GR4's window for the arrivals. A port bit or an arc present on one side
only, a second table for the same arc, a model that cannot be parsed and a
table that cannot be read at the fixed point all fail. The report gives, for
each interface and corner, the port bits compared, those without any arc
(the four unread radius sign bits and the 27 tied frame bits), the arcs, the
worst difference with its port and arc, and the result. Ports are assigned
by prefix (``curve_``, ``rec_``, ``frame_``, ``cfg_``, ``scan_``, and
``clk_`` and ``rst_`` for the clocks and resets). The failing arcs follow,
the worst 20 of each interface and corner with a count of the rest.

``make model-compare-faults`` needs release 2.0's views alone. It compares
2.0's models with themselves and then with a copy whose SS model has the hold
of ``curve_id[3]`` raised by 2 ps and the late clock-to-output of
``frame_valid`` raised by 10 ps (``tests/models/alter_model.py``, written
below ``build/checks/model_faults``). It fails unless the first comparison
passes with no figure changed and the second fails on these two port bits
and no other. Both passed as required on the views of commit ``8f4f2db``:

=============================  ====================================================
comparison                     result
=============================  ====================================================
2.0 against itself             ``model-compare: PASS``, 8,424 figures a corner,
                               none changed
2.0 against the altered copy   ``model-compare: FAIL (2)``, four failing figures
                               each on ``curve_id[3]`` (2.00 ps over 0.5 ps) and
                               ``frame_valid`` (10.00 ps over 5 ps) at SS, the
                               curve hold rows unchanged
=============================  ====================================================

Probes on copies of 2.0's SS model also failed with a truncated model, with
the pin ``cfg_req`` removed, with the setup group of ``cfg_write`` removed, and
with one load axis moved above 46.08 fF. On release 2.1's layout of run
signoff-15 the check fails with 19 findings (arrivals, curve hold and models
of every interface), which stay a listed miss. Run by hand on the one-lane
block against release 1.2 (``--models``), the model comparison also fails at
every interface, up to 139 ps, where ``port-latency`` passes.

Weaknesses, which stay listed:

* The models are extracted from the block alone, and no parent was timed
  with them. The check holds release 2.1 to 2.0's figures, not to any
  parent's budget, and a change that shows only against a parent's own
  clock tree is not seen.
* Two figures stand for each table. A change confined to other points, such
  as small loads or slow transitions that set neither the worst value nor the
  fixed point, passes.
* The fixed load of 46.08 fF is about nine times the specified load.
* Output transition tables are not compared, and the pin attributes that the
  model writer adds (``same_signal``, ``behind_joint_inputs``) are compared
  as notes only.
* Early and late groups are told apart by the ``sdf_cond`` alone. A model
  without it gives two late groups for each arc, which fails as a second
  table rather than being judged.
* The comparison with itself shows that a model is read the same way twice.
  How much two builds of the same layout differ was not measured.
* ``flow/port_latency_report.py --against`` given no view folders compares
  the arrivals only and says so in a note. The make target always passes
  both folders.

Clock gates of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``CSX_FINE_GATING`` every memory macro of the derivative and 17 groups of
registers take their clock through a gate of their own (``csx_clock_gate``,
the kit's ICG cell), whose test enable is ``scan_en``. A gate that stays
closed loses data, which the bench sees. A gate that opens too often costs
only power, which no functional test sees, so the gates have checks of their
own. The last column gives the share of its input clock's cycles on which each
gate was closed in the workload run.

====================================================  =======  ================================================  ======
memory gate (below ``csx``)                           enable   clock checked                                     closed
====================================================  =======  ================================================  ======
``u_rob.g_bank[b].u_rf.u_clock_gate_wlo``             ``wen``  ``u_macro_lo.wclk`` of bank *b*                   26.5%
``u_rob.g_bank[b].u_rf.u_clock_gate_whi``             ``wen``  ``u_macro_hi.wclk`` of bank *b*                   26.5%
``u_rob.g_bank[b].u_rf.u_clock_gate_rlo``             ``ren``  ``u_macro_lo.rclk`` of bank *b*                   26.5%
``u_rob.g_bank[b].u_rf.u_clock_gate_rhi``             ``ren``  ``u_macro_hi.rclk`` of bank *b*                   26.5%
``g_lane[l].u_lane.u_store.g_macro[m].u_clock_gate``  ``ce``   ``u_ram.clk`` of RAM *m*, below lane *l*'s gate   40.9%
====================================================  =======  ================================================  ======

=============================================  ================================================  ==================================  ======
register gate (below ``csx``)                  enable, in the unit's signals                     clock checked                       closed
=============================================  ================================================  ==================================  ======
``u_convert.u_clock_gate_stage1``              ``advance & in_valid``                            ``g_value[15].u_fixed.stage1_clk``  63.3%
``u_convert.u_clock_gate_stage2``              ``advance & s1_valid``                            ``g_value[15].u_fixed.stage2_clk``  63.3%
``u_convert.u_clock_gate_stage3``              ``advance & s2_valid``                            ``g_value[15].u_fixed.stage3_clk``  63.3%
``u_issue.u_clock_gate_stage1``                ``advance & in_valid``                            ``stage1_clk``                      63.3%
``u_issue.u_clock_gate_stage2``                ``advance & s1_valid``                            ``stage2_clk``                      63.3%
``u_slot_alloc.u_clock_gate_spare``            ``~spare_valid & in_valid``                       ``spare_clk``                       63.3%
``u_slot_alloc.u_clock_gate_word``             ``go``                                            ``word_clk``                        63.3%
``u_frame_buf.g_queue[k].u_clock_gate_queue``  ``push_valid & ~direct & (back_tail == k)``       ``g_queue[k].queue_clk``            100.0%
``u_dispatch.g_lane[l].u_clock_gate_lane``     ``select[l]``                                     ``g_lane[l].lane_clk``              81.6%
``u_rob.g_entry[l].u_clock_gate_head``         ``head_load[l] & (tail_valid[l] | wr_valid[l])``  ``g_entry[l].head_clk``             26.5%
``u_rob.g_entry[l].u_clock_gate_tail``         ``push[l]``                                       ``g_entry[l].tail_clk``             26.5%
``u_rob.g_write[b].u_clock_gate_write``        ``|request[b]``                                   ``g_write[b].write_clk``            26.5%
=============================================  ================================================  ==================================  ======

Both instances of a row closed on the same share to 0.1%. The queue entries
of the frame buffer (entries 2 and 3) load only when a frame word cannot go
straight to a port entry. The workload leaves ``frame_ready`` high, so the port
entries take every word and the queue gates never open there. They open in
the random, special, reset, fill and box-only runs (1,968 and 1,941 cycles
over the twelve runs).

``make gate-table-check`` runs all twelve runs of the derivative's bench
(``design_2l.json``) at 0.909 ns with the derivative's defines, under a top
of its own (``tests/gates/csx_clock_gate_check.sv``) that instantiates the
locked bench, as the locked gate check does. The top holds one row for each
of the 29 gates: the gate's instance, the expression that must open it and the
clock that it drives. A memory gate's expression reads the wrapper's own port
(``wen``, ``ren`` or ``ce``), and its edges are counted at the macro's clock
pin. A register gate's expression is the enable term as its unit's RTL
writes it, read from the unit's signals and never from the gate's pin, and
its edges are counted on the gated net that the group's flops use. For the
converter the net is taken at the clock ports of the last of the sixteen value
converters, which hold most of the stages' flops. A gate on the wrong signal
therefore shows in both kinds, and so does a macro on the wrong clock.

A probe on each row samples the enable and ``scan_en`` at every rising edge of
the gate's input clock, once the first edge with the core reset high has set
the enables, and requires exactly one rising edge at the clock in that cycle
when either was high and none when both were low. An unknown enable counts as
a mismatch, and so does an edge at the clock after the input clock stopped.
Each probe prints its kind and the cycles it found closed, open and wrong. For
a register gate this shows that the gate passes exactly the cycles that its
enable names. That the enable covers every load of the group is shown by
``make reg-gate-proof``, which compares each gated unit with its ungated text,
so the two together show that no load loses its edge.

A run passes when the simulator exits cleanly with ``BENCH PASS``, prints one
line for every row of the table and finds no wrong cycle. On the workload run
(``+test=workload +seed=1``) every gate must also close on at least its kind's
floor, and on at least one cycle. Each floor is half the least share of its
kind on the first workload run, rounded down to a whole percent:

=========  =============================================  =====
kind       least share on the workload                    floor
=========  =============================================  =====
memory     26.5% (reorder-buffer register files)          13%
register   26.5% (reorder buffer's head, tail and write)  13%
=========  =============================================  =====

Over all twelve runs every gate must open at least once, so that no edge
check rests on a gate that was only ever closed. The runner
(``tests/gates/gate_table_runs.py``) prints the floors, each gate's share and
its open cycles over the runs.

``make gate-table-faults`` applies each patch of ``tests/gates/faults`` to a
copy of ``rtl/``, runs the workload and requires every check named for the
fault to fail. The workload never opens the frame queue gates, so the queue
fault runs on the first random run (``+test=random +seed=2``) instead. The
last job runs the workload alone on ``rtl/`` as it stands and requires the
opening check to fail.

=========================  ==============================================  =======================================
fault                      change                                          caught by
=========================  ==============================================  =======================================
``bank0_write_closed``     bank 0's low write gate held closed             edge check (5,201 missed edges), bench
``lane1_ram_closed``       lane 1's first store RAM gate held closed       edge check, bench
``bank1_read_open``        bank 1's high read gate held open               edge check (1,879 extra edges),
                                                                           closing floor (0.0% closed)
``lane0_ram_open``         lane 0's second store RAM gate held open        edge check (2,698), closing floor (0.0%)
``ram_ungated``            every store RAM on the lane's clock past its    edge check and closing floor on all
                           gate                                            four RAM gates
``convert_stage2_closed``  the converter's second stage gate held closed   edge check (2,601), bench
``issue_stage1_open``      the issue stage's first gate held open          edge check (4,478), closing floor
                                                                           (0.0%), bench
``rob_write1_open``        bank 1's write register gate held open          edge check (1,879), closing floor (0.0%)
``queue1_closed``          the frame buffer's second queue gate held       edge check (190), bench
                           closed (random run)
workload alone             none, the workload is the only run              opening check (both frame queue gates)
=========================  ==============================================  =======================================

The issue stage's first gate held open also fails the bench, because the
stage then loads while ``advance`` is low. Bank 1's write registers held open
load as they did before the gate, which the bench does not see.

``make mem-gate-proof`` proves that each gated wrapper (``csx_seg_sram`` and
``csx_rob_rf`` with the derivative's defines) equals the same wrapper without
them (``tests/formal/mem_gate.sby``). Renamed copies of both versions run side
by side on the same inputs, which are registered on the clock because they
come from flops in ``csx``. The macros are the RTL models in ``rtl/macros``,
because the store model of ``gate_models.sv`` returns free data and has no
contents to compare. The gate is the latch model of ``gate_models.sv``,
because the formal front end does not read the user-defined primitive of the
kit's cell model. A free address, held for the whole trace, selects one word of
every macro. Both copies must hold the same word, and the same read data
whenever the last read was of that word. The address is free, so the proof
covers every word and every read. Each task starts from any state in which
the chosen word and the read data agree, and is proven by k-induction to
depth 4, which is two clock cycles. The register file's model returns an unknown value on a
read of the word written at the same edge. Such a read is the same event in
both copies, because the inputs are shared, and it is left out of the
comparison. The unknown is made a free value in each copy, and the
``bank_collisions`` task, which compares those reads too, shows that it is
free.

=======================  ==================================================  ================================
task                     model                                               required outcome
=======================  ==================================================  ================================
``store_low``            store wrapper, ``scan_en`` low                      proof
``store_scan``           store wrapper, ``scan_en`` a free input             proof
``bank_low``             register-file wrapper, ``scan_en`` low              proof
``bank_scan``            register-file wrapper, ``scan_en`` a free input     proof
``bank_collisions``      as ``bank_low``, colliding reads compared           counterexample
``store_on_we``          the store gate opens on ``we`` instead of ``ce``    counterexample
``bank_write_on_ren``    the low write gate opens on ``ren``                 counterexample
=======================  ==================================================  ================================

The last three run as bounded searches to the same depth. In a run of all
seven tasks as proofs, two failing base cases left their induction jobs'
slots with the formal tool's job server, and the seventh task never started.

Weaknesses, which stay listed:

* The simulation has no delays. It checks which cycles a gate passes, not
  glitches or the enable's timing at the latch, which the sign-off's timing
  checks cover.
* The bench holds ``scan_en`` low, so the test enable is checked in the
  memory gate proofs only. The register gate proof holds it low as well.
* A register gate's expression is its unit's enable term, copied from the
  RTL. The edge check shows that the gate and its clock net carry that term,
  not that the term is right, which rests on the register gate proof.
* The edge check sees one clock net or port for each group. A flop of the
  group on another clock is not seen.
* The closing floors are read on one run and are far below most gates'
  shares. A converter, issue or allocator gate (63.3%) or a dispatch gate
  (81.6%) could lose most of its closing and still pass.
* The frame queue gates never open on the workload, so their closing is
  not measured under load. A queue gate held closed passes the workload and
  is caught only in the runs that fill the queue.
* A gate held closed is caught by the edge check and the bench, never by
  the floor.
* The proofs take the wrappers and units alone. That each store wrapper's
  clock is its lane's gated clock rests on the simulation.
* The table is written for two lanes, and the top stops at any other count.

The figures above come from runs of ``gate-table-check`` and
``gate-table-faults`` on the RTL of commit 748181d (``THREADS=2``), which gave
the same counts each time. ``gate-table-check`` passed 12 of 12 runs with no
wrong cycle on any of the 29 gates, and every gate opened in some run.
``gate-table-faults`` caught all nine faults and failed the workload alone on
the opening check. ``queue1_closed`` run on the workload by hand gave
``BENCH PASS`` and no wrong cycle. ``mem-gate-proof`` proved the four tasks
and found the three counterexamples at step 1 in its first run, on the RTL
with the memory gates and the register gates in progress. ``reg-gate-proof``
was not rerun for these figures.

Open points
~~~~~~~~~~~

* ``gate-proof-2l`` was not shown to fail from reset with the lanes in place
  on a dispatch that ignores room. The bounded search of the whole model was
  too slow, so ``room_ignored`` runs on the allocator and dispatch alone, where
  ``dispatch_two`` proves the room promise and the fault breaks it.
* The emitter proof compares the valid bits of the stages and requires the
  gate open at every stage load. It does not compare the data in the stages.
* The fill part holds a lane at its room limit only briefly. In the checked
  window lane 0 is at the limit for 34 cycles (run lanes-1).
* The refusal check is tuned to the present lane timing. On a trial copy of
  the part with 240 or 270 pairs in place of 300, correct RTL refused 3 to 72
  offers (run lanes-1), so a change of lane timing can make the check fail
  on correct RTL and need a new count of pairs.
* ``dispatch_ignores_room`` is caught by the watchdog after the records stop,
  not by a check of the records.
* The benches assume two choices of the specification: dispatch starts at
  lane 0 after a core reset, and each bank of the reorder buffer favours lane
  0 after a core reset. A block that started with another lane would fail
  them.
* The reorder-buffer bench models two lanes only.
