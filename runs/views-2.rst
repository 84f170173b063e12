Views 2: release 1.1 views, and the timing models against flat timing
======================================================================

``make signoff`` of run signoff-7 (a clean clone of commit ``562408d``)
rebuilt every hand-off view from the release 1.1 layout and read them back
with ``make views-check``, which now also compares the Liberty models with
the block's own timing (``flow/views_compare.tcl``, doc/checks.rst).

==================  ============  ===========================================================
view                size (bytes)  content
==================  ============  ===========================================================
``csx.gds``         108,696,514   merged layout, memories as empty cells
``csx.lef``         173,790       abstract, 150.768 x 146.340 um, 1,083 pins (west 550 on M4,
                                  east 389 on M4, south 77 on M5, north 65 on M5)
``csx_ss.lib``      2,704,264     timing model at SS
``csx_ff.lib``      2,721,488     timing model at FF
``csx.v``           8,819,037     routed netlist with the 32 scan chains
``csx_ss.spef``,    98,278,146    one extraction, both files equal
``csx_ff.spef``
``csx_func.sdc``,   488,649 and   standalone constraints of each mode
``csx_shift.sdc``   489,163
==================  ============  ===========================================================

The read-back passed its abstract, ``func`` and ``shift`` steps.

Models against flat timing
--------------------------

Each corner's session timed the one-instance top around the model and the
routed netlist with that corner's SPEF under the same constraints, with 40 ps
at every input and 5 fF at every output, and compared 4,196 values over 1,048
timed ports. The worst difference of the model from the netlist in each port
group, in ps (the two clocks have no data checks):

======  =====  =====  ===========================  ===========================  ========================  ========================
corner  group  ports  setup                        hold                         clock to output, max      clock to output, min
======  =====  =====  ===========================  ===========================  ========================  ========================
SS      cfg    75     +0.76 ``cfg_addr[3]``        +0.08 ``cfg_addr[4]``        +0.43 ``cfg_ack``         -0.06 ``cfg_ack``
SS      curve  548    -0.10 ``curve_points[509]``  -0.01 ``curve_points[266]``  +0.44 ``curve_ready``     -0.23 ``curve_ready``
SS      frame  130    -0.01 ``frame_ready``        -0.00 ``frame_ready``        +0.59 ``frame_data[62]``  -0.23 ``frame_data[43]``
SS      rec    259    -0.02 ``rec_ready``          +0.00 ``rec_ready``          +0.43 ``rec_valid[1]``    -0.23 ``rec_data[92]``
SS      rst    2      -0.06 ``rst_cfg_n``          +0.00 ``rst_cfg_n``
SS      scan   65     -0.29 ``scan_in[26]``        +0.00 ``scan_in[23]``        +0.51 ``scan_out[0]``     -0.39 ``scan_out[28]``
FF      cfg    75     +0.44 ``cfg_addr[3]``        +0.09 ``cfg_addr[5]``        +0.13 ``cfg_rdata[29]``   -0.06 ``cfg_rdata[0]``
FF      curve  548    -0.11 ``curve_points[509]``  +0.01 ``curve_id[5]``        +0.26 ``curve_ready``     -0.11 ``curve_ready``
FF      frame  130    -0.01 ``frame_ready``        -0.00 ``frame_ready``        +0.33 ``frame_data[35]``  -0.11 ``frame_data[22]``
FF      rec    259    -0.02 ``rec_ready``          +0.00 ``rec_ready``          +0.28 ``rec_valid[0]``    -0.12 ``rec_data[81]``
FF      rst    2      -0.07 ``rst_cfg_n``          +0.00 ``rst_cfg_n``
FF      scan   65     -0.31 ``scan_in[26]``        +0.00 ``scan_in[21]``        +0.31 ``scan_out[11]``    -0.20 ``scan_out[19]``
======  =====  =====  ===========================  ===========================  ========================  ========================

Every value lies within the tolerance of 2 ps, and no check exists on one
side only, so both corners end ``PASS (4196 values within 2.0 ps)``.

Before the input port buffers the same comparison failed. On the release 1.0
views (run signoff-5's layout) the models' setup was 2.1 to 3.9 ps short of
the netlist's on 20 inputs (``curve_id`` and ``scan_in`` bits) at both
corners, and on the layout of run signoff-6 on six inputs, by up to 3.4 ps.
Every one of them had a net that ran 46 to 75 um from its pin to its first
cell, and the difference followed the wire: with 0 ps at the inputs both
sides agreed within 0.02 ps, and at 80 ps the same inputs differed by up to
7.8 ps, so the models follow the input transition too little where the pin
drives a long wire. Every data input now drives a buffer beside its pin
(doc/floorplan.rst, "Pins").

``scan_en`` and ``clk_cfg``
---------------------------

The models give ``scan_en`` setup and hold checks against ``clk_cfg`` as well
as against ``clk_core``. The check is right: ``scan_en`` drives the scan
enable of every flop of chain 0, all 179 of them clocked by ``clk_cfg``, as
well as those of the ``clk_core`` flops and the test enables of the two clock
gates. On the release 1.0 views these checks agreed with the netlist within
0.06 ps at both corners (at SS, setup 656.5 ps against ``clk_cfg`` and
625.9 ps against ``clk_core``). The block's own constraints time ``scan_en``
on ``clk_core`` and bound its paths to the ``clk_cfg`` flops by the 909 ps
limit between the asynchronous clocks, an exception that a Liberty model
cannot hold, so the model states the ``clk_cfg`` requirement directly. A
parent that times ``scan_en`` on ``clk_core`` treats the ``clk_cfg`` check as
a crossing under its own constraints. ``scan_en`` is held at 0 in ``func``,
and the block alone needs 625.9 ps of the 909 ps period for it, so it cannot
switch at the functional clock rate.

Not compared
------------

The comparison holds one operating point (40 ps, 5 fF), so an error elsewhere
in a model's tables would pass. Minimum period and pulse width, clock-tree
insertion arcs, pin capacitances and the limits of transition and
capacitance are not compared, nor are the crossing bounds and the resets'
``set_max_delay``, which a model cannot hold. The clock-to-output values
differ by up to 0.59 ps for a reason not found (neither the derate nor the
load interpolation). The SPEF files are not compared with the sign-off's own
extraction.
