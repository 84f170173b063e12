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

============  ========================  ==================================================
stage         script                    result
============  ========================  ==================================================
floorplan     ``flow/floorplan.tcl``    core sized from the netlist, rows and tracks
pins          ``flow/pins.tcl``         every port on its edge, in bus order
macros        ``flow/macros.tcl``       macros found by master and lane, placed and FIRM
taps          ``flow/taps.tcl``         rows cut around the macros, taps and end caps
grid          ``flow/grid.tcl``         supply grid from M1 to M9, M8 and M9 as block pins
scan swap     ``flow/scan_swap.tcl``    every flop replaced by its scan twin
columns       ``flow/columns.tcl``      lane and emitter registers on scripted sites
global place  ``flow/global_place.tcl`` timing-driven global placement
scan stitch   ``flow/scan_stitch.tcl``  chains stitched by location, per clock
detail place  ``flow/detail_place.tcl`` electrical and setup repair, legalization
============  ========================  ==================================================

``flow/report_displacement.tcl`` then compares every scripted register with
its site, and ``scripts/check_floorplan.tcl`` holds the placed design and the
settings to the floorplan and scan targets. ``flow/flow.mk`` holds the make
rules.

Core size
---------

The core is sized from the synthesized netlist at 56% utilization. The count
includes the standard cells, the growth of every flop into its scan twin, the
taps and the macros, over the core area. The scan twin of ``DFFHQNx1`` is
``SDFHx1``, 0.27 um wider, which adds 0.0729 um2 a flop. Taps depend on the
core's size, so the script sizes the core twice and counts in the second pass
a tap every two tap distances in each row and four end caps a row. The core
is square to within one row, with an even number of rows so that both supply
rails end on the core's edges.

The figures below are those of run place-2 (runs/place-2.rst), on the
one-lane netlist.

=====================================  ==============
item                                   area (um2)
=====================================  ==============
standard cells                         7,684.0
scan twins (10,735 flops)              782.6
taps and end caps (estimate)           131.1
macros (2 x 64x256, 4 x 128x64)        4,235.8
total                                  12,833.5
core at 56%                            22,918.5
=====================================  ==============

The core is 151.038 um wide and 151.740 um high (562 rows of 0.27 um), an
aspect ratio of 1.005. The die adds a margin of 2.16 um on every side, giving
155.358 um by 156.060 um. The taps actually inserted (1,063 taps and 1,488 end
caps) take less than the estimate, so the measured starting utilization is
55.89%.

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

The east strip beyond the reorder-buffer column is 15.12 um wide, so its row
pieces exceed 14 um and receive taps, and it holds the output registers and
the frame buffer. A channel of 12.96 um between the east store macro and the
reorder-buffer column holds the write arbitration and drain logic. The four
reorder-buffer macros are 2.16 um apart and centred on the core's height. The
gap between the two store macros takes the rest of the core's width
(48.074 um in run place-2).

A second lane, where the lane count is raised, takes the south band: its west
macro is R180 and its east macro MX, both flush with the south edge, so that
the bands mirror about the horizontal centre line.

Every macro keeps a halo of 2.16 um (eight rows) free of rows and cells on its
sides inside the core. Rows are cut there by the tap stage, which gives the
router room to reach the macro pins on M4.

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

Register columns
----------------

The lane registers ``cur_points``, ``hold_points`` and ``wr_points`` and the
emitter stage registers ``s1_*``, ``s2_*`` and ``s3_*`` are placed by
``flow/columns.tcl`` after the scan swap and before global placement. The
registers are found by query on the netlist's instance names. Each
coordinate bit has one column of sites, holding that bit of every value of x,
y, z and radius. The columns are stacked in bit order from the macros' inner
edge, so each one lies beside the pins of its own bit: a store word is laid out
bit-major, and coordinate bit b of the eight values of one macro occupies read
pins 8b to 8b+7 at the macro's edge nearest the die's centre line.

Inside the lane's column of bit b, value k (k = 4i + c) has its own site
position across the lane gap, values 0 to 7 on the west half and 8 to 15 on the
east half, with the three registers of one value in three rows at that
position. One spare row follows each column for the split network. The site
pitch is at least 2.592 um, so the widest scan flop (``SDFHx4``, 1.674 um) never
reaches its neighbour.

The emitter's packed stage registers are flattened by synthesis. Their field
widths (30 for points and radii, 31 for bends, 15 for end points, 16 for record
fields) are given in the settings, and a field's bit b goes into the emitter's
column of bit b. The emitter columns start below the lane's, on the die's
centre side, and run across the width of both store macros.

=================  ==============  =================================
unit               registers       site area (x by y, um)
=================  ==============  =================================
lane 0             1,440           37.69 to 78.08 by 107.19 to 139.05
emitter 0          783             2.27 to 113.29 by 86.94 to 104.49
=================  ==============  =================================

The scripted registers are FIRM through global placement and detailed
placement, so the logic is placed and legalized around them, and are released
for electrical and setup repair, which may size them. Every site is written to
``build/pnr/columns.sites``. The displacement report lists every register's
scripted and placed position and fails when a register is missing or lies more
than 1 um from its site.

Power grid
----------

The grid is built by pdngen on the nets VDD and VSS. M8 and M9 carry the
block's supply pins. M6 and M8 both run horizontally, so the sparse M7 straps
carry the current between them.

=====  ==========  ==========  ===========  ===========  ==================================
layer  direction   width (um)  pitch (um)   spacing (um) use
=====  ==========  ==========  ===========  ===========  ==================================
M1     vertical    0.018       rows         follow pins  cell rails
M2     horizontal  0.018       rows         follow pins  cell rails
M5     vertical    0.12        5.4          0.072        core, and over every macro
M6     horizontal  0.288       5.4          0.096        core and macros
M7     vertical    0.544       21.6         0.576        sparse straps between M6 and M8
M8     horizontal  1.6         21.6         1.6          block pins
M9     vertical    1.6         21.6         1.6          block pins
=====  ==========  ==========  ===========  ===========  ==================================

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9. The via
arrays between M6 and M7 use a cut pitch of 0.078 um and those between M8 and
M9 a cut pitch of 0.114 um, because the default arrays break the deck's via
spacing and wire rules there. The macro grid adds M5 straps over every macro,
joined to the macro's M4 supply rails and to the core's M6. M8 and M9 have no
resistance in the technology, so each stage gives them 0.01 ohm a square by
set_layer_rc. The grid stage runs check_power_grid on both nets.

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

Scan
----

After the floorplan, every ``DFFHQNx1``, ``DFFHQNx2`` and ``DFFHQNx3`` is rebuilt
as ``SDFHx1``, ``SDFHx2`` or ``SDFHx3`` under its own name, with SE on
``scan_en``. ``SDFH`` has only QN, so every stage inverts. A flop of any other
kind stops the stage. After global placement the flops of each clock are
ordered in horizontal stripes, west to east and back, and cut into chains of
equal length.

=======  ===========  =======  ==============================
chains   clock        flops    length in run place-2
=======  ===========  =======  ==============================
0        ``clk_cfg``  179      179
1 to 31  ``clk_core`` 10,556   341 (chain 31: 326)
=======  ===========  =======  ==============================

No chain mixes the two clocks, so no lockup latch is needed. A flop whose D
input is reached through at most three gates from a flop of the other clock
or from a reset pin is a synchronizer's first stage, and no chain ends on one.
The chain assignment matches the scan constraints of both modes (chain 0 on
``clk_cfg``). The chain end drives its ``scan_out`` port through a
``BUFx2_ASAP7_75t_L``, which replaces the tie-off of the netlist.

Checks
------

``scripts/check_floorplan.tcl`` reads the column stage's DEF and the placed
database, and fails on any of the following.

* Settings other than 56% utilization, an aspect limit over 1.3, a routing
  layer outside M1 to M7, a grid without M8 and M9, or a chain limit over 700.
* A starting utilization more than one point away from 56%, or a core aspect
  ratio over 1.3.
* A store macro of the wrong orientation, with pins not facing the register
  columns, or not flush with its band's edge, and a reorder-buffer macro not
  R0 with pins to the west, or away from the east edge.
* A cell inside a macro's keep-out.
* A port on the wrong edge, or a register-port pin outside the west half of the
  south edge.
* A supply net without pins and straps on M8 and M9, or a signal wire above
  M7.
* A chain that does not run from its ``scan_in`` to its ``scan_out`` port
  (followed through repair buffers), holds over 700 flops or more than one
  clock, and any scan flop on no chain.
