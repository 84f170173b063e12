Signoff 13: release 1.3.1 unchanged beside the two-lane derivative
==================================================================

A clean clone of commit ``0facb61`` beside the locked limits, with an empty
build folder, ran ``make signoff THREADS=10`` from 21:50. The commit holds
the two-lane derivative's flow, the settings hook and the generalized stage
scripts, the grid rule for macros between M7 pairs, the locked bench whose
``ID`` follows ``CSX_LANES`` and ``csx`` taking ``LANES`` from that define.
For about 54 minutes the machine also ran CI and a partial sign-off of the
derivative.

The one-lane layout is release 1.3.1's::

   b5a0f99545e5a90d4f9f838932f483b53a5954c6b86d5b1ba87e0043404a116c  build/pnr/eco.def
   c0a2e0f598abf330b5f522043ff238599440a4ff64ceeb56051b9efb71612383  build/synth/csx.v

These equal the routed DEF of runs signoff-11 and signoff-12 and the
synthesized netlist of signoff-12. Both configurations pass, and both compare
their figures with ``runs/signoff.csv`` (``record``: 19 of 19)::

   build/ref/build/pnr/eco.def: OK
   SIGNOFF PASS csx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS csx-1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup is +95.5 ps at 0.909 ns and +34.3 ps at 0.833 ns, hold +11.2 ps, and
power 73.0 mW and 78.4 mW, as in signoff-12. The frozen comparison against
release 1.2's slot passes (7 of 7).

The project's checks that followed passed: floorplan check, xprop (20
passed), scan shift (32 chains), SLVT 17.3%, the views with their read-back
(abstract, netlists in both modes, 4,196 model values within 2.0 ps at SS
and at FF), port latency (+2.48 ps at most against release 1.2) and the slack
reports at both periods (+34.31 ps setup, +11.16 ps hold).
The proofs followed and passed: the copy-reset proof (both reset mutants
proved, the inverted copy refuted), the box-only read proof (gated proved,
ungated refuted, an issued curve reached) and the box-only mutants (24
mutants, 22 caught, 2 proved).

The derivative's part then started. Its synthesis and layout in the clean
build gave the same netlist (``b67849ba...``) and the same routed DEF
(``4c18f55f...``) as the working build that runs signoff-2l-1's partial
checks read. The run was stopped at 00:20, during the derivative's GDS merge
and before its sign-off, because a whole sign-off of ``csx-2l`` takes about
100 minutes and the session had to land. So this run shows release 1.3.1
unchanged and signed off in both grades, and no whole sign-off of the fixed
derivative.
