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

![Routed layout](doc/layout.png)

The picture is the routed design of run 003 (macros in pale green: vertex
memories west, edge-coefficient and attribute memories on the north and south
edges, the strip ring in a column near the east edge with the third ring
memory across a channel).

## Targets and results

Figures are from the whole sign-off run of run 003 (`make signoff` on commit
706986c) unless a bench run or script is named. The frozen RTL below differs
from that run's RTL by one change made after it (the pixel sideband's reset),
and the layout has not been signed off again since.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, both modes | clk_core 1.0 GHz, clk_fab 400 MHz | +14.9 ps worst (func, SS) | sign-off `slack` |
| Hold, every corner, both modes | met | +7.0 ps worst (FF) | sign-off `slack` |
| Compositor loop in one cycle | own path group, no multicycle | met, +91.3 ps after extraction | run 003 |
| Bench strip, pose latch to last ring write | at most 8,000 cycles | 6,343 (to the first pixel word out) | bench `workload` |
| One primitive per span per cycle | sustained | 1.00 cycle per extra composite | bench `rate` |
| Size | about 50,000 cells (100,000 ceiling) | 63,377 synthesized, 76,284 placed | sign-off `size`, `placement` |
| Utilization | 56% at the floorplan | 57.1% placed, 59.0% routed (core 262.0 x 187.4 um) | runs 002, 003 |
| Outline | about 1.4:1, long side east-west | 1.40:1 | run 002 |
| Pins | west and east edges only | pass | floorplan check |
| Layers | signals M1 to M7, M8 and M9 power only | pass, no signal wire on M8 or M9 | sign-off `routing` |
| Scan | full scan | 32 chains, 30 x 547 (clk_core), 2 x 527 (clk_fab); shift simulation passes | `make scan-shift` |
| Clocks | slew at most 60 ps at TT; port registers within 30 ps | 34 ps; port skew 13.9 ps; core skew 31.8 ps | sign-off `clocks` |
| SLVT share | at most 35% of cells | 6.96% (placed) | `make vt-check` |
| Static IR drop | 3% per rail | 3.515% VDD, 3.510% VSS, **missed** | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's | LVS pass; DRC 226 grid markers, **open** | sign-off `drc`, `lvs` |
| Power (TT, bench workload) | reported | 74.9 mW, 56.5 mW of it the SRAM estimates | sign-off `power` |
| Sign-off | SIGNOFF PASS | FAIL on ir, drc and record | `signoff/pending` |

`runs/README.rst` has the table of runs and a record of each.

## Status

The block is not signed off. The whole sign-off run passes every check but
three: the static IR drop is 3.5% against 3% at the north edge-coefficient
memory, the grid's M5-to-M8 via stacks break two DRC rules (M6.W.2 and
V7.M7.EN.1), and no run has been recorded yet. All three stand in
`signoff/pending` with their figures, and they are the next work, on the
power grid alone. Timing, equivalence, crossings, gate-level simulation,
coverage, mutants, LVS, antenna and routing pass.

The RTL is frozen at commit 8b719ce. The outline is sized from that netlist
(11,748 um2 of scan-netlist cells and 15,705 um2 of macros at 56% give a core
of 262.0 x 187.4 um). A later RTL change needs a reason from a report, a
review or a failing test.

## How to test

    make ci

runs what CI runs (`.ci/run` calls it): the sign-off command's lock, design,
bench, mutant and coverage checks, synthesis through placement with its
checks, the equivalence check of the placed netlist, the early sign-off on the
placed DEF, the model's self-test, the floorplan check, the Vt share check, the
scan shift simulation and the four-state reset check, each own check with its
failing-input test. It takes about fifteen minutes on this machine.
`make signoff` rebuilds the design from synthesis to GDS and runs the whole
sign-off (about 45 minutes). `make place` alone builds the placed design in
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
