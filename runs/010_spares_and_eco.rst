010: spare cells and a metal-only ECO
=====================================

Version 1.4 (run 009) holds no spare cells, so a logic fix found after the
base layers are made would need a new layout, and the block had no ECO flow
that had ever been run. This run adds both on the RTL of version 1.4, with the
outline, floorplan, pins, power grid and scan ports unchanged, and tries the
ECO flow once on a change made for that purpose alone.

Plan
----

This section was written before the first layout of this run, from run 009's
layout and a trial placement of the spare stage on run 009's scan-stitched
database. The specification's section Spare cells and ECOs holds the rules.

Every spare cluster holds the cells that a late fix in the compositor, the
transform, the rasterizer or strip control usually needs, all at LVT, with
their inputs tied low and their outputs open:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - ``DFFHQNx1``
     - 2
   * - ``INVx1``
     - 4
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``,
       ``AO21x1``, ``OA21x2``, ``AO22x1``, ``OA22x2``, ``AO32x1``, ``XOR2x1``,
       ``XNOR2x1``, ``BUFx2``
     - 1 each
   * - ``TIELOx1`` (ties, 23 pins each)
     - 2

A cluster is 22 cells, 2.43 um\ :sup:`2` and one row 9 um long. Sites come
from a 36 um lattice on the core, dropped or moved where a cluster's ends come
within 2 um of a macro or the core edge or within 8 um of a macro's pin edge,
then from a greedy cover of every ``clk_core`` register within 34 um, then
within 20 um for the compositor, transform, rasterizer, strip control and pose
latch. The trial placement gave 10 + 21 + 19 = 50 clusters, 1,100 cells
(1.5% of run 009's 71,920 placed cells), 121.7 um\ :sup:`2` and, by the
power report of the spares, 1.18 uW at TT and 10.8 uW at SS, all leakage.
The check allows 40 um from any ``clk_core`` register to the nearest spare of
each kind. On the trial placement the farthest was 38.0 um (``BUFx2``).

The spares are created in stage 3_3_place before the first legalization, then
made ``FIXED`` and ``dont_touch`` with their tie nets, so that no later repair
moves, resizes or removes them. Their flops are clocked from a tie and are in
no scan chain, so the clock tree, the chains and the shift test are as before.
``make spares`` checks the final layout against the list written at placement.

The metal-only ECO stage (``make metal-eco``) applies a patch from eco/ to a
copy of the RTL, synthesizes it, finds the changed sinks by simulating the
released, changed and routed netlists on the same random states, copies each
changed cone onto the nearest free spares, maps it again onto the spare kinds
when a gate has none, connects a new flop to the leaf of a register that shares
its gated clock in the changed netlist, ties off what the change leaves
unused, and routes the changed nets again with every cell in place. A change
may redraw only the signal wires on ``V1`` to ``V6`` and ``M2`` to ``M7``.

The trial change (eco/strip_parity.patch, never released) adds a strip parity
bit to the compositor and inverts the alpha LSB of a span's first pixel in odd
strips, for spans of three pixels or more. Its synthesis needs five flops (the
parity bit and bit 0 of the span's pixel count through the sample unit and the
compositor's three stages, which the release drops because the ring packer
ignores it) and ten gates on spares.

A review of the plan from the specification alone worked the cases that the
job names on run 009's layout (DR-39 to DR-47 in the design review). It
changed the plan in five places before the layout: the clock of a new flop
comes from the changed netlist's gated clock, not the nearest register (DR-40);
new logic is matched by function and mapped again onto the spare kinds
(DR-41); the metal-only stage runs no repair (DR-42); ties take 23 pins
(DR-44); and clusters keep out of halos and pin-front blockages (DR-45). It
also showed that no spare placement keeps the loop's release floor for a fix
on the loop itself (DR-39), which stays open.
