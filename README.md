# Gelnor-CSX

Gelnor-CSX is the hair-curve swept-primitive expander of a GPU's ray-tracing
geometry builder. It takes one cubic curve a cycle, converts it to fixed
point in a frame of its own, picks a subdivision depth of 0 to 3 against a
programmed tolerance, splits it by de Casteljau subdivision and writes one
16-bit quantized swept sphere or box per subsegment into a reorder buffer
that drains in order, two records a cycle.

Release 2.0 (commit `8f4f2db`, tag `v2.0`, run signoff-14) holds two flat
hard macros on ASAP7, built from one RTL:

- `csx`, the one-lane block: one split lane, six SRAM macros, about 53,600
  cells in a die of 22,063 um2, signed off at 1.2 GHz (`csx-1g2`, 0.833 ns)
  and at 1.1 GHz (`csx`, 0.909 ns), a drop-in for release 1.2's place;
- `csx-2l`, the two-lane derivative for the hair-heavy parts: the define
  `CSX_LANES` = 2 (`design_2l.json`), eight macros, about 71,900 cells in a
  die of 184.140 x 185.220 um, 1.1 GHz only, `ID` 0x43535802, 1, 1, 2.5 and
  6 cycles per curve at depths 0 to 3 (Gelnor-CSX specification, section
  Lane count).

On the main line the curve port takes no transfer while the logic behind
it is in reset, in every configuration (commit `502b78f`, checked by `make
core-reset-check`). All three configurations are laid out from that RTL and
signed off in run signoff-15 (`make signoff` on a fresh build): `SIGNOFF
PASS` for `csx`, `csx-1g2` and `csx-2l`, with both frozen tables passing.
The one-lane netlist is `e178eb41...` and its routed DEF `5fc28698...`, the
derivative's routed DEF `74038110...`.

Release 2.1, the derivative with clock gates on its memories and on the
stages behind its ports (define `CSX_FINE_GATING`), is in progress: it
meets its power target (87.4 mW against at most 92.6 mW, 102.9 mW in 2.0)
in release 2.0's outline, pins and straps, but misses the timing conditions
for a drop-in into 2.0's place (below). It is not tagged.

![Routed layout of the one-lane block](runs/layout.png)

The routed layout of the one-lane block, wires hidden. Cells are coloured by
unit: front end green, lane yellow, emitter cyan, reorder buffer magenta,
register port red, clock tree blue. The derivative's is `runs/layout-2l.png`.

## Targets and results

The main line's figures are from run signoff-15 (layouts of commit
`502b78f`), release 2.0's from run signoff-14 (commit `8f4f2db`). Cells are
the sign-off's counts.

| target | limit | `csx-1g2` and `csx` | `csx-2l` 2.0 | `csx-2l` main line (2.1) |
|---|---|---|---|---|
| setup slack at SS | met | +31.4 ps at 0.833 ns, +73.8 ps at 0.909 ns | +35.7 ps | +26.7 ps |
| hold slack at FF | met | +11.4 ps | +11.9 ps | +8.8 ps |
| scan shift, 100 MHz | met | +399 ps, 11,455 flops in 32 chains | +432 ps, 16,110 flops in 32 chains | +337 ps, 16,110 flops in 32 chains |
| die | 22,063.4 and 34,106.5 um2 | 150.768 x 146.340 um | 184.140 x 185.220 um | 2.0's, frozen |
| start and routed utilization | at most 56% at start | 55.77%, 63.8% | 55.92%, 61.75% | 53.91%, 62.9% |
| cells, synthesized and placed | 100,000 and 156,000 | 53,605 and 71,378 | 80,231 and 101,941 | 71,885 and 103,355 |
| SLVT share | at most 35% | 18.4% | 21.5% | 21.9% |
| static drop, worse rail | 2% | 1.32% at 1.2 GHz | 1.07% | 1.01% |
| lane and emitter registers on site | within 1 um | 3,870, worst 0.000 um | 7,740, worst 0.000 um | 7,740, worst 0.000 um |
| interface clock arrival | within 5 ps of the release replaced | within 2.6 ps of 1.2 | new block | records +6.65 ps and frame -5.33 ps at SS: missed |
| curve port hold in the timing model | no larger than the release replaced | 11.8 to 36.9 ps smaller than 1.2's | new block | up to 25.2 ps larger than 2.0's: missed |
| hair cycles per curve times lanes | at most 8 | 5.0 x 1 | 2.5 x 2 | 2.5 x 2 |
| unsplit latency | at most 20 cycles | 17 cycles | 17 cycles | 17 cycles |
| DRC, LVS, router violations | clean | clean, 0 | clean, 0 | clean, 0 |
| coverage, lines and branches | 90% | 97.9% and 96.5% | 99.4% and 99.5% | 99.4% and 98.9% |
| mutants, all and control | 85% and 70% | 100% and 90% | 96.7% and 90% | 100% and 90% |
| power, hair workload at SS | 2.1: at most 92.6 mW | 79.2 mW at 1.2 GHz, 73.7 mW at 1.1 GHz | 102.9 mW | 87.4 mW |
| power at idle after reset | recorded | not measured | 56.2 mW | 23.8 mW |

Power and drop are estimates on the memories' typical-only views, with the
requirements' assumed array power (16.0 mW at two lanes). Both products keep
the outline, pins, pin order and supply straps of the release they replace
(frozen tables, 0 changes). The arrival and curve hold rows are the design
review's drop-in conditions (finding GR4), measured by `make port-latency`
against release 1.2 and `make 2l-interface-latency` against release 2.0.
Idle power is the project's own figure (`make 2l-idle-power`, runs
power-2l-0 and signoff-15). The full tables and the history are in
`doc/releases.rst`.

## Closed and open

Closed on the main line: the curve port takes no transfer while the logic
behind it is in reset, at one, two and three lanes, with and without the
define (`make core-reset-check`, 60 reset phases each, and its fault
target); the three configurations are signed off again on the fixed RTL
(run signoff-15). The specification, interface description and integration
notes give the reset windows of each port, the register port's timing
around a reset, stopped clocks and the stream rules as the RTL behaves.
CI meets its 20-minute aim: `.ci/run` with an empty `HOME` on a fresh clone
of `0457062`, on an otherwise idle machine, passed 32 steps with 0 failed
in 14.7 minutes, its three longest chains side by side (run ci-23; the same
steps one after another took 32.1 minutes at `6cdbc8b`, run ci-22). Its
netlists and placed DEFs equal those of run signoff-15.

Open, with reasons in `doc/releases.rst`:

- Release 2.1 is no timing drop-in for release 2.0: at SS the records and
  frame interfaces' mean arrivals are 6.65 and 5.33 ps off 2.0's, the curve
  port's hold requirement is up to 25.2 ps larger, and at every interface
  some port's setup, hold or clock-to-output moves by more than 5 ps, up to
  141 ps (run signoff-15). The one-lane block meets GR4's two conditions
  against release 1.2, but its model also differs from 1.2's by up to 139 ps
  at single ports. A parent must time either block with its own models.
- Release 2.1 is not made: no release runs, no tag `v2.1`.
- The memory macros' clock arrival is not held to release 2.0's (register
  files' clocks up to 105 ps early at SS); every macro's setup and hold are
  met.
- A curve between the two issue stages as a control copy lands takes the old
  `TOL` with the new `CTRL` (review ER8); `make same-set` is a listed miss.
- Part 4 of the box-only suite misses its own mixed-case goal for some seeds
  (run race-2), and past the issue stage no proof follows the mode.
- The memories' timing, power and drop are estimates, and the drop is the
  block's alone.
- The SPEF views are not compared with the sign-off's extraction.
- About 200 um2 stays empty in the one-lane register port's corner.
- Scan capture, test patterns and fault coverage are not provided.
- At two lanes the fill part holds a queue at its limit for 34 cycles, and
  its refusal count rests on the present lane schedule.
- Synthesis at two lanes misses 0.909 ns by its own estimate; the layout
  meets it.

## Build and sign-off

The project needs the ASAP7 platform in `$FLOW_HOME`, the tools named in
`tools/README.rst`, OpenROAD, KLayout, ImageMagick, SymbiYosys, git with this
history (the reference layout is rebuilt from `8c45145`) and the `signoff`
command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make check` | the test command, run by CI (`.ci/run`): model, unit benches and their faults, the core-reset check and its fault, gate checks at one and two lanes with their faults, proofs, the one-lane bench (`csx-1g2`), and for each product synthesis, equivalence, placement, equivalence with scan, the early sign-off, floorplan check and scan shift, with coverage and mutants at two lanes |
| `make signoff` | from a clean checkout: the reference layouts of releases 1.2 and 2.0, both products' layouts, all three sign-offs, own checks, views, their read-back, port latency, the derivative's arrivals and models against 2.0, slack reports and proofs; not in CI, and it fails while `2l-interface-latency` fails |
| `make route`, `make 2l-route` | every layout stage of `csx` (`build/pnr/`) or `csx-2l` (`build/2l/pnr/`) |
| `make views`, `make 2l-views` | each product's hand-off views, below `build/views` and `build/2l/views` |
| `make 2l-signoff` | `signoff run signoff/csx_2l.toml` on the derivative's layout |
| `make bench-lanes`, `bench-lanes-faults` | the locked bench at one and two lanes, and the faults it must catch |
| `make gate-table-check`, `gate-table-faults`, `mem-gate-proof`, `reg-gate-proof` | the clock gates of release 2.1: edges, closing on the workload, faults and proofs |
| `make 2l-power-units`, `2l-idle-power` | the derivative's power by unit and at idle |
| `make 2l-interface-latency`, `model-compare-faults`, `2l-macro-clocks` | clock arrivals at the ports and timing models at every port against release 2.0, the comparison's fault check, and the macros' clocks against 2.0 |
| `make port-latency` | the one-lane block's port arrivals and curve hold against release 1.2 |
| `make core-reset-check`, `core-reset-faults` | the curve port in a core reset at one, two and three lanes, and the fault it must catch |
| `make sim` | the bench at `BENCH_PERIOD` (0.833 ns unless given) |
| `make same-set`, `make -j12 bench-race` | ER8's listed miss (fails), and the bench's race over 60 seeds |

`CORE_PERIOD` (ps, 833 by default) is the period that synthesis and layout
target and the constraints read; each sign-off configuration gives its own
(909 for `csx` and `csx-2l`, 833 for `csx-1g2`). Every stage reruns only
when its inputs' content changes. `build/` holds every result and is never
committed.

## Documents

| document | content |
|---|---|
| `doc/spec.rst`, `doc/interface.rst` | specification, and ports, registers and rules for verification |
| `doc/floorplan.rst` | floorplans, power grid, clock tree, scan and their derivation |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `doc/checks.rst` | the own checks |
| `doc/integration.rst` | notes for the parent and the hand-off views of both products |
| `doc/releases.rst` | releases, closure accounts, full result tables, open items |
| `runs/` | run table, sign-off record and run records |
| `tools/README.rst` | the tools and their versions |
