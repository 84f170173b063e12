Trial synthesis
===============

The first synthesis of the complete RTL was run at one, two and three lanes
to fix the lane count by the plan's rule. Every run used ``make synth`` with
``LANES`` set on the command line (the bench never overrides it), the slow
corner libraries with LVT first, and ``constraints/func.sdc``. The three lane
counts were synthesized from one RTL snapshot, whose sources hash to
``872d476314e7`` (the first 12 digits of the SHA-256 of ``rtl/*.sv`` read in
name order). The RTL was still changing, and a later snapshot
(``30738bef4cec``) is given where noted.

Results
-------

Cells include the macros. Standard-cell area leaves out the macros, whose
area is shown apart. WNS and TNS are synthesis's own timing of the netlist
without layout, which its log describes as using longer wires and less repair
than the estimate that steered it. The estimate column is that steering
estimate of the layout, as synthesis printed it.

=====  =======  ======  =========  =========  ==========  =====  ================  ========  ========
lanes  cells    flops   inverters  cell area  macro area  SLVT   estimate          WNS (ps)  TNS (ns)
                                   (um2)      (um2)
=====  =======  ======  =========  =========  ==========  =====  ================  ========  ========
1      53,876   9,737   11,409     7,376      4,136       24.8%  met, 0 ps spare   -164.6    -129.1
2      77,711   13,541  17,310     10,620     7,170       27.9%  met, 0 ps spare   -182.0    -182.6
3      103,316  17,345  23,552     13,940     10,205      27.4%  missed by 47 ps   -227.7    -330.0
2 (a)  85,148   14,704  20,410     11,520     7,170       27.7%  missed by 10 ps   -221.7    -206.7
=====  =======  ======  =========  =========  ==========  =====  ================  ========  ========

(a) The later snapshot ``30738bef4cec``, which is the netlist in
``build/synth`` used for the checks below.

At two lanes, 13,541 of the 77,711 cells are flops and 17,310 are inverters.
Every flop is ``DFFHQNx*``, the only flop with a scan twin, which has only a
QN output. Because the registers keep the polarity of the source, most flop
outputs are followed by an inverter. The standard-cell area at two lanes is
10,620 um2, 12% over the 9,500 um2 that the plan estimated, while the cell
count is 55% over the 50,000 of the requirements.

Lane count
----------

The plan keeps two lanes unless the count at two lanes lies below 35,000 or
above 70,000 cells and the other count comes nearer 50,000. Two lanes give
77,711 cells (85,148 on the later snapshot), above 70,000. One lane gives
53,876, which is 3,876 from 50,000 against 27,711 for two lanes. By the rule
the lane count is therefore 1.

The change has these consequences, which the plan must take up before the
top's default is changed:

* The block holds six macros, not the eight of the requirements.
* The locked goal ``bench_hair_cycles_per_curve * bench_lanes`` of at most 8
  becomes a single lane at 8 cycles per hair curve or fewer. The
  specification's estimate for a depth-2 curve in one lane is
  ``2^d + d + 1 = 7`` cycles, one cycle inside the goal.
* The floorplan's lane bands are planned for two lanes and are re-planned.

The top's default is still ``LANES = 2`` and every result below is at two
lanes.

Worst paths
-----------

At two lanes on the later snapshot, these groups miss the clock by far in
synthesis's own timing (909 ps, 30 ps uncertainty, 5% derate):

=====================================  ==============================================  =========  =========
start                                  end                                             slack      endpoints
=====================================  ==============================================  =========  =========
``g_lane[0].u_lane.hold_valid``        ``g_lane[0].u_emit.s1_bend[101]``               -221.7 ps  124
``g_lane[1].u_lane.hold_after``        ``g_lane[1].u_emit.s1_bend[103]``               -186.3 ps  124
``u_issue.s1_tol_shift[9]``            ``u_issue.out_depth[0]``                        -181.0 ps  2
``g_lane[0].u_lane.hold_valid``        ``g_lane[0].u_emit.s1_ends[46]``                -171.6 ps  90
``u_convert.s1_frame[3]``              ``u_convert.g_value[9].u_fixed.fixed[24]``      -145.1 ps  467
``u_convert.g_value[10].u_fixed``      ``u_issue.s1_magnitude[4][5]``                  -130.1 ps  155
``frame_ready`` (port, 45% budget)     ``u_frame_buf.entry[2][4]``                     -128.4 ps  303
``g_lane[0].u_lane.cur_points[158]``   ``g_lane[0].u_lane.cur_points[416]``            -121.6 ps  61
=====================================  ==============================================  =========  =========

The worst path runs from the lane's leaf-select flop (``hold_valid`` or
``hold_after``) through the 480-bit leaf multiplexer, whose select fans out
through a buffer tree (about 250 ps), into the emitter's first-stage adders
and the bend and end-point bounds. These lines are from ``paths.rpt``::

   58.1647    58.1647 v  g_lane[0].u_lane.hold_valid$_DFFE_PP_/CLK -> QN (DFFHQNx1_ASAP7_75t_L)
   91.2980   266.7111 v  _110724_/A -> Y (BUFx8_ASAP7_75t_R)      fanout 64
   52.1392   488.3779 v  _127161_/CI -> SN (FAx1_ASAP7_75t_SL)
            1083.9952   arrival at g_lane[0].u_emit.s1_bend[101]$_DFFE_PP_/D
             862.2634   required

Registering the leaf in the lane, or moving the select ahead of a register,
takes the multiplexer out of the emitter's first stage. The ``frame_ready``
port steers the load of 303 entry flops of the frame buffer, which leaves too
little of the cycle after the 45% input budget, so the port should load one
register only. The converter's second stage and the issue stage's tolerance
shift need their logic split. The lane loop (``cur_points`` back to
``cur_points``, ``wr_points`` and ``hold_points``) misses by 122 ps on this
snapshot and by 144 ps on the first, before any wire. All of these are RTL
changes, and placement gives the figures that count.

Checks on the netlist
---------------------

* Equivalence of the two-lane netlist with the RTL (``make equiv``, 18 s)
  ended ``EQUIVALENT (exit 0)`` in mode replace, with ``scan_en`` held at 0
  and ``control_rule`` off. A copy with one ``AND2x2`` changed to ``OR2x2``
  ended ``INCONCLUSIVE (exit 2)``, which fails the step.
* ``signoff run --early`` on the netlist passed ``sdc`` (23 items),
  ``constrained`` (19) and ``exceptions`` (3), with 32,936 timed endpoints and
  412 excepted by the bounds between the clocks and on the reset pins.
* The layout stages then took the same netlist through scan stitching and
  detailed placement (``make place`` with its own build folder, 49 s). The
  placed netlist, with all 14,704 flops swapped to scan flops and stitched, was proved equal to
  the RTL (``make equiv-place``, 21 s), with ``scan_out`` left out of both
  sides. The early run on the placed DEF passed ``placement`` (taps), ``sdc``,
  ``constrained`` and ``exceptions``, with 62,408 timed endpoints, and the
  crossings check passed on it with the entries now in the sign-off
  configuration. Shift mode was not searched for crossings, because it only
  shifts the chains.

Not checked
-----------

Synthesis does not time hold. No wire, clock tree or scan flop is in these
figures. Synthesis also warned that a read in ``csx_rob.sv`` line 144 can
pass the end of a two-entry vector, which simulation reads as x and the
netlist as any value.
