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

What changed
------------

* ``flow/spares.tcl`` and ``scripts/spares.py`` compute the sites and place
  the clusters in stage 3_3_place (``Spares:`` lines of its log), and
  ``make spares`` checks the final layout against the list that the stage
  writes (``reports/3_3_place_spares.tsv``). ``make spares-fault`` runs the
  same check on a copy without cluster 20, which must fail on distance alone.
  Both run in ``make signoff``, and CI runs them on the placed design.
* ``make metal-eco`` is the metal-only ECO stage (``flow/metal_eco.tcl``,
  ``scripts/eco_cones.py``, the remap in ``tools/eco_remap.tcl``), and
  ``make metal-eco-sim`` and ``make metal-eco-signoff`` check its result.
* ``signoff/tarakihi_olc.common.toml`` lost the release's files and views to
  ``signoff/tarakihi_olc.release.toml``, so that the ECO configurations
  ``signoff/tarakihi_olc_eco.toml`` and ``tarakihi_olc_eco_1100.toml`` can
  name their own layout.
* The unit picture draws the spares in black, each cluster enlarged.

Spares in the release layout
----------------------------

The placement log of run 010 gives the sites::

  Spares: 10 lattice sites, 21 to cover registers within 34.0 um, 19 for 3898 registers of the dense units within 20.0 um
  Spares: 50 clusters placed at 3_3_place

``make spares`` on the final layout::

  Spares: 1100 cells, 121.74 um2
  Spares: power 1.175 uW, leakage 1.175 uW (build/tarakihi_olc/reports/spares_power_tt.rpt)
  Spares: power 10.760 uW, leakage 10.760 uW (build/tarakihi_olc/reports/spares_power_ss.rpt)
  Spares: 1100 cells in 50 clusters, 16 kinds, 16397 clk_core registers
  Spares: BUFx2_ASAP7_75t_L          50  farthest register  38.0 um (u_geometry.u_edges.g_bank\[0\].u_sram.wdata_q\[59\]$_DFFE_PP_)
  Spares: DFFHQNx1_ASAP7_75t_L      100  farthest register  33.2 um (u_back.u_ring.g_bank\[2\].u_sram.wdata_q\[71\]$_DFFE_PP_)
  Spares: every clk_core register within 40.0 um of each kind, every spare where it was placed

The farthest register from a spare of each kind lies 33.2 to 38.0 um away.
Without cluster 20 (``make spares-fault``) the check fails, at
``u_back.u_skid.out_data_q[255]`` 48.7 um from the nearest ``AND2x2``. The
spares take 1.5% of the 73,132 placed cells, 121.7 um\ :sup:`2` (0.9% of
the standard-cell area) and 1.2 uW of leakage at TT, 0.002% of the power
figure. Sign-off's structure, clocks, constrained and equivalence checks pass
with them and no entry (DR-43).

ECO trial
---------

The trial change (``eco/strip_parity.patch``) exists only to try the ECO
flow and is never released. ``make metal-eco`` on the released layout of run
010 synthesized the patched RTL (65,657 cells against 65,648) and found the
change from the values of the three netlists on 4,096 random states::

  ECO: differs outside the changed modules, left as released: u_parser.state_q[2]$_DFFE_PP_/D
  ECO: 21505 sinks, 1 changed in scope, 5 registers added, 0 removed
  ECO: changed sink u_back.u_packer.in_data_q[24]$_DFFE_PP_/D
  ECO: 8 new gates include kinds without spares (AO221, AO33), mapped again
  ECO: remapped 8 gates onto 10 of the spare kinds, equal on 4096 random states
  ECO: 15 gates on spares, 1 sinks rewired, 0 gates left unused and tied, 26 nets to route
  ECO: 643.9 um of wire on the nets routed again, 309.3 um before
  ECO: 32 nets routed again, every cell in its released place

Synthesis of the patched text coded the parser's state differently in states
that the parser never reaches, so ``u_parser.state_q[2]`` differs on random
states though not in operation. The compositor does not feed it, so it was
left as released, and sign-off's equivalence against the changed synthesis
proves the result from the registers' start states. The release drops bit 0
of the span's pixel count, which the ring packer ignores, so the change needs
it back through four stages (``u_back.u_samples.flags_out_q[0]`` and the
compositor's three pixel-count stages), plus the parity bit: five flops and
ten gates. The map (``reports/metal_eco_map.tsv`` of the ECO build):

==============================================  ========================  =======  ================
gate (changed synthesis, or remapped)           spare                     um off   output net, um
==============================================  ========================  =======  ================
``u_back.u_samples.flags_out_q[0]``             ``spare_35_1_dffhqnx1``   22.1     ``eco_net_9``, 21.7
``u_back.u_compositor.prep_pixels_q[0]``        ``spare_40_0_dffhqnx1``   18.4     ``eco_net_8``, 19.2
``u_back.u_compositor.blend_pixels_q[0]``       ``spare_16_0_dffhqnx1``   1.7      ``eco_net_10``, 1.1
``u_back.u_compositor.out_pixels_q[0]``         ``spare_16_1_dffhqnx1``   2.9      ``eco_net_11``, 2.1
``u_back.u_compositor.strip_parity_q``          ``spare_40_1_dffhqnx1``   3.7      ``eco_net_5``, 23.8
``INVx1``                                       ``spare_16_5_invx1``      4.5      ``eco_net_6``, 4.7
``AO32x1``                                      ``spare_16_16_ao32x1``    9.6      ``eco_net_7``, 16.5
``AND2x2``                                      ``spare_40_8_and2x2``     8.5      ``eco_net_4``, 2.7
``INVx1``                                       ``spare_16_3_invx1``      1.9      ``eco_net_2``, 2.2
``INVx1``                                       ``spare_40_5_invx1``      1.7      ``eco_net_1``, 2.1
``INVx1``                                       ``spare_16_2_invx1``      0.6      ``eco_net_3``, 1.0
``INVx1``                                       ``spare_35_3_invx1``      9.5      ``eco_net_0``, 1.1
``OR2x2``                                       ``spare_16_9_or2x2``      6.1      ``eco_net_12``, 20.9
``AO21x1``                                      ``spare_40_12_ao21x1``    10.6     ``eco_net_13``, 56.3
``XNOR2x1``                                     ``spare_38_18_xnor2x1``   5.3      ``eco_net_14``, 4.9
==============================================  ========================  =======  ================

"um off" is the distance from the gate's anchor (its loads and the layout
nets it reads) to its spare. The new nets hold 180 um of wire, and the
existing nets that gained or lost a pin 154 um more than before, among them
three compositor clock leaves and one ``clk_core`` leaf that took the new
flops (2.7 to 11.5 um each). No other net and no cell changed. The detailed
router reported no violation.

**Behaviour.** ``make metal-eco-sim`` runs the locked bench (``strips``) on
the ECO netlist, the patched RTL and the released netlist::

  ECO trial: 8 words differ in the alpha LSB alone, as in the patched RTL; the released netlist passes

The first difference is word 384, the first word of strip 1, whose pixel 0
reads ``01000000`` for ``00000000``. The checker fails on the released
netlist's log taken as the ECO's (``no changed pixel``).

Sign-off
--------

Run 010 is ``make THREADS=8 final gds`` on fec144f and ``make signoff
SIGNOFF_FLAGS=--record`` with the views of that layout (the views, loop
reports and record are in 9adfbfd), which ended::

  SIGNOFF PASS tarakihi_olc: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS tarakihi_olc_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the IR items ``drop/VDD 0.52557 %`` and ``drop/VSS 0.65014 % (at most
3), 4.55 mV at clkbuf_leaf_86_clk_core`` at 1.0 GHz. ``make views-check``
passed 70 of 70 comparisons within 5 ps (largest gap 2.90 ps, ``strip`` setup
in shift at SS), ``make equivalence-final`` and the floorplan check passed, and
``make spares`` and ``make spares-fault`` behaved as above. ``make
sram-taps`` passed at both grades, with all nine pins within 15 ps of the
40 ps lead at SS.

=============================================  ===================  ===================
Sign-off figure                                run 009 (1.4)        run 010
=============================================  ===================  ===================
setup, func, SS (1000 / 909 ps)                +122.4 / +31.4 ps    +122.9 / +31.9 ps
compositor loop, SS (1000 / 909 ps)            +248.6 / +157.6 ps   +244.4 / +153.4 ps
setup, shift, SS (1000 / 909 ps)               +669.0 / +578.0 ps   +655.5 / +564.5 ps
hold, worst corner (FF), both modes            +6.7 ps              +7.2 ps
power, TT, bench workload (1000 / 909 ps)      54.39 / 56.40 mW     54.47 / 56.49 mW
static IR drop, VDD and VSS, 1000 ps           0.63%, 0.50%         0.53%, 0.65%
static IR drop, VDD and VSS, 909 ps            0.69%, 0.54%         0.58%, 0.71%
cells synthesized, placed                      65,648, 71,920       65,648, 73,132
standard cell area                             12,772 um2           12,906 um2
SLVT share (``make vt-check``)                 7.50%                7.70%
register clock slew at TT, port skew at SS     32.3 ps, 11.7 ps     32.3 ps, 11.3 ps
=============================================  ===================  ===================

The loop keeps +244.4 / +153.4 ps against the floors of +198.9 / +107.9 ps
(``make loop-report``), and hold at FF stays above the ECO stage's 6 ps
margin. Synthesis gave the same 65,648 cells as run 009. The 1,212 more placed
cells are the 1,100 spares and the flow's own buffers around them; the hold
repairs added 320, 95, 0 and 1 delay cells at the tree, global route, routed
and ECO stages (430, 192, 0 and 0 in run 009).

**Setup by path class** at SS on the final layout (``make path-classes``,
worst slack in ps; no class misses at either period):

==============================  ===============  ===============
Path class                      1000 ps 009/010  909 ps 009/010
==============================  ===============  ===============
compositor loop                 +248.6 / +244.4  +157.6 / +153.4
input ports                     +144.2 / +142.0  +53.2 / +51.0
output ports                    +180.8 / +196.6  +89.8 / +105.6
SRAM reads                      +658.3 / +655.0  +567.3 / +564.0
SRAM inputs                     +527.1 / +518.3  +436.1 / +427.3
sample offset sum               +122.4 / +122.8  +31.4 / +31.9
sample columns and spans        +133.0 / +135.6  +42.0 / +44.6
setup multiplier and bias       +140.4 / +146.8  +49.4 / +55.8
clock gate enables              +248.9 / +219.0  +157.9 / +128.0
transform                       +125.0 / +134.0  +34.0 / +43.0
setup tables and edges          +305.4 / +310.9  +214.4 / +219.9
rasterizer                      +155.5 / +152.4  +64.5 / +61.4
compositor, other               +137.0 / +136.1  +46.0 / +45.1
packer, ring, scanout           +240.2 / +220.8  +149.2 / +129.8
frames, parser, FIFO, control   +244.3 / +218.2  +153.3 / +127.2
==============================  ===============  ===============

Sign-off of the ECO trial
-------------------------

``make metal-eco-signoff`` runs ``signoff/tarakihi_olc_eco.toml`` and
``signoff/tarakihi_olc_eco_1100.toml`` with ``--only
logic,timing,layout,decks``. The function and project groups are left out,
because the locked bench expects the released pixels and fails on the trial
by design (``make metal-eco-sim`` shows the difference instead), and the
views are not rebuilt for a trial. Its first run had two faults of our own
configuration: ``[frozen]`` held ``M1``, where the check counts every new
``V1`` landing on a cell pin (32 changes) and did not except the five spare
flops that join clock leaves, and the 1.1 GHz configuration named the
1.0 GHz bench runs, so ``power`` and ``ir`` could not find the
``fab_ratio=2.7503`` workload. Both configurations were corrected, and
``frozen`` (1.0 GHz) and ``power``, ``ir`` (1.1 GHz) were run again alone.

==========================================  ==========================  ==========================
check or figure                             1.0 GHz                     1.1 GHz
==========================================  ==========================  ==========================
frozen: ports, placement, base layers,      pass, 0 changes each;       pass (12 of 12)
pins, pin order, outline, M8, M9, V7, V8    clock tree 5 excepted
equiv against the changed synthesis         pass (6 of 6)               pass (6 of 6)
rtl against the patched RTL                 pass (7 of 7)               pass (7 of 7)
structure, crossings, size, placement,      pass                        pass
macros, grid, routing
drc, lvs                                    pass, pass                  pass, pass
setup, func, SS                             +122.9 ps (release +122.9)  +31.9 ps (release +31.9)
``in_data_q[24]`` setup, SS (changed end)   +611.5 ps (release +762.2)  +520.5 ps (release +671.2)
new flops' setup, SS, worst                 +545.6 ps (parity bit)      +454.6 ps
hold, FF, worst                             +2.9 ps (release +7.2)      +2.9 ps (release +7.2)
power, IR drop                              54.48 mW; 0.53%, 0.65%      56.49 mW; 0.58%, 0.71%
==========================================  ==========================  ==========================

The worst hold at FF after the ECO is the trial's own new path
``spare_35_1_dffhqnx1`` to ``spare_40_0_dffhqnx1`` (the sample unit's pixel
bit to the compositor's first stage), launched on a sample-unit leaf and
captured on a compositor leaf 19 um away. It passes sign-off at +2.9 ps but is
under the flow's 6 ps ECO margin, which a metal-only change could raise only
with a spare buffer pair in the path. The frozen figures: 0 cells added,
removed, resized or moved, and 34 nets rerouted: the 32 that the stage routed
again (26 that the cone finder named and 6 tie nets whose spares were taken)
and two neighbours that the detailed router redrew, with 180 um of new wire.

What failed or went unchecked
-----------------------------

* The first trial of the ECO stage found no change, because its synthesis
  inherited the release's list of RTL files from make's environment; 1832374
  passes the patched copy. Two later tries stopped on Tcl quoting of names
  with brackets and dollar signs, and on the remap's messages on standard
  error.
* The ECO configurations' first run failed ``frozen`` and, at 1.1 GHz,
  ``power`` and ``ir``, for the faults of configuration described above;
  the corrected checks were run again alone, not in one whole run.
* The ECO sign-off leaves out the function and project groups: the trial
  changes pixel data on purpose, so the locked bench, gate simulation,
  coverage and mutants would fail on it by design, and it has no views or
  record. Its behaviour rests on ``make metal-eco-sim`` (one bench case,
  ``strips``, and the first eight differing words).
* ``u_parser.state_q[2]`` differs between the two syntheses on random
  states. The stage left it as released because the patched module does not
  feed it, and equivalence from the start states passed. A change whose
  scope is named wrongly would leave such a sink unpatched, and only the
  equivalence check would show it.
* Hold at FF after the ECO is +2.9 ps on the trial's own path, under the
  flow's 6 ps margin, and no spare delay was used to raise it.
* The new flops of an ECO are not in a scan chain, so their cones are not
  covered by scan; the trial's five flops were not counted against coverage.
* A fix on the compositor loop was not tried. The review's estimate (DR-39)
  is that two gates 20 um off the path leave about +43 ps at 909 ps, under the
  release floor.
* The first ``make signoff`` of this run ran before ``make spares`` and
  ``make spares-fault`` joined it; both were run by hand on the same layout,
  and the release run has them.
* CI's placement check (``flow/checks.tcl``) failed on the first CI run of
  this release, because ``check_setup`` lists the 100 spare flops' clock pins
  as unclocked, as the review expected (DR-43). The check now allows exactly
  those pins and fails on any other (seen with another spare prefix).
* ``make power-breakdown`` stopped on the spare flops, which no clock reaches;
  the spares are now a group of their own (0.000 mW dynamic, their leakage in
  the LVT row).
