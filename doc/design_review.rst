Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. Each finding below was fixed in the plan or
the specification before the RTL was written, and each names the test or run
that covers it. Test names are the testbench's runs (``+test=NAME``).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A box-mode curve at x = 1.9995 with r = 0.001 has its box maximum one
       step beyond a 16-bit grid that spans only the coordinates, so it wraps or
       saturates. A widened sphere radius can exceed such a grid several times.
     - serious
     - The frame exponent bounds every value, and the 16-bit grid is
       ``2^17`` fixed-point units, three guard bits above the largest value.
       Negative radii are read as their magnitude.
     - ``special``: directed cases at +-(2 - r), the largest exponent with the
       widest chord bound, subnormals, infinities and NaNs, bit-exact against
       the model and with min <= max on every box
   * - DR2
     - A lane's store full of queued curves leaves no word for a pending right
       half, so the lane, the reorder buffer's head and the block deadlock.
     - serious
     - The queue holds at most 61 curves. Words 61 and 62 are the stack.
     - ``fill``: one lane's queue filled under record back-pressure, then
       depth-3 curves, with the watchdog
   * - DR3
     - After a core reset alone the core's copy of ``TOL`` returns to its reset
       value, so curves get the wrong depth.
     - serious
     - The configuration side resends after each write, after its own reset
       and when core-alive rises. ``curve_ready`` stays low until the values
       land.
     - ``config_reset``: core reset alone, then curves waiting for the first
       accepted cycle, checked against the model with the written ``TOL``;
       ``control_sweep``: a core reset at 30 offsets over a ``TOL`` transfer
   * - DR4
     - A closed clock gate hides the core reset from an emitter that holds a
       stale record, which is written after the reset.
     - serious
     - The synchronized reset opens every clock gate of its domain, and the
       gates are counted in the minimum reset length.
     - ``resets``: core resets in traffic with records held back; the
       four-state reset run (``make xprop``) starts every flop at X. With one
       lane no bank conflict can stall the emitter, so a closed gate at the
       reset is not shown from the ports
   * - DR5
     - Ports keep handshaking between the reset pin and the synchronized reset,
       so accepted curves are silently lost.
     - minor
     - The window is specified (quiet from the 6th core edge and the 5th
       configuration edge).
     - ``resets`` and ``config_reset``: every reset checks the window
   * - DR6
     - A core reset clears a counter while the configuration side samples it,
       giving a torn value.
     - minor
     - The sending side's held copy has no reset.
     - ``counter_sweep``: a core reset swept over the counter transfer, every
       read checked against the values the counter held
   * - DR7
     - Dispatch to the first lane with room starves the second lane, giving
       about eight cycles per hair curve.
     - serious
     - Curves go to the lanes in turn, skipping a lane without room.
     - ``workload``: ``FIGURE hair_cycles_per_curve`` against the goal of at
       most 8 for cycles times lanes
   * - DR8
     - The south band's macro orientations turned both pin edges away from the
       lane's columns.
     - minor
     - North band west MY and east R0, south band west R180 and east MX.
     - The floorplan check in CI (orientation and pin side of every macro)
   * - DR9
     - Reading a segment and writing its right half back in the next cycle put
       the macro's clock to output, a mux, the network and the write mux into
       one cycle.
     - serious
     - Leaf-hold register, registered store read data, write register. The
       loop is register to register through the network.
     - Placed timing at SS (runs/), and ``workload``'s throughput figure
   * - DR10
     - ``frame_ready`` and the reorder buffer's head pointer drove issue stalls
       across the die within one cycle.
     - serious
     - A four-entry frame buffer at the east edge with registered credits, a
       skid buffer at every stalling stage, and the allocator's own free-slot
       count.
     - ``signoff run --early`` port budgets, and placed timing of every ready
       input
   * - DR11
     - The grid skipped M7, so current reached M6 from M8 only through via
       stacks.
     - minor
     - Sparse M7 straps, deck-clean cut pitches, ``set_layer_rc`` for M8 and
       M9.
     - Sign-off grid and ir at SS
   * - DR12
     - The lane-count rule could add a third lane that the floorplan cannot
       hold.
     - minor
     - Eight macros mean two lanes. LANES changes only outside 35,000 to
       70,000 cells.
     - The trial synthesis record in runs/

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The configuration side leaves reset first and raises its request with
       reset values while the core is still in reset. A write of ``TOL`` is
       acknowledged but waits behind that request. When the core leaves reset
       it copies the stale reset values and accepts curves with them.
     - serious
     - The request is held low while core-alive is low, the held copy is
       loaded only when a transfer starts, and the core reset is long enough
       for an old request to be withdrawn.
     - ``config_reset``: configuration reset released first, ``TOL`` written
       while the core is in reset, then the core released; every curve uses
       the written value
   * - R2
     - Software cannot tell when an acknowledged ``TOL`` write takes effect in
       the core, so a curve sent right after it can be split with the old value.
     - minor
     - ``STATUS.pending`` is set before the write's acknowledge and cleared
       once the core has acknowledged a copy taken after the write. Curves
       accepted after a read of ``pending = 0`` use the new values.
     - ``registers``: ``pending`` after writes, during a core reset and with
       ``clk_core`` stopped; ``random``: batches with a ``TOL`` change between
       them, each sent as soon as ``pending`` reads 0

Findings on the signed-off design
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With ``hold_valid`` stuck at 1 in the lane's clock-gate enable, the gate
       is open in every cycle, and with ``wr_pending`` stuck at 0 it is
       unchanged. Neither changes a port, so both mutants survive the
       sign-off's bench, which may use the ports alone.
     - minor
     - The specification states when each lane's and emitter's gate is open
       (section Clock gates). ``wr_pending`` never opens the lane's gate alone,
       so the second mutant is equivalent. The RTL is unchanged.
     - ``make gate-check``: the rule checked in every cycle of every bench run
       (the first mutant fails all 11 runs); ``make gate-proof``: the
       redundancy of ``wr_pending`` by k-induction
   * - F2
     - The lane's unit check took 12.61 cycles per depth-3 curve against its
       bound of 12. Its window started at an idle lane and counted the queue's
       filling, and in the steady state curves arrive in pairs from a nearly
       full queue and take the write register ahead of a wide split.
     - minor
     - The specification gives the schedule with its derivation: 1, 8/3, 5 and
       12 cycles per curve at depths 0 to 3 in the steady state, against a
       least of 1, 2, 5 and 11. A change that gives a wide split the write
       register first and counts the curve in flight in the room flag reaches
       the least at every depth, but its layout needed 2,600 more cells
       (runs route-5 and route-6). No target asks for it, so it is not taken.
     - ``make unit``: the lane bench against the steady state, over the middle
       of a back-to-back stream
   * - F3
     - The register port's logic is placed in the south-east corner, 40 to 90
       um from its pins at the west end of the south edge.
     - minor
     - Release 1.0: none, since its paths run at 250 MHz and the worst
       register-port path to a ``clk_cfg`` register had 1.28 ns of setup slack
       at SS. Release 1.1 holds the port's 348 flops in the 30 rows under its
       pins' span.
     - run signoff-4 (slack); floorplan check (every ``u_regs`` flop in those
       rows), run outline-1, layout picture

Review of the smaller outline (release 1.1)
-------------------------------------------

The plan for release 1.1 keeps the function, clocks, ports, memories and
targets of release 1.0 in a smaller outline. Its review found AR1 to AR4.
The changed floorplan sections (core size and ring, macros and bands, pins)
were then reviewed against the requirements alone, hunting budget faults,
which gave FR1 to FR5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - AR1
     - The 5% die target (24,040 um2) rests on two yields that were not
       estimated. The ring alone would have to fall to 0.14 um, and all
       568 um2 of inverters with the 2.16 um ring give 24,265 um2.
     - serious
     - The ring is derived first (one row north and south, four sites west
       and east). A trial synthesis counts what the inverters and the cells
       actually give before the floorplan is sized: with the kit's xp cells
       in use, 6,296 fewer inverters and 1,162.1 um2 fewer cells. The ring
       alone gives 24,102.5 um2.
     - runs synth-area-1 and outline-1; doc/floorplan.rst, "Core size" and
       "Core ring"
   * - AR2
     - A register is not removable because both of its stages have slack:
       two stages at +150 ps merge to 150 + 150 + tCQ + tSU - 879 < -379 ps.
     - minor
     - No register was removed, since the target is met without it. The RTL
       is that of release 1.0.
     - ``rtl/`` equal to tag ``v1.0``
   * - AR3
     - Taps and end caps (133.9 um2) are inside the 56% core, so counting
       them in the ring counts them twice.
     - minor
     - The ring holds only the pins' depth and the end-of-line space to the
       straps' ends, in whole rows and sites.
     - doc/floorplan.rst, "Core ring"; router violations 0 at the edges in
       run outline-1 (f, g) and sign-off's drc
   * - AR4
     - At aspect 1.3 the core can fall below the reorder-buffer column
       (134.4 um plus gaps), and width lost comes out of the lane band.
     - minor
     - The core is at least as high as the column with its gaps and halos
       (538 rows). The lane gap holds 1.0's placed band area at 1.0's
       density. A square core for the 1.1 netlist left a lane gap of
       44.618 um, under the 45.79 um that the columns need.
     - floorplan check (column height, lane gap); run outline-1 (c);
       ``make place-report`` band densities
   * - FR1
     - The 1.1 ring is not a whole number of M4 and M5 pitches (0.216 um is
       4.5 M5 pitches), so the macros' pin edges sit at other offsets from
       the tracks than in 1.0. The column's offset alone was restored, after
       it had cost 1,457 violations.
     - serious
     - The M2 tracks repeat with the row (0.27 um), so rows keep their
       tracks at any whole row. The macro stage puts every memory's M4 pins
       on M4 tracks in y. In x the column keeps 1.0's offset, which the
       floorplan check now holds. The west store macro's pin edge is at
       another offset (0.202 against 0.418 um on the 0.432 um period) and its
       pins routed with no violation.
     - router violations 0 in run outline-1 (f, g); sign-off drc
   * - FR2
     - With the east strip fixed at 15.12 um the north band set the width,
       and the start utilization was 55.14%, 0.86 points under 56%, while the
       east strip was the emptiest band (45.3%).
     - serious
     - The east strip is 12.96 um, enough for 1.0's east-strip cells at
       55.6%. The core's width then follows from the 56% area at the least
       height, and the start utilization is within one row pair of 56%.
     - floorplan check (start utilization); ``make place-report``; sign-off
       port budgets of the east edge
   * - FR3
     - The tap estimate counts four end caps a row, but the north band's rows
       are cut into three pieces and need six, about 364 cells or 5.3 um2.
     - minor
     - None. It changes the estimate by 0.02 points, and the floorplan check
       measures the placed taps.
     - floorplan check (start utilization from the placed cells)
   * - FR4
     - The floorplan section gave 10.8 um for the channel where the layout
       has 10.814 um, 15.12 um for an east strip of 15.022 um, and figures
       without the run that made them.
     - minor
     - The section gives the placed widths and names its runs.
     - doc/floorplan.rst
   * - FR5
     - The register port's region (x 0 to 35% of the die, 30 rows) overlaps
       the south band's west store macro of a second lane by 62% of the
       region, and that macro's keep-out would also cut the west pins.
     - minor
     - None for one lane. With a second lane the region and the register
       port's pins have to move east of the south band's west macro, which
       the flow does not do yet.
     - open; the floorplan check fails a cell in a macro's keep-out

Review of ECO 1 (release 1.2)
-----------------------------

The plan for release 1.2 adds ``CTRL.box_only`` to the frozen release 1.1 as
an ECO on its routed database. Its review found ER1 to ER7. ER8 was found
later by the ECO's testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ER1
     - The lane is busy at depth 2 and the reorder buffer is full, so three
       or four curves of batch A wait before the depth decision. Software
       writes ``box_only = 1`` right after batch A's last curve is accepted;
       the core's copy changes about 12 core cycles later, and every waiting
       curve of batch A comes out as boxes. The same holds for ``max_depth``
       and ``TOL`` in 1.1.
     - serious
     - The interface document states which curves a write reaches: a curve
       whose frame word left before the write keeps the old values, one
       accepted after a read of ``pending = 0`` gets the new ones, and any
       other may get either. Software waits for the earlier batch's last
       frame word before it writes.
     - ``box_only_suite`` (window part): a write at a batch boundary in
       streaming with ``rec_ready`` held low, each curve checked against the
       rule, failing unless some curve of the earlier batch took the new
       value; and the same change made by the rule, where every curve must
       be exact
   * - ER2
     - Every free site of the routed 1.1 database holds a filler, so three
       flops and their gates either move start cells or need free sites, and
       the frozen placement comparison fails.
     - serious
     - The ECO removes only the fillers under its new cells, places each
       cell on the nearest run of filler-only sites beside the cell that it
       serves, and refills the rest of those runs. Fillers are not part of
       the frozen comparison.
     - ECO report (cells added, fillers removed, start cells moved 0);
       sign-off ``frozen`` (placement, pins, pin order, outline, clock tree)
       and ``drc``
   * - ER3
     - The start database is rebuilt by make. A changed tool or thread count
       gives another layout, the frozen comparison still passes against it,
       and "cells moved 0" then describes the rebuild, not 1.1.
     - minor
     - make compares the rebuilt routed DEF with the hash of run signoff-7's
       (``eco/start.sha256``) and stops before the ECO if they differ.
     - ``make eco-start-check``, seen to fail on a start DEF with one cell
       moved by one site (run box-only-1)
   * - ER4
     - The new copy leaves ``u_regs`` and enters ``u_issue``, two instances
       of ``csx``. Without a new connection in ``csx``, synthesis ties the
       input off and the first box-only curve fails.
     - minor
     - The patch changes ``csx_regs``, ``csx_issue`` and ``csx``.
     - ECO bench; sign-off ``equiv`` and ``rtl`` of the ECO's netlist;
       mutants ``issue_tied0`` and ``issue_tied1``
   * - ER5
     - A netlist of the patched RTL has no scan chains, so its ``scan_out``
       bits differ from the ECO netlist's in every cycle unless the scan
       ports are listed as inserted, and nothing ties the ECO netlist to the
       patched RTL itself.
     - minor
     - The ECO's configuration runs ``equiv`` against a synthesis of the
       patched RTL and ``rtl`` against the patched RTL, with the scan ports
       inserted at layout as in 1.1.
     - sign-off ``equiv`` and ``rtl`` of ``signoff/csx_eco.toml``
   * - ER6
     - A driver writes bit 2, reads ``CTRL`` and clears the bit, about
       32 ns. Curves that reach the depth decision in between come out as
       boxes that the host never asked for.
     - minor
     - The probe is made only while no curve is in flight, and software
       waits for ``pending = 0`` after restoring the bit.
     - interface document; ``box_only_suite`` (probe part, after reset and
       on a block drained after traffic)
   * - ER7
     - After a core reset ``curve_ready`` stays low until the configuration
       side's value has overwritten the core's copy, so a mutant reset value
       of the copy never reaches a curve.
     - minor
     - A survivor in the changed lines gets a better test or, where no port
       can show it, a proof that it is equivalent, and is listed.
     - ``make eco-mutants`` (24 mutants of the changed lines);
       ``make eco-proof`` for the copy's reset value and its lost reset
   * - ER8
     - The threshold is formed from ``TOL`` as a curve enters the first issue
       stage, while ``max_depth`` and ``box_only`` are applied a stage later.
       A configuration reset in mid-traffic with ``TOL`` and ``box_only``
       changed gave one curve the old ``TOL`` with the reset ``CTRL``
       values, a set that neither the old nor the new state holds. Release
       1.1 does the same with ``TOL`` and ``max_depth``.
     - minor
     - None in the RTL, since ECO 1 keeps 1.1's behaviour with
       ``box_only = 0``. The specification and the interface document state
       it: the core takes the three values in one cycle, and a curve between
       the two issue stages at that cycle uses the old ``TOL`` with the new
       ``CTRL`` values, never the reverse. Software that follows the batch
       rule of ER1 never sees it. Copies of ``max_depth`` and ``box_only``
       in the first issue stage would remove it in a later change.
     - ``box_only_suite`` (resets part), checked by the stated rule; the
       same run under ``+same_set``, which demands one state per curve,
       fails and is kept as a listed miss (doc/checks.rst)

Since release 1.3 the change is part of ``rtl/``, ``model/`` and ``tb/``, and
the ECO's own targets have moved with it: the reference check of ER3 is now
the check of the rebuilt release 1.1 layout that the speed grade's frozen
table compares with (``make reference-check``); ER4 and ER5 are covered by the
main configurations' ``equiv`` and ``rtl``; ER7 by ``make box-only-mutants``,
``make copy-reset-proof`` and ``make box-only-read-proof`` (the front end
reads ``box_only`` into a valid curve only while ``ctrl_valid`` is high);
ER8's listed miss by ``make same-set``.

Review of the speed grade (release 1.3)
---------------------------------------

The plan for release 1.3 builds the block of release 1.2 as a 1.2 GHz grade
(``clk_core`` 0.833 ns) that drops into 1.2's place in the parent and still
meets every target at 1.1 GHz. Its review found GR1 to GR5; the first
sign-off at 0.833 ns found GR6, a fault of the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - GR1
     - Release 1.2 starts at 55.73% of a 21,919 um2 core, so 56% leaves
       59 um2. A stage between converter and issue holds 16 values of 30
       bits and the sideband, at least 514 flops (about 170 um2): 57.3% and
       more before clock and hold buffers.
     - serious
     - The start utilization stays at most 56.0%, measured as for 1.1 on the
       synthesized netlist with scan growth, taps and macros over the same
       core. Each change's area is measured in trial synthesis before it is
       taken; restructuring, SLVT and sizing come before a stage.
     - The floorplan check on every trial and on the release layout (it
       fails above 56.0% or on another die); trial records in run
       speed-grade-1 (56.05% with the first synthesis, 55.95% once the
       output budgets were read in synthesis as layout reads them). No
       stage was added.
   * - GR2
     - The locked bench applies the minimum reset lengths of 1.2. If added
       stages raised the core reset minimum from 40 to 43 cycles, the bench
       would still apply 40, and no run would test the new minimum.
     - serious
     - The minimum reset lengths stay max(40 core cycles, 8 configuration
       cycles) for the core reset and 8 configuration cycles for the
       configuration reset; a new stage's valid bit would be reset from the
       existing reset pipeline and its data would have no reset.
     - No stage was added, so the reset pipeline and lengths are 1.2's. The
       locked bench's reset runs at 0.909 ns (configuration ``csx``) and at
       0.833 ns (configuration ``csx-1g2``); the four-state reset run at
       0.833 ns
   * - GR3
     - Tied spare gates have constant outputs, spare flops with their scan
       inputs tied sit on no chain, and a metal-only change with them would
       add functional flops outside full scan; 59 um2 has no room for them.
     - serious
     - No spare cells. A later change goes the way of ECO 1, with new cells
       in filler space.
     - The netlist has none (sign-off ``structure``; scan shift through all
       32 chains)
   * - GR4
     - Keeping pin shapes does not keep the timing that the parent relies
       on. The budgets count from the mean clock arrival at the port
       registers; a rebuilt tree that moves it by 10 ps at the curve port
       costs a parent timed against 1.2 10 ps of hold at 547 inputs of each
       of twelve blocks.
     - serious
     - The mean clock arrival at the port registers of each interface, at SS
       and FF, stays within 5 ps of 1.2's, and the timing model's input hold
       requirement at the curve port is no larger than 1.2's. The first
       tree missed by up to 10.7 ps, since the builder sized two levels
       smaller than in 1.2; the tree stage now steps the buffers above the
       port registers until each interface is back at 1.2's arrival.
     - ``make port-latency`` against release 1.2's layout and views rebuilt
       in the same run (seen to fail on doubled parasitics and a raised
       hold value); run speed-grade-1
   * - GR5
     - ``csx_1g2.limits.toml`` kept the 1.0 outline's goal of 25,308 um2, so
       a die 14.7% larger than the drop-in outline would have passed.
     - minor
     - The speed grade's limits hold the die to 22,063.4 um2.
     - Sign-off goal ``die_area_um2`` of ``csx-1g2`` and its ``frozen``
       outline item against release 1.1's routed DEF (the outline of 1.2)
   * - GR6
     - The locked bench raced its own register read against
       ``curve_ready`` at 0.833 ns. In the box-only suite's part with both
       resets and the configuration side released first, it read ``CTRL``
       and only then noted the curve on offer. The core is released 1.33 ns
       after the configuration side, the read returns 16.0 to 20.0 ns after
       that release and ``curve_ready`` rises 16.3 to 20.5 ns after it, as
       the specification allows once the first control copy has landed; in
       61 of 120 seeded reset parts a curve was taken before the bench
       noted it, and the bench expected the wrong curve (run race-1). At
       0.909 ns the core is released 3 ns later and the read always
       returned first.
     - serious (the speed grade could not sign off)
     - The locked bench notes the curve on offer at the core release beside
       the read (``fork ... join``), as its other branch already did. No
       check is removed, and the design is unchanged.
     - Bench, gate simulation on both netlists, coverage and mutants of
       ``csx-1g2`` at 0.833 ns (run signoff-12); ``make bench-race`` on the
       locked bench, 60 seeds of both reset parts at both periods, failing
       on any run that fails on the race's message (run race-2: none of 240)

Review of the two-lane derivative (release 2.0)
-----------------------------------------------

The plan for release 2.0 builds ``csx`` with two lanes as ``csx-2l``, with the
function, clocks, ports and targets of ``csx`` at 0.909 ns, eight macros and
an outline of its own. Its review read the plan, the derivative's limits and
the proposed change to the locked bench that takes the ``ID`` value from
``CSX_LANES``, worked cases by hand and ran no flow. It found LR1 to LR6, and
the plan was corrected for all of them except LR3.

The review also found these parts of the plan sound. A core of about
33,600 um2 holds both bands, the reorder-buffer column and the least band
width. The static drop should stay near 1.2%, since most of the
reorder-buffer macros' power is in their clock pins. The throughput goal allows at most four
cycles per hair curve at two lanes. The reorder buffer's conflict rule, which
alternates between the lanes, starves neither of them, and the bench change
expects exactly the one-lane ``ID`` at one lane. The register port fits on
the south edge between lane 1's east store macro and the column, with 39.5 um
between the halos for its 77 pins and about 18 rows for its 348 flops. The
plan moves the port there, which is the move that FR5 asks for at a
second lane.

.. list-table::
   :header-rows: 1
   :widths: 5 15 30 7 23 20

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - LR1
     - The locked bench's clock-gate check sees lane 0 and emitter 0 only.
     - Every probe of the check names ``g_lane[0]``: the edge counters, the
       enable terms, ``in_reset``, the ``wr_pending`` assertion and the test
       that each gate closes and opens at least once. A derivative whose
       lane 1 gate stays open through idle cycles passes all 16 bench items
       and the gate check, and no port shows it.
     - serious
     - A change to the locked bench gives the gate check monitors and
       assertions for every lane and leaves its one-lane output as it is.
       The change goes into the lock before the derivative is closed.
     - ``make gate-check`` and ``make gate-check-2l``: the locked gate
       check at one and two lanes; ``make bench-lanes-faults``: lane 1's
       gate held open must fail it
   * - LR2
     - At two lanes no part of the locked bench fills a lane's queue to its
       room limit.
     - A lane drops room at 60 queued curves, but the two lanes share the
       256 reorder-buffer slots. The fill part's depth-1 section keeps each
       queue near empty with a curve every two cycles per lane. Its mixed
       section reaches at most 53 queued curves, its rounds with the drain
       held at most 51, and the workload at most 32. A dispatch that ignores room passes all 16 items, and
       the case of DR2 (a full queue, then depth-3 curves that use both
       stack words) is never reached.
     - serious
     - A fill section that runs only when ``ID`` reports two lanes. One
       lane's queue is held at its room limit by depth-1 curves with a
       depth-2 curve in every ten, while the other lane takes depth-0
       curves and must keep receiving them. Depth-3 curves then follow
       behind the full queue. The bench keeps its twelve runs and 40 s, and
       the changed bench ran as an extra bench of ``csx-2l`` until the lock
       took it.
     - The fill section in ``make bench-lanes`` at one and two lanes;
       ``make bench-lanes-faults``: a dispatch that ignores room and one
       that waits for its turn must fail it; the bench, coverage and
       mutants of ``csx-2l``
   * - LR3
     - The derivative's ``cells`` setting admits three times its planned
       size.
     - ``cells`` is the planned size and the size check allows 1.5 times
       it, so 156,000 lets 234,000 cells pass where about 78,000 are
       planned.
     - minor
     - None. ``cells`` is twice the planned size, as the one-lane block's
       100,000 is twice its 50,000, because synthesis settings alone can
       move the count by half.
     - None; run synth-2l records the synthesized count against the
       planned 78,000
   * - LR4
     - The west edge's pin span is 77 um, not 85 um.
     - The pin step keeps 4.32 um beyond each store macro's halo, so 550
       pins share 183.9 - 2 x (0.27 + 46.8 + 2.16 + 4.32) = 76.8 um, a
       pitch of 0.140 um or 2.9 M4 tracks. About half of them face the
       emitters' register rows.
     - minor
     - The plan gives 77 um, and the router's access to the west pins is
       checked at the first placement and routing.
     - Global-route overflow and router violations at the west edge at the
       derivative's first placement and routing (runs place-2l-1 and
       signoff-2l-1)
   * - LR5
     - The second lane adds more flops than the plan counted.
     - Beside the 3,870 lane and emitter registers, the dispatch's lane
       register (508 flops) and the reorder buffer's input register for the
       lane (274) add flops, about 16,100 in all. That gives 1,174 um2 of
       scan growth and about 193 um2 of taps, so the core estimate was about
       2% low.
     - minor
     - The figures are corrected, and the outline is set from the measured
       netlist.
     - The floorplan report of the derivative's netlist (run synth-2l) and
       its derivation in the floorplan document
   * - LR6
     - CI would grow to about 50 minutes.
     - The one-lane verify step already takes 22 of CI's 30.9 minutes, and
       the same step at two lanes doubles it.
     - minor
     - CI keeps the one-lane bench and runs coverage and mutants at two
       lanes, where every line of the one-lane build is present as well.
     - CI's measured time in the README

LR1 and LR2 are closed by the lock. The project's change to the bench
passed at one and two lanes and caught a dispatch that ignores room, a
dispatch that waits for its turn and lane 1's gate held open, each of which
the former locked bench passed (run lanes-1). The lock took the change
unchanged, so ``tb/`` now holds it and ``csx-2l`` has no extra bench. On the
locked bench, ``make gate-check-2l`` passes all twelve runs with a ``GATES``
line for each lane, ``make bench-lanes-faults`` sees all three faults fail
it, the fill run catches the mutant of lane 1's ``hold_after`` that the
former bench missed (run mutants-2l-2), and ``csx-2l`` is signed off with
its coverage (99.4% and 99.5%) and mutants (96.7% and 90%) counted on it
(run signoff-14). The part's weaknesses stay listed (Gelnor-CSX checks,
section Two-lane derivative): it holds lane 0 at its room limit for 34 of
833 cycles, its refusal count rests on the present lane schedule, and a
dispatch that ignores room is caught by the watchdog.

Review of the power recovery (release 2.1)
------------------------------------------

The plan for release 2.1 cuts the power of ``csx-2l`` by at least 10% on the
locked workload, in release 2.0's outline, pins and straps and with its
function and targets, by clock gates on the memories and on the stages behind
the ports. Its review read the plan against the tree script, the release 2.0
record and the port timing, and found PR1 to PR5. The plan was corrected for
all of them.

.. list-table::
   :header-rows: 1
   :widths: 5 15 30 7 23 20

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - PR1
     - The memory gates do not fit release 2.0's tree script.
     - The script takes every macro clock pin off the tree and hangs it on a
       copy of its nearest leaf buffer. With the gate inside the wrapper the
       pin's net holds no register, so the script stops, and left on the
       netlist's ICGx1 a gate drives its 25 fF pin with several hundred ps
       of slew, beyond the macro's 0.227 ns table.
     - serious
     - Each memory gate is the last stage of the tree at its macro. The tree
       stage takes it off the tree, drives it from the parent or grandparent
       net of a leaf near its pin, whichever matches that leaf's arrival
       best, places it beside the pin and sizes it to release 2.0's worst
       macro clock slew.
     - ``make 2l-macro-clocks`` against release 2.0's layout: arrival, slew
       and the worst setup and hold at every macro, at SS and FF (run
       power-2l-1)
   * - PR2
     - The store clocks are already gated.
     - Each lane's store is clocked from the lane gate, so only the reorder
       buffer's eight clock pins run on every cycle, and the plan's figure
       for the stores was too high.
     - serious
     - The store gates sit below the lane gate on ``ce``, and the breakdown
       is measured per unit before any change.
     - Run power-2l-0 (breakdown of release 2.0 by unit, store RAMs below
       the lane gates, 8,370 free-running registers)
   * - PR3
     - Gating the port registers breaks the 5 ps arrival rule.
     - A gate in front of the curve input, record, skid, frame word or
       register port registers adds its delay and subtree, while the valid
       and ready flops stay on the free tree, and the derivative's flow had
       no arrival target.
     - serious
     - Port, skid, frame word, register port and crossing registers stay on
       the free-running tree. Release 2.0's measured arrivals are the
       derivative's arrival targets, and the tree stage counts registers
       only, as the interface arrivals do.
     - ``make 2l-interface-latency`` against release 2.0's rebuilt layout,
       within 5 ps at SS and FF (run power-2l-1); missed on the layout of
       run signoff-15, where it also compares the models at every port
   * - PR4
     - The one-lane products would be signed off against the wrong RTL.
     - With the gates in main's RTL at one lane, the one-lane netlist of
       the earlier release no longer matches the RTL register by register.
     - serious
     - Every power change sits behind ``CSX_FINE_GATING``, which only
       ``design_2l.json`` and the derivative's make variables give.
     - One-lane netlist ``c0a2e0f5`` and routed DEF ``b5a0f995`` rebuilt
       from the new RTL and flow (run power-2l-1)
   * - PR5
     - Levers would be judged where their cost and saving do not show.
     - Placement has no tree, no gated subtrees and no hold buffers, and
       synthesis seeds alone move the area by several hundred um2.
     - serious
     - Each lever is judged on a routed layout by the power check, and area
       over three synthesis seeds.
     - Lever table of run power-2l-1
