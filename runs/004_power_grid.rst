004: power grid via stacks and SRAM straps
==========================================

The first whole sign-off (run 003) left two findings on the power grid. The
deck flagged 175 M6.W.2 markers (vertical M6 wider than 640 nm) and 51
V7.M7.EN.1 markers (V7 not enclosed by M7 on two opposite sides), all on the
pitch of the M5 straps, and the static drop at TT was 3.515% on VDD and
3.510% on VSS against 3%, worst at the north edge-coefficient memory::

  fail rule/M6.W.2: 175 of 'Max. vertical width of M6 : 640nm' at (202.45, 28.46) ...
  fail rule/V7.M7.EN.1: 51 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (202.45, 29.24) ...
  fail drop/VDD: 3.515 % (at most 3), 24.6 mV at u_geometry.u_edges.g_bank[0].u_sram.u_macro (108.155, 166.176)

Cause
-----

M6 and M8 both run east-west, so the M8/M9 mesh is fed from the M5 straps by
stacked vias. Each stack spanned the whole 1.6 um width of an M8 strap, which
left M6 landings 1.536 um tall and put 21 V7 cuts over 20 V6 cuts, so the end
V7 cuts had no M7 enclosure. Separately, the macro grid's M5 straps joined
only M6 and never reached M8, so each SRAM drew its current sideways through
the core straps around it. Once that was mended, the M2 rail along each edge
memory's boundary showed a single via up (PDN-0257): the 2 um grid halo cut
the core straps short of it.

Fix
---

The M5-to-M8 stacks are limited to eight rows, which keeps the M6 landing
near 0.58 um and the V6 and V7 rows in line. The macro grid gets its own
M5-to-M8 stacks with the same cut pitch, and its halo is half the placement
halo (1 um), so the core straps reach the boundary rail. The M8/M9 pitch went
from 21.6 to 16.2 um, which gives each supply 16 pin shapes on M9 instead of
12. The grid is still M1/M2 rails, M5/M6 straps and an M8/M9 mesh that
carries power alone.

Results
-------

Partial sign-off (``--only drc,power,ir,routing,grid``) on the rebuilt
layout, with the flow's own timing from the final stage:

================================  =================  ==================
Figure                            run 003            this run
================================  =================  ==================
M6.W.2 markers                    175                0
V7.M7.EN.1 markers                51                 0
static drop VDD / VSS             3.515% / 3.510%    0.61% / 0.57%
setup clk_core / compositor_loop  +40.6 / +91.3 ps   +53.2 / +66.7 ps
hold at FF clk_core (flow)        -16.3 ps           -15.1 ps
power at TT                       74.9 mW            74.8 mW
================================  =================  ==================

The grid change moved the placement, which cost the compositor loop 24.6 ps
of its margin.

Whole sign-off
--------------

``make gds`` on commit 7927fc9 (the frozen RTL with this grid) and the whole
sign-off with ``--record`` on 8 jobs took 24 minutes. Every check passed::

  PASS  slack        36 of 36 items passed, 250 s
  PASS  lvs          7 of 7 items passed, 273 s
  PASS  ir           2 of 2 items passed, 963 s
  PASS  drc          3 of 3 items passed, 1161 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tarakihi_olc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==========================
Figure (sign-off)                 this run
================================  ==========================
setup slack, worst (func, SS)     +11.6 ps
setup slack, shift (SS)           +699.8 ps
hold slack, worst (FF)            +8.9 ps
clock skew / pin slew (TT)        26.1 ps / 32.2 ps
port skew                         14.9 ps
static drop, worst rail           0.61%
power at TT, bench workload       74.8 mW
DRC (deck) / router violations    0 / 0
synthesized / placed cells        63,964 / 77,171
utilization                       59.1%
================================  ==========================

The project's own checks on the same final layout also passed: the floorplan
and scan check (7 of 7, 83,570 routed nets on M1 to M7), the Vt share (7.00%
SLVT), the scan shift simulation (32 of 32 chains) and the clock check (port
registers within 14.4 ps of the mean at SS, clock-pin slew 43.5 ps at TT).
The deck ran on 108 of the die's 540 windows, as the sign-off command draws
them.
