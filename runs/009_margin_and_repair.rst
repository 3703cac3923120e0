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
  run 008's netlist arrives at 874 ps against 851 required, with no wires.
  Run 007 drew another netlist from nearly the same text, and the worst loop
  path of its routed layout passes four full adders where run 008's passes
  six. A scratch synthesis
  of the same RTL with a ``set_max_delay`` of 800 ps on the group arrived at
  776 ps (840 ps gave 817), for the same cell count within 0.5%.
* **Timing-driven placement gave the slack back.** Stage 3_3_place was rerun
  step by step from run 008's 3_2_scan_stitch: the adders of the worst loop
  path were LVT after synthesis and RVT after the first
  ``global_placement -timing_driven``, since that step hands slack beyond its
  target to power, and the later repairs left them so. On run 008's sign-off layout and SS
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

Run 008 added 3 delay cells at placement, 1,582 at the tree stage, 1,160 at
global route, 19 after detailed routing and none at the ECO stage. The rerun stages logged,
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
45 ps (the tree's levels). After the choice the pins already stood up to
29.8 ps from the aim (log of 4_cts), and nothing trimmed them. The search
ranked the root net ``clknet_0_clk_core`` best for the four frame store
macros, which left them 11 to 30 ps early, and their long feed wires added 9 to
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
each), and left the edge banks at 17.1 and 25.3 ps. The review below found the cause
in the slew bound, not in the feed (DR-32). The feed still aims 15 ps early,
because the trim can add delay freely but can speed a pin up only as far as a
stronger cell allows.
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

What changed
------------

**Loop** (5002eae). The flow SDC finds the accumulator under both naming
forms, and ``tools/synth.tcl`` turns on a ``set_max_delay`` of the period less
110 ps on the group. Synthesis of 1.3's RTL then put the loop's worst path at
739 ps against 741 ps required (874 ps in run 008), with 65,657 cells (65,268)
and 26,109 um2 (26,068). In layout, ``hold_loop_cells`` runs after every step
that repairs. Its log lines show what each step did to the loop::

  Loop: 3_3_place_start holds 523 cells of the compositor loop, 368 set back from RVT to LVT, 0 back to their drive
  Loop: 3_3_place_global holds 864 cells of the compositor loop, 1283 set back from RVT to LVT, 68 back to their drive
  Loop: 3_3_place holds 752 cells of the compositor loop, 63 set back from RVT to LVT, 1 back to their drive
  Loop: 4_cts holds 798 cells of the compositor loop, 1300 set back from RVT to LVT, 31 back to their drive
  Loop: 5_1_grt holds 672 cells of the compositor loop, 46 set back from RVT to LVT, 0 back to their drive
  Loop: 5_3_eco holds 715 cells of the compositor loop, 10 set back from RVT to LVT, 0 back to their drive

The counts add up over the query's rounds, so a cell can count in more than
one. Timing-driven placement and the tree stage's repairs are the steps that
give the loop away, as the trace of run 008 showed.

**Hold repair** (5002eae, and 63252df for the stage after detailed routing).
Every hold repair passes ``-hold_missed_only`` and writes its trace. The first
layout of this run still had the default at the repair after detailed routing,
which then added 298 delay cells where no end was under its 0 ps margin; from
63252df on it pads missed ends only, and the ECO stage's repair mended its 16
ends under 6 ps by resizing two cells.

**SRAM taps** (5002eae). ``trim_sram_taps`` at the tree stage, on global
routes and in the ECO stage; the pins landed within 1.8, 1.5 and 1.9 ps of the
lead at the three stages on the flow's own timing. The feed nets are the
root net for the four frame store macros and ``clknet_1_0`` for the other five,
and five macros (ring bank 2 and the frame store's four) have one more buffer
ahead of the gate.

**Outputs** (5002eae). The ECO stage buffered 133 outputs and 77 inputs.

Results
-------

Run 009 is ``make THREADS=8 final gds`` on 63252df and ``make signoff
SIGNOFF_FLAGS=--record`` with the views of that layout, which ended::

  PASS  slack        36 of 36 items passed, 338 s
  PASS  ir           2 of 2 items passed, 1089 s
  SIGNOFF PASS tarakihi_olc: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS  ir           2 of 2 items passed, 1157 s
  SIGNOFF PASS tarakihi_olc_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the IR items ``drop/VDD 0.62971 % (at most 3), 4.41 mV at
clkbuf_leaf_223_clk_core`` and ``drop/VSS 0.49571 %`` at 1.0 GHz, and
``make views-check``
passed 70 of 70 comparisons within 5 ps (largest gap 3.66 ps, ``s_axis`` hold
in func at SS).

=============================================  ===================  ===================
Sign-off figure                                run 008              run 009
=============================================  ===================  ===================
setup, func, SS (1000 / 909 ps)                +115.6 / +24.6 ps    +122.4 / +31.4 ps
compositor loop, SS (1000 / 909 ps)            +132.7 / +41.7 ps    +248.6 / +157.6 ps
setup, shift, SS (1000 / 909 ps)               +672.9 / +581.9 ps   +669.0 / +578.0 ps
hold, worst corner (FF), both modes            +8.2 ps              +6.7 ps
power, TT, bench workload (1000 / 909 ps)      53.93 / 55.89 mW     54.39 / 56.40 mW
static IR drop, VDD and VSS, 1000 ps           0.65%, 0.84%         0.63%, 0.50%
static IR drop, VDD and VSS, 909 ps            0.71%, 0.92%         0.69%, 0.54%
cells synthesized, placed                      65,259, 73,488       65,648, 71,920
standard cell area                             12,873 um2           12,772 um2
SLVT share (``make vt-check``)                 8.51%                7.50%
register clock slew at TT, port skew at SS     31.9 ps, 9.6 ps      32.3 ps, 11.7 ps
=============================================  ===================  ===================

**Setup by path class** at SS on the final layout (``make path-classes``,
worst slack in ps; no class misses at either period):

==============================  ===============  ===============
Path class                      1000 ps 008/009  909 ps 008/009
==============================  ===============  ===============
compositor loop                 +132.7 / +248.6  +41.7 / +157.6
input ports                     +142.0 / +144.2  +51.0 / +53.2
output ports                    +240.6 / +180.8  +149.6 / +89.8
SRAM reads                      +623.9 / +658.3  +532.9 / +567.3
SRAM inputs                     +541.5 / +527.1  +450.5 / +436.1
sample offset sum               +117.3 / +122.4  +26.3 / +31.4
sample columns and spans        +119.8 / +133.0  +28.8 / +42.0
setup multiplier and bias       +123.8 / +140.4  +32.8 / +49.4
clock gate enables              +184.3 / +248.9  +93.3 / +157.9
transform                       +115.6 / +125.0  +24.6 / +34.0
setup tables and edges          +330.5 / +305.4  +239.5 / +214.4
rasterizer                      +146.2 / +155.5  +55.2 / +64.5
compositor, other               +121.0 / +137.0  +30.0 / +46.0
packer, ring, scanout           +225.4 / +240.2  +134.4 / +149.2
frames, parser, FIFO, control   +244.3 / +244.3  +153.3 / +153.3
==============================  ===============  ===============

**Compositor loop.** ``make loop-report`` puts the loop at +248.6 ps at
1000 ps and +157.6 ps at 909 ps, against run 007's +198.9 and +107.9 ps. The
worst path runs from ``acc_q[91]`` to ``acc_q[95]`` through five full adders
(six in run 008, four in run 007), every cell LVT; its launch is an ``SDFHx1``
with four loads beside the next flop's ``SI``, the drive that the scan swap
gives four loads. With the reserve in synthesis and the cells held, the
chain's length no longer decides the slack: this one leaves 50 ps more than
run 007's shorter chain.

**Hold delay cells by stage** (cells named by the hold repairs, added in each
stage, from the stage's DEF; area from the cells' LEF sizes):

=========================  =====================  =====================
Stage                      run 008                run 009
=========================  =====================  =====================
placement (setup repair)   3, 0.2 um2             2, 0.1 um2
clock tree                 1,582, 124.1 um2       430, 33.7 um2
global route               1,160, 100.5 um2       192, 14.6 um2
after detailed routing     19, 1.6 um2            0
ECO stage                  0                      0 (2 cells resized)
**in the final layout**    **2,764, 226.3 um2**   **624, 48.4 um2**
=========================  =====================  =====================

No end that met its stage's margin was padded, apart from three at each of
the tree and global route stages that share a net with an end that missed
(the best at 10.2 and 10.3 ps before, against the 10 ps margin). The ends
under the margin that got no cell of their own were mended by a cell in front
of logic they share or by resizing. The stages now carry fewer cells into detailed routing, and the ECO
stage found 16 ends under its 6 ps margin at FF, which two resizes mended.
Hold at FF is +6.7 ps on sign-off's extraction, 1.5 ps less than run 008's
and above the ECO stage's 6 ps margin.

**SRAM clock pin leads** over the register mean (``make sram-taps`` on
sign-off's layout and parasitics; the SS leads are the same at both grades, and
the check passes at both with every pin within 15 ps of 40 ps):

=========================  ==========  ==========  ==========  ==========
Macro                      008 SS      009 SS      008 FF      009 FF
=========================  ==========  ==========  ==========  ==========
ring bank 0                20.7        38.5        19.4        30.2
ring bank 1                20.8        39.3        19.6        34.0
ring bank 2                34.1        41.2        26.0        35.7
attribute bank 0           70.4        43.6        52.9        44.0
vertex bank 0              78.2        42.3        58.1        41.3
attribute bank 1           65.8        41.5        48.8        38.6
vertex bank 1              74.5        42.2        55.5        34.7
edge bank 0                16.2        41.7        18.9        32.6
edge bank 1                25.4        43.1        24.9        30.5
=========================  ==========  ==========  ==========  ==========

At SS every pin lands 38.5 to 43.6 ps ahead; the ECO stage's own timing had
them within 1.9 ps of 40, and sign-off's extraction reads up to 3.6 ps more.
At FF the leads spread from 30.2 to 44.0 ps, as the review expected (DR-31).
The macro inputs' hold at FF is met in both modes with the ECO stage adding no
delay cell.

**Outputs** (``make output-wires``): no output wire is over 100 um (three in
run 008), and 117 are over 30 um (132). The three long ones of run 008 now
have their buffer 3.6 to 26.9 um from the pin:

================  ==============  ==============  ==============  ==============
Output            wire um         slew SS ps      func setup      func hold ps
                  008 / 009       008 / 009       909 ps          008 / 009
================  ==============  ==============  ==============  ==============
``scan_out[31]``  215.3 / 26.9    225.7 / 48.9    +1,688 / +1,579 +108.1 / +153.8
``scan_out[30]``  145.7 / 3.6     195.8 / 36.1    +1,618 / +1,623 +133.8 / +130.4
``strip_ready``   120.1 / 8.0     148.2 / 34.4    +155.2 / +89.8  +92.0 / +124.8
================  ==============  ==============  ==============  ==============

The largest output slew at SS fell from 225.7 to 119.9 ps. The outputs that
keep 30 to 60 um of wire are the ``pix_data`` and east ``scan_out`` pins beside
the ring macros, which fill the east edge: the pins face the macros' own
edge, the nearest rows lie past the macro, and the ECO stage's buffer was
legalized 55 to 60 um from the pin (``pix_data[89]`` 59.8 um, 57.7 ps slew).
No buffer can stand nearer without moving the pins or the macros, both of
which are frozen. The timing views carry these wires in their
clock-to-output arcs, and the views check above compares them with the flat
layout. The
largest slews are now at ``pix_data[116]`` and its neighbours (100 to 120 ps),
driven by an ``INVx1`` over 10 to 18 um into the 5 fF port load, so the cell
and not the wire sets them. ``strip_ready`` lost 65 ps of setup to its buffer
and the wire that now runs to it, and keeps +89.8 ps at 909 ps.

**Power.** ``make power-breakdown`` gives 54.39 mW at 1.0 GHz and 56.40 mW
at 1.1 GHz, 0.46 and 0.51 mW over run 008, well under the goals of 68.0 and
72.0 mW. The clock tree's buffers rose from 5.68 to 6.26 mW at 1.0 GHz
(1,631 tree buffers against 1,409), the clock gates fell by 0.17 mW and the
logic at the top level by 0.13 mW (fewer delay cells). The 23 tap, feed and
added buffers of the SRAM taps take 0.15 mW (0.10 mW in run 008).

What failed or went unchecked
-----------------------------

* The tree builder placed 222 more buffers than in run 008 (0.58 mW). The
  netlist and the placement differ from run 008's, and the cause was not
  traced.
* The first layout of this run left the hold repair after detailed routing
  at its default and padded 298 ends there that met its margin; 63252df
  changed it, and run 009 is the layout after that change.
* The SRAM taps are trimmed at SS alone; at FF the leads spread by 14 ps.
  Hold at FF passes, but the trim does not aim there.
* ``pix_data`` and ``scan_out`` outputs beside the ring macros keep 30 to
  60 um of wire from their buffer to the pin, as explained above.
* The hold traces count a delay cell against the first end or cell input it
  drives, so a cell in front of logic counts as "inside logic" and not
  against the ends behind it.
* Setup of the outputs fell by up to 65 ps (``strip_ready``); every output
  keeps at least +89.8 ps at 909 ps.
