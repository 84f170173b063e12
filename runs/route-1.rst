Route 1: macro pins off the routing grid
=========================================

The first routes took the placed databases through the clock tree, global
route and detailed route with ``flow/cts.tcl``, ``flow/global_route.tcl`` and
``flow/detail_route.tcl`` in ``build/route``, four threads each. The first
placed database still held two lanes. The router stopped on it before its
first iteration:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_lane\[1\].u_lane.u_store.g_macro\[0\].u_ram/rd_out[0] (fakeram7_64x256).
   2074 pins have none (...). 2074 pins of blocks lie on no track of their layer
   (place_macro puts them on tracks), or fixed metal shuts them in.

Cause
-----

Every signal pin of both memories is an M4 rectangle whose centre lies 60 nm
from the macro's lower edge (upper edge when the macro is flipped in y), on a
pitch that is a multiple of the M4 track pitch of 48 nm. The M4 tracks start
at 12 nm, so a macro's pins lie on tracks only where its y is a multiple of
48 nm (unflipped) or 24 nm past one (flipped). The macro stage places every
macro with ``place_macro -exact`` at positions snapped to the site or row
grid, which leaves the pins 12 to 36 nm off their tracks.

On the one-lane database with only the store macros moved onto the grid, the
route ran but left 2,571 violations. 942 of them were ``RightWayOnGridOnly``
on M4 and most of the rest sat along the reorder-buffer macros' pin edge at
x = 129.7 um. With all six macros moved, 12 were left.

Fix
---

For these runs a scratch script moved each macro down onto the M4 grid after
placement (12 to 36 nm) and legalized the cells around it. The 12 violations
that were left are shorts between VSS and the reorder-buffer macros at their
lower edges, where the grid's vias to the macros' supply pins had been made
before the macros moved. The lasting fix belongs in the macro stage: snap each
macro's y to the M4 pin grid before the grid is built. Route 3 was made that
way.

=============================================  ==========  =========
database                                       violations  left at
=============================================  ==========  =========
two lanes, macros as placed                    stopped     DRT-0073
one lane, store macros moved                   2,571       4 rounds
one lane, all macros moved after the grid      12          7 rounds
=============================================  ==========  =========

Timing of the last of these, on extracted wires in the flow, was +24.3 ps of
setup slack and +7.0 ps of hold slack, with no global-route overflow. Nothing
was signed off from these runs.
