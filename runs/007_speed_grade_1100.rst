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

What was built
--------------

==========  ========  ===========================================================
Step        Commit    Change
==========  ========  ===========================================================
synthesis   079ad1c   modules kept with optimisation across borders, cells named
                      by instance path
grade       d13f178   ``CLK_CORE_PERIOD`` in the constraints, both sign-off
                      configurations, flow at 909 ps, scan drive by fanout, ECO
                      stage, path classes, views and loop report per grade
pins        b2cb698   every pin at version 1.1's location, ECO hold margin
                      of 6 ps
bench       cad7b30   the 1.1 GHz configuration runs the bench at 909 ps
inputs      179bd1a   a buffer beside each input pin whose loads lie beyond
                      30 um; the layout of this run
==========  ========  ===========================================================

``make final gds`` with ``THREADS=8`` took about 20 minutes from synthesis,
most of it in the final timing at both periods. A run from synthesis of
179bd1a gave the same routed DEF (``5_2_route.def``) as the run of b2cb698
before it, and two runs of the ECO stage of b2cb698 gave the same final DEF.

The first layout at 909 ps (d13f178) met timing at once (flow: setup +37.2 ps
at SS, loop +79.8 ps, hold +8.7 ps), but its pin placer had put all 571 pins
elsewhere, as every earlier layout had done with a new netlist. Since a top
level routes to the pins, the pins are now placed from version 1.1's LEF
(``flow/pin_locations.tcl``), and ``make views-check-pins`` checks the new
LEF against them. With the pins back where 1.1 had them, the placement moved
and setup at SS came down to +22.0 ps. Hold at FF fell to 3.3 ps on five
``s_axis_tdata`` inputs into FIFO entries, whose capture register sits 19 ps
after the launch reference, so the ECO stage now keeps 6 ps of hold. It
added 587 delay cells and resized 105, routed them with no violation, and
left +7.1 ps.

The whole sign-off at 1.0 GHz passed on that layout (b2cb698, SIGNOFF PASS at
29 checks), but ``make views-check`` failed: through the views, the ``strip``
group's hold read 9.03 ps above the flat layout at SS and 7.80 ps at TT, in
both modes, while the other 58 comparisons stayed within 4.4 ps. The worst
flat hold path runs from ``strip_index[6]``, whose pin is 94 um from its
first cell (12.1 fF on the pin in the view). With the pins frozen, 80 inputs
reach their loads over more than 30 um, and the timing view models such a
wire poorly for hold. The ECO stage now puts a BUFx4 4 um inside each such
pin before its hold repair (179bd1a): 80 port buffers and 540 delay cells,
routed with no violation, setup unchanged, hold +7.2 ps.

The first run of the 1.1 GHz configuration was stopped before its power
check: its bench ran ``clk_core`` at design.json's 1 ns
(``+period_ns=1`` in the run commands), which the power check compares with
the mode's 909 ps. The configuration now reads ``design_1100.json``, which
gives 0.909 ns and each run ``+fab_ratio=2.7503`` to keep ``clk_fab`` at
2.5 ns (cad7b30). The bench, its cases and the design are unchanged, and on
that layout the bench (strip 6,343 cycles, rate 1.00) and the power check
passed at 909 ps.

Before and after
----------------

Path classes at SS in func, from ``make path-classes`` on run 006's layout
(timed at 909 ps) and on this run's layout (ps, endpoints that miss and worst
slack):

==============================  ===============  ===============  ===============
Path class                      run 006, 909 ps  run 007, 909 ps  run 007, 1000 ps
==============================  ===============  ===============  ===============
compositor loop                 3, -10.2         0, +107.9        0, +198.9
input ports                     0, +67.5         0, +49.8         0, +140.8
output ports                    0, +120.4        0, +124.5        0, +215.5
SRAM reads                      0, +588.0        0, +558.6        0, +649.6
SRAM inputs                     0, +377.9        0, +390.8        0, +481.8
sample offset sum               28, -37.2        0, +22.0         0, +113.0
sample columns and spans        13, -42.2        0, +47.2         0, +138.2
setup multiplier and bias       5, -42.2         0, +49.2         0, +140.2
clock gate enables              3, -9.0          0, +141.6        0, +232.6
transform                       27, -24.1        0, +64.1         0, +155.1
setup tables and edges          0, +184.5        0, +231.0        0, +322.0
rasterizer                      0, +3.7          0, +58.4         0, +149.3
compositor, other               9, -20.1         0, +58.6         0, +149.6
packer, ring, scanout           0, +79.0         0, +126.0        0, +217.0
frames, parser, FIFO, control   0, +84.8         0, +120.6        0, +211.6
all ``clk_core`` endpoints      88, -42.2        0, +22.0         0, +113.0
==============================  ===============  ===============  ===============

The sample unit's offset sum is again the worst class, as in run 005, now
with 22.0 ps to spare (``step_b_q[49]`` to ``offset_q[669]``). The loop gained
118 ps at 909 ps, through synthesis at the new period and the repair, but
its worst launch is again an RVT ``SDFHx1`` whose QN drives nine loads
(``acc_q[25]``, 144.8 ps at 136.7 ps of slew, ``doc/compositor_loop_1100.rpt``).
The scan swap gave that flop an ``SDFHx2`` for its eight loads, as it gave
2,492 flops with more than four loads a stronger twin, and the setup repair
at placement sized it back down to ``SDFHx1`` and added a ninth load while
the loop still had slack. So the drive rule at the swap did not hold for
the loop, and the fix that would (no down-sizing of the accumulator flops in
repair) stays open. The output and SRAM paths stayed within a few ps of run 006,
which fits the frozen pins; the inputs lost 13.5 ps to their new buffers at
the pins (63.3 ps on the layout of b2cb698) and keep 49.8 ps at 909 ps. The SLVT share rose from 10.90% to 15.53%.

Sign-off
--------

The whole sign-off of both configurations ran with ``--record`` on commit
7a6322c, one after the other on the layout of 179bd1a (``signoff run
signoff/NAME.toml -j 8 --record``, 23 minutes each), with ``make
views-check``, ``make equivalence-final`` and the floorplan check run beside
them. The two ``signoff`` lines::

  SIGNOFF PASS tarakihi_olc: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS tarakihi_olc_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

====================================  ====================  ====================
Figure (sign-off)                     1.0 GHz               1.1 GHz
====================================  ====================  ====================
``clk_core`` period                   1000 ps               909 ps
setup, func, SS                       +113.0 ps             +22.0 ps
compositor loop, SS                   +198.9 ps             +107.9 ps
setup, shift, SS (path delay)         +684.7 ps             +593.7 ps
hold, FF, both modes                  +7.2 ps               +7.2 ps
power, TT, bench workload             75.8 mW (7,536 ns)    80.0 mW (6,919 ns)
of it SRAMs / clock network           56.5 / 8.0 mW         58.9 / 8.7 mW
IR drop VDD / VSS                     0.61% / 0.65%         0.65% / 0.71%
bench strip / rate                    6,343 / 1.00          6,343 / 1.00
====================================  ====================  ====================

The power check ran the bench's ``workload`` run on the final netlist at TT,
with ``clk_core`` at 1 ns at 1.0 GHz and at 0.91 ns at 1.1 GHz, and
``clk_fab`` at 2.5 ns in both, activity from a run without cell delays. Both
grades share the cell counts (65,368 synthesized, 74,652 placed), the
utilization (58.8%), the clock tree (skew 28.7 ps, pin slew 33.1 ps at TT,
port skew 12.1 ps at SS) and DRC and LVS. The own checks passed: floorplan
and scan (7 of 7), SLVT share 15.53%, scan shift through all 32 chains on the
routed netlist, clock check, routed-netlist equivalence (exit 0 in 28 s),
and ``make views-check``: the pins of the LEF against the DEF and against
version 1.1's places, and 70 of 70 port-group comparisons within 5 ps (60 at
1000 ps in both modes and corners, 10 in func at SS at 909 ps), largest gap
2.80 ps (``strip`` hold at SS). The fault runs failed as they must: version
1.0's LEF (567 of 571 pins elsewhere), a north pin, and a ``pose_valid``
setup arc 40 ps too long (19.53 ps low in func and in shift).

Flow against sign-off
---------------------

Worst slack in ps, flow (``make final``, ``6_final_MODE_CORNER_GRADE.log``)
against sign-off (``scripts/path_summary.py`` on each configuration's
report). Every pair agrees to the 0.1 ps that the reports print:

==========  ===============  ==============  ==============  ==============  ==============
Mode, ps    Group            setup SS flow   setup SS s/o    hold FF flow    hold FF s/o
==========  ===============  ==============  ==============  ==============  ==============
func 1000   clk_core         +113.0          +113.0          +9.5            +9.5
func 1000   clk_fab          +899.8          +899.8          +7.2            +7.2
func 1000   compositor_loop  +198.9          +198.9          +18.6           +18.6
func 909    clk_core         +22.0           +22.0           +9.5            +9.5
func 909    clk_fab          +899.8          +899.8          +7.2            +7.2
func 909    compositor_loop  +107.9          +107.9          +18.6           +18.6
shift 1000  clk_core         +6670.4         +6670.4         +9.5            +9.5
shift 1000  clk_fab          +6499.8         +6499.8         +7.2            +7.2
shift 909   clk_core         +6670.4         +6670.4         +9.5            +9.5
shift 909   clk_fab          +6499.8         +6499.8         +7.2            +7.2
==========  ===============  ==============  ==============  ==============  ==============

The ``path delay`` group (the reset and FIFO bounds) is not in the flow's
report, which lists the clocks and ``compositor_loop``. TT and the other
corner of each check were not put side by side here.

ECO stage
---------

On this layout the stage found setup at +21.9 ps on its own timing, so no
threshold swap was needed, buffered the 80 far inputs, and repaired hold to
6 ps. To see the setup rounds work, the stage was also run on copies of the
routed database of d13f178 with a higher aim: with ``ECO_SETUP_MARGIN=60`` it
swapped 48 cells and reached +61.7 ps without moving a wire, and with 100 ps
the second round sized, buffered and routed again, and the detailed router
ended with no violation. Neither copy was timed after its second round.

What failed, and what was not checked
-------------------------------------

* The first layout's pins moved (d13f178), and the views check failed on the
  ``strip`` hold of b2cb698's layout; both are fixed above.
* The first 1.1 GHz sign-off ran the bench at 1 ns and was stopped before
  its power check.
* The loop's worst launch is again an ``SDFHx1`` with nine loads: the drive
  rule at the scan swap is undone by the placement repair.
* The ECO hold repair added 540 delay cells for five ends (587 before the
  input buffers); which other ends
  it padded was not traced.
* Outputs with long wires to their frozen pins (up to 217 um, ``scan_out[31]``)
  keep them; their views check passed, so no buffer was added.
* One set of Liberty views, written with ``clk_core`` at 909 ps, serves both
  grades; it was compared with flat timing at 1000 ps in every mode and
  corner, and at 909 ps only in func at SS.
* No RTL change was made, so no design review was needed, and the
  equivalence proofs compare the placed and routed netlists with the RTL of
  8b719ce as before.
