# Gelnor-CSX

Gelnor-CSX is the hair-curve swept-primitive expander of a GPU's ray-tracing
geometry builder. It takes one cubic curve a cycle, converts it to fixed
point in a frame of its own, picks a subdivision depth of 0 to 3 against a
programmed tolerance, splits it by de Casteljau subdivision and writes one
16-bit quantized swept sphere or box per subsegment into a reorder buffer
that drains in order, two records a cycle.

It is one flat hard macro on ASAP7. Release 1.3.1 (tag `v1.3.1` on
`dd64951`) is the one-lane block, with one split lane, six SRAM macros and
about 54,500 cells in a die of 22,063 um2, signed off at 1.2 GHz (`csx-1g2`,
0.833 ns) and at 1.1 GHz (`csx`, 0.909 ns) on one layout. The two-lane
derivative `csx-2l` is in progress.

![Routed layout of the one-lane block](runs/layout.png)

The routed layout of the 1.2 GHz grade, wires hidden. Cells are coloured by
unit: front end green, lane yellow, emitter cyan, reorder buffer
magenta, register port red, clock tree blue.

## Two-lane derivative

`csx-2l` is the same block with two lanes, for the hair-heavy parts: the
define `CSX_LANES` (1 unless given) is 2 in `design_2l.json`, so `ID` reads
0x43535802. It holds eight macros, runs at 1.1 GHz only and has an outline
of its own, sized at 56% starting utilization of its own netlist. Its limits
are those of `csx` with `cells` = 156,000 and two lanes on the bench, and no
die goal yet. Its routed layout from the first full pass is
`runs/layout-2l.png`.

## Targets and results

| target | limit | `csx-1g2` and `csx` | `csx-2l` |
|---|---|---|---|
| run, commit | | signoff-12, `dd64951` | signoff-2l-1, `4d3e108` |
| setup slack at SS | met at 0.833 ns (`csx-1g2`) and 0.909 ns | +34.3 ps at 0.833 ns, +95.5 ps at 0.909 ns | +37.8 ps at 0.909 ns |
| hold slack at FF | met | +11.2 ps | +11.4 ps |
| scan shift, 100 MHz | met | +470 ps, 11,455 flops in 32 chains | +479 ps, 16,110 flops in 32 chains |
| start utilization | at most 56% | 55.95% | 55.92% |
| die | `csx-1g2` 22,063.4 um2, `csx-2l` aspect at most 1.3 | 150.768 x 146.340 um | 184.140 x 185.220 um, aspect 1.005 |
| routed utilization | | 62.8% | 61.9% |
| cells, synthesized and placed | `cells` 100,000, `csx-2l` 156,000 | 54,476 and 69,437 | 80,231 and 102,139 |
| SLVT share | at most 35% | 17.3% | 20.6% |
| static drop, worse rail | 2% | 1.25% at 1.2 GHz, 1.15% at 1.1 GHz | 26.5% in signoff-2l-1; 1.07% after the grid fix (`0facb61`, power and drop only) |
| lane and emitter register sites | within 1 um | 3,870 registers, worst 0.000 um | 7,740 registers, worst 0.000 um |
| lanes on the bench | 2 for `csx-2l` | 1 | 2 |
| hair cycles per curve times lanes | at most 8 | 5.0 x 1 | 2.5 x 2 |
| unsplit latency | at most 20 cycles | 17 cycles | 17 cycles |
| DRC, LVS, router violations | clean | clean, 0 violations | clean, 0 violations |
| coverage, lines and branches | 90% | 97.9% and 96.5% | 99.4% and 99.5% |
| mutants, all and control | 85% and 70% | 100% and 90% | 96.7% and 85% |
| power, hair workload at SS | recorded | 78.4 mW at 1.2 GHz, 73.0 mW at 1.1 GHz | 103.4 mW at 1.1 GHz |

Power and drop are estimates on the memories' typical-only views. As a drop-in for release 1.2,
the one-lane block keeps 1.2's outline, pins and supply straps (0 changes),
and its clock arrival at the port registers stays within 5 ps of 1.2's (+2.5
ps at most, `make port-latency`). The full tables and the release history are
in `doc/releases.rst`.

## Closed and open

Release 1.3.1 is closed. Both grades end `SIGNOFF PASS`, and both release
runs pass with the sign-off record compared (run signoff-12). With the
derivative's flow in place, `make signoff` from a clean clone of `0facb61`
rebuilt the same routed DEF (`b5a0f995...`) and again gave `SIGNOFF PASS`
for both grades and passing own checks (run signoff-13, stopped before the
derivative's sign-off). The bench's
race at 0.833 ns (review GR6) is gone with the corrected locked bench, and
none of 240 runs fails on it (run race-2). Open on the one-lane block:

- Part 4 of the box-only suite misses its own mixed-case goal for 1 of 60
  seeds at 0.833 ns and 3 of 60 at 0.909 ns (run race-2).
- A curve between the two issue stages as a control copy lands takes the old
  `TOL` with the new `CTRL` (review ER8). `make same-set` is a listed miss.
- The box-only suite's later parts start from a reset, its mixed case rests
  on two curves, and past the issue stage no proof follows the mode (ER7).
- The memories' timing, power and drop are estimates, and the drop is the
  block's alone.
- The SPEF views are not compared with the sign-off's extraction, and the
  timing models are compared with flat timing only, not in a parent.
- About 200 um2 stays empty in the register port's corner.
- Scan capture, test patterns and fault coverage are not provided.
- A lane schedule one cycle faster at depth 3 needed 2,600 more cells (runs
  route-5 and route-6). No target asks for it.

`csx-2l` has had its first full pass and is not signed off. Its outline is
fixed at 184.140 x 185.220 um (start 55.92%, run place-2l-1). Run
signoff-2l-1 failed only the static drop, because the reorder-buffer column
lay between two M7 strap pairs, and the record (no row yet). With the grid
fixed the drop is 1.07%, by the power and drop checks alone. Open on the
derivative:

- A whole sign-off of the fixed layout, and its record row. `make signoff`
  runs it, but no run has reached it yet.
- At two lanes the locked bench checks only lane 0's clock gates and fills
  no queue to its room limit (reviews LR1 and LR2). The proposed bench change
  (`make bench-lanes`, run lanes-1) adds both and is an extra bench of
  `csx-2l` until the lock takes it. Its fill part holds the queue at the limit
  only briefly.
- signoff-2l-1's coverage and mutants counted the locked bench alone. Four
  mutants survived there (run mutants-2l-1).
- Synthesis at two lanes misses 0.909 ns by its own estimate (65 ps, run
  synth-2l). The placed and routed layout meets it.

CI (`.ci/run`, empty HOME, fresh clone of `befb79c`) passed 22 steps in 54.1
minutes, with the one-lane sign-offs of run signoff-13 running beside it, so
within its 60-minute target. It was not timed on an idle machine this time.
Its coverage and mutants at two lanes, with the proposed bench change, reach
99.4% and 99.5% and 96.7% and 90%.

## Build and sign-off

The project needs the ASAP7 platform in `$FLOW_HOME`, the tools named in
`tools/README.rst`, OpenROAD, KLayout, ImageMagick, SymbiYosys, git with this
history (the reference layout is rebuilt from `8c45145`) and the `signoff`
command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make check` | the test command, run by CI (`.ci/run`): model, unit, clock-gate checks and proofs, the one-lane bench (`csx-1g2`), the proposed bench change, and for each product synthesis, equivalence, placement, equivalence with scan, the early sign-off, floorplan check and scan shift, with coverage and mutants at two lanes |
| `make signoff` | from a clean checkout: the reference layout, the layout to GDS, both one-lane sign-offs, the own checks, views, port latency, slack reports and proofs, then `csx-2l`'s sign-off and checks; not in CI |
| `make route` | every layout stage, results under `build/pnr/` |
| `make 2l-place`, `make 2l-route` | the derivative's placement and routing in `build/2l/` |
| `make 2l-signoff` | `signoff run signoff/csx_2l.toml` |
| `make bench-lanes`, `bench-lanes-faults` | the proposed bench change at one and two lanes, and the faults it must catch |
| `make views`, `publish-pictures` | the hand-off views below `build/views`, and the committed pictures |
| `make sim` | the bench at `BENCH_PERIOD` (0.833 ns unless given) |
| `make same-set`, `make -j12 bench-race` | ER8's listed miss (fails), and the locked bench's race over 60 seeds |

`CORE_PERIOD` (ps, 833 by default) is the period that synthesis and layout
target and the constraints read. Each sign-off configuration gives its own
(909 for `csx` and `csx-2l`, 833 for `csx-1g2`). `build/` holds every result
and is never committed.

## Documents

| document | content |
|---|---|
| `doc/spec.rst`, `doc/interface.rst` | specification, and ports, registers and rules for verification |
| `doc/floorplan.rst` | floorplan, power grid, clock tree, scan and their derivation |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/checks.rst` | the own checks, with `make reference` and `port-latency` |
| `doc/integration.rst` | notes for the parent, and the hand-off views |
| `doc/releases.rst` | releases, closure accounts, full result tables, open items |
| `runs/` | run table, sign-off record and run records |
| `tools/README.rst` | the tools and their versions |
