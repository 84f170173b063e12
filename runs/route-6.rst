Run route-6: lane schedule change without FAx1
==============================================

Run route-5 traced its failure to the full-adder cells that synthesis chose for
the split network. This run repeated it with ``FAx1`` kept out of synthesis and
repair, on the same RTL, in a clean clone with the change applied locally.

================================  =================  =============  =============
figure                            frozen RTL         route-5        route-6
                                  (signoff-4)
================================  =================  =============  =============
synthesized cells                 58,644             58,053         61,241
worst setup, synthesis            -120.2 ps          -61.2 ps       -104.4 ps
worst setup, global placement     -218.8 ps          -539.3 ps      -125.3 ps
starting utilization              55.87%             55.86%         57.15%
first global-route overflow       5,762 tracks       16,636 tracks  13,982 tracks
setup after global-route repair   +18.5 ps           -195.4 ps      +16.7 ps
router violations by call         697, 0             1,482 at end   503, 0
setup after detailed routing      +29.6 ps           -100.7 ps      +23.9 ps
hold after detailed routing       +12.8 ps           +10.1 ps       +12.5 ps
================================  =================  =============  =============

The slacks are the flow's own, on its extraction, with both corners loaded.
The layout routed clean and met timing, but the full adders' absence added
2,600 cells, and the starting utilization inside the frozen outline rose to
57.15%, more than one point above the specification's 56%, which the
floorplan check holds. The change buys throughput that no target asks for:
the hair workload's goal of eight cycles per depth-2 curve is met at five
cycles by the frozen RTL, whose steady state is 1, 8/3, 5 and 12 cycles per
curve at depths 0 to 3, against 1, 2, 5 and 11 with the change.

The RTL therefore stays frozen. The specification now gives the frozen lane's
schedule with its derivation, and the lane's bench measures the middle of the
stream, as its comment always said, against that schedule. The change and
these two runs stand in the design review as a finding with its measured
gain, open for a later revision.
