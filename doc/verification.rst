============
Verification
============

The block is verified at its ports against the reference model. The model
(``model/olc_model.py``) follows the specification's rules bit for bit, and
``tests/gen_cases.py`` turns it into stimulus and expected pixel words for the
testbench (``tb/tb_tarakihi_olc.sv``), which compares every pixel word and
every sideband bit in order. The bench never looks inside the design.

Bench runs
==========

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - the bench strip (128 primitives transformed, 64 active, eight deep on
       every span, 1,536 px); prints ``FIGURE strip_cycles``; the activity for
       power
   * - ``rate``
     - two strips that differ only in depth; prints the cycles per extra
       composite, which must be 1.00
   * - ``edges``
     - edges of 2,047 and 2,048 px, a steep edge whose C clamps, samples on
       every edge of a triangle
   * - ``strips``
     - back-to-back strips with different primitive sets, queued strips and a
       strip-0 swap with new geometry, pose in and after the acceptance cycle
   * - ``frames``
     - a frame load straddling strip 0, a stalled frame with ``tready``
       falling, four frames in order, and the bank held by the last strip of a
       frame while the next frame waits and a third stalls
   * - ``transparent``
     - transparent and empty strips under eight ``pix_ready`` patterns
   * - ``reset_core``, ``reset_fab``, ``reset_both``
     - each reset alone in mid-packet and mid-strip, both together, at the
       minimum lengths, swept over the cycles of one FIFO transfer, an access in
       the first cycle after release, the first packet after a reset dropped,
       a frame without a re-sent configuration dropped, two frames waiting
       after a core reset (the older in bank 0, and in bank 1 after a frame
       dropped right before it, which ``reset_core`` queues in the FIFO).
       In every run, ``strip_ready`` and ``s_axis_tready`` must be low at the
       4th edge of their clock after their reset pin falls
   * - ``malformed``
     - early, late and missing ``tlast``, unknown types, N above 256, bad
       configuration fields and lengths, N of 0 and 256
   * - ``culling``
     - w below the minimum, vertices out of range, back-facing, point and line
       primitives, overflow past 64 survivors, backpressure, one frame of
       clockwise and anticlockwise quads and triangles under a homography and
       its mirror image, a frame whose mirroring homography culls all 40
       primitives
   * - ``transform``
     - random homographies and poses, saturating compositions, quads whose
       result depends on neighbouring reciprocal seeds

All twelve runs take about 4 s together in Verilator. They also pass in
four-state simulation and from a random two-state start of the design
(``tools/sim.mk``). The design's own assertions are switched off by the bench
until the power-on reset has acted.

Results
=======

These figures come from the function checks of run 011's whole sign-off
(``make signoff`` with ``--record`` on the layout of ef1389c), on the RTL of
version 1.6, at both grades. Runs 005 and 008 gave the same bench, coverage and
mutant figures on earlier RTL. ``make equivalence-rtl`` proves the RTL of
version 1.3 to 1.5 equal to version 1.2's apart from the nine SRAM clock pins,
and every bench run reads its data back through the gated macros. Version 1.6
differs from 1.5 only in the next states of ``strip_ready`` and
``s_axis_tready``, which the reset runs check at the entry edge.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass, strip_cycles 6,343, 1.00 cycle per extra composite
   * - line coverage
     - 99.59%
   * - branch coverage
     - 99.54%
   * - mutants, all logic
     - 29 of 30 caught (bar 26)
   * - mutants, control logic
     - 19 of 20 caught (bar 14)

Two mutants survive. No port-level test found so far can see them, and they
are listed as weaknesses of the design; the design is unchanged:

* ``u_frames.attr_req_d2`` stuck at 1 changes the attribute bank select only
  in cycles when no read returns. The compositor takes attribute data exactly
  three cycles after each read, and the bank is steady over that window.
* Ring bank 2's request stuck at 1 adds idle reads that nothing uses, because
  the scanout takes each bank's data at a fixed latency.

The frame-age register ``u_frames.older_q`` decides the outcome only when the
older of two waiting frames is in bank 1, which happens after a frame dropped
on an early ``tlast`` (specification, Two waiting frames). The ``reset_core``
run holds that case. With the register stuck at 0 it fails at the first strip 0
of the case, which then shows the newer frame.

Two pieces of code cannot be reached from the ports: the ``default`` arm of
the parser's state decode (six legal codes, all produced by reset and every
transition) and the second raster-stage entry of the strip control, which the
rasterizer's ready timing never fills.

Other simulations
=================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make scan-shift``): a 664-bit pattern through each of the
       32 chains of the stitched netlist, read back whole
     - 32 of 32 chains pass; a planted skip in chain 7 fails that chain alone
   * - four-state reset (``make four-state``): both resets held for their
       minimum lengths from an all-X start, every control output checked for
       200 clk_core cycles
     - pass on the RTL; it failed on the pixel sideband before that register
       was reset
   * - Vt share (``make vt-check``)
     - 12.76% SLVT cells against 35% (run 005); a planted 45% fails
