002: core from the scan netlist, 32 chains, setup repair at placement
=====================================================================

This run took commit 23c26d9 (32 scan ports, ``SPAN_PX`` = 6) through
synthesis, floorplan, power grid, scan, placement and equivalence on 8 threads.
The core is now sized from the measured cell area of the scan netlist, the
stitcher stops on a chain over 600 flops again, the scan pins follow their
chains, and placement ends with a setup repair at the SS corner. The
"before" column is the flow of run 001 on the same commit.

Core size
---------

The core was still sized from the planned 7,300 um2 of cells, while the scan
netlist holds 11,748 um2, so the placed block stood at 68.5% utilization
against the 56% target and the floorplan check failed::

  FAIL  utilization  68.5% of the 239.5 x 171.7 um core (cells 12480 um2, macros 15705 um2), target 56 +- 4

``CORE_CELL_AREA`` is now 11,748, the standard cell area at ``2_3_scan_swap``
without the 129 um2 of taps. The floorplan log shows the derivation::

  Floorplan: CORE_CELL_AREA 11748 um2, the netlist differs by +0.0%
  Floorplan: core area (11748 + 15705) / 0.56 = 49023 um2, at 1.40:1 262.0 x 187.1 um
  Floorplan: core 262.008 x 187.380 um (694 rows of 4852 sites), die 266.328 x 191.700 um

The taller core moves the corner macros apart, so the vertex macros are now
16.7 um apart and the ring column macros 19.4 um. The first try still put a
hard blockage over those gaps, on top of the taps placed in their rows, and
the legality check failed (``DPL-0033``, 87 taps under a blockage). A gap
wider than ``MIN_CHANNEL`` now stays open as rows, and only the two 3 um gaps
of the back-to-back pairs are blocked. The ring column is 15.03 um from the
east edge, the ring channel 20.05 um, and halos, pin sides and pins pass the
floorplan check.

Scan chains
-----------

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, with 30 chains on
``clk_core`` and 2 on ``clk_fab`` (30 and 31). The stitcher created each
``scan_out`` buffer with no location, and the pin placer saw all 32 at the die
origin, so every ``scan_out`` pin landed between 88 and 96 um on the east
edge, far from most chain ends. The buffer now starts on its chain's last
flop. Summed over the 64 scan pins, the distance from pin to first or last
flop fell from 4,331 um to 2,771 um. The two ``clk_fab`` chains end near the
FIFO, about 190 um from the east edge, which the edge rule for ``scan_out``
makes unavoidable.

Placement timing
----------------

Before the repair, the worst ``clk_core`` paths are in the first stage of the
transform's multipliers (``b_q`` to ``high_q``), a Booth select and a carry-save
tree of 22 cells, mostly RVT ``FAx1``::

  u_geometry.u_transform.g_mul[1].u_mul.high_q[18]$_DFFE_PP_/D   927.50  982.42  -54.92 (VIOLATED)
  u_geometry.u_transform.compose_sum[1][40]$_DFFE_PP_/D          938.23  988.70  -50.48 (VIOLATED)

On the new core without repair, these came out at -74.8 ps and 152 failing
ends, because the figures move by some 30 ps with small changes in placement.
The timing-driven global placement already weights these nets and buffers
the FLOW-045 nets, and after ``repair_design`` no signal net has more than 24
loads. ``repair_timing -setup`` after legal placement closes the rest::

  [INFO RSZ-0094] Found 157 endpoints with setup violations.
  [INFO RSZ-0051] Resized 8041 instances: 1091 up, 0 up match, 1115 down, 5835 VT
  [INFO RSZ-9903] Rebuilt 81 cones of logic; equivalence checks take longer for it
  Place: 3_3_place clk_core wns 26.3 ps, tns 0.0 ps, 0 of 54506 endpoints failing

Placement seeds 2 and 3 give +19.5 and +22.5 ps on ``clk_core``. The worst
path is still in the multipliers (``a_q[14]`` to ``middle_q[25]``). No
constraint was changed. The equivalence check of the placed netlist passed
in 25 s, with the rebuilt cones.

Results
-------

==================================  ================  ================
Figure                              Before            After
==================================  ================  ================
cells at synthesis                  63,386            63,386
placed cells (no taps or macros)    69,747            68,904
core (um)                           239.5 x 171.7     262.0 x 187.4
utilization after placement         68.5%             57.1%
clk_core chains (flops)             546 to 547        546 to 547
clk_fab chains (flops)              527, 527          527, 527
scan pin to chain end, sum (um)     4,331             2,771
clk_core setup WNS / TNS (ps)       -54.9 / -1,419.1  +26.3 / 0
clk_core failing ends               76                0
clk_fab setup WNS / TNS (ps)        +887.0 / 0        +907.8 / 0
compositor_loop setup WNS (ps)      +72.0             +72.8
floorplan check                     6 of 7 pass       7 of 7 pass
==================================  ================  ================

Open
----

* Beside a macro the 15 um edge strips keep only 13 um of row after the
  halo, below the 14 um row minimum, so they hold no cells there. The port
  registers sit in the channels between the stacked macros. A strip of 16 um
  would give rows, if the floorplan rules allow it.
* The setup repair pads three scan inputs for hold under ideal clocks.
  Hold, clock tree and routing were not run.
* The placement ran on the committed RTL, not the multiplier change in
  progress.
