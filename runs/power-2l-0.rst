Power 2l-0: where the power of csx-2l release 2.0 goes
=======================================================

Release 2.0 of ``csx-2l`` (commit ``8f4f2db``, routed DEF ``4c18f55f``, the
layout of run signoff-14) was signed off at 102.9 mW on the locked workload,
at SS and 0.909 ns. This run breaks that figure down by unit and measures the
block's idle power, as a base for the 10% cut of the next release. It reads
the outputs of a sign-off of that commit from a clean clone: the instance
table of its power check, its activity file, SS SPEF and report figures, and
the routed netlist and database of the layout (``eco.v``, ``eco.odb``). The
sign-off itself was not run or changed.

Commands, from the working tree on commit ``962d532``, whose cell models,
memory models and ``constraints/func.sdc`` are those of ``8f4f2db``, with
``SO`` standing for that sign-off's build folder::

   V="POWER_SIGNOFF=$SO/signoff/csx-2l POWER_NETLIST=$SO/2l/pnr/eco.v IDLE_NETLIST=$SO/2l/pnr/eco.v IDLE_DB=$SO/2l/pnr/eco.odb"
   make 2l-power-units $V
   make 2l-idle-power $V POWER_THREADS=3
   make 2l-workload-power $V POWER_THREADS=3
   make 2l-power-units $V POWER_TABLE=build/2l/checks/power/idle.instances.tsv POWER_FIGURES=

The idle simulation ran with three threads (about 4 min), each timer run took
about 1 min and each breakdown 50 s. Outputs are under ``build/2l/checks/power``.

Sign-off figures
----------------

The instance table sums to the report's class figures to 0.001 mW. Its
total, 86.884 mW, is the views alone. The report adds 16.000 mW for the
memories: 52.131 mW of ``macro_power_mw`` against 36.131 mW in the table's
eight macro rows. With four RAMs and four register files, 2.5 mW per RAM and
1.5 mW per register file give the same 16.0 mW as the swapped pair, so the
figures cannot tell the two apart. The requirements' assignment is used here.

==========================  ======
figure                      mW
==========================  ======
``power_mw``                102.884
``internal_power_mw``       63.298
``switching_power_mw``      21.071
``leakage_power_mw``        2.515
``clock_power_mw``          6.538
``sequential_power_mw``     22.756
``combinational_power_mw``  21.459
``macro_power_mw``          52.131
==========================  ======

Power by unit
-------------

``scripts/power_units.py`` reads the instance table, the routed netlist and
the Liberty of every cell. Cells with a hierarchical name belong to their
unit, the memories get rows of their own, and the clock tree holds the
``clkbuf_*`` cells and any buffer or inverter that a clock pin reaches back
through. The lane and emitter clock gates stay with their lane and emitter.
The 84,152 cells named without hierarchy (``_123_``, ``rebuffer*``,
``remap*``, ``hold*``, ``load_slew*``, ``eco_buffer*``) take a unit by
connectivity. In rounds, each takes the most common unit among the labelled
cells that its outputs drive, ties going to the unit listed first, and every
cell of a round sees only the labels of the round before. The cells left
over then take the most common unit of their drivers in the same way. The
clock tree and output port buffers pass no unit on, input port buffers pass
on their own, and a memory passes on the unit of its logic. The result does
not depend on the netlist's order, and two runs gave identical output.

84,121 cells (20.996 mW of the 86.884 mW) were attributed by connectivity,
83,874 by the cells they drive in 30 rounds and 247 by their drivers. The 31
cells left in the remainder are tie cells and hold buffers between a tie cell
and an output port, with no power. Fillers (402,542) are not in the netlist
and draw none. The table below is the sign-off's workload, with the idle
total of the same script from the idle run's table. Registers are counted
by their clock root, traced back through buffers and inverters.

======================  =======  ======  =====  ========  =========  =======  ======  ======
unit                    cells    regs    gated  internal  switching  leakage  total   idle
======================  =======  ======  =====  ========  =========  =======  ======  ======
front end               5,190    1,088   0      1.678     0.895      0.045    2.619   1.316
converter               10,949   1,740   0      2.617     1.215      0.109    3.940   2.136
issue                   10,114   1,432   0      2.281     0.827      0.159    3.267   1.894
slot allocator          2,009    696     0      0.950     0.189      0.022    1.161   0.825
dispatch                2,869    1,018   0      1.241     0.461      0.032    1.734   1.214
lane 0                  14,600   2,580   2,580  4.272     2.998      0.165    7.435   0.266
lane 0 store RAMs       2        0       0      5.538     0.072      0.258    5.868   0.258
lane 1                  14,646   2,580   2,580  4.338     3.246      0.170    7.755   0.275
lane 1 store RAMs       2        0       0      5.536     0.072      0.258    5.866   0.258
emitter 0               14,792   1,290   1,290  2.963     2.468      0.346    5.778   0.585
emitter 1               14,790   1,290   1,290  2.909     2.423      0.337    5.669   0.558
reorder buffer          8,158    1,623   0      2.490     0.986      0.054    3.530   1.933
reorder register files  4        0       0      23.689    0.192      0.516    24.397  24.190
frame buffer            1,197    415     0      0.509     0.058      0.012    0.580   0.496
register port           1,101    351     0      0.248     0.012      0.010    0.270   0.258
resets                  15       7       0      0.005     0.000      0.000    0.006   0.006
clock tree              342      0       0      1.924     4.592      0.015    6.530   3.713
port buffers            1,138    0       0      0.108     0.364      0.007    0.479   0.012
fillers and taps        407,124  0       0      0.000     0.000      0.000    0.000   0.000
remainder               31       0       0      0.000     0.000      0.000    0.000   0.000
all cells               509,073  16,110  7,740  63.298    21.071     2.515    86.884  40.193
======================  =======  ======  =====  ========  =========  =======  ======  ======

Of the 16,110 registers, 7,740 sit behind the lane and emitter gates and
8,370 are on the free-running tree (8,189 on ``clk_core``, 181 on
``clk_cfg``). The four store RAMs are clocked below their lane's gate, and
the four register files straight from the ``clk_core`` tree. Hold buffers
are 5,519 cells with 0.727 mW in the workload, of which 0.290 mW is in the
reorder buffer's logic, and 0.013 mW in idle.

The script was seen to fail on a table cut in the middle of a line
(``unparsed line 'FILLER_76_3376\tFILLER_A'``) and on one cut after 300,000
lines (``106531 instances of the netlist are not in the table``), both with
a nonzero exit from ``make 2l-power-units``.

Idle power
----------

``tests/power/idle_tb.sv`` runs the routed netlist with the kit's cell
models and the memory models, clocks at 0.909 ns and 4 ns. The data
registers have no reset and start unknown in the models, so zeros are
shifted through the scan chains for 1,024 ``clk_cfg`` cycles first, and the
memories' read registers are set to zero once at time zero. Then
``scan_en`` falls, both resets are held for ten ``clk_cfg`` cycles and
released, and the block settles for 200 ``clk_cfg`` cycles. ``CTRL`` and
``TOL`` are left at their reset values, because the block takes curves
without a register write and idle needs none. No curve is offered, the
register port is quiet, and ``rec_ready`` and ``frame_ready`` are high. The
bench checks that ``curve_ready`` is high, ``rec_valid``, ``frame_valid``
and ``cfg_ack`` are low and the data outputs hold still in every cycle of the
window. Of the netlist's 105,716 nets, 1,118 were unknown throughout the
window: lane 1's RAM outputs and the ``rd_points`` and ``rd_tag`` registers
behind them, which read the RAMs' unwritten contents while the lane gate
was open before the window (during the scan load or the reset, not traced
further), and two ``scan_out`` bits. They do not toggle, so they bear on leakage only.
The VCD covers
2,200 ``clk_core`` cycles from 4,934.507 ns to 6,934.306 ns, down to the
cells' pins.

``scripts/idle_power.tcl`` reads the SS Liberty of every cell and the two
memory views, the routed database, the sign-off's SS SPEF and
``constraints/func.sdc`` with ``CORE_PERIOD`` = 909 and ``scan_en`` held low,
sets propagated clocks, reads the VCD under ``idle_tb/dut`` and reports
power. Of the 397,107 connected cell pins, 388,361 take their activity from
the VCD and 8,746 on the free-running clock network take the clocks'
own activity from the constraints, as the timer does for clock pins. Every
driven net is covered, against the 95% that the script requires. The four
gates' ``GCLK`` read zero transitions in the window.

==============  ========  =========  =======  ======
group           internal  switching  leakage  total
==============  ========  =========  =======  ======
sequential      9.529     0.000      0.391    9.920
combinational   0.000     0.003      1.850    1.853
clock           1.126     2.566      0.023    3.715
macro           23.674    0.000      1.031    24.706
total           34.329    2.570      3.294    40.193
==============  ========  =========  =======  ======

Idle power is 40.19 mW with the views alone and 56.19 mW with the assumed
16.0 mW of memory power added. The register files' clock pins give
23.67 mW of it and the 8,370 free-running registers 9.5 mW. Idle leakage
(3.29 mW) is 0.78 mW above the workload's, nearly all in combinational
cells. Leakage depends on the state, and the idle state here is the one
that the scan load of zeros leaves, so that part of the figure is only as
good as that choice and the unknown nets above.

The same script was seen to fail on a VCD dumped at the netlist's own level
only (``+depth=1``): ``activity read for 0.17% of driven nets, below 95%``.
The timer matches VCD signals to pins, so the dump must reach the cells.

Workload power by the same script
---------------------------------

With the sign-off's activity file in place of the VCD (its two setters
mapped onto ``set_power_activity``, since the timer has no commands of those
names), the script gives 86.926 mW for the views and 102.926 mW with the
memories, 0.042 mW (0.04%) above the sign-off's 102.884 mW. Internal power
is 0.039 mW higher, switching 0.003 mW and leakage equal. Of the difference,
0.027 mW is in the register files' clock pins. The activity file was
simulated at a 0.910 ns period, whereas the script's clock network runs at
the constraints' 0.909 ns, 0.11% faster, which accounts for it. The idle
figure is therefore made the same way as the signed-off one.

Memory enables and gates
------------------------

From the sign-off's activity file, over the whole workload. The duty is the
share of time high, and the rate is the toggle rate against ``clk_core``
(2.198e9 transitions per second). The figures are the same for both banks
and both macros of a bank, and for both RAMs of a lane, to three places.

==========================================  =====  =====
signal                                      duty   rate
==========================================  =====  =====
register files, ``wen_in`` (bank 0, 1)      0.734  0.184
register files, ``ren_in`` (bank 0, 1)      0.734  0.186
register files, ``wclk`` and ``rclk``       0.500  1.000
lane store RAMs, ``ce_in`` (lane 0, 1)      0.550  0.188
lane store RAMs, ``we_in`` (lane 0)         0.367  0.360
lane store RAMs, ``we_in`` (lane 1)         0.367  0.361
lane 0 gate ``GCLK``                        0.466  0.931
lane 1 gate ``GCLK``                        0.466  0.931
emitter 0 gate ``GCLK``                     0.466  0.932
emitter 1 gate ``GCLK``                     0.466  0.932
==========================================  =====  =====

The lane and emitter gates are open in 93% of the workload's cycles. A
register file clock gated by its enables would stop in at most 27% of them,
and a store RAM gated by ``ce_in`` in at most 45%.

Against the plan
----------------

==========================================  ==================  ================================================
item                                        plan                measured
==========================================  ==================  ================================================
register files' clock pins, every cycle     23.7 mW             23.69 mW internal in the workload, 23.67 in idle
lane stores clocked behind the lane gates   yes                 yes, all four RAMs below ``u_gate``, 0 in idle
ungated registers                           about 8,370         8,370 of 16,110
clock tree                                  about 6.5 mW        6.53 mW (``clock_power_mw`` 6.54), 3.71 in idle
leakage                                     2.5 mW              2.515 mW workload, 3.294 in idle
==========================================  ==================  ================================================

Not checked
-----------

The idle bench and the power targets ran only on ``csx-2l``. The one-lane
defaults (``make idle-power``) were not run. The fallback that estimates
parasitics from placement when no SPEF is given was not exercised. The idle
VCD is of one state after one scan load, and no other start state was
tried. One comment of ``tests/power/idle_tb.sv`` was reworded after the run,
so the next ``make 2l-idle-power`` simulates again.
