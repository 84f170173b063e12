Sign-off run signoff-2
======================

The second whole sign-off, on the layout rebuilt by ``make route`` after the
grid was strengthened (runs/grid-1.rst), the memories were put on the M4
tracks and the reset pins were launched at the registers' mean clock arrival.
It ran with eight jobs in 21 minutes and wrote runs/signoff.csv with
``--record``.

Every check passed its own items. The verdict was still SIGNOFF FAIL, because
three pending rows (ir, electrical, record) no longer had anything failing
under them, and a row under which nothing fails must be removed. The list is
now empty.

Lines from the report::

    PASS  slack        36 of 36 items passed, 327 s
    PASS  drc          3 of 3 items passed, 954 s
    PASS  mutants      2 of 2 items passed, 1244 s
    note: survivor 91 (control): rtl/csx_lane.sv:278: g_lane[0].u_lane.hold_valid stuck at 1 in 'cur_valid || hold_valid', in the logic of g_lane[0].u_lane.lane_busy
    note: survivor 108 (control): rtl/csx_lane.sv:278: g_lane[0].u_lane.wr_pending stuck at 0 in 'cur_valid || hold_valid || wr_pending', in the logic of g_lane[0].u_lane.lane_busy
    note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
    SIGNOFF FAIL csx (not signed off): 26 passed; failed: ir, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

===================================  ==============  ==============
figure                               signoff-1       signoff-2
===================================  ==============  ==============
setup slack, SS (func)               +35.1 ps        +38.9 ps
hold slack, FF                       +5.6 ps         +12.9 ps
static IR drop, worst rail           3.32%           1.54%
pins over the slew limit, SS         2               0
mutants caught (all, control)        86.7%, 80.0%    100%, 90.0%
power, hair workload at SS           75.7 mW         75.2 mW
clock skew, ``clk_core``             24.3 ps         17.5 ps
router violations, DRC               0, 0            0, 0
===================================  ==============  ==============

The two surviving mutants only keep the lane's clock gate open for longer.
Neither changes any port in any cycle: one holds the gate open while the lane
is idle, and the other drops a term that the lane's other state always covers
in the next cycle. Their proofs did not finish inside the check's time limit,
so they count as survivors, and the bars are met with them.

Not judged by the command: the macros have typical timing and power views
only, so paths through them and their power are estimates. The project's own
checks on this layout: floorplan check PASS (after the flush rule counted a
gap under one M4 track pitch), four-state reset run 9 passed, scan shift 32
chains passed at 100 MHz, Vt mix SLVT 15.8% of cells.
