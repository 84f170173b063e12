run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synth-trial-1,2026-12-22,synthesis,-164.6,-129110,,,,7376,53876,LANES=1 on RTL 872d476314e7; netlist timing without layout; cell area without macros; cells with macros
synth-trial-2,2026-12-22,synthesis,-182.0,-182586,,,,10620,77711,LANES=2 on RTL 872d476314e7; over 70000 cells so the rule gives LANES=1
synth-trial-3,2026-12-22,synthesis,-227.7,-329993,,,,13940,103316,LANES=3 on RTL 872d476314e7
synth-2,2026-12-22,synthesis,-221.7,-206671,,,,11520,85148,LANES=2 on RTL 30738bef4cec; equiv equivalent; early sdc constrained exceptions pass
