===========================
Tarakihi-OLC specification
===========================

Function and data flow
======================

Tarakihi-OLC redraws the road-anchored overlays of the head-up display (lane
markings, turn arrows) one strip of two display lines at a time, so that they
follow the newest vehicle pose instead of the pose the frame was rendered for.
It is one flat ASAP7 block, ``tarakihi_olc``, with nine single-port SRAM macros,
running at 1.0 GHz, or at 1.1 GHz in the faster speed grade.

The render fabric sends frames over a 128-bit AXI4-Stream. A frame is a list of
up to 256 convex quads and triangles in road-plane coordinates, each with one
colour, and it uses the homography and display geometry of the last CONFIG
packet before it. Display timing then asks for strips. For every accepted strip the
block:

1. composes the newest pose with the frame homography into one 3x3 matrix,
2. projects the four vertices of every primitive to signed 12.4 screen
   positions, one vertex every four cycles,
3. culls, clips to the strip and builds integer edge functions and 64-pixel
   column masks for up to 64 surviving primitives, in frame order,
4. rasterizes the strip one span of up to six pixels per cycle, with eight
   samples per pixel, and composites every covering primitive into a
   premultiplied RGBA8 accumulator, one primitive per span per cycle,
5. packs the finished pixels into words of eight and writes them to a two-slot
   strip ring, from which they leave on a 256-bit valid/ready pixel stream
   towards the warp stage.

Steps 1 to 3 form the setup stage and steps 4 and 5 the raster stage. Setup of
one strip overlaps rasterization of the one before. The reference model
(``model/olc_model.py``) computes every pixel word bit-exactly from the rules
below, and the testbench compares the RTL against it word by word.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - domain
   * - ``clk_core``
     - 1.0 GHz (1.1 GHz grade: 909 ps)
     - 100 MHz
     - everything except the FIFO write side
   * - ``clk_fab``
     - 400 MHz
     - 100 MHz
     - ingress port and FIFO write side

Both speed grades come from one layout and differ only in the ``clk_core``
period, which every constraint file takes from one variable. Cycle counts,
latencies and the pipeline are the same in both.

The clocks are asynchronous to each other. Only the ingress FIFO crosses between
them (Gray pointers through two-flop synchronizers), plus the fab reset as
described next.

Each domain has an active-low asynchronous reset pin. ``rst_core_n`` passes a
two-flop synchronizer and an output flop in ``clk_core``. ``rst_fab_n`` passes
the same kind of synchronizer in ``clk_fab`` (FIFO write side) and a second one
in ``clk_core`` (FIFO read side and parser). Every other flop resets
synchronously from these outputs, and datapath flops that are always written
before they are read have no reset. The port flops ``strip_ready`` and
``s_axis_tready`` also clear from the synchronizer's second stage, one edge
ahead of the logic behind them, so that neither port is ready at the first edge
where that logic samples its reset. ``s_axis_tready`` stays low while the fab
side is in reset and until the core copy of the fab reset has released and that
release has come back into ``clk_fab`` through another two-flop synchronizer.

The minimum reset lengths are 16 ``clk_core`` cycles for ``rst_core_n`` and 8
``clk_fab`` cycles (20 ns) for ``rst_fab_n``. Shorter pulses are not supported.
The fab pulse must last until the ``clk_fab`` side has cleared the FIFO write
pointer and the ``clk_core`` copy has taken its read side into reset. At worst
the write pointer clears at the fifth ``clk_fab`` edge after the pin falls
(12.5 ns, with one edge lost to metastability), and the read side must still be
held for one more ``clk_core`` cycle to see it, so the real limit is 13.5 ns.
The margin above both limits is room for a pipelined reset distribution.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - state
     - ``rst_core_n`` alone
     - ``rst_fab_n`` alone
   * - FIFO
     - keeps its contents and keeps accepting until full (8 entries and the
       output register)
     - emptied, ``s_axis_tready`` low
   * - parser
     - reset, then discards through the next ``tlast``
     - reset, then discards through the next ``tlast``
   * - configuration
     - ``config_valid`` cleared
     - ``config_valid`` cleared
   * - frame banks
     - all EMPTY
     - a LOADING bank returns to EMPTY, WAITING and FRONT banks kept
   * - pose
     - reset value
     - kept
   * - strips in flight, ring, pixel output
     - cleared, ``pix_valid`` low, ``strip_ready`` low
     - kept, strips keep running
   * - SRAM contents
     - kept (no longer referenced)
     - kept

The parser always discards through the next ``tlast`` after a reset because it
cannot know whether the FIFO head is a header. The fabric therefore starts each
session with a one-beat flush packet (integration notes, Render fabric rules).
After the pin releases, ``strip_ready`` and the parser start within 8
``clk_core`` cycles and the first beat is taken within 8 ``clk_fab`` cycles.
The interface document (Resets) gives the exact edges.

There are two sign-off modes. In ``func`` the clocks run at their functional
rates. In ``shift``, ``scan_en`` is held at 1 and both clocks run at 100 MHz.
Timing is signed off at SS (0.63 V, 100 C) for setup, FF for hold and TT for
power and IR drop, with 5% OCV, 30 ps setup uncertainty on ``clk_core``, 75 ps
on ``clk_fab`` and 10 ps hold uncertainty. The fakeram timing views are
typical-only, so their arcs carry a 10% derate and every figure that rests on
them is an estimate.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - width
     - clock
     - format
   * - ``clk_core``, ``clk_fab``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``, ``rst_fab_n``
     - in
     - 1
     - async
     - active low
   * - ``s_axis_tdata``
     - in
     - 128
     - fab
     - packet beat (see Packets)
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1
     - fab
     - AXI4-Stream, ``tlast`` on the last beat of every packet
   * - ``s_axis_tready``
     - out
     - 1
     - fab
     - AXI4-Stream
   * - ``pose_valid``
     - in
     - 1
     - core
     - the five pose fields are valid in this cycle
   * - ``pose_yaw_cos``, ``pose_yaw_sin``
     - in
     - 16
     - core
     - signed Q2.14 (16384 is 1.0), c and s
   * - ``pose_offset_x``, ``pose_offset_y``
     - in
     - 16
     - core
     - signed Q8.8 road-plane metres (vertex units), ox and oy
   * - ``pose_pitch``
     - in
     - 16
     - core
     - signed, vertical screen shift in 1/16 px
   * - ``strip_req``
     - in
     - 1
     - core
     - request, accepted in a cycle with ``strip_ready`` high
   * - ``strip_index``
     - in
     - 9
     - core
     - strip s (0 to 511), display lines 2s and 2s+1
   * - ``strip_ready``
     - out
     - 1
     - core
     - a request is accepted in this cycle if ``strip_req`` is high
   * - ``pix_data``
     - out
     - 256
     - core
     - eight RGBA8 pixels, pixel p at bits 32p+31 to 32p as {A, B, G, R}
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - 1
     - core
     - valid/ready handshake
   * - ``pix_first``, ``pix_last``
     - out
     - 1
     - core
     - first and last word of a strip
   * - ``pix_strip``
     - out
     - 9
     - core
     - strip index of the current word
   * - ``pix_overflow``
     - out
     - 1
     - core
     - more than 64 primitives reached the strip, the rest were dropped
   * - ``pix_culled``
     - out
     - 9
     - core
     - primitives culled for this strip (0 to 256)
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - both
     - chain k from ``scan_in[k]`` to ``scan_out[k]`` (chains 30 and 31 on
       ``clk_fab``)

``pix_strip``, ``pix_overflow`` and ``pix_culled`` are sideband and hold one
value over all words of a strip. In the RTL ``scan_out`` is tied to 0, and scan
insertion connects the chains behind the declared ports. The pin list changed
once, before RTL freeze, when the scan ports grew from 24 to 32 bits (see
Scan).

Packets
=======

Every packet starts with a header beat, and ``tlast`` marks its last beat. The
type is ``header[3:0]``: 1 is CONFIG, 2 is FRAME, every other value is unknown.
Bits not listed below are ignored.

.. list-table:: CONFIG, exactly three beats
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 3:0
     - type = 1
   * - 0
     - 23:16
     - ``width_words``, display width in 8-pixel words (1 to 192)
   * - 0
     - 40:32
     - ``strips_per_frame`` (1 to 511, 0 is invalid)
   * - 1
     - 23:0, 47:24, 71:48, 95:72, 119:96
     - h00, h01, h02, h10, h11 (signed 24-bit)
   * - 2
     - 23:0, 47:24, 71:48, 95:72
     - h12, h20, h21, h22 (signed 24-bit)

A CONFIG updates the pending configuration and sets ``config_valid`` only when
its third beat carries ``tlast`` and both header fields are in range. A CONFIG
with ``tlast`` on beat 0 or 1 has no effect. One with no ``tlast`` on beat 2, or
with a field out of range, has no effect either, and in the first case the
parser discards through the next ``tlast``.

.. list-table:: FRAME, 1 + 2N beats
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 3:0
     - type = 2
   * - 0
     - 24:16
     - N, primitives in the frame (0 to 256)
   * - 2i+1
     - 127:0
     - vertex beat of primitive i: V0x 15:0, V0y 31:16, V1x 47:32, V1y 63:48,
       V2x 79:64, V2y 95:80, V3x 111:96, V3y 127:112, each signed Q8.8
   * - 2i+2
     - 7:0, 15:8, 23:16, 31:24
     - attribute beat of primitive i: R, G, B, A (straight colour, alpha)
   * - 2i+2
     - 63:32
     - stored with the colour, not used
   * - 2i+2
     - 127:64
     - ignored

A triangle repeats V2 as V3. ``tlast`` must be on beat 2N (on the header when N
is 0). The frame takes a copy of the pending configuration at its header, so a
later CONFIG changes only the frames that follow it.

The vertices of a primitive must run clockwise as seen on the display, where x
grows to the east and y downwards. A rectangle is sent as top left, top right,
bottom right, bottom left, or as any rotation of that list, and a triangle as
three corners in the same sense. This order gives a positive doubled area
(rule 12). A primitive sent the other way round is back-facing. It is culled,
counted in ``pix_culled`` and draws nothing.

The order is judged on the screen, after the projection. The pose does not
reverse it, because rotation, offset and pitch shift all keep orientation,
unless the composition of rule 2 or 3 saturates. A homography with a positive
determinant keeps it too, so for such a frame the clockwise order is the one
with a positive doubled area in road-plane coordinates, the sum over i of
X\ :sub:`i` Y\ :sub:`i+1` - X\ :sub:`i+1` Y\ :sub:`i` with i+1 taken mod 4.
A homography with a negative determinant mirrors the screen and reverses every
primitive. A frame whose primitives were listed for an unmirrored view then has
all of them culled. Each of its strips below ``strips_per_frame`` is sent as 2W
zero words (transparent) with ``pix_culled`` = N and ``pix_overflow`` low, and
the frame is otherwise loaded and shown like any other. A sliver thinner than
about 1/16 px can lose or reverse its area in the rounding of rule 10, so the
order does not decide its outcome.

For example, H = ((16, 0, 0), (0, 16, 0), (0, 0, 1)) under the reset pose puts
the vertex (X, Y) at screen (X/16, Y/16) px. Its mirror about the centre of a
display W words wide is ((-16, 0, 8W), (0, 16, 0), (0, 0, 1)), which puts the
vertex at x = 8W - X/16. A primitive on the strip that one of them draws is
culled under the other.

.. list-table:: Malformed and refused packets
   :header-rows: 1

   * - case
     - outcome
   * - unknown type
     - discarded through ``tlast``
   * - FRAME while ``config_valid`` is 0 (no complete CONFIG since the last
       reset reached the parser)
     - discarded through ``tlast``
   * - FRAME with N above 256
     - discarded through ``tlast`` at once, without waiting for a bank
   * - FRAME with ``tlast`` before beat 2N
     - dropped, its bank returns to EMPTY, the parser expects a header next
   * - FRAME without ``tlast`` on beat 2N
     - dropped, its bank returns to EMPTY, the parser discards through the
       next ``tlast``
   * - FRAME with no free bank
     - not an error, the parser stalls at the header (see Frame banks)

A FRAME header with a valid N waits for a free bank before anything else about
it is checked, also when its ``tlast`` comes early.

Memories and word formats
=========================

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - word
     - written by
     - read by
   * - vertices
     - ``fakeram_256x128``
     - 2, one per frame bank
     - 128 bits, address = primitive index
     - parser
     - transform
   * - attributes
     - ``fakeram_256x64``
     - 2, one per frame bank
     - 64 bits, address = primitive index
     - parser
     - rasterizer
   * - edge coefficients
     - ``fakeram7_64x256``
     - 2, alternating by strip
     - 256 bits, address = active index
     - setup
     - rasterizer
   * - strip ring
     - ``fakeram7_256x256``
     - 3, word-interleaved
     - 256 bits, one pixel word
     - word packer
     - scanout

Every macro sits behind a wrapper that registers its inputs and its output,
and gates the macro's clock with its request flop (see Clocking). A
request in cycle t passes the input register, the macro's own read register and
the output register, so its read data is there in cycle t+3. The vertex word is
the vertex beat as received. The attribute word is bits 63:0 of the attribute
beat.

The edge word holds four edges. Edge i runs from Vi to V((i+1) mod 4) and takes
bits 63i+62 to 63i:

.. list-table:: Edge field (63 bits, offsets within the field)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - A, signed 16
   * - 31:16
     - B, signed 16
   * - 62:32
     - C, signed 31

Bits 255:252 of the edge word are zero. Beside each edge bank, setup keeps a
table in flops with one entry per active index and the active count. An entry
holds the primitive's first and last column (5 bits each), its two line bits
and its frame index (8 bits). A primitive's columns always form one run, so the
64-bit mask of a column is formed from these entries when the rasterizer reads
it. The table changes sides with the edge bank.

The ring holds two slots of 384 words. Word w of slot q (w from 0 to 2W-1 for a
strip W words wide) is in bank w mod 3 at address 128q + floor(w/3). Three
consecutive words always sit in three different banks, so the packer and the
scanout rarely meet on one bank.

Arithmetic
==========

All arithmetic is on integers. ``>>`` is an arithmetic shift (floor division by
a power of two) and sat(v, n) saturates v to n-bit signed. The rules are
numbered for reference from the review and the testbench.

Matrix composition
------------------

1. The frame homography H has entries h\ :sub:`ij` in signed 24-bit. It maps a
   road-plane point (X, Y) in Q8.8, taken as the column (X, Y, 256), to
   (u, v, w), and the screen position in pixels is (u/w, v/w).

2. For each row i, with (h0, h1, h2) = (h\ :sub:`i0`, h\ :sub:`i1`,
   h\ :sub:`i2`)::

     m[i][0] = sat((h0*c + h1*s) >> 14, 24)
     m[i][1] = sat((h1*c - h0*s) >> 14, 24)
     m[i][2] = sat(h2 + ((h0*ox + h1*oy) >> 8), 24)

   This is H applied after the road-plane motion X' = cX - sY + ox,
   Y' = sX + cY + oy, with c and s taken as fractions of 16384.

3. Pitch then shifts screen y by pitch/16 px, using the finished row 2::

     m[1][j] = sat(m[1][j] + ((pitch * m[2][j]) >> 4), 24)    for j = 0, 1, 2

   The reset pose (c = 16384, s = ox = oy = pitch = 0) leaves H unchanged.

Projection
----------

4. For a vertex (X, Y)::

     u = m00*X + m01*Y + (m02 << 8)
     v = m10*X + m11*Y + (m12 << 8)
     w = m20*X + m21*Y + (m22 << 8)

5. A vertex with w < 256 (``W_MIN``) has no screen position. This removes every
   point at or behind the eye and keeps w at 9 bits or more.

6. w is normalized to 24 bits. With k = bitlength(w) - 24, wn = w >> k (or
   w << -k when k is negative), so 2\ :sup:`23` <= wn < 2\ :sup:`24`.

7. The seed comes from a 128-entry table indexed by wn bits 22:16::

     SEED[i] = floor(2^47 / (2^23 + i*2^16 + 2^15))

   Each entry is the reciprocal of the centre of its interval, scaled so that
   r is close to 2\ :sup:`47`/wn. Every entry fits 24 bits unsigned. The seed
   is good to about 8 bits.

8. Two Newton-Raphson steps refine r, each doubling the good bits, until the
   24-bit word limits it::

     p = wn * r
     d = sat((p >> 23) - 2^24, 24)
     q = r * d
     r = min(max(r - (q >> 24), 0), 2^24 - 1)

9. With sh = k + 12, a = u >> sh and b = v >> sh (left shifts when sh is
   negative). If a or b does not fit signed 24-bit, the vertex has no screen
   position.

10. The screen position, rounded half up, is::

      x16 = (a*r + 2^30) >> 31
      y16 = (b*r + 2^30) >> 31

    Since r is about 2\ :sup:`47+k`/w, x16 is about 16u/w, which is the screen
    x in 1/16 px. A result outside signed 16-bit leaves the vertex without a
    screen position. Screen y grows downwards.

Multiplier widths. Composition and projection need the products h times c,
s, ox or oy (24s x 16s), pitch times m (16s x 24s), m times X or Y (24s x 16s),
wn times r (24u x 24u), r times d (24u x 24s) and a or b times r (24s x 24u).
Every operand is at most 24-bit signed or 24-bit unsigned, so it fits a 25-bit
signed operand after sign or zero extension. One 25x25 signed multiplier
therefore serves every product, with the extension chosen per operand, as
described in "Merging signed, unsigned and mixed-sign products into one wider
multiplier" (section on the single shared multiplier one bit wider). Its inputs
and outputs are registered, as in "EG4 DSP module guide: hard multipliers with
registered inputs and outputs" (sections on the input and output registers),
and the partial products are registered once more in between to close at
1 GHz. A vertex needs twelve products (two each for u, v and w, two
per Newton-Raphson step, one each for x16 and y16), so four multipliers give
one vertex every four cycles.

Setup, per primitive and strip s
--------------------------------

11. The four projected vertices are taken relative to the strip origin, pixel
    (0, 2s): (x\ :sub:`i`, y\ :sub:`i`) = (x16, y16 - 32s). A triangle repeats
    V2 as V3.

12. The primitive is culled, and counted in ``pix_culled``, when any of these
    holds, checked in this order:

    * a vertex has no screen position (rules 5, 9, 10),
    * an edge has \|x\ :sub:`j` - x\ :sub:`i`\| >= 32768 or
      \|y\ :sub:`j` - y\ :sub:`i`\| >= 32768 (2,048 px),
    * its doubled area, the sum of the four raw C values of rule 13, is zero
      or negative.

    The area test removes back-facing primitives (vertices anticlockwise on the
    screen, see Packets) and every degenerate one, a line or a single point
    included. A single point would otherwise have four zero-length edges
    (rule 15) and fill whole 64-pixel columns. The count includes culled
    primitives that lie nowhere near the strip.

13. For edge i, from (x\ :sub:`i`, y\ :sub:`i`) to (x\ :sub:`j`,
    y\ :sub:`j`) with j = (i+1) mod 4::

      A = yi - yj
      B = xj - xi
      C = xi*yj - xj*yi

    so that E(x, y) = A x + B y + C = A (x - xi) + B (y - yi) is zero on the
    edge and positive inside a primitive with positive area.

14. Line mask bit l (l = 0, 1) is set when max(y) >= 16l and min(y) < 16l + 16.
    Column mask bit c (c = 0 to 23) is set when c < ceil(``width_words``/8),
    max(x) >= 1024c and min(x) < 1024c + 1024. A primitive with no line bit or
    no column bit set is off the strip. It is neither drawn nor counted.

15. An edge with A = B = 0 (a zero-length edge, for example the repeated vertex
    of a triangle) is written as (0, 0, 0), which every sample passes.

16. Every other edge applies the top-left rule through a bias. The bias is 0
    when A > 0, or when A = 0 and B > 0 (left and top edges), and 1 otherwise.
    The edge is written as (A, B, clamp(C - bias)), where clamp limits to
    plus or minus (2\ :sup:`30` - 1). A sample exactly on an edge is then
    inside only for a top or left edge, so a sample on the common edge of two
    primitives counts once.

17. Primitives that are neither culled nor off the strip take active indices 0
    to 63 in frame order. A primitive that finds all 64 taken is dropped and
    sets the strip's ``pix_overflow``. It is not counted as culled.

18. A strip whose index is ``strips_per_frame`` or more, or that was accepted
    with no front frame, has no primitives. Its culled count and overflow are 0.

Widths in setup. The 2,048-pixel cull leaves \|A\| and \|B\| at most 32767, so
both fit signed 16 bits. Screen x is signed 16 bits and the relative y fits
signed 17 bits (y16 - 32s with s up to 511), so each half of C is a 16x17
product and the raw C fits 33 bits.

The C clamp never changes a test. Inside a strip every sample lies at
1 <= x <= 24,575 and 1 <= y <= 31 (at most 1,536 px wide, two lines), so
\|Ax + By\| <= 32,767 x 24,606 = 806,264,802, which is less than
2\ :sup:`30` - 1 = 1,073,741,823. If C - bias is above the limit, both the true
and the clamped E are at least 1,073,741,823 - 806,264,802 > 0. If it is below
minus the limit, both are negative. Either way every sample gives the same
result, and C fits signed 31 bits.

The rasterizer may clamp an edge value E0 taken at a reference point to plus
or minus L, as long as L exceeds the largest \|A dx + B dy\| from that point
to the samples it serves. E0 itself fits 32 bits exactly (at most
32,767 x 24,560 + 32,767 x 16 + 2\ :sup:`30` < 2\ :sup:`31`). Taken at the
span origin, with dx up to 95 (six pixels) and dy up to 31, the offset is at
most 32,767 x 126 = 4,128,642 < 2\ :sup:`23`, so E0 clamped to 25 bits (plus or
minus (2\ :sup:`24` - 1)) keeps the sign of every sample by the argument above,
and the sample sums fit 26 bits. The RTL goes one step further. It takes E0 at
the corner (16p, 16l) of each pixel, where dx and dy are at most 15 and the
offset is at most 32,767 x 30 = 983,010 < 2\ :sup:`20`, and clamps E0 to 22
bits. Each sample test is then the sign of a 23-bit sum.

Raster and compositing
----------------------

19. Sample k of pixel column p on line l is at x = 16p + 8 + SX[k],
    y = 16l + 8 + SY[k], relative to the strip origin:

    .. list-table::
       :header-rows: 1

       * - k
         - 0
         - 1
         - 2
         - 3
         - 4
         - 5
         - 6
         - 7
       * - SX
         - 1
         - -1
         - 5
         - -3
         - -5
         - -7
         - 3
         - 7
       * - SY
         - -3
         - 3
         - 1
         - -5
         - 5
         - -1
         - 7
         - -7

20. The coverage of a primitive at a pixel is the number of samples (0 to 8)
    at which all four edges give E >= 0.

21. The effective alpha and the blend of each channel are::

      a    = (alpha * coverage + 16) >> 5                  (0 to 64)
      acc' = (acc * (64 - a) + src * a + 32) >> 6

    with src = (R, G, B, 255). The accumulator starts at 0 for every pixel of
    every strip, so the result is premultiplied RGBA8 over transparent black.

22. For pixel x on line l (column c = x div 64), the active primitives with
    column bit c and line bit l set are composited in active-index order.
    Word w of a line holds pixels 8w to 8w+7, pixel p of the word at bits
    32p+31 to 32p as {A, B, G, R}. A strip W words wide sends 2W words:
    line 0 words 0 to W-1, then line 1 words 0 to W-1.

23. Column c of a line holds min(64, 8W - 64c) pixels, and it is cut from its
    left edge into spans of ``SPAN_PX`` = 6 pixels, the last one narrower when
    6 does not divide the column. A full column has 11 spans, the last 4
    pixels wide, and the last span of a partial column is 2, 4 or 6 pixels
    wide. Spans are rasterized line 0 left to right, then line 1. A span takes
    max(1, n) raster cycles, where n is the number of active primitives with
    its column bit and line bit set.

For example, an opaque primitive (alpha 255) that covers all eight samples
gives a = (2040 + 16) >> 5 = 64, and the pixel becomes the colour with alpha
255. The same primitive at half coverage gives a = 32 and, over an empty pixel,
R' = (R x 32 + 32) >> 6.

Frame banks and strips
======================

Each frame bank (a vertex macro and an attribute macro) is EMPTY, LOADING,
WAITING or FRONT. At most one bank is FRONT.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - when
   * - EMPTY and free
     - LOADING
     - a FRAME header with ``config_valid`` and N <= 256 takes the lowest
       free bank
   * - LOADING
     - WAITING
     - the frame ended correctly
   * - LOADING
     - EMPTY
     - the frame was malformed, or a fab reset reached the parser
   * - WAITING
     - FRONT
     - strip 0 is accepted (with two banks waiting, the one with the older
       frame)
   * - FRONT
     - EMPTY
     - another bank becomes FRONT
   * - any
     - EMPTY
     - core reset

A bank is free to the parser only when it is EMPTY and no strip in flight uses
it. When a FRAME header finds no free bank, the parser stalls with the header at
the FIFO head, the FIFO fills and ``s_axis_tready`` falls until a bank is
freed. A complete waiting frame is never overwritten. A frame is WAITING at most
64 ``clk_core`` cycles after its last beat was accepted, when the parser is not
stalled. When the parser stalled at its header, the 64 cycles count from the
later of its last beat and the ``rs_done`` that frees the bank.

A strip is accepted in a cycle with ``strip_req`` and ``strip_ready`` high. If
its index is 0 and a bank is WAITING, that bank becomes FRONT in the same
acceptance. The strip takes with it the FRONT bank (or none), that frame's
configuration (``width_words``, ``strips_per_frame``, H), the pose and its
index. With no front bank it is 192 words wide and transparent. The old FRONT
bank stays with the strips in flight that use it, and becomes free when the
last of them finishes rasterizing.

The pose used is the one presented with ``pose_valid`` in the acceptance cycle,
or else the newest one presented before. A strip moves through three places:

.. list-table::
   :header-rows: 1

   * - place
     - holds
     - moves on when
   * - setup
     - writes edge bank e and its tables
     - all writes done
   * - pending
     - edge bank e
     - the rasterizer is idle and the strip's ring slot has been read out
   * - raster
     - reads edge bank e and its frame's attribute bank, writes ring slot q
     - last edge and attribute reads returned (frame and edge bank released)

Edge banks and ring slots alternate from strip to strip. ``strip_ready`` is high
when the core is out of reset, setup is idle, nothing is pending and the raster
stage holds at most one strip (a strip stays in the raster stage until its last
reads have returned, which can overlap the start of the next one). It is a
registered output and falls in the cycle after an acceptance. At most two
strips therefore hold frame banks and edge banks at a time, and one more,
already rasterized, can wait in the other ring slot, so at most three accepted
strips hold a bank or a ring slot. Older strips can still have words in the
prefetch FIFO and the skid buffer (six words in all), so at ``width_words`` 1
up to six strips can be unsent. A strip holds its frame bank until
its raster stage ends, also when its index is at or beyond
``strips_per_frame`` and it draws nothing. Strips leave on the pixel stream in
acceptance order.

Two waiting frames
------------------

Both banks can be WAITING only while no bank is FRONT, which after a core reset
lasts until the first strip 0 that finds a frame waiting. The frame store keeps
the age of the two frames (``older_q``), and strip 0 makes the older one FRONT.
The older frame is usually in bank 0, because the parser takes the lowest free
bank, but a drop just before it can put it in bank 1.

The parser sees registered free flags, one cycle behind the bank states. A bank
that a dropped frame returns to EMPTY is therefore free to the parser only from
the second cycle after the drop. A FRAME header taken in the cycle right after
the drop goes to the other bank if that one is free, and otherwise waits one
cycle for the emptied bank. This needs a drop on an early ``tlast`` (on the
header with N of 1 or more, or on a payload beat before beat 2N) with the next
header already behind it in the FIFO. A frame dropped for a missing ``tlast``
is followed by its discard, which takes at least one more beat.

For example, the FIFO fills while the core alone is in reset, with a flush
beat, a CONFIG, frame A whose ``tlast`` comes on its first vertex beat, and the
header of frame B. After the release the parser takes these beats in
consecutive cycles. A claims bank 0 and is dropped, and B's header follows in
the next cycle while bank 0 still reads as taken, so B loads into bank 1. Frame
C, sent after B, loads into bank 0. The next strip 0 must show B and the strip 0
after it must show C. Without the age register, C would be shown first. The
``reset_core`` bench run covers this case.

Pipeline timing
===============

Cycles below are counted from the acceptance cycle t of a strip, or from the
named internal pulse. The multiplier pipeline may still be deepened to close
timing, so every figure that depends on it is given as "about".

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - event
     - cycle
   * - ``strip_ready`` low
     - t+1
   * - frame bank swap (strip 0) and pose capture
     - edge at the end of t+1
   * - setup descriptor loaded
     - edge at the end of t+2
   * - ``xf_start`` high
     - t+3
   * - matrix composed on the four multipliers
     - about 12 cycles after ``xf_start``
   * - first vertex word read
     - 5 cycles after ``xf_start``, then one every 16 cycles in primitive
       order
   * - one vertex, start to screen position
     - about 28 cycles, a new vertex every 4 cycles
   * - ``xf_done`` for N primitives
     - about 16N + 45 cycles after ``xf_start`` (3 cycles for N = 0)
   * - first raster beat
     - 4 cycles after ``rs_start``
   * - raster beats of a strip
     - exactly the sum over its spans of max(1, n) (rule 23), back to back
   * - ``rs_done``
     - 4 cycles after the last beat
   * - last ring write
     - 12 cycles after the last beat

``rs_done`` marks the return of the strip's last edge and attribute reads, so
it releases the strip's edge bank and its hold on the frame bank. The ring slot
keeps the strip's width, index, overflow and culled count until its last word
has been read. The scanout reads the ring into a prefetch FIFO of four entries,
which feeds the two-entry skid buffer in front of the ``pix_*`` ports.

Throughput
==========

The bench strip is 1,536 px wide, transforms 128 primitives, keeps 64 active and
has eight primitives on every span. Its two lines hold 24 full columns of 11
spans each. From its acceptance:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - acceptance to ``xf_start``
     - 3
   * - compose, transform 512 vertices and set up (16 x 128 + 45)
     - about 2,093
   * - raster start to the first beat
     - 4
   * - rasterize 2 x 24 x 11 = 528 spans, eight deep
     - 4,224
   * - last beat to the last ring write
     - 12
   * - pending hand-off, ring read and first pixel word (the remainder)
     - about 7
   * - total, measured (``FIGURE strip_cycles``)
     - 6,343

The budget is 8,000 cycles from acceptance (the pose latch) to the last ring
write. The testbench run ``+test=workload`` reports ``FIGURE strip_cycles``,
counted from the acceptance to the transfer of the strip's first pixel word.
That count is slightly high, because a strip is read out only after its last
ring write, and it is held to the ``bench_strip_cycles`` limit of 8,000. At
``SPAN_PX`` = 8 the same strip took 5,188 cycles.

Because setup of the next strip (about 2,100 cycles) overlaps rasterization,
back-to-back bench strips follow at the raster rate, about every 4,300 cycles.
The run ``+test=rate`` compares two strips that differ only in depth and must
show exactly one cycle per extra composited primitive
(``FIGURE compositor_cycles_per_primitive``, 1.00 as built), which shows that
the one-cycle compositor loop is sustained. The budget is not a bound for every
input. 256 primitives with 64 on every span take about 4,100 + 33,800 cycles.

Span width
==========

``SPAN_PX`` (package constant) sets the pixels rasterized per cycle. The sample
tests grow as 32 x ``SPAN_PX``, the blend lanes as 4 x ``SPAN_PX`` and there is
one 8-sample popcount per pixel, while raster cycles scale roughly as
1/``SPAN_PX``. The first plan was 8, where one span is exactly one ring word,
but the first full synthesis at 8 counted 69,080 cells against the first
estimate of 50,000.
Since the span logic is the part that scales, the width moved to 6, the smallest width
considered. At 6 there are 192 sample tests, 24 blend lanes and six popcounts,
and the bench strip still fits its budget (the throughput table above).

The raster back end, synthesized alone at the SS corner with a 1,000 ps clock,
shrinks as follows:

.. list-table::
   :header-rows: 1

   * - submodule
     - cells at 8
     - cells at 6
   * - ``sample_array``
     - 25,975
     - 21,903
   * - ``compositor``
     - 10,691
     - 7,965
   * - ``ring_packer``
     - none
     - 1,669
   * - ``strip_ring``
     - 5,228
     - 5,360
   * - ``scanout``
     - 3,711
     - 3,801
   * - ``pix_skid``
     - 2,246
     - 2,008
   * - ``rasterizer``
     - 1,551
     - 1,673
   * - total
     - 49,412
     - 44,388

The sample array loses less than a quarter because its per-edge work (origin
products, pixel steps and the 32 sample offsets) does not depend on the width.
In the full block the step from 8 to 6 saved 3,951 cells (see Size).

With spans of 6 the compositor no longer produces whole ring words, so a word
packer (``ring_packer``) sits between it and the ring. It captures each
finished span with its pixel count, appends it to the pixels it holds and
writes a word as soon as eight pixels are in, keeping the rest for the next
word. Pixels move in pairs, because every span and every column holds an even
number of pixels. A span of at most six pixels completes at most one word, so
the ring still sees at most one write per cycle. Because columns and the
display end on word boundaries, the packer is empty at the end of every line.
Pixels past the end of a narrow span get zero coverage in the sample array and
are never written. The packer adds one cycle of latency before the ring.

Size
====

The planned size is the synthesized netlist of the frozen RTL at
``SPAN_PX`` = 6, which has 63,964 standard cells and the nine SRAM macros. Of
its 17,451 flops, 16,397 are on ``clk_core`` and 1,054 on ``clk_fab``. With
every flop swapped for a scan flop the standard cells take 11,807 um\ :sup:`2`.
These are the figures of run 004. Version 1.3 adds nine ``ICGx1`` cells, one
clock gate in each SRAM wrapper, and no flop. The outline was frozen from the netlist of
run 002, whose 11,748 um\ :sup:`2` is 0.5% less (see Floorplan). Layout adds
buffers and hold cells, which brought the routed block of run 004 to 77,171
cells, taps and fill left out.

``make synth-units`` keeps the unit tops through synthesis and counts each
unit, 63,897 cells in all, 67 fewer than the flat netlist:

.. list-table:: Cells by unit, macros left out
   :header-rows: 1

   * - unit
     - contents
     - cells
     - flops
   * - ``ingress_fifo``
     - eight 129-bit entries, Gray pointers and their synchronizers
     - 2,138
     - 1,197
   * - ``packet_parser``
     - packet decode and the pending configuration
     - 883
     - 392
   * - ``frame_store``
     - frame bank states, each bank's copy of the configuration, and the
       wrappers of the four frame memories
     - 2,556
     - 1,249
   * - ``pose_latch``
     - pose register
     - 256
     - 80
   * - ``strip_control``
     - strip acceptance, descriptors and the banks each strip holds
     - 1,077
     - 379
   * - ``geometry``
     - transform, setup and binning, edge store, per-strip tables
     - 23,581
     - 6,680
   * - ``raster_back``
     - rasterizer, sample tests, compositor, packer, ring, scanout, skid
       buffer
     - 33,348
     - 7,464
   * - top level
     - reset synchronizers
     - 58
     - 10
   * - total
     -
     - 63,897
     - 17,451

Within the two large units, a synthesis that keeps every submodule (64,913
cells in all) puts 16,702 cells in ``sample_array``, 12,903 in ``transform``,
6,950 in ``compositor`` and 5,585 in ``setup_tables``, about two thirds of
the block. No function was cut or padded to move the count. SLVT cells stay at
or below 35% of the total.

History of the estimate
-----------------------

The plan first estimated about 50,000 cells, of them about 12,000 flops
(10,800 on ``clk_core`` and 1,200 on ``clk_fab``), and about 7,300 um\ :sup:`2`
of standard cells with every flop a scan flop (``SDFHx1``,
0.36 um\ :sup:`2`). By unit the estimate was 6,000 cells for the ingress, parser,
frame store, pose and strip control, 19,000 for ``geometry`` and 25,000 for
``raster_back``. The estimate left out the registers of the SRAM wrappers
(every macro input and output is registered) and the pipeline registers of
the transform and the sample array, and it underrated the per-strip tables.

After the first full synthesis the count came down in two steps. Each entry of
the per-strip tables now holds its primitive's first and last column instead of
24 column-mask bits, and the mask is formed when the rasterizer reads the
entry. Then ``SPAN_PX`` went from 8 to 6 (see Span width). The counts below are
those of synthesis, which include the nine macros.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - flops
   * - first full synthesis, ``SPAN_PX`` = 8
     - 69,080
     - 18,709
   * - column runs in the tables, ``SPAN_PX`` = 8
     - 67,497
     - 17,494
   * - column runs in the tables, ``SPAN_PX`` = 6
     - 63,546
     - 17,451
   * - 32 scan ports, scanout bank index narrowed
     - 63,386
     - 17,451
   * - frozen RTL, pixel sideband reset
     - 63,973
     - 17,451

The last three rows come from the present synthesis script run on the RTL of
each step, which reproduces the 63,546 cells of run 000. Between the last two
rows the RTL changed only in the reset of the 21 sideband bits of the pixel
output register. Those account for few of the 587 cells, and the rest comes
from a different mapping by synthesis, whose estimated slack rose from 3 ps to
24 ps.

Floorplan
=========

.. list-table:: Macros (sizes from their LEF views)
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um\ :sup:`2`)
   * - ``fakeram7_256x256``
     - 33.25 x 84
     - 3
     - 8,379
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 2
     - 2,809
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 2
     - 1,404
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112
   * - total
     -
     - 9
     - 15,704

The core is sized for 56% utilization, counting the standard cells of the
scan-inserted netlist and the 15,704 um\ :sup:`2` of macros over the core
area, at 1.4:1 with the long side running east-west. The height is never less
than 171.54 um, because the west and east columns each stack two 84 um macros
with a 3 um gap and need a row above and below. When the rule gives less, the
height is raised to whole rows above that value and the width follows from the
area. A 2.16 um margin surrounds the core. The outline is frozen at RTL freeze,
from the netlist of the frozen RTL.

The netlist of run 002 has 11,748 um\ :sup:`2` of standard cells after the
scan swap (tap cells left out), so (11,748 + 15,705) / 0.56 = 49,023
um\ :sup:`2`, or 262.0 x 187.1 um at 1.4:1. Whole rows make the core
262.0 x 187.4 um and the die 266.3 x 191.7 um, and the placed design reads
57.1%. The planned 7,300 um\ :sup:`2` would have given the 240 x 171 um core of
the first placement, which reached 68% with the measured cells. The macros
take about a third of the core, so routing channels rather than cell area
decide the floorplan.

Data flows from west to east:

* The ingress FIFO, parser and pose registers sit at the west edge next to
  their pins, mostly in the channel between the two vertex macros.
* The two vertex macros stand at the north-west and south-west corners of the
  core, 15 um in from the west edge, mirrored so that their pins face east into
  the transform.
* On the north and south edges an attribute macro and an edge-coefficient macro
  stand back to back, 3 um apart. The attribute pins face west into the
  transform channel and the edge pins face east into the raster channel. The
  room left along the north edge is split evenly between these two channels
  (about 26 um each, at least 15 um).
* The sample tests and the compositor fill the raster channel and the centre.
* Two ring macros stand in a column 15 um in from the east edge, pins facing
  west. The third sits on the north edge 20 um west of that column, also with
  its pins facing west, so that its back faces the column's pins across the
  20 um channel. The scanout sits in that channel.
* The 15 um strip between the column and the east edge carries the pixel bus
  to its pins. The pixel skid buffer and the strip-request registers sit in
  the channel between the column's two macros, next to their pins.

The fakeram views obstruct M1 to M4 and have their pins on M4 along one short
edge. The 20 um channel is there because the roughly 520 signal nets of the
upper column macro must come around the third ring macro and run north through
the channel. M3, M5 and M7 give about 64 vertical tracks per um there, and with
half of them left after power straps and pin access the nets need about 16 um.
The 278 pixel-stream outputs cross the ring column on M6, which is the only
horizontal signal layer over a macro (M7 and M5 are vertical, M8 and M9 carry
power). Over the smallest height of 171.54 um they use about one M6 track in
ten. In the 187.4 um core the stacked macros sit at the corners, so the vertex
macros are 16.7 um apart and the ring column's macros 19.4 um. Those gaps stay
open as rows and carry the port registers of the west and east edges, because
the 15 um edge strips beside a macro keep only 13 um of row after its halo,
less than a tap needs. The 3 um gaps between back-to-back macros are too
narrow for useful placement and are blocked. Every macro keeps a 2 um halo, and row pieces
shorter than 14 um (out of reach of a tap cell) are removed. A partial
placement blockage 6 um deep (at most 40% density) in front of each macro's pin
edge keeps room for the buffers and hold cells of the macro inputs, and for
the macro's clock gate and tap buffer.

Pins sit on M4 on the west and east edges only. The west edge takes the clocks,
resets, ``s_axis_*``, ``pose_*``, ``scan_en`` and ``scan_in`` (249 pins). The
east edge takes ``pix_*``, ``strip_*`` and ``scan_out`` (322 pins), which use
at most one M4 track in eleven. The floorplan script places each macro by query
from these rules, and CI checks the placed design against them.

Clocking
========

Both clock trees start from pins on the west edge. The ``clk_fab`` tree is small
and stays in the ingress area. The ``clk_core`` tree covers the block.

Each macro's clock pin is driven through a clock gate of its own in the
wrapper, enabled by the request flop that also drives ``ce_in``. A macro
therefore sees a clock edge only in the cycles in which it takes a request
(and every cycle while ``scan_en`` is high). The fakeram views charge
1.345 pJ on every edge of ``clk``, selected or not, so an idle macro would
otherwise cost 2.69 mW at 1.0 GHz.

The macro clock pins are tapped from the register tree 40 ps ahead of its
mean arrival at SS, and the gate sits inside that lead. Each tap is built the
same way:

1. The gate's clock pin is kept off the tree while the tree is built.
2. The gate is placed just outside the macro's halo at the pin's height, and a
   tap buffer between gate and pin drives the 25 fF pin.
3. A feed buffer beside a tree buffer drives the wire to the gate. Its input
   joins the ungated tree net within 200 um of the macro whose arrival, with
   the gate and both buffers, comes closest to 15 ps ahead of the aim (a
   micron counts as much as 0.1 ps). The trim below can add delay freely but
   take little away, so the feed errs early.
4. The tree's nets come in steps of 30 to 45 ps, so the feed and tap buffers
   are then trimmed: each takes the buffer cell (``BUFx2`` to ``BUFx12f``, in
   RVT, LVT or SLVT) that brings the pin closest to the aim, and no cell is
   chosen that would give the gate or the pin a clock slew over 50 ps at SS.
   A pin that is still more than 4 ps early gets another buffer ahead of its
   gate, up to three, and is trimmed again.
5. The trim is repeated on global routes and, in the ECO stage, on the
   extracted routed layout, where the nets of changed cells are routed again.

The gate's own clock pin switches another 40 to 60 ps earlier than the macro
pin (the gate's and the tap buffer's delays). On the routed layout each pin
should land within 15 ps of the 40 ps lead at SS; ``make sram-taps`` measures
it on the sign-off parasitics of each grade.

Every macro input comes straight from a wrapper flop, so those paths are short
and the macros' 50 ps input hold would need many delay cells at FF. With the
macro clock 40 ps early at SS the hold requirement seen by the launching flop
drops to about 10 ps at SS. The trim looks at SS alone, and the tap's cells
and wire speed up less from SS to FF than the LVT tree does, so the same pins
lead by only about 27 to 38 ps at FF. With the 10 ps hold uncertainty the
launching flop then needs about 15 to 30 ps at FF, which the hold repair
gives. The 5% OCV on the gate's delay, which the data and the macro clock do
not share, takes 2 to 4 ps more. ``make sram-taps`` reports the FF lead
beside the SS one. The flop-to-SRAM setup paths
pay the lead, and the request flop to the gate's enable pays the lead and
the 40 to 60 ps before it.
Both have room because they hold no logic. The SRAM read paths (218 ps access
in the typical view) gain the same 40 ps.

Clock gating uses the kit's ``ICGx1`` cell behind a wrapper, with its test
enable tied to ``scan_en``. Explicit gates cover the nine macro clocks and
large register groups that load rarely (configuration, table banks, per-strip
descriptors), and synthesis infers gates from the other enables.

Compositor loop
---------------

The accumulator loop (``compositor_loop``, from ``acc_q`` back to ``acc_q``)
must finish one blend a cycle, so it cannot be pipelined, and it is the block's
one path whose slack decides the rate. We therefore build it with a reserve and
keep it from being traded away later:

* Synthesis times the loop against the period less 110 ps (799 ps at the
  909 ps that the flow implements), so it chooses a fast adder form. The flow
  SDC sets this only for synthesis. Layout and sign-off time the loop against
  the period.
* In every layout stage that repairs, the loop's cells are found by a query on
  the ``compositor_loop`` group: every cell on a path to a ``D`` pin within
  80 ps of the group's worst slack, up to 16 paths an end. A cell that a step
  moved to RVT is set back to LVT, and one that a step sized down is set back
  to its drive at the start of the stage. The query is repeated until it
  finds nothing more, since the cells set back can make other paths the
  worst. Repairs may make loop cells faster (larger, or SLVT) but never
  slower. New buffers on the loop count as loop cells.
* The group also holds the scan hops from one ``acc_q`` flop to the next,
  which end on ``SI``. They are left out of the query, so their hold cells are
  free to be what hold repair makes them.
* The accumulator flops themselves are loop cells, so they are held at LVT as
  well, and they keep the drive that the scan swap chose for their loads, as
  every scan flop does. LVT flops launch about 8 ps earlier at FF, which the
  hold repair of the scan hops makes up.

The reason is that timing-driven placement hands slack beyond its target to
power by moving cells to RVT, and the later repairs touch only paths that miss.
In version 1.3 that cost the loop 36 ps at SS, and the loop cells at LVT cost
a few hundredths of a mW of leakage. The loop should keep at least 198.9 ps of
slack at 1000 ps and 107.9 ps at 909 ps on the sign-off extraction.

Power grid
==========

Standard-cell rows have M1 rails with M2 followpins. M5 (vertical) and M6
(horizontal) straps at a 5.4 um pitch connect them up to an M8 and M9 mesh at a
16.2 um pitch, which forms the block's VDD and VSS pins (16 M9 shapes for each
supply). The mesh pitch was 21.6 um until run 004 showed the need for more
feed points. The macros have
horizontal M4 power stripes, and M5 straps at half the core pitch run across
them to connect. Signals use M1 to M7 only.

Static IR drop stays within 3% of the supply on each rail. The SRAM power
estimates for the analysis are 5 mW per ``fakeram7_256x256``, 3 mW per
``fakeram_256x128`` or ``fakeram7_64x256`` and 2 mW per ``fakeram_256x64``,
31 mW for the nine macros. They are added to the power figure whatever the
macros do, so the macro clock gates do not lower them. The logic power, the
macros' clock pins included, comes from the activity of the sustained
workload run.

Scan
====

Scan is full scan with mux-D scan flops. The kit's ``SDFH`` cells have only a
QN output, so every chain inverts at each stage, and a chain of odd length
returns its input inverted. Each chain stays in one clock domain, so no lockup
latch is needed, and no chain holds more than 600 flops.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - per chain
   * - 0 to 29
     - ``clk_core``
     - 16,397
     - about 547
   * - 30 and 31
     - ``clk_fab``
     - 1,054
     - 527

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. ``scan_en`` also opens
every clock gate, so every macro is clocked in each shift cycle and takes
whatever request its wrapper flops hold, as the macros did before they were
gated. In capture a macro gets an edge only if its request flop holds 1. A chain of 600 flops shifts in 6 us at 100 MHz.

The first plan had 24 chains (22 on ``clk_core``) for about 12,000 flops. The
first synthesis had 17,451, and 22 chains of 600 hold only 13,200 of the 16,397
``clk_core`` flops (the first stitch made chains of 746). The scan ports
therefore grew from 24 to 32 bits before RTL freeze (DR-17 in the design
review).

Spare cells and ECOs
====================

A logic fix found after the base layers are made must be done in metal alone.
The block therefore carries spare cells from version 1.5 on, and an ECO stage
maps a changed RTL onto them (integration notes, Metal-only ECOs).

Spare mix
---------

A late fix in this block is most often a gated or inverted control, a
changed condition in a state machine, a parity or compare, or one more state
bit, in the compositor, the transform, the rasterizer or strip control. Each
spare cluster holds the cells such a fix needs, all at LVT. LVT keeps a fix on
a loop or a setup path as fast as the loop's own cells (Compositor loop), and
the 1,100 cells add about 1 uW of leakage.

.. list-table:: One spare cluster
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``DFFHQNx1``
     - 2
     - one more state bit, the flop that synthesis maps nearly every register to
   * - ``INVx1``
     - 4
     - an inverted control, the QN of a spare flop
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 1 each
     - a gated control or enable
   * - ``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``OA21x2``
     - 1 each
     - a set or clear term, a changed condition
   * - ``AO22x1``, ``OA22x2``, ``AO32x1``
     - 1 each
     - a 2:1 select, a compare of two bits, a three-term condition
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a toggle, parity or equality bit
   * - ``BUFx2``
     - 1
     - drive for a long new wire
   * - ``TIELOx1``
     - 2
     - ties for the cluster's inputs

These are the kinds that synthesis uses most for control logic. About half
of the compositor's and rasterizer's gates and a third of strip control's
(mostly ``OAI22x1``) are of other kinds, so the ECO stage maps new logic onto
the spare kinds again when it needs to (below). The smallest drive
of each kind that synthesis may use is taken (the ``xp`` sizes are barred), at
2.43 um\ :sup:`2` a cluster. Every spare input is tied low, the flops' ``D``
and ``CLK`` included, through one of the two ties (23 pins each), and every
output is left open.

Count and placement
-------------------

Clusters stand on sites that the spare stage computes from the placed
registers. A lattice at a 36 um pitch, with one point on the centre of the
core, gives the first sites. A site is dropped or moved where its cluster,
which runs 4.5 um either side of it along the row, would come within 2 um
(the halo) of a macro or the core edge, or within 8 um of a macro's pin edge
(the halo and the 6 um pin-front blockage). Every ``clk_core`` register that
is then still more than 34 um (Manhattan) from a site gets one, at the free
point nearest the register that covers most of the others left, until none is
left. Registers of the compositor, the transform, the rasterizer, strip
control and the pose latch, the units most likely to change, are then covered
the same way to within 20 um. With the registers of a trial placement of this
run, this gives 10 lattice sites, 21 for the edges and macro channels and 19
for the dense units, 50 clusters or 1,100 cells (1.5% of the 71,920 placed
cells of run 009) and 122 um\ :sup:`2` (0.25 points of the 49,095 um\ :sup:`2`
core).

A cluster is one row about 9 um long, so it takes little of any channel that
the data flow needs (the 20 um ring channel carries about 520 nets in metal
above the rows and keeps only a 10 um strip of rows between the pin-front
blockage and the back of ring bank 2). Legalization moves a spare at most a
micron or two, so every ``clk_core`` register has one spare of every kind
within 40 um (Manhattan, between cell centres and spare origins).
The ``clk_fab`` registers of the ingress FIFO are covered by the same sites,
though the rule does not count them.

Spare leakage is state dependent, about 23 nW a cluster at TT and 0.21 uW at
SS with the inputs low, so 1.2 uW at TT and 11 uW at SS for the block, at
both grades since the spares never switch.

Flow and sign-off
-----------------

The spares are created in stage 3_3_place, after the second global placement
and the first design repair and before the first legalization, so they are
legalized with the other cells and never overlap a row pin. They are then made
``FIXED`` and ``dont_touch``, their tie nets too, so that no later repair,
sizing, threshold swap, buffering or legalization moves, resizes or removes
them. The flow writes the list of spares with their places at that stage, and
``make spares`` checks the final layout against it: the count, area and
leakage, the distance from every ``clk_core`` register to the nearest spare of
each kind, and that no spare has moved, changed master or lost its tie.

Spare flops are clocked from a tie, so the clock tree is built and balanced
without them. They are in no scan chain, so the chains and the shift test stay
as they are. Nearly every register sits behind a clock gate, so an ECO takes a
new flop's clock from the changed netlist: the flop gets the leaf net of the
nearest register that shares its gated clock there, one more sink on a leaf
buffer (27 compositor leaves carry up to 32 sinks). A spare flop under another
unit's gate would load on that unit's enable, and its clock would arrive
about 12 ps late. The new flop cannot be scanned, so its cone lowers stuck-at
coverage slightly, and its hold at FF is checked like any path. A metal-only
change cannot add delay cells, so hold can be mended only with spare buffers
and inverter pairs, and the trial is signed off at sign-off's own margin. The spares
drive nothing, so they add no register, output or path to the netlist that
equivalence and timing compare. The unit picture draws them in a colour of
their own.

Metal-only changes
------------------

In this kit a cell is drawn on the device layers, ``V0`` and ``M1``, and its
pins are on ``M1`` (a few, such as ``XOR2x1`` and ``SDFHx1``, also have
``M2`` and ``V1`` shapes inside the cell). Signals route on ``M2`` to ``M7``
and reach the pins through ``V1``. A metal-only change may therefore redraw
the signal wires on ``V1`` to ``V6`` and ``M2`` to ``M7``. The cells, fill
and taps keep their masters, places and orientations, ``M1`` changes only
where a new ``V1`` via lands on a cell pin, and the supply mesh on ``M8`` and
``M9`` with ``V7`` and ``V8`` is not touched. The supply's followpins and
straps on ``M2`` to ``M6`` are special wires, which the router never redraws.
The metal-only ECO stage checks the cells on its own result, and its sign-off
configurations hold ports, placement, base layers, pins, outline and the
clock tree with ``[frozen]``, with ``M8``, ``M9``, ``V7`` and ``V8``
unchanged. The sign-off check counts each new ``V1`` landing as a change on
``M1``, so ``M1`` is held through the cells' own shapes alone.

The metal-only ECO stage is apart from the flow's own ECO stage (5_3_eco),
which sizes cells, swaps thresholds and adds buffers before the base layers
are made. It runs no repair at all. A fix on the compositor loop costs
about 28 ps for each x1 gate put in series, and about 1 ps more for each
micron of detour at 909 ps, so two gates 20 um off the path leave about
+43 ps of the loop's +157.6 ps, under the release floor of +107.9 ps. The
release floors hold for the release. An ECO on the loop is judged by
sign-off timing on its own layout, with the floors stated again for it.

The metal-only ECO stage takes the released routed database and a patch of the RTL,
synthesizes the patched RTL as the release was synthesized, and finds every
register, macro pin, clock gate and output whose input function changed
(registers match by name). Synthesis of a changed text draws much of the
netlist anew, so the stage compares functions, not gates. It simulates the
released and the changed netlist and the routed one on the same 4,096 random
states of every register, macro output and input, so that each net has a
value word. A sink whose word differs between the two syntheses is changed if
the patched modules or an added register feed it. A net of the changed netlist
whose word some routed net has is taken from the layout as it stands, and the
gates above that are new. New gates of a kind that no spare has are mapped
again, all together, onto the spare kinds by synthesis of a small module, and
the result must give the same words. Each new gate then takes the nearest free
spare of its kind, working outward from the sinks, and fails with the reason
when none is within 40 um of its loads and inputs. A new flop's clock comes
from the leaf net of the nearest register that shares its clock in the changed
netlist. Gates that only fed the old cone get their inputs tied low. The nets
whose pins changed lose their wires and are routed again, with every cell in
its place, and the stage writes the map of each new gate, its spare and its
distance. Equivalence at sign-off proves the patched layout against the
changed synthesis, so a word that matched by chance cannot pass unseen.
