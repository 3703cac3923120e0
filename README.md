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

![Placed layout](doc/layout.png)

The picture is the placed design of run 002 (macros in green: vertex memories
west, edge-coefficient and attribute memories on the north and south edges,
the strip ring in a column near the east edge).

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5% OCV | 1.0 GHz, 30 ps uncertainty | +26.3 ps at placement, ideal clocks | run 002 |
| clk_fab setup | 400 MHz, 75 ps uncertainty | +907.8 ps at placement | run 002 |
| Compositor loop in one cycle | own path group, no multicycle | +72.8 ps at placement | run 002 |
| Hold at FF | met | not yet run (no clock tree) | |
| Bench strip, pose latch to last ring write | at most 8,000 cycles | 6,343 (to the first pixel word out) | bench `workload` |
| One primitive per span per cycle | sustained | 1.00 cycle per extra composite | bench `rate` |
| Size | about 50,000 cells (100,000 ceiling) | 63,546 at synthesis, 68,904 placed | runs 000, 002 |
| Utilization | 56% | 57.1% (core 262.0 x 187.4 um) | run 002 |
| Outline | about 1.4:1, long side east-west | 1.40:1 | run 002 |
| Pins | west and east edges only | pass | floorplan check |
| Signal layers | M1 to M7, M8 and M9 power only | pass at placement | floorplan check |
| Scan | full scan, 32 chains of at most 600 | 30 x 547 (clk_core), 2 x 527 (clk_fab) | run 002 |
| SLVT share | at most 35% of cells | not yet measured | |
| Static IR drop | 3% per rail | not yet run | |
| Sign-off | SIGNOFF PASS | not run whole yet | `signoff/pending` |

Figures come from commit 23c26d9 and the runs named; `runs/README.rst` has the
table of runs and a record of each.

## Status

The RTL, the reference model, the testbench and the flow through placement are
complete at full size. Closed: all twelve bench runs pass bit-exactly against
the model, the placed netlist is proved equivalent to the RTL, the placed
design meets setup on both clocks with ideal clocks, and the floorplan and scan
rules hold. Open: clock tree, routing, GDS and the whole sign-off run, hold,
power and IR drop, the Vt share and the scan shift simulation. The RTL is not
frozen yet. Every open sign-off item stands in `signoff/pending` with its
reason. The block is not signed off.

## How to test

    make ci

runs what CI runs (`.ci/run` calls it): the sign-off command's lock, design,
bench and mutant checks, synthesis through placement with its checks, the
equivalence check of the placed netlist, the early sign-off on the placed DEF,
the model's self-test and the floorplan check with its failing-input test. It
takes about seven minutes on this machine. `make place` alone builds the
placed design in about a minute; `make -f tools/sim.mk tb-run` runs the bench.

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
