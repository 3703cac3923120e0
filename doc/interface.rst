===========================
Tarakihi-OLC interface
===========================

This is what is seen at the ports of ``tarakihi_olc``, cycle by cycle. Field
formats, packets and the arithmetic are in the Tarakihi-OLC specification.
Exact cycle counts are those of the RTL as built and can move when it changes.
Where a limit is given beside them, the limit is what the block guarantees and
what the testbench relies on. An edge count starts at the first edge that
samples the new level of an asynchronous pin, and a synchronizer that goes
metastable can add one edge.

Ports
=====

Every output comes straight from a flop. Every input feeds only flops, through
at most a gate or a mux select. Budgets are the external delays in functional
mode, counted from the mean clock arrival at the port registers. In ``shift``
every port has 3 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 5 7 9 25 18 18

   * - port
     - dir
     - width
     - clock
     - registered where
     - budget
     - load or driver
   * - ``s_axis_tdata``, ``s_axis_tlast``
     - in
     - 128, 1
     - ``clk_fab``
     - FIFO entry, written on ``tvalid`` and ``tready``
     - input 1.1 ns
     - driven by BUFx4: fabric repeater
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_fab``
     - FIFO write pointer and entry enables
     - input 1.1 ns
     - driven by BUFx4: fabric repeater
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_fab``
     - FIFO write side
     - output 1.2 ns
     - 10 fF: wire to the fabric side
   * - ``pose_valid``, ``pose_*``
     - in
     - 1, 5 x 16
     - ``clk_core``
     - pose register, enabled by ``pose_valid``
     - input 550 ps
     - driven by BUFx4: sensor-fusion repeater
   * - ``strip_req``
     - in
     - 1
     - ``clk_core``
     - acceptance flop and ``strip_ready`` next state
     - input 450 ps
     - driven by BUFx4: east neighbour
   * - ``strip_index``
     - in
     - 9
     - ``clk_core``
     - index register, enabled on acceptance
     - input 450 ps
     - driven by BUFx4: east neighbour
   * - ``strip_ready``
     - out
     - 1
     - ``clk_core``
     - strip control
     - output 500 ps
     - 5 fF: warp stage abuts
   * - ``pix_data``, ``pix_valid``, ``pix_first``, ``pix_last``,
       ``pix_strip``, ``pix_overflow``, ``pix_culled``
     - out
     - 256, 1, 1, 1, 9, 1, 9
     - ``clk_core``
     - output register of the two-entry skid buffer
     - output 400 ps
     - 5 fF: warp stage abuts
   * - ``pix_ready``
     - in
     - 1
     - ``clk_core``
     - output register load enable and the next state of the valid flops
     - input 400 ps
     - driven by BUFx4: warp stage abuts
   * - ``scan_en``
     - in
     - 1
     - both
     - scan flop selects, clock gate test enables
     - input 500 ps
     - driven by BUFx4: test control
   * - ``scan_in[29:0]``, ``scan_out[29:0]``
     - in, out
     - 30
     - ``clk_core``
     - first and last flop of each chain
     - 500 ps
     - in: driven by BUFx4; out: 5 fF, east neighbour
   * - ``scan_in[31:30]``, ``scan_out[31:30]``
     - in, out
     - 2
     - ``clk_fab``
     - first and last flop of each chain
     - 500 ps
     - in: driven by BUFx4; out: 5 fF, east neighbour
   * - ``rst_core_n``, ``rst_fab_n``
     - in
     - 1
     - async
     - first stage of each two-flop reset synchronizer
     - at most 1 ns to the synchronizers
     - driven by BUFx4: reset tree
   * - ``clk_core``, ``clk_fab``
     - in
     - 1
     -
     - clock tree roots
     -
     - driven by BUFx4 in sign-off, none in the views

A port's load and driver are those of what sits at its edge, and they are the
same in every mode and in every constraint file: the flow's, both sign-off
modes and both hand-off files. BUFx4 stands for ``BUFx4_ASAP7_75t_L``.

* East outputs (``pix_*``, ``strip_ready``, ``scan_out``): 5 fF. The warp
  stage abuts the east edge and registers what it takes at its pins, as this
  block does, so each output sees one register or buffer input (about 0.6 fF)
  and at most about 23 um of M4 at the kit's 0.19 fF/um.
* ``s_axis_tready``: 10 fF. The render fabric is across the die, so the top
  level repeats the net; the block sees the wire to the first repeater, about
  50 um of M4 or M5, and that repeater's input.
* Inputs: driven by BUFx4, the register or repeater at the far end of each
  net (the fabric's and the sensor-fusion block's repeaters on the west, the
  warp stage on the east, the top's test control and reset trees). A weaker
  driver at the top level spends part of the budget.
* ``clk_core``, ``clk_fab``: the top's clock tree drives them. Sign-off
  gives them a BUFx4 as well, so that the tree's root sees a real slew. The
  Liberty views are written with no driver on them, because the timing model
  would count its delay into every arc; each view's arcs start at the clock
  pin, and the port budgets, which count from the registers' mean clock
  arrival, are the same either way.

Ingress stream
==============

A beat is taken at a rising ``clk_fab`` edge where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Data and ``tlast`` go straight into one of the
8 FIFO entries. The block takes whatever is on the pins at a transfer edge, so
it does not depend on the source holding ``tvalid`` until ``tready``, although
AXI4-Stream asks the source to do so.

``s_axis_tready`` is registered, so it looks one beat ahead. It is high in a
cycle when the FIFO still has a free entry after the beat taken at the edge
that started the cycle. The write side sees the parser's reads through a
two-flop synchronizer, so ``tready`` can stay low for up to three ``clk_fab``
cycles after the parser has made room.

On the core side a beat reaches the parser after the write pointer has passed
its two-flop synchronizer and the FIFO output register. The FIFO holds 8
entries and the output register, so up to 9 beats can wait in it, for example
while the core alone is in reset. The parser takes one beat per ``clk_core``
cycle, which is faster than ``clk_fab`` can deliver, so ``tready`` stays high
in a continuous stream unless the parser stalls or a reset holds it low. A
frame is WAITING at most 64 ``clk_core`` cycles after its last beat was taken,
when the parser is not stalled. When the parser stalled at its header, the 64
cycles count from the later of its last beat and the ``rs_done`` that frees the
bank. As built, it is WAITING in the cycle after the parser takes that beat.

The parser stalls only at a FRAME header that needs a bank (``config_valid``
set, N at most 256) when no bank is free. The header stays at the FIFO head, the
FIFO fills, and ``tready`` falls. Everything behind the header waits with it,
a CONFIG included. A bank is released when the last strip that uses it ends
its raster stage (its ``rs_done``, 4 cycles after its last raster beat, see
Pipeline timing in the specification). The parser takes the stalled header two
cycles after that ``rs_done``.

Pose and strip request
======================

``pose_valid`` loads all five pose fields into the pose register at the edge,
in any cycle outside a core reset, whatever ``strip_ready`` is.

A strip is accepted at a ``clk_core`` edge where ``strip_req`` and
``strip_ready`` are both high, and ``strip_index`` is taken at that edge.
``strip_ready`` comes from a flop and is low in the cycle after an acceptance,
so a request held high is never accepted twice in a row. It rises again when
the core is out of reset, setup is idle, no strip is pending and the raster
stage holds at most one strip. A request while ``strip_ready`` is low has no
effect.

With the acceptance in cycle t, the banks swap (strip 0 only) and the pose is
captured at the edge that ends cycle t+1. The setup descriptor loads at the
edge that ends t+2, and setup starts in t+3. The captured pose is the pose
register as it stands during t+1. That register holds the pose presented in
the acceptance cycle if ``pose_valid`` was high then, or else the newest one
before. A pose presented in t+1 goes to later strips only. The strip-0 swap is
decided from the bank states during t+1.

Pixel stream
============

A word is transferred at a ``clk_core`` edge where ``pix_valid`` and
``pix_ready`` are both high. Outside a core reset, ``pix_valid`` never falls
without a transfer, and ``pix_data`` and the sideband hold while ``pix_valid``
is high and ``pix_ready`` low. ``pix_valid`` does not wait for ``pix_ready``.

A strip of a display W words wide (``width_words`` of its CONFIG) is 2W words.
``pix_first`` is high on word 0 and ``pix_last`` on word 2W-1. ``pix_strip``,
``pix_overflow`` and ``pix_culled`` keep one value over all words of the strip.
Strips leave in acceptance order. A strip starts only after all its words are
in the ring, and the block sends up to one word per cycle. Words leave the ring
through a four-entry prefetch FIFO and the two-entry skid buffer, whose output
register drives the ports. ``pix_valid`` can fall between two words after a
transfer, also inside a strip, so the receiver must not expect a gapless strip.

A primitive is drawn only when its vertices run clockwise on the screen (x to
the east, y downwards), as the specification requires in Packets. One listed
the other way round is culled and counted in ``pix_culled``. A frame sent
under a homography that mirrors the screen, with its primitives listed for the
unmirrored view, therefore draws nothing. Every strip of it below
``strips_per_frame`` is 2W zero words with ``pix_culled`` = N and
``pix_overflow`` low.

While ``pix_ready`` stays low, strips queue. The rasterizer waits for a free
ring slot, the next strip waits as pending, and ``strip_ready`` stays low. At
most three accepted strips hold a bank or a ring slot. Older strips can still
have words in the prefetch FIFO and the skid buffer (six words in all), so at
``width_words`` 1 up to six strips can be unsent.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``pose_valid`` in the acceptance cycle
     - the strip uses that pose, which also becomes the newest pose
   * - ``pose_valid`` in the cycle after an acceptance
     - later strips only
   * - ``strip_req`` while ``strip_ready`` is low
     - ignored
   * - strip 0 accepted with a frame WAITING while strips of the FRONT frame
       are in flight
     - the waiting frame becomes FRONT for this strip. Strips in flight keep
       their bank and configuration. The old bank is free to the parser after
       the last of them has finished rasterizing.
   * - strip 0 accepted with two frames WAITING (possible after a core reset,
       before the first strip 0 that finds a frame waiting)
     - the older one becomes FRONT, whichever bank it is in, and the other
       stays WAITING for the next strip 0
   * - FRAME header taken in the cycle after a frame was dropped on an early
       ``tlast``
     - the header goes to the other bank if it is free, else it waits one
       cycle for the emptied bank. The bank is not seen at the ports, but
       after a core reset this can leave the older of two waiting frames in
       bank 1 (specification, Two waiting frames).
   * - strip 0 accepted within 64 cycles of a frame's last beat
     - order free, the strip may or may not take that frame
   * - strip other than 0 with a frame WAITING
     - no swap
   * - FRAME header while no bank is free (a frame waits, the other bank is
       FRONT or held by strips in flight)
     - the parser stalls at the header, the FIFO fills, ``s_axis_tready`` falls,
       and loading resumes once a bank is free
   * - CONFIG after a frame has started
     - changes only the pending configuration. Frames and strips in flight
       keep their copy.
   * - parser writes and strip reads on one frame bank
     - cannot happen, because the parser writes only its LOADING bank, and a LOADING
       bank is never FRONT or held by a strip
   * - setup writes and raster reads of the edge memory
     - cannot meet, because edge banks alternate and ``strip_ready`` keeps a third
       strip out while two are in the raster stage
   * - raster write and scanout read on one ring bank in one cycle
     - the write wins and the read is issued in the next cycle. No word is lost
       or reordered.
   * - raster of strip N+2 and read-out of strip N in one ring slot
     - cannot meet, because the rasterizer starts a strip only when its slot has been
       read out completely
   * - back-to-back requests
     - the next strip is accepted as soon as ``strip_ready`` rises, and its
       setup runs while the previous strip rasterizes. Every per-strip table
       is double-buffered with the edge bank.
   * - more than 64 primitives reach one strip
     - the first 64 in frame order are drawn, the rest are dropped and
       ``pix_overflow`` is high on every word of that strip

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - behaviour at the ports
   * - ``rst_core_n`` falls in mid-traffic
     - The synchronizer and its output flop take three ``clk_core`` edges, so
       strip control and the pixel stream sample their reset from the 4th edge.
       ``strip_ready`` clears at the 3rd edge, from the synchronizer's second
       stage, so it is low at the 4th and no request is accepted from then on.
       ``pix_valid`` clears at the 4th edge, and a word that the sink takes at
       that edge is whole. A strip in the middle of the pixel stream is cut off
       without ``pix_last``, and every accepted strip not yet sent is lost.
       ``s_axis`` goes on filling the FIFO, up to 9 beats. Poses and requests
       are ignored until the reset has released inside the block.
   * - ``rst_fab_n`` falls in mid-traffic
     - The FIFO's write side samples its reset from the 4th ``clk_fab`` edge.
       ``s_axis_tready`` clears at the 3rd edge, from the synchronizer's second
       stage, so it is low at the 4th and no beat is taken from then on. The
       ``clk_core`` copy of the reset, coming back through its synchronizer,
       also clears it, but never before the 3rd edge. The FIFO contents are
       lost, a frame being loaded is dropped and ``config_valid`` is cleared.
       Strips, the pixel stream, the pose and complete frames (WAITING or FRONT
       when the reset reaches the parser) are not affected. A frame with beats
       still in the FIFO is dropped.
   * - both fall together
     - both of the above
   * - ``rst_core_n`` rises
     - ``strip_ready`` is high after the 4th ``clk_core`` edge, so the first
       strip can be accepted at the 5th. A request in the first cycle after the
       release is not accepted. ``pose_valid`` is taken from the 4th edge on.
       The parser can take its first beat at the 5th edge.
   * - ``rst_fab_n`` rises
     - the first beat is taken at the 5th to 7th ``clk_fab`` edge, once the
       fab side is out of reset and the release of the core copy has come back
       through its synchronizer. On the core side the parser can take its first
       beat at the 5th ``clk_core`` edge.
   * - first packet after any reset
     - discarded through its ``tlast``, because the parser cannot tell a header
       from a payload beat at the FIFO head. The fabric therefore sends a
       one-beat flush packet first. A FRAME that arrives before a complete
       CONFIG is then discarded too.

The block guarantees that ``strip_ready`` and ``s_axis_tready`` are low at the
4th edge after the pin falls, the first at which the logic behind them samples
its reset, that ``pix_valid`` is low after that edge, and that ``strip_ready``,
the parser and the first beat follow within 8 cycles of its release. The resets
can be asserted and released in any order and at any time relative to each
other and to the traffic, as long as each lasts its minimum length (16
``clk_core`` cycles, 8 ``clk_fab`` cycles).
