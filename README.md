# Gelnor-CSX

Gelnor-CSX is the hair-curve swept-primitive expander of one builder slice of
a GPU's ray-tracing geometry builder. It accepts one cubic curve a cycle as
four FP32 control points with radii, snaps it into a power-of-two frame of its
own as 30-bit fixed point, picks a subdivision depth of 0 to 3 from the
curve's largest second difference against a programmed tolerance, splits it
depth-first by midpoint de Casteljau subdivision, and writes one 16-bit
quantized linear swept sphere or axis-aligned box per subsegment into a
reorder buffer that drains in order, two 128-bit records a cycle. It is one
flat hard macro on ASAP7 with one split lane, six SRAM macros and about
54,500 cells in a die of 22,063 um2, built as a 1.2 GHz grade that also meets
every target at 1.1 GHz.

![Routed layout](runs/layout.png)

The routed layout of the 1.2 GHz grade (releases 1.3 and 1.3.1, one layout) with the supply and
signal wires hidden, drawn by the picture step (`flow/picture.tcl`) from the
routed DEF and copied here by `make publish-pictures`. The standard cells are
coloured by unit: front end green, lane yellow, emitter cyan, reorder buffer
magenta, register port and synchronizers red, and clock-tree buffers blue.
Repair and port buffers stay grey. The lane's two segment-store macros
(yellow) stand at the north edge with the lane's register slices between
them, the four reorder-buffer macros (magenta) form the column near the east
edge, and the register port sits beside its pins at the west end of the south
edge. Only registers and macros keep their unit in their names, so every
other cell is given the unit of the nearest register or macro that it drives.

## Status

**Release 1.3 is the 1.2 GHz speed grade of release 1.2.** The function is
release 1.2's (release 1.1 with `CTRL.box_only`), now in `rtl/`, `model/`
and `tb/`; the core clock is 0.833 ns, half of a 2.4 GHz L2 clock, and the
same layout is signed off at 0.909 ns too. It drops into release 1.2's place
in the parent: the same outline, port list, pin shapes, layers, positions and
order, and the same supply straps on M8 and M9, which the speed grade's
configuration states as a frozen table against release 1.1's routed DEF
(the outline and pins of 1.2), rebuilt by make from release 1.2's commit
`8c45145` and checked against its hash before use; and the clock arrival at
the port registers of every interface within 5 ps of 1.2's (`make
port-latency`). No stage was added, so the latency (17 cycles unsplit), the
reset lengths and every cycle of the interface are 1.2's.

**Release 1.3.1 is release 1.3 with the corrected bench, signed off at
1.2 GHz and 1.1 GHz on the same layout.** Release 1.3's sign-off of the
speed grade stayed open on the locked bench: in its box-only reset part it
read `CTRL` after the configuration release and noted the curve on offer
only when that read returned, and at 0.833 ns the core may raise
`curve_ready` first, as the specification allows, so the bench expected the
wrong curve for about half of all seeds (review GR6, run race-1). The locked
bench now takes the read and the note of the curve side by side. With it,
`tb/pending` is empty, no run of the reset parts fails on the race over 60
seeds at either period (run race-2), and the last run (signoff-12, a clean
clone of commit `dd64951`, `make signoff`, then the release runs on the same
build) ended `SIGNOFF PASS csx` and `SIGNOFF PASS csx-1g2`, the latter with
bench, gate simulation on both netlists, coverage and mutants at 0.833 ns.
RTL, model, constraints, flow and layout are release 1.3's: the routed DEF
has the sha256 of run signoff-11's.

**Releases.** Release 1.3.1 (tag `v1.3.1` on commit `dd64951`, the commit
that run signoff-12 built; later commits add its records and documents) is
signed off at 1.2 GHz (`csx-1g2`) and at 1.1 GHz (`csx`): both end `SIGNOFF
PASS`, and both release runs pass with the sign-off record compared. Release
1.3 (tag `v1.3` on commit `80013d1`, run signoff-11) is the same design and
layout with the earlier bench, signed off at 1.1 GHz only. Release 1.2 (tag
`v1.2` on commit `09e041d`, which adds records and documents to `8c45145`,
the commit it was built from; run signoff-8) builds from its commit: `git
checkout 8c45145 && make signoff`. Main builds release 1.3.1. Earlier
releases: 1.1 (tag `v1.1` on commit `78162be`, built from `562408d`, run
signoff-7), 1.0 (tag `v1.0`, commit `4bf864c`, run signoff-5). A clone may
not carry the tags; the commits are named beside them for that reason.

| figure | release 1.2 (signoff-8, `8c45145`) | release 1.3.1 (signoff-12, `dd64951`) |
|---|---|---|
| core clock | 1.1 GHz (0.909 ns) | 1.2 GHz (0.833 ns), also signed off at 1.1 GHz |
| setup slack at SS, 0.909 ns | +41.1 ps | +95.5 ps |
| setup slack at SS, 0.833 ns | -34.9 ps, 499 of 24,181 endpoints failing (run speed-grade-1) | +34.3 ps |
| hold slack at FF | +7.5 ps (curve inputs) | +11.2 ps |
| mean clock arrival at the port registers, SS / FF: curve | 227.8 / 136.9 ps | 227.1 / 138.0 ps (-0.8 / +1.1) |
| records | 227.4 / 138.3 ps | 229.8 / 139.2 ps (+2.5 / +0.9) |
| frame words | 222.8 / 135.5 ps | 224.5 / 135.6 ps (+1.8 / +0.1) |
| register port | 90.3 / 53.2 ps | 90.3 / 53.2 ps (-0.0 / -0.1) |
| timing model's curve input hold, largest, SS / FF | 199.3 / 123.0 ps | 175.7 / 112.7 ps |
| start utilization (floorplan check) | 55.73% | 55.95% (at most 56.0%) |
| routed utilization | 61.3% | 62.8% |
| cells, synthesized and placed | 54,221 and 67,430 | 54,476 and 69,437 |
| cell area, placed | 9,093.0 um2 | 9,426.9 um2 |
| SLVT share | 15.1% | 17.3% |
| power, hair workload at SS | 72.1 mW at 1.1 GHz | 73.0 mW at 1.1 GHz, 78.4 mW at 1.2 GHz (estimates) |
| static drop, VDD and VSS | 1.10% and 1.14% | 1.14% and 1.15% at 1.1 GHz, 1.24% and 1.25% at 1.2 GHz |
| die | 150.768 x 146.340 um, 22,063.4 um2 | same outline (frozen) |
| unsplit latency | 17 cycles | 17 cycles |
| coverage, lines and branches | 97.9% and 96.5% at 0.909 ns | 97.9% and 96.5% at 0.833 ns and at 0.909 ns |
| mutants, all and control | 100% and 90% at 0.909 ns | 100% and 90% at 0.833 ns and at 0.909 ns |

Both columns' port arrivals and model hold come from `make port-latency` in
run signoff-12, on each layout's views (1.2's rebuilt from `8c45145` in the
same run). Power and drop rest on the memories' typical-only views
(44.1 of the 78.4 mW at 1.2 GHz are in the memories).

### How the speed grade was closed

Release 1.2's layout timed at 0.833 ns fails 499 endpoints, worst -34.9 ps,
in the classes that the plan named: the lane's split loop, the emitter's
steps, the converter's values into the issue stage's compare and the
converter's shift (run speed-grade-1). Synthesis and layout target 0.833 ns
from the first run, and the flow's sizing and SLVT swaps after placement
closed every class: no RTL change and no pipeline stage was needed. Two
changes were made, each for a measured cause:

- The first synthesis at 0.833 ns started at 56.05%, over the 56.0% limit
  (GR1). Synthesis counted an output's budget from the clock's source and
  lost the tree's depth on every output path, which layout gives back through
  the mean arrival. With the output budgets on virtual clocks in synthesis
  alone, the start fell to 55.95% and synthesis' estimate met the clock.
- The first tree was 7.4 ps deeper than release 1.2's and put the port
  registers 7 to 13 ps later (GR4). The tree stage now steps the buffers
  above the port registers until each interface's arrival is back at 1.2's.

Every other target is as in release 1.2. Figures of the speed grade below
are from run signoff-12 at 0.833 ns (configuration `csx-1g2`) unless the row
says 0.909 ns (configuration `csx`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.2 GHz (0.833 ns) and 1.1 GHz (0.909 ns) | setup +34.3 ps at 0.833 ns, +95.5 ps at 0.909 ns | signoff-12 |
| hold, FF 0.77 V 0 C | met; at the curve inputs at least 1.2's +7.5 ps | +11.2 ps worst of all endpoints | signoff-12 |
| configuration clock, asynchronous | 250 MHz | met in both modes | signoff-12 |
| scan shift mode | 100 MHz | setup +470 ps; 32 chains flushed | signoff-12 |
| uncertainty, derates, port budgets, driver and load | as specified, budgets as shares of 0.833 ns | met; port register skew 16.9 ps at SS | signoff-12 |
| outline | release 1.2's, die at most 22,063.4 um2; 56% at start | 150.768 x 146.340 um, frozen against 1.2 (ports, pins, pin order, outline, M8, V8, M9: 0 changes); 55.95% at start, 62.8% routed | signoff-12 |
| clock arrival at port registers | within 5 ps of 1.2's, SS and FF | largest difference +2.5 ps (records, SS); curve input hold of the model 175.7 ps against 199.3 ps at SS | signoff-12 (`make port-latency`) |
| layers | signals M1 to M7, grid M8 and M9 | signals on M2 to M7 only | signoff-12 |
| static drop per rail | 2% | 1.24% VDD, 1.25% VSS at 1.2 GHz (estimate) | signoff-12 |
| SLVT share | at most 35% of cells | 17.3% | signoff-12 (`make vt-mix`) |
| lane and emitter registers | within 1 um of their sites | 3,870 registers, worst 0.000 um | signoff-12 (views) |
| hair cycles per curve times lanes | at most 8 | 5.0 x 1 = 5.0 | signoff-12 (bench) |
| unsplit latency | at most 20 cycles | 17 cycles | signoff-12 (bench) |
| full scan, clock gating per lane and emitter | as specified | 11,455 scan flops in 32 chains; gates as in 1.2 | signoff-12 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | signoff-12 |
| coverage | 90% of lines and branches | 97.9% and 96.5% at 0.833 ns, the same at 0.909 ns | signoff-12 |
| mutants | 85% of all, 70% of control | 100% and 90% at 0.833 ns; all 54 mutants with the same verdict at 0.909 ns | signoff-12 |
| power, hair workload at SS | recorded | 78.4 mW at 1.2 GHz, 73.0 mW at 1.1 GHz (estimates) | signoff-12 |

The two surviving control mutants change only the lane's clock-gate enable,
which no port shows. `make gate-check` checks the gate rule of the
specification in every cycle of every bench run, and `make gate-proof` proves
the second equivalent (doc/design_review.rst, F1). The lines that ECO 1
changed have their own 24 mutants (`make box-only-mutants`: 22 caught, 2
proved by `make copy-reset-proof`).

## Views

The hand-off views come from the routed layout: `make views` builds them
below `build/views`, and `make views-check` reads them back and compares both
timing models with the routed netlist's own timing at SS and FF. The timing
models are period-free; the SDC views are written for both grades. Nothing
built is committed. The integration notes (`doc/integration.rst`) give the
outline, pins, supply, clocks, port budgets, resets and scan for the parent.

| view | corners |
|---|---|
| GDS (`csx.gds`), memory cells empty as the kit ships them | |
| LEF abstract (`csx.lef`), supply on M8 and M9 | |
| Liberty timing models (`csx_ss.lib`, `csx_ff.lib`) | SS 0.63 V 100 C, FF 0.77 V 0 C |
| routed netlist with scan (`csx.v`) | |
| SPEF (`csx_ss.spef`, `csx_ff.spef`), one extraction model for both | SS, FF |
| SDC of the 1.2 GHz grade (`csx_func.sdc`, `csx_shift.sdc`) and of the 1.1 GHz grade (`csx_1g1_func.sdc`, `csx_1g1_shift.sdc`), standalone | func, shift |
| register sites and displacement (`columns.tcl`, `displacement.rpt`) | |

## Open and estimated

- The locked bench's reset part with `TOL` and `CTRL` changed (part 4 of the box-only suite) fails its own mixed-case goal for some seeds (1 of 60 at 0.833 ns and 3 of 60 at 0.909 ns, run race-2): the draw gives no curve between the two issue stages as a control copy lands. The sign-off's seed reaches it at both periods.
- CI takes longer than its 30-minute target: 35.4 minutes at `4964017` and 30.9 minutes at `3f88052` on an idle machine, 12 passed and 0 failed in both. Most of it is the bench, coverage and mutants of `csx` (`make verify`, 26 and 22 minutes); the earlier machine took 18.6 minutes at `2c490da`. Not yet cut further.
- A curve that is between the two issue stages when a control copy lands uses the old `TOL` with the new `CTRL` values (review ER8). The specification states it, the bench checks it, and the stricter check of one control state per curve fails and is kept as a listed miss (`make same-set`).
- The box-only suite starts its later parts from a reset, not from power-up. The mixed `TOL` and `CTRL` case rests on two curves of one part. The bench turns the periods into 0.910 and 0.834 ns (within the sign-off's 1%).
- ER7 rests on two proofs: the core's copy of `box_only` is equal to the mutants' whenever `ctrl_valid` is high (`make copy-reset-proof`), and the front end takes `box_only` into a valid curve only while `ctrl_valid` is high (`make box-only-read-proof`). Past the issue stage the mode travels as data under the curve's valid bit, which neither proof follows.
- The tree stage's port-arrival step aims at release 1.2's arrivals by its own estimate; the check is `make port-latency` on the views, and 1.2's figures come from its rebuilt layout in the same run.
- The memories' figures are estimates: typical-only views, a 10% derate on their paths, their power and its share of the drop.
- The static drop is the block's alone, from ideal supplies at its M9 pins; the parent's drop adds to it.
- The SPEF views are not compared with the sign-off's extraction. The timing models are compared with the block's flat timing at the constraints' point and at the table points from 0 to 160 ps of input transition and 2.88 to 92.16 fF of output load, not in a parent.
- The register port's region holds only its flops, so a corner of about 200 um2 stays empty.
- Scan capture, test patterns and fault coverage are not provided.
- A lane schedule that gives a wide split the write register first would take depth-3 curves in 11 cycles instead of 12, but its layout needed 2,600 more cells (runs route-5 and route-6). No target asks for it.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, pipeline, lane schedule, memories, clocks and resets |
| `doc/interface.rst` | ports, streams, registers, reset effects and shared resources, for verification |
| `doc/floorplan.rst` | floorplan, macro placement, register columns, power grid, clock tree, scan chains and their derivation |
| `doc/design_review.rst` | findings of the plan's reviews, their fixes and the tests that cover them |
| `doc/checks.rst` | the project's own checks for what the sign-off command does not measure |
| `doc/integration.rst` | integration notes for the parent: outline, pins, supply, clocks, port budgets, resets, scan and views |
| `runs/` | the run table (`runs/runs.csv`), the sign-off record (`runs/signoff.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools behind synthesis, layout, simulation and equivalence, and their versions |

## Use

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures, the slack report and
the GDS merge, ImageMagick for the committed pictures, SymbiYosys for the
clock-gate, copy-reset and box-only read proofs, git with this repository's history (the
reference layout is rebuilt from commit `8c45145`), and the `signoff`
command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make check` | the test command, and what CI runs through `.ci/run`: the model's directed check, the unit benches, the clock-gate check and proof, the sign-off's lock, design, bench, coverage and mutants on `csx` (0.909 ns, where coverage and mutants run), synthesis at 0.833 ns, equivalence, placement, equivalence with scan, the early sign-off, the floorplan check and the scan shift (in a fresh clone with an empty HOME on this machine with nothing else running: 35.4 minutes at `4964017`, and 30.9 minutes at `3f88052`, which runs the bench's simulations eight side by side; both over its 30-minute target, see Open and estimated) |
| `make signoff` | from a clean checkout: the reference layout of releases 1.1 and 1.2 from `8c45145`, the layout to GDS, both sign-offs (`csx`, `csx-1g2`), the project's own checks, the views and their read-back, the port-latency check, the slack reports at both periods, the copy-reset and box-only read proofs and the box-only mutants; not in CI, since the reference alone takes minutes and the sign-offs most of an hour |
| `make route` | every layout stage to the routed database, DEF, netlist and GDS under `build/pnr/` |
| `make reference`, `reference-check` | release 1.2's commit rebuilt in `build/ref`, and the hash check of release 1.1's routed DEF |
| `make port-latency` | clock arrival at each interface's port registers and the curve input hold against release 1.2 |
| `make views` | the hand-off views below `build/views` |
| `make publish-pictures` | the committed layout pictures, from the routed DEF |
| `make sim` | the testbench runs in the simulator at `BENCH_PERIOD` (0.833 ns unless given) |
| `make same-set` | the listed miss of review ER8 (fails) |
| `make -j12 bench-race` | the locked bench's reset parts over 60 seeds at both periods with a probe that times the register read after the configuration release against `curve_ready`; fails on any run that fails on the race's message (runs race-1 and race-2) |

`CORE_PERIOD` (ps, 833 by default) is the period that synthesis and layout
target; the constraints read it, and each sign-off configuration gives its
own (909 for `csx`, 833 for `csx-1g2`). `build/` holds every result and is
never committed.

## RTL freeze

The RTL was frozen at commit `9740e3d` ("Shorten the converter, issue and
frame-buffer paths"). Since then an RTL change needs a reason from a report,
a review or a failing test. The only change since is ECO 1 (`CTRL.box_only`),
folded into `rtl/` for release 1.3 as release 1.2's patch left it; the
speed grade needed no RTL change.
