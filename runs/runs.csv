run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth-trial-1,2026-12-22,synthesis,-164.6,-129110,,,,7376,53876,LANES=1 on RTL 872d476314e7; netlist timing without layout; cell area without macros; cells with macros
synth-trial-2,2026-12-22,synthesis,-182.0,-182586,,,,10620,77711,LANES=2 on RTL 872d476314e7; over 70000 cells so the rule gives LANES=1
synth-trial-3,2026-12-22,synthesis,-227.7,-329993,,,,13940,103316,LANES=3 on RTL 872d476314e7
synth-2,2026-12-22,synthesis,-221.7,-206671,,,,11520,85148,LANES=2 on RTL 30738bef4cec; equiv equivalent; early sdc constrained exceptions pass
place-1a,2026-12-22,detailed placement,-150.7,-111173,11.4,0,,12255,92207,LANES=2 trial netlist; no setup repair; ideal clocks; cells without macros and taps
place-1b,2026-12-22,detailed placement,-14.0,-637,6.0,0,,12673,90641,LANES=2 trial netlist; repair kept to synthesis cells plus setup repair; ideal clocks
place-2,2026-12-22,detailed placement,28.9,0,0.1,0,,9086,61652,LANES=1 netlist cd72bf9436a4; north band only; ideal clocks; cells without macros and taps
place-3,2026-12-22,detailed placement,24.1,0,-2.2,0,,9472,64875,LANES=1 netlist c0444cb34903; all 3870 lane and emitter flops scripted; worst displacement 0.000 um; ideal clocks; cells without macros and taps
grid-1,2026-12-23,grid,40.7,0,-1.7,0,,,,LANES=1 netlist c0444cb34903; M8 and M9 at 10.8 um and macro M5 0.12 and M6 0.288 at 2.7 um; static drop 1.27 % VDD and 1.14 % VSS without the clock tree's power; ideal clocks
route-1,2026-12-22,detail_route,24.3,0,7.0,0,12,,,one lane placed at 23:12; macros moved onto the M4 grid after the supply grid by a scratch script; flow extraction; the 12 markers are supply shorts from that move
route-2,2026-12-22,signoff,33.4,0,10.4,0,12,9574.0,68416,same database after memory clock buffers and port buffers; sign-off slack electrical and clocks pass; routing drc and lvs not run
route-3,2026-12-23,signoff,35.1,0,5.6,0,0,10133.2,72115,one lane placed at 23:28 and rebuilt from the macro stage with macros on the M4 grid (scratch); router 697 then 0 on a second call; 2 slew pins over at SS; 18 scripted registers over 1 um
route-4,2026-12-23,signoff,30.2,0,4.8,0,0,10075.0,71481,scripted registers held through repair and slew margin 15%; 0 registers over 1 um; router 633 then 44 then 0; 5 slew pins over at SS (355 ps)
eco-1,2026-12-23,eco,4.7,0,11.3,,0,,,signoff-1 layout (netlist c0444cb34903) with flow extraction; 2 buffers; 0 slew pins over at SS in the flow and in sign-off electrical (worst 287.6 ps); flow two-corner slacks; route-4 layout with its sign-off SPEF also 5 pins to 0 with 2 buffers
signoff-1,2026-12-23,signoff,35.1,0,5.6,0,0,10133.2,72115,first whole sign-off; every check passes but IR drop (3.32% VSS) and 2 slew pins; pending rows still listed
signoff-2,2026-12-23,signoff,38.9,0,12.9,0,0,10121.7,71986,strengthened grid and memories on M4 tracks; IR drop 1.54%; 0 slew pins; fails only on three pending rows that cover nothing; recorded
signoff-3,2026-12-23,signoff,38.9,0,12.9,0,0,10121.7,71986,ECO output of the make route layout (no repair needed); empty pending list; SIGNOFF PASS
signoff-4,2026-12-23,signoff,38.9,0,12.9,0,0,10121.7,71986,clean checkout of ca8805e with the outline goal (die 25307.7 of 25308 um2); SIGNOFF PASS; own checks pass
route-5,2026-12-23,detail_route,-100.7,-460.8,10.1,16636,1482,,58053,lane schedule change (commit 478bf28); synthesis mapped the split network to FAx1; not converging and stopped before the ECO stage
route-6,2026-12-23,detail_route,23.9,0,12.5,13982,0,14891,61241,lane schedule change with FAx1 kept out; routed clean but 57.15% starting utilization in the frozen outline; not taken
signoff-5,2026-12-23,signoff,38.9,0,12.9,0,0,10121.7,71986,release 1.0 on commit 4bf864c (tag v1.0): make signoff from a clean build and the release run both SIGNOFF PASS; own checks and views-check pass
synth-area-1,2026-12-23,synthesis,,,,,,6942.4,53547,release 1.1 synthesis (T9): xp cells in use and the longer search on the RTL of v1.0; estimate misses the clock by 8 ps; 6467 inverters against 12763; cell area without macros; cells with macros
outline-1a,2026-12-23,eco,13.4,0,13.3,,0,,,ring 0.27/0.216 um with the 1.0 netlist; square core; die 24102.5 um2; flow extraction
outline-1b,2026-12-23,eco,4.8,0,11.9,,26,,,ring 0.27/0.216 um with the free-policy netlist (T5); die 23585.5 um2; 26 router violations left; not taken
outline-1c,2026-12-23,columns,,,,,,,,xp netlist in a square core 147.582 um wide; lane gap 44.618 um under the 45.79 um of the columns; stopped
outline-1d,2026-12-23,eco,26.4,0,13.3,,0,,,xp netlist; width set to 150.498 um; channel 10.8 um; die 22005.6 um2
outline-1e,2026-12-23,detail_route,,,,,1457,,,derived core shape; reorder-buffer column on the site grid; 1457 violations at the column's pins
outline-1f,2026-12-23,eco,22.5,0,11.8,,0,,,column on its 1.0 track offset; die 22296.9 um2; layout of ec128d6
outline-1g,2026-12-23,eco,30.8,0,10.1,,0,,,east strip 12.96 um and 622 input port buffers; die 22063.4 um2; layout of 562408d
signoff-6,2026-12-23,signoff,34.8,0,6.7,0,0,9202.6,53541,clean clone of ec128d6 (die 22296.9 um2); every check passes but record (figures of 1.0 recorded); own checks pass
signoff-7,2026-12-23,signoff,41.1,0,7.5,0,0,9091.3,53541,release 1.1 on commit 562408d: make signoff from a clean clone and the release run both SIGNOFF PASS; die 22063.4 um2; own checks and views-check with the model comparison pass
views-2,2026-12-23,views,,,,,,,,release 1.1 views of signoff-7; models within 0.76 ps of flat timing at SS and FF (tolerance 2 ps); 1.0 views failed on 20 inputs by up to 3.9 ps
box-only-1,2026-12-23,eco,30.8,0,10.1,,0,,,ECO 1 on the routed 1.1 database (start DEF equal to signoff-7's); 9 cells added; 64 fillers removed; 0 start cells moved; 27 nets opened and rerouted; flow extraction; first partial sign-off failed parasitics on ctrl_held[34] (unescaped name); fixed
signoff-8,2026-12-23,signoff,41.1,0,7.5,0,0,9093.0,54221,"release 1.2 on commit 8c45145: make signoff from a clean clone SIGNOFF PASS for csx (27) and csx-eco (28); release runs PASS (29 and 30, lock and record compared); ECO 9 cells added; 0 moved; 39 nets with changed wires; own checks; views-check; ECO mutants 22 caught and 2 proved; cells are those of the patched RTL's synthesis"
speed-grade-1,2026-12-23,trial,24.5,0,11.8,0,0,,,trials at 0.833 ns on the folded RTL: release 1.2's layout at 0.833 ns fails 499 of 24181 endpoints (worst -34.9 ps); first synthesis starts at 56.05% (over 56.0%); output budgets on virtual clocks in synthesis give 55.95%; tree's port arrival stepped back to 1.2's (port-latency PASS); routed figures by flow extraction
signoff-9,2026-12-23,signoff,34.3,0,11.2,0,0,9426.9,54476,release 1.3 candidate on commit 4f762b8 from a clean clone: csx FAIL (crossings: box_only copy not listed) and csx-1g2 FAIL (crossings; locked bench's box-only run fails at 0.833 ns by a race of its bookkeeping; gatesim coverage mutants stop on it); frozen PASS; own checks PASS; setup +95.5 ps at 0.909 ns
signoff-10,2026-12-23,signoff,34.3,0,11.2,0,0,9426.9,54476,release 1.3 candidate on commit 55adbf8 from a clean clone: SIGNOFF PASS csx (27) and SIGNOFF OPEN csx-1g2 (24 passed; open on the locked bench's box-only run at 0.833 ns and the checks that stop on it); frozen 0 changes; own checks PASS incl. port-latency; release runs not made
race-1,2026-12-24,simulation,,,,,,,,"locked bench reset parts 4 and 5 over seeds 1-60 at 0.833 and 0.909 ns with a bound probe: 61 of 120 fail at 0.833 ns, all with curve_ready rising before the CTRL read ends, none fail the race at 0.909 ns (3 fail the bench's mixed-case goal); with the read beside the release (proposed patch) no race failure and all 12 bench runs pass at both periods"
signoff-11,2026-12-24,signoff,34.3,0,11.2,0,0,9426.9,54476,"release 1.3 on commit 80013d1 from a clean clone beside the lock on a new machine: SIGNOFF PASS csx (28) and SIGNOFF OPEN csx-1g2 (25 passed; open on the tb/pending rows of the locked bench's race); runs/signoff.csv unchanged by --record; own checks PASS incl. views-compare over the model tables and the box-only read proof; release runs: csx PASS (29, record compared), csx-1g2 FAIL on the four pending checks only"
race-2,2026-12-24,simulation,,,,,,,,"corrected locked bench (read and note of the curve on offer side by side) reset parts 4 and 5 over seeds 1-60 at 0.833 and 0.909 ns with the bound probe, commit 474a089: 0 of 240 fail on the race's message (61 at 0.833 ns still see curve_ready first); 4 fail the bench's mixed-case goal (part 4: 1 of 60 at 0.833 ns, 3 of 60 at 0.909 ns)"
signoff-12,2026-12-24,signoff,34.3,0,11.2,0,0,9426.9,54476,"release 1.3.1 on commit dd64951 from a clean clone beside the lock with the corrected locked bench and empty tb/pending: SIGNOFF PASS csx (28) and SIGNOFF PASS csx-1g2 (29; bench 16/16, gatesim 24/24, coverage 97.9/96.5, mutants 100/90 at 0.833 ns); routed DEF sha256 equal to signoff-11's; runs/signoff.csv unchanged by --record; own checks PASS; release runs: csx PASS (29) and csx-1g2 PASS (30), record 19/19 each"
synth-2l,2026-12-24,synthesis,-65,,,,,,80239,"two lanes at 0.909 ns, five builds (seeds and effort): estimates missed the clock by 65 to 242 ps; build of seed 1 taken (80,239 cells, 16,110 registers, 17,486.0 um2 with macros); the one-lane netlist stays byte-identical (c0a2e0f5...)"
place-2l-1,2026-12-24,placement,27.8,0,16.8,2,,,,"two-lane derivative placed at 0.909 ns in its sized outline, then fixed at 184.140 x 185.220 um (3,410 sites x 686 rows, start 55.92%); 7,740 registers on site; trial global route 2 tracks over, 0 in the final report; floor check PASS and seen to fail on three bad inputs"
lanes-1,2026-12-24,simulation,,,,,,,,"proposed bench change for two lanes: patched bench 12/12 at one lane (0.833, 0.909 ns) and two lanes (0.909 ns), patched gate check 12/12 at one and two lanes; faults: dispatch ignoring room and lane 1's gate held open caught by the patched bench, passed by the locked one"
signoff-2l-1,2026-12-24,signoff,37.8,0,11.4,0,0,13533.1,80231,"first full pass of csx-2l on commit 4d3e108: SIGNOFF FAIL (27 passed; ir 26.5% at the reorder-buffer macros, which no M7 strap crossed; record has no row yet); bench 16/16, gatesim 24/24, coverage 99.4/99.5, mutants 96.7/85 on the locked bench alone; 103.4 mW"
signoff-2l-1b,2026-12-24,signoff,35.7,0,11.9,0,0,,,"csx-2l rebuilt on commit 0facb61 with M7 straps over the reorder-buffer column: partial runs only, power and ir PASS (drop 0.98% VDD, 1.07% VSS, 102.9 mW) and grid, routing, drc, lvs, slack PASS; no whole sign-off yet"
signoff-13,2026-12-24,signoff,34.3,0,11.2,0,0,9426.9,54476,"clean clone of 0facb61 (two-lane flow and grid rule in place), make signoff THREADS=10: routed DEF b5a0f995 and netlist c0a2e0f5 as signoff-12; SIGNOFF PASS csx (29) and SIGNOFF PASS csx-1g2 (30), record 19/19 each; own checks, views, port latency, slack reports and proofs PASS; stopped at the derivative's GDS merge, whose DEF (4c18f55f) equals the working build's"
mutants-2l-2,2026-12-25,simulation,,,,,,,,"csx-2l on the new locked bench (partial sign-off, lock to mutants and gatesim): bench 16/16, gatesim 24/24, coverage 99.4/99.5, mutants 96.7/90; mutant 100 now caught by the locked fill run; survivors 4, 92 and 102 each a patch that make unit-faults or bench-lanes-faults must see fail (all caught); csx on the same bench: 97.9/96.5 and 100/90 as release 1.3.1"
signoff-14,2026-12-25,signoff,35.7,0,11.9,0,0,13468.7,80231,"release 2.0 candidate, clean clone of 8f4f2db on the new lock, make signoff THREADS=10 --record, 229 min: SIGNOFF PASS csx (28), csx-1g2 (29) and csx-2l (28); one-lane DEF b5a0f995 and its record rows unchanged (setup +95.5/+34.3 ps, hold +11.2 ps); csx-2l DEF 4c18f55f: setup +35.7 ps, hold +11.9 ps, drop 1.07%, 102.9 mW, 80,231 synthesized and 101,941 placed cells, coverage 99.4/99.5, mutants 96.7/90, 7,740 registers on site; own checks, views of both products and model comparisons pass; release runs side by side: csx PASS (29), csx-1g2 PASS (30), csx-2l PASS (29), record 19/19 each; tag v2.0 on 8f4f2db"
power-2l-0,2026-12-25,power,,,,,,,,"release 2.0's csx-2l (DEF 4c18f55f) by unit from signoff-14's power check: memories 52.1 of 102.9 mW (register files' clock pins 23.7 mW), clock tree 6.5 mW, 8,370 free-running registers; idle after reset 40.2 mW from the views, 56.2 mW with the assumed memory power; the same timer script gives 102.93 mW on the workload"
power-2l-1,2026-12-25,power,,,,,,,,"levers of release 2.1 on routed layouts, power check each: memory gates 93.87 mW (DEF 099eb173), with register gates 86.79 mW (8a4ecfd8), signoff-2l-21's layout 86.47 mW (ef67d7bd); register gates take 484 um2 off the mean of three synthesis seeds; idle 23.5 mW with the assumed memory power; macro clock arrival not held to 2.0's (-67 to +23 ps at SS)"
signoff-2l-21,2026-12-25,signoff,23.5,0,11.1,0,0,13514.4,74982,"commit 3b22bae, make 2l-signoff --record, 90 min: SIGNOFF FAIL csx-2l, 28 passed, rtl failed on the frame buffer's array written on three clocks (fixed in c3a8fdb); frozen 7/7; 86.47 mW; drop 1.09%; coverage 99.4/98.8; mutants 93.3/90 (survivor 12 on the register-file model's collision arm)"
signoff-2l-22,2026-12-25,signoff,28.0,0,11.1,0,0,13851.7,71959,"commit 63c42b9, make 2l-signoff --record, 59 min: SIGNOFF PASS csx-2l (29, frozen 7/7 against release 2.0); DEF fceba3f7; 87.89 mW on the workload (102.88 in 2.0, target 92.6); setup +28.0 ps, hold +11.1 ps, drop 1.10%, port skew 35.0 ps; coverage 99.4/98.9; mutants 96.7/90 (survivors 4, 91, 101 as in 2.0); own checks pass (interface arrivals within 4.4 ps of 2.0, 7,740 registers on site, scan 32/32 after 50cc805, SLVT 23.0%, views); idle 23.8 mW"
ci-21,2026-12-25,ci,,,,,,,,".ci/run with an empty HOME on a fresh clone of b5b90d0, idle machine: 30 passed, 0 failed in 43.6 min (gate table, memory and register gate proofs, two-lane unit benches with the define among them); derivative netlist e435dd6f and placed DEF equal to signoff-2l-22's"
signoff-15,2026-12-26,signoff,31.4,0,11.4,0,0,9651.9,53605,"layouts of commit 502b78f (curve_ready cleared from the reset stage before rst_core), fresh build, make signoff THREADS=12 --record, 86 min: SIGNOFF PASS csx (+73.8 ps), csx-1g2 (+31.4 ps, frozen 7/7 vs 1.2), csx-2l (+26.7 ps, hold +8.8 ps, 87.43 mW, frozen 7/7 vs 2.0, port skew 44.7 ps); one-lane DEF 5fc28698, netlist e178eb41; derivative DEF 74038110; port-latency PASS; box-only mutants FAIL on the list (fixed in 1f02a8a, then 24 mutants, 22 caught, 2 proved); 2l-interface-latency FAIL (records +6.65 ps and frame -5.33 ps at SS, curve hold +13 to +25 ps at SS, models differ by up to 141 ps)"
ci-22,2026-12-26,ci,,,,,,,,".ci/run with an empty HOME on a fresh clone of 6cdbc8b, idle machine, steps one after another: 32 passed, 0 failed in 1,923 s (32.1 min) against the 20-minute aim; 2l-verify 13.3 min, reg-gate-proof 4.4 min, bench 3.3 min"
ci-23,2026-12-26,ci,,,,,,,,".ci/run with an empty HOME on a fresh clone of 0457062, idle machine, quick steps first then three chains side by side: 32 passed, 0 failed in 879 s (14.7 min), peak memory about 15 GB; both netlists and placed DEFs equal run signoff-15's"
