Sign-off run signoff-7: release 1.1
===================================

The release run of commit ``562408d``. A clean clone with an empty build
folder ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis,
every layout stage, the whole sign-off, the project's own checks, the
hand-off views with their read-back and model comparison, and the slack
report. ``signoff run signoff/csx.toml --release -j 8`` then judged the same
build against the release bars, in a copy of that clone beside the locked
limits, so that the lock was compared too. The layout equals, DEF for DEF,
the one that the main checkout built at the same commit (run outline-1, g).

Lines from the report of ``make signoff``::

    PASS  slack        36 of 36 items passed, 407 s
    PASS  drc          3 of 3 items passed, 658 s
    PASS  mutants      2 of 2 items passed, 964 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS csx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and of the release run on the same build::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS csx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone lay outside the folder that holds the locked limits, so
``make signoff`` found no lock to compare (N/A) and wrote the record; the
release run compared both. The goals check read the die area as 22,063
against the locked ceiling of 25,308 um2. The release's own target is at most
24,040 um2, 5% below release 1.0; the die is 12.8% below it.

The project's own checks on the same layout: floorplan check PASS (start
utilization 55.73%, lane gap 51.800 um against at least 51.678 um, 348
register-port flops beside their pins), four-state reset run 9 passed, scan
shift 32 of 32 chains at 100 MHz, SLVT 15.1% of cells, and ``views-check``
passed its abstract, ``func`` and ``shift`` steps and the comparison of both
models with flat timing (run views-2).

=====================================  ==============  ==============
figure                                 signoff-5       signoff-7
                                       (release 1.0)   (release 1.1)
=====================================  ==============  ==============
die                                    158.868 x       150.768 x
                                       159.300 um      146.340 um
die area                               25,307.7 um2    22,063.4 um2
core area                              23,951.8 um2    21,919.0 um2
synthesized cells                      58,644          53,541
placed cells                           71,986          67,421
cell area, placed                      10,121.7 um2    9,091.3 um2
start utilization                      55.87%          55.73%
setup slack, func, SS                  +38.9 ps        +41.1 ps
hold slack, func, FF                   +12.9 ps        +7.5 ps
setup slack, shift, SS                 +510.2 ps       +550.1 ps
static drop, VDD and VSS               1.54%, 1.29%    1.10%, 1.14%
port register skew, clk_core, SS       9.0 ps          10.0 ps
power, hair workload, SS               75.2 mW         72.1 mW
lines and branches covered             97.9%, 96.2%    97.9%, 96.2%
mutants caught, all and control        100%, 90%       100%, 90%
wire length                            639,948 um      582,424 um
=====================================  ==============  ==============

The memories' views are typical only, so their 41.4 mW of the power, the
static drop and the timing of paths into and out of them are estimates.

At placement
------------

Before the clock tree and routing, the placed layout was checked as the
floorplan requires: the global router's congestion report at detailed
placement showed no edge over capacity on M2 to M7 (26.2% of the tracks
used), setup slack at SS with ideal clocks was +21.4 ps, and all 3,870 lane
and emitter registers lay on their scripted sites (worst 0.000 um, against a
limit of 1 um). The store macros' pins on M4 routed with no violation.

Slack
-----

No setup endpoint lies within 30 ps at SS (6 within 50 ps). The worst path
runs in the emitter, from ``s1_bend`` to ``s2_chord`` (+41.1 ps). At FF, 14
hold endpoints lie within 10 ps and 13,831 of 24,170 within 30 ps. The worst
ten are inputs of the curve port into ``u_curve_in`` (+7.5 to +9.5 ps), timed
with no delay outside the block, so a parent's launching register adds to
them. In release 1.0 the worst hold endpoints were inside the reorder buffer
(+12.9 ps), and its curve inputs lay above them. The run signoff-6 layout,
without input port buffers, had the same curve inputs worst (+6.7 ps), so
the change comes with the new netlist and placement, not the buffers.

Mutants
-------

The two control survivors are those of release 1.0, both in the lane's
clock-gate enable (``rtl/csx_lane.sv`` line 278): 91, ``hold_valid`` stuck at
1, and 108, ``wr_pending`` stuck at 0. The project's gate check kills the
first in all 11 bench runs, and its proof shows the second equivalent
(doc/design_review.rst, F1).

Not checked
-----------

The lock was not compared by the ``make signoff`` run itself, only by the
release run on its build. The static drop is from ideal supplies at the M9
pins. The power and drop rest on the memories' typical views.
