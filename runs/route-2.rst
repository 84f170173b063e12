Route 2: clock slew at the memories and unbuffered ports
==========================================================

The one-lane placed database of 23:12, with its macros moved onto the M4 grid
as in route 1, went through every layout stage to ``final.def`` and
``final.gds``, and then through ``signoff run signoff/csx.toml --only
slack,electrical,clocks``. Every setup and hold item passed. Two items
failed:

.. code-block:: text

   fail slew/func/TT: 87.836 ps (at most 60), u_rob.bank_wdata[251]$_DFF_P_/CLK; 93 of 10735 pins over
   fail port_buffers: 152 ports meet logic with no buffer or pad between: cfg_addr[4], ...

Cause
-----

The memories' clock pins are taken off their nets before the tree is built
and joined to the register tree afterwards. The first version joined each pin
to the nearest leaf net. Each reorder-buffer macro has two clock pins of
25 fF, so four leaves each gained 50 fF on top of their registers, and their
edges slowed past the 60 ps limit at the typical corner. The 93 pins over the
limit are the registers on those four leaves.

Repair had buffered the ports with large fanout, and left the other 152
ports driving logic directly.

Fix
---

Each memory now gets a copy of its nearest leaf buffer, driven from the
leaf's parent net, so that it sees the leaf's insertion delay and the leaf
keeps its load. Every port gets a ``BUFx2_ASAP7_75t_L`` by ``buffer_ports``
before the tree is built.

=============================  ==============  ==============
sign-off figure                before          after
=============================  ==============  ==============
setup slack, func SS           +32.4 ps        +33.4 ps
hold slack, func FF            +5.5 ps         +10.4 ps
clock pin slew, TT             87.8 ps         36.6 ps
clock skew                     43.2 ps         21.0 ps
port register skew, SS         31.0 ps         10.1 ps
ports without a buffer         152             0
=============================  ==============  ==============

Both runs left the 12 supply shorts of route 1 in the router's report, and
the groups ``routing``, ``drc`` and ``lvs`` were not run. The layout after the
fix has 68,416 cells (9,574 um2 without macros, fill and taps).
