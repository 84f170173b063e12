Sign-off run signoff-4
======================

The whole sign-off from a clean checkout of commit ``ca8805e`` (RTL frozen at
``9740e3d``, locked limits with the outline goal on the die area), run as
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty build folder. The flow's stages run at four threads (``flow/settings.tcl``),
the sign-off at eight jobs. Synthesis, layout, sign-off and the project's own
checks took 22 minutes together.

The layout equals that of run signoff-3, stage for stage, and every figure
repeats. The outline goal passes with a die of 158.868 x 159.300 um
(25,307.7 um2) against the goal's 25,308 um2.

Lines from the report::

    PASS  slack        36 of 36 items passed, 313 s
    PASS  electrical   13 of 13 items passed, 312 s
    PASS  ir           2 of 2 items passed, 783 s
    PASS  mutants      2 of 2 items passed, 1053 s
    PASS  goals        3 of 3 items passed, 0 s
    goals die_area_um2 25308 (at most 25308)
    SIGNOFF PASS csx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ==============
figure                                 signoff-4
=====================================  ==============
setup slack, func, SS                  +38.9 ps
hold slack, func, FF                   +12.9 ps
setup slack, shift, SS                 +510.2 ps
static drop, VDD and VSS               1.54% and 1.29%
slew pins over the limit               0
port register skew, clk_core, SS       9.0 ps
lines and branches covered             97.9% and 96.2%
mutants caught, all and control        100% and 90%
power, hair workload                   75.2 mW
die area                               25,307.7 um2
=====================================  ==============

The lock check is not applicable in the clone, which has no copy of the locked
limits beside it to compare. The limits in the clone are the committed
``signoff/csx.limits.toml``, which equals the lock. ``--record`` rewrote
``runs/signoff.csv`` with the same figures. The project's own checks passed on
the same layout: floorplan check PASS, four-state reset run 9 passed, scan
shift 32 of 32 chains at 100 MHz, SLVT 15.8% of cells.

The control mutants leave the two survivors of the earlier runs (91 and 108,
terms of the lane's clock-gate enable). The macros' timing and power views are
typical only, so paths through them and 41.4 of the 75.2 mW are estimates.
