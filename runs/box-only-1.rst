Box-only 1: ECO 1 on the routed 1.1 database
=============================================

ECO 1 adds ``CTRL.box_only`` to the signed-off layout of release 1.1 by the
script ``eco/box_only.tcl`` and two routing stages. The start database is the
routed database that ``make route`` rebuilds at the frozen flow. Its DEF
hashed to ``03fd5688...4119``, the hash of run signoff-7, so the ECO ran on the
signed-off layout.

The start check was seen to fail. In a clone of the repository, the start DEF
with one register (``u_regs.reg_max_depth[1]``) moved by one site stopped
make before the ECO::

   build/pnr/eco.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match
   build/pnr/eco.def is not the routed layout of release 1.1 (eco/start.sha256)
   make: *** [eco/eco.mk:35: eco-start-check] Error 1

Edit and placement
------------------

The script finds every gate that it reuses by its register and checks its
kind, adds nine cells and 9 nets, and places each cell on the nearest run of
filler-only sites beside the cell that it serves (doc/floorplan.rst, "ECO 1
cells")::

   cells added: 9
   fillers removed: 64 (FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R)
   fillers added: 8
   start cells moved: 0
   nets rerouted: 27

The wires of the 27 nets on a new cell were removed, incremental global
routing rerouted them, and the detailed router met 14 violations in its first
pass and none after its third, in about 2 s. Equivalence of the netlist after
global routing with the patched RTL, with scan held off, was proven by the
project's equivalence tool before routing.

First sign-off and fix
----------------------

A partial sign-off of ``signoff/csx_eco.toml`` (everything but the bench,
coverage, mutants, gate simulation and power) passed 19 checks and failed
one::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 5 of 70379 loaded nets have no or partial parasitics (unrouted or open?):
         clknet_leaf_0_clk_cfg, eco_ctrl_held_34_n, eco_ctrl_held_34_next, eco_reg_box_only_n, net13532

All five nets touch ``ctrl_held[34]``. The script had named it with plain
brackets, while synthesis stores bus indices in instance names escaped
(``u_regs.ctrl_held\[33\]$_DFFE_PP_``). The DEF then carried a name that the
extraction read as a bus bit, so the instance's pins lost their parasitics.
The flop is now named with escaped brackets. Routing, DRC, LVS, equivalence
with the patched RTL and with its synthesis, crossings, structure, the frozen
comparison and timing passed in the same run.

Figures
-------

The flow's own extraction gives the same worst slacks as on 1.1, because no
new path comes near them:

=======================  ==========  ==========
figure                   1.1         ECO 1
=======================  ==========  ==========
setup SS                 +30.8 ps    +30.8 ps
hold SS                  +26.3 ps    +26.3 ps
setup FF                 +240.8 ps   +240.7 ps
hold FF                  +10.1 ps    +10.1 ps
pins over a limit, SS    0           0
=======================  ==========  ==========

The worst paths through the new cells, setup at SS and hold at FF
(``eco.rpt``, flow extraction):

================================================  ===========  ==========
endpoint                                          setup SS     hold FF
================================================  ===========  ==========
``u_regs.reg_box_only/D`` (``clk_cfg``)           +1480.8 ps   +19.4 ps
``u_regs.ctrl_held[34]/D`` (``clk_cfg``)          +3511.0 ps   +29.4 ps
``u_regs.ctrl_held[34]/SI`` (``clk_cfg``)                      +25.3 ps
``u_regs.box_only/D`` (``clk_core``)              +257.9 ps    +56.7 ps
``u_issue.out_mode/D`` (``clk_core``)             +584.0 ps    +41.9 ps
``u_regs.cfg_rdata[2]/D`` (``clk_cfg``)           +1399.0 ps   +52.4 ps
================================================  ===========  ==========

On the ECO's layout the floorplan check, the four-state reset run on the
patched RTL, the scan shift through all 32 chains (chain 0 with 181 flops,
chain 1 with 365) and the Vt mix (SLVT 15.1%) passed (``make eco-checks``).
The views were built from the ECO's layout and read back, and the timing
models agreed with flat timing within 0.77 ps at SS and FF
(``make eco-views``). ``make eco-proof`` proved both reset mutants of the
core's copy equivalent and found the counterexample of the inverted copy.
