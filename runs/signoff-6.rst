Sign-off run signoff-6: first whole sign-off of the smaller outline
===================================================================

A clean clone of commit ``ec128d6``, with an empty build folder, ran
``make signoff THREADS=8``. Its layout is run f of run outline-1: the xp
netlist (53,541 cells) in a core of 152.496 x 145.260 um and a die of
152.928 x 145.800 um (22,296.9 um2), the east strip at 15.12 um and no input
port buffers. It equals, DEF for DEF, the layout that the main checkout built
at the same commit.

Lines from the report::

    PASS  slack        36 of 36 items passed, 199 s
    PASS  drc          3 of 3 items passed, 686 s
    PASS  mutants      2 of 2 items passed, 998 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       13 of 19 items passed, 0 s
    SIGNOFF FAIL csx (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check passed but ``record``, which holds the main figures within 2% of
those recorded for release 1.0 in ``runs/signoff.csv``. The six that failed
are those that the smaller outline and the new netlist change by design:

=====================  =========  ==========
figure                 recorded   signoff-6
=====================  =========  ==========
die area (um2)         25,308     22,297
core area (um2)        23,952     22,152
cell area (um2)        10,122     9,202.6
synthesized cells      58,644     53,541
wire length (um)       639,950    598,986
power (mW)             75.2       72.6
=====================  =========  ==========

Setup slack at SS was +34.8 ps and hold slack at FF +6.7 ps (against +38.9
and +12.9 ps in release 1.0), the static drop 1.10%, and the layout routed
with no violation and passed DRC and LVS. The project's own checks passed:
floorplan check, four-state reset run (9 passed), scan shift (32 of 32), SLVT
13.7% of cells, and the views' read-back.

The comparison of the timing models with flat timing, run by hand on the
same layout in the main checkout, failed on 6 inputs whose nets ran 46 to
75 um from their pins (up to 3.4 ps at SS), and the floorplan review found
the start utilization 0.86 points under 56% (FR2). Both were fixed in the
next layout, run signoff-7.
