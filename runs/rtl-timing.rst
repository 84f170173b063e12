RTL changes after the trial synthesis
=====================================

The trial synthesis (runs/synth-trial.rst) timed the netlist without wires
and listed four groups of paths that only an RTL change could mend. Each was
changed in the RTL, rechecked by its unit testbench against the reference
model, and then judged at placement and at sign-off.

Report lines that called for the changes::

   Endpoint g_lane[0].u_emit.s1_bend[33]$_DFFE_PP_/D, slack -291.7557, from g_lane[0].u_lane.hold_valid$_DFFE_PP_/CLK
   u_issue.s1_tol_shift[9]        -> u_issue.out_depth[0]                        -181.0 ps
   u_convert.s1_frame[3]          -> u_convert.g_value[9].u_fixed.fixed[24]      -145.1 ps  (467 endpoints)
   frame_ready (port, 45% budget) -> u_frame_buf.entry[2][4]                     -128.4 ps  (303 endpoints)

===========================  =====================================================  ====================================
path                         change                                                 result
===========================  =====================================================  ====================================
lane leaf select to emitter  the emitter registers the leaf in ``s0`` before any    unit synthesis -131 ps to -26 ps;
                             arithmetic and keeps its spare record behind stage 3   one more cycle in the emitter
tolerance to depth           T, 4T and 16T are registered in the issue stage's      estimated-wire slack -126 ps to
                             first cycle, and the difference maximum compares all   +11 ps
                             pairs at once
frame exponent to shifters   F is found a stage earlier and copied per point; the   estimated-wire slack -114 ps to
                             shift amounts are registered; three converter stages   -44 ps; one more cycle
``frame_ready`` fan-out      two port-facing entries with four registered select    estimated-wire slack -350 ps to
                             copies, so the port loads seven flops                  +243 ps
===========================  =====================================================  ====================================

The two added cycles leave the unsplit latency at 17 cycles (run signoff-1),
inside the limit of 20. The
lane loop (``cur_points`` back to itself, -122 ps without wires) was left as
written: repair at detailed placement closes it once the adders' fan-outs are
sized, and the lane is still its own critical loop after routing.

=================================  ==================  ==================
figure                             before (place-1b)   after (signoff-1)
=================================  ==================  ==================
worst setup slack at SS            -14.0 ps, placed    +35.1 ps, routed
lanes                              2                   1
=================================  ==================  ==================

The two columns differ in lane count as well, so the table shows where the
design went, not the effect of each change alone. Synthesis still warns that a
read in ``csx_rob.sv`` can pass the end of a one-entry vector. With one lane
the rotating priority never leaves zero, so the read never does, but the
netlist may give any value there.
