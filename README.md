# Tarakihi-OLC

Tarakihi-OLC is the road-anchored overlay reprojector of an AR head-up display
processor, hardened as one flat ASAP7 block. For each two-line strip that the
display timing requests, it takes the newest vehicle pose, re-projects the
frame's lane and turn-arrow primitives to the screen, rasterizes them with
eight samples per pixel and composites them into premultiplied RGBA8 pixels,
which leave on a 256-bit stream to the warp stage. Primitive lists and
configuration arrive over a 128-bit AXI4-Stream on their own 400 MHz clock.
The core runs at 1.0 GHz with nine single-port SRAMs. The specification is
`doc/plan.rst`, the port behaviour `doc/interface.rst`.

![Placed design, standard cells coloured by unit](doc/layout_units.png)

The placed design of run 006, drawn by KLayout from the placement
(`make picture-units`): macros outlined and named, standard cells coloured by
the unit that owns them. Data flows from west to east: the ingress FIFO and
parser with the vertex memories on the west edge, the transform and setup with
the attribute and edge-coefficient memories on the north and south edges, then
the rasterizer and compositor, and the strip ring and scanout with the ring
memories on the east. The flat netlist keeps the unit in the names of its
registers and named cells only; the other placed cells take the unit of the
cells they connect to, by a vote over their nets, so the colours of logic
between two units are inferred. The 1,397 of the 69,626 cells drawn that reach
no named cell (scan and port buffers) are grey. The routed design is in
`doc/layout.png` (`make picture`).

## Targets and results

The block is signed off: the whole sign-off of run 006 (`make final gds`
on commit 77006d6, then `make signoff` with `SIGNOFF_FLAGS=--record` on commit
fbba3dc, which changes only the view steps and commits the views) ended with
SIGNOFF PASS at all 29 checks that apply, with both locked goals
(`bench_compositor_cycles_per_primitive` and `die_area_um2`). Figures are from
that run unless another run or script is named;
`runs/006_loads_and_views_by_mode.rst` holds its record and report excerpts.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, both modes | clk_core 1.0 GHz, clk_fab 400 MHz | +48.8 ps worst (func, SS); shift +677.0 ps | sign-off `slack`, run 006 |
| Hold, every corner, both modes | met | +8.7 ps worst (FF) | sign-off `slack`, run 006 |
| Compositor loop in one cycle | own path group, no multicycle | +80.8 ps slack at SS (`doc/compositor_loop.rpt`) | sign-off `slack`, run 006 |
| Bench strip, pose latch to last ring write | at most 8,000 cycles | 6,343 (to the first pixel word out) | bench `workload`, sign-off `goals`, run 006 |
| One primitive per span per cycle | sustained, goal exactly 1.0 | 1.00 cycle per extra composite | bench `rate`, sign-off `goals`, run 006 |
| Size | about 50,000 cells (100,000 ceiling) | 64,831 synthesized, 73,067 placed | sign-off `size`, `placement`, run 006 |
| Outline | about 1.4:1, long side east-west; frozen die at most 51,060 um2 | 1.39:1, die 266.3 x 191.7 um, 51,055 um2 | sign-off `goals`, run 006 |
| Utilization | 56% at the floorplan | 58.4% routed (core 262.0 x 187.4 um) | sign-off, run 006 |
| Pins | west and east edges only | pass | floorplan check, views check, run 006 |
| Layers | signals M1 to M7, M8 and M9 power only | pass | sign-off `routing`, floorplan check, run 006 |
| Scan | full scan | 32 chains, 30 x 546 or 547 (clk_core), 2 x 527 (clk_fab); shift simulation passes | `make scan-shift`, run 006 |
| Clocks | slew at most 60 ps at TT; port registers within 30 ps | 32.4 ps; port skew 11.1 ps (SS); skew 28.9 ps | sign-off `clocks`, `make clock-check`, run 006 |
| SLVT share | at most 35% of cells | 10.90% | `make vt-check`, run 006 |
| Static IR drop | 3% per rail | 0.61% VDD, 0.57% VSS | sign-off `ir`, run 006 |
| DRC and LVS | no class beyond a stock block's | pass, pass | sign-off `drc`, `lvs`, run 006 |
| Equivalence, routed netlist with the RTL | proven | exit 0, x values of the RTL free | `make equivalence-final`, run 006 |
| Hand-off views | time as the flat layout | every port group, setup and hold, within 5 ps at SS, TT, FF in func and in shift (largest gap 3.6 ps) | `make views-check`, run 006 |
| Power (TT, bench workload) | reported | 74.9 mW, of it 56.5 mW the SRAMs (31.0 mW estimates) | sign-off `power`, run 006 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 006 |

Power and IR drop rest on the locked SRAM power estimates, and paths through
the SRAMs on their typical-only timing views, so those figures are estimates.
`runs/README.rst` has the table of runs and a record of each, and
`doc/verification.rst` the bench, coverage and mutant results. The flow's own
final timing (`make final`) agrees with sign-off's to 0.1 ps per mode, clock
and corner (run 005 gives the table; in run 006 the flow read +48.8 ps setup
and +8.7 ps hold, as sign-off did).

## Status

Closed: the RTL is frozen at commit 8b719ce; the outline is frozen at
266.3 x 191.7 um and is a locked goal; the block signs off at its targets
inside it (run 006). The hand-off views (GDS, LEF, Liberty for the func and
shift modes at SS, TT and FF, netlists, SPEF, func and shift SDC) are built by
`make views` from the signed-off layout, the text ones are committed in
`views/`, and both of their checks pass in both modes. Each port's load and
driver are the same in every mode and constraint file. Releases are named by
their commits: version 1.0 is commit 57bd9e7, whose `make signoff` with the
release bars from a clean clone ended with SIGNOFF PASS and reproduced run
005's figures (`runs/README.rst`, Release 1.0); version 1.1 is commit
7e4b926, whose `make signoff` with the release bars from a clean clone ended
with SIGNOFF PASS at 30 checks and reproduced run 006's figures, the record
within 2% (`runs/README.rst`, Release 1.1). `doc/release_notes.rst` describes
both releases.

Open or weak, each with its reason in the named document:

- Two mutants survive in logic that no port-level test can see (the attribute
  bank select in idle cycles, idle ring reads), and two pieces of code are
  unreachable (`doc/verification.rst`).
- Power, IR drop and every path through an SRAM rest on the locked SRAM power
  estimates and the typical-only fakeram timing views; the SRAMs are empty
  cells in the GDS (`doc/integration.rst`, SRAM views).
- The LEF abstract carries no antenna data, because the kit has no antenna
  rules.
- Neither Liberty view carries an arc on `scan_en`, because each mode holds
  it constant; its change between shift and capture is timed inside the
  block against the shift budget, and the top level must bring it within that
  budget (`doc/integration.rst`, Hand-off views).
- The views read hold up to 3.6 ps higher than the flat layout (run 006),
  within the 5 ps rule: their register reference is measured by the layout
  tool with no driver on the clock pins (`views/README.rst`, Checks).
- The loop's slack fell from +147.7 ps (run 005) to +80.8 ps with the new
  synthesis netlist; its worst path starts at an `SDFHx1` driving nine loads
  (`runs/006_loads_and_views_by_mode.rst`).
- In the unit picture most logic cells carry no unit name and are coloured by
  a vote over their nets; 1,397 stay grey.

The block has 64,831 cells at synthesis against the first estimate of 50,000;
`doc/plan.rst` (Size) states the planned size at `SPAN_PX` = 6 with its
breakdown, and run 000 gives the history.

## How to test

    make ci

runs what CI runs (`.ci/run` calls it): the sign-off command's lock, design,
bench, mutant and coverage checks, synthesis through placement with its
checks, the equivalence check of the placed netlist, the early sign-off on the
placed DEF, the model's self-test, the floorplan check, the Vt share check, the
scan shift simulation and the four-state reset check, each own check with its
failing-input test. It took 8 minutes on this machine (clean clone of 7e4b926).
`make signoff` rebuilds the design from synthesis to GDS, builds the views and
runs the whole sign-off and the project's own checks on the layout (about
50 minutes on this machine with `THREADS=8 SIGNOFF_JOBS=8` from a clean clone
of 7e4b926). `make place` alone builds the placed design in
about a minute, and `make -f tools/sim.mk tb-run` runs the bench.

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
| `constraints/` | SDC for the flow and for the sign-off modes func and shift |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement scripts and settings |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `scripts/` | CI steps and the floorplan and scan check |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
