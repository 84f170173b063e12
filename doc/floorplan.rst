Gelnor-CSX floorplan, power grid and clocking
=============================================

The block is one flat ASAP7 macro with one split lane, six macros and data
flowing from west to east. Curves enter on the west edge, records and frame
words leave on the east edge, the register port sits at the west end of the
south edge and the scan pins are on the north edge. The lane's two segment
store macros stand flush with the north edge, with the lane's register
columns between them and the emitter below. The four reorder-buffer macros
form a column near the east edge. The front end (input stage, converters,
issue, slot allocator and dispatch) fills the south and west of the core.

The layout is built by the stage scripts in ``flow/``, each reading the
database of the stage before it and writing its own database and DEF under
``build/pnr/``. Their settings are in ``flow/settings.tcl``, grouped by stage.

==============  ============================  ====================================================
stage           script                        result
==============  ============================  ====================================================
floorplan       ``flow/floorplan.tcl``        fixed outline, sized core reported, rows, tracks
pins            ``flow/pins.tcl``             every port on its edge, in bus order
macros          ``flow/macros.tcl``           macros found by master and lane, placed and FIRM
taps            ``flow/taps.tcl``             rows cut around the macros, taps and end caps
grid            ``flow/grid.tcl``             supply grid from M1 to M9, M8 and M9 as block pins
scan swap       ``flow/scan_swap.tcl``        every flop replaced by its scan twin
columns         ``flow/columns.tcl``          lane and emitter registers on scripted sites
global place    ``flow/global_place.tcl``     timing-driven global placement
scan stitch     ``flow/scan_stitch.tcl``      chains stitched by location, per clock
detail place    ``flow/detail_place.tcl``     electrical and setup repair, legalization
==============  ============================  ====================================================

``flow/report_displacement.tcl`` then compares every scripted register with
its site, and ``scripts/check_floorplan.tcl`` holds the placed design and the
settings to the floorplan and scan targets. ``flow/flow.mk`` holds the make
rules.

Core size
---------

Since release 1.3 the die is fixed at release 1.2's outline, 150.768 x
146.340 um (``die_outline`` in the settings), so that the 1.2 GHz grade drops
into 1.2's place. The floorplan stage still sizes a core as below and reports
it, and the floorplan check fails a start utilization over 56.0% on the fixed
core. The sizing follows.

The core is sized from the synthesized netlist at 56% utilization. The count
includes the standard cells, the growth of every flop into its scan twin, the
taps and the macros, over the core area. The scan twin of ``DFFHQNx1`` is
``SDFHx1``, 0.27 um wider, which adds 0.0729 um2 a flop. Taps depend on the
core's size, so the script sizes the core twice and counts in the second pass
a tap every two tap distances in each row and four end caps a row.

The core is square where that area also holds the macros. Otherwise it is as
narrow as the north band allows and as low as the reorder-buffer column
allows, and its area then exceeds the sized area.

=======================  =========================================================  ==========
bound                    sum                                                        um
=======================  =========================================================  ==========
least width              store macros 2 x 33.25, lane gap 51.678, channel 10.8,     150.298
                         reorder buffer 8.36, east strip 12.96
least height             reorder buffer 4 x 33.6, gaps 3 x 2.16, halos 2 x 2.16     145.2
                         (538 rows)                                                 145.26
=======================  =========================================================  ==========

The lane gap is not scaled with the core. It holds the cell area that the
lane band of release 1.0 had at detailed placement (1,501.1 um2, 8,573 cells
between the store macros and above their lower edge) at that band's density
of 67.8% over the 46.8 um height of the store macros, plus a halo on each
side, rounded up to whole sites. The 16 value columns need 41.47 um and their
halos 4.32 um, so the gap also leaves room for the split network. The channel
between the east store macro and the reorder-buffer column is 10.8 um, against
12.96 um in release 1.0. The placer fills it with drain and arbitration logic
and front-end cells to about the same density in both (62.7% against 60.8% at
detailed placement), since nothing in it is fixed. The east strip beyond the
column is 12.96 um, against 15.12 um, which holds the 876.1 um2 that release
1.0 placed there at 55.6% over its rows, where the lane band runs at 67.8%.

The figures below are those of the floorplan stage on the release 1.1 netlist
(``build/pnr/floorplan.rpt`` of run signoff-7).

=====================================  ==============
item                                   area (um2)
=====================================  ==============
standard cells                         7,042.6
scan twins (11,452 flops)              834.9
taps and end caps (estimate)           126.0
macros (2 x 64x256, 4 x 128x64)        4,235.8
total                                  12,239.3
core at 56%                            21,855.0
core as placed, 150.336 x 145.800      21,919.0
=====================================  ==============

The 56% area would give a square core of 147.8 um, narrower than the north
band. The core is therefore as wide as the band (150.298 um), its height
follows from the area in an even number of rows (540), and its width from
the area at that height. The starting utilization measured on the placed
cells by the floorplan check is 55.73%.

The speed grade's netlist (synthesis at 0.833 ns) has 7,091.1 um2 of
standard cells and 835.1 um2 of scan growth; the stage's estimate with its
counted taps is 56.06%, and the floorplan check, which counts the taps as
placed, measures 55.95% on the fixed core (1.1: 55.84% and 55.73%). The
first synthesis at 0.833 ns measured 56.05% and was not taken (run
speed-grade-1).

Core ring
~~~~~~~~~

The ring between core and die is one row (0.27 um) on the north and south
edges and four sites (0.216 um) on the west and east edges, so the die is
150.768 by 146.340 um (22,063.4 um2). It holds only the pins and the space beside them.
Taps and end caps are inside the core, the supply straps end at the core's
edge, and the grid has no ring.

==============================================  ===================  ===================
item                                            north and south      west and east
==============================================  ===================  ===================
pin layer and depth                             M5, 0.084 um         M4, 0.084 um
end-of-line space to the next shape on it       0.040 um             0.040 um
needed                                          0.124 um             0.124 um
whole rows or sites                             1 row, 0.270 um      3 sites, 0.162 um
chosen                                          1 row, 0.270 um      4 sites, 0.216 um
==============================================  ===================  ===================

The M5 straps of the core and of the macro grids end at the core's north and
south edges, so a pin on M5 needs its depth and the end-of-line space of M5
before the strap's end. A pin in line with a strap is reached by a jog on M4,
and one row holds three free M4 tracks between the pin's end and the core
edge (at 0.108, 0.156 and 0.204 um). M4 carries no supply, and on the west
and east edges the next M4 shapes are signal wires and the memories' pins.
The west and east ring is rounded up from three sites to four, so that the
core starts on the 0.108 um period that the site shares with the M1 and M3
tracks, as the 2.16 um ring of release 1.0 did. The router reached every pin
with no violation in run outline-1 (runs f and g) and in the layout of run
signoff-7.

Macros and bands
----------------

Each macro is found by its master, and each store macro by the lane number in
its instance name. The first store macro of a lane holds the values of P0 and
P1 and is placed west of the register columns, the second holds P2 and P3 and
is placed east of them. Both pin edges face the columns.

=======================  ================  ===========  ======================================
macro                    master            orientation  position
=======================  ================  ===========  ======================================
lane 0 store, west       fakeram7_64x256   MY           flush with the north and west edges
lane 0 store, east       fakeram7_64x256   R0           flush with the north edge
reorder buffer (4)       fakeregfile       R0           column at the east edge, pins west
=======================  ================  ===========  ======================================

The east strip beyond the reorder-buffer column is set to 12.96 um and holds
the output registers and the frame buffer. The column's west edge, which
carries its pins, is moved east onto the offset from the M3 and M5 track grids
that it had in release 1.0 (0.162 um on a period of 0.432 um, the least common
multiple of the site and both track pitches), which narrows the strip to
12.862 um. At the offset that the site grid alone gave, the router left 1,457
violations on M4 along the column's west edge (run outline-1, e). The
channel between the east store macro and the column is set to 10.8 um
(10.814 um as placed, on whole sites) and holds the write arbitration and
drain logic. The four reorder-buffer macros are 2.16 um apart and centred on
the core's height. The gap between the two store macros takes the rest of
the core's width (51.800 um, at least 51.678 um).

A second lane, where the lane count is raised, takes the south band: its west
macro is R180 and its east macro MX, both flush with the south edge, so that
the bands mirror about the horizontal centre line.

Every macro keeps a halo of 2.16 um (eight rows) free of rows and cells on its
sides inside the core. Rows are cut there by the tap stage, which gives the
router room to reach the macro pins on M4.

``make place-report`` writes the placed cell area and density of the lane
band, the channel and the east strip (``flow/report_bands.tcl``).

=========  ============  ===============  ==========  ============  ===============  ==========
band       1.0 width     1.0 cell area    1.0         1.1 width     1.1 cell area    1.1
           (um)          (um2)            density     (um)          (um2)            density
=========  ============  ===============  ==========  ============  ===============  ==========
lane       51.584        1,501.1          67.8%       51.800        1,504.8          67.7%
channel    12.974        816.1            60.8%       10.814        593.3            62.7%
east       15.130        876.1            43.6%       12.862        758.9            48.6%
=========  ============  ===============  ==========  ============  ===============  ==========

Densities are over the rows, halos excluded, at detailed placement, from the
layouts of runs signoff-5 and signoff-7.

Pins
----

Ports on the east and west edges use M4 and those on the north and south
edges use M5. Each group is spread evenly over its span, in the order listed.

=========  ==================================================================  ===========================================
edge       ports, in order                                                     span
=========  ==================================================================  ===========================================
west       ``curve_valid``, ``curve_ready``, ``curve_mode``,                   from below the north band to the south end
           ``curve_strand_start``, ``curve_id``, ``curve_points[255:0]``,
           ``clk_core``, ``rst_core_n``, ``curve_points[511:256]``
east       ``frame_valid``, ``frame_ready``, ``frame_data``,                   whole edge, north to south
           ``rec_valid``, ``rec_ready``, ``rec_data``
south      ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``, ``cfg_write``,             west 35% of the edge
           ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
north      ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` by chain       middle half of the edge
=========  ==================================================================  ===========================================

The west pins stop 4.32 um below the keep-out of the north band, because the
west store macro stands on the west edge and blocks M4 there.

Every data input is buffered beside its pin (``BUFx2_ASAP7_75t_L``) after
electrical repair, 622 in all. The two clock inputs and the four unread sign
bits of the control radii get none. The buffers are marked so that later
repair neither moves, resizes nor removes them, so that every input of the
timing models drives a short wire.

The register port's flops (``u_regs``, 348 in all, both clock domains) are
held in a region of the 30 rows along the south edge under the span of the
port's pins (the west 35% of the die's width), which the global and detailed
placers keep. Their logic, which has no names of its own in the flat netlist,
follows them to the region's edge. In release 1.0 the register file was
placed in the south-east corner, 40 to 90 um from its pins. The placers keep
nearly every other cell out of the region (56 cells of 4.1 um2 in the layout
of run signoff-7), so the flops fill 127.3 of its 425.7 um2 and its
south-west corner stays empty. A region of about 14 rows would hold the flops
at the lane band's density.

Register columns
----------------

Every flip-flop of a lane (``g_lane[n].u_lane``) and of its emitter
(``g_lane[n].u_emit``) is placed on a scripted site by ``flow/columns.tcl``,
after the scan swap and before global placement. The flops are found by query
on the netlist, as the instances whose names begin with the unit's prefix and
whose master is sequential in the Liberty views, clock gates excepted. Each
flop is sorted by its register name and bit index into one of three classes.
A flop of a register that the settings do not name goes into its unit's
control block, so a register added to the RTL still receives a site.

=======  =================================================================  ==========  =====
unit     registers                                                          class       flops
=======  =================================================================  ==========  =====
lane     ``cur_points``, ``hold_points``, ``wr_points``, ``rd_points``,     coordinate  2,400
         ``skid_points``
lane     tags, valid bits, store addresses, queue and stack counters        control     180
emitter  ``s0_points``                                                      coordinate  480
emitter  ``s*_index``, ``s*_slot``, ``s1_bend``, ``s*_radius``,             field       801
         ``s*_ends``, ``s2_chord``, ``s3_data``, ``s3_spare_data``
emitter  valid bits, ``in_ready``, mode bits                                control     9
=======  =================================================================  ==========  =====

The flop counts are those of run place-3 (3,870 in all). Synthesis flattens
the packed registers into one bus each, so the settings give the field widths
by which a bus index is split into field and bit: 16 for index and record
data, 8 for slot, 31 for bend, 30 for radius, 15 for end points and 33 for
the chord sum.

Coordinate slices
~~~~~~~~~~~~~~~~~

A points register holds the 16 coordinate values side by side, 30 bits each,
with value k = 4i + c for point i and axis c (x, y, z, radius). Coordinate
bit b of all 16 values forms one slice. A slice is level with its bit's
store-macro pins in the sense of the pins' order: the slices are stacked in
bit order from the store macros' inner edge (the south edge in the north
band), bit 0 nearest, and the macros' read pins carry bit b of a macro's eight
values on pins 8b to 8b+7, counted from the same edge. The slices do not keep
the pins' pitch. The read pins of one bit span 0.384 um and a lane slice five
rows (1.35 um) plus its share of spare rows, so in run place-3 slice b starts
about 1.46b um from the edge where its read pins sit 0.384b um from it, and
slice 29 lies 31 um beyond its pins.

In the lane, value k takes column k across the gap between the store macros
(values 0 to 7 in the west half, 8 to 15 in the east half), and the five
registers of one value lie in five rows of its column in the order ``cur``,
``hold``, ``wr``, ``rd``, ``skid``. The site pitch is at least 2.592 um, so
the widest scan flop (``SDFHx4``, 1.674 um) never reaches its neighbour. One
spare row follows each slice for the split network where the band has room.
Where it has not, the rows left over are spread evenly between the slices.

.. figure:: lane-band.png

   The lane band of the routed layout, with the 16 value columns between
   segment stores 0 and 1 and the M4 wires of the store macros' pins in grey
   (lane cells yellow, emitter cyan, front end green, clock buffers blue). It
   is drawn by ``flow/picture.tcl`` from the routed DEF of a clean build of
   commit ``562408d`` (release 1.1) and copied here by ``make publish-pictures``.

The emitter's slices start below the lane band, on the die's centre side, and
grow away from it across the width of both store macros. Coordinate bit b of
``s0_points`` takes one row in the lane's value columns.

Field slices
~~~~~~~~~~~~

The emitter's fields are placed by bit weight beside its coordinate slices:
the field bits of weight b share the rows of coordinate slice b, west and
east of the value columns, in stage order from west to east (the first half
west). Weights 30 to 32, which only the chord sum has, form slices of their
own after bit 29.

Control blocks
~~~~~~~~~~~~~~

The control flops of each unit fill a block as narrow as their count allows,
centred on the lane gap. The lane's block follows slice 29 at the north edge,
level with the store macros' address, enable and clock pins, which its
pointers and counters drive. The emitter's block is its first row, between
the lane's slice 0 and the emitter's bit 0, where the valid bits feed the
stage enables and ``in_ready`` returns to the lane.

=======  ==========  =====  =====================================
unit     class       rows   sites, lower-left corners (x by y, um)
=======  ==========  =====  =====================================
lane 0   coordinate  150    37.69 to 81.32 by 110.43 to 153.90
lane 0   control     10     37.85 to 81.92 by 154.17 to 156.60
emit 0   control     1      49.52 to 70.25 by 107.73
emit 0   coordinate  30     37.58 to 81.32 by 87.21 to 107.19
emit 0   field       49     2.27 to 116.69 by 85.59 to 107.19
=======  ==========  =====  =====================================

The figures are those of run place-3. The lane band had room for 173 rows and
its slices and control block take 160, so 13 spare rows are spread between
them. The emitter has a spare row after every slice.

Fixed sites
~~~~~~~~~~~

The scripted registers are FIRM through global placement and detailed
placement, so the logic is placed and legalized around them, and are released
for electrical and setup repair, which may size them. Every site is written
to ``columns.sites`` in the stage's build folder, with its unit, class and
slice.

``flow/report_displacement.tcl`` repeats the query on the placed database and
lists every register's scripted and placed position, with the worst
displacement of each unit and class. It fails when a lane or emitter flop has
no site, a scripted register is missing, a site names an instance that is no
such flop, a line of the sites file cannot be read, or a register lies more
than 1 um from its site.

The fixed registers cost timing and routing room. In run place-3 the worst
setup slack before repair was -303.1 ps against -56.4 ps with no register
scripted, and 7.3% of the die was above the router's capacity against 0.0%.
Setup repair closed the difference to +24.1 ps against +41.0 ps.

Power grid
----------

The grid is built by pdngen on the nets VDD and VSS. M8 and M9 carry the
block's supply pins. M6 and M8 both run horizontally, so the sparse M7 straps
carry the current between them.

=====  ==========  ==========  ===========  ============  ==================================
layer  direction   width (um)  pitch (um)   spacing (um)  use
=====  ==========  ==========  ===========  ============  ==================================
M1     vertical    0.018       rows         follow pins   cell rails
M2     horizontal  0.018       rows         follow pins   cell rails
M5     vertical    0.12        5.4          0.072         core
M5     vertical    0.12        2.7          0.072         over every macro
M6     horizontal  0.288       5.4          0.096         core
M6     horizontal  0.288       2.7          0.096         over every macro
M7     vertical    0.544       21.6         0.576         sparse straps between M6 and M8
M8     horizontal  1.6         10.8         1.6           block pins
M9     vertical    1.6         10.8         1.6           block pins
=====  ==========  ==========  ===========  ============  ==================================

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9. The via
arrays between M6 and M7 use a cut pitch of 0.078 um and those between M8 and
M9 a cut pitch of 0.114 um, because the default arrays break the deck's via
spacing and wire rules there. M8 and M9 have no resistance in the technology,
so each stage gives them 0.01 ohm a square by set_layer_rc. The grid stage
runs check_power_grid on both nets.

Every macro has a grid of its own over its outline and halo, with M5 and M6
at half the core pitch. Its M5 is joined to the macro's M4 supply rails and
to its own M6, and its M6 to the core's M7. Over a macro the macro grid takes
the place of the core's M5 and M6, so the connection from M6 to M7 must be
part of the macro grid, or the macro is cut off.

The static drop is limited to 2% of 0.63 V (12.6 mV) on each rail at SS, and
the grid is sized for 1.5% (9.45 mV). Most of the drop is at the
reorder-buffer macros, which draw about 7.6 mW (12 mA) each from an outline
of 8.36 by 33.6 um. With the grid at the core pitch they had two M5 straps
of each net and one M7 strap of each net for the whole column, and the
current reached M5 through 5 um of M6 at 0.38 ohm a square. The half pitch
over the macros gives them three M5 straps of each net and twice the M6
crossings. Doubling the density of M8 and M9 halves the distance from a
supply pin to any M7 strap and costs no routing tracks, since signals stop
at M7. The macro grid costs M5 and M6 tracks only over the macros.

=======  ============================  ========  ========  ================  ================  ================
grid     change from the first grid    VDD (%)   VSS (%)   M5 resource       M6 resource       M7 resource
=======  ============================  ========  ========  ================  ================  ================
first    none                          2.82      3.24      849,101           585,526           643,004
M8, M9   M8 and M9 at 10.8 um          1.77      1.93      849,101           585,526           643,004
chosen   also macro M5 and M6 at 2.7   1.27      1.14      835,507 (-1.6%)   580,659 (-0.8%)   640,870 (-0.3%)
=======  ============================  ========  ========  ================  ================  ================

The drops are those of run grid-1, from sign-off's static analysis on the
grid stage's detailed placement, with sign-off's per-instance power. The
placed netlist has no clock tree, so 67.5 of the 75.7 mW are placed, and
the same analysis on the first grid read 0.08 points below the routed
layout's 2.90% and 3.32%. The resources are the global router's track count
on that placement.

Taps
----

Taps (``TAPCELL_ASAP7_75t_L``, also used as end cap) are placed by tapcell at
a distance of 25 um, alternating between rows, against the kit's limit of
30 um from a cell to a tap along each of its wells. The early sign-off run of
run place-2 found every placed cell within that distance. The narrowest row
pieces are those of the channel between the east store macro and the
reorder-buffer column (8.65 um between the keep-outs).

Routing layers
--------------

Signals and clocks route on M2 to M7 (set_routing_layers in the placement
stages), which lies inside the specification's M1 to M7. M1 carries only the
cells' pins and rails, and M8 and M9 carry only the grid.

Clocking
--------

``clk_core`` enters at the middle of the west edge, between the two halves of
``curve_points``, and ``clk_cfg`` at the west end of the south edge beside the
register file. The lane and the emitter each have their own clock gate
(``ICGx1_ASAP7_75t_L``), whose test enable is ``scan_en``. The placement stages
time with ideal clocks. The clock tree is not part of these stages.

Clock tree
~~~~~~~~~~

The tree stage (``flow/cts.tcl``) builds both trees with BUFx4 to BUFx16f
and a BUFx24 root at a skew limit of 30 ps, with the memories' clock pins
off the tree until it stands. The parent times the ports against release
1.2's clock arrival at the port registers, so the stage then brings each
interface's mean arrival back to 1.2's. Its targets are 1.2's means at SS by
the stage's own estimate (``port_arrival_target``: curve 245.5 ps, records
248.7 ps, frame words 245.0 ps), and it steps the buffers between the root
and the leaves above the port registers a size up or down, one at a time,
each time taking the step that brings the interfaces nearest to the targets,
until each is within 1 ps. Leaf buffers are not stepped: a larger leaf loads
its parent, and the port registers' arrival did not fall (run
speed-grade-1).

At 0.833 ns the builder made 299 buffers for ``clk_core`` where release
1.2's tree had 505, and sized two levels at BUFx8 where 1.2 had BUFx12f and
BUFx16f; the port registers came 7 to 13 ps later than in 1.2. Seven steps
brought curve, records and frame words to -0.3, +0.2 and -0.6 ps by the
estimate. ``make port-latency`` checks the result on the routed layout's
views (doc/checks.rst).

Scan
----

After the floorplan, every ``DFFHQNx1``, ``DFFHQNx2`` and ``DFFHQNx3`` is rebuilt
as ``SDFHx1``, ``SDFHx2`` or ``SDFHx3`` under its own name, with SE on
``scan_en``. ``SDFH`` has only QN, so every stage inverts. A flop of any other
kind stops the stage. After global placement the flops of each clock are
ordered in horizontal stripes, west to east and back, and cut into chains of
equal length.

=======  =============  =======  ==============================
chains   clock          flops    length in run place-2
=======  =============  =======  ==============================
0        ``clk_cfg``    179      179
1 to 31  ``clk_core``   10,556   341 (chain 31: 326)
=======  =============  =======  ==============================

No chain mixes the two clocks, so no lockup latch is needed. A flop whose D
input is reached through at most three gates from a flop of the other clock
or from a reset pin is a synchronizer's first stage, and no chain ends on one.
The chain assignment matches the scan constraints of both modes (chain 0 on
``clk_cfg``). The chain end drives its ``scan_out`` port through a
``BUFx2_ASAP7_75t_L``, which replaces the tie-off of the netlist.

ECO 1 cells
-----------

Release 1.2 added ``CTRL.box_only`` by a script on the routed database of
release 1.1: three flops and six gates in filler space, no start cell moved
(run box-only-1). Since release 1.3 the change is part of the RTL, so its
cells come from synthesis and are placed with the rest; the configuration
flops ``u_regs.reg_box_only`` and ``u_regs.ctrl_held[34]`` are in chain 0 and
the core's copy ``u_regs.box_only`` in a core chain.

Two-lane derivative
-------------------

The derivative ``csx-2l`` runs the same stage scripts with
``flow/settings_2l.tcl`` read over ``flow/settings.tcl`` (``PNR_SETTINGS``),
in ``build/2l/``, at 0.909 ns and eight threads. Its macros, register columns
and scan chains are found by query as in the one-lane block, so the scripts
place both lanes unchanged. Every size below comes from its own netlist (run
synth-2l) and its first placement (run place-2l-1).

Outline
~~~~~~~

The core is sized as in `Core size`_, without a fixed outline. The
floorplan report gives 10,315.6 um2 of cells, 1,174.4 um2 of scan growth,
159.6 um2 of taps and end caps and 7,348.0 um2 of macros, 18,997.6 um2 in
all, so the core at 56% is 33,922.6 um2. That area holds both bands and the
reorder-buffer column (the least core is 150.298 x 145.260 um), so the core
is square within whole row pairs and sites.

=============  ==================================  =====================
item           value                               in whole units
=============  ==================================  =====================
core           183.708 x 184.680 um, 33,927.2 um2  3,402 sites, 684 rows
die            184.140 x 185.220 um, 34,106.4 um2  3,410 sites, 686 rows
aspect ratio   1.005
start          55.92% (84,821 placed components)   56.08% one row pair lower
=============  ==================================  =====================

The outline is fixed at that die in ``die_outline``. The floorplan check
fails a derivative whose start utilization is over 56.0% or more than one
row pair below it. The die is 54% larger than the one-lane block's 22,063.4
um2.

Bands
~~~~~

Lane 0 keeps the north band of the one-lane block. Lane 1 takes the south
band, mirrored about the centre line: its west store macro is R180 and its
east macro MX, both flush with the south edge, and its register columns grow
south from the macros' top edge. Each emitter's rows grow from its lane's
macros towards the centre line. The lane gap keeps its least width
(``lane_gap_rule least``), 51.678 um rounded up to 51.692 um, so the width
that the larger core adds goes to the channel between the east store macros
and the reorder-buffer column, which is 44.6 um wide. The reorder-buffer
column stands near the east edge, centred on the core's height, as before.

=====================  ==================  ===========  =================
macro                  lower-left (um)     orientation  band
=====================  ==================  ===========  =================
lane 0 store, west     0.216, 138.144      MY           north
lane 0 store, east     85.158, 138.144     R0           north
lane 1 store, west     0.216, 0.312        R180         south
lane 1 store, east     85.158, 0.312       MX           south
reorder buffer         163.026, 22.032 to  R0           east column
                       129.312
=====================  ==================  ===========  =================

The front end (input stage, converters, issue, slot allocator and dispatch)
is placed by the placer in the middle band between the lanes and in the
channel. Placed densities (``make 2l-place-report``, run place-2l-1):

=======  ===============================  =========  =======
band     span (um)                        cell area  density
                                          (um2)
=======  ===============================  =========  =======
lane0    33.466 to 85.158, north band     1,521.2    68.6%
lane1    33.466 to 85.158, south band     1,520.6    68.5%
middle   0.216 to 118.408, between lanes  5,395.4    50.1%
channel  118.408 to 163.026               3,685.1    49.5%
east     171.386 to 183.924               693.3      36.2%
=======  ===============================  =========  =======

Pins
~~~~

The curve pins stop above the south band's west store macro as well as below
the north band's, with the pin margin beyond each halo. They take 78.1 um of
the west edge for 550 pins, a pitch of 0.142 um (about 2.9 M4 tracks),
against 88.5 um at one lane. Half of them face the emitters' register rows.
The register port's pins and rows move (``register_port_place channel``) to
the south edge between lane 1's east store macro and the reorder-buffer
column, inside their halos, which is 40.3 um at x 120.568 to 160.866 um. Its
rows are sized to the port's cells rather than to a share of the die: 127.9
um2 of cells at a density of 0.5 over the channel's width gives 24 rows (6.5
um). The floorplan check holds every register-port flop inside the channel
and under the rows that the same rule gives, with two rows to spare.

Scan and registers
~~~~~~~~~~~~~~~~~~

The 16,110 flops form 32 chains as at one lane, chain 0 on ``clk_cfg`` with
181 flops and 31 chains on ``clk_core`` with 509 to 514 flops each. The
column script places 7,740 lane and emitter registers of both lanes, each on
its site after detailed placement (worst displacement 0.000 um, run
place-2l-1).

Clock gates of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps release 2.0's outline, pins and straps and adds clock
gates behind ``CSX_FINE_GATING`` (Gelnor-CSX checks, section Clock gates of
release 2.1). Seventeen register gates are ordinary sinks of the tree:
the builder hangs each on an early leaf and balances the flops below it
with the rest. The twelve memory gates are not. Each drives one macro clock
pin (25 fF), so the tree stage takes it off the tree with the macro pins and
joins it once the tree stands, in the place of the copied leaf buffer that
an ungated macro pin gets. Of the six leaves nearest the pin that drive
flops, the stage tries each leaf's parent and grandparent net and takes the
one on which the pin's arrival comes nearest to that leaf's flops. The gate
is placed beside the pin and sized from ICGx2 up until the pin's slew at SS
is within 54 ps, release 2.0's worst macro clock slew. On the routed layout
every gate came out at ICGx5, with 51.9 to 53.2 ps at its pin at SS. The arrivals
against release 2.0's are in run power-2l-1.

The derivative's parent has timed release 2.0's ports, so the tree stage
steps the trunk buffers towards arrival targets, as the one-lane block does
against release 1.2. The targets are release 2.0's means by the stage's own
estimate (curve 298.8 ps, records 301.7 ps, frame words 300.4 ps), with the
curve and records targets raised by 4.0 ps and 4.7 ps because the
estimate placed those registers later against the extracted wires than it
did in release 2.0. ``make 2l-interface-latency`` judges the result. The
derivative's tree is built with clusters of up to 30 sinks within 80 um
(``clock_tree_options``), because with the builder's own clusters the
register port's 181 ``clk_cfg`` flops came out under three levels of
buffers, 18 ps later than release 2.0's two.

Checks
------

``scripts/check_floorplan.tcl`` reads the column stage's DEF and the placed
database, and fails on any of the following.

* Settings other than 56% utilization, an aspect limit over 1.3, a routing
  layer outside M1 to M7, a grid without M8 and M9, or a chain limit over 700.
* A starting utilization over 56.0%, a die other than the settings' fixed
  outline (150.768 x 146.340 um, or 184.140 x 185.220 um for the
  derivative), or a core aspect ratio over 1.3. For an outline sized from the
  netlist, a start utilization more than one row pair below 56.0%.
* A store macro of the wrong orientation, with pins not facing the register
  columns, or not flush with its band's edge, and a reorder-buffer macro not
  R0 with pins to the west, or away from the east edge.
* A cell inside a macro's keep-out.
* A core ring other than the settings' rows and sites, a core lower than the
  reorder-buffer column with its gaps and halos, or a lane gap under the
  least one derived above.
* A register-port flop outside the rows under its pins' span. For the
  derivative, a flop outside the channel east of the south band, a south-band
  store macro reaching into that channel, or a register-port pin outside it.
* A port on the wrong edge, or, at one lane, a register-port pin outside the
  west half of the south edge.
* A supply net without pins and straps on M8 and M9, or a signal wire above
  M7.
* A chain that does not run from its ``scan_in`` to its ``scan_out`` port
  (followed through repair buffers), holds over 700 flops or more than one
  clock, and any scan flop on no chain.
