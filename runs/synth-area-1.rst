Synthesis for area: flop polarity, xp cells and resynthesis
===========================================================

Release 1.0 spent 568 um2 on 12,763 inverters, 8,679 of them on the QN
output of a flop. Every flop is a ``DFFHQNx*`` (the only flop with a scan
twin), and the synthesis kept every register's polarity. These trials looked
for the settings that remove the inverters, and for area-oriented
resynthesis, on the unchanged RTL of release 1.0 (``rtl/`` equal to tag
``v1.0``). Each is one synthesis with ``tools/synth.tcl`` edited as the table
says, at the slow corner with LVT first and ``constraints/func.sdc``. Each took
8 to 64 s on four threads.

Results
-------

Cells and area include the six macros (4,235.8 um2), as synthesis reports
them. The inverter columns count every ``INV*`` cell and those whose input is
a flop's QN. The estimate is synthesis's own of the layout. All runs keep
11,452 flops.

====  ==========================================  =======  ========  =========  ==========  ================
run   change from release 1.0                     cells    area      inverters  behind QN   estimate
                                                           (um2)
====  ==========================================  =======  ========  =========  ==========  ================
T0    none (release 1.0)                          58,650   12,340.3  12,763     8,679       met, 27 ps spare
T1    registers may hold the complement           58,650   12,340.3  12,763     8,679       met, 27 ps spare
T3    area goal                                   58,650   12,340.3  12,763     8,679       met, 27 ps spare
T4    register policy free (as T1)                57,335   12,210.4  13,261     9,027       met, 28 ps spare
T2    longer search                               57,108   12,209.9  12,647     8,971       met, 0 ps spare
T5    register policy free, longer search         55,507   12,053.3  12,833     9,490       met, 1 ps spare
T7    xp cells in use                             55,245   11,270.1  7,215      3,161       missed by 103 ps
T9    xp cells in use, longer search              53,547   11,178.2  6,467      3,379       missed by 8 ps
R1    as T9, longest search                       53,361   11,171.0  6,417      3,319       missed by 1 ps
R2    as T9, area goal                            53,601   11,188.4  6,656      3,355       met, 0 ps spare
R3    as T9, more forms                           53,547   11,178.2  6,467      3,379       missed by 8 ps
R4    as T9, best of four seeds                   53,547   11,178.2  6,467      3,379       missed by 8 ps
R5    as T9, register policy free                 52,488   11,067.1  6,792      3,033       missed by 11 ps
T6    release 1.0 netlist rebuilt from its cells  64,412   12,853.5  12,829     7,716       missed by 4 ps
====  ==========================================  =======  ========  =========  ==========  ================

Dropping the same-polarity rule (T1) changed nothing, because the register
policy that keeps every register by name also keeps its polarity. The free
policy (T4) stores no register differently either: its register record
gives all 11,452 registers the polarity that release 1.0's gives them. Most of the inverters
behind a QN feed the flop's own hold multiplexer (``AO32`` and ``AO22``) and
the logic that reads the register. The kit has inverting versions of those
gates (``OAI22``, ``AOI22``, ``OAI32`` and more) only in the xp sizes, which
the platform bars. With them in use (T7, T9) the hold multiplexer becomes an
``OAI22xp33`` on the QN output (8,719 of them in T7), and T9 has 5,300
fewer inverters behind a QN than release 1.0. The default search then misses the clock, the longer search
nearly meets it, and the placed netlist meets it (run outline-1).

T9 is release 1.1's synthesis: ``*xp*`` is no longer in the list of cells kept
out, and ``synthesize`` runs with the longer search. It removes 1,162.1 um2
of cells and 6,296 inverters. The equivalence checker proves the netlist equal
to the RTL, and the placed netlist with its scan chains as well, in the same
mode as release 1.0 (registers free, synthesis's hints, ``scan_en`` held at 0).
With registers paired one to one the checker gives no answer on either
release's netlist, because synthesis removes 14 unread or constant registers
that then have no partner.

Resynthesis
-----------

The two reference documents describe area-oriented Boolean resynthesis on
mapped networks: resubstitution with dual-output nodes on LUT networks
(SPFD-Based Resynthesis for Dual-Output LUT Networks, section III) and
resubstitution across several nodes at once (Shared Logic Unleashed:
Multiple-Node Boolean Optimization for Next-Gen Synthesis, sections 3 and
5.1, where it gave 1.5% of area on 65 industrial designs over a flow that
already resubstitutes single nodes). The synthesis tool offers no
resubstitution pass of its own. What it offers was measured: the longest
search on the sized cells (R1, 7.2 um2 or 0.06% below T9), the area goal
(R2, 10.2 um2 more), more forms of the text and the best of four seeds (R3,
R4, no change), and rebuilding a mapped netlist from its cells (T6, 513.2 um2
more than its input). The free register policy, which lets synthesis rebuild
the logic between registers, gives 111.1 um2 (R5).

None of these is used. At release 1.1's cell area the core is no longer set by
the 56% rule but by the north band's width and the reorder-buffer column's
height (doc/floorplan.rst, "Core size"), so cell area below T9's buys no die
area. A gain of the documents' size (1.5%, about 100 um2 of cells) would not
either.

Not checked
-----------

The trials other than T9 were not taken through equivalence, scan or
sign-off. T2, T5 and the ring-only layout of T0 were taken through layout in
run outline-1.
