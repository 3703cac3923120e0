# Tarakihi-OLC

Tarakihi-OLC is the road-anchored overlay reprojector of an AR head-up display
processor, hardened as one flat ASAP7 block. For each two-line strip that the
display timing requests, it takes the newest vehicle pose, re-projects the
frame's lane and turn-arrow primitives to the screen, rasterizes them with
eight samples per pixel and composites them into premultiplied RGBA8 pixels,
which leave on a 256-bit stream to the warp stage. Primitive lists and
configuration arrive over a 128-bit AXI4-Stream on their own 400 MHz clock.
The core runs at 1.0 GHz, or at 1.1 GHz in the faster speed grade, with nine
single-port SRAMs; one layout is signed off at both grades. The specification
is `doc/plan.rst`, the port behaviour `doc/interface.rst`.

![Placed design, standard cells coloured by unit](doc/layout_units.png)

The placed design of run 011, drawn by KLayout from the placement
(`make picture-units`): macros outlined and named, standard cells coloured by
the unit that owns them, and the 49 clusters of spare cells in black, each
drawn larger than it is. Data flows from west to east: the ingress FIFO and
parser with the vertex memories on the west edge, the transform and setup with
the attribute and edge-coefficient memories on the north and south edges, then
the rasterizer and compositor, and the strip ring and scanout with the ring
memories on the east. Synthesis names every cell after its module's instance
path, and the colours come from those names alone. The 1,196 cells that
synthesis placed between the sub-units carry only their parent's path and are
dark grey, and the 4,202 buffers that the layout flow added are light grey.
The routed design is in `doc/layout.png` (`make picture`).

## Targets and results

The block is signed off at both speed grades on one layout: run 011
(`make final gds` on commit ef1389c, then `make signoff` with `--record`,
which runs the whole sign-off of `signoff/tarakihi_olc.toml` and
`signoff/tarakihi_olc_1100.toml` with the views of that layout; the views and
record are commit fd69a16) ended with SIGNOFF PASS at all 29 checks that
apply in each configuration, with the locked goals
(`bench_compositor_cycles_per_primitive`, `die_area_um2` and `power_mw`).
Figures are from that run unless another script is named;
`runs/011_reset_entry.rst` holds its record, with the spares, the tables
before and after by path class, and report excerpts.

| Target | Specification | 1.0 GHz grade | 1.1 GHz grade | Where |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, func | clk_core 1000 ps or 909 ps, clk_fab 400 MHz | +124.4 ps worst | +33.4 ps worst | sign-off `slack`, run 011 |
| Setup, shift | 100 MHz test clocks | +674.9 ps | +583.9 ps | sign-off `slack`, run 011 |
| Hold, every corner, both modes | met | +6.2 ps worst (FF) | +6.2 ps worst (FF) | sign-off `slack`, run 011 |
| Compositor loop in one cycle | own path group, no multicycle; at least version 1.4's +198.9 / +107.9 ps | +220.6 ps at SS (`doc/compositor_loop.rpt`) | +129.6 ps at SS (`doc/compositor_loop_1100.rpt`) | sign-off `slack`, `make loop-report`, run 011 |
| Bench strip, pose latch to last ring write | at most 8,000 cycles | 6,343 (to the first pixel word out) | 6,343 | bench `workload`, sign-off `goals`, run 011 |
| One primitive per span per cycle | sustained, goal exactly 1.0 | 1.00 cycle per extra composite | 1.00 cycle per extra composite | bench `rate`, sign-off `goals`, run 011 |
| Resets | no port accepts a transfer while the logic behind it is in reset | `strip_ready` and `s_axis_tready` low at the 4th edge after their reset pin falls, in every bench run | same RTL | bench `reset_core`, `reset_fab`, `reset_both`, sign-off `bench`, run 011 |
| Power (TT, bench workload) | goal at most 68.0 mW (1.0 GHz) and 72.0 mW (1.1 GHz) | 53.9 mW at 1000 ps (54.5 in version 1.5), of it 35.7 mW the SRAMs (31.0 mW estimates) | 55.9 mW at 909 ps (56.5 in version 1.5), of it 36.1 mW the SRAMs (31.0 mW estimates) | sign-off `power` and `goals`, `make power-breakdown`, run 011 |
| Static IR drop | 3% per rail | 0.55% VDD, 0.68% VSS | 0.61% VDD, 0.75% VSS | sign-off `ir`, run 011 |
| Size | about 50,000 cells (100,000 ceiling) | 65,396 synthesized, 72,915 placed (1,078 of them spares) | same layout | sign-off `size`, `placement`, run 011 |
| Spare cells | about 1 to 2% of placed cells, each kind within 40 um of every clk_core register | 1,078 (1.5%) in 49 clusters, 119.3 um2, 1.2 uW at TT; farthest register 35.6 um | same layout | `make spares`, `make spares-fault`, run 011 |
| Metal-only ECO | scripted stage, tried once | trial change on run 010's layout (9adfbfd): 5 flops, 10 gates, 0 cells moved, base layers unchanged; `[frozen]`, `equiv`, `rtl`, timing, DRC, LVS and IR pass | same; hold at FF +2.9 ps | `make metal-eco`, `make metal-eco-signoff`, `make metal-eco-sim`, run 010; not run on run 011 |
| Outline | about 1.4:1, long side east-west; frozen die at most 51,060 um2 | 1.39:1, die 266.3 x 191.7 um, 51,055 um2 | same layout | sign-off `goals`, run 011 |
| Utilization | 56% at the floorplan | 58.4% routed (core 262.0 x 187.4 um) | same layout | sign-off, run 011 |
| Pins | west and east edges only; frozen from 1.2 on | pass, all 571 where version 1.1 has them | same layout | floorplan check, `make views-check-pins`, run 011 |
| Layers | signals M1 to M7, M8 and M9 power only | pass | same layout | sign-off `routing`, floorplan check, run 011 |
| Scan | full scan | 32 chains, 30 x 546 or 547 (clk_core), 2 x 527 (clk_fab); shift simulation passes | same layout | `make scan-shift`, run 011 |
| Clocks | slew at most 60 ps at TT; port registers within 30 ps | 34.1 ps; port skew 15.3 ps (SS); skew 31.9 ps | same tree | sign-off `clocks`, run 011 |
| SLVT share | at most 35% of cells | 8.22% | same layout | `make vt-check`, run 011 |
| DRC and LVS | no class beyond a stock block's | pass, pass | pass, pass | sign-off `drc`, `lvs`, run 011 |
| Equivalence, routed netlist with the RTL | proven | exit 0, x values of the RTL free | same netlist | `make equivalence-final`, run 011 |
| Equivalence, RTL with earlier RTL | proven where the registers stay | 1.3 to 1.5 against 1.2: exit 0 apart from the nine SRAM clock pins, which the bench carries (run 008); 1.6 against 1.5: differs at the next states of `strip_ready` and `s_axis_tready` alone (run 011) | same RTL | `make equivalence-rtl` |
| Hand-off views | time as the flat layout | 60 of 60 port-group comparisons within 5 ps at SS, TT, FF in func and shift (largest gap 2.6 ps) | func at SS within 5 ps through the 909 ps SDC (10 of 10) | `make views-check`, run 011 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | run 011 |

Version 1.6's power by group (`make power-breakdown`, run 011, mW at TT on
the bench workload; the spare cells' 1.2 uW sit in the leakage row):

| Group | 1.0 GHz | 1.1 GHz |
|---|---|---|
| SRAM clock pins, fakeram views | 3.45 | 3.76 |
| SRAM other pins and leakage, fakeram views | 1.30 | 1.31 |
| SRAM estimates | 31.00 | 31.00 |
| clock tree buffers, inverters and gates | 7.22 | 7.90 |
| flip-flop clock pins | 3.00 | 3.27 |
| register data and logic | 7.81 | 8.51 |
| standard cell leakage | 0.12 | 0.12 |
| total | 53.91 | 55.87 |

Against version 1.5 the block takes 0.56 and 0.62 mW less, nearly all of it
in the clock tree, which is built again with each placement.

Version 1.3 gates each SRAM's clock in its wrapper, so a macro is clocked only
in the cycles in which it takes a request. That took the SRAM clock pins from
24.2 to 3.5 mW at 1.0 GHz (26.6 to 3.8 mW at 1.1 GHz), and the block from
75.8 to 53.9 mW (80.0 to 55.9 mW). The saving at the macros rests on the
fakeram view, which charges a full clock edge to a macro that is not
selected: a production SRAM whose idle edges cost less would show a smaller
saving. It also rests on the bench workload, in which three of the nine banks
never see a request. The breakdown by power group before and after, at both
grades, is in `runs/008_power_recovery.rst` and `doc/integration.rst` (Power).

Power and IR drop rest on the locked SRAM power estimates, and paths through
the SRAMs on their typical-only timing views, so those figures are estimates.
The power check runs the bench's `workload` run on the final netlist at TT,
at each grade's periods (7,536 ns with `clk_core` at 1000 ps, 6,919 ns at
909 ps, `clk_fab` at 2.5 ns in both), with activity from a run without cell
delays. `runs/README.rst` has the table of runs and a record of each, and
`doc/verification.rst` the bench, coverage and mutant results. The flow's own
final timing (`make final`) agrees with sign-off's to 0.1 ps per mode, clock
and corner at both periods (run 007 gives the table, and runs 008 and 009 the
same worst slack in both).

## Status

Closed: the RTL of versions 1.0 to 1.2 is commit 8b719ce, versions 1.3 to 1.5
add only a clock gate in each SRAM wrapper (57a154b), proven equal to it apart
from the macro clock pins, and version 1.6 clears `strip_ready` and
`s_axis_tready` one edge ahead of the reset of the logic behind them
(ef1389c), which equivalence with 1.5's RTL finds as the only two points that
differ; the outline is frozen at 266.3 x 191.7 um and is a locked goal, and
from version 1.2 on the pins are frozen at version 1.1's places
(`flow/pin_locations.tcl`, checked by `make views-check-pins`). One layout
signs off at both speed grades inside that outline (run 011), under the power
goals: `signoff/tarakihi_olc.toml` with `clk_core` at 1000 ps and
`signoff/tarakihi_olc_1100.toml` at 909 ps. The constraints of the two grades
differ only in that period, which they read from `CLK_CORE_PERIOD`. The
hand-off views (GDS, LEF, Liberty for the func and shift modes at SS, TT and
FF, netlists, SPEF, func and shift SDC for each grade) are built by `make
views` from the signed-off layout, the text ones are committed in `views/`,
and their checks pass in both modes and at both periods. Releases are named by
their commits: version 1.0 is commit 57bd9e7, version 1.1 is commit 7e4b926,
version 1.2 is commit 8671421, version 1.3 is commit c82dd6a, version 1.4 is
commit 04c8852, version 1.5 is commit 9adfbfd and version 1.6 is commit
fd69a16. Each one's `make signoff` with the release bars from a clean clone
ended with SIGNOFF PASS (from 1.2 on at both grades, 30 checks each; for
1.6 in 90 minutes) and reproduced its run's figures (`runs/README.rst`);
`doc/release_notes.rst` describes every release.

Version 1.6 (run 011) lets no request or beat handshake at the edge where
the logic behind its port first samples a reset. `strip_ready` and
`s_axis_tready` clear from the reset synchronizer's second stage, so both are
low at the 4th edge after their reset pin falls, which the locked testbench
checks in every run (`doc/interface.rst`, Resets). The layout is new, with
run 010's settings, outline, pins (the LEF is byte-equal to 1.5's), grid and
scan ports (`runs/011_reset_entry.rst`). The CI constraint check now also
fails on a port without an input or output delay, and `make flow-ci-fault`
shows it failing on a flow SDC without the pose input delays.

Version 1.5 (run 010) added spare cells for metal-only ECOs and an ECO stage
that has been tried on them (`runs/010_spares_and_eco.rst`, `doc/plan.rst`
Spare cells and ECOs, `doc/integration.rst` Spare cells and metal-only ECOs).
In run 011 the spares are 1,078 cells in 49 clusters of 22 LVT cells (two
flops, four inverters and 14 gates of other kinds, two ties), placed in stage
3_3_place, fixed and dont_touch, with every kind within 40 um of every
`clk_core` register (`make spares`, which fails without one cluster in `make
spares-fault`). `make metal-eco` applies an RTL patch from `eco/` to a copy,
synthesizes it, finds the changed cones by simulating the released, changed
and routed netlists on random states, maps the new logic onto the nearest
spares and routes only the changed nets. The trial change in
`eco/strip_parity.patch` exists only to try that flow and is not released. It
ran on run 010's layout at commit 9adfbfd and has not been run on run 011's:
five flops and ten gates went onto spares with no cell moved, and its own
configurations (`signoff/tarakihi_olc_eco*.toml`) passed `[frozen]`,
equivalence with the changed synthesis, timing at both periods, DRC, LVS and
IR (`make metal-eco-signoff`), while `make metal-eco-sim` showed the changed
pixels on the bench. The trial's sign-off leaves out the function and project
groups, because the locked bench fails on the changed pixels by design.
Neither the trial nor its configurations are part of the build or of CI.

Version 1.4 (run 009) closed four places where the flow, not a plan, had
decided the layout, each shown by run 009 (`runs/009_margin_and_repair.rst`):

- Compositor loop: +248.6 ps at 1000 ps and +157.6 ps at 909 ps (+132.7 and
  +41.7 ps in 1.3, run 007's +198.9 and +107.9 ps the aim). Synthesis now sees
  the loop's path group and builds it for 110 ps less than the period, and
  every repairing stage holds its cells at LVT or faster and at their drive
  (`doc/plan.rst`, Clocking). The loop's worst launch keeps the scan swap's
  drive.
- Hold repair: every stage pads only the ends under its margin and writes a
  trace of what it padded; 624 delay cells in the final layout (48 um2)
  against 2,764 (226 um2) in 1.3, with hold at FF +6.7 ps.
- SRAM clock taps: all nine pins land 38.5 to 43.6 ps ahead of the register
  mean at SS at both grades (`make sram-taps`; 16 to 78 ps in 1.3), from a
  trim of the tap's cells at the tree, global route and ECO stages
  (`doc/plan.rst`, Clocking).
- Outputs: no output wire over 100 um (215 um at `scan_out[31]` in 1.3); the
  ECO stage buffers outputs as it did inputs (`make output-wires`).

Open or weak, each with its reason in the named document:

- Two mutants survive in logic that no port-level test can see (the attribute
  bank select in idle cycles, idle ring reads), and two pieces of code are
  unreachable (`doc/verification.rst`).
- Power, IR drop and every path through an SRAM rest on the locked SRAM power
  estimates and the typical-only fakeram timing views; the SRAMs are empty
  cells in the GDS (`doc/integration.rst`, SRAM views). The saving of
  version 1.3 rests on the fakeram view's charge for unselected clock edges
  and on the one-strip bench workload (`runs/008_power_recovery.rst`).
- The RTL equivalence with version 1.2 leaves out the nine SRAM clock pins,
  which the equivalence checker compares as outputs; the bench carries them
  (`tools/README.rst`, Equivalence).
- The SRAM clock taps are trimmed at SS alone, so at FF the pins lead the
  register mean by 25.9 to 42.3 ps (37.2 to 41.9 ps at SS, run 011); hold at
  FF passes (`runs/009_margin_and_repair.rst`).
- The clock tree is built again with each placement, and its buffers' power
  moves with it (5.68 mW at 1.0 GHz in run 008, 6.26 in run 009 with 222
  more buffers, 5.85 in run 011); the cause of those changes was not traced
  (`runs/009_margin_and_repair.rst`).
- A metal-only fix on the compositor loop was not tried; by the review's
  estimate two gates 20 um off the path leave about +43 ps at 909 ps, under
  the release floor (DR-39 in `doc/design_review.rst`).
- On run 010's layout the ECO trial left hold at FF at +2.9 ps on its own
  new flop-to-flop path, under the flow's 6 ps margin, and its five flops are
  not in a scan chain. Its sign-off leaves out the function and project
  groups, and its first run
  failed `frozen` and, at 1.1 GHz, `power` and `ir` on faults of its own
  configuration, which were corrected and those checks run again alone
  (`runs/010_spares_and_eco.rst`).
- The ECO stage patches only sinks that the named modules or an added
  register feed; a sink that the two syntheses code differently elsewhere
  (`u_parser.state_q[2]` in the trial) is left as released for equivalence to
  judge, so a wrongly named scope would show only there.
- The LEF abstract carries no antenna data, because the kit has no antenna
  rules.
- Neither Liberty view carries an arc on `scan_en`, because each mode holds
  it constant; its change between shift and capture is timed inside the
  block against the shift budget, and the top level must bring it within that
  budget (`doc/integration.rst`, Hand-off views).
- The views read hold a few ps higher than the flat layout, within the 5 ps
  rule (`views/README.rst`, Checks). One set of Liberty views, written at
  909 ps, serves both grades; the check compares it at both periods.
- With the pins and macros frozen, the `pix_data` and east `scan_out` outputs
  beside the ring macros keep 30 to 60 um of wire from their pin buffer, which
  cannot stand nearer than the macro's far side (`runs/009_margin_and_repair.rst`).
- Power comes from an activity run without cell delays, so glitch power is
  left out.
- In the unit picture, 1,177 cells that synthesis put between sub-units carry
  only their parent's path, and the layout's own buffers carry no unit.

The block has 65,396 cells at synthesis (run 011) against the first estimate of 50,000;
`doc/plan.rst` (Size) states the planned size at `SPAN_PX` = 6 with its
breakdown, and run 000 gives the history.

## How to test

    make ci

runs what CI runs (`.ci/run` calls it): the sign-off command's lock, design,
bench, mutant and coverage checks, its lock check through the 1.1 GHz
configuration, synthesis through placement with its checks, the equivalence
check of the placed netlist, the early sign-off of both grades on the placed
DEF, the model's self-test, the floorplan check, the Vt share check, the scan
shift simulation, the four-state reset check and the spare check on the
placed design, each own check with its failing-input test, the constraint
check's among them (`make flow-ci-fault`). It took 9 minutes on this machine
(20 steps, clean clone of fd69a16, empty HOME).
`make signoff` rebuilds the design from synthesis to GDS, builds the views and
runs the whole sign-off of both grades in turn and the project's own checks
on the one layout, the spare check included. The ECO trial is not part of the
released block, so `make signoff` leaves it out: `make metal-eco`,
`make metal-eco-sim` and `make metal-eco-signoff` build and check it after
`make signoff` (on run 010's layout the stage took 2 minutes, its two sign-off runs
about an hour each beside other work). `make place`
alone builds the placed design in about a minute, `make path-classes` gives
the setup slack of every path class at both periods, `make loop-report` the
compositor loop's worst path at both grades, `make power-breakdown` each
grade's sign-off power by power group (after `make signoff`), `make
equivalence-rtl` the proof against version 1.2's RTL, and `make -f
tools/sim.mk tb-run` runs the bench.

## Tools

The flow needs the installed synthesis, place-and-route, simulation and
equivalence tools listed with their versions in `tools/README.rst`, which also
says which tool runs each step; OpenROAD and KLayout for pictures and the GDS;
Verilator; and the machine's `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS from it counts as signed off. The model and its
test need Python 3 with numpy and pytest (pytest is installed from PyPI by CI
when missing).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | behavioural models of the four SRAM macros |
| `model/` | bit-exact Python reference model and its self-test |
| `tb/`, `tests/` | self-checking testbench; generated cases and their generator |
| `constraints/` | SDC for the flow and for the sign-off modes func and shift, with the `clk_core` period from `CLK_CORE_PERIOD` |
| `flow/` | floorplan, macro and pin placement, power grid, scan, spare cells, placement, routing and ECO scripts and settings |
| `eco/` | RTL patches for the metal-only ECO stage: the trial change, never released, and its bench check |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configuration of each speed grade, of the ECO trial at each grade, their shared parts, locked limits |
| `scripts/` | CI steps and the floorplan and scan check |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
