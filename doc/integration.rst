Gelnor-CSX integration notes
============================

Gelnor-CSX has two products, each one flat hard macro on ASAP7: the
one-lane block ``csx`` and the two-lane derivative ``csx-2l``. These notes
give what a parent needs to place, supply, clock, constrain and test a copy
of each. ``csx`` has two clocks, two asynchronous resets, one supply pair and
32 scan chains. Twelve copies are placed on the chip, one per builder slice,
and the block is signed off at 1.2 GHz and at 1.1 GHz (configurations
``csx-1g2`` and ``csx``).

The layout of ``csx`` is rebuilt from the RTL of commit ``502b78f``, which
holds the curve port's reset fix (section Resets), in release 1.2's outline,
pins, pin order and supply straps. The sign-off's frozen table holds these
against release 1.2's layout (7 of 7 items). It drops into 1.2's place by
the conditions of the design review (Design review, section Review
of the speed grade (release 1.3), finding GR4). The mean clock arrival at
each interface's port registers is within 2.51 ps of 1.2's at SS and FF,
where 5 ps is allowed, and the largest hold requirement at the curve inputs
is below 1.2's at both corners (sections Clocks and Port budgets). Its timing
models differ from release 1.2's at single ports by up to about 134 ps at the
functional ports and 139 ps at a scan output, in a comparison at every port
bit made with the derivative's model comparison outside ``make signoff``, so
a parent re-times its paths to the block with the new models.

The figures of ``csx`` below are those of run signoff-15 on the layout of
commit ``502b78f`` (routed DEF ``5fc28698...``). The views are built from
the routed layout (``make views``, below ``build/views``). The ports and
their protocols are specified in the interface description (Gelnor-CSX
interface). ``csx-2l`` is described at the end, with its own views below
``build/2l/views``.

Outline and pins
----------------

==========================  ============================================
item                        value
==========================  ============================================
die                         150.768 x 146.340 um (22,063.4 um2)
core                        150.336 x 145.800 um, one row (0.27 um) inside
                            the die on the north and south, four sites
                            (0.216 um) on the west and east
placement site              ``asap7sc7p5t``, rows of 0.27 um
signal and clock routing    M2 to M7 (M1 for cell pins only)
supply                      ``VDD`` and ``VSS`` straps on M8 and M9
signal pins                 1,081, on M4 (east and west) and M5 (north
                            and south)
==========================  ============================================

=========  =====  =====  ====================================================================
edge       layer  pins   ports
=========  =====  =====  ====================================================================
west       M4     550    ``curve_*``, ``clk_core``, ``rst_core_n``
east       M4     389    ``frame_*``, ``rec_*``
south      M5     77     ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``, in the west 35% of the edge
north      M5     65     ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``, in the middle half
=========  =====  =====  ====================================================================

Curves enter on the west edge, and records and frame words leave on the east
edge. The pin order along each edge is given in the floorplan description
(Gelnor-CSX floorplan, power grid and clocking, section Pins). Every data
input drives one ``BUFx2_ASAP7_75t_L`` beside its pin, so each input pin sees
the same small load, and the register file sits beside its pins at the west
end of the south edge. The die is a whole number of sites (2,792) and rows
(542), so copies
abut on the placement grid.

The LEF blocks M1 to M7 over the whole outline. The parent routes no signal
over the block: M8 and M9 hold the block's supply straps, 1.6 um wide at a
pitch of 10.8 um, which are its supply pins. The parent's grid joins them from
above or abuts them at the edges. The block holds no bumps or pads.

Supply
------

The specification allows a static drop of 2% of the supply on each rail at
SS (12.6 mV of 0.63 V). Fed ideally at its M9 pin shapes (14 for each net),
the block's own drop at the hair workload and 1.2 GHz is 1.22% on ``VDD``
(7.69 mV), worst at the north edge between the store macros, and 1.32% on
``VSS`` (8.32 mV), worst beside a clock buffer west of a reorder-buffer
register file. At 1.1 GHz it is 1.12% and 1.21% (run signoff-15). The drop
of the parent's grid and bumps adds to these, so the parent has 0.78 points
of the 2% left on ``VDD`` and 0.68 on ``VSS`` for the same limit on the
whole path at 1.2 GHz. The memories' power, and so part of the drop, rests
on their typical-only views and is an estimate.

Power at the hair workload (``+test=workload``) at SS is 79.2 mW at 1.2 GHz,
of which 44.1 mW is in the six memory macros (an estimate from their typical
views and the specification's figures per macro), 5.6 mW in the clock network
and 1.8 mW leakage. At 1.1 GHz it is 73.7 mW, 41.4 mW of it in the memories
(run signoff-15).

Clocks
------

=============  ==========  =========================  ======================================
clock          period      pin                        relation
=============  ==========  =========================  ======================================
``clk_core``   0.833 ns    west edge, middle          1.2 GHz, half the L2 clock; 0.909 ns
                                                      (1.1 GHz) also signed off
``clk_cfg``    4 ns        south edge, west end       asynchronous to ``clk_core``
=============  ==========  =========================  ======================================

The port budgets count from the mean clock arrival at the registers that
serve the ports, so a parent that balances its clock to that arrival sees the
budgets below unchanged. The insertion delay from the clock pin to the port
registers, and their spread, are (run signoff-15):

=============  ==========  ==========  ==========  ===================================
clock          SS          TT          FF          port register skew at SS
=============  ==========  ==========  ==========  ===================================
``clk_core``   212.6 ps    160.6 ps    131.4 ps    17.9 ps over 1,868 port registers
``clk_cfg``    84.2 ps     62.2 ps     49.8 ps     1.5 ps over 72 port registers
=============  ==========  ==========  ==========  ===================================

These are the sign-off's means over all port registers together. The
parent's view of each interface, against release 1.2 on the same views and
timer (``make port-latency``, run signoff-15), in ps:

==============  ==========  ==========  ==========  ==========  ==========
interface       SS, 1.2     SS          FF, 1.2     FF          registers
==============  ==========  ==========  ==========  ==========  ==========
curve           227.84      226.53      136.88      139.39      1,088
records         227.36      227.81      138.29      137.05      518
frame words     222.75      224.79      135.51      136.04      209
register port   90.31       91.81       53.21       54.08       71
==============  ==========  ==========  ==========  ==========  ==========

A parent timed against release 1.2 therefore sees every interface's clock
within 2.51 ps of 1.2's arrival (the curve port registers at FF), inside the
5 ps that GR4 allows.

Port budgets
------------

Every budget is a share of the clock period outside the block, counted from
the mean arrival above. The block meets its share at SS with 5% on-chip
variation and 30 ps of setup uncertainty. Each input is driven by a
``BUFx2_ASAP7_75t_L`` and each output sees 5 fF.

========================================  ============  ==================  ===================
ports                                     clock         input, outside      output, outside
========================================  ============  ==================  ===================
``curve_*``, ``rec_ready``,               ``clk_core``  45% (374.9 ps)      40% (333.2 ps)
``frame_ready`` and the outputs of
these streams
``cfg_*``                                 ``clk_cfg``   50% (2 ns)          50% (2 ns)
``scan_en``, ``scan_in[31:1]``,           ``clk_core``  50% (416.5 ps)      50% (416.5 ps)
``scan_out[31:1]``
``scan_in[0]``, ``scan_out[0]``           ``clk_cfg``   50% (2 ns)          50% (2 ns)
========================================  ============  ==================  ===================

At 1.1 GHz the shares are of 0.909 ns (409.1 ps and 363.6 ps in and out).
Hold is met with no delay outside the block, with 11.4 ps to spare at FF on
the worst endpoint (run signoff-15). The timing models' hold requirement at
the curve inputs is below release 1.2's at both corners
(``make port-latency``, run signoff-15):

=====================  ==========  ==========  ==========  ==========
curve hold             SS, 1.2     SS          FF, 1.2     FF
=====================  ==========  ==========  ==========  ==========
largest table value    199.34 ps   162.41 ps   123.04 ps   103.21 ps
at 40 ps transitions   152.70 ps   127.88 ps   97.88 ps    86.12 ps
=====================  ==========  ==========  ==========  ==========

Every timed path from an input ends at a register inside the block, and
every timed path to an output starts at one. The timing models below give
each port's setup, hold and clock to output at SS and FF.

Resets
------

Both resets are asynchronous, active low, and enter their own two-flop
synchronizers. Each port is low from the edge given below until its reset has
ended. A transfer can still take place at that edge, and none after it, so no
port accepts a transfer while the logic behind it is in reset.

================  ======================================  ========================================
reset             minimum assertion                       ports low from, counted after the fall
================  ======================================  ========================================
``rst_core_n``    40 ``clk_core`` and 8 ``clk_cfg``       ``curve_ready`` the 5th rising
                  cycles, both clocks running             ``clk_core`` edge, ``rec_valid`` and
                                                          ``frame_valid`` the 6th
``rst_cfg_n``     8 ``clk_cfg`` cycles                    ``cfg_ack`` the 5th rising ``clk_cfg``
                                                          edge
================  ======================================  ========================================

A core reset alone clears the core's state and counters. The registers keep
their values and are sent to the core again once it leaves reset, and
``STATUS.pending`` reads 1 until they have landed. A configuration reset alone
returns the registers to their reset values while the core keeps running, and
the reset values are then sent to the core. The full behaviour is in the
interface description (section Resets).

Register port
-------------

The register port is a four-phase handshake on ``clk_cfg`` (``cfg_req``,
``cfg_ack``, 8-bit address, 32-bit data) and never waits on ``clk_core``. A
write to ``CTRL`` or ``TOL`` is acknowledged at once and reaches the core
through a handshake of its own. ``STATUS.pending`` is 1 from the write until
the core has taken the new values, so software that needs a new tolerance for
a batch of curves reads ``STATUS`` until ``pending`` is 0 before it sends the
batch. ``STATUS.core_alive`` shows whether the core is out of reset.

Scan
----

Every flop is a scan flop. The chains are stitched by location, and no chain
mixes the two clocks, so no lockup latch is needed. The scan flop has only an
inverted output, so each chain inverts once per flop.

=========  =============  =======  ================================
chains     clock          flops    length
=========  =============  =======  ================================
0          ``clk_cfg``    181      181
1 to 30    ``clk_core``   10,920   364 each
31         ``clk_core``   354      354
=========  =============  =======  ================================

``scan_en`` high selects shift and opens every clock gate through its test
enable. Shift mode runs both clocks at 100 MHz (10 ns), where setup has
399 ps of slack at SS with the crossings bounded to 0.833 ns (475 ps with
0.909 ns, run signoff-15). Both resets must be released during shift. The
project's scan-shift check flushes a pattern through every chain of the
routed netlist (``make scan-shift``). Capture through the functional paths is
not checked, and no test patterns are supplied.

Views
-----

``make views`` builds the hand-off views below ``build/views`` from the
routed layout (the ECO stage's output), and ``make views-check`` reads
them back. ``make signoff`` runs both. The SDC views are written for both
grades: ``csx_func.sdc`` and ``csx_shift.sdc`` at 0.833 ns, and
``csx_1g1_func.sdc`` and ``csx_1g1_shift.sdc`` at 0.909 ns. The timing models
hold no period.

=====================  =================================================================
view                   content
=====================  =================================================================
``csx.gds``            merged layout; the memory cells are empty, as the kit ships them
``csx.lef``            abstract: outline, pins, ``VDD`` and ``VSS`` on M8 and M9,
                       M1 to M7 blocked
``csx_ss.lib``         timing model at SS (0.63 V, 100 C), library ``csx_ss``
``csx_ff.lib``         timing model at FF (0.77 V, 0 C), library ``csx_ff``
``csx.v``              routed netlist with the scan chains
``csx_ss.spef``,       parasitics of the routed layout; the kit has one extraction
``csx_ff.spef``        model for every corner, so both files are the same extraction
``csx_func.sdc``,      one file for each mode with every value resolved; ``scan_en``
``csx_shift.sdc``      is held at 0 in ``func`` and 1 in ``shift``
``columns.tcl``,       the lane and emitter register sites and their displacement on
``displacement.rpt``   the final database
=====================  =================================================================

Each model is written in a session of its own with one corner loaded, from
constraints without the driving cell. Setup and hold arcs carry the block's
derates, and the clock-to-output arcs do not, so a parent's own derate on the
instance covers them. No arc passes through a memory macro, because every port
is registered, so no arc rests on the memories' typical-only views. The area
in the models is the outline's.

The models agree with the routed netlist and its SPEF in the same timer
within 0.70 ps at SS and 0.55 ps at FF, for setup and hold at every input and
the latest and earliest clock to output at every output, against a tolerance
of 2 ps: 4,196 values at each point, at 40 ps of input transition and 5 fF
and at each pair of the transitions that every table holds (0 to 160 ps) and
the loads that half of them hold (2.88 to 92.16 fF), 25 points at SS and 37
at FF (run signoff-15).

The models give ``scan_en`` setup and hold checks against ``clk_cfg`` as well
as against ``clk_core``, because it drives the scan enable of the 181
``clk_cfg`` flops of chain 0. The block's own constraints time ``scan_en`` on
``clk_core`` and bound its paths to the ``clk_cfg`` flops by one core period
between the asynchronous clocks, which a model cannot hold, so a parent that
times ``scan_en`` on ``clk_core`` treats the ``clk_cfg`` check as a crossing
under its own constraints. ``scan_en`` is held at 0 in ``func`` and changes
only between shift and capture.

Open items
----------

Both grades are signed off on the layout of commit ``502b78f`` (run
signoff-15). The following are estimates or not measured, for both products:

* The memories have typical-only timing and power views. Paths into and out of
  them carry a 10% derate, and their power (44.1 of 79.2 mW at 1.2 GHz) and
  its share of the static drop are estimates.
* The drop is the block's alone, from ideal supplies at its M9 pins.
* The SPEF files are not compared with the sign-off's own extraction. The
  timing models are compared with the block's flat timing at the
  constraints' point (40 ps, 5 fF) and at the table points of every input
  transition from 0 to 160 ps and every output load from 2.88 to 92.16 fF
  (``make views-check``), not between those points beyond the model's own
  interpolation and not in a parent.
* The timing models are compared with release 1.2's at every port bit only
  outside ``make signoff``. ``make port-latency`` compares the mean arrivals
  and the curve hold alone.
* The LEF has no antenna data, because the kit has no antenna rules.
* Scan capture, test patterns and fault coverage are not provided.

Two-lane derivative
-------------------

``csx-2l`` is the block with two lanes (``LANES`` = 2, from the define
``CSX_LANES`` in ``design_2l.json``), for the hair-heavy parts of the chip.
This section describes its release 2.1, which adds clock gates behind the
define ``CSX_FINE_GATING``. Section Release 2.1 below gives what differs
from release 2.0.
It has the ports, streams, registers, resets, scan ports and budgets of
``csx``, and ``ID`` reads 0x43535802 (0x43535801 in ``csx``; Gelnor-CSX
interface). It runs at 1.1 GHz only. It does not fit release 1.2's place:
the parent places, supplies and times it as a new block. Its figures are
those of run signoff-15 on the layout of commit ``502b78f`` (routed DEF
``7403811027a1...``). Its sign-off passes 29 checks, with a
setup slack of +26.7 ps at SS and a hold slack of +8.8 ps at FF. Its views
are built by ``make 2l-views`` below ``build/2l/views`` and read back by
``make 2l-views-check``, beside the one-lane views below ``build/views``.

What differs from ``csx``
~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of both columns are those of run signoff-15.

==============================  ===============================  ===============================
item                            ``csx`` (and ``csx-1g2``)        ``csx-2l``
==============================  ===============================  ===============================
lanes, ``ID``                   1, 0x43535801                    2, 0x43535802
``clk_core``                    0.833 ns, 0.909 ns also          0.909 ns only
                                signed off
die                             150.768 x 146.340 um             184.140 x 185.220 um
                                (22,063.4 um2)                   (34,106.4 um2), 3,410 sites by
                                                                 686 rows, aspect 1.005
memory macros                   6                                8
supply straps per net, M8/M9    13 or 14 / 14                    17 / 17
curve pins on the west edge     88.5 um span                     78.1 um span, between the two
                                                                 lanes' west store macros
register port pins              south edge, west end             south edge, x 120.8 to 160.6 um
mean ``clk_core`` arrival at    226.5 ps SS, 139.4 ps FF         283.4 ps SS, 170.1 ps FF
the curve port registers
hair cycles per curve           5.0                              2.5 (with two lanes; the goal is at most 8 for cycles times lanes)
power, hair workload, SS        73.7 mW at 1.1 GHz               87.4 mW at 1.1 GHz
scan                            32 chains, 11,455 flops          32 chains, 16,110 flops
==============================  ===============================  ===============================

Outline, pins and supply
~~~~~~~~~~~~~~~~~~~~~~~~

==========================  ============================================
item                        value
==========================  ============================================
die                         184.140 x 185.220 um (34,106.4 um2), 3,410
                            sites by 686 rows, a whole number of each
core                        183.708 x 184.680 um, with the ring of
                            ``csx``: one row on the north and south, four
                            sites on the west and east
placement site, routing     as ``csx``: rows of 0.27 um, signals on M2 to
                            M7, M1 to M7 blocked in the LEF
supply                      ``VDD`` and ``VSS`` straps on M8 and M9, 1.6 um
                            wide at a pitch of 10.8 um, 17 pin shapes of
                            each net on each layer
signal pins                 1,081, on M4 (east and west) and M5 (north
                            and south)
==========================  ============================================

=========  =====  =====  ==========================================  =====================================
edge       layer  pins   ports                                       pin centres (um)
=========  =====  =====  ==========================================  =====================================
west       M4     550    ``curve_*``, ``clk_core``, ``rst_core_n``   y 53.628 (``curve_points[511]``) to
                                                                     131.580 (``curve_valid``)
east       M4     389    ``frame_*``, ``rec_*``                      y 4.524 (``rec_data[255]``) to
                                                                     180.684 (``frame_valid``)
south      M5     77     ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``       x 120.828 (``clk_cfg``) to
                                                                     160.620 (``cfg_rdata[31]``)
north      M5     65     ``scan_en``, ``scan_in[31:0]``,             x 46.764 (``scan_en``) to
                         ``scan_out[31:0]``                          137.388 (``scan_out[31]``)
=========  =====  =====  ==========================================  =====================================

Lane 0 keeps the north band of ``csx`` and lane 1 takes the south band. The
curve pins sit on the west edge between the west store macros of the two
lanes, 550 pins at a pitch of 0.142 um, with ``clk_core`` at y 90.108 um.
Records and frame words leave on the east edge as before. The register port
is on the south edge in the channel between lane 1's east store macro and
the reorder-buffer column (x 120.568 to 160.866 um), and its flops stand in
the 24 rows above its pins. The scan pins stay in the middle of the north
edge. The bands and the pin placement are described in the floorplan
description (Gelnor-CSX floorplan, power grid and clocking, section Two-lane
derivative).

The specification's static drop limit is 2% of the supply on each rail at
SS. Fed ideally at its M9 pin shapes, the block's own drop is 0.93% on
``VDD`` (5.85 mV) and 1.01% on ``VSS`` (6.36 mV) at the hair workload, both
worst between lane 1's store macros, beside a leaf buffer of the west store
macro's gated clock (run signoff-15). The reorder-buffer macros stand
between two core M7 strap pairs, so the grid gives them M7 straps of their
own, joined to M8.

Memory macros
~~~~~~~~~~~~~

=====================================================  ======================  =========================  ===========
instance                                               cell                    lower-left corner (um)     orientation
=====================================================  ======================  =========================  ===========
``g_lane[0].u_lane.u_store.g_macro[0].u_ram``          ``fakeram7_64x256``     0.216, 138.144             FN
``g_lane[0].u_lane.u_store.g_macro[1].u_ram``          ``fakeram7_64x256``     85.158, 138.144            N
``g_lane[1].u_lane.u_store.g_macro[0].u_ram``          ``fakeram7_64x256``     0.216, 0.312               S
``g_lane[1].u_lane.u_store.g_macro[1].u_ram``          ``fakeram7_64x256``     85.158, 0.312              FS
``u_rob.g_bank[0].u_rf.u_macro_hi``                    ``fakeregfile_128x64``  163.026, 129.312           N
``u_rob.g_bank[0].u_rf.u_macro_lo``                    ``fakeregfile_128x64``  163.026, 93.552            N
``u_rob.g_bank[1].u_rf.u_macro_hi``                    ``fakeregfile_128x64``  163.026, 57.792            N
``u_rob.g_bank[1].u_rf.u_macro_lo``                    ``fakeregfile_128x64``  163.026, 22.032            N
=====================================================  ======================  =========================  ===========

The store macros are 33.250 x 46.800 um and the register files 8.360 x
33.600 um. As in ``csx`` they have typical-only views, so their paths carry
a 10% derate and their power is an estimate.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` runs at 0.909 ns and ``clk_cfg`` at 4 ns, asynchronous to it.
The constraints are those of ``csx`` at that period, so the port budgets are
the same shares: 45% (409.1 ps) of the period outside the block for
``curve_*``, ``rec_ready`` and ``frame_ready`` inputs and 40% (363.6 ps) for
the stream outputs, 50% of 4 ns on ``cfg_*``, each counted from the mean
clock arrival at the interface's port registers below. The tree stage steps
the buffers above the curve, records and frame word port registers toward
targets taken from release 2.0's mean arrivals at SS, by its own estimate,
because a parent that holds release 2.0 has timed its ports against them.
The mean arrival at each interface's port registers
(``make 2l-interface-latency``, on the routed database and the SPEF views,
one session a corner, run signoff-15), in ps:

==============  ==========  ==========  =========  =============================
interface       SS          FF          registers  ``csx``, SS / FF
==============  ==========  ==========  =========  =============================
curve           283.35      170.10      1,088      226.53 / 139.39
records         286.26      173.24      518        227.81 / 137.05
frame words     274.55      171.59      209        224.79 / 136.04
register port   85.49       50.19       71         91.81 / 54.08
==============  ==========  ==========  =========  =============================

The ``clk_core`` tree reaches the stream interfaces' port registers 50 to
58 ps later at SS than in the one-lane block, because it reaches twice the
lane and emitter registers over a larger die. A parent that holds both
products balances each to its own arrival.

The sign-off's skew at the port registers is 44.7 ps on ``clk_core`` over
1,871 port registers, against its limit of 45.5 ps (5% of the period),
around a mean of 258.9 ps at SS (193.6 ps at TT, 156.9 ps at FF). The
latest of them are the curve input's skid registers
(``u_curve_in.spare_points``, up to 303.6 ps at SS). On ``clk_cfg`` the skew
is 1.2 ps over 72 port registers, around 77.3 ps (57.2 and 45.8 ps). The
worst clock slew is 30.6 ps at TT (run signoff-15).

Over all clock pins, the flow's final report of the routed layout
(``build/2l/pnr/final.rpt``, written by ``flow/finish.tcl``) gives the clock
insertion delay and skew below (run signoff-15). Its skew holds the early
and late derates' difference as well, so it is larger than the spread of
arrivals. The earliest ``clk_core`` pins are the register files' clock pins
behind their gates, and the latest at SS is a curve skid register.

=============  ====================  ====================  ==============================
clock          SS, min to max        FF, min to max        skew, SS / FF
=============  ====================  ====================  ==============================
``clk_core``   161.0 to 325.6 ps     98.2 to 196.4 ps      164.6 / 98.1 ps
``clk_cfg``    70.5 to 86.6 ps       41.4 to 51.0 ps       16.1 / 9.6 ps
=============  ====================  ====================  ==============================

Function, throughput and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch gives each curve to a lane with room, in turn, and the reorder
buffer returns records and frame words in curve order, so the streams carry
the same words in the same order as in ``csx``. On the locked bench at two
lanes (run signoff-15), the hair workload takes 2.5 ``clk_core`` cycles per
hair curve (5.0 in ``csx``), so about 440 million hair curves a second at
1.1 GHz. The record of an unsplit curve accepted by an idle block transfers
17 cycles after the curve (at most 20 allowed), as in ``csx``. The fill part
takes 800 curves in 833 cycles and refuses none of 661 offers made while
slots are free.

Power at the hair workload (``+test=workload``) at SS and 1.1 GHz is
87.4 mW, of which 41.3 mW is in the eight memory macros (an estimate from
their typical views and the specification's figures per macro), 5.7 mW in
the clock network and 2.8 mW leakage. The bench's workload run takes
6.45 us and 564 nJ, against 12.40 us and 914 nJ in ``csx`` at 1.1 GHz (run
signoff-15).

Views
~~~~~

The views are those of ``csx`` (section Views), written the same way: one
session a corner for each timing model, from constraints without the driving
cell. There is one grade, so the SDC views are ``csx_func.sdc`` and
``csx_shift.sdc`` at 0.909 ns, and no ``csx_1g1_*`` files. The models agree
with the routed netlist and its SPEF in the same timer within 0.76 ps at SS
and 0.66 ps at FF, against the tolerance of 2.0 ps: 104,900 values at SS
(25 points) and 130,076 at FF (31 points), at the points chosen as for
``csx`` (run signoff-15). The lane and emitter register sites are in
``columns.tcl`` and ``displacement.rpt``: all 7,740 registers are on their
scripted sites (0.000 um worst, run signoff-15).

Scan has 32 chains: chain 0 holds the 181 ``clk_cfg`` flops, and chains 1
to 31 hold 15,929 ``clk_core`` flops, 509 to 514 each. ``make 2l-scan-shift``
flushes a pattern through every chain of the routed netlist.

Open items of the derivative are those of ``csx`` above, and two more.
Release 2.1 does not drop into release 2.0's place by the timing conditions
(section Release 2.1). Synthesis at two lanes misses 0.909 ns by its own
estimate of the layout (199 ps for the netlist of run signoff-15), while the
routed layout meets it.

Release 2.1
~~~~~~~~~~~

Release 2.1 of ``csx-2l`` keeps release 2.0's outline, port list, pin shapes,
pin order and M8 and M9 straps. In run signoff-15 the sign-off's frozen
table passes 7 of 7 items for the routed DEF ``7403811027a1...`` against
release 2.0's layout, rebuilt from commit ``8f4f2db`` to release 2.0's
routed DEF ``4c18f55f...``.

Release 2.1 does not drop into release 2.0's place by the timing
conditions, which are those of GR4 applied against release 2.0. A parent
that holds release 2.0 must re-time its paths to the block with release
2.1's timing models. ``make 2l-interface-latency`` fails
with 19 findings (run signoff-15):

* The mean clock arrival at the records port registers is 6.65 ps later than
  release 2.0's at SS, and at the frame word port registers 5.33 ps earlier,
  where 5 ps is allowed. The other interfaces, and every interface at FF,
  are within 5 ps.
* The curve inputs' largest hold requirement is larger than release 2.0's
  at SS by 13.3 ps over the whole table and by 25.2 ps at 40 ps transitions,
  and at FF by 1.5 ps at 40 ps transitions, where no increase beyond 0.5 ps
  is allowed.
* Setup, hold and clock to output differ from release 2.0's by more than
  5 ps at ports of every interface at SS and FF, at most by 141 ps (the late
  clock to output of ``frame_data[79]`` at SS).

The mean arrivals on the same views and timer, in ps:

==============  ============  ============  ============  ============
interface       SS, 2.0       SS, 2.1       FF, 2.0       FF, 2.1
==============  ============  ============  ============  ============
curve           278.56        283.35        169.60        170.10
records         279.61        286.26        169.22        173.24
frame words     279.88        274.55        168.96        171.59
register port   87.40         85.49         51.82         50.19
==============  ============  ============  ============  ============

The block gates the clocks of its eight memory macros, each clock pin on
its port's enable (register files' write clocks on ``wen``, read clocks on
``ren``, store RAMs on ``ce``), and of 5,855 registers in the converter,
issue, allocator, frame buffer queue, dispatch and reorder buffer, each
group on its stage's valid qualifier. With the lane and emitter gates,
13,595 of the 16,110 registers are behind a clock gate (run signoff-15).
The port, skid, frame word, register port and crossing registers stay on
the free-running clock. ``scan_en`` high opens every gate.

At the hair workload at SS and 1.1 GHz the block takes 87.4 mW, 15% below
release 2.0's 102.9 mW (run signoff-14). At idle after reset it takes
23.8 mW against release 2.0's 56.2 mW (run power-2l-0), both with the
memories' assumed power. Of the 23.8 mW, 16.0 mW is that assumed power and
7.8 mW comes from the views (run signoff-15). The function, throughput,
latency, ``ID`` and port budgets are release 2.0's.
