Grid run grid-1
===============

The stages from the floorplan to detailed placement on the one-lane netlist
(``build/synth/csx.v``, SHA-256 ``c0444cb34903``), with four threads, in
``build/grid``. Each grid was rebuilt from the same tap stage and placed
again. The static drop was computed by a copy of sign-off's analysis script
(layer and via resistances, per-instance power and M9 pin shapes as ideal
sources, all as sign-off gives them), run by the open tool on the placed DEF.

Cause and fix
-------------

The first whole sign-off failed static IR drop only::

  fail drop/VDD: 2.9011 % (at most 2), 18.3 mV at u_rob.g_bank[0].u_rf.u_macro_lo (137.398, 97.536)
  fail drop/VSS: 3.3216 % (at most 2), 20.9 mV at u_rob.g_bank[0].u_rf.u_macro_hi (137.398, 132.912)

The same analysis on the placed first grid gave 2.82% and 3.24%, with all
four reorder-buffer macros at 16 to 18 mV on VDD, the store macros at 8 to
9.5 mV and the cells beside the column at 10 to 11 mV. The solver in either
tool writes no node voltages by layer, and        the      IR heatmap      of the          open tool
stays empty without its window, so the drop was split by layer instead: one
layer or via at a time was made ideal and the analysis repeated on VDD.

=====================  ==========================  ===========
ideal                  worst VDD drop (mV)         share (mV)
=====================  ==========================  ===========
none                   17.8                        
M6                     9.9                         7.9
M7                     12.7                        5.1
M8, M9 and V8          13.4                        4.4
M5                     14.8                        3.0
V4                     16.8                        1.0
V5                     17.0                        0.8
V7                     17.2                        0.6
V6                     17.4                        0.4
=====================  ==========================  ===========

Over each reorder-buffer macro the first grid     had      two M5          straps of       each net,
one M7 strap of each net for the whole column     and      one M8          strap of        each net
every 21.6 um, so the current crossed up to 5 um of 0.288 um M6 to reach the
M5 straps. The fix doubles M8 and M9 (10.8 um pitch), which costs no routing
tracks, and gives every macro its own M5 and      M6       at 2.7          um. Because     the macro
grid then replaces the core's M6 over the macro, it joins its own M6 to the
core's M7. A first try without that connection failed check_power_grid
(``PSM-0069``, the six macros cut off from        VDD),    which is        how the         rule was
found.

Results
-------

Resources and usage are the global router's, on the detailed placement
without a clock tree.

=======================================  =======  =======  ==============  ==============  ==============
grid                                     VDD (%)  VSS (%)  M5 res, use %   M6 res, use %   M7 res, use %
=======================================  =======  =======  ==============  ==============  ==============
first                                    2.82     3.24     849,101 19.0    585,526 29.7    643,004 21.0
M8, M9 at 10.8                           1.77     1.93     849,101 18.9    585,526 29.8    643,004 21.0
and macro M5 0.216, M6 0.288, M7 0.544   0.79     0.89     825,143 20.2    580,756 30.3    615,491 22.1
and macro M5 0.216, M6 0.288 at 2.7      1.12     1.01     825,143 19.6    581,346 30.1    640,870 21.3
and macro M5 0.12, M6 0.288 at 2.7       1.27     1.14     835,507 19.4    580,659 30.0    640,870 21.0
=======================================  =======  =======  ==============  ==============  ==============

The macro grids of the third row had M5 and M6 at 2.7 um and M7 at 4.32 um.
The last row is the chosen grid. Its worst points are u_rob.g_bank[1].u_rf.u_macro_hi
on both rails (8.0 mV on VDD, 7.2 mV on VSS), and the store macros are at
3.3 to 3.6 mV. check_power_grid reports every shape of both nets connected,
and scripts/check_floorplan.tcl passes on the placed database. Detailed
placement reports a worst setup slack of 40.7 ps, no negative slack and a
worst hold slack of -1.7 ps with ideal clocks.

Not checked
-----------

* The analysis had 67.5 of the 75.7 mW in place, because the clock tree and
  the later repair cells of the routed layout are not in the placed netlist.
  On the first grid this read 0.08 points below sign-off, so about 1.35% and
  1.2% are expected at sign-off on the chosen grid. The second row from the
  bottom leaves more margin for 1.2% more of M5.
* The drop was not computed on a routed layout, and no whole sign-off was run.
  The clock tree and routing stages have not      been     run on          the new         grid, and
  the usage above has no clock nets.
* The gain from M8 and M9 assumes, as sign-off does, that every M9 pin shape
  is fed.
