==============================
Tarakihi-OLC integration notes
==============================

Tarakihi-OLC is delivered as one hard block, ``tarakihi_olc``, for the display
processor's top level. It sits between the render fabric (ingress, west edge),
the sensor-fusion block (pose, west edge), display timing (strip requests, east
edge) and the warp stage, which abuts it on the east. Field formats and the
arithmetic are in the Tarakihi-OLC specification, and cycle-level port
behaviour in the Tarakihi-OLC interface.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - routed block, macros merged
   * - LEF
     - abstract with signal pins on M4 along the west and east edges, VDD and
       VSS on M8 and M9
   * - Liberty
     - timing model of the block
   * - Verilog netlist
     - scan-inserted
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints/ per mode (``func`` and ``shift``), with the port budgets
       below
   * - path report
     - the ``compositor_loop`` path group at SS, showing the one-cycle loop

The fakeram macros have typical-only timing views, so the block's timing
figures that pass through an SRAM are estimates.

Outline and pins
================

The outline is frozen at RTL freeze. The core is sized for 56% utilization,
counting the standard cells of the scan-inserted netlist and the
15,704 um\ :sup:`2` of macros over the core area, at 1.4:1 with the long side
east-west and a height of at least 171.54 um. A 2.16 um margin surrounds it.
The first placement used a core of 239.5 x 171.7 um, sized from the estimated
cell area. The synthesized cells take about 60% more area than estimated, so
the frozen block will be larger. No pin sits on the north or south edge.
Signals use M1 to M7, and M8 and M9 carry the block's power mesh.

The pin list changed once, before RTL freeze, when ``scan_in`` and
``scan_out`` grew from 24 to 32 bits.

.. list-table:: Port budgets (functional mode)
   :header-rows: 1

   * - interface
     - edge
     - clock
     - external delay allowed
   * - ``s_axis_*`` from the render fabric
     - west
     - ``clk_fab``
     - inputs 1.1 ns, ``tready`` 1.2 ns
   * - ``pose_*`` from sensor fusion
     - west
     - ``clk_core``
     - 550 ps
   * - ``strip_req``, ``strip_index`` from display timing
     - east
     - ``clk_core``
     - 450 ps
   * - ``strip_ready`` to display timing
     - east
     - ``clk_core``
     - 500 ps
   * - ``pix_*`` to the warp stage, ``pix_ready`` from it
     - east
     - ``clk_core``
     - 400 ps both ways
   * - ``scan_*``
     - west in, east out
     - both
     - 500 ps, 3 ns in ``shift``

The budgets count from the mean clock arrival at the block's port registers,
so the top level must include the block's clock insertion delay when it
balances the clock towards the neighbours. Every output leaves
from a flop and every input reaches only flops, so the block adds no
combinational path between its ports.

Clocks and resets
=================

``clk_core`` (1.0 GHz) and ``clk_fab`` (400 MHz) are asynchronous to each other
and both enter on the west edge. In scan shift both run at 100 MHz with
``scan_en`` high. The only crossings are inside the block, through its own
synchronizers, so the top level can treat the two clocks as unrelated.

``rst_core_n`` and ``rst_fab_n`` are active low and asynchronous, and each may
be asserted and released at any time, alone or together. They must stay low for
at least 16 ``clk_core`` cycles and 8 ``clk_fab`` cycles, with the clocks
running. A core reset drops any strip in the pixel stream without ``pix_last``,
so the warp stage must restart its strip framing at the next ``pix_first``.

Scan
====

The block has 32 full-scan chains, and chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Each chain stays in one clock domain and holds at most 600
flops, so it shifts in at most 6 us with both clocks at 100 MHz and ``scan_en``
high.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 29
     - ``clk_core``
     - about 547
   * - 30 and 31
     - ``clk_fab``
     - 527

The kit's scan flop has only an inverting output, so every stage of a chain
inverts, and a chain of odd length returns its input inverted. The test
program takes the exact lengths from the scan chain report of the final
netlist.

Power
=====

VDD and VSS are the block's M8 and M9 mesh. Static IR drop inside the block is
held to 3% of the supply on each rail, counted from the block's own M8/M9
pins. The drop of the chip's grid down to those pins comes on top, so the top
level must hold its share to what remains of its own budget. For the chip's
power plan, the nine SRAM macros are estimated at 31 mW together (5 mW per
256x256, 3 mW per 256x128 or 64x256, 2 mW per 256x64). The logic power is
given by the sustained workload run.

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
  breaks the rule is culled whole and counted in ``pix_culled``.
* Primitives are clipped against a near plane before they are sent, because a
  vertex at or behind the eye (w below 256) culls its whole primitive.
* At most 64 primitives should touch any strip. Further ones are dropped in
  frame order, and ``pix_overflow`` marks the strip.
* A frame should be complete at least 64 ``clk_core`` cycles before the strip-0
  request that is to show it. With one frame shown and one waiting, a further
  frame stalls the stream (``s_axis_tready`` low) until the next strip 0 and
  until the strips still using the old frame have been rasterized.
