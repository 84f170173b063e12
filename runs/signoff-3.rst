Sign-off run signoff-3
======================

The whole sign-off of the layout that ``make route`` builds, read from the ECO
stage's output (``build/pnr/eco.def`` and ``eco.gds``), with an empty pending
list and the figures recorded in run signoff-2. The ECO stage found no pin over
a slew or capacitance limit on this layout and wrote it unchanged, so the
figures equal those of signoff-2. It ran with eight jobs in about 19 minutes.

Lines from the report::

    PASS  slack        36 of 36 items passed, 220 s
    PASS  electrical   13 of 13 items passed, 220 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=75.242 period_ns=0.909 setup_slack_ns=0.038856 hold_slack_ns=0.012895 ...
    SIGNOFF PASS csx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable: ``frozen`` (no ECO configuration), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed views), ``levels`` (no hardened
block) and ``faults`` (no project fault listed). The project's own checks on
the same layout: floorplan check PASS, four-state reset run 9 passed, scan
shift 32 of 32 chains at 100 MHz, SLVT 15.8% of cells. The macros' timing and
power views are typical only, so paths through them and their power are
estimates.
