==============================
Tarakihi-OLC integration notes
==============================

Tarakihi-OLC is delivered as one hard block, ``tarakihi_olc``, for the display
processor's top level. It sits between the render fabric (ingress, west edge),
the sensor-fusion block (pose, west edge), display timing (strip requests, east
edge) and the warp stage, which abuts it on the east. Field formats and the
arithmetic are in the Tarakihi-OLC specification, and cycle-level port
behaviour in the Tarakihi-OLC interface.

The block is released in two speed grades, with ``clk_core`` at 1.0 GHz or at
1.1 GHz. The grades share one layout, which is signed off at each of them, and
differ only in the ``clk_core`` period that the constraints and the top level
use. The figures below come from run 011, the layout that version 1.6
releases (layout from commit ef1389c, signed off at both grades on that layout
with its own views). Where a figure is compared, the earlier one is from
run 010, the layout of version 1.5. The last section says which report each
figure comes from, so that the tables can be refreshed after the next layout.

Hand-off views
==============

``make views`` builds every view of the signed-off layout into
``build/tarakihi_olc/views/``. The text views that the top level reads (the
LEF, six Liberty files and four SDC files) are committed in ``views/``, and
their notes (Tarakihi-OLC hand-off views) explain the timing model and the
virtual clocks of the port constraints. The GDS, the netlists and the SPEF
files are built but not committed, and the release notes give their sizes and
SHA-256 sums.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - routed block. The SRAMs are empty cells of the macro names, because
       the kit has no layout for them (see SRAM views)
   * - LEF
     - abstract with the signal pins on M4 along the west and east edges,
       VDD and VSS on M8 and M9, and M1 to M7 obstructed over the outline
   * - Liberty
     - timing model of each mode (func, shift) at SS, TT and FF, one mode and
       one corner per session, with ``scan_en`` held as the mode holds it and
       the block's 5% on-chip variation
   * - Verilog netlist
     - routed and scan-stitched, with and without the tap and fill cells
   * - SPEF
     - extracted parasitics of the routed block, one file per corner
   * - SDC
     - ``func`` and ``shift`` port constraints at each grade, with the budgets
       below, the register arrivals measured in that mode and the reason of
       every exception. The 1.1 GHz files carry ``_1100`` in their names
   * - path report
     - the worst ``compositor_loop`` path at SS with every stage, its derate
       and the clock arrivals at each grade (``doc/compositor_loop.rpt``,
       ``doc/compositor_loop_1100.rpt``), beside the bench's rate of one
       composite per cycle

Each top-level scenario reads the view of its own mode and corner with that
mode's SDC, and sets ``SIGNOFF_CORNER`` to the corner first. At the 1.0 GHz
grade the scenarios are these:

=============================  ==============================  ==========================
top-level scenario             Liberty view                    port constraints
=============================  ==============================  ==========================
func, setup at SS              ``tarakihi_olc_func_ss.lib``    ``tarakihi_olc_func.sdc``
func, hold at FF               ``tarakihi_olc_func_ff.lib``    ``tarakihi_olc_func.sdc``
func, power and IR at TT       ``tarakihi_olc_func_tt.lib``    ``tarakihi_olc_func.sdc``
shift, setup at SS             ``tarakihi_olc_shift_ss.lib``   ``tarakihi_olc_shift.sdc``
shift, hold at FF              ``tarakihi_olc_shift_ff.lib``   ``tarakihi_olc_shift.sdc``
shift at TT                    ``tarakihi_olc_shift_tt.lib``   ``tarakihi_olc_shift.sdc``
=============================  ==============================  ==========================

At the 1.1 GHz grade the top level reads ``tarakihi_olc_func_1100.sdc`` and
``tarakihi_olc_shift_1100.sdc`` in place of the two files above, with the same
Liberty views. These SDC files differ from the 1.0 GHz ones only in the
``clk_core`` period (909 ps) and in the bounds of one ``clk_core`` period that
follow it, on the reset pins (Port budgets) and on the clock-domain
crossings.

``scan_en`` is a constant in both views, so neither has an arc on it. Its
change between shift and capture is timed inside the block against the
3,000 ps shift budget within the 10 ns test period (see Scan), and the top
level brings it to the pin within that budget.

``make views-check`` runs inside ``make signoff``. It compares the LEF's pins
with the routed DEF, with the edge rules and with the frozen pin locations
(Outline and pins). It also compares the port slack through each mode's
Liberty views with the flat slack of the routed netlist in the same mode,
port group by port group, setup and hold, at SS, TT and FF with ``clk_core``
at 1000 ps, and once more in func at SS at 909 ps through the 1.1 GHz SDC,
within 5 ps. In run 011 all 70 comparisons passed, the largest gap being
2.61 ps (``s_axis`` hold at SS), and a view with one setup arc 40 ps too long
failed in each mode (Tarakihi-OLC hand-off views, Checks).

Outline and pins
================

The block is a rectangle with its long side east-west. The outline was frozen
at RTL freeze and stays as it is for every later layout. From version 1.2 on,
the pins also stay where version 1.1 placed them, so a top level built for 1.1
keeps its routes. The flow places every signal pin from version 1.1's LEF,
and ``make views-check-pins`` fails if a pin of the new LEF has moved (in run
008 it passed on all 571 signal pins, and version 1.0's LEF failed it with 567
pins elsewhere). The standard-cell rows and the macros stay at least 2.16 um
inside the die edge.

Every signal pin sits on the west or the east edge, none on the north or the
south. Signals use M1 to M7, and M8 and M9 carry only the block's power mesh,
so no top-level signal may be routed across the block. A position below is the
centre of the pin shape along its edge, in um from the south-west corner of the
die. The pin list changed once, before RTL freeze, when ``scan_in`` and
``scan_out`` grew from 24 to 32 bits.

.. include:: pins.rst

Port budgets
============

A budget is the external delay that the top level may use outside the block,
counted from the mean clock arrival at the block's port registers. The minimum
external delay is 0 in both modes, so an input must not change before that
arrival. Every output leaves from a flop, and every input reaches only flops
through at most a gate or a mux select, so the block adds no combinational
path between its ports. From version 1.4 on, an output whose flop lies more
than 30 um from its pin leaves through a buffer near the pin, as such inputs
enter through one (132 outputs and 75 inputs in run 011).

.. list-table:: Port budgets by mode
   :header-rows: 1
   :widths: 30 10 12 30 18

   * - ports
     - edge
     - clock
     - ``func``
     - ``shift``
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - west
     - ``clk_fab``
     - input 1.1 ns
     - 3 ns
   * - ``s_axis_tready``
     - west
     - ``clk_fab``
     - output 1.2 ns, 10 fF
     - 3 ns
   * - ``pose_*``
     - west
     - ``clk_core``
     - input 550 ps
     - 3 ns
   * - ``strip_req``, ``strip_index``
     - east
     - ``clk_core``
     - input 450 ps
     - 3 ns
   * - ``strip_ready``
     - east
     - ``clk_core``
     - output 500 ps, 5 fF
     - 3 ns
   * - ``pix_data``, ``pix_valid``, ``pix_first``, ``pix_last``,
       ``pix_strip``, ``pix_overflow``, ``pix_culled``
     - east
     - ``clk_core``
     - output 400 ps, 5 fF
     - 3 ns
   * - ``pix_ready``
     - east
     - ``clk_core``
     - input 400 ps
     - 3 ns
   * - ``scan_en``
     - west
     - both
     - input 500 ps
     - 3 ns
   * - ``scan_in[29:0]``, ``scan_out[29:0]``
     - west, east
     - ``clk_core``
     - 500 ps, 5 fF on outputs
     - 3 ns
   * - ``scan_in[31:30]``, ``scan_out[31:30]``
     - west, east
     - ``clk_fab``
     - 500 ps, 5 fF on outputs
     - 3 ns
   * - ``rst_core_n``, ``rst_fab_n``
     - west
     - async
     - at most one functional ``clk_core`` period from the pin to the
       synchronizers (1 ns, or 909 ps at the 1.1 GHz grade), no hold check
     - same

A load or driver does not change with the mode: the constraints drive every
input from a ``BUFx4_ASAP7_75t_L`` and load each east output with 5 fF and
``s_axis_tready`` with 10 fF, in the flow, in both sign-off modes and in every
hand-off SDC file, as the interface's port table gives them with their
reasons. A weaker driver or a larger load at the top level spends part of the
budget. Apart from the reset bound, the budgets are the same at both grades.

Clocks
======

``clk_core`` (1.0 GHz, or 1.1 GHz at the faster grade) and ``clk_fab``
(400 MHz) are asynchronous to each other and both enter on the west edge. In
scan shift both run at 100 MHz. The only crossings are inside the block,
through its own synchronizers, so the top level can treat the two clocks as
unrelated. The constraints carry 30 ps of setup uncertainty on ``clk_core``,
75 ps on ``clk_fab`` and 10 ps of hold uncertainty on both, at either grade,
and the clocks' jitter at the block's pins must stay within them.

The top level must balance its tree so that the neighbours' flops see the
clock together with the block's port registers. In other words, the block's
clock pin must be reached earlier by the block's insertion delay. The table
gives the insertion delay from the clock pin to the register clock pins, from
the flow's final clock report of run 011 (one OpenROAD session a corner on the
extracted layout, as sign-off times it), and the mean arrival at the port
registers and their largest distance from that mean, which sign-off measured
on the same layout and which is what the budgets count from. The two agree on
the means to the 0.1 ps shown. Both grades use the one layout and so the same
clock tree, and the figures hold for both.

.. list-table:: Clock insertion delay and skew (ps), run 011
   :header-rows: 1

   * - clock
     - corner
     - flow min
     - flow mean
     - flow max
     - flow skew
     - sign-off port mean
     - sign-off port skew
   * - ``clk_core``
     - SS
     - 240.2
     - 255.2
     - 272.1
     - 31.9
     - 255.2
     - 15.3
   * - ``clk_core``
     - TT
     - 179.5
     - 190.7
     - 205.4
     - 25.9
     - 190.7
     - 13.4
   * - ``clk_core``
     - FF
     - 145.1
     - 154.9
     - 169.3
     - 24.3
     - 154.9
     - 11.8
   * - ``clk_fab``
     - SS
     - 135.7
     - 139.9
     - 143.9
     - 8.2
     - 139.9
     - 4.0
   * - ``clk_fab``
     - TT
     - 98.6
     - 103.0
     - 106.0
     - 7.4
     - 103.0
     - 3.0
   * - ``clk_fab``
     - FF
     - 78.0
     - 82.6
     - 85.8
     - 7.8
     - 82.6
     - 3.2

The port registers are 418 flops on ``clk_core`` and 1,034 on ``clk_fab``.
The worst register clock slew at TT is 34.1 ps by sign-off. The Liberty views
carry the same insertion delay as their clock tree paths.

Resets
======

Each domain has its own active-low reset pin, which is asynchronous to both
clocks. Inside the block each pin passes a reset synchronizer (two flops and an
output flop), and every other flop resets synchronously from its output, so the
clocks must run while a reset is held. ``strip_ready`` and ``s_axis_tready``
clear one edge earlier, from the synchronizer's second stage, so that they are
low at the first edge where the logic behind them is in reset. ``rst_fab_n``
has two synchronizers, one in each domain, because the FIFO read side and the
parser run on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - pin
     - synchronized in
     - clears
     - keeps
   * - ``rst_core_n``
     - ``clk_core``
     - strips in flight, the ring and the pixel output (``pix_valid`` and
       ``strip_ready`` low), the pose (back to the reset pose), every frame
       bank (EMPTY), the parser and ``config_valid``
     - the FIFO, which goes on accepting up to 9 beats, and the SRAM contents
   * - ``rst_fab_n``
     - ``clk_fab`` (FIFO write side) and ``clk_core`` (FIFO read side,
       parser, the bank being loaded)
     - the FIFO (``s_axis_tready`` low), the parser, ``config_valid`` and a
       LOADING frame bank
     - strips in flight, the ring, the pixel stream, the pose, WAITING and
       FRONT frame banks

``rst_core_n`` must stay low for at least 16 ``clk_core`` cycles and
``rst_fab_n`` for at least 8 ``clk_fab`` cycles. The resets can be asserted
and released at any time and in any order. After a fab reset, ``s_axis_tready``
stays low until the core copy of the reset has released and that release has
come back into ``clk_fab``. The port edges after each event are listed in the
Tarakihi-OLC interface (Resets).

Two rules follow for the neighbours. After a reset of either domain the parser
discards the first packet through its ``tlast``, so the fabric sends a flush
packet first (Render fabric rules). A core reset cuts off a strip in the pixel
stream without ``pix_last``, so the warp stage must restart its strip framing
at the next ``pix_first``.

Scan
====

The block has 32 full-scan chains, and chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Each chain stays in one clock domain, so no lockup latches are
needed and both domains can shift at once. With ``scan_en`` high, every scan
flop takes its scan input and every clock gate is held open. Both clocks shift
at 100 MHz, and the longest chain loads in 5.47 us. ``scan_en`` changes only
between shift and capture: the block times its paths against 3,000 ps after
the mean register arrival of each domain, within one 10 ns test period, and
the Liberty views hold it constant (Hand-off views).

The kit's scan flop (``SDFH``) has only an inverting output, so every stage of
a chain inverts. A chain of odd length returns its input inverted, and one of
even length returns it true.

.. list-table:: Scan chains (flow scan chain report, run 011)
   :header-rows: 1
   :widths: 45 15 12 28

   * - chains
     - clock
     - flops
     - ``scan_out`` after a full load
   * - 0, 2, 4, 6, 9, 11, 13, 16, 18, 20, 23, 25, 27
     - ``clk_core``
     - 546
     - the input bit, true
   * - 1, 3, 5, 7, 8, 10, 12, 14, 15, 17, 19, 21, 22, 24, 26, 28, 29
     - ``clk_core``
     - 547
     - the input bit, inverted
   * - 30, 31
     - ``clk_fab``
     - 527
     - the input bit, inverted

The chain lengths and the flop order can change with every layout, because the
chains are stitched by placement and then ordered along the clock tree, so
that consecutive flops share a leaf net where they can. The test program must
take them from the scan chain report of the released layout. In run 011 the
chains have the same lengths as in version 1.1 (the spare flops are in no
chain), and the scan shift
simulation passed a pattern through all 32 chains of the routed netlist.

Power
=====

Sign-off gives the power of each grade at TT in func, on the bench workload
(the ``workload`` run of the testbench) simulated at that grade's clocks. At
1.0 GHz the run lasts 7,536 ns with ``clk_core`` at 1.0 ns. At 1.1 GHz it
lasts 6,919 ns with ``clk_core`` at 0.91 ns, which the power check accepts
for the 909 ps period. ``clk_fab`` runs at 2.5 ns in both. The activity comes
from a simulation without cell delays, so glitch power is left out.

.. list-table:: Power at TT, bench workload (mW)
   :header-rows: 1

   * - part
     - 1.0 GHz, run 008
     - 1.0 GHz, run 010
     - 1.0 GHz, run 011
     - 1.1 GHz, run 008
     - 1.1 GHz, run 010
     - 1.1 GHz, run 011
   * - SRAM clock pins, fakeram views
     - 3.45
     - 3.45
     - 3.45
     - 3.76
     - 3.76
     - 3.76
   * - SRAM other pins and leakage, fakeram views
     - 1.30
     - 1.31
     - 1.30
     - 1.31
     - 1.33
     - 1.31
   * - SRAM estimates
     - 31.00
     - 31.00
     - 31.00
     - 31.00
     - 31.00
     - 31.00
   * - clock tree buffers, inverters and gates
     - 7.22
     - 7.72
     - 7.22
     - 7.89
     - 8.44
     - 7.90
   * - flip-flop clock pins
     - 3.01
     - 3.01
     - 3.00
     - 3.28
     - 3.28
     - 3.27
   * - register data and logic
     - 7.83
     - 7.86
     - 7.81
     - 8.53
     - 8.57
     - 8.51
   * - standard cell leakage
     - 0.12
     - 0.12
     - 0.12
     - 0.12
     - 0.12
     - 0.12
   * - total
     - 53.93
     - 54.47
     - 53.91
     - 55.89
     - 56.49
     - 55.87

The rows are the groups of the flow's power breakdown (``make
power-breakdown``), which sorts sign-off's own power of every instance so that
the macros' clock pins stand apart, and they add up to the sign-off total.
Sign-off's report groups the same power by clock network, sequential cells,
other logic and macros.

Run 011 (version 1.6) takes 0.56 and 0.62 mW less than run 010, nearly all of
it in the clock tree, which is built again with each placement. Its buffers and
inverters take 5.85 mW at 1.0 GHz, against 5.68 mW in run 008 and 6.26 mW in
run 009, whose tree had 222 buffers more than run 008's. The spares add 1.2 uW
of leakage and no dynamic power. Nearly all of the drop from run 007 to run 008
is in the macros' clock pins. The fakeram view charges 1.345 pJ on every rising
and falling edge of the clock pin, whether or not the macro is selected, which
comes to 2.69 mW at 1.0 GHz. In run 007 every macro was clocked every cycle,
and each view reported about 2.8 mW at 1.0 GHz and 3.1 mW at 1.1 GHz. From
version 1.3 on a macro is clocked only in the cycles with ``ce_in`` high (see
SRAM views), and its clock pin takes 2.69 mW times the share of those cycles.
On the bench workload that is 1.55 mW on attribute bank 0, 1.53 mW on edge bank
0, 0.09 mW on each ring bank and on vertex bank 0, and nothing on vertex bank
1, attribute bank 1 and edge bank 1 (1.69, 1.67 and 0.10 mW at 1.1 GHz).

This saving rests on the fakeram view, which charges a full clock edge to a
macro that is not selected. A production SRAM whose idle edges cost less
would show a smaller saving. It also rests on the bench workload, which runs
one strip, so that three of the banks never see a request.

The SRAM estimates are 5 mW per ``fakeram7_256x256``, 3 mW per
``fakeram_256x128`` or ``fakeram7_64x256`` and 2 mW per ``fakeram_256x64``,
31.0 mW in all at either grade. Sign-off adds them to what the fakeram views
themselves report, whatever the macros do. If the estimates alone are to stand
for the memories, the block takes 49.2 mW at 1.0 GHz and 50.8 mW at 1.1 GHz,
the total less the views' own 4.75 mW and 5.07 mW. Either way the SRAM share
is an estimate.

Power grid and IR drop
======================

VDD and VSS are the block's M8 and M9 mesh, and their pin shapes are listed in
the supply table under Outline and pins. The top level must connect every M9
shape of both nets, because the analysis feeds all of them.

Static IR drop inside the block is held to the specification's 3% of the
supply per rail, counted from the M9 pins. Sign-off analysed it at TT with an
ideal supply at every M9 shape and the power of each grade above. In run 011
the worst drops lay at the same places at both grades:

.. list-table:: Worst static IR drop (sign-off, run 011)
   :header-rows: 1

   * - rail
     - place (um)
     - at
     - 1.0 GHz
     - 1.1 GHz
   * - VDD
     - (198.5, 149.9)
     - ``clk_core`` tree buffer ``clkbuf_5_11__f_clk_core``
     - 0.55% (3.86 mV)
     - 0.61% (4.24 mV)
   * - VSS
     - (127.4, 163.1)
     - ``clk_core`` tree leaf buffer ``clkbuf_leaf_19_clk_core``
     - 0.68% (4.75 mV)
     - 0.75% (5.21 mV)

Run 010 had 0.53% on VDD and 0.65% on VSS at 1.0 GHz, and 0.58% and 0.71% at
1.1 GHz, both at one leaf buffer of the tree. The worst drop still lies at the
clock tree's buffers, which switch every cycle, and not at the SRAM taps.
Both rails stay far inside the 3%.

The drop of the chip's grid down to the M9 pins comes on top of the block's
own, so the top level must hold its share to what remains of the chip's
budget after the 3% granted to the block.

SRAM views
==========

The nine memories are fakeram macros, which come with LEF and Liberty views
only. They are empty cells in the block's GDS, and DRC and LVS take them as
black boxes. Their Liberty views are typical-only and serve every corner, with
a 10% derate on their arcs instead of the 5% of the cells.

That leaves these figures as estimates: setup and hold of the paths into the
SRAM inputs, the read paths into the wrapper output registers (218 ps access
in the typical view), the SRAM power and with it the IR drop. How the real
memories behave at SS and FF is not known. Every SRAM input and output is
registered in its wrapper, so no SRAM path reaches a port and the port
budgets do not depend on the memories.

Each macro's clock pin is driven through a clock gate in its wrapper (the
``clock_gate`` module around the kit's ``ICGx1``). The gate is enabled by
the wrapper's request flop, the one that drives ``ce_in``, and its test enable
is ``scan_en``. A macro is therefore clocked only in the cycles in which it
takes a request, and in every cycle while ``scan_en`` is high, as in scan
shift. The gates take their clock from the ``clk_core`` tree through buffers whose
cells are trimmed so that each macro pin switches 40 ps ahead of the register
mean at SS, which lets the macros' input hold pass with few delay cells. On
the routed layout of run 011 the nine macro pins switch 37.2 to 41.9 ps ahead
of the register mean at SS and 25.9 to 42.3 ps ahead at FF (16 to 78 ps at SS
in run 008, before the trim). ``make sram-taps`` lists the lead of each pin on sign-off's
parasitics, and fails where a pin lands more than 15 ps off 40 ps at SS. The
macros are inside the block, so the top level sees only the block's clock
insertion below.

Spare cells and metal-only ECOs
===============================

From version 1.5 the block carries spare cells in clusters of 22, in run 011
1,078 cells in 49 clusters (specification, Spare cells and ECOs). Each cluster holds two ``DFFHQNx1``,
four ``INVx1``, one each of ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``,
``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``OA21x2``, ``AO22x1``, ``OA22x2``,
``AO32x1``, ``XOR2x1``, ``XNOR2x1`` and ``BUFx2``, all at LVT, and two
``TIELOx1`` that tie every spare input low. The clusters stand on a 36 um
lattice and wherever a ``clk_core`` register would be farther than that, more
closely in the compositor, transform, rasterizer and strip control, so every
``clk_core`` register has a spare of each kind within 40 um. They take
119.3 um\ :sup:`2` and about 1.2 uW of leakage at TT, and they are named
``spare_CLUSTER_INDEX_KIND`` in the netlist and DEF. The spares drive
nothing, their flops are clocked from a tie and are in no scan chain, so the
views, the port budgets and the scan chains are those of a block without them.

A logic fix found after the base layers are made is done in metal alone. The
fix changes the signal wires on ``M2`` to ``M7`` and the vias ``V1`` to
``V6``. Every cell, fill and tap cell keeps its master, place and orientation,
``M1`` changes only where a new ``V1`` via lands on a cell pin, and the
supply mesh on ``M8`` and ``M9`` is not touched, so the base masks and the
top two metal masks stay as they are. The
block's pins, outline, views and port budgets stay unchanged unless the fix
changes what a port does.

To ask for a fix, send the change of the RTL as a patch against the released
commit, with the modules it touches. ``make metal-eco METAL_ECO_PATCH=PATCH
METAL_ECO_SCOPE=INSTANCES`` then synthesizes the patched RTL, maps its changed
cones onto the nearest spares, routes the changed nets and writes the layout
to ``build/tarakihi_olc_eco``, with the map of every new gate and its spare in
``reports/metal_eco_map.tsv``. The stage fails, and says why, when a gate has
no free spare of its kind within 40 um. A fix on the compositor loop costs
about 28 ps for each gate put in series and about 1 ps for each micron of
detour at 909 ps, so it may not keep the loop's release margin. The patched
layout is signed off with its own configurations, ``[frozen]`` against the
released layout included, before the changed masks are released. For the
trial on run 010's layout (five flops and ten gates) the stage took about two minutes
on eight threads, the bench run on the ECO netlist seconds, and each grade's
sign-off of the ECO layout about an hour, most of it in DRC.

What the top level supplies
===========================

* ``clk_core`` at 1.0 GHz or 1.1 GHz, as the grade requires, and ``clk_fab``
  at 400 MHz, each at 100 MHz in scan shift, with the tree balanced as in
  Clocks.
* ``rst_core_n`` and ``rst_fab_n`` for at least their minimum lengths, with
  the clocks running.
* ``scan_en`` held low in functional operation, and tester access to
  ``scan_in`` and ``scan_out``.
* Drivers no weaker than ``BUFx4_ASAP7_75t_L`` on the inputs, and no more than
  the loads of the port budgets on the outputs.
* VDD and VSS on every M9 pin shape, and an IR drop down to them within the
  chip's remaining budget.
* The layouts of the nine SRAM macros at the GDS merge.
* A render fabric that keeps the rules below, and a warp stage that accepts
  gaps inside a strip and restarts its framing at ``pix_first``.

Render fabric rules
===================

The fabric sends packets as in the specification (Packets). These rules keep
the block in its designed range:

* After a reset of either domain, the first packet is discarded through its
  ``tlast``. The fabric starts with a one-beat flush packet (type 0 with
  ``tlast``), then a CONFIG, then frames.
* A frame holds at most 256 primitives. Quads are convex, and the vertices of
  a front-facing primitive run clockwise on the screen (y grows downwards), so
  that its doubled area is positive. Back-facing and degenerate primitives are
  culled.
* Primitives are split so that each spans less than 512 px in x and in y on the
  screen at the poses to be expected during the frame. On a 1,536 px wide
  display a partly visible primitive then keeps every vertex within the signed
  12.4 range (up to 2,048 px) and every edge under 2,048 px. A primitive that
  breaks the rule is still drawn by the specification's rules. Only a vertex
  outside signed 12.4 or an edge of 2,048 px or more culls it whole, counted in
  ``pix_culled`` (the specification's rule 12).
* Primitives are clipped against a near plane before they are sent, because a
  vertex at or behind the eye (w below 256) culls its whole primitive.
* At most 64 primitives should touch any strip. Further ones are dropped in
  frame order, and ``pix_overflow`` marks the strip.
* A frame should be complete at least 64 ``clk_core`` cycles before the strip-0
  request that is to show it. With one frame shown and one waiting, a further
  frame stalls the stream (``s_axis_tready`` low) until the next strip 0 and
  until the strips still using the old frame have been rasterized.

Where the figures come from
===========================

After a new layout, ``make pins`` rewrites the outline and pin tables, and the
other run figures are copied from these reports.

.. list-table::
   :header-rows: 1

   * - figures
     - source
   * - outline, signal pins, supply pin shapes
     - ``make pins``, from the abstract LEF, or from the final DEF before the
       views exist
   * - insertion delay and skew, flow columns, SRAM clock pin leads
     - ``reports/6_final_func_CORNER_1000_clock.rpt`` of the flow
       (``make final``), or the ``Clock:`` lines of its log
   * - port register arrival, port skew, port register count, clock slew
     - sign-off ``report.json`` of the 1.0 GHz grade, figures
       ``clock_arrival_*`` and ``clock_slew_ps``, and the ``clocks`` check for
       the port skew and count
   * - chain lengths
     - ``reports/scan_chains.rpt`` of the flow
   * - views check
     - the ``Views:`` lines of ``logs/views_timing_*.log``,
       ``views/check/fault_timing_*.log`` and ``logs/pins_fault.log`` of the
       flow
   * - power
     - sign-off ``report.json`` of each grade, figures ``power_mw``,
       ``macro_power_mw`` and ``workload_ns``, and for the groups and each
       macro's clock pin ``reports/power/breakdown_1000.txt`` and
       ``breakdown_1100.txt`` of the flow (``make power-breakdown``)
   * - IR drop
     - sign-off ``report.json`` of each grade, the ``ir`` check
