009: loop margin, hold repair, SRAM taps and output wires
==========================================================

Version 1.3 (run 008) signs one layout off at 1.0 and 1.1 GHz. In four places
the flow, and not a plan, decided what that layout looks like: the compositor
loop lost slack, two hold repairs padded ends that met their margin, the SRAM
clock pins land where the nearest tree net puts them, and some outputs reach
their pins over long wires. This run takes each to its cause on the RTL of
version 1.3, with the outline, floorplan, pins, power grid and scan ports
unchanged.

Causes and plan
---------------

This section was written from run 008's layout, logs and reports before the
first layout of this run. The run 008 database in the build folder was the one
that run built (its views are byte-equal to those committed with 1.3). The
traces below reran single stages of run 008 from its saved databases, with the
committed scripts of c82dd6a and a logging hold repair; the reruns wrote
4_cts and 5_1_grt DEFs equal to run 008's, so they show what that run did.

Compositor loop
~~~~~~~~~~~~~~~

The loop fell from +198.9 / +107.9 ps (run 007) to +132.7 / +41.7 ps (run 008)
at 1000 / 909 ps. Two things happened.

* **Synthesis saw no loop.** The flow SDC names the accumulator as
  ``u_back.u_compositor.acc_q*``, the flat name. Synthesis keeps the module
  paths (``u_back/u_compositor/acc_q*``), so the ``get_cells`` matched nothing
  (``SDC-002`` in run 008's synthesis log) and the
  ``compositor_loop`` group never existed there. The loop was timed at the
  clock like any path and built for area once it met: the worst loop path of
  run 008's netlist arrives at 874 ps against 851 required, with no wires,
  through seven full adders. Run 007 drew another netlist from nearly the
  same text with one adder stage fewer on its worst path. A scratch synthesis
  of the same RTL with a ``set_max_delay`` of 800 ps on the group arrived at
  776 ps (840 ps gave 817), for the same cell count within 0.5%.
* **Timing-driven placement gave the slack back.** Stage 3_3_place was rerun
  step by step from run 008's 3_2_scan_stitch: the adders of the worst loop
  path were LVT after synthesis and RVT after the first
  ``global_placement -timing_driven``, since that step hands slack beyond its
  target to power. The later repairs only swap cells on paths that miss, and
  the loop met, so it stayed so. On run 008's sign-off layout and SS
  parasitics, the 785 cells on the worst four paths to each loop end held 355
  RVT cells. Swapping them to LVT raised the loop from +41.7 to +78.3 ps at
  909 ps; all of them at SLVT gave +101.7 ps. Threshold voltage alone does
  not reach run 007's +107.9 ps, so the chain's length matters.

Plan: the specification's Clocking section gets the loop's rules. Synthesis
times the group against the period less a reserve of 110 ps (799 ps at the
909 ps that the flow implements), by a ``set_max_delay`` in the flow SDC that
only synthesis turns on, after the group's registers are found under both
naming forms. In layout, every stage that repairs (placement, before and after
its global placement, the tree, global route and the ECO) finds the loop's
cells by a query on the ``compositor_loop`` group (the worst four paths to
each end) and sets back any that a step moved to RVT or to a lower drive. The
launch flops keep the scan swap's drive, as in 1.3. Expected: +150 ps or more
at 909 ps and +240 ps or more at 1000 ps, at a cost of a few hundredths of a
mW of leakage.

Hold repair
~~~~~~~~~~~

Run 008 added 1,585 delay cells at the tree stage (3 of them at placement) and
1,101 at global route, against 1 at the ECO stage. The rerun stages logged,
before each hold repair, every end within 50 ps over the 10 ps margin at SS,
TT and FF, and followed each new delay cell to the ends it pads:

==============  =================  ============  ==========  ===============  ============  ============
Stage           ends under 10 ps   delay cells   area um2    padded, under    padded, met   pins inside
                (any corner)                                 the margin       the margin    logic cones
==============  =================  ============  ==========  ===============  ============  ============
4_cts           714                1,341         103.2       279              215           847
5_1_grt         110                1,101         82.5        48               856           198
==============  =================  ============  ==========  ===============  ============  ============

At the tree stage 241 more delay cells came from the setup repair's own hold
pass. The ends that met the margin and still got a cell lay between 10 and 25
ps (the best at 19.3 ps before at the tree stage and 23.2 ps at global route).
The router's hold repair keeps slack in hand at ends that meet the margin
narrowly unless it is told to pad only missed ends, as the ECO stage has been
since 1.3. At global route, 856 of the 904 ends it padded met the margin
before.

Plan: the tree and global-route stages pad only ends under their 10 ps margin,
with the same option as the ECO stage, and every hold repair writes the trace
above (``REPORT_DIR/STAGE_hold_trace.tsv`` and ``Hold:`` lines in its log).
The ECO stage keeps its 6 ps margin at FF. Expected: about half the delay cells
at the tree stage and a tenth at global route, and a few more at the ECO stage
where the extracted wires take back what the estimate gave.

SRAM clock taps
~~~~~~~~~~~~~~~

The routed macro clock pins of run 008 land 16 to 78 ps ahead of the register
mean at SS against a planned 40 ps. The tree stage chose each feed among the
ungated tree nets within 200 um of the macro, and these come in steps of 30 to
45 ps (the tree's levels). After the choice the pins already stood 18.7 to
29.8 ps from the aim (log of 4_cts), and nothing trimmed them. The search
ranked the root net ``clknet_0_clk_core`` best for the four frame store
macros, which left them 11 to 32 ps early, and their long feed wires added 9 to
12 ps more lead after routing:

=========================  ============  =========  =========  ========
Macro                      feed net      4_cts      5_1_grt    final
=========================  ============  =========  =========  ========
ring bank 0                clknet_2_2_0  21.1       24.2       20.7
ring bank 1                clknet_2_2_0  25.5       22.5       20.8
ring bank 2                clknet_2_2_0  38.1       38.7       34.1
attribute bank 0           clknet_0      61.3       73.2       70.4
vertex bank 0              clknet_0      71.5       81.3       78.2
attribute bank 1           clknet_0      53.1       63.9       65.8
vertex bank 1              clknet_0      65.6       76.0       74.5
edge bank 0                clknet_1_0    22.0       24.6       16.2
edge bank 1                clknet_1_0    15.8       25.2       25.4
=========================  ============  =========  =========  ========

(lead in ps at SS; final is the flow's final timing on the extracted layout,
which matches sign-off's extraction.)

Plan: keep the 40 ps lead and make the tap a trimmed part of the tree. The
feed net is chosen as before but for a pin 15 ps earlier than the lead, and
then the feed and tap buffers take whichever of 24 buffer
cells (BUFx2 to BUFx12f in RVT, LVT and SLVT) bring the pin closest to the
lead at SS, without a clock slew over 50 ps at the gate or the pin. A pin that
is still early by more than 4 ps gets another buffer ahead of its gate (up to
three) and is trimmed again. The trim runs on placement estimates in the tree
stage, on global routes, and on the extracted routed layout in the ECO stage,
which routes the changed nets again. On run 008's routed database with its
extracted parasitics, the trim alone set the ring banks and the four frame
store macros to 39.1 to 41.4 ps (the frame store macros with one more buffer
each), and could not bring the edge banks forward from 17.1 and 25.3 ps, since
their feed net comes too late for any cell to make up. Hence the earlier aim
of the feed.
Expected: every pin within 5 ps of 40 ps on the flow's extraction, and within
the 15 ps aim on sign-off's at both grades.

Outputs
~~~~~~~

The block has 312 outputs. On run 008's routed layout 132 of them reach their
pin over more than 30 um of wire from their driver and three over more than
100 um (``make output-wires``: routed length along the wire from driver pin to
port pin, slew at SS, slack in ps at SS for setup and FF for hold):

===============  ====================  ========  =========  ==========  ==========  ==========
Output           driver                wire um   slew SS    func setup  func hold   shift hold
                                                            909 ps
===============  ====================  ========  =========  ==========  ==========  ==========
``scan_out[31]`` ``BUFx4`` (repair)    215.3     225.7      +1,688.1    +108.1      +108.1
``scan_out[30]`` ``BUFx3`` (repair)    145.7     195.8      +1,617.5    +133.8      +133.8
``strip_ready``  ``BUFx2`` (repair)    120.1     148.2      +155.2      +92.0       +92.0
===============  ====================  ========  =========  ==========  ==========  ==========

No output misses its budget in either mode. The worst output setup slack is
+149.6 ps (``scan_out[8]``, 909 ps) and the worst hold +48.4 ps
(``pix_data[199]`` at FF). The pins are frozen where version 1.1 put them, and
placement puts each output's driver beside the logic that feeds it. The ECO
stage has buffered inputs whose loads lie far from their pins since 1.1, and
never the outputs, so the pin's transition, and the clock-to-output arc and
pin slew of the timing views, follow the wire (225.7 ps at ``scan_out[31]``,
which is longer than any register clock slew).

Plan: the ECO stage treats outputs as it treats inputs. Each output whose
driver lies more than 30 um from its pin gets a ``BUFx4`` placed 4 um inside
the pin's edge, driving the pin alone. Expected: about 130 output buffers, a
transition under 40 ps at every such pin, output setup slack 10 to 20 ps lower
(still over +130 ps) and hold slack higher by the buffer's delay.

Review of the plan
~~~~~~~~~~~~~~~~~~

A review given only the specification and this plan worked eight cases
through it on run 008's 1.1 GHz sign-off layout (cells swapped in OpenROAD and
timed at SS and FF). Its findings are DR-31 to DR-38 in
``doc/design_review.rst``. Two of them changed the plan before the layout:

* The 50 ps slew limit could not be met at the gate of three macros by any
  cell, because the feed wire dominates, and the trim as first written then
  kept the cells it had. A trial of the placement and tree stages on run 008's netlist
  showed the same for four late pins. The bound is now the slew that the feed
  wire already gives where that is higher, and the added buffers stay at
  ``BUFx4`` or smaller. In the same trial all nine pins then landed within
  2.1 ps of the lead.
* The worst four paths to each loop end missed cells that became critical once
  the first were held (22 cells of the next worst path, 20 of them RVT). The
  query now takes every path to a ``D`` pin within 80 ps of the worst slack, up
  to 16 an end, repeats until nothing changes, and leaves out the 133 scan hops
  that end on ``SI``, whose hold cells would otherwise have become loop cells.

The review also found that a 40 ps lead at SS is only 27 to 38 ps at FF, so
the frame store macros' inputs will need 10 to 35 delay cells that run 008 did
not; the specification now says so and ``make sram-taps`` reports the FF lead.
The ECO stage already trims the taps before its hold repair.
