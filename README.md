# Gelnor-CSX

Gelnor-CSX is the hair-curve swept-primitive expander of one builder slice of
a GPU's ray-tracing geometry builder. It accepts one cubic curve a cycle as
four FP32 control points with radii, snaps it into a power-of-two frame of its
own as 30-bit fixed point, picks a subdivision depth of 0 to 3 from the
curve's largest second difference against a programmed tolerance, splits it
depth-first by midpoint de Casteljau subdivision, and writes one 16-bit
quantized linear swept sphere or axis-aligned box per subsegment into a
reorder buffer that drains in order, two 128-bit records a cycle. It is one
flat hard macro on ASAP7 at 1.1 GHz with one split lane, six SRAM macros and
about 53,500 cells in a die of 22,063 um2.

![Routed layout](runs/layout.png)

The routed layout of release 1.2 with the supply and signal wires hidden,
drawn by the picture step (`flow/picture.tcl`) from the DEF of the ECO's
layout and copied here by `make eco-publish-pictures`. The standard cells are
coloured by unit: front end green, lane yellow, emitter cyan, reorder buffer
magenta, register port and synchronizers red, and clock-tree buffers blue.
Repair and port buffers stay grey. The lane's two segment-store macros
(yellow) stand at the north edge with the lane's register slices between
them, the four reorder-buffer macros (magenta) form the column near the east
edge, and the register port sits beside its pins at the west end of the south
edge. Only registers and macros keep their unit in their names, so every
other cell is given the unit of the nearest register or macro that it drives.
The nine cells that ECO 1 added are shown in `runs/eco-cells.png`, in the
register port's corner with their wires.

## Status

**Release 1.2 is release 1.1 plus ECO 1** (`CTRL.box_only`, doc/interface.rst).
With `CTRL` bit 2 set, every curve is issued as an axis-aligned box whatever
its mode bit; with it clear the block behaves as 1.1. The change was made as
an ECO: `rtl/`, `model/`, `tb/`, `constraints/` and the 1.1 flow stay as
they were, `make` rebuilds the 1.1 database, checks its routed DEF against
the hash of 1.1's sign-off (`eco/start.sha256`) and stops if it differs, and
then runs the ECO script (`eco/box_only.tcl`) on it. The RTL, model and
testbench changes are the patch `eco/box_only.patch`, which make applies to a
copy under `build/eco/src`. The ECO has its own sign-off configuration,
`signoff/csx_eco.toml`, with the locked limits, a frozen table against the
1.1 routed database, a synthesis of the patched RTL as the equivalence
reference and the scan ports inserted as in 1.1.

**Release 1.2, signed off.** Run signoff-8 (a clean clone of commit
`8c45145`, `make signoff`) ended `SIGNOFF PASS csx` and
`SIGNOFF PASS csx-eco`, and the project's own checks, the ECO's mutants and
proof, and the views of both layouts with their read-back and model
comparison passed. The release runs on the same build, with the lock and the
record compared, ended `SIGNOFF PASS csx` (29 passed) and
`SIGNOFF PASS csx-eco` (30 passed). The pending list is empty. The tag `v1.2`
marks the commit that adds the run's record and documents to `8c45145`,
with no build input changed.

The ECO's own targets, measured in run signoff-8 on the ECO's layout:

| ECO target | measured |
|---|---|
| every target of the specification at SS and FF, same limits | met, `SIGNOFF PASS csx-eco` (table below) |
| start cells moved | 0 (`frozen`: placement, pins, pin order, outline and clock tree unchanged) |
| cells added | 9: three flops, six gates (doc/floorplan.rst, "ECO 1 cells") |
| fillers removed | 64, and 8 placed in the gaps left beside the new cells |
| nets rerouted | 27 opened by the ECO, 39 with changed wires (sign-off figure) |
| setup and hold slack against 1.1 | +41.1 ps SS and +7.5 ps FF, equal to 1.1 |
| mutants of the changed lines | 22 of 24 caught, 2 reset mutants of the core's copy proved equivalent |

| figure | release 1.1 (signoff-7, `562408d`) | release 1.2 (signoff-8, `8c45145`) |
|---|---|---|
| cells added, fillers removed, cells moved, nets rerouted | | 9, 64, 0, 39 |
| setup slack, SS | +41.1 ps | +41.1 ps |
| hold slack, FF | +7.5 ps | +7.5 ps |
| power, hair workload, SS | 72.1 mW (estimate) | 72.1 mW (estimate) |
| static IR drop, VDD and VSS | 1.10% and 1.14% | 1.10% and 1.14% |
| die | 150.768 x 146.340 um, 22,063.4 um2 | same outline |
| placed cells, cell area | 67,421, 9,091.3 um2 | 67,430, 9,093.0 um2 |

Release 1.1 (tag `v1.1`, built from commit `562408d`, run signoff-7) stays
buildable from its tag, and `make route` at the current commit rebuilds its
layout, which the ECO checks by hash. Release 1.1 is the block of release
1.0 (same RTL, clocks, modes, ports, memories and targets) in a smaller
outline. Release 1.0 stays buildable from its tag `v1.0` (commit `4bf864c`,
run signoff-5): `git checkout v1.0 && make signoff`. `make route` at that tag,
in a clean clone, rebuilt the release 1.0 layout equal, DEF for DEF, to the
one built before the 1.1 work began.

The die fell by 12.8%, against the project's own target for 1.1 of at most
24,040 um2 (5% below 1.0). The locked limits keep the 1.0 outline of
25,308 um2 as the ceiling. The gain comes from three changes, each measured
(`runs/synth-area-1.rst`, `runs/outline-1.rst`): a core-to-die ring of one
row and four sites instead of 2.16 um, synthesis with the kit's xp cells,
whose inverting gates take the inverter behind each flop's QN (1,162 um2
and 6,296 inverters fewer), and a core shape derived from the macros. No
register was removed. Area-oriented resynthesis buys nothing at this point,
because the macros, not the cell area, bound the core's width and height.

| figure | release 1.0 (signoff-5, `4bf864c`) | release 1.1 (signoff-7, `562408d`) |
|---|---|---|
| die | 158.868 x 159.300 um, 25,307.7 um2 | 150.768 x 146.340 um, 22,063.4 um2 |
| core | 154.548 x 154.980 um, 23,951.8 um2 | 150.336 x 145.800 um, 21,919.0 um2 |
| cells, synthesized and placed | 58,644 and 71,986 | 53,541 and 67,421 |
| cell area, placed | 10,121.7 um2 | 9,091.3 um2 |
| start utilization | 55.87% | 55.73% |
| power, hair workload, SS | 75.2 mW (estimate) | 72.1 mW (estimate) |
| setup slack, SS | +38.9 ps | +41.1 ps |
| hold slack, FF | +12.9 ps | +7.5 ps |
| static IR drop, VDD and VSS | 1.54% and 1.29% | 1.10% and 1.14% |

The memories (`fakeram7_64x256`, `fakeregfile_128x64`) have typical-only
timing and power views. Figures that rest on them are estimates: the power
(41.4 of the 72.1 mW are in the memories), the static drop, which follows the
power, and the timing of paths into and out of the memories, which carry a 10%
derate. No arc of the timing models passes through a memory.

Every figure below is from run signoff-8 on commit `8c45145`, the ECO configuration on the layout of release 1.2. The figures of 1.1 in the same run were equal, except the ECO's own.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.1 GHz (0.909 ns) | setup slack +41.1 ps; no endpoint within 30 ps | signoff-8 |
| hold, FF 0.77 V 0 C | met | +7.5 ps at curve inputs with no delay outside; 13,834 of 24,176 endpoints within 30 ps | signoff-8 |
| configuration clock, asynchronous | 250 MHz | met in both modes | signoff-8 |
| scan shift mode | 100 MHz | setup slack +550 ps; 32 chains flushed | signoff-8 |
| uncertainty, derates, port budgets, driver and load | as specified | port register skew 10.0 ps at SS | signoff-8 |
| outline | aspect up to 1.3, 56% at start; die at most 25,308 um2 (locked) | die 150.768 x 146.340 um (22,063.4 um2), core aspect 0.970, 55.73% at start, 61.3% routed | signoff-8 |
| layers | signals M1 to M7, grid M8 and M9 | signals on M2 to M7 only | signoff-8 |
| static IR drop per rail | 2% | 1.10% VDD, 1.14% VSS (estimate, memories' power) | signoff-8 |
| SLVT share | at most 35% of cells | 15.1% | signoff-8 (`make eco-checks`) |
| lane and emitter registers | within 1 um of their sites | 3,870 registers, worst 0.000 um | signoff-8 (ECO views) |
| hair cycles per curve times lanes | at most 8 | 5.0 x 1 = 5.0 | signoff-8 (bench) |
| unsplit latency | at most 20 cycles | 17 cycles | signoff-8 (bench) |
| cells | about 50,000 planned, about 58,600 for one lane at the freeze | 53,541 synthesized in 1.1 and 9 added, 67,430 placed | signoff-8 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | signoff-8 |
| coverage | 90% of lines and branches | 97.9% and 96.5% (patched RTL) | signoff-8 |
| mutants | 85% of all, 70% of control | 100% and 90% (survivors in the clock-gate enable, see below) | signoff-8 |
| power, hair workload at SS | recorded | 72.1 mW (estimate, 41.4 mW in the memories) | signoff-8 |

The two surviving control mutants change only the lane's clock-gate enable,
which no port shows. `make gate-check` checks the gate rule of the
specification in every cycle of every bench run and fails all 11 runs with the
first mutant, and `make gate-proof` proves the second equivalent
(doc/design_review.rst, F1). The sign-off's draw lands on none of the lines that
ECO 1 changed, so `make eco-mutants` runs 24 mutants of those lines
(doc/checks.rst).

## Views

The hand-off views of release 1.2 come from the ECO's layout: `make eco-views`
builds them below `build/eco/views`, reads them back and compares both timing
models with the routed netlist's own timing (within 0.77 ps against a
tolerance of 2 ps, run signoff-8). `make views` and `make views-check` do the
same for the layout of 1.1 below `build/views` (within 0.76 ps, run views-2).
`make signoff` runs both.
Nothing built is committed. The integration notes (`doc/integration.rst`) give
the outline, pins, supply, clocks, port budgets, resets and scan for the
parent.

| view | corners |
|---|---|
| GDS (`csx.gds`), memory cells empty as the kit ships them | |
| LEF abstract (`csx.lef`), supply on M8 and M9 | |
| Liberty timing models (`csx_ss.lib`, `csx_ff.lib`) | SS 0.63 V 100 C, FF 0.77 V 0 C |
| routed netlist with scan (`csx.v`) | |
| SPEF (`csx_ss.spef`, `csx_ff.spef`), one extraction model for both | SS, FF |
| SDC (`csx_func.sdc`, `csx_shift.sdc`), standalone | func, shift |
| register sites and displacement (`columns.tcl`, `displacement.rpt`) | |

## Open and estimated

- A curve that is between the two issue stages when a control copy lands uses the old `TOL` with the new `CTRL` values (review ER8). Release 1.1 does the same for `TOL` and `max_depth`. The specification states it, the bench checks it, and the stricter check of one control state per curve fails and is kept as a listed miss (`make eco-same-set`).
- The box-only suite starts its later parts from a reset, not from power-up, so a register without its reset value is caught only by its first part. The mixed `TOL` and `CTRL` case rests on two curves of one part. The bench turns the 0.909 ns period into 0.910 ns (within the sign-off's 1%), as in 1.1.
- The ER7 proof covers `csx_regs` alone; that the core reads `box_only` only for curves accepted while `ctrl_valid` is high rests on the acceptance gate and the core reset, by reasoning.

- The memories' figures are estimates, as stated above.
- The static drop is the block's alone, from ideal supplies at its M9 pins; the parent's drop adds to it.
- The SPEF views are not compared with the sign-off's extraction. The timing models are compared with the block's flat timing at one operating point, not over their tables and not in a parent.
- Hold at the curve inputs is +7.5 ps at FF with no delay outside the block, thinner than release 1.0's +12.9 ps.
- The register port's region holds only its flops, which fill 30% of it, so a corner of about 200 um2 stays empty; a region of about 14 rows would do. With a second lane the region and the register port's pins would have to move east of the south band's store macro, which the flow does not do.
- Scan capture, test patterns and fault coverage are not provided.
- A lane schedule that gives a wide split the write register first would take depth-3 curves in 11 cycles instead of 12 and depth-1 curves in 2 instead of 8/3, but its layout needed 2,600 more cells (runs route-5 and route-6). No target asks for it.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, pipeline, lane schedule, memories, clocks and resets |
| `doc/interface.rst` | ports, streams, registers, reset effects and shared resources, for verification |
| `doc/floorplan.rst` | floorplan, macro placement, register columns, power grid, scan chains and their derivation |
| `doc/design_review.rst` | findings of the plan's review, their fixes and the tests that cover them |
| `doc/checks.rst` | the project's own checks for what the sign-off command does not measure |
| `doc/integration.rst` | integration notes for the parent: outline, pins, supply, clocks, port budgets, resets, scan and views |
| `runs/` | the run table (`runs/runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools behind synthesis, layout, simulation and equivalence, and their versions |

## Use

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures, the slack report and
the GDS merge, ImageMagick for the committed pictures, SymbiYosys for the
clock-gate proof and the ECO's reset proof, `patch` for the ECO's sources,
and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make check` | the test command, and what CI runs through `.ci/run`: the model's directed check, the unit benches, the clock-gate check and proof, the bench with coverage and mutants, synthesis, equivalence, placement, equivalence with scan, the early sign-off, the floorplan check, the scan shift and the ECO's `--only lock,design,bench` |
| `make route` | every layout stage to the routed database, DEF, netlist and GDS under `build/pnr/` |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off, the project's own checks, the views and their read-back and the slack report, first for 1.1 and then for ECO 1 on its layout |
| `make views` | the hand-off views below `build/views` |
| `make publish-pictures` | the committed layout pictures, from the routed DEF |
| `make sim` | the testbench runs in the simulator |
| `make eco` | the 1.1 database, the start check, ECO 1 and its GDS under `build/eco/` |
| `make eco-bench`, `eco-checks`, `eco-mutants`, `eco-proof`, `eco-views` | the ECO's bench in the sign-off, its own checks on the ECO's layout, mutants of its changed lines, the proof for their survivors, its views |

`build/` holds every result and is never committed.

## RTL freeze

The RTL was frozen at commit `9740e3d` ("Shorten the converter, issue and
frame-buffer paths"). Since then an RTL change needs a reason from a report,
a review or a failing test. One change to the lane's schedule was made for a
failing unit check and returned after runs route-5 and route-6, so `rtl/`
equals the frozen RTL. At the frozen RTL,
56% starting utilization gives a core of 154.548 x 154.980 um (23,952 um2) and
a die of 158.868 x 159.300 um (25,308 um2), an aspect ratio of 1.003, the
outline of release 1.0. Release 1.1 keeps the RTL and sizes a smaller outline
by the same 56% rule (doc/floorplan.rst, "Core size"). Release 1.2 keeps
`rtl/` too: its change is the ECO patch `eco/box_only.patch`.
