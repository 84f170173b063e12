Gelnor-CSX specification
========================

Gelnor-CSX is the hair-curve swept-primitive expander of one builder slice. It
accepts one cubic Bézier curve per cycle, converts its control points into a
power-of-two frame of its own as fixed point, chooses a subdivision depth from
the curve's largest second difference, splits it depth-first in a split
lane and writes one bounding primitive for every subsegment into a reorder
buffer. The buffer drains in order, two 128-bit records per cycle. A 128-bit
frame word leaves on a port of its own for every curve, so that a consumer can
scale the records back into world space.

The block is one flat hard macro on ASAP7, top module ``csx``. The ports, the
registers and every visible ordering rule are given in the interface
description (doc/interface.rst). This document fixes the arithmetic, the
pipeline, the memories, clocking and reset, and the floorplan. The reference
model (``model/csx_model_pkg.sv``) follows this document bit for bit.

Numbers
-------

Curve input
~~~~~~~~~~~

A curve carries four control points ``P0`` to ``P3``. Each point has four FP32
components in the order x, y, z, radius. Component ``c`` of point ``i`` sits in
``curve_points[32*(4*i+c) +: 32]``, so ``P0.x`` is bits 31 to 0 and ``P3.r`` is
bits 511 to 480.

Each FP32 value is read as follows.

============================  =======================================================
biased exponent ``e``          value read
============================  =======================================================
0 (zero or subnormal)          zero
1 to 254                       ``(-1)^s * m * 2^(e-150)``, with ``m = 2^23 + fraction``
255 (infinity or NaN)          zero, and the curve's ``special`` flag is set
============================  =======================================================

The sign of a radius is ignored, so a negative radius is read as its magnitude.

Curve frame
~~~~~~~~~~~

The frame exponent ``F`` is the largest biased exponent among the sixteen
values, where a value read as zero counts as exponent 0. Every value then
satisfies ``|v| < 2^(F-126)``, and every sum of a coordinate and a radius stays
below ``2^(F-125)``. A curve whose values are all read as zero has ``F = 0``.

Each value is converted to a 30-bit two's-complement integer ``X``::

    X = RNE( m * 2^(e - F + 5) ),  negated when s = 1 (coordinates only)

For ``e - F + 5 >= 0`` this is an exact left shift. For a negative shift amount
``k = F - e - 5`` the mantissa is shifted right by ``k`` and rounded to nearest,
ties to even, which gives zero for ``k >= 25``. Values read as zero convert to
0. Because ``m < 2^24`` and the shift is at most 5, ``|X| < 2^29``, and radii
are never negative. One unit of ``X`` is worth ``2^(F-155)`` in world space.

Depth
~~~~~

The issue stage computes the largest second difference of the converted curve
over all four components::

    D = max over c in {x, y, z, r} and j in {0, 1} of |X[j].c - 2*X[j+1].c + X[j+2].c|

``D`` is below ``2^31``. The tolerance register ``TOL`` holds an FP32 value. It
is converted into the same frame, truncated toward zero and saturated to 32 bits.
With ``et`` and ``mt`` its exponent and mantissa::

    et = 0        T = 0
    et = 255      T = 2^32 - 1
    otherwise     t = et - F + 5
                  t >= 9:       T = 2^32 - 1
                  0 <= t <= 8:  T = mt << t
                  t < 0:        T = mt >> -t   (0 when -t >= 24)

The sign of ``TOL`` is ignored. The depth is the smallest ``d`` of 0, 1 and 2
with ``D <= T * 4^d``, and 3 when there is none. It is then limited to
``CTRL.max_depth``. A curve of depth ``d`` gives ``n = 2^d`` subsegments. Every
midpoint split divides the second differences by four, up to rounding, so
``d`` is about the depth at which the subsegments first meet the tolerance.
The rule is applied to the whole curve only, and the leaves are never
measured again.

Slots and strand-local indices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Curves are numbered in the order in which they are accepted. Two running
counters are kept, both cleared by a core reset.

* The slot counter ``S`` (8 bits). A curve takes slots ``S`` to ``S+n-1``
  (modulo 256) and ``S`` advances by ``n``.
* The strand index ``I`` (16 bits). A curve with ``strand_start`` set takes the
  base index 0, any other curve takes ``I``. ``I`` then becomes base plus ``n``
  (modulo 65,536).

Subsegment ``k`` of a curve (``k`` from 0 to ``n-1``, in parametric order) has
slot ``first_slot + k`` and strand-local index ``base + k``. Records leave in
slot order, which is the order of acceptance and, inside a curve, parametric
order.

Subdivision
~~~~~~~~~~~

A split takes a segment ``Q0`` to ``Q3`` and gives a left half
``(L0, L1, L2, M)`` and a right half ``(M, R1, R2, R3)``. Each of the four
components is computed alone with integer sums and a rounding right shift,
``rnd_k(s) = (s + 2^(k-1)) >>> k`` (round half up)::

    L0 = Q0                         R3 = Q3
    L1 = rnd_1(Q0 + Q1)             R2 = rnd_1(Q2 + Q3)
    L2 = rnd_2(Q0 + 2*Q1 + Q2)      R1 = rnd_2(Q1 + 2*Q2 + Q3)
    M  = rnd_3(Q0 + 3*Q1 + 3*Q2 + Q3)

Both halves share the rounded ``M``, so the pieces stay joined. Each output is
a weighted mean of the inputs, so it lies between the smallest and the largest
input of its component. ``|X| < 2^29`` and non-negative radii therefore hold at
every depth.

A curve of depth ``d`` is split ``d`` times along every path. Leaf ``k`` is the
segment reached by reading the ``d`` bits of ``k`` from the most significant
one, taking the left half for a 0 and the right half for a 1.

Primitives
~~~~~~~~~~

Each leaf ``P0`` to ``P3`` gives one 128-bit record. Its kind follows the
curve's issued mode: 0 for a linear swept sphere and 1 for an axis-aligned box.
The issued mode is the curve's ``mode`` bit, or 1 when the core's copy of
``CTRL.box_only`` is 1 as the curve passes the depth decision, the second
issue stage, where the depth is limited to ``max_depth``. The depth, the
slots, the strand-local indices and every other field of the frame word do not
depend on ``box_only``.
The 16-bit grid has a step of ``2^17`` units of ``X``, so a grid value ``q`` is
worth ``q * 2^(F-138)`` in world space and spans eight times the largest input
value. The three guard bits hold the box extents and the widened radius without
saturation or wrap.

Linear swept sphere. The sphere runs from ``P0`` to ``P3``. Its radius at each
end is the control radius widened by a bound on the subsegment's distance from
its chord::

    G.c = max(|P0.c - 2*P1.c + P2.c|, |P1.c - 2*P2.c + P3.c|)    for c in x, y, z, r
    W   = G.x + G.y + G.z + G.r
    H   = W - (W >> 2)                                             (ceil(3W/4))
    r0' = P0.r + H,   r1' = P3.r + H

``H`` bounds the distance between the curve at parameter ``t`` and the straight
line at ``t`` (three quarters of the largest second difference, summed over the
axes), and the radius's own deviation from linear. The centres are rounded to
nearest (``rnd_17``), which moves them by at most ``sqrt(3)/2`` grid steps, so
each radius is rounded up and then increased by one step::

    x0 = rnd_17(P0.x)    y0 = rnd_17(P0.y)    z0 = rnd_17(P0.z)
    x1 = rnd_17(P3.x)    y1 = rnd_17(P3.y)    z1 = rnd_17(P3.z)
    q(r') = ((r' + 2^17 - 1) >> 17) + 1

The centres are signed and fit in 14 bits. The radii are unsigned and stay
below 47,107, because ``r' < 11.5 * 2^29``.

Axis-aligned box. The box bounds every control sphere of the leaf, and
therefore the leaf's own swept curve, because the Bernstein weights are
non-negative and sum to one::

    lo.c = min over j of (Pj.c - Pj.r)        min.c = lo.c >>> 17               (round down)
    hi.c = max over j of (Pj.c + Pj.r)        max.c = (hi.c + 2^17 - 1) >>> 17  (round up)

for c in x, y, z. Both fit in 15 signed bits, and ``min.c <= max.c`` always.
The exact subsegment of the converted curve can lie up to ``d`` units of ``X``
outside the box at depth ``d``, because every split rounds each coordinate and
the radius by at most half a unit.

Record formats
~~~~~~~~~~~~~~

=========  ==========================  ==========================
bits       sphere (mode 0)             box (mode 1)
=========  ==========================  ==========================
15:0       ``x0`` (signed)             ``min.x`` (signed)
31:16      ``y0``                      ``min.y``
47:32      ``z0``                      ``min.z``
63:48      ``q(r0')`` (unsigned)       ``max.x``
79:64      ``x1``                      ``max.y``
95:80      ``y1``                      ``max.z``
111:96     ``z1``                      strand-local index
127:112    ``q(r1')`` (unsigned)       slot in bits 119:112, zero above
=========  ==========================  ==========================

Frame word
~~~~~~~~~~

==========  ===========================================================
bits        field
==========  ===========================================================
31:0        ``curve_id``
63:32       ``D``, the largest second difference
71:64       ``F``, the frame exponent
79:72       first slot
95:80       first strand-local index (the base)
97:96       depth ``d``
98          issued mode, the kind of the curve's records
99          ``strand_start``
100         ``special``: some input value was an infinity or a NaN
127:101     zero
==========  ===========================================================

Pipeline
--------

The datapath runs on ``clk_core``. No ready signal crosses the die inside one
cycle: every stage that can stall holds a skid buffer or works from a
registered space flag or credit count.

===============  ========================================  =====================================================
unit             module                                    function
===============  ========================================  =====================================================
input stage      ``csx_curve_in``                          two-entry skid buffer, registered ``curve_ready``
converter        ``csx_convert``, 16 ``csx_fp_to_fixed``   ``F`` and the sixteen conversions, three stages
issue            ``csx_issue``                             second differences, ``T``, depth, two stages
slot allocator   ``csx_slot_alloc``                        slot and index counters, room check, frame word
frame buffer     ``csx_frame_buf``                         four entries at the east edge, credits to the allocator
dispatch         ``csx_dispatch``                          lanes in turn, registered at the lane's edge
split lane       ``csx_lane`` x ``LANES``                  segment store, queue, pending-half stack, split network
emitter          ``csx_emit`` x ``LANES``                  chord bound, sphere or box, quantization, four stages
reorder buffer   ``csx_rob``                               even and odd banks, write arbitration, in-order drain
register file    ``csx_regs``                              register port, control values and counters across clocks
wrappers         ``csx_seg_sram``, ``csx_rob_rf``,         macros, integrated clock gate, synchronizers
                 ``csx_clock_gate``, ``csx_sync``,
                 ``csx_reset_sync``
===============  ========================================  =====================================================

The slot allocator keeps its own count of free reorder-buffer slots. It
subtracts ``n`` when a curve passes and adds the number of records drained,
which the reorder buffer reports from a register one cycle after the transfer.
A curve waits in the allocator until the free count is at least ``n``, the
frame buffer has a credit, and the dispatch register can take it. The offset
addition and the room check happen in the same cycle.

Dispatch sends curves to the lanes in turn, starting at lane 0 after a core
reset. A lane without room is skipped, and the turn then passes to the lane
after the one that received the curve. A lane reports room while it can accept
two more curves, so its registered flag is never late by a curve. While no
lane reports room, the curve waits in the slot allocator.

At two lanes the curves alternate while both lanes report room. A curve whose
turn falls on a lane without room goes to the other lane, and the turn stays
with the skipped lane, which therefore takes the next curve once its room
returns.

Lane count
~~~~~~~~~~

The number of lanes is the parameter ``LANES`` of ``csx`` (1 to 3). Each lane
brings two store macros and an emitter, about 24,000 cells. The lane count
follows the cell count of the first synthesis: it stays at two unless two lanes
give under 35,000 or over 70,000 cells and another count lies nearer the
planned 50,000. That synthesis counted 77,711 cells at two lanes and 53,876 at
one (runs/synth-trial.rst), so ``LANES`` is 1 and the block holds six macros.
One lane takes a depth-2 curve in 5 cycles, inside the goal of eight
cycles per curve for each lane. The ``ID`` register reports the lane count.

The two-lane derivative ``csx-2l`` sets ``LANES`` to 2 through the define
``CSX_LANES``, which is 1 unless given and which its design description passes
to the RTL and to the testbench. It holds eight macros, four
``fakeram7_64x256`` and four ``fakeregfile_128x64``, and ``ID`` reads
0x43535802. Lane 1 is built as lane 0 with two store macros of its own, and
lane 1 and emitter 1 each have their own clock gate. The throughput goal then
allows four cycles per hair curve. Because dispatch alternates between the
lanes, the derivative's steady state is 1, 1, 2.5 and 6 cycles per curve at
depths 0 to 3. At depths 2 and 3 this is half the one-lane figure (section Lane
schedule). At depth 1 each lane receives a curve every second cycle and
finishes it in its least two cycles, so its queue stays empty, and at depth 0
the input stage's one curve per cycle is the limit.

Lane schedule
~~~~~~~~~~~~~

Each lane holds a current-segment register, a leaf-hold register, a write
register, a read register, an input skid register and a segment store of 64
words of 512 bits (two ``fakeram7_64x256`` macros, one access per cycle). A
store word holds 480 bits of control points and a 27-bit tag (slot,
strand-local index, remaining depth and mode). Bits 511 to 507 are zero.

* Words 0 to 60 form a circular queue of curves waiting for the lane. The queue
  never holds more than 61 curves.
* Words 61 and 62 form the stack of pending right halves. Depth-first order
  never needs more than two at depth 3.
* Word 63 is not used.

In each cycle the segment in the current-segment register is split, emitted as
a leaf, or held. A split keeps the left half in the current-segment register. A
right half that is itself a leaf goes to the leaf-hold register and is emitted
in the next cycle, alongside the next split. A right half that must be split
again goes through the write register to the stack in the next cycle. When that
right half is also the next segment to split, it is taken from the write
register directly, and the store write still happens. The next segment is
loaded in the same cycle in which a leaf leaves the current-segment register.
The store's read data is copied into the read register in every cycle, and
reads are issued one segment ahead, so each macro data path is register to
macro or macro to register. A write takes the store port ahead of a read. The
loop from the current-segment register through the split network back to itself
is the lane's critical path. A curve that reaches an idle lane with an empty
queue skips the store and goes straight to the current-segment register.

A curve that arrives is written into the queue through the write register. It
takes the write register ahead of a wide split (a segment of remaining depth 2
or 3), which is then held for that cycle. It waits in the skid register instead
while the write register holds a copy of the stack top that is about to be
taken, and the skid register passes it on to the write register as soon as that
copy is gone or the next curve arrives.

A curve of depth ``d`` of 1 or more goes through ``2^(d-1) - 1`` wide splits,
``2^(d-1)`` narrow splits (remaining depth 1) and ``2^(d-1)`` cycles in which a
left leaf leaves the current-segment register, while the right leaves leave
from the leaf-hold register. Without a hold it occupies the current-segment
register for ``3 * 2^(d-1) - 1`` cycles, and an unsplit curve occupies it for
one. The leaf port passes ``2^d`` leaves for each curve. The store port serves
a queued curve in at most ``2^d`` accesses, namely its queue write and read
and, for each of its ``2^(d-1) - 1`` stored right halves, a write and a read.
The read is skipped for a half that is taken from the write register. For
curves offered back to back, the largest of these three counts is the least
number of cycles per curve.

=====  ================  =========  ==========  ===========  ============
depth  current-segment   leaf port  store port  least        steady state
       register                                 cycles
=====  ================  =========  ==========  ===========  ============
0      1                 1          2 (a)       1            1
1      2                 2          2           2            8/3
2      5                 4          4           5            5
3      11                8          8           11           12
=====  ================  =========  ==========  ===========  ============

(a) Unsplit curves offered back to back skip the store, because the lane emits
one in every cycle and its queue stays empty.

The steady state is set by the room flag. When a curve is taken from a nearly
full queue, the flag rises in the next cycle and the dispatch sends a curve one
cycle later, in the second cycle of the new curve. Because the flag is
registered, it stays high for a second cycle when the take leaves 59 curves in
the queue, and two curves arrive. When the take leaves 60, none arrives, so
pairs arrive on every second curve. At depth 3 the first arrival meets the wide
split of the new curve's left half and holds it for a cycle, and the second
arrival holds it for another. A depth-3 curve therefore takes 13 and 11 cycles
in turn, or 12 on average. At depth 2 the arrivals meet a narrow split and a
leaf and cost nothing. At depth 1 each curve needs two of the store port's
cycles, and arrivals come three in a row. Their queue writes delay the read of
the next queue word, so three curves take eight cycles.

The lane's unit check (``make unit``) offers 200 curves of one depth back to
back and measures the 100 curves that follow the first 50, so the filling of
the queue from an idle lane is left out. It allows the steady state plus 0.02
cycles for the window's edges, and measured 1.00, 2.61, 5.00 and 11.90 at
depths 0 to 3. From an idle lane the queue's filling adds about 0.6 cycles per
curve over the first 100 curves at depths 1 to 3, because the 61 curves that
fill it arrive in consecutive cycles and each takes the write register and a
store write, so that the first curve's wide split waits until the queue is
full.

Emitter
~~~~~~~

The emitter registers the leaf, computes both primitive kinds in three more stages and selects by
``mode``. Its record goes into the reorder buffer's input register for that
lane, which reports space from a register. The lane and the emitter each have
their own clock gate, open while they hold work or while the core reset is
asserted.

Clock gates
~~~~~~~~~~~

Each lane and each emitter takes ``clk_core`` through an integrated clock gate
of its own (``csx_clock_gate``). The gate clocks every flip-flop of the unit
and, in a lane, both store macros. It latches its enable while ``clk_core`` is
low, so an enable that is high in a cycle passes the rising edge that ends that
cycle, and an enable that is low in a cycle holds the whole unit through that
edge. The enable is the OR of the terms below. Every term but ``scan_en``
comes from a register, so it has settled before the clock falls.

=========  ===============================================================================
unit       terms of the enable
=========  ===============================================================================
lane       core reset, ``scan_en``, an arriving curve (``in_valid``), a current segment
           (``cur_valid``), a held leaf (``hold_valid``), a pending store write
           (``wr_pending``), a queued curve (``queue_count`` above 0), a pending right
           half (``stack_count`` above 0)
emitter    core reset, ``scan_en``, an offered leaf (``in_valid``), ``in_ready`` low, a
           record in a stage (``s0_valid``, ``s1_valid``, ``s2_valid``, ``s3_valid`` or
           ``s3_spare_valid``)
=========  ===============================================================================

The core reset term is the unit's ``rst``, the last stage of the core reset
pipeline. Both gates are open in every cycle in which it is asserted, so the
unit's flip-flops take their reset values. ``scan_en`` drives the cell's test
enable and opens both gates for the whole of scan shift. A cycle in which none
of the terms is high is idle, and the gate is closed in every such cycle, so
none of the unit's registers or macros sees the edge that ends it. In
``csx-2l`` this holds for all four gates, those of lanes 0 and 1 and of
emitters 0 and 1.

``in_ready`` is reset low and rises at the first edge after the reset, and its
term keeps the emitter's gate open for that edge. A lane never holds a pending
store write without a current segment or a queue or stack entry, because the
write follows an arrival, which counts in the queue, or a wide split, which
keeps the current segment. The ``wr_pending`` term therefore never opens the
gate alone. This rests on dispatch, which sends a lane a curve only after a
cycle in which the lane reported room.

Reorder buffer
~~~~~~~~~~~~~~

The buffer has 256 slots. Even slots live in the even bank and odd slots in the
odd bank, each 128 words of 128 bits built from two ``fakeregfile_128x64``
macros with one write and one read port, both on ``clk_core``. The valid bits
are flip-flops.

Each emitter writes into an input register of two entries, which reports
space while an entry is free. The older entry requests the bank of its slot.
A granted record moves into the bank's write register and is written into the
macro one cycle later. At two lanes the older entries of both emitters can
request one bank in the same cycle. The bank then grants its favoured lane,
and the other record waits in its input register. Each bank has its own
favoured lane, which is lane 0 after a core reset, passes to the losing lane
at every conflict on that bank and is kept in a cycle without one. A record
that loses a conflict is therefore granted in the next cycle, and an emitter
stalls only once both of its entries are full.

The drain reads the slot at the head and the next one, and presents one or
both in order. The second record leaves only together with the first.

Registers and crossings
-----------------------

The register file lives in the ``clk_cfg`` domain and always acknowledges a
request without waiting on the core. Control values (``TOL``,
``CTRL.max_depth`` and ``CTRL.box_only``, 35 bits) reach the core through a
held copy qualified by a four-phase request and acknowledge, each through a
two-flop synchronizer. The core copies all 35 bits in one cycle. It applies
``TOL`` in the first issue stage, where the threshold is formed, and
``max_depth`` and ``box_only`` together in the second, where the depth is
limited and the mode is issued. A copy that lands while a curve is between the
two stages therefore gives that curve the old ``TOL`` and the new ``CTRL``
values.

* The configuration side sends the registers after every write, after its own
  reset, and whenever the core-alive bit, synchronized into ``clk_cfg``, rises.
  It reloads the held copy only when it starts a transfer, and it holds the
  request low while core-alive is low, so a transfer that the core could not
  have taken is dropped and sent again.
* The core copies the held data when its synchronized request is high and its
  acknowledge is low, then raises the acknowledge, and lowers it after the
  request falls. ``curve_ready`` stays low after a core reset until the first
  copy has landed.
* ``STATUS.pending`` is set in the cycle of every control write, before its
  ``cfg_ack``, and while core-alive is low. It clears when a transfer that
  started after the last write has been acknowledged. A curve accepted after a
  read that returns ``pending = 0`` is issued with the values of every control
  write acknowledged before that read.

The core counters (``CURVES`` and ``RECORDS``) reach the register file the same
way in the other direction. The core's held copy has no reset, so a reset of
either side cannot tear a value that the other side is sampling. Only the
request, the acknowledge and the receiving copy are reset.

Clocks and resets
-----------------

===============  ===========  ==================================================================
name             value        use
===============  ===========  ==================================================================
``clk_core``     0.833 ns     datapath, segment stores, reorder buffer, core side of the crossings
``clk_cfg``      4.0 ns       register port and register file; asynchronous to ``clk_core``
``rst_core_n``   active low   asynchronous input, synchronized into ``clk_core``
``rst_cfg_n``    active low   asynchronous input, synchronized into ``clk_cfg``
===============  ===========  ==================================================================

The block is built as the 1.2 GHz grade (``clk_core`` at 0.833 ns, half a
2.4 GHz L2 clock) and is signed off at that period and at 0.909 ns (1.1 GHz),
the period of releases 1.0 to 1.2, on the same layout. Nothing else depends
on the period: the pipeline, its latency and the minimum reset lengths in
cycles are those of release 1.2. The two-lane derivative is built and signed
off at 0.909 ns only.

In scan shift (mode ``shift``) both clocks run at 10 ns and ``scan_en`` is high.
In functional mode ``scan_en`` is low.

Every flip-flop has a synchronous reset or none, because the kit's scan
flip-flop has no asynchronous reset. Each reset input passes through a two-flop
synchronizer (``csx_reset_sync``) and is then pipelined to its loads, two
stages in the core and one in the configuration domain. While a domain's
synchronized reset is asserted, every clock gate of that domain is open, so
gated flops see the reset. Datapath registers that are always qualified by a
valid bit have no reset.

Reset lengths and windows
~~~~~~~~~~~~~~~~~~~~~~~~~

================  ======================================  ========================================
reset             minimum assertion                       ports low from, counted after the fall
================  ======================================  ========================================
``rst_core_n``    40 ``clk_core`` and 8 ``clk_cfg``       ``curve_ready`` the 5th rising
                  cycles, both                            ``clk_core`` edge, ``rec_valid`` and
                                                          ``frame_valid`` the 6th
``rst_cfg_n``     8 ``clk_cfg`` cycles                    ``cfg_ack`` the 5th rising ``clk_cfg``
                                                          edge
================  ======================================  ========================================

The core minimum covers the synchronizer and its two pipeline stages (up to six
cycles), the clock gates, and one round of the control handshake: core-alive
falls, the configuration side sees it through two flops within three
``clk_cfg`` cycles and lowers its request, and the core's synchronizer sees the
low request within three ``clk_cfg`` and three ``clk_core`` cycles more. This is
about 25 ns at the nominal clocks, against 36 ns for 40 core cycles. Without it a
request raised before the reset could still be high when the core leaves reset,
and stale values would be copied. The configuration reset needs no core cycles,
because the configuration side waits for the acknowledge to fall before it
starts a transfer.

Each port is low from its edge until the reset has ended. A transfer can
still take place at that edge, and none after it. On the register port the
last access is acknowledged one edge earlier, and the requester can still see
``cfg_ack`` high at the edge given. The table allows the synchronizer one edge
more than it takes in simulation, for a fall close to an edge. In simulation
the core's synchronizer takes the low input at edges 1 and 2,
``rst_core_stage`` rises at edge 3 and ``rst_core`` at edge 4, and the core's
logic takes its reset from edge 5. ``curve_ready`` is also cleared from
``rst_core_stage``, so it is low after edge 4 and the last curve is taken by
logic not yet in reset. That curve is lost with the rest of the core's state.
``rec_valid`` and ``frame_valid`` are cleared at edge 5, and records and frame
words that leave up to then are correct results. The effect of each reset on
the other domain is given in the interface description.

Memories
--------

==================  ==========================  =======  ==========================================================
use                 macro                       count    organization
==================  ==========================  =======  ==========================================================
segment store       ``fakeram7_64x256``         2        two per lane (4 in ``csx-2l``), 64 x 512 bits, single port
reorder buffer      ``fakeregfile_128x64``      4        two per bank, 128 x 128 bits, one write and one read port
==================  ==========================  =======  ==========================================================

The kit ships no usable behavioural model of either macro. The project's models
(``rtl/macros``) have the pins of the kit's abstracts and behave as follows.

* ``fakeram7_64x256``: at a rising ``clk`` with ``ce_in`` high, ``we_in`` high
  writes ``wd_in`` to ``addr_in`` and leaves ``rd_out`` unchanged, and ``we_in``
  low loads ``rd_out`` from ``addr_in``.
* ``fakeregfile_128x64``: at a rising ``wclk`` with ``wen_in`` high, the bits of
  ``wdata_in`` selected by ``wmask_in`` are written to ``waddr_in``. At a rising
  ``rclk`` with ``ren_in`` high, ``rdata_out`` is loaded from ``raddr_in``. The
  design never reads a word in the cycle in which it is written.

The macros have typical timing views only (clock to output 218 ps, setup and
hold 50 ps), so they carry a 10% derate.
