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

The picture is the routed design of run 004 (macros in pale green: vertex
memories west, edge-coefficient and attribute memories on the north and south
edges, the strip ring in a column near the east edge with the third ring
memory across a channel).

## Targets and results

The block is signed off: the whole sign-off run of run 004 (`make gds` and
`signoff run ... --record` on commit 7927fc9, the frozen RTL) ended with
SIGNOFF PASS. Figures are from that run unless a bench run or script is named.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, both modes | clk_core 1.0 GHz, clk_fab 400 MHz | +11.6 ps worst (func, SS); shift +699.8 ps | sign-off `slack` |
| Hold, every corner, both modes | met | +8.9 ps worst (FF) | sign-off `slack` |
| Compositor loop in one cycle | own path group, no multicycle | met (in `slack`) | sign-off `slack` |
| Bench strip, pose latch to last ring write | at most 8,000 cycles | 6,343 (to the first pixel word out) | bench `workload`, sign-off `goals` |
| One primitive per span per cycle | sustained | 1.00 cycle per extra composite | bench `rate` |
| Size | about 50,000 cells (100,000 ceiling) | 63,964 synthesized, 77,171 placed | sign-off `size`, `placement` |
| Utilization | 56% at the floorplan | 57.1% placed, 59.1% routed (core 262.0 x 187.4 um) | runs 002, 004 |
| Outline | about 1.4:1, long side east-west | 1.40:1, die 266.3 x 191.7 um | run 002 |
| Pins | west and east edges only | pass | floorplan check |
| Layers | signals M1 to M7, M8 and M9 power only | pass | sign-off `routing`, floorplan check |
| Scan | full scan | 32 chains, 30 x 547 (clk_core), 2 x 527 (clk_fab); shift simulation passes | `make scan-shift` |
| Clocks | slew at most 60 ps at TT; port registers within 30 ps | 32.2 ps; port skew 14.9 ps; skew 26.1 ps | sign-off `clocks`, `make clock-check` |
| SLVT share | at most 35% of cells | 7.00% | `make vt-check` |
| Static IR drop | 3% per rail | 0.61% VDD, 0.57% VSS | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's | pass, pass | sign-off `drc`, `lvs` |
| Power (TT, bench workload) | reported | 74.8 mW, of it 56.5 mW the SRAM estimates | sign-off `power` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 004 |

Power and IR drop rest on the locked SRAM power estimates, and paths through
the SRAMs on their typical-only timing views, so those figures are estimates.
`runs/README.rst` has the table of runs and a record of each, and
`doc/verification.rst` the bench, coverage and mutant results.

## Status

The RTL is frozen at commit 8b719ce, and the outline is sized from that
netlist (11,748 um2 of scan-netlist cells and 15,705 um2 of macros at 56% give
a core of 262.0 x 187.4 um). A later RTL change needs a reason from a report,
a review or a failing test. The block signs off at its targets inside that
outline. Known weaknesses are listed in `doc/verification.rst`: three mutants
survive in logic that no port-level test can see, and two pieces of code are
unreachable. The block is about 28% above the planned 50,000 cells (run 000
explains why). The hand-off views (LEF, Liberty) are not written yet.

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
