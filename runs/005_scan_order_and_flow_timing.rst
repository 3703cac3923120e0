005: scan order, flow timing against sign-off, scan_en budget
=============================================================

Run 004 signed off, but a reading of its records, the constraints and the flow
scripts found three weaknesses: the flow's final figures stood up to 40 ps
away from sign-off's, the shift paths took thousands of hold buffers, and the
flow SDC made repair speed up a ``scan_en`` path that neither sign-off mode
times in that form. This run fixes the three at their causes and signs off the
result under the locked limits with the compositor rate and frozen outline
goals.

Each step was built from synthesis on its own commit with ``make gds`` (the
flow pins its seeds, and the same commit gave the same figures on 4 and on 8
threads):

==========  ========  ====================================================
Step        Commit    Change
==========  ========  ====================================================
before      8513b77   run 004's flow (its figures equal run 004's)
scan order  15b8f3f   chains ordered again after the clock tree
this run    ad4fb13   final timing as sign-off, ``scan_en`` budget, views
==========  ========  ====================================================

``make final gds`` took 4 minutes on 8 threads from an empty build folder,
and the whole sign-off with ``--record`` on 8 jobs took 21 minutes. Cell
figures come from ``scripts/layout_stats.py`` on each final DEF, power from
sign-off's ``power`` check on each layout.

Scan chains along the clock tree
--------------------------------

The chains were stitched after the first global placement, in bands by
position, before the clock tree existed. Consecutive flops then sat on
different leaf nets, often behind different clock gates, and the uncommon part
of their clock paths, derated by 5% each way, made the shift path (QN of one
flop to SI of the next, with no logic between) miss hold at FF: 2,600 links
before repair. ``flow/scan_order.tcl`` now runs right after
``clock_tree_synthesis``. It orders each chain's own flops by their clock
path from the root, keeps the flops of one leaf net together, takes the
branches from west to east and the nearest flop next, and keeps the 32 chains,
their lengths and domains and the pairing of ``scan_in[k]`` with
``scan_out[k]``. The floorplan and scan check and ``make scan-shift`` pass on
every layout below.

===================================  ==========  ==========  ==========
Figure                               before      scan order  this run
===================================  ==========  ==========  ==========
chain links on one leaf net          6,388       14,188      13,784
hold buffers                         6,246       2,118       1,674
hold buffers whose net reaches SI    4,499       327         340
placed standard cells                77,171      74,863      72,807
cell and macro area (flow), um2      29,037      28,881      28,657
SLVT cells                           5,405       7,349       9,292
SLVT share                           7.00%       9.82%       12.76%
``scan_en`` repeaters                1,699       3,684       1,363
power at TT, bench workload, mW      74.80       74.72       75.01
===================================  ==========  ==========  ==========

The order cost 1.7% more routed wire, as measured when it was added. The
``scan_en`` tree grew from 1,699 repeaters (1,546 SLVT) to 3,684 (3,347 SLVT),
on the path that the flow SDC bounded to 1,000 ps (next section); with that
bound gone it fell to 1,363, none of them SLVT.

scan_en in the flow constraints
-------------------------------

The flow SDC gave ``scan_en`` a 500 ps input delay on clk_core and clk_fab,
and the 1,000 ps bound between clk_core and clk_fab then limited its paths to
the clk_fab flops. Neither sign-off mode times that path so: ``func`` holds
``scan_en`` at 0, and ``shift`` runs both clocks at 100 MHz with a 3,000 ps
budget. The flow SDC now gives ``scan_en`` the shift budget on both clocks and
bounds its paths by one 10,000 ps test period (``set_max_delay`` from the
port, with the reason beside it). The sign-off SDCs are unchanged.

The ``scan_en`` tree fell from 3,684 to 1,363 repeaters, none of them SLVT
(3,347 before). The SLVT share of the whole block still rose, from 9.82% to
12.76%: synthesis reads the flow SDC too and gave another netlist (64,595
cells against 63,973, 4,185 SLVT against 6,108, and an estimated 1 ps to spare
against 24, its latest path moved from the transform's multipliers to the
sample unit), and the repair of the layout then put 6,848 SLVT cells into the
synthesized logic against 1,873, and 829 into its own buffers against 3,949.
The share stays well inside the 35% limit (``make vt-check``).

Flow timing against sign-off
----------------------------

On the layout of run 004, the flow's final report read setup +53.2 ps on
clk_core at SS and hold -15.1 ps at FF, where sign-off read +11.6 and +8.9 ps.
The paths of the two reports were compared on that layout, whose DEF equals
the flow's own:

* The report timed no extracted wires. The layout tool's extraction only fills
  the SPEF file, and its timer goes on with estimates until the file is read
  back, which ``final.tcl`` never did, nor the routed hold repair in
  ``route.tcl``. The clk_core mean arrival at SS read 170.5 ps against
  sign-off's 257.0.
* The layout tool's extraction gives 108.2 pF of signal wire against 100.0 pF
  from OpenROAD's with the same rules and via resistances, and OpenROAD's
  equals sign-off's. Timed in one session with each file, clk_core setup at
  SS read +4.1 against +10.8 ps.
* The layout tool's port-budget helper picks another register nearest the mean
  arrival, and ``strip_ready`` read +239.3 ps at TT against sign-off's +259.6.
* With the shift SDC, the kit's ICG passes its falling output edge only under
  a condition on ENA and SE, so the timer stopped the clock at every gate and
  timed 1,940 of 36,495 clk_core endpoints.
* Three corners in one session moved the port reference by under 1 ps once
  the wires were read, and the SRAM derates are the same in all three SDC
  files. Neither was changed.

The final stage now writes the database, DEF and netlist; OpenROAD extracts
``final.spef`` from ``final.def`` with the platform's via resistances, and
times each sign-off mode at SS, TT and FF in a session of its own, with copies
of the sequential Liberty that drop the ICG's condition
(``reports/6_final_timing.rpt``). The routed hold repair reads its extraction
back and aims at 0 ps (``ROUTED_HOLD_MARGIN``), because the 10 ps margin of
the earlier stages already covers the step from estimated to extracted wires.

Worst slack in ps, flow (``make final``) against sign-off (this run's whole
sign-off, ``timing/MODE/CORNER/setup.rpt``, ``hold.rpt`` and ``sta.tsv``), on
this run's layout. Every pair agrees to the 0.1 ps that the reports print:

==========  ===============  ==============  ==============  ==============  ==============
Mode        Group            setup SS flow   setup SS s/o    hold FF flow    hold FF s/o
==========  ===============  ==============  ==============  ==============  ==============
func        clk_core         +27.6           +27.6           +5.5            +5.5
func        clk_fab          +872.9          +872.9          +10.8           +10.8
func        compositor_loop  +147.7          +147.7          +22.0           +22.0
shift       clk_core         +6600.9         +6600.9         +5.5            +5.5
shift       clk_fab          +6472.9         +6472.9         +10.8           +10.8
==========  ===============  ==============  ==============  ==============  ==============

At TT the flow read setup +232.2 ps (func, worst group) and hold +14.8 ps, as
sign-off did (``setup_slack_func_TT_ns`` 0.232227, ``hold_slack_func_TT_ns``
0.014798); at SS hold +22.3 ps and at FF setup +286.3 ps on both sides. The
shift mode's ``path delay`` group (the FIFO's read-side bound, +693.4 ps at
SS) is not in the flow's report, which lists the clocks and
``compositor_loop``.

Worst paths
-----------

``scripts/path_summary.py build/signoff/tarakihi_olc`` on this run's sign-off
(times in ps; setup at SS, hold at FF, 5% OCV, extracted parasitics)::

  func setup at SS
    group                  slack  arrival required  uncert   crpr stages  path
    compositor_loop       +147.7   1073.7   1221.4   -30.0  +35.3     35  u_back.u_compositor.acc_q[115] -> acc_q[119]
    path delay            +134.4    824.4    958.8    +0.0   +0.0     11  rst_core_n -> u_core_reset.u_sync.stage_q[0]
    clk_core               +27.6   1182.7   1210.2   -30.0  +33.8     48  u_back.u_samples.step_b_q[0] -> u_back.u_samples.offset_q[146]
    clk_fab               +872.9   1591.3   2464.2   -75.0   +0.0     14  s_axis_tvalid -> clockgate$_1635
    output_setup (all)    +209.3                                          u_back.u_ring.g_bank[1].u_sram.rd_data[115] to scan_out[21]

  func hold at FF
    compositor_loop        +22.0    182.4    160.4   +10.0  -23.2     19  u_back.u_compositor.acc_q[0] -> acc_q[1]
    clk_core                +5.5    209.5    204.0   +10.0   -6.2     16  u_geometry.u_edges.g_bank[1].u_sram.wdata_q[252] -> u_sram.u_macro (wd_in[252])
    clk_fab                +10.8    106.0     95.2   +10.0   +0.0     12  s_axis_tdata[4] -> u_fifo.entry_q[4][4]
    output_hold (all)      +45.3                                          u_back.u_skid.out_data_q[180] to pix_data[180]

  shift setup at SS
    path delay            +693.4    272.9    966.3    +0.0   +0.0      4  u_fifo.entry_q[5][105] -> u_fifo.out_data[105]
    clk_core             +6600.9   3475.1  10076.0   -30.0   +0.0     19  pix_ready -> clockgate$_1
    clk_fab              +6472.9   3491.3   9964.2   -75.0   +0.0     14  s_axis_tvalid -> clockgate$_1635
    output_setup (all)   +6631.1                                          u_back.u_skid.out_data_q[92] to pix_data[92]

  shift hold at FF
    clk_core                +5.5    209.5    204.0   +10.0   -6.2     16  u_geometry.u_edges.g_bank[1].u_sram.wdata_q[252] -> u_sram.u_macro (wd_in[252])
    clk_fab                +10.8    106.0     95.2   +10.0   +0.0     12  s_axis_tdata[4] -> u_fifo.entry_q[4][4]
    output_hold (all)      +47.5                                          u_back.u_skid.out_data_q[180] to pix_data[180]

The port groups of the specification (``s_axis``, ``pose``, ``strip``,
``pix``, ``scan``) are timed through the views at each corner by ``make
views-check`` (below); their worst flat slack at SS is +33.4 ps hold on
``s_axis`` and +167.9 ps setup on ``pose``.

The compositor loop's own worst path, stage by stage with its derates, is in
``doc/compositor_loop.rpt`` (``make loop-report`` on this run's sign-off
folder): +147.7 ps at SS.

**What limits the worst path.** The worst clk_core path is the sample unit's
offset sum, from ``step_b_q[0]`` to ``offset_q[146]``: 29 cells of data path
(902 ps of the 1,000 ps period), 9 of them full adders chained mostly through
their carry outputs, then 13 levels of carry resolution. Eight of the nine
full adders are RVT or LVT; on this path the SLVT one takes 29 ps from input
to carry, the RVT ones 43 to 54 ps. Only 7 clk_core endpoints lie within 20 ps of the
worst (5 in ``u_back.u_samples``, one each in ``u_geometry.u_transform`` and
``u_geometry.u_setup``), so swapping the RVT and LVT cells of those 7 paths to
SLVT, as an ECO on the routed database without new routing, would gain the
next 20 ps at the cost of some leakage. Beyond that, the sum would have to be
built as a carry-save tree, which is a change of synthesis, not of layout.

The worst hold path ends on an SRAM data input, whose timing view is typical
only, so the +5.5 ps there is an estimate.

Whole sign-off
--------------

``signoff run signoff/tarakihi_olc.toml -j 8 --record`` on commit ad4fb13::

  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  slack        36 of 36 items passed, 335 s
  PASS  corners      11 of 11 items passed, 335 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tarakihi_olc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals item lists ``bench_compositor_cycles_per_primitive`` 1 (at least 1,
at most 1) and ``die_area_um2`` 51,055 (at most 51,060).

================================  ==========================
Figure (sign-off)                 this run
================================  ==========================
setup slack, worst (func, SS)     +27.6 ps
compositor loop (func, SS)        +147.7 ps
setup slack, shift (SS)           +693.4 ps
hold slack, worst (FF)            +5.5 ps
clock skew / pin slew (TT)        33.7 ps / 34.2 ps
port skew (SS)                    18.4 ps
static drop VDD / VSS             0.66% / 0.58%
power at TT, bench workload       75.0 mW
DRC (deck) / router violations    0 / 0
synthesized / placed cells        64,586 / 72,807
utilization                       58.4%
================================  ==========================

The project's own checks on the same layout passed: the floorplan and scan
check (7 of 7), equivalence of the routed netlist with the RTL (exit 0 in
21 s), the views against the flat layout (every port group within 5 ps at SS,
TT and FF, and both planted faults found), the scan shift simulation (32 of
32 chains), the Vt share (12.76% SLVT) and the clock check (port registers
within 13.3 ps of the mean at FF).
