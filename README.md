# Gelnor-CSX

Gelnor-CSX is the hair-curve swept-primitive expander of a GPU's ray-tracing
geometry builder. It takes one cubic curve a cycle, converts it to fixed
point in a frame of its own, picks a subdivision depth of 0 to 3 against a
programmed tolerance, splits it by de Casteljau subdivision and writes one
16-bit quantized swept sphere or box per subsegment into a reorder buffer
that drains in order, two records a cycle.

Release 2.0 (commit `8f4f2db`, run signoff-14) holds two flat hard macros on
ASAP7, built from one RTL:

- `csx`, the one-lane block: one split lane, six SRAM macros, about 54,500
  cells in a die of 22,063 um2, signed off at 1.2 GHz (`csx-1g2`, 0.833 ns)
  and at 1.1 GHz (`csx`, 0.909 ns) on release 1.3.1's layout, a drop-in for
  release 1.2's place;
- `csx-2l`, the two-lane derivative for the hair-heavy parts: the define
  `CSX_LANES` = 2 (`design_2l.json`), eight macros, about 80,200 cells in a
  die of 184.140 x 185.220 um, 1.1 GHz only, `ID` 0x43535802, twice the
  throughput.

Release 2.0 is signed off: `make signoff` from a clean clone of `8f4f2db`
ended `SIGNOFF PASS` for all three configurations, and each one's release
run passed with the sign-off record compared (run signoff-14). Tag `v2.0` is
on `8f4f2db`.

Release 2.1 is in progress on the main line: `csx-2l` with clock gates on
its memories and on the stages behind its ports (define `CSX_FINE_GATING`),
in release 2.0's outline, pins and straps. `make 2l-signoff` at commit
`63c42b9` ended `SIGNOFF PASS csx-2l` (29 passed, frozen table 7 of 7
against release 2.0) at 87.9 mW on the locked workload, 14.6% below release
2.0's 102.9 mW (target at most 92.6 mW), with every interface's clock
arrival within 4.4 ps of 2.0's (run signoff-2l-22). The clean run of all
three products from one commit, their release runs, the tag `v2.1` and CI's
time on an idle machine are still to come. The one-lane products are unchanged (netlist `c0a2e0f5`, routed
DEF `b5a0f995`, rebuilt from the new RTL and flow).

![Routed layout of the one-lane block](runs/layout.png)

The routed layout of the one-lane block, wires hidden. Cells are coloured by
unit: front end green, lane yellow, emitter cyan, reorder buffer magenta,
register port red, clock tree blue. The derivative's is `runs/layout-2l.png`.

## Targets and results

The one-lane and release 2.0 figures are from run signoff-14, a clean `make
signoff` of commit `8f4f2db`; release 2.1's from run signoff-2l-22, `make
2l-signoff` at commit `63c42b9`. Cells are the sign-off's counts.

| target | limit | `csx-1g2` and `csx` | `csx-2l` 2.0 | `csx-2l` 2.1 |
|---|---|---|---|---|
| setup slack at SS | met | +34.3 ps at 0.833 ns, +95.5 ps at 0.909 ns | +35.7 ps | +28.0 ps |
| hold slack at FF | met | +11.2 ps | +11.9 ps | +11.1 ps |
| scan shift, 100 MHz | met | +470 ps, 11,455 flops in 32 chains | +432 ps, 16,110 flops in 32 chains | +444 ps, 16,110 flops in 32 chains |
| die | 22,063.4 and 34,106.5 um2 | 150.768 x 146.340 um | 184.140 x 185.220 um | 2.0's, frozen |
| start and routed utilization | at most 56% at start | 55.95%, 62.8% | 55.92%, 61.75% | 53.95% at start |
| cells, synthesized and placed | 100,000 and 156,000 | 54,476 and 69,437 | 80,231 and 101,941 | 71,959 and 103,248 |
| SLVT share | at most 35% | 17.3% | 21.5% | 23.0% |
| static drop, worse rail | 2% | 1.25% at 1.2 GHz | 1.07% | 1.10% |
| lane and emitter registers on site | within 1 um | 3,870, worst 0.000 um | 7,740, worst 0.000 um | 7,740, worst 0.000 um |
| interface clock arrival | within 5 ps of the release replaced | within 2.5 ps of 1.2 | new block | within 4.4 ps of 2.0 |
| hair cycles per curve times lanes | at most 8 | 5.0 x 1 | 2.5 x 2 | 2.5 x 2 |
| unsplit latency | at most 20 cycles | 17 cycles | 17 cycles | 17 cycles |
| DRC, LVS, router violations | clean | clean, 0 | clean, 0 | clean, 0 |
| coverage, lines and branches | 90% | 97.9% and 96.5% | 99.4% and 99.5% | 99.4% and 98.9% |
| mutants, all and control | 85% and 70% | 100% and 90% | 96.7% and 90% | 96.7% and 90% |
| power, hair workload at SS | 2.1: at most 92.6 mW | 78.4 mW at 1.2 GHz, 73.0 mW at 1.1 GHz | 102.9 mW | 87.9 mW |
| power at idle after reset | recorded | not measured | 56.2 mW | 23.8 mW |

Power and drop are estimates on the memories' typical-only views, with the
requirements' assumed array power (16.0 mW at two lanes). The one-lane
block keeps release 1.2's outline, pins and supply straps (0 changes), and
its port-register clock stays within 2.5 ps of 1.2's (`make port-latency`).
Idle power is the project's own figure (`make 2l-idle-power`, runs
power-2l-0 and signoff-2l-22). The full tables and the history are in
`doc/releases.rst`.

## Closed and open

Closed in release 2.0: the lock takes the derivative's die goal and the
bench change for two lanes (reviews LR1 and LR2), so the locked bench checks
every lane's clock gate and fills a lane's queue to its room limit. All
three configurations end `SIGNOFF PASS` in one clean run, with every own
check, the views of both products, their read-back and the models' match
with flat timing. Each mutant that survives at two lanes is caught by an own
test (run mutants-2l-2).

Closed for release 2.1 so far: `csx-2l` is signed off at 87.9 mW in 2.0's
outline, pins and straps, with its interface arrivals within 4.4 ps of
2.0's (run signoff-2l-22); review findings PR1 to PR5 have their fixes and
checks (`doc/design_review.rst`); each new clock gate has an edge check, a
closing check and a proof (`doc/checks.rst`).

Open, with reasons in `doc/releases.rst`:

- Release 2.1 is not made: the clean `make signoff` of all three products
  from one commit, their release runs and the tag `v2.1` are to come.
- CI is timed: `.ci/run` with an empty `HOME` on a fresh clone of
  `b5b90d0`, on an otherwise idle machine, passed 30 steps with 0 failed in
  43.6 minutes (target 60), the two-lane checks with the define among them.
  Its derivative netlist and placed DEF equal those of run signoff-2l-22.
- The memory macros' clock arrival is not held to release 2.0's (some
  write clocks 45 to 49 ps early at SS); every macro's setup and hold are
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
- Synthesis at two lanes misses 0.909 ns by its own estimate (173 ps at
  2.1, 65 ps at 2.0); the layout meets it.


## Build and sign-off

The project needs the ASAP7 platform in `$FLOW_HOME`, the tools named in
`tools/README.rst`, OpenROAD, KLayout, ImageMagick, SymbiYosys, git with this
history (the reference layout is rebuilt from `8c45145`) and the `signoff`
command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make check` | the test command, run by CI (`.ci/run`): model, unit benches and their faults, gate checks at one and two lanes with their faults, proofs, the one-lane bench (`csx-1g2`), and for each product synthesis, equivalence, placement, equivalence with scan, the early sign-off, floorplan check and scan shift, with coverage and mutants at two lanes |
| `make signoff` | from a clean checkout: the reference layout, both products' layouts, all three sign-offs, own checks, views, their read-back, port latency, slack reports and proofs; not in CI |
| `make route`, `make 2l-route` | every layout stage of `csx` (`build/pnr/`) or `csx-2l` (`build/2l/pnr/`) |
| `make views`, `make 2l-views` | each product's hand-off views, below `build/views` and `build/2l/views` |
| `make 2l-signoff` | `signoff run signoff/csx_2l.toml` on the derivative's layout |
| `make bench-lanes`, `bench-lanes-faults` | the locked bench at one and two lanes, and the faults it must catch |
| `make gate-table-check`, `gate-table-faults`, `mem-gate-proof`, `reg-gate-proof` | the clock gates of release 2.1: edges, closing on the workload, faults and proofs |
| `make 2l-power-units`, `2l-idle-power` | the derivative's power by unit and at idle |
| `make 2l-interface-latency`, `2l-macro-clocks` | clock arrivals at the ports and the macros against release 2.0 |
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
