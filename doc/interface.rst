Gelnor-CSX interface
====================

This is what a user of ``csx`` sees at its ports and registers. The
arithmetic behind every field is in the specification (doc/spec.rst).

The two-lane derivative ``csx-2l`` has the same ports, streams and registers.
It differs in the ``ID`` value, in its core clock and in the bank conflicts
that its two emitters can meet in the reorder buffer, as noted below.

Ports
-----

=======================  =====  =========  ============  ======================================================
port                     dir    width      clock         function
=======================  =====  =========  ============  ======================================================
``clk_core``             in     1                        core clock, 1.2 GHz (1.1 GHz grade also signed off), 1.1 GHz in ``csx-2l``
``rst_core_n``           in     1                        core reset, active low, asynchronous
``curve_valid``          in     1          clk_core      a curve is offered
``curve_ready``          out    1          clk_core      the block takes the curve (registered)
``curve_points``         in     512        clk_core      four points of FP32 x, y, z and radius
``curve_id``             in     32         clk_core      curve ID, copied to the frame word
``curve_strand_start``   in     1          clk_core      the curve starts a strand
``curve_mode``           in     1          clk_core      0 for swept spheres, 1 for boxes
``rec_valid``            out    2          clk_core      records offered: 2'b01 one, 2'b11 two
``rec_ready``            in     1          clk_core      the consumer takes the offered records
``rec_data``             out    256        clk_core      bits 127:0 hold the older record
``frame_valid``          out    1          clk_core      a frame word is offered
``frame_ready``          in     1          clk_core      the consumer takes the frame word
``frame_data``           out    128        clk_core      frame word
``clk_cfg``              in     1                        register clock, 250 MHz, asynchronous to ``clk_core``
``rst_cfg_n``            in     1                        register reset, active low, asynchronous
``cfg_req``              in     1          clk_cfg       four-phase request
``cfg_write``            in     1          clk_cfg       1 for a write
``cfg_addr``             in     8          clk_cfg       word address
``cfg_wdata``            in     32         clk_cfg       write data
``cfg_ack``              out    1          clk_cfg       four-phase acknowledge (registered)
``cfg_rdata``            out    32         clk_cfg       read data, valid while ``cfg_ack`` is high
``scan_en``              in     1                        scan shift enable, 0 in functional mode
``scan_in``              in     32                       scan chain inputs
``scan_out``             out    32                       scan chain outputs, low until the chains are stitched
=======================  =====  =========  ============  ======================================================

Streams
-------

All three streams transfer at a rising ``clk_core`` edge where valid and ready
are both high.

* ``curve_ready`` does not depend on ``curve_valid``. The curve's fields are
  sampled at the transfer, and before it the source may lower ``curve_valid``
  or change the curve.
* Once ``rec_valid[0]`` or ``frame_valid`` is high, it stays high and its data
  stays unchanged until the transfer. ``rec_valid`` is 2'b01 or 2'b11, never
  2'b10, and one ``rec_ready`` takes both records. While a record transfer
  waits, ``rec_valid`` may rise from 2'b01 to 2'b11 as the next record arrives.
  It never falls back, and a second record once offered stays unchanged.
  ``rec_data[255:128]`` is meaningful only while ``rec_valid[1]`` is high.
* Records leave in slot order, which is the order of the curves' acceptance and
  parametric order inside a curve. Each curve gives ``2^depth`` records in a row.
  Frame words leave in the order of acceptance, one per curve.
* There is no ordering between the record and frame ports. Each can be held off
  alone. A held-off frame port stops the acceptance of curves at the latest
  when 12 accepted curves have frame words still to transfer, four in the frame
  buffer and eight in the pipeline ahead of it. A held-off record port stops it
  once the 256 reorder-buffer slots are taken. The other port keeps delivering
  what it already has.
* With ``rec_ready`` and ``frame_ready`` held high, the record of an unsplit
  curve transfers at most 20 cycles after the curve when only unsplit curves
  have been accepted since the block last held no curve (after a reset, for
  example). Unsplit curves that queue in a lane behind a split curve pass
  through the segment store and can take far longer. With one lane, the block
  sustains a curve every five cycles when every curve has depth 2.

Register port
-------------

A request is a four-phase handshake on ``clk_cfg``. The requester raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable. The
block performs the access and raises ``cfg_ack`` one or two cycles later, with
``cfg_rdata`` valid for a read. The requester then lowers ``cfg_req``, and the
block lowers ``cfg_ack`` in the cycle after it sees the request low. A write
takes effect in the register file when ``cfg_ack`` rises. ``cfg_ack`` never
waits on the core clock. ``cfg_rdata`` is zero while ``cfg_ack`` is low.

A request raised during a configuration reset or before the third rising
``clk_cfg`` edge after it is acknowledged at the fourth or fifth rising edge
after the reset ends.

Registers
---------

=========  ===========  ======  ==============  ==============================================================
address    name         access  reset           content
=========  ===========  ======  ==============  ==============================================================
0x00       ``ID``       RO      see below       ``"CSX"`` in bits 31:8 and the lane count in bits 7:0
0x01       ``CTRL``     RW      0x00000003      bits 1:0 ``max_depth``, bit 2 ``box_only``; other bits read as zero
0x02       ``TOL``      RW      0x00000000      tolerance, FP32 (0.0 splits every curved segment three times)
0x03       ``STATUS``   RO      see below       bit 0 ``core_alive``, bit 1 ``pending``; other bits read as zero
0x04       ``CURVES``   RO      0               curves accepted since the last core reset, modulo 2^32
0x05       ``RECORDS``  RO      0               records transferred since the last core reset, modulo 2^32
other      none         RO      0               reads return zero, writes are ignored
=========  ===========  ======  ==============  ==============================================================

``CTRL.max_depth`` limits the subdivision depth of every curve. With
``CTRL.box_only`` set, every curve is issued as mode 1 and gives axis-aligned
boxes whatever its ``curve_mode``. The frame word's mode bit then reads 1,
while its other fields, the depth, the slots and the strand-local indices are
those of the same curve with ``box_only`` clear. Bits 31:3 of a ``CTRL`` write
are ignored. ``box_only`` exists from release 1.2. In 1.1, bit 2 reads as zero.

``ID`` reads 0x43535801 in the one-lane block and 0x43535802 in ``csx-2l``.

Writes to read-only registers are ignored. ``STATUS.core_alive`` is 1 while
the core is out of reset, seen through a synchronizer in ``clk_cfg`` (its delay
after a core reset is given under Resets). ``STATUS.pending`` is 1 from the
cycle of a write to ``CTRL`` or ``TOL`` (before its ``cfg_ack``), and while
``core_alive`` is 0, until the core has acknowledged a copy of the registers
taken after that write. It reads 1 after a
configuration reset until the reset values have landed.

``CURVES`` and ``RECORDS`` are copies of core counters, and a read never
returns a mix of two values. It returns a value that the core counter held at
some time in the last 64 ``clk_cfg`` cycles, so both are exact once the streams
have been idle for 64 ``clk_cfg`` cycles. A configuration reset is the
exception. Both then read 0 until the core's next copy lands, at the fourth or
fifth rising ``clk_cfg`` edge after the reset ends while ``clk_core`` runs.
That copy holds the counts from about the start of the reset, and the copy
after it, about six cycles later, is recent again.

When control values take effect
-------------------------------

The core takes a new copy of ``TOL``, ``CTRL.max_depth`` and ``CTRL.box_only``
in one cycle. A curve uses ``TOL`` as it enters the issue stage, at least five
cycles after its acceptance, and ``max_depth`` and ``box_only`` one cycle or
more later, at the depth decision, which waits while the lane or the reorder
buffer holds the curve back. The curve's frame word leaves the block at that
decision or later. When a copy lands between the two steps, the curve uses the
old ``TOL`` with the new ``CTRL`` values, and never the new ``TOL`` with the
old ``CTRL`` values. For one write, the curves fall into three groups.

=================================================================  ========================================
curve                                                              values
=================================================================  ========================================
its frame word has transferred before the write's ``cfg_req``      old
accepted after a read of ``STATUS`` that returns ``pending = 0``,
with the read after the write's ``cfg_ack``                        new
any other curve                                                    old or new, ``TOL`` no newer than ``CTRL``
=================================================================  ========================================

A curve accepted before the write can therefore still get the new values when
it waits behind a busy lane or a full reorder buffer (``rec_ready`` held low).
Software that changes ``TOL`` or ``CTRL`` between two batches of curves waits
until the last frame word of the first batch has transferred, writes, reads
``STATUS`` until ``pending`` is 0, and then sends the second batch. The same
rule holds in release 1.1 for ``TOL`` and ``max_depth``.

To find out whether the block has ``box_only``, software writes ``CTRL`` with
bit 2 set and reads it back. Because the write reaches curves in flight, the
probe is made only while no curve is in flight: after a reset and before the
first curve, or once every frame word and record has left. Software then
writes the previous ``CTRL`` value again and waits for ``pending = 0`` before it
sends curves.

Stopped clocks
--------------

Either clock can be stopped and restarted. The streams keep running while
``clk_cfg`` is stopped, and the register port keeps answering while
``clk_core`` is stopped. A control write made while ``clk_core`` is stopped
stays pending (``STATUS.pending`` reads 1) until the clock runs again. The
minimum reset lengths count cycles of running clocks.

Resets
------

The minimum lengths and the edges from which the ports are low are given in
the specification. Either reset can be asserted at any time, alone or
together with the other.

Core reset alone (``rst_core_n``):

* Every curve in the core is dropped, including a curve taken in the window
  before ``curve_ready`` goes low, which enters logic not yet in reset. The
  curve port accepts no transfer while the logic behind it is in reset. The
  slot counter, the strand index, the lanes, the reorder buffer, the frame
  buffer and the core counters are cleared. Records and frame words, including
  ones first offered after the fall, may leave in the window before their
  ports go low, and are then correct.
* ``curve_ready``, ``rec_valid`` and ``frame_valid`` are low from those edges
  until the reset has ended. After it, ``curve_ready`` rises once the
  configuration side has sent the register values again (``TOL`` and ``CTRL``
  as last written), within eight ``clk_cfg`` cycles of the end of the reset.
* On the configuration side, ``STATUS.core_alive`` reads 0 until about three
  ``clk_cfg`` cycles after the reset ends, and ``STATUS.pending`` reads 1 until
  the values have landed. A register access in flight completes normally.
  ``CURVES`` and ``RECORDS`` keep their last copies until the core sends new
  ones, which start from zero.

Configuration reset alone (``rst_cfg_n``):

* ``cfg_ack`` is low from the edge given in the specification until the reset
  has ended, and the register file, the counter copies and the crossing's
  configuration side return to their reset values. A request raised before or
  during the reset is answered after it (see Register port), if ``cfg_req`` is
  still high, as a new access.
* The core keeps its control values and keeps running. When the reset ends,
  the configuration side sends the reset values (``TOL`` = 0.0,
  ``max_depth`` = 3, ``box_only`` = 0), which the core then uses. Curves
  accepted before they land may use either set, or the old ``TOL`` with the
  reset ``CTRL`` values.

Both resets together: the resets count as together when ``rst_cfg_n`` has been
low for at least two ``clk_cfg`` cycles when ``rst_core_n`` rises. Every state
above is then cleared, and ``curve_ready`` rises after both resets have ended
and the reset values have landed. With a shorter overlap each reset can act as
it does alone, so that curves are taken with the last written values before
the reset values land.

Shared resources
----------------

* Two records for one reorder-buffer bank in the same cycle, which only the
  two emitters of ``csx-2l`` can offer: one is written and the other waits a
  cycle, by the rule in the specification (section Reorder buffer). The
  output order never changes.
* A register write while control values are crossing to the core: the transfer
  in flight completes with the held copy taken at its start, and a second
  transfer with the new value follows. ``pending`` stays 1 until that second
  one is acknowledged.
* A register read or write during a core reset completes normally. During a
  configuration reset it is not acknowledged.
* Back-pressure on one output port alone: see Streams.
