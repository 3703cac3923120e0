003: clock tree, routing, GDS and the first whole sign-off
==========================================================

This run took commit 706986c from placement to a routed, filled and extracted
database and a merged GDS, on 8 threads with placement seed 1 and router seed
1, and then ran the whole sign-off once. The RTL, constraints and sign-off
configuration are those of the commit. Placement is unchanged from run 002.
From a clean build folder ``make gds`` took about 4 minutes: 50 s through
placement, 2 min for the tree and its repair, 40 s for global routing, 30 s
for detailed routing and fill, 20 s for the final stage and 10 s for the GDS.

Clock tree
----------

With the tree builder's defaults the nine SRAM clock pins sat on the same
trees as the registers. The first way of tapping them, joining each pin
straight to a tree net, put 25 fF and up to 80 um of wire on that net. The
pins then landed anywhere from 16 ps late to 20 ps early, far from the 40 ps
lead. A bound on skew for the tree builder made it worse (58 ps at SS against
29 without). Each SRAM now has its own pair of ``BUFx4``, one at the pin and
one beside the tree buffer that feeds it, and the feed is picked by timing
the best candidates with their wire::

  Clock: 4_cts clk_core ss insertion 257.5 to 286.6 ps, mean 273.6 ps, skew 29.1 ps
  Clock: 4_cts clk_core tt insertion 192.4 to 215.0 ps, mean 203.9 ps, skew 22.6 ps, worst register clock slew 36.3 ps
  Clock: 4_cts SRAM u_geometry.u_edges.g_bank\[1\].u_sram.u_macro/clk ahead of the registers by 50.9 ps (ss), 41.2 (tt), 36.1 (ff)

The routed tree is about 100 ps shorter at SS than its estimate on the
placement, which moved the skew at FF. Hold is therefore repaired once more on
extracted wires before fill.

======================  ==================  ==================  ==================
Clock (after the tree)  SS                  TT                  FF
======================  ==================  ==================  ==================
clk_core insertion      257.5 to 286.6 ps   192.4 to 215.0 ps   155.7 to 176.2 ps
clk_core skew           29.1 ps             22.6 ps             20.5 ps
clk_fab insertion       138.4 to 148.1 ps   102.0 to 109.8 ps   81.3 to 88.2 ps
clk_fab skew            9.7 ps              7.8 ps              6.9 ps
SRAM lead               31 to 51 ps         25 to 41 ps         22 to 36 ps
======================  ==================  ==================  ==================

Timing by stage
---------------

Setup is the worst slack at SS and hold the worst at FF, in ps, as the flow
reads them (placement estimates, global routes, then extraction).

==========  ===========  ==========  ===============  =============  ============
Stage       clk_core     clk_fab     compositor_loop  hold clk_core  hold clk_fab
==========  ===========  ==========  ===============  =============  ============
3_3_place   +26.3        +907.8      +72.8            (ideal)        (ideal)
4_cts       +3.0         +792.7      +19.6            +10.0          +10.1
5_1_grt     -8.5 before  +805.9      +23.8            +10.1          +10.1
            repair,
            +3.2 after
6_final     +40.6        +1002.7     +91.3            -16.3          -7.7
==========  ===========  ==========  ===============  =============  ============

The hold misses at 6_final are input port paths such as ``strip_index[1]``
into ``u_ctrl.index_q[1]``. With three corners in one session, the
reference register of ``at_mean_arrival`` is the one nearest the mean at all
corners together, which sits 9 ps early at FF. Sign-off loads one corner at a
time and picks the register nearest the FF mean. Its own slack check passed
on the earlier layout of this run, where the flow read -24.7 ps. Global
routing ended without overflow after 1,771 tracks of overflow in the first
routes, and detailed routing ended with 0 violations. The repairs added about
4,900 setup buffers and 6,100 hold buffers, most of the hold buffers on the
shift paths.

Sign-off
--------

``make signoff`` ran the whole sign-off on 4 cores in 42 minutes, after the
layout was up to date. The verdict is FAIL, but in 20 of the failing checks the
only failing item is a row of ``signoff/pending`` under which nothing fails
any more (gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained and exceptions). Those rows are to be removed. Three checks
stay open on real findings::

  OPEN  ir           0 of 2 items passed, 1485 s
        fail drop/VDD: 3.515 % (at most 3), 24.6 mV at u_geometry.u_edges.g_bank[0].u_sram.u_macro (108.155, 166.176)
        fail drop/VSS: 3.5104 % (at most 3), 24.6 mV at u_geometry.u_edges.g_bank[0].u_sram.u_macro (108.155, 165.792)
  OPEN  drc          3 of 5 items passed, 2290 s
        fail rule/M6.W.2: 175 of 'Max. vertical width of M6 : 640nm' at (202.45, 28.46) ...
        fail rule/V7.M7.EN.1: 51 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (202.45, 29.24) ...
  OPEN  record       0 of 1 items passed, 0 s

Sign-off read setup slack +14.9 ps and hold slack +7.0 ps over both modes and
all corners, so its one-corner sessions see none of the hold misses that the
flow reads at FF. The two DRC rules fall on the supply grid's via stacks from
M5 to M8 (the markers sit on the strap pitch of 5.4 um), not on signal
routing. The IR drop is at the north-edge edge memory. ``check_floorplan.py``
passed all seven checks on ``final.def`` (utilization 59.0%, 32 chains of at
most 547 flops, 82,785 routed nets on M1 to M7). The lock check was not
applicable, because the run came from a clean export of the commit without
the locked files.

Open
----

* The flow's SDC gives ``scan_en`` a ``clk_core`` input delay, which the
  ``clk_core`` to ``clk_fab`` maximum delay then bounds at 1,000 ps, counted
  from the reference register's latency. That leaves some 90 ps from the pin
  to the FIFO's scan enables, and repair spends SLVT inverters on it. Neither
  sign-off mode times it, because both hold ``scan_en`` by case analysis.
* The equivalence check of ``final.v`` was not run by the flow. Sign-off's
  equiv and rtl checks passed on it.
* The grid's via stacks break M6.W.2 and V7.M7.EN.1, and the edge memory's
  drop is 3.5% against 3%. Both belong to ``flow/pdn.tcl`` and were not
  changed in this run.
