Views 1: hand-off views of the signed-off layout
================================================

The hand-off views of ``csx`` are built by ``make views`` into
``build/views/`` from the ECO stage's database, netlist and GDS, and read back
by ``make views-check``. The rules are in ``flow/views.mk`` and the stage
scripts in ``flow/views_*.tcl``, each run in a session of its own by the
place-and-route tool. This run took the layout of a clean checkout of commit
``ca8805e``, built in a separate folder, whose whole sign-off had passed
(``SIGNOFF PASS csx: 27 passed``). Its ``eco.odb`` has the sha256
``f32c74eddf60b3067d6572f303b2203a120ea8de14bf8dd070e4d64e0843d142``, which
every Liberty and SDC view names in its header.

Run
---

The Makefile did not include ``flow/views.mk`` yet, so make was given both
files. The build folder was read only, and ``-o`` kept make from stamping its
stages again. ``views`` and ``views-check`` were run as two calls of this
command:

.. code-block:: text

   make -f Makefile -f flow/views.mk PNR_DIR=<clean build>/pnr VIEWS_DIR=<views-1> \
       -o <clean build>/pnr/eco.odb -o <clean build>/pnr/eco.def \
       -o <clean build>/pnr/eco.v -o <clean build>/pnr/eco.gds views

From an empty folder ``views`` took 20.8 s (46.7 s of CPU, at most 4 threads
a session) and ``views-check`` took 1.8 s. The largest session, the SDC stage
with both corners loaded, peaked at 1.15 GB.

=====================  =============  ==========================================================
view                   size (bytes)   content
=====================  =============  ==========================================================
``csx.gds``            115,061,278    ``eco.gds`` as merged by the flow, memories as empty cells
``csx.lef``            173,774        abstract, 158.868 x 159.300 um, 1,083 pins
``csx_ss.lib``         2,596,308      timing model at SS (0.63 V, 100 C)
``csx_ff.lib``         2,657,169      timing model at FF (0.77 V, 0 C)
``csx.v``              9,275,392      ``eco.v``, with the 32 scan chains
``csx_ss.spef``        107,812,249    74,955 nets
``csx_ff.spef``        107,812,249    the same extraction as ``csx_ss.spef``
``csx_func.sdc``       524,689        3,263 constraint records, scan_en held at 0
``csx_shift.sdc``      525,167        3,261 constraint records, scan_en held at 1
``columns.tcl``        13,703         copy of ``flow/columns.tcl``
``displacement.rpt``   515,217        3,870 lane and emitter registers on ``eco.odb``
=====================  =============  ==========================================================

The kit has no drawn layout of ``fakeram7_64x256`` or ``fakeregfile_128x64``,
so their cells in the GDS are empty, as in the flow's own merge. Its rules
file ``rcx_patterns.rules`` holds one model for every corner, so one
extraction gives both SPEF files and they are equal byte for byte.

Writing stages
--------------

Each stage checks what it writes and stops on a failure.

* LEF: ``write_abstract_lef -bloat_occupied_layers`` blocks every layer in
  use over the whole block. Its blockages on M8 and M9 are removed, because
  decoding every wire of the database found signals on M1 to M7 only, and
  M8 and M9 hold only the VDD and VSS straps, which are the block's pins. The
  stage then compares every pin with the database's port: direction, one
  shape, its layer (M4 on the west and east edges, M5 on the south and north)
  and its edge.

  .. code-block:: text

     LEF <views-1>/csx.lef: 158.868 x 159.300 um, 1083 pins
       east M4     389 pins
       north M5     65 pins
       south M5     77 pins
       west M4     550 pins
       blockages on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
       signal wires on M1 M2 M3 M4 M5 M6 M7

* Liberty: ``write_timing_model -library_name csx -cell_name csx``, once a
  corner in its own session with that corner's cells, the memories' typical
  views and that corner's SPEF. The constraints are ``constraints/func.sdc``
  without its ``set_driving_cell`` line, and with scan_en free as in the
  layout flow, so that the scan ports keep their arcs. Every port is followed
  through the netlist and its arcs are compared with what its path needs.
  The units (``1ps``, ``1,fF``) and the nominal voltage and temperature equal
  the kit's cell Liberty of the same corner.

  .. code-block:: text

     model csx_ss.lib: SS, 1ps, 1,fF
       registered   1048 ports
       clock           2 ports
       unread          4 ports
       constant       27 ports
       setup_rising         related to clk_cfg clk_core
       hold_rising          related to clk_cfg clk_core
       rising_edge          related to clk_cfg clk_core
       arcs through a memory: 0, combinational arcs: 0

  The unread inputs are ``curve_points[127]``, ``[255]``, ``[383]`` and
  ``[511]`` and the constant outputs ``frame_data[127:101]``, the same ports
  that sign-off's structure check allows. They have no arcs.

* SDC: the mode's SDC is read on the routed database with both corners and
  their SPEF loaded and the tree marked as built, so that every port budget
  names a register clock pin near the mean arrival at both corners, and is
  written back by ``write_sdc``. Three things that sign-off needs are lost by
  the writer and put back by rule: the source's ``set_cmd_units`` line, a
  comment above every exception (copied from the source command that
  constrains the same objects), and the driving cell's library, which the
  writer pins to the SS buffer library so that the FF corner would take the
  slow buffer. It is left out, as in the source. The generated file is then
  evaluated in an interpreter that knows only SDC commands and object
  queries, so that any variable, expression, ``source`` or helper in it
  would stop the stage, and its constraints are compared one object at a
  time with those of the source. They are equal but for the two
  ``set_propagated_clock`` lines, and all 2,158 port delays of ``func``
  (2,156 of ``shift``) name a reference pin.

* Placement: ``flow/report_displacement.tcl`` unchanged, on the final
  database: ``registers 3870 flops 3870 no_site 0 missing 0 ... over_limit 0
  worst_um 0.000``. It opens ``10_detail_place.odb`` in the folder that
  ``PNR_RESULTS`` names, so the rule gives it a folder of its own with that
  name linked to ``eco.odb``.

Read-back
---------

``make views-check`` runs three sessions and fails on any ``FAIL`` line or on
a session that stops before its verdict.

==================================  ==================================  ==============================================
views read                          tool and step                       result
==================================  ==================================  ==============================================
``csx.lef`` with the tech LEF       layout tool, abstract               BLOCK 158.868 x 159.300 um, 1,083 pins
``csx_ss.lib``, ``csx_ff.lib``      timer, abstract                     one-instance top, 622 inputs and 426 outputs
model pins against LEF pins         timer, abstract                     names and directions equal
``csx.v`` with ``csx_func.sdc``     timer, netlist func                 no reader warning, no unmatched object
``csx.v`` with ``csx_shift.sdc``    timer, netlist shift                no reader warning, no unmatched object
``csx.v`` ports against LEF pins    layout tool, netlist func, shift    1,081 ports in 25 buses and scalars, equal
==================================  ==================================  ==============================================

The abstract step reads the LEF, finds every signal pin on exactly one edge
(550 west, 389 east, 77 south, 65 north), VDD and VSS on M8 and M9 and
blockages on M1 to M7 only among the metals. It then writes a one-instance top
(``csx_top.v``, from the LEF's pins with their buses whole) under
``build/views/work/check``, reads the two models as corners ``ss`` and
``ff``, creates both clocks with the periods of ``csx_func.sdc``, puts each
port on the clock that ``csx_func.sdc`` gives it, and prints the worst paths
at each corner. The worst paths it reported were these:

======  ===============  ==================  ========  ==========
corner  arc              port                clock     value (ps)
======  ===============  ==================  ========  ==========
SS      setup            ``cfg_addr[1]``     clk_cfg   557.4
SS      setup            ``scan_en``         clk_core  592.0
SS      hold             ``scan_in[2]``      clk_core  152.2
SS      clock to output  ``frame_data[37]``  clk_core  506.1
FF      setup            ``cfg_addr[3]``     clk_cfg   253.5
FF      hold             ``scan_in[2]``      clk_core  97.5
FF      clock to output  ``frame_data[37]``  clk_core  288.2
======  ===============  ==================  ========  ==========

.. code-block:: text

   clock to output, FF over SS: 0.53 to 0.63

Every one of the 426 outputs leaves earlier at FF than at SS, which the step
requires, because a fast view written with the slow corner loaded would show
the slow delays. The top's input delays are 0, so its hold paths show the
block's hold needs as violations, and these are not a finding.

The netlist steps read ``csx.v`` with the kit's LEF and SS Liberty, read the
mode's SDC and run ``check_setup``. Its only warning names the four unread
inputs as unconstrained endpoints, which the step accepts because nothing in
the netlist reads them. Any other warning fails.

Sign-off on the generated SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once, outside the make targets, ``signoff run --only
sdc,constrained,exceptions,slack -j 1`` timed the same layout with a copy of
``signoff/csx.toml`` whose modes name ``csx_func.sdc`` and ``csx_shift.sdc``.
All four checks passed in 26 min 39 s, and the figures equal those of the
clean build's whole sign-off with the source constraints:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 577 s
           note: paths that touch fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  constrained  19 of 19 items passed, 1598 s
           note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_core_n
   PASS  exceptions   3 of 3 items passed, 1598 s
   PASS  sdc          23 of 23 items passed, 1598 s
           note: the design's flow.sdc names constraints/func.sdc, which the main [[mode]] does not list
   figures: period_ns=0.909 setup_slack_ns=0.038856 hold_slack_ns=0.012895 timed_endpoints=48350 exceptions=12 excepted_endpoints=412 max_delays_ns=0.909

Failing inputs
~~~~~~~~~~~~~~

Two damaged copies of the views were checked after ``make views`` had brought
them up to date, since ``views-check`` rebuilds a view older than its inputs.
With ``PIN rec_data[7]`` removed from ``csx.lef`` every step failed (256
lines of ``model pin rec_data[N] is no port of the top`` are left out):

.. code-block:: text

   FAIL LEF pins of rec_data do not form a bus
   FAIL Liberty pin rec_data[7] has no LEF pin
   views-check abstract: FAIL (258)
   FAIL port rec_data[7] of csx.v has no LEF pin
   FAIL rec_data is 256 wide in csx.v and broken in csx.lef
   views-check netlist func: FAIL (2)
   views-check netlist shift: FAIL (2)

With one reference pin of ``csx_func.sdc`` renamed to
``u_regs.ctrl_hold[29]$_DFFE_PP_/CLK``, the func step failed
(``FAIL reading csx_func.sdc stopped: ... STA-0130``) and the others passed.
The writing stages failed on real faults while they were written: the
Liberty stage on 27 constant outputs taken for feedthroughs, and the SDC
stage on a count of referenced port delays.

Estimates
---------

No Liberty arc passes through a memory macro. Every input with an arc ends at
flops, every output starts at flops, and no net on an output's path also
drives a memory input. The memories' typical-only views enter the models only
as the load of their clock pins, which hang on six buffers of their own at
the end of the clock tree. Each ``.lib`` states this in its header. The models
hold no power groups, so no view carries the memories' power. The SDC views
keep the 10% delay derates on both memory cells, and sign-off marks its own
paths through them as estimates.

Not read back, and known gaps
-----------------------------

* ``csx.gds`` is not read by ``views-check``. A one-off read in KLayout's
  Python module found one top cell ``csx`` of 158.868 x 159.300 um and both
  memory cells present and empty. It is the file that the clean build's
  sign-off passed for DRC and LVS.
* The SPEF files are read only by the Liberty and SDC stages, with no driver
  partly annotated. The 73 drivers without parasitics are all on nets with
  no load, such as unused adder outputs and memory read bits. They are not
  compared with sign-off's own extraction.
* In both models, setup and hold carry the constraints' derates and the
  clock-to-output and clock-tree arcs do not. An SS model written without
  the derates differed in all 1,246 setup and hold groups and in none of the
  852 ``rising_edge`` groups. A top that derates cell delays by 5% would
  cover the outputs. The headers say so.
* ``write_timing_model`` leaves out exceptions with ``-to``, here the bounds
  between the two clocks (``LPN-0006``). The one port this touches is
  ``scan_en``, which the constraints time on ``clk_core`` only: the models
  also give it setup and hold against ``clk_cfg`` (622.7 ps setup at SS),
  where the block bounds those paths by the 909 ps crossing limit instead.
* The Liberty area is 14,257.258 um2, the sum of the cells, not the
  25,308 um2 of the outline in the LEF.
* Both models are named ``csx``, so reading both gives ``STA-1140`` (a
  library named csx was read before), which is harmless with one per corner.
* The abstract blocks M1 to M7 and the threshold-implant layers over the
  whole block and has no antenna data. Routing over the block is possible on
  M8 and M9 only, between the straps.
* The SDC views keep ``set_cmd_units``, which OpenSTA reads, rather than
  ``set_units``. Their reference pins were chosen with both corners loaded,
  where sign-off chooses one at each corner, and the slack figures above
  were unchanged by that.
* The Liberty values are not compared with a flat timing of the block in a
  top, since there is none yet.

Change after the run
--------------------

The models were first written with the library name ``csx`` at both corners and
the placed cells' area (14,257 um2). They now carry the library names
``csx_ss`` and ``csx_ff`` and the outline's area (25,307.672 um2), which is what
a parent places. ``views`` and ``views-check`` were repeated on the same
database with the Makefile's own include: 22 s, and all three read-back steps
passed.

