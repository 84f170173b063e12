Gelnor-CSX integration notes
============================

Release 2.0 holds two products, each one flat hard macro on ASAP7: the
one-lane block ``csx`` and the two-lane derivative ``csx-2l``. These notes
give what a parent needs to place, supply, clock, constrain and test a copy
of each. ``csx`` has two clocks, two asynchronous resets, one supply pair and
32 scan chains; twelve copies are placed on the chip, one per builder slice.
Its layout is that of release 1.3.1, the 1.2 GHz grade of release 1.2: the
same function, outline, pins, pin order, supply straps and clock arrival at
the port registers as 1.2, so a copy drops into 1.2's place, and it is
signed off at 1.2 GHz and at 1.1 GHz. Its figures below are those of run
signoff-12 from a clean build of commit ``dd64951``, which run signoff-14
(commit ``8f4f2db``, release 2.0) repeated on the same routed DEF with every
recorded figure unchanged (Gelnor-CSX releases, sections Release 2.0 and
Release 1.3.1). The views are built from the routed layout (``make views``,
below ``build/views``). The ports and their protocols are specified in the
interface description (Gelnor-CSX interface). ``csx-2l`` is described at
the end, with its own views below ``build/2l/views``.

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
the block's own drop is 1.24% on ``VDD`` (7.80 mV) and 1.25% on ``VSS``
(7.85 mV), both worst beside a memory's clock buffer between the store
macros, at 1.2 GHz (1.14% and 1.15% at 1.1 GHz), at the hair
workload. The drop of the parent's grid and bumps adds to these, so the
parent has 0.76 points of the 2% left on ``VDD`` and 0.75 on ``VSS`` for the
same limit on the whole path at 1.2 GHz. The memories' power, and so part of
the drop, rests on their
typical-only views and is an estimate.

Power at the hair workload (``+test=workload``) at SS is 78.4 mW at 1.2 GHz,
of which 44.1 mW is in the six memory macros (an estimate from their typical
views and the specification's figures per macro), 5.5 mW in the clock network
and 1.7 mW leakage; at 1.1 GHz it is 73.0 mW (41.4 mW in the memories).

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
registers, and their spread, are:

=============  ==========  ==========  ==========  ===================================
clock          SS          TT          FF          port register skew at SS
=============  ==========  ==========  ==========  ===================================
``clk_core``   217.3 ps    163.3 ps    133.1 ps    16.9 ps over 1,869 port registers
``clk_cfg``    82.8 ps     61.2 ps     49.0 ps     1.4 ps over 73 port registers
=============  ==========  ==========  ==========  ===================================

These are the sign-off's means over all port registers together. The
parent's view of each interface, against release 1.2 on the same views and
timer (``make port-latency``, run signoff-12), in ps:

==============  ===============  ===============  ===============
interface       SS, 1.2 / 1.3.1  FF, 1.2 / 1.3.1  registers
==============  ===============  ===============  ===============
curve           227.8 / 227.1    136.9 / 138.0    1,088
records         227.4 / 229.8    138.3 / 139.2    518
frame words     222.8 / 224.5    135.5 / 135.6    209
register port   90.3 / 90.3      53.2 / 53.2      71
==============  ===============  ===============  ===============

A parent timed against release 1.2 therefore sees every interface's clock
within 2.5 ps of where it was.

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
Hold is met with no delay outside the block, with 11.2 ps to spare at FF on
the worst endpoint, and the timing model's hold requirement at the curve
inputs is 175.7 ps at SS and 112.7 ps at FF at its largest, below release
1.2's 199.3 ps and 123.0 ps. Every timed path from an input
ends at a register inside the block, and every timed path to an output starts
at one. The timing models below give each port's setup, hold and clock to
output at SS and FF.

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
470 ps of slack at SS with the crossings bounded to 0.833 ns (546 ps with
0.909 ns). Both resets must be released during shift. The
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

Each model was written in a session of its own with one corner loaded, from
constraints without the driving cell. Setup and hold arcs carry the block's
derates, and the clock-to-output arcs do not, so a parent's own derate on the
instance covers them. No arc passes through a memory macro, because every port
is registered, so no arc rests on the memories' typical-only views. The area
in the models is the outline's.

The models agree with the routed netlist and its SPEF in the same timer
within 0.96 ps at SS and 0.56 ps at FF, for setup and hold at every input and
the latest and earliest clock to output at every output, against a tolerance
of 2 ps: 4,196 values at each point, at 40 ps of input transition and 5 fF
and at each pair of the transitions that every table holds (0 to 160 ps) and
the loads that half of them hold (2.88 to 92.16 fF), 25 points at SS and 31
at FF (run signoff-12).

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

Both grades are signed off (runs signoff-12 and signoff-14, Gelnor-CSX
releases, sections Release 1.3.1 and Release 2.0). The following are
estimates or not measured, for both products:

* The memories have typical-only timing and power views. Paths into and out of
  them carry a 10% derate, and their power (44.1 of 78.4 mW at 1.2 GHz) and its share of
  the static drop are estimates.
* The drop is the block's alone, from ideal supplies at its M9 pins.
* The SPEF files are not compared with the sign-off's own extraction. The
  timing models are compared with the block's flat timing at the
  constraints' point (40 ps, 5 fF) and at the table points of every input
  transition from 0 to 160 ps and every output load from 2.88 to 92.16 fF
  (``make views-check``), not between those points beyond the model's own
  interpolation and not in a parent.
* The LEF has no antenna data, because the kit has no antenna rules.
* Scan capture, test patterns and fault coverage are not provided.

Two-lane derivative
-------------------

``csx-2l`` is the block with two lanes (``LANES`` = 2, from the define
``CSX_LANES`` in ``design_2l.json``), for the hair-heavy parts of the chip.
Release 2.1 of it, in progress, adds clock gates behind the define
``CSX_FINE_GATING`` (section Release 2.1 below) and keeps everything else
that this section gives.
It has the ports, streams, registers, resets, scan ports and budgets of
``csx``, and ``ID`` reads 0x43535802 (0x43535801 in ``csx``; Gelnor-CSX
interface). It runs at 1.1 GHz only. It does not fit release 1.2's place:
the parent places, supplies and times it as a new block. Its figures are
those of run signoff-14 (a clean build of commit ``8f4f2db``), whose routed DEF
has sha256 ``4c18f55f...``. Its views are built by ``make 2l-views`` below
``build/2l/views`` and read back by ``make 2l-views-check``, beside the
one-lane views below ``build/views``, which are unchanged.

What differs from ``csx``
~~~~~~~~~~~~~~~~~~~~~~~~~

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
mean ``clk_core`` arrival at    227.1 ps SS, 138.0 ps FF         278.6 ps SS, 169.6 ps FF
the curve port registers
hair cycles per curve           5.0                              2.5 (with two lanes; the goal is at most 8 for cycles times lanes)
power, hair workload, SS        73.0 mW at 1.1 GHz               102.9 mW at 1.1 GHz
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
SS. Fed ideally at its M9 pin shapes, the block's own drop is 0.98% on
``VDD`` (6.19 mV) and 1.07% on ``VSS`` (6.75 mV) at the
hair workload. The reorder-buffer macros stand between two core M7 strap
pairs, so the grid gives them M7 straps of their own, joined to M8.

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
clock arrival at the interface's port registers below. The tree stage of
the derivative has no arrival target, because no earlier release's arrival
applies to a new block. The mean arrival at each interface's port registers
(``make 2l-interface-latency``, on the routed database and the SPEF views,
one session a corner), in ps:

==============  ==========  ==========  =========  =============================
interface       SS          FF          registers  ``csx``, SS / FF
==============  ==========  ==========  =========  =============================
curve           278.6       169.6       1,088      227.1 / 138.0
records         279.6       169.2       518        229.8 / 139.2
frame words     279.9       169.0       209        224.5 / 135.6
register port   87.4        51.8        71         90.3 / 53.2
==============  ==========  ==========  =========  =============================

The ``clk_core`` tree is about 51 ps longer at SS than the one-lane block's,
because it reaches twice the lane and emitter registers over a larger die.
A parent that holds both products balances each to its own arrival.

Over all registers, the flow's final report of the routed layout
(``build/2l/pnr/final.rpt``, written by ``flow/finish.tcl``) gives the
clock insertion delay and skew below. Its skew holds the early and late
derates' difference as well, so it is larger than the spread of arrivals.
The sign-off's skew at the port registers is 9.6 ps on ``clk_core`` over
1,877 port registers, around a mean of 264.7 ps at SS (199.1 ps at TT, 162.2
ps at FF), and 1.1 ps on ``clk_cfg`` over 72, around 78.5 ps (58.4 and 47.0
ps); the worst clock slew is 35.7 ps at TT.

=============  ====================  ====================  ==============================
clock          SS, min to max        FF, min to max        skew, SS / FF
=============  ====================  ====================  ==============================
``clk_core``   232.3 to 294.6 ps     141.7 to 178.1 ps     62.2 / 36.3 ps
``clk_cfg``    71.2 to 88.1 ps       42.2 to 52.5 ps       16.9 / 10.3 ps
=============  ====================  ====================  ==============================

Function, throughput and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch gives each curve to a lane with room, in turn, and the reorder
buffer returns records and frame words in curve order, so the streams carry
the same words in the same order as in ``csx``. On the locked bench at two
lanes (run signoff-14): 2.5 ``clk_core`` cycles per hair curve at the hair
workload (5.0 in ``csx``), so about 440 million hair curves a second at 1.1
GHz, and the record of an unsplit curve accepted by an idle block transfers
17 cycles after the curve (at most 20 allowed), as in ``csx``. In the fill
part, 800 curves were taken in 833 cycles with one lane at its room limit,
and no offer was refused while slots were free.

Power at the hair workload (``+test=workload``) at SS and 1.1 GHz is
102.9 mW, of which 52.1 mW is in the eight memory macros (an estimate from
their typical views and the specification's figures per macro), 6.5 mW in
the clock network and 2.5 mW leakage (run signoff-14). The bench's workload
run takes 6.45 us and 663 nJ, against 12.40 us and 905 nJ in ``csx`` at 1.1
GHz.

Views
~~~~~

The views are those of ``csx`` (section Views), written the same way: one
session a corner for each timing model, from constraints without the driving
cell. There is one grade, so the SDC views are ``csx_func.sdc`` and
``csx_shift.sdc`` at 0.909 ns, and no ``csx_1g1_*`` files. The models agree
with the routed netlist and its SPEF in the same timer within 2.0 ps for
every value: 104,900 at SS and 130,076 at FF, over the same points as for
``csx`` (run signoff-14). The lane and
emitter register sites are in ``columns.tcl`` and ``displacement.rpt``:
all 7,740 registers are on their scripted sites (0.000 um worst, run
signoff-14).

Scan has 32 chains: chain 0 holds the 181 ``clk_cfg`` flops, and chains 1
to 31 hold 15,929 ``clk_core`` flops, 509 to 514 each. ``make 2l-scan-shift``
flushes a pattern through every chain of the routed netlist.

Open items of the derivative are those of ``csx`` above, and synthesis at
two lanes misses 0.909 ns by its own estimate (65 ps, run synth-2l) while
the routed layout meets it.

Release 2.1
~~~~~~~~~~~

Release 2.1 of ``csx-2l`` drops into release 2.0's place. The outline, port
list, pin shapes and order and the M8 and M9 straps are release 2.0's, held
by the sign-off's frozen table against release 2.0's layout rebuilt from
commit ``8f4f2db`` (7 of 7 items, run signoff-2l-22, routed DEF
``fceba3f7...``). The mean clock
arrival at each interface's port registers stays within 5 ps of release
2.0's at SS and FF (``make 2l-interface-latency``, in ps):

==============  ============  ============  ============  ============
interface       SS, 2.0       SS, 2.1       FF, 2.0       FF, 2.1
==============  ============  ============  ============  ============
curve           278.56        282.95        169.60        168.53
records         279.61        283.68        169.22        169.54
frame words     279.88        277.86        168.96        168.59
register port   87.40         87.24         51.82         51.20
==============  ============  ============  ============  ============

The block gates the clocks of its eight memory macros, each clock pin on
its port's enable (register files' write clocks on ``wen``, read clocks on
``ren``, store RAMs on ``ce``), and of 5,855 registers in the converter,
issue, allocator, frame buffer queue, dispatch and reorder buffer, each
group on its stage's valid qualifier. The port, skid, frame word, register
port and crossing registers stay on the free-running clock. ``scan_en``
high opens every gate. Power on the hair workload at SS and 1.1 GHz fell
from 102.9 mW to 87.9 mW (run signoff-2l-22), 41.3 mW of it in the
memories, 5.7 mW in the clock network and 2.8 mW leakage, and at idle after
reset from 56.2 mW to 23.8 mW (runs power-2l-0 and signoff-2l-22, with the
assumed memory power). Setup slack is +28.0 ps at SS, hold +11.1 ps at FF,
the static drop 1.10% and the sign-off's port skew 35.0 ps on ``clk_core``.
The views below ``build/2l/views`` are rebuilt from this layout and agree
with its flat timing within 2.0 ps (``make 2l-views-check``). The
function, throughput, latency, ``ID`` and port budgets are release 2.0's.

