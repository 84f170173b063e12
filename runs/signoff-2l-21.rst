Signoff 2l-21: the first whole sign-off of release 2.1's derivative
===================================================================

The working tree at commit ``3b22bae`` ran ``make 2l-signoff THREADS=10
SIGNOFF_FLAGS=--record`` from 11:21 to 12:52 (90 minutes) beside the
project's own checks of the same layout. The routed DEF was built by the
same commit in a second checkout and copied into the build, so make only
merged its GDS.

::

   ef67d7bdc6846fd0994e0fe8e730bff1ce080d9ccf088377b15dcf87cb433c55  build/2l/pnr/eco.def
   74f897e545c256242b0a52def9cdec7a986d7c322c7b2e53a2c18428c254f711  build/2l/synth/csx.v

Verdict
-------

::

   ERROR rtl          0 of 1 items passed, 727 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   SIGNOFF FAIL csx-2l (not signed off): 28 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, the frozen table among them (7 of 7 against
release 2.0's rebuilt layout). The ``rtl`` check reads the RTL into word
cells and maps its arrays to flops. The frame buffer's four entries were one
array in the RTL, and with the define two of them are written on their own
gated clocks, so the array had write ports on three clocks, stayed a memory
(``Not mapping memory \u_frame_buf.entry ... write clock 4 is incompatible
with other clocks``, in Yosys's own run of the same steps) and could not be
compared. Commit ``c3a8fdb`` gives each gated queue entry a register of
its own; the same steps then leave no memory. The ``--record`` of this run
wrote ``csx-2l``'s rows of ``runs/signoff.csv``, which the next whole run
writes again.

Figures
-------

============================  ===========  ===========
figure                        release 2.0  this run   
============================  ===========  ===========
power on the workload, SS     102.88 mW    86.47 mW   
internal power                63.30 mW     48.61 mW   
switching power               21.07 mW     19.22 mW   
leakage power                 2.52 mW      2.65 mW    
clock power                   6.54 mW      5.41 mW    
sequential power              22.76 mW     18.69 mW   
combinational power           21.46 mW     21.04 mW   
macro power                   52.13 mW     41.33 mW   
setup slack, func, SS         +35.7 ps     +23.5 ps   
hold slack, FF                +11.9 ps     +11.1 ps   
static drop, worse rail       1.07%        1.09%      
port skew, ``clk_core``       9.6 ps       26.5 ps    
worst clock slew              35.7 ps      34.7 ps    
synthesized cells             80,231       74,982     
placed cells                  101,941      101,358    
coverage, lines               99.4%        99.4%      
coverage, branches            99.5%        98.8%      
mutants, all                  96.7%        93.3%      
mutants, control              90%          90%        
============================  ===========  ===========

The port skew limit is 45.5 ps (5% of the period). Power is 16.0% below
release 2.0 and 6.1 mW under the target of 92.6 mW.

Mutant survivors
----------------

Four of the sign-off's draw survive. Three match release 2.0's and are
caught by the project's own tests (run mutants-2l-2): survivor 4 (bit 1 of
``queue_stored`` stuck at 0) by ``make unit-faults``, and survivors 91 and
101 (lane 0's ``hold_valid`` and lane 1's ``in_valid`` stuck at 1 in the
lane gate's enable) by ``make bench-lanes-faults``. Survivor 12 is new: bit
23 of bank 0's low register file inverted on the arm of its model that
returns unknown data when a read meets a write of the same word. The same
inversion on the model's ordinary read arm fails the reorder-buffer unit
bench (tried by hand). The reorder buffer marks a slot valid at the edge
that writes it and reads it one edge later at the earliest, so that arm is
never taken and the mutant is equivalent in use. No check yet shows that no
run takes it.
