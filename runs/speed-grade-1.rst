Speed grade 1: trials at 0.833 ns
=================================

The first runs of the 1.2 GHz grade, on the folded RTL (release 1.2's
function) at ``CORE_PERIOD=833``. Trial folders were under ``build/trial``;
the settings that came out of them are committed, and the main build
reproduces the last trial's routed DEF byte for byte.

Release 1.2's layout at 0.833 ns
--------------------------------

Release 1.2's routed layout (rebuilt from ``8c45145``), timed at SS by the
slack report with the current constraints at 833 ps and the parasitics of
its sign-off, with the classes that ``SLACK_CLASSES`` lists::

   499 failing endpoints in 33 classes (24,181 setup endpoints; 1,222 under 30 ps)
       85    -25.4  g_lane[0].u_lane.cur_points -> g_lane[0].u_lane.wr_points
       82    -25.8  g_lane[0].u_emit.s0_points -> g_lane[0].u_emit.s1_bend
       76    -27.6  g_lane[0].u_lane.cur_points -> g_lane[0].u_lane.cur_points
       76    -21.0  g_lane[0].u_emit.s0_points -> g_lane[0].u_emit.s1_ends
       33    -22.7  g_lane[0].u_lane.cur_points -> g_lane[0].u_lane.hold_points
       25    -24.1  u_convert.g_value[11].u_fixed.fixed -> u_issue.s1_magnitude
       21    -21.7  u_convert.g_value[4].u_fixed.fixed -> u_issue.s1_magnitude
       20    -28.8  u_convert.g_value[6].u_fixed.fixed -> u_issue.s1_magnitude
       13    -14.4  u_convert.g_value[15].u_fixed.fixed -> u_issue.s1_magnitude
       10    -25.3  g_lane[0].u_emit.s2_chord -> g_lane[0].u_emit.s3_data
        9    -34.9  g_lane[0].u_emit.s1_bend -> g_lane[0].u_emit.s2_chord
       ...  (converter values into the largest-magnitude compare, 11 more
             classes of 1 to 7; the converter's own shift s2_amount -> fixed,
             9 classes of 1 to 4; the split loop's stack count, 1)

By group: the lane's split loop 195 (``cur_points`` to ``wr_points``,
``cur_points`` and ``hold_points``, one ``stack_count``), the emitter's steps
177 (s0 to s1 158, s1 to s2 9, s2 to s3 10), the converter into the issue
stage's compare 95 plus 3 ``out_frame`` thresholds, and the converter's shift
19. The worst is -34.9 ps.

Trial synthesis at 0.833 ns
---------------------------

Synthesis of the folded RTL at 833 ps with the constraints as they were
(``build/trial/synth-833``)::

   54,769 cells, 11,455 registers, area 11,248.5 um2 (7,113.0 um2 without macros);
   the clock is missed by 52 ps by the synthesis estimate;
   latest path u_frame_buf.shown[2] -> frame_data[70]

The floorplan check then measured a start utilization of 56.05% against the
56.0% limit (GR1): 70 um2 of cell area over release 1.2, spread over the
adders and multiplexers of the datapath rather than in one unit. The
synthesis estimate showed the cause of the latest path: an output's budget
counted from the clock's source, so output paths lost the tree's depth
(174 ps by the estimate) that layout gives back through the mean arrival,
and the frame word's output path was needed at 137.9 ps. Three other
settings were measured first and not taken:

==============================================  ===========  =========  =====================
synthesis                                       area um2     estimate   result
==============================================  ===========  =========  =====================
high effort, constraints as they were           11,248.5     -52 ps     start 56.05%
max effort                                      11,246.6     -45 ps     1.9 um2 less
area goal                                       11,248.5     -52 ps     balanced build kept
all port budgets on virtual clocks              11,281.1     -236 ps    clock out of reach
output budgets on virtual clocks (taken)        11,226.7     +2 ps      start 55.95%
==============================================  ===========  =========  =====================

With all budgets on virtual clocks, inputs no longer gained the tree's depth,
the register-port input ``rec_ready`` path (198 loads before buffering) read
-166 ps, and the synthesizer gave up on the clock. With only the outputs on
virtual clocks (``constraints/func.sdc``, under a flag that the synthesis
script alone sets), the estimate meets 833 ps and its latest path is the
lane's split loop, the true internal limit. Layout and sign-off read the
budgets against the mean arrival as before.

Trial placement and routing
---------------------------

Placement of the first netlist at 833 ps (``build/trial/pnr-833``): the
placement repair started from 2,780 failing endpoints at -256.6 ps (ideal
clock, placement parasitics, before any sizing) and ended at +25.6 ps with
1.6% more area; its SLVT swaps and sizing closed every class above without
an RTL change. Routed by the flow: +30.8 ps setup at SS and +13.2 ps hold at
FF (flow extraction), no router violations.

The netlist with output budgets on virtual clocks (``build/trial/pnr-b``):
placed +24.8 ps, routed +31.8 ps SS and +11.1 ps FF.

Clock arrival at the port registers (GR4)
-----------------------------------------

The port-latency report on the first routed trial against release 1.2
failed four rows: the curve port +8.61 ps at SS and +6.60 ps at FF, records
+7.23 ps and frame words +10.68 ps at SS. The tree stage's report showed the
cause: the builder made 299 buffers where 1.2's tree had 505 and sized two
levels between root and leaves at BUFx8 where 1.2 had BUFx12f and BUFx16f,
so the whole tree was 7.4 ps deeper (mean register arrival 235.3 ps against
227.9 ps at SS by the stage's estimate) and the port registers came 7 to 13
ps later than in 1.2.

Three ways were tried on the tree stage of ``pnr-b`` (``build/trial/pnr-c``):

- Leaf clusters of 24 registers (``-sink_clustering_size``): 755 buffers,
  mean arrival still 232.5 ps. Not taken.
- Stepping the port registers' own leaf buffers up: a larger leaf loads its
  parent, and the arrival did not fall. Not taken.
- Stepping the buffers between root and leaves above the port registers, one
  at a time, each time the step that brings the interfaces nearest to 1.2's
  (taken, ``flow/cts.tcl``): 7 steps, by the stage's estimate from
  +9.9/+7.2/+13.2 ps to -0.3/+0.2/-0.6 ps for curve, records and frame words.

Routed (``pnr-c``): +24.5 ps setup at SS and +11.8 ps hold at FF (flow
extraction). The port-latency report against release 1.2, on the views of
each layout::

   interface      corner  registers  1.2 mean ps  new mean ps  difference
   curve          ss      1088       227.84       227.09       -0.75
   curve          ff      1088       136.88       137.98       +1.10
   records        ss      518        227.36       229.84       +2.48
   records        ff      518        138.29       139.18       +0.88
   frame          ss      209        222.75       224.53       +1.78
   frame          ff      209        135.51       135.64       +0.13
   register_port  ss      71         90.31        90.27        -0.04
   register_port  ff      71         53.21        53.16        -0.05
   curve hold, largest table value: ss 175.73 ps (1.2: 199.34), ff 112.69 ps (1.2: 123.04)
   port-latency: PASS

The same report with release 1.2 on both sides passed with 0.00 ps on every
row, and failed 9 rows on a views folder with doubled parasitics and one
raised hold value.
