ECO 1: slew repair on the routed layout
=======================================

Sign-off run signoff-1 left two pins over the 0.32 ns slew limit at SS, and
route 4 left five. All of them are on nets from lane registers at x = 80 to
83 um to gates at x = 123 um, east of the store macro. The register's
``SDFHx1`` drives about 24 fF, nearly all of it the wire over the macro, so
the slew is already high at its own output pin. The scripted registers hold
their cell and site, and repair in the routing stages works on estimated
wires, on which these nets stay under the limit.

The new stage ``flow/eco.tcl`` runs after the finish stage on ``final.odb``.
It reads the SPEF named by ``ECO_SPEF`` where one is given and always
extracts the wires as the finish stage does, then repairs every net with a pin
over a slew or capacitance limit at SS in either view. A combinational driver
is resized to the smallest larger cell of its kind that leaves 15% of the
slew limit. Any other driver gets a ``BUFx4_ASAP7_75t_L`` that takes over the
loads more than 10 um away. The buffer is placed beside the driver, because
the wire's capacitance and not its resistance sets the slew, so a buffer at
the far end would leave the register with the same load. Every other cell is
LOCKED through legalization, only the touched nets are routed again, and the
stage writes ``eco.odb``, ``eco.def``, ``eco.v`` and ``eco.rpt``. The make
rules stream the GDS and the picture from ``eco.def``.

Both runs were made on copies in ``build/eco``. The first is the signoff-1
layout (netlist ``c0444cb34903``) with the flow's extraction. The second is
the route-4 layout with sign-off's SPEF of that layout.

.. code-block:: text

   before, flow extraction: 5 pins over a limit at SS
     _067120_/A                      slew    338.71   320.00
   buffered 1 loads of _005136_ with eco_buffer20684
   buffered 1 loads of _004681_ with eco_buffer20685
   after, flow extraction: 0 pins over a limit at SS
   router violations: 0

==================================  ==============  ==============  ==============  ==============
figure                              signoff-1       after ECO       route 4         after ECO
==================================  ==============  ==============  ==============  ==============
pins over, sign-off or its SPEF     2 (331.2 ps)    0 (287.6 ps)    5 (355.8 ps)    not run
pins over, flow extraction          5 (338.7 ps)    0               6 (364.8 ps)    0
buffers added                                       2                               2
setup, SS (flow)                    +4.7 ps         +4.7 ps         -3.0 ps         -3.0 ps
hold, SS (flow)                     +19.6 ps        +19.6 ps        +23.8 ps        +23.8 ps
setup, FF (flow)                    +226.3 ps       +226.3 ps       +244.7 ps       +244.7 ps
hold, FF (flow)                     +11.3 ps        +11.3 ps        +10.5 ps        +10.5 ps
router violations                   0               0               0               0
stage run time                                      9 s                             10 s
==================================  ==============  ==============  ==============  ==============

The flow's figures come from one session with both corners loaded. Its worst
setup path in both layouts is ``rst_core_n`` into ``u_rst_core_sync`` under
the port's ``set_max_delay``, which the ECO does not touch.

``signoff run signoff/csx.toml --only electrical,slack`` on the first run's
``eco.def`` and GDS passed every slew and capacitance item, with the worst
slew at SS 287.6 ps (``skid_points[458]/D``). Its electrical check still fails
on one item, the pending row for electrical, which now covers nothing:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 292 s
           fail pending/*: nothing fails under the pending row csx:electrical: remove the row
   PASS  slack        36 of 36 items passed, 293 s
   figures: period_ns=0.909 setup_slack_ns=0.011416 hold_slack_ns=0.005539

Its setup slack of +11.4 ps is the same reset path. It cannot be set against
the +35.1 ps of signoff-1, because the functional constraints have changed
since that run.

The stage stops with an error, after writing its views, when a pin is still
over a limit or the router leaves violations. It also stops when the SPEF
leaves drivers partly annotated, as a SPEF of another layout does (24,761 on
a trial with a later sign-off's SPEF), and when a line of the limit report
cannot be read or its count differs from the timer's.

Not run: sign-off on the route-4 ECO, and the sign-off groups ``routing``,
``drc``, ``lvs`` and ``placement`` on either ECO layout. The router's own
count and ``check_placement`` are the only layout checks made here.
