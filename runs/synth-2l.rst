Synthesis of the two-lane derivative
====================================

The derivative ``csx-2l`` is synthesized from the release 1.3.1 RTL with
``LANES`` = 2 at 0.909 ns (``make 2l-synth``, ``tools/synth.tcl``, four
threads, about 80 s a build). The one-lane build synthesizes at 0.833 ns and
its estimate meets that clock with 2 ps to spare. At two lanes the same
script's estimate missed 0.909 ns by 242 ps, and the synthesis then relaxed the
whole clock. The latest path was the converter's fixed-point value into the
issue stage's largest-magnitude compare, which meets 0.833 ns at one lane, so
no single path was out of reach. The search result varies with the build's
seed and effort, and five builds were measured before the derivative's
settings were chosen.

Builds
------

Cells and area include the eight macros (7,348.0 um2). Every build has
16,110 registers. The estimate is the synthesis's own of the layout.

=====  ==================================  ======  ========  =========  ==================
build  change from the one-lane script     cells   area      inverters  estimate at 0.909
                                                   (um2)
=====  ==================================  ======  ========  =========  ==================
S0     none                                77,619  17,325.5  10,730     missed by 242 ps
S1     seed 1                              80,239  17,486.0  11,465     missed by 65 ps
S2     best of four seeds                  75,421  17,198.8  9,802      missed by 178 ps
S3     best of eight seeds                 75,808  17,238.4  9,958      missed by 87 ps
S4     none, clock at 0.833 ns             78,439  17,354.1  10,502     missed by 197 ps
=====  ==================================  ======  ========  =========  ==================

In S2 and S3 the synthesis keeps the build that rates best by period and area
together, not by the clock alone. S1 is the derivative's synthesis
(``SYNTH_SEED`` = 1 in the derivative's make variables). It costs 161 um2
more than S0 and 288 um2 more than S2, about 0.5% to 0.9% of the core at
56%, for the nearest estimate to the clock. Its latest path runs from lane 1's
emitter points register into ``s1_ends``.

Against the plan
----------------

The plan counted 77,711 cells at two lanes in its trial synthesis and plans
about 78,000. S1 has 80,239 (3% over), against the limits' ``cells`` of
156,000. Its floorplan report (run place-2l-1) gives the area figures.

===================  ============  ==========
item                 plan (um2)    S1 (um2)
===================  ============  ==========
standard cells       about 10,200  10,315.6
scan growth          about 1,174   1,174.4
taps and end caps    about 190     159.6
macros               7,348.0       7,348.0
total                about 18,910  18,997.6
core at 56%          about 33,800  33,922.6
===================  ============  ==========

The one-lane netlist, synthesized by the same script without a seed, is
byte-identical to run signoff-12's (sha256 ``c0a2e0f5...``).

Placed and routed timing of S1 is in runs place-2l-1 and signoff-2l-1.
