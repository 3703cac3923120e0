008: power recovery, starting with the SRAM clocks
==================================================

Version 1.2 (run 007) signs one layout off at 1.0 and 1.1 GHz and takes
75.8 mW and 80.0 mW at TT on the bench workload. This run brings the same
block under the locked goals of 68.0 mW (1.0 GHz) and 72.0 mW (1.1 GHz), with
every other target, the function, the outline, floorplan, pins, grid and scan
unchanged.

Where the power goes, and the plan
----------------------------------

This section was written from run 007's layout and sign-off, and every figure
in it comes from them. It was committed (d814caf) while the first layout of
this run was already being built, and after its clock tree log had been read.

**Inputs.** Run 007's layout was rebuilt from e3acbfd with ``make THREADS=6
final gds`` in a clean clone; its final DEF equals run 007's (md5
``28547b29``). The figures are those of the release run of version 1.2 on
that layout (``make signoff`` from a clean clone of 8671421, which differs from
e3acbfd in ``runs/README.rst`` alone): ``power_mw`` 75.83 at 1.0 GHz and 79.98
at 1.1 GHz, on the workload test (7,536 ns at 1,000 ps; 6,919 ns at 910 ps with
``+fab_ratio=2.7503``). ``flow/power_split.tcl`` times each instance on the
activity that the power check annotated, once as annotated and once with every
pin of the flip-flops and macros held still but the clock pin, and
``scripts/power_breakdown.py`` sorts the check's own ``power/instances.tsv``
into the groups below, taking from the second pass only the clock pins' share
(``make power-breakdown``). The groups add up to the sign-off figure. The
split's own first pass gave the standard cells 19.314 mW against the check's
19.332; on the macros it read 0.14 mW less switching, because the check reads
the fakeram views with its own arc types.

**Power groups** (mW, TT, bench workload):

========================================================  ========  ========
Group                                                     1.0 GHz   1.1 GHz
========================================================  ========  ========
SRAM clock pins (1.345 pJ an edge, nine macros)             24.210    26.634
SRAM other pins                                              0.126     0.107
SRAM leakage (Liberty)                                       1.160     1.160
SRAM estimates of the limits file (fixed, added)            31.000    31.000
Clock tree buffers and inverters                             6.545     7.162
Clock gates (1,707 inferred, 139 explicit)                   1.379     1.506
Flip-flop clock pins                                         3.068     3.344
Register data, flops behind a clock gate                     3.382     3.686
Register data, flops with no clock gate                      0.070     0.076
Logic: sample array                                          1.930     2.102
Logic: compositor                                            1.251     1.363
Logic: transform                                             0.773     0.841
Logic: top level (repair buffers and glue)                   0.533     0.581
Logic: setup                                                 0.070     0.077
Logic: the other units together                              0.139     0.152
ECO stage: 540 delay cells                                   0.003     0.003
ECO stage: 80 input port buffers                             0.001     0.001
Leakage, LVT cells                                           0.023     0.023
Leakage, RVT cells                                           0.008     0.008
Leakage, SLVT cells                                          0.157     0.157
**Total (the sign-off figure)**                             75.828    79.983
========================================================  ========  ========

The fixed estimates and the macros' Liberty power are 56.5 mW of the 75.8.
Each macro's clock pin costs 2.690 mW at 1.0 GHz whatever it does, because the
fakeram view charges 1.345 pJ on every rising and falling edge of ``clk``
whether ``ce_in`` is high or not, and all nine pins are tapped from the
register tree.

**Macro requests on the workload** (cycles with ``ce_in`` high over the power
window of 7,536 cycles at 1.0 GHz; 7,603 at 1.1 GHz give the same shares):

===========================  ================  =================  ================
Macro                        ``ce_in`` high    ``we_in`` high     clock pin mW
===========================  ================  =================  ================
ring banks 0, 1, 2 (each)    256 (3.4%)        128                2.690
vertex bank 0                256 (3.4%)        640                2.690
attribute bank 0             4,352 (57.7%)     640                2.690
edge bank 0                  4,288 (56.9%)     64                 2.690
vertex bank 1, attribute     0                 0                  2.690 each
bank 1, edge bank 1
===========================  ================  =================  ================

**Flops without a clock gate.** Of 17,451 flops, 17,209 sit behind a clock
gate. The 242 others are reset synchronizers, pointers, valid bits and wrapper
request flops that load every cycle (194 have no enable at all, and 48 have
one that synthesis left without a gate). Their data power is 0.070 mW and their clock
pins about 0.05 mW:

====================  =====  ======================  ================
Unit                  flops  no gate, with enable    no gate, none
====================  =====  ======================  ================
transform             2,274  3                       53
setup                   793  4                       27
frame store           1,249  7                       22
FIFO                  1,197  1                       19
packer                  403  0                       16
ring                  1,659  9                       9
strip control           379  13                      4
rasterizer              316  3                       9
scanout               1,187  4                       6
others                7,994  4                       29
====================  =====  ======================  ================

**Plan**, each item with the saving expected at 1.0 / 1.1 GHz:

1. A clock gate in each SRAM wrapper in front of the macro's ``clk``, enabled
   by the wrapper's request flop (the one that drives ``ce_in``) and opened by
   ``scan_en``. A macro then sees an edge only in the cycles in which it takes
   a request, so the clock pins fall from 24.21 to about 3.45 mW (26.63 to
   3.78 at 1.1 GHz), less the gates' own few uW: **-20.7 / -22.8 mW**, to
   about 55.1 and 57.2 mW. This rests on the fakeram view: a production SRAM
   whose idle edges cost less would show a smaller saving.
2. No gate for the 242 ungated flops: at most 0.12 mW is at stake, less than
   the gates would cost in tree balance and review.
3. ECO stage hold repair: the stage padded 540 ends where five missed (traced
   below). Padding only the ends under the margin saves the 540
   cells (0.003 mW, and 0.1% of the cell area), not power worth a line.
4. The scan swap's stronger drives kept through placement repair (the
   compositor loop's launch flop among them): a small rise in flop clock pin
   power, about +0.1 mW expected, for the loop's timing.

Nothing else is planned: with item 1 both grades are expected 12 to 15 mW under
their goals, and the clock tree (6.5 mW) and the datapath logic stay as they
are.

What changed
------------

**RTL** (57a154b). Each SRAM wrapper gates its macro's ``clk`` with the
request flop that drives ``ce_in``, through the project's ``clock_gate``
(``ICGx1``, test enable on ``scan_en``). The review of the written change
worked the seven cases of the plan through it and found no failing case
(DR-23 to DR-30 in ``doc/design_review.rst``); it noted that the saving
depends on the workload and that 5% OCV on the gate's delay costs 2 to 4 ps
at the macro pins. Checks of the new RTL:

* All twelve bench runs pass in Verilator (``make -f tools/sim.mk tb-run``),
  in the four-state runs and from a random start in the simulator
  (``tb-four-state``, ``tb-random-start``). ``bench_strip_cycles`` stays
  6,343 and the compositor rate exactly 1.0.
* ``make equivalence-rtl``: the synthesized netlist against the RTL of
  8b719ce, exit 0 in 25 s, with the nine macro clock pins tied low in both
  copies, since the equivalence checker compares a macro's clock pin as an
  output and the old RTL clocks every macro every cycle. With ``make equivalence`` on the same
  netlist this proves the two RTLs equal apart from those pins. The same job
  on a copy with an inverter planted in the compositor loop failed (exit 1).
  The macro clock pins themselves are carried by the bench, whose every run
  reads data back through gated macros.

**Clock taps** (7841adb). The tree stage now takes the nine gates' clock pins
off the tree and taps them afterwards, with the gate between the feed buffer
and a tap buffer at the macro pin. On the routed layout the macro pins switch
16 to 78 ps ahead of the register mean at SS (run 007: 14 to 65 ps). The
search aims at 40 ps but has only a few tree nets near each macro to choose
from, before and after this change.

**Scan drive** (7841adb). The setup repairs sized scan flops below the drive
that the swap chose for their loads: 1,542 at placement, 32 at the clock tree
and 1,327 at global route in this run. Each stage now sets them back before it
legalizes. The compositor loop's worst launch at 909 ps is now
``acc_q[4]``, an ``SDFHx2`` with seven loads (124.9 ps clock to QN), the drive
the swap gave it.

**ECO hold repair**. On run 007's routed database the stage found five ends
under its 6 ps margin, all at FF (``u_fifo.entry_q[1,2,3,6,7][90]`` from
``s_axis_tdata[90]``, 3.3 to 4.7 ps; none at SS or TT, and the same in a
session of FF alone). The repair lifted them to 7.1 ps in its first pass with
two buffers and two resizes, then went on for 22 passes and added 538 delay cells and 87
resizes at ends that already met the margin: 74 chains in front of the
transform's ``h_q``, 168 behind the ring wrappers' ``wdata_q`` towards the
macro inputs, and the rest at ``xf_h``, the FIFO entries and the pose
registers. The router's hold repair keeps slack in hand at such ends unless
told otherwise. With ``ECO_HOLD_ARGS`` the same database took one buffer.
In this run the stage started at +7.3 ps at FF, found no end under the
margin, and added no delay cell; it added 81 input port buffers.

Results
-------

Run 008 is ``make THREADS=8 final gds`` on 7841adb and ``make signoff
SIGNOFF_FLAGS=--record`` with the views of that layout. Both configurations
ended with SIGNOFF PASS at 29 checks, the power goals among them. The
routed-netlist equivalence (exit 0, 26 s), the floorplan and scan check (7 of
7), ``make scan-shift`` (32 chains), ``make vt-check`` and ``make
views-check`` (70 of 70 comparisons within 5 ps, largest gap 3.60 ps, and
each planted fault found) passed.

**Power by group** (mW, TT, bench workload; ``make power-breakdown``):

========================================================  =======  =======  =======  =======
Group                                                     1.0 GHz  1.0 GHz  1.1 GHz  1.1 GHz
\                                                         run 007  run 008  run 007  run 008
========================================================  =======  =======  =======  =======
SRAM clock pins                                            24.210    3.450   26.634    3.757
SRAM other pins                                             0.126    0.137    0.107    0.149
SRAM leakage (Liberty)                                      1.160    1.160    1.160    1.160
SRAM estimates of the limits file (fixed, added)           31.000   31.000   31.000   31.000
Clock tree buffers and inverters                            6.545    5.771    7.162    6.307
Clock gates                                                 1.379    1.446    1.506    1.581
Flip-flop clock pins                                        3.068    3.010    3.344    3.280
Register data, flops behind a clock gate                    3.382    3.259    3.686    3.551
Register data, flops with no clock gate                     0.070    0.071    0.076    0.077
Logic: sample array                                         1.930    1.821    2.102    1.983
Logic: compositor                                           1.251    1.216    1.363    1.324
Logic: transform                                            0.773    0.703    0.841    0.766
Logic: top level (repair buffers and glue)                  0.533    0.546    0.581    0.594
Logic: setup                                                0.070    0.068    0.077    0.074
Logic: the other units together                             0.139    0.150    0.152    0.164
ECO stage: delay cells                                      0.003    0.000    0.003    0.000
ECO stage: input port buffers                               0.001    0.001    0.001    0.001
Leakage, LVT cells                                          0.023    0.023    0.023    0.023
Leakage, RVT cells                                          0.008    0.009    0.008    0.009
Leakage, SLVT cells                                         0.157    0.092    0.157    0.092
**Total (the sign-off figure)**                            75.828   53.931   79.983   55.893
========================================================  =======  =======  =======  =======

The macro clock pins fell by 20.76 mW at 1.0 GHz and 22.88 mW at 1.1 GHz, as
planned: each macro now costs 2.69 mW times the share of cycles with
``ce_in`` high (1.553 mW on attribute bank 0, 1.531 mW on edge bank 0,
0.091 mW on each ring bank and on vertex bank 0, nothing on the three idle
banks). The clock tree took 0.77 mW less, since the nine tap buffers now
switch behind their gates and the tree came out smaller; the nine new gates
cost 0.07 mW. The SLVT share fell from 15.53% to 8.51%, which shows in the
leakage. In all the block takes 21.9 mW (28.9%) less at 1.0 GHz and 24.1 mW
(30.1%) less at 1.1 GHz. The saving rests on the fakeram view, which charges a
full clock edge to a macro that is not selected: a production SRAM whose idle
edges cost less would show a smaller saving. It also rests on the bench
workload, which runs one strip, so that three banks never see a request; a
sustained stream alternates the edge banks and keeps the front attribute bank
busy, which the review estimated at about 18 mW saved at 1.0 GHz.

**Setup slack by path class** (ps, func at SS, sign-off's extraction; ``make
path-classes`` on each layout):

==============================  =========  =========  =========  =========
Path class                      1000 ps    1000 ps    909 ps     909 ps
\                               run 007    run 008    run 007    run 008
==============================  =========  =========  =========  =========
compositor loop                    +198.9     +132.7     +107.9      +41.7
input ports                        +140.8     +142.0      +49.8      +51.0
output ports                       +215.5     +240.6     +124.5     +149.6
SRAM reads                         +649.6     +623.9     +558.6     +532.9
SRAM inputs                        +481.8     +541.5     +390.8     +450.5
sample offset sum                  +113.0     +117.3      +22.0      +26.3
sample columns and spans           +138.2     +119.8      +47.2      +28.8
setup multiplier and bias          +140.2     +123.8      +49.2      +32.8
clock gate enables                 +232.6     +184.3     +141.6      +93.3
transform                          +155.1     +115.6      +64.1      +24.6
setup tables and edges             +322.0     +330.5     +231.0     +239.5
rasterizer                         +149.3     +146.2      +58.4      +55.2
compositor, other                  +149.6     +121.0      +58.6      +30.0
packer, ring, scanout              +217.0     +225.4     +126.0     +134.4
frames, parser, FIFO, control      +211.6     +244.3     +120.6     +153.3
==============================  =========  =========  =========  =========

No class misses. The compositor loop lost 66 ps at 909 ps although its launch
flop kept its drive. Its worst path now runs through six ``FAx1`` carry
stages, where run 007's had four. Synthesis, which sees nine more cells,
mapped five of the six LVT, and the layout's repairs swapped them to RVT,
which they do wherever a path keeps slack above their margin; the SLVT share
fell from 15.53% to 8.51% the same way. The loop has no locked bound beyond
the period, and 41.7 ps remain.

**Sign-off figures:**

==========================================  ====================  ====================
Figure                                      1.0 GHz               1.1 GHz
==========================================  ====================  ====================
``power_mw`` (goal)                         53.93 (68.0)          55.89 (72.0)
setup, func, SS                             +115.6 ps             +24.6 ps
setup, shift, SS                            +672.9 ps             +581.9 ps
hold, worst of all corners (FF)             +8.2 ps               +8.2 ps
static IR drop VDD / VSS                    0.65% / 0.84%         0.71% / 0.92%
clock slew at TT, skew, port skew           31.9, 27.6, 9.6 ps    same tree
cells synthesized / placed                  65,259 / 73,488       same layout
utilization, SLVT share                     58.5%, 8.51%          same layout
==========================================  ====================  ====================

The worst static drop on VSS rose from 0.65% to 0.84% at 1.0 GHz although
the power fell, because it sits at one leaf buffer of the ``clk_core`` tree
(``clkbuf_leaf_106_clk_core`` at 128.3, 44.8 um), whose place moved with the
new tree; VDD's worst is again at a leaf buffer (36.5, 87.2 um). Both stay
far inside the 3% limit.

What failed or went unchecked
-----------------------------

* The first layout of this run (before the global-route stage kept the scan
  drive) closed too, but the global-route repair had sized the loop's launch
  flop back to ``SDFHx1``; the loop read +31.5 ps at 909 ps there.
* The macro clock pins are outside the RTL equivalence proof (see above), and
  the nine macro clock gates are not proven as enables there; the bench
  carries them.
* The power figures rest on one-strip bench activity without cell delays, so
  idle banks and glitch power are not representative of a sustained stream.
* The hold repairs of the clock tree and global route stages keep the
  router's default and still pad ends that meet their margin (1,101 delay
  cells at global route in this run); only the ECO stage was traced and
  changed.
* The SRAM clock taps land 16 to 78 ps ahead instead of 40 ps; every SRAM
  path meets with margin, and the spread was not worked on.
