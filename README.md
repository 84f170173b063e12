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
about 58,000 cells.

![Routed layout](runs/layout.png)

The routed layout with the supply and signal wires hidden, drawn by the
picture step (`flow/picture.tcl`) from the routed DEF of a clean build of
commit `ca8805e` and copied here by `make publish-pictures`. The standard
cells are coloured by unit: front end green, lane yellow, emitter cyan,
reorder buffer magenta, register port and synchronizers red, and clock-tree
buffers blue. Repair and port buffers stay grey. The lane's two segment-store
macros (yellow) stand at the north edge with the lane's register slices
between them, and the four reorder-buffer macros (magenta) form the column
near the east edge. Only registers and macros keep their unit in their
names, so every other cell is given the unit of the nearest register or
macro that it drives.

## Status

**Signed off.** The whole sign-off of the routed layout (run signoff-3, both
modes, SS, TT and FF) ended `SIGNOFF PASS csx: 29 passed`, and the project's
own checks pass on the same layout. The pending list is empty. The macros have
typical-only timing and power views, so paths through them and their power
are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 1.1 GHz | setup slack +38.9 ps | signoff-3 |
| hold, FF | met | +12.9 ps | signoff-3 |
| configuration clock, asynchronous | 250 MHz | met (slack check in both modes) | signoff-3 |
| scan shift mode | 100 MHz | setup slack +510 ps; 32 chains flushed | signoff-3, `make scan-shift` |
| uncertainty, derates, port budgets, driver and load | as specified | sdc and constrained checks pass; port register skew 9.0 ps | signoff-3 |
| outline | aspect up to 1.3, 56% start | core 154.548 x 154.980 um, aspect 1.003, 55.87% at start, 60.4% routed | place-3, signoff-3 |
| layers | signals M1 to M7, grid M8 and M9 | routing check passes, no signal wire on M8 or M9 | signoff-3 |
| static IR drop per rail | 2% | 1.54% | signoff-3 |
| SLVT share | at most 35% of cells | 15.8% | `make vt-mix` on the routed DEF |
| lane and emitter registers | within 1 um of their sites | 3,870 registers, worst 0.000 um | place-3, `make floor-check` |
| hair cycles per curve times lanes | at most 8 | 5.0 x 1 = 5.0 | signoff-3 (bench) |
| unsplit latency | at most 20 cycles | 17 cycles | signoff-3 (bench) |
| cells | 100,000 planned, 1.5 times allowed | 58,644 synthesized, 71,986 placed | signoff-3 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | signoff-3 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 97.9%, 96.2%; 100% and 90% | signoff-3 |
| power, hair workload at SS | recorded | 75.2 mW (41 mW in the macros, an estimate from typical views) | signoff-3 |

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification: arithmetic, pipeline, lane schedule, memories, clocks and resets |
| `doc/interface.rst` | ports, streams, registers, reset effects and shared resources, for verification |
| `doc/floorplan.rst` | floorplan, macro placement, register columns, power grid, scan chains and their derivation |
| `doc/design_review.rst` | findings of the plan's review, their fixes and the tests that cover them |
| `doc/checks.rst` | the project's own checks for what the sign-off command does not measure |
| `runs/` | the run table (`runs/runs.csv`) and a record of each run that decided something |
| `tools/README.rst` | the tools behind synthesis, layout, simulation and equivalence, and their versions |

## Use

The project needs the installed ASAP7 platform (`$FLOW_HOME/platforms/asap7`),
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, and
the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make check` | the test command, and what CI runs through `.ci/run`: the model's directed check, the bench with coverage and mutants, synthesis, equivalence, placement, equivalence with scan, the early sign-off, the floorplan check and the scan shift |
| `make route` | every layout stage to the routed database, DEF, netlist and GDS under `build/pnr/` |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make sim` | the testbench runs in the simulator |

`build/` holds every result and is never committed.

## RTL freeze

The RTL was frozen at commit `9740e3d` ("Shorten the converter, issue and
frame-buffer paths"), the last change to `rtl/`. Since then an RTL change
needs a reason from a report, a review or a failing test. At the frozen RTL,
56% starting utilization gives a core of 154.548 x 154.980 um (23,952 um2) and
a die of 158.868 x 159.300 um (25,308 um2), an aspect ratio of 1.003.
