011: ready ports at reset entry
===============================

Version 1.5 (run 010) let a request or a beat handshake at the edge where the
logic behind the port first samples its reset. ``strip_ready`` and
``s_axis_tready`` cleared under the same synchronized reset as strip control
and the FIFO write side, so each was still high at that edge (the 4th after
the pin fell). This run lays out the RTL of ef1389c, which clears both flops
one edge earlier from the synchronizer's second stage, with the outline,
floorplan, pins, power grid, scan ports and flow settings of run 010.

Plan
----

This section was written while the first layout of this run was being built,
from the RTL change and run 010's layout.

The change adds one input to the next state of two flops and one load to two
synchronizer stages. It could have gone in as a metal-only ECO (a NOR2 or an
AND2 from a spare cluster beside each flop), but an ECO keeps the released RTL
as it is and carries the fix as a patch in eco/, whereas this fix belongs in
the RTL from now on. A new run costs about 18 minutes and needs the same
sign-off at both grades as an ECO would, so the block is laid out again
with ``make final gds`` and no change to a flow script or setting.

The netlist changes in two gates, so we expect placement and everything after
it to move, with slack, power and cell counts within the run-to-run spread of
earlier layouts of one RTL (about 10 ps of setup, 1% of power). The spare
sites follow the new placement, and their count may change by a cluster or
two. What must hold: SIGNOFF PASS at both grades, ``make spares`` and its
planted fault, the views within 5 ps of flat timing, the pins byte-equal to
version 1.5, and the bench's new reset-entry checks in the function group.

The constraint check of CI (``flow/checks.tcl``) now also looks for ports
without a delay. It reads the same SDC as before, so it changes no layout.

RTL change
----------

``reset_sync`` gives its second synchronizer stage out as ``rst_early``, one
edge ahead of ``rst``. ``strip_ready`` and ``s_axis_tready`` take it into
their next state, so they clear at the 3rd edge after the pin falls and are
low at the 4th, where strip control and the FIFO write side first sample
their reset. The release is unchanged, because ``rst_early`` falls one edge
before ``rst``. ``pix_valid`` still clears at the 4th edge: it offers a word
rather than accepting one, and a word that the sink takes at that edge is
whole. No other reset reaches strip control or the write side, and the
returning ``clk_core`` copy of the fab reset reaches ``s_axis_tready`` no
earlier than the fab synchronizer does.

The locked testbench now checks both ready flops at the entry edge in every
run. On the RTL of version 1.5 it failed ``reset_core``, ``reset_fab`` and
``reset_both`` (``make tb-run``)::

  reset_core   BENCH FAIL stopping after 8 errors
  reset_fab    BENCH FAIL stopping after 8 errors
  reset_both   BENCH FAIL stopping after 8 errors

and on ef1389c every run passes, with ``tb: ready checked at the reset entry
edge: 14 core, 0 fab`` in ``reset_core``, 12 fab checks in ``reset_fab`` and
11 of each in ``reset_both``. The twelve runs also pass in four-state
simulation and from a random two-state start of the design (``make
tb-four-state``, ``make tb-random-start``). A probe copy of the bench (not committed) that
prints the edge after which each port flop is first low in a reset ran
``reset_core``, ``reset_fab`` and ``reset_both`` at eight clock ratios and
phases. Where the flop was high when the pin fell, ``strip_ready`` and
``s_axis_tready`` were low after the 3rd edge every time, against the 4th
(or, for ``s_axis_tready``, sometimes the 3rd through the returning core
copy) on version 1.5's RTL. ``pix_valid`` was low after the 4th, as before.

``make equivalence-rtl EQUIV_RTL_BASE=a2c2a14`` compares the new synthesis
with version 1.5's RTL and finds exactly two points that differ, the next
states of ``strip_ready`` and ``s_axis_tready`` (excerpt in
``tools/README.rst``, Log excerpts).

Layout
------

Run 011 is ``make THREADS=8 -j 6 final gds`` on ef1389c (17.7 minutes) with
the settings of run 010. Synthesis gave 65,396 cells against 65,648, so the
netlist moved by more than the two gates, and placement with it. The
placement log gives the spare sites::

  Spares: 10 lattice sites, 24 to cover registers within 34.0 um, 15 for 3898 registers of the dense units within 20.0 um
  Spares: 49 clusters placed at 3_3_place

and ``make spares`` on the final layout::

  Spares: 1078 cells in 49 clusters, 16 kinds, 16397 clk_core registers
  Spares: DFFHQNx1_ASAP7_75t_L       98  farthest register  35.6 um (u_back.u_ring.g_bank\[2\].u_sram.rd_data\[13\]$_DFFE_PP_)
  Spares: every clk_core register within 40.0 um of each kind, every spare where it was placed

The farthest register from a spare of each kind lies 33.1 to 35.6 um away
(38.0 um in run 010). Without cluster 20 (``make spares-fault``) the check
fails on distance alone, for 13 kinds, with two setup-table registers up to
43.6 um from the nearest ``DFFHQNx1``. The
1,078 spares take 119.3 um\ :sup:`2` and 1.15 uW of leakage at TT
(10.5 uW at SS).

The hold repairs added 581, 106, 3 and 3 delay cells at the tree, global
route, routed and ECO stages (320, 95, 0 and 1 in run 010), and the ECO stage
buffered 75 inputs and 132 outputs beyond 30 um of their logic (75 and 134).
``make output-wires`` finds no output wire over 100 um (114 of 312 over
30 um). ``make sram-taps`` passes at both grades, with the nine SRAM clock
pins 37.2 to 41.9 ps ahead of the register mean at SS and 25.9 to 42.3 ps at
FF.

Sign-off
--------

The first ``make signoff --record`` failed ``rebuilt`` at both grades, since
the committed views were still run 010's; ``make views-update`` copied the
new ones in, and the second run ended::

  SIGNOFF PASS tarakihi_olc: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS tarakihi_olc_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

in 59 minutes with the project's own checks (floorplan 7 of 7,
``make equivalence-final`` exit 0, ``make views-check`` 70 of 70 within
5 ps with the largest gap 2.61 ps at ``s_axis`` hold at SS, the planted
faults failing, and the spare check). The LEF equals version 1.5's byte for
byte, so the pins have not moved. ``make scan-shift`` on the routed netlist
passed a pattern through all 32 chains, whose lengths are those of run 010
(546 or 547 on ``clk_core``, 527 on ``clk_fab``), and CI (``.ci/run`` with an
empty HOME) passed 20 of 20 steps on a clean clone of fd69a16 in 9 minutes.
The release run from a clean clone of fd69a16 (``runs/README.rst``, Release
1.6) rebuilt a final DEF equal to this run's and passed at 30 checks for both
grades, record 17 of 17.

=============================================  ===================  ===================
Sign-off figure                                run 010 (1.5)        run 011
=============================================  ===================  ===================
setup, func, SS (1000 / 909 ps)                +122.9 / +31.9 ps    +124.4 / +33.4 ps
compositor loop, SS (1000 / 909 ps)            +244.4 / +153.4 ps   +220.6 / +129.6 ps
setup, shift, SS (1000 / 909 ps)               +655.5 / +564.5 ps   +674.9 / +583.9 ps
hold, worst corner (FF), both modes            +7.2 ps              +6.2 ps
power, TT, bench workload (1000 / 909 ps)      54.47 / 56.49 mW     53.91 / 55.87 mW
static IR drop, VDD and VSS, 1000 ps           0.53%, 0.65%         0.55%, 0.68%
static IR drop, VDD and VSS, 909 ps            0.58%, 0.71%         0.61%, 0.75%
cells synthesized, placed                      65,648, 73,132       65,396, 72,915
spare cells, clusters                          1,100, 50            1,078, 49
standard cell area                             12,906 um2           12,828 um2
SLVT share (``make vt-check``)                 7.70%                8.22%
register clock slew at TT, port skew at SS     32.3 ps, 11.3 ps     34.1 ps, 15.3 ps
=============================================  ===================  ===================

The worst hold at FF is ``pose_offset_y[5]`` to ``u_pose.latched_oy[5]``,
above the ECO stage's 6 ps margin. The loop keeps +220.6 / +129.6 ps against
the floors of +198.9 / +107.9 ps (``make loop-report``); its worst path is
``acc_q[131]`` to ``acc_q[134]``, and the 24 ps that it lost against run 010
came with the new placement, which we did not trace further.

**Setup by path class** at SS on the final layout (``make path-classes``,
worst slack in ps; no class misses at either period):

==============================  ===============  ===============
Path class                      1000 ps 010/011  909 ps 010/011
==============================  ===============  ===============
compositor loop                 +244.4 / +220.6  +153.4 / +129.6
input ports                     +142.0 / +148.6  +51.0 / +57.6
output ports                    +196.6 / +161.5  +105.6 / +70.5
SRAM reads                      +655.0 / +651.9  +564.0 / +560.9
SRAM inputs                     +518.3 / +528.2  +427.3 / +437.2
sample offset sum               +122.8 / +134.9  +31.9 / +43.9
sample columns and spans        +135.6 / +135.0  +44.6 / +44.0
setup multiplier and bias       +146.8 / +133.4  +55.8 / +42.5
clock gate enables              +219.0 / +247.0  +128.0 / +156.0
transform                       +134.0 / +124.4  +43.0 / +33.4
setup tables and edges          +310.9 / +350.1  +219.9 / +259.1
rasterizer                      +152.4 / +157.9  +61.4 / +67.0
compositor, other               +136.1 / +136.8  +45.1 / +45.8
packer, ring, scanout           +220.8 / +220.1  +129.8 / +129.1
frames, parser, FIFO, control   +218.2 / +206.4  +127.2 / +115.4
==============================  ===============  ===============

The CI constraint check
-----------------------

``flow/checks.tcl`` now calls ``check_setup`` with ``-no_input_delay``,
``-no_output_delay`` and ``-multiple_clock`` as well. On run 011's placed
layout it passes::

  Check: constraints complete, 98 unclocked pins all spare flops' clocks

``make flow-ci-fault`` removes the two ``pose_*`` input delay lines from a
copy of the flow SDC and fails, as it must, on them alone (81 ports listed);
with the flags of version 1.5 the same target printed ``the checks passed an
SDC without the pose input delays``.

What failed or went unchecked
-----------------------------

* A dry run (``make -n signoff``) ran the 1.0 GHz sign-off for real, because
  the recipe holds ``$(MAKE)``, and wrote its figures into
  ``runs/signoff.csv`` before it was stopped. That file was restored, and the
  figures of the record come from the whole run above.
* The first whole sign-off failed ``rebuilt`` at both grades on run 010's
  committed views, as described above.
* The ECO trial of run 010 (``eco/strip_parity.patch``,
  ``make metal-eco``, ``make metal-eco-signoff``, ``make metal-eco-sim``) was
  not run again on this layout. Its figures are those of run 010's layout at
  commit 9adfbfd.
* The probe of the entry edges ran eight ratio and phase settings of the
  three reset runs, not a sweep.
* The loop's loss of 24 ps and the rise in hold cells at the tree stage (581
  against 320) were not traced. Both stay within their floors and margins.
