007: the 1.1 GHz speed grade
============================

Version 1.1 (run 006) signs off with ``clk_core`` at 1000 ps. This run closes
the same block, in the same outline, floorplan, pins, grid and scan, with
``clk_core`` at 909 ps, and signs the one layout off at both grades:
``signoff/tarakihi_olc.toml`` at 1.0 GHz and ``signoff/tarakihi_olc_1100.toml``
at 1.1 GHz. Every other target of the specification is unchanged.

What misses at 909 ps, and the plan
-----------------------------------

This section was written from the timing of run 006's routed layout at 909 ps,
before the first layout of this run.

**Sign-off timing.** ``signoff run signoff/tarakihi_olc_1100.toml --only timing
--out build/signoff_006_at_909`` on run 006's layout (rebuilt from 7e4b926 by
``make final gds``, final DEF equal to run 006's): every timing check passed but
``slack``, which failed in func at SS alone: worst -42.2 ps
(``u_geometry.u_setup.u_mul.p[0]`` to ``u_geometry.u_setup.c_biased[34]``), 88
of 38,478 endpoints, -1,132 ps in all. Hold, shift mode, clock, electrical,
sdc and exception checks passed at 909 ps as at 1000 ps.

**Path classes.** ``make path-classes`` (``flow/path_classes.tcl`` times every
``clk_core`` endpoint in func at SS on the final layout and sign-off's
parasitics method; ``scripts/path_classes.py`` puts each endpoint in the first
class that matches its worst path) on the same layout gives the same 88
endpoints and -1,132.1 ps as sign-off. Slack in ps:

==============================  =====  ===============  ===============  ==========================================
Path class                      Ends   1000 ps: worst   909 ps: miss,    Cause at 909 ps
                                                        worst
==============================  =====  ===============  ===============  ==========================================
compositor loop                   334  +80.8            3, -10.2         launch ``acc_q[6]``, an RVT ``SDFHx1``
                                                                         whose QN drives nine loads (9.2 fF):
                                                                         154 ps at 151 ps of slew, then a
                                                                         seven-level full-adder chain
input ports                       185  +158.5           0, +67.5         --
output ports                      309  +211.4           0, +120.4        --
SRAM reads                      1,592  +679.0           0, +588.0        --
SRAM inputs                     1,750  +468.9           0, +377.9        --
sample offset sum               1,344  +53.8            28, -37.2        ``step_b_q`` to ``offset_q``: 877 ps of
                                                                         data path at SS, 12 full adders of the
                                                                         constant products and their sum, then
                                                                         13 levels of carry resolution; 21 of
                                                                         the 30 data cells LVT or RVT
sample columns and spans        3,645  +48.8            13, -42.2        ``first_px_q`` to ``span_low_q``: eight
                                                                         full adders in a row, six of them RVT
setup multiplier and bias       1,580  +48.8            5, -42.2         ``u_mul.p`` to ``c_biased``: an LVT
                                                                         ``SDFHx1`` launch, two full adders, then
                                                                         20 levels of OR/AND carry logic, mostly
                                                                         SLVT already: needs a faster mapping,
                                                                         not only threshold swaps
clock gate enables              1,604  +82.0            3, -9.0          transform outputs to unit gate enables
transform                       4,546  +66.9            27, -24.1        17x17 multiplier low half
                                                                         (``g_mul[0].u_mul.low_q``)
setup tables and edges          6,707  +275.5           0, +184.5        --
rasterizer                        629  +94.7            0, +3.7          --
compositor, other               1,556  +70.9            9, -20.1         ``colour_q`` to ``source_q``
packer, ring, scanout           6,840  +170.0           0, +79.0         --
frames, parser, FIFO, control   4,066  +175.8           0, +84.8         --
==============================  =====  ===============  ===============  ==========================================

Every port group and every SRAM path meets 909 ps with at least 67 ps, so no
budget or SRAM clock tap needs to move. The misses lie in seven classes of
logic inside the units, none by more than 42.2 ps (4.6% of the period), and
run 006 spent only 10.90% of its cells on SLVT against the 35% allowed.

**Plan.** In the order of the next run:

1. Constraints: the three SDCs read ``clk_core``'s period from one variable,
   ``CLK_CORE_PERIOD``, which each grade's sign-off configuration sets for its
   modes (1000 or 909) and the flow sets to 909; the bounds of one functional
   ``clk_core`` period (resets, crossings) follow it. Nothing else differs
   between the grades.
2. Synthesis at 909 ps, so that synthesis maps the adder and carry chains for the
   new period (its estimate on the RTL of 8b719ce: met with 15 ps to spare at
   909 ps, against 2 ps at 1000 ps for run 006's netlist). The modules are kept
   while logic is optimised across their borders, and the flat netlist names
   every cell after its module's instance path (the estimate above is of that
   netlist; 65,377 cells against 65,434 for the flat one at 909 ps).
3. The loop's launch: the scan swap gives a flop one more drive step where its
   QN drives more than four loads, and two more above eight, so that no
   ``SDFHx1`` drives nine loads as in run 006.
4. Repair at 909 ps at placement, after the tree and at global routing, as
   now; SLVT stays under the 35% bar.
5. A scripted ECO stage on the routed database (``5_3_eco``): timing on
   OpenROAD's extraction of the routed DEF, threshold swaps inside each
   footprint first (no wire moves), then sizing, buffering and hold repair
   with incremental routing for what still misses.
6. No RTL change: no class misses by more than 42.2 ps, the register
   boundaries can stay where they are, and the specification's pipeline
   tables, the bench and the equivalence proof with them. Should the layout
   leave a class short after these steps, that class's report decides the
   next step, and an RTL change would go through review first.
