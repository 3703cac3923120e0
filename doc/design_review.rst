====================
Design review
====================

DR-01 to DR-11 are the findings of the architecture plan's review against the
requirements, each worked through a concrete case. DR-12 to DR-16 were found later, in the specification and the first
RTL, and got the same treatment. Every later change to the architecture gets a
row as well, and DR-17 records the first, which came from the first synthesis.
DR-23 to DR-30 come from the review of the SRAM clock gates of version 1.3,
which worked the change through concrete cases from the specification and the
written change alone, before the RTL was edited. DR-31 to DR-38 come from the
review of run 009's plan for the compositor loop and the SRAM clock taps,
worked from the specification and that plan on run 008's layout before run
009's layout was built. DR-39 to DR-47 come from the review of the spare cells
and the metal-only ECO stage (specification, Spare cells and ECOs), worked
from the specification and that plan on run 009's layout before run 010's
layout was built.
Rules are numbered as in the Tarakihi-OLC specification (Arithmetic), and the
runs are testbench runs (``+test=NAME``, case files in tests/cases/) unless
stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 7 29 30 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - serious
     - Exact edges of signed 12.4 vertices need 17 + 17 + 33 bits each, 268
       bits for four, and the edge macro word has 256. An edge from
       (700, -1000) to (300, 1900) px already has A = -46,400.
     - Primitives with an edge of 2,048 px or more in x or y are culled and
       counted, so A and B fit 16 bits. C is clamped to plus or minus
       (2\ :sup:`30` - 1), which never changes a sample inside the strip
       (rules 12 and 16). Four edges take 252 bits.
     - Edges of 2,047 and 2,048 px in x and y, and a quad on strip 510 whose C
       clamps (``+test=edges``).
   * - DR-02
     - serious
     - A triangle repeats V2 as V3, so one edge has A = B = C = 0. With the
       top-left bias that edge fails every sample, and no triangle is drawn.
     - A zero-length edge is written as (0, 0, 0), which every sample passes
       (rule 15).
     - Triangles and a quad with samples exactly on their edges
       (``+test=edges``).
   * - DR-03
     - serious
     - Setup of strip N+1 overlaps rasterization of strip N, but the index
       table, line bits and masks were single, so strip N took colours from
       strip N+1 soon after N+1 was accepted.
     - Every per-strip table is double-buffered with the edge bank and
       changes sides with it.
     - Back-to-back strips with disjoint primitive sets (``+test=strips``).
   * - DR-04
     - serious
     - A new frame overwrote a complete waiting one. A fabric that starts each
       frame just before the strip-0 request then never has a complete frame
       at a swap, and the display freezes.
     - A waiting frame is never overwritten. The parser stalls at the next
       FRAME header until a bank is free, and ``s_axis_tready`` falls.
     - A frame whose load straddles the strip-0 request, then the next frame,
       both shown in order (``+test=frames``).
   * - DR-05
     - serious
     - The swap checked only that the rasterizer was idle. A strip accepted
       before the swap but not yet rasterized would mix new colours with old
       edges, and the display geometry would change under strips in the ring.
     - Each strip carries its frame bank and that frame's configuration from
       acceptance to the end of its raster stage, and each ring slot keeps its
       own width and sideband until read out.
     - Strips queued behind ``pix_ready`` low, then a strip 0 that swaps to a
       frame with another width (``+test=strips``).
   * - DR-06
     - serious
     - A core reset alone left ``tready`` high for a few ``clk_fab`` edges
       while the parser was in reset, so beats went into logic in reset. After
       release the parser could read a payload beat as a header, and a fab
       reset alone left the parser in mid-packet.
     - The FIFO belongs to the fab reset, which also reaches the read side and
       the parser through a ``clk_core`` synchronizer. A core reset alone
       leaves the FIFO filling. After any reset the parser discards through
       the next ``tlast``.
     - Each reset alone and both together, in mid-packet and mid-strip, at the
       minimum length, swept over every ``clk_fab`` cycle of a beat's FIFO
       crossing, with a request or beat in the first cycle after release
       (``+test=reset_core``, ``+test=reset_fab``, ``+test=reset_both``).
       Every run checks that ``strip_ready`` and ``s_axis_tready`` are low at
       the 4th edge after their reset pin falls, where the logic behind them
       first samples the reset.
   * - DR-07
     - serious
     - With the scanout read winning ring conflicts, a transparent strip
       written at one word per cycle while ``pix_ready`` alternates grew the
       write queue until words were lost.
     - The compositor write always wins its bank, and a scanout read that
       meets it is issued in the next cycle. The prefetch FIFO hides the lost
       cycle.
     - Empty strips under several ``pix_ready`` patterns, every word checked
       (``+test=transparent``).
   * - DR-08
     - serious
     - About 12,000 flops (10,800 on ``clk_core``) do not fit 16 chains of at
       most 700, and the scan pins were to be fixed only after synthesis.
     - 24 chains of at most 600 flops, two of them on ``clk_fab``, and
       ``scan_in[23:0]`` and ``scan_out[23:0]`` in the RTL from the start.
       Replaced by DR-17.
     - Chain count, length and domain in the CI floorplan and scan check
       (scripts/check_floorplan.py), and the scan shift simulation through
       every chain (``make scan-shift``, in CI).
   * - DR-09
     - minor
     - Ring macros flush with the east edge leave no room for the pixel
       registers between them and the pins, and M7 is vertical, so only M6 can
       cross the macros east-west.
     - The ring column stands 15 um in from the east edge and the pixel bus
       crosses the column on M6. In the 187.4 um core the column's two macros
       are 19.4 um apart, and the skid buffer and strip-request registers sit
       in that gap, because the 15 um strip keeps no row long enough for a
       tap beside a macro. Gaps of 3 um between back-to-back macros are
       blocked.
     - CI floorplan check, and port timing of ``pix_*`` and ``strip_*`` at
       sign-off.
   * - DR-10
     - minor
     - The plan said that an early SRAM clock costs the SRAM read paths. It
       costs the flop-to-SRAM setup paths, and the read paths gain.
     - Text corrected (specification, Clocking). The clock tree targets macro
       input hold and the flop-to-SRAM setup paths.
     - Sign-off timing in both modes at SS and FF, with the SRAM clock offset
       given in the run record.
   * - DR-11
     - minor
     - A pose presented in the same cycle as a strip request was missed by a
       plain register.
     - The pose of the acceptance cycle is the one the strip uses
       (interface, Pose and strip request).
     - Pose in the acceptance cycle and pose one cycle later
       (``+test=strips``).
   * - DR-12
     - serious
     - At a frame swap the parser could get the old front bank while the
       rasterizer still read its attributes for the last strip of that frame.
     - A bank is free to the parser only when it is EMPTY and no strip in
       setup, pending or rasterizing uses it.
     - Last strip of a frame still rasterizing when strip 0 of the next frame
       is accepted, with a third frame waiting at the parser
       (``+test=frames``).
   * - DR-13
     - serious
     - A primitive whose vertices all round to one point has four zero-length
       edges, which pass every sample, and it filled whole 64-pixel columns.
     - Setup culls every primitive whose doubled area is zero or negative,
       which includes a point and a line (rule 12).
     - Single-point primitives (four equal vertices, which is also the
       single-point triangle) and a line (``+test=culling``).
   * - DR-14
     - serious
     - After a reset the parser's discard swallowed the configuration, and the
       parser then accepted a frame without one.
     - CONFIG packets are processed while the parser waits for a header, and a
       FRAME that arrives before a complete CONFIG since the reset is
       discarded.
     - Frames sent without a configuration after each reset
       (``+test=reset_core``, ``+test=reset_fab``, ``+test=reset_both``).
   * - DR-15
     - serious
     - A strip request that arrived while the block was busy had no defined
       outcome.
     - A ``strip_ready`` output was added. A request is accepted, and its pose
       taken, only in a cycle with ``strip_req`` and ``strip_ready`` both high.
     - Back-to-back requests held high across busy periods
       (``+test=strips``).
   * - DR-16
     - serious
     - A partly visible primitive vanished when an off-screen vertex went past
       x = 2,048 px, the end of the signed 12.4 range.
     - The render fabric splits primitives so that each spans less than 512 px
       in x and y on screen at the expected poses. A partly visible primitive
       then keeps every vertex within range on a 1,536 px display. A primitive
       that breaks the rule is still drawn, unless a vertex leaves signed 12.4
       or an edge reaches 2,048 px, which culls and counts it.
     - A vertex beyond 2,048 px, and one with w below 256, culled and counted
       in ``pix_culled`` (``+test=culling``).
   * - DR-17
     - serious
     - 24 chains of at most 600 flops hold at most 14,400, and the first
       synthesis has 17,451. The 22 ``clk_core`` chains hold 13,200 of the
       16,397 ``clk_core`` flops, and the first stitch made chains of 746.
     - 32 chains of at most 600 flops, each in one clock domain. Chains 0 to
       29 are on ``clk_core`` (about 547 flops each) and chains 30 and 31 on
       ``clk_fab`` (527 each). Chain k runs from ``scan_in[k]`` to
       ``scan_out[k]``, and every stage inverts because ``SDFH`` has only QN.
       The pin list changed before RTL freeze, when ``scan_in`` and
       ``scan_out`` grew from 24 to 32 bits.
     - The CI floorplan and scan check (scripts/check_floorplan.py) on chain
       count, chain length, one domain per chain and the pairing of
       ``scan_in[k]`` with ``scan_out[k]``, and the scan shift simulation
       through every chain (``make scan-shift``, in CI).
   * - DR-18
     - medium
     - The vertex order was not stated at the interface. A rectangle sent as
       top left, bottom left, bottom right, top right has a negative doubled
       area and is culled and counted (rule 12), and a frame under the
       mirroring homography ((-16, 0, 8W), (0, 16, 0), (0, 0, 1)) draws
       nothing, with ``pix_culled`` = N.
     - The specification (Packets, rule 12), the interface and the model state
       that vertices run clockwise on screen (x to the east, y downwards), and
       give the outcome for the other order and for a mirroring homography. The
       RTL already behaved so and is unchanged.
     - Model tests of both orders and of screen and perspective mirrors; both
       orders of quads and triangles under a homography and its mirror image,
       and a frame whose mirroring homography culls all 40 primitives
       (``+test=culling``).
   * - DR-19
     - serious
     - The frame-age register was listed as redundant. The parser reads the
       bank free flags one cycle late, so a FRAME header taken right after a
       frame dropped on an early ``tlast`` goes to bank 1 while bank 0 is
       empty. After a core reset, frame A dropped, B in bank 1 and C in bank 0
       leave the older frame in bank 1. Without the register, the first strip
       0 shows C and the next one B.
     - The register stays. The specification (Two waiting frames) and the
       interface name the case, and the model reads the free flags one cycle
       late as the RTL does.
     - The A, B, C case queued behind a core reset (``+test=reset_core``);
       the mutant of the register stuck at 0 is caught there.
   * - DR-20
     - serious
     - The flow's final report read setup +53.2 ps on clk_core and hold
       -15.1 ps at FF on the layout of run 004, where sign-off read +11.6 and
       +8.9 ps. The report timed no extracted wires (the layout tool's
       extraction reaches its timer only through a SPEF read back), its
       extraction gave 8% more wire capacitance than sign-off's, its port
       budgets counted from another register, and the shift SDC stopped the
       clock at every gate, because the kit's ICG passes its falling edge
       only under a condition on SE.
     - The final layout is extracted from its DEF as sign-off extracts it, and
       each sign-off mode is timed at SS, TT and FF in a session of its own,
       with copies of the ICG's Liberty without the condition. The routed hold
       repair reads its extraction back first and aims at 0 ps.
     - Run 005: the flow's final figures against sign-off's, per mode, clock,
       corner and ``compositor_loop``.
   * - DR-21
     - medium
     - The scan chains, stitched by position before the clock tree, joined
       consecutive flops on different leaf nets behind different clock gates,
       so 2,600 shift links missed hold at FF before repair, and run 003
       added about 6,100 hold buffers, most on shift paths.
     - Each chain is ordered again after the tree by its flops' clock paths
       (one leaf net together, nearest flop next), keeping 32 chains of at
       most 600 flops, one domain each, and ``scan_in[k]`` paired with
       ``scan_out[k]``.
     - Run 005 (hold buffers, cells, area, power before and after); the
       floorplan and scan check and ``make scan-shift``.
   * - DR-22
     - medium
     - The flow SDC gave ``scan_en`` a clk_core input delay of 500 ps that the
       1,000 ps clk_core to clk_fab bound then limited, so repair built and
       sped up a ``scan_en`` tree for a path that neither sign-off mode times
       in that form.
     - The flow SDC gives ``scan_en`` the shift mode's 3,000 ps outside budget
       on both clocks and bounds its paths by one 10,000 ps test period. The
       sign-off SDCs are unchanged: func holds ``scan_en`` at 0, and shift
       times it at 100 MHz.
     - Run 005 (``scan_en`` repeaters, cells and SLVT share before and
       after); sign-off ``slack`` in both modes.
   * - DR-23
     - none found
     - First access after an idle stretch: the macro clock has been stopped
       for many cycles and ``req`` rises in cycle t. The gate's latch takes
       ``req_q`` in the low phase of t+1, the macro gets its edge with
       ``ce_in`` high, and the data is there in t+3 as before, because idle
       edges never changed ``rd_out`` or the array.
     - None needed.
     - ``+test=frames`` and ``+test=strips`` (banks idle between frames and
       strips), the RTL equivalence proof against 8b719ce (run 008).
   * - DR-24
     - none found
     - A write followed at once by a read of the same or another address:
       ``req_q`` stays high, the latch stays open, the read returns the new
       word in t+3 of its request.
     - None needed.
     - ``+test=workload`` (attribute and vertex banks written, then read),
       RTL equivalence proof.
   * - DR-25
     - none found
     - The ring's raster write against a scanout read on one bank in one
       cycle: the arbiter sits ahead of the wrapper, so the bank sees the
       write in t and the read in t+1 (case DR-24).
     - None needed.
     - ``+test=rate`` and ``+test=workload`` (ring conflicts at full rate),
       RTL equivalence proof.
   * - DR-26
     - none found
     - Scan shift and capture: in shift ``scan_en`` holds every macro gate
       open, so each macro takes its wrapper flops' random request every
       cycle, as before. In capture a macro gets an edge only if its request
       flop holds 1, which equals the ungated edge with ``ce_in`` low. The
       gate adds no flop, so the chains are unchanged.
     - None needed.
     - ``make scan-shift`` on the routed netlist, sign-off ``slack`` in shift
       mode, the floorplan and scan check.
   * - DR-27
     - none found
     - A core reset in the middle of an access: a request taken at the reset
       edge still completes one cycle later, as before, and the macro clock
       then stops for the rest of the reset. From power-up ``req_q`` is X and
       the macro sees ``ce_in`` X as it did ungated.
     - None needed.
     - ``+test=reset_core``, ``+test=reset_both``, the four-state run.
   * - DR-28
     - low
     - Hold at the macro pins with the gate's delay: the tap keeps the pin
       40 ps ahead of the register mean, but 5% OCV on the gate's delay,
       which the launching flop's clock does not share, costs 2 to 4 ps of
       hold and setup. The gate's enable sees a capture edge 80 to 100 ps
       early (about 810 ps of room at 909 ps) and its hold is positive by
       construction.
     - The specification's Clocking section states both. Hold at the macro
       inputs is repaired at FF like any other end.
     - Sign-off ``slack`` (setup and hold, both modes, SS, TT and FF) and the
       clock tree step's SRAM lead report (run 008).
   * - DR-29
     - none found
     - The compositor loop: the edge and attribute banks are requested on
       every raster beat, so their gates stay open then and the loop's flops
       stay on the register tree.
     - None needed.
     - ``+test=rate`` (one cycle per primitive), ``make loop-report`` at both
       grades.
   * - DR-30
     - low
     - The saving depends on the workload: the bench workload runs one strip,
       so edge bank 1 and frame bank 1 never see a request, while a sustained
       stream alternates edge banks by strip and keeps the front attribute
       bank busy about 98% of cycles, which gives about 18 mW at 1.0 GHz
       rather than 20.7.
     - The power figures name their workload, and the README says that the
       saving rests on the workload and on the fakeram view, which charges
       every edge.
     - Sign-off ``power`` at both grades on the bench workload (run 008).
   * - DR-31
     - moderate
     - The taps are trimmed at SS alone. LVT tree buffers run at about 0.6 of
       their SS delay at FF, the tap's RVT gate at 0.49 and its wire not
       faster, so a 40 ps lead at SS is 27 to 38 ps at FF (ring bank 0 with a
       ``BUFx12f`` feed: 39.8 ps at SS, 26.6 at FF). Vertex bank 0's
       ``addr_in[0]`` hold at FF falls from +32.5 to about +10 ps.
     - The specification gives the FF lead and the 15 to 30 ps that the
       launching flops then need. The ECO stage trims before its hold repair,
       and ``make sram-taps`` reports the FF lead.
     - Sign-off hold at FF in both modes at both grades, and ``make
       sram-taps`` (run 009).
   * - DR-32
     - serious
     - At attribute banks 0 and 1 and edge bank 0 the feed wire gives the gate
       a clock slew of 54 to 62 ps at SS even behind a ``BUFx12f`` SLVT feed,
       so no cell meets the trim's 50 ps bound and the trim kept the cells
       it had. A trial of the tree stage on run 008's netlist left four pins
       16.6 to 20.2 ps ahead.
     - Where the wire already gives more than 50 ps, that slew (and 1 ps)
       bounds the choice. In the same trial all nine pins then landed within
       2.1 ps of the lead.
     - ``Clock:`` lines of the tree, global route and ECO logs, ``make
       sram-taps`` and sign-off ``clocks`` and ``electrical`` (run 009).
   * - DR-33
     - none
     - Macro setup at SS and 909 ps with the pins moved to a 40 ps lead: the
       worst macro input has +450.5 ps, read data into its capture flop
       +532.9 ps and the request flop to the gate's enable +371.0 ps in run
       008. The frame store read paths lose 26 to 38 ps.
     - None needed.
     - Sign-off setup at SS at both grades (run 009).
   * - DR-34
     - none
     - Scan shift and capture beside the macros: shift repeats the macro input
       hold checks of func mode, read data to the capture flop keeps +101.5 to
       +149.8 ps at FF, the request to the gate's enable +137 to +188 ps, and
       shift setup +6,630 ps. ``scan_en`` itself is held constant in both
       modes, so its edges into the nine gates' test enables are timed in
       neither (an older gap, listed in the README).
     - None for this plan.
     - Sign-off shift hold at FF (run 009).
   * - DR-35
     - serious
     - The worst four paths to each loop end (871 cells) left 22 cells of the
       next worst path out, 20 of them RVT: with the four-path set at LVT on
       run 008's layout the loop rose from +41.7 to +103.9 ps at 909 ps, and
       the worst sixteen paths to each end still held 381 RVT cells.
     - The query takes every path to a ``D`` pin within 80 ps of the worst
       slack, up to 16 an end, and is repeated until it sets nothing back.
     - ``Loop:`` lines of each stage's log and ``make loop-report`` at both
       grades (run 009).
   * - DR-36
     - moderate
     - The ``compositor_loop`` group runs from ``acc_q`` to ``acc_q``, so it
       holds the 133 scan hops between those flops, which end on ``SI``; 23
       have under 25 ps of hold at FF. Held flops at LVT launch about 8 ps
       earlier, and the delay cells that hold repair adds on a hop would have
       become loop cells that may only get faster.
     - The query keeps paths that end on a ``D`` pin. The specification says
       that the accumulator flops are held at LVT and that the hops' hold
       cells are not loop cells.
     - Sign-off hold at FF in shift and func mode (run 009).
   * - DR-37
     - none
     - Power: the goals leave 14.1 and 16.1 mW of room, leakage is 1.28 mW in
       all, and the whole loop cone at LVT or SLVT costs tens of uW.
     - None needed.
     - Sign-off ``power`` at both grades (run 009).
   * - DR-38
     - low
     - IR drop: in run 008 one ``BUFx12f`` leaf buffer beside edge bank 1 took
       VSS to 6.42 mV (0.92%) at 1.1 GHz. Trimmed feeds of up to ``BUFx12f``,
       four of them side by side near the root, could draw about 100 uW in one
       spot, about 10 mV (1.4%) by a linear estimate, under the 3% limit.
     - Buffers added ahead of a gate stay at ``BUFx4`` or smaller.
     - Sign-off ``ir`` at both grades (run 009).
   * - DR-39
     - serious
     - A fix of two gates on the compositor loop's worst path at 909 ps
       (``acc_q[91]`` to ``acc_q[95]``, +157.6 ps): an ``XOR2x1`` and an
       ``AO22x1`` in series cost 50.6 ps with no wire, and with 20 um of detour
       at each of two places the loop keeps +42.9 ps. At 40 um it misses by
       47.2 ps. No placement of spares keeps the release floor of +107.9 ps.
     - The specification states the cost (about 28 ps a gate and 1 ps a micron
       of detour) and that the release floors hold for the release. An ECO on
       the loop is judged by sign-off timing on its own layout. The limit of
       40 um stays, because a tighter one would need a cluster beside every
       loop cell.
     - Review estimate on run 009's extracted wires. Open for a loop ECO. The
       trial ECO of run 010 is off the loop and signed off at both grades.
   * - DR-40
     - serious
     - The plan took a new flop's clock from the nearest register on the same
       clock. 17,209 of 17,451 registers are behind a clock gate, and at the
       loop's nearest site that register is ring bank 0's write data, so a
       compositor state bit would load only on ring writes, with its clock
       11.7 ps late and hold into it down from +48.0 to +13.8 ps at FF. On
       ``clk_fab`` 1,040 of 1,054 flops sit behind 178 FIFO entry gates, so a
       fix beside the ingress FIFO would land on an entry's write clock.
     - The ECO stage takes the clock from the changed netlist: the leaf net of
       the nearest register that shares the new flop's gated clock there.
     - Run 010's trial ECO: five new flops on the compositor's and the sample
       unit's own gated leaves (``metal_eco_map.tsv``), sign-off ``equiv`` and
       ``clocks`` on the ECO layout.
   * - DR-41
     - serious
     - About half of the compositor's and rasterizer's gates, and 62% of strip
       control's (``OAI22x1`` 241 of 411), are of kinds that no spare has, and
       synthesis of a changed text renumbers and redraws much of the netlist,
       so neither one-for-one mapping nor names find the logic to reuse.
     - The ECO stage matches nets by function (value words over 4,096 random
       states), and maps all new logic again onto the spare kinds by synthesis
       of a small module when one gate has no spare kind, checking the result
       against the same words.
     - Run 010's trial ECO: 8 new gates of kinds ``AO221`` and ``AO33`` mapped
       onto spare kinds, and sign-off ``equiv`` against the changed synthesis.
   * - DR-42
     - moderate
     - A metal-only change cannot add delay cells. A spare flop hung on the
       ``clk_fab`` leaf of FIFO entry 4 took 1.1 to 1.5 ps of hold from its
       worst end (+6.7 ps at FF). The flow's own ECO stage sizes, swaps
       thresholds and buffers, which would change the base layers.
     - The metal-only stage is a stage of its own that runs no repair, checks
       that no cell changed master, place or orientation, and is signed off at
       sign-off's hold margin. Hold can be mended only with spare buffers and
       inverter pairs.
     - Run 010's trial ECO: ``[frozen]`` and hold at FF at both grades.
   * - DR-43
     - moderate
     - The spares add 100 unclocked ``DFFHQNx1`` and about 1,000 open outputs,
       which a structure, clock or equivalence check might count, and an ECO
       flop keeps its spare's name.
     - None in the plan. The sign-off command takes spares without an entry
       (its own notes), and the run shows it. The flow's own placement check
       in CI counted the 100 spare clock pins as unclocked, and now allows
       those pins and no other.
     - Run 010 sign-off (``structure``, ``clocks``, ``constrained``,
       ``equiv``) at both grades on the layout with spares, and on the trial
       ECO.
   * - DR-44
     - low
     - A cluster has 46 inputs to tie, and two ties of 21 pins reach only 42.
     - Two ties of 23 pins each, under the flow's fanout limit of 24.
     - ``make spares`` (every spare input on its tie).
   * - DR-45
     - low
     - Sites 6 um off a macro leave a 9 um cluster inside the halo and the
       6 um pin-front blockage (four sites beside the vertex, attribute and
       ring banks).
     - The cluster's ends keep 2 um from every macro and 8 um from its pin
       edge, found from the macro's pins.
     - ``make spares`` and the placement check of run 010.
   * - DR-46
     - low
     - The layer rule leaves the supply's followpins and straps on ``M2`` to
       ``M6`` open to change, and some cells have ``M2`` and ``V1`` shapes.
     - The supply wires are special wires that the router never redraws, and
       the cells' own shapes stay with the cells, which ``[frozen]`` holds;
       ``M8``, ``M9``, ``V7`` and ``V8`` are held whole. ``M1`` takes the
       landings of new ``V1`` vias on cell pins.
     - Sign-off ``frozen`` and ``grid`` on the trial ECO (run 010).
   * - DR-47
     - low
     - The plan's lattice origin, site counts (19 + 13 + 18) and utilization
       share (0.4 points) could not be reproduced.
     - The lattice has a point on the core centre, and the counts come from
       the flow's log (``Spares:`` lines). The share is 0.25% of the core.
     - ``Spares:`` lines of run 010's placement log.
