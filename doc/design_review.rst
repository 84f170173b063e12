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
     - None. Its paths run at 250 MHz, and the worst register-port path to a
       ``clk_cfg`` register had 1.28 ns of setup slack at SS in the routed
       layout's final report.
     - run signoff-4 (slack), layout picture

