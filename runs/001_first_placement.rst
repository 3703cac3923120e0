001: first placement of the full RTL
====================================

This run took commit 9f684d8 (``SPAN_PX`` = 6) through synthesis, floorplan,
power grid, scan and placement on 8 threads, with the core still sized from
the planned 7,300 um2 of cells. It decided four things: the M8 mesh is fed
from M5, the inferred clock gates take ``scan_en`` as their test enable, the
equivalence job treats the RTL's x as a don't-care, and the register count has
to come down before the scan chains can meet their limit.

Power grid
----------

The first grid tried to join the M6 straps to the M8 mesh and was cut off
from its pins::

  [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (241.6500, 173.8890) on M6 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run east-west, so they never cross and no via can join them.
The mesh is now fed from the M5 straps by stacked vias, and each M8 pair sits
in the gap between two M6 pairs. A first offset that ignored the strap order
(VSS before VDD) left VSS unconnected. Both nets have been connected since
then (``PSM-0040``).

Clock gate test enables
-----------------------

Synthesis tied SE low on the 1,707 clock gates that it inferred, while the
139 that the RTL instantiates had ``scan_en``. In shift mode the flops behind
a closed inferred gate would get no clock, and their chains would break. The
scan swap now moves every SE that a tie cell holds low to ``scan_en``, and
stops if logic drives one. This added 1,707 loads to the ``scan_en`` tree and
1,521 timed endpoints, and the placement changed with it.

Equivalence
-----------

While an x of the RTL had to be matched for every value it could take, the
check of the synthesized netlist ended with no answer after 400 s, and that
of the placed netlist after 800 s. The first suspect it named was
``u_back.u_scanout.data_q[0]``. The reference lists an x at
``rtl/scanout.sv:75``, where a read of ``rd_data`` can pass the end of
``[2:0]``. Synthesis may put any value there, so no netlist can match every
value of that x. The job now lets such an x take any value whenever the
reference lists one, and prints the list (``tools/README.rst``). The placed
netlist then passed in 20 s. Removing the out-of-range read in the RTL would
let the job go back to the stricter form.

Results
-------

==================================  ==============  ===========
Figure                              Plan            This run
==================================  ==============  ===========
cells at synthesis                  about 50,000    63,546
registers                           about 12,000    17,451
clock gates (RTL / inferred)                        139 / 1,707
cell area with scan flops (um2)     7,300           11,761
core (um)                           240 x 171       239.5 x 171.7
utilization after placement         56%             68%
longest clk_core chain (flops)      600 at most     746
clk_fab chains (flops)              600 at most     527, 527
clk_core setup WNS / TNS (ps)                       -68.0 / -1,027.7
clk_fab setup WNS (ps)                              +929.3
compositor_loop setup WNS (ps)                      +59.1
==================================  ==============  ===========

Cells by unit, from the run that keeps the unit tops (64,320 cells in all):

==============  ======  =========
Unit            Cells   Registers
==============  ======  =========
raster_back     33,658  7,464
geometry        23,698  6,680
frame_store     2,558   1,249
ingress_fifo    2,138   1,197
strip_control   1,077   379
packet_parser   885     392
pose_latch      256     80
==============  ======  =========

Of the 63 failing clk_core endpoints, 54 are in the first stage of the
transform's four multipliers (``u_geometry.u_transform.g_mul[*].u_mul``, from
``b_q`` to ``low_q``, ``middle_q`` and ``high_q``), about 22 gates deep and up
to 68 ps late before any timing repair. Four are ``compose_sum`` bits of the
transform, three are in setup (two in its multiplier), one in the sample array
and one in the rasterizer (``next_single_q``). Before the test enables were
joined, the same multiplier paths came out between 23 and 39 ps late, so
these figures move by some 30 ps with small changes in placement. The
compositor loop has 59 ps to spare.

Open
----

* The 16,397 registers on clk_core need chains of 746 flops, over the limit
  of 600. That limit allows 13,200. The stitcher warns and the floorplan check
  fails until the register count falls or the chain plan changes.
* At 11,761 um2 of cells the frozen core would be 262.0 x 187.2 um for 56%.
* Timing is placed and unrepaired, with ideal clocks. Hold, clock tree and
  routing were not run.
