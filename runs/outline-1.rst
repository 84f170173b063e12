Outline 1: ring, netlist and core shape for release 1.1
=======================================================

Release 1.0 has a die of 25,307.7 um2 with a 2.16 um ring. These layouts
took the synthesis trials of run synth-area-1 through the flow with the ring
cut to one row (0.27 um) north and south and four sites (0.216 um) west and
east, each in a build folder of its own with the flow's four threads. The
placed figures are at detailed placement with ideal clocks. The routed figures
are the ECO stage's, from the flow's own extraction at SS and FF. The start
utilization is the floorplan stage's estimate; the floorplan check measured
55.14% on run f's placed cells.

===  =======  =============================================  ========  =====  ==========  ==========  ========  =======
run  netlist  floorplan                                      die       start  placed      router      setup SS  hold FF
                                                             (um2)     util.  setup (ps)  violations  (ps)      (ps)
===  =======  =============================================  ========  =====  ==========  ==========  ========  =======
a    T0       square core, channel 12.96 um                  24,102.5  55.98  +43.4       0           +13.4     +13.3
b    T5       square core, channel 12.96 um                  23,585.5  55.98  +32.8       26          +4.8      +11.9
c    T9       square core, channel 12.96 um                  21,980.1  55.99  stopped
d    T9       width set to 150.498 um, channel 10.8 um       22,005.6  55.92  +47.5       0           +26.4     +13.3
e    T9       derived shape, column on the site grid         22,296.9  55.25  +29.4       1,457
f    T9       derived shape, column on its 1.0 track offset  22,296.9  55.25  +29.4       0           +22.5     +11.8
g    T9       as f, east strip 12.96 um, input port buffers  22,063.4  55.84  +21.4       0           +30.8     +10.1
===  =======  =============================================  ========  =====  ==========  ==========  ========  =======

The ring alone (a) leaves the die 62.5 um2 above the target of 24,040 um2.
Run b left 26 router violations after the ECO stage and was not taken further.

With the xp netlist the square core (c) is 147.582 um wide, which leaves a
lane gap of 44.618 um between the store macros. The 16 value columns at a
pitch of 2.592 um with their halos need 45.79 um, so the column stage (before placement) found no
site for the emitter's control flops and stopped. The core's shape is
therefore derived from the macros where the area does not allow a square
(doc/floorplan.rst, "Core size"): at least as wide as the north band with a
lane gap that holds 1.0's placed band area at 1.0's density, and at least as
high as the reorder-buffer column. Run d first tried a narrower lane gap
(49.694 um, 70.4% placed density) and a channel of 10.8 um. It routed
clean, and the derived shape keeps that channel and a gap of at least
51.678 um.

Run e then left 1,457 violations, all on M4 and M5 along the reorder-buffer
column's west edge (metal spacing, shorts and end-of-line keep-outs on the
column's pins, marked "hemmed in by obstructions or supply wires"). The column
stood at x = 129.222 um, whose offset from the M5 tracks (0.048 um pitch) was
0.006 um against 0.018 um in release 1.0 (x = 133.218 um) and 0.024 um in run
d (x = 127.224 um). The macro stage now moves the column east onto release
1.0's offset on the 0.432 um period of the site, M3 and M5 grids, and run f
routed with no violation. Run f is the layout of commit ``ec128d6`` and of the
whole sign-off in run signoff-6.

Run g narrows the east strip from 15.12 to 12.96 um, so that the 56% area
sets the core's width (the review's finding FR2), and buffers every data
input at its pin. An input whose net ran far from its pin had a timing model
whose setup was up to 3.9 ps short of the flat timing, and a buffer placed
by the flow beside the pin was moved or replaced by later repair, so the 622
port buffers are kept from repair. Run g is the layout of commit ``562408d``
and of run signoff-7.

The register port's 348 flops lie between x = 5.0 and 52.1 um and within
8.1 um of the south edge in run f, beside their pins (x = 4.6 to 53.2 um).
In run d, without the region, they spread from 43.3 to 118.6 um.
