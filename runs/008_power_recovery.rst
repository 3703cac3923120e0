008: power recovery, starting with the SRAM clocks
==================================================

Version 1.2 (run 007) signs one layout off at 1.0 and 1.1 GHz and takes
75.8 mW and 80.0 mW at TT on the bench workload. This run brings the same
block under the locked goals of 68.0 mW (1.0 GHz) and 72.0 mW (1.1 GHz), with
every other target, the function, the outline, floorplan, pins, grid and scan
unchanged.

Where the power goes, and the plan
----------------------------------

This section was written from run 007's layout and sign-off, before any result
of this run's layout was read.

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
split's own first pass came within 0.14 mW of the check's instance sum, all of
it on the macros' output nets.

**Power groups** (mW, TT, bench workload):

========================================================  ========  ========
Group                                                     1.0 GHz   1.1 GHz
========================================================  ========  ========
SRAM clock pins (1.345 pJ an edge, nine macros)             24.210    26.634
SRAM other pins                                              0.126     0.107
SRAM leakage (Liberty)                                       1.160     1.160
SRAM estimates of the limits file (fixed, added)            31.000    31.000
Clock tree buffers and inverters                             6.545     7.162
Clock gates (1,707 inferred, 12 explicit)                    1.379     1.506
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
   below, under Layout). Padding only the ends under the margin saves the 540
   cells (0.003 mW, and 0.1% of the cell area), not power worth a line.
4. The scan swap's stronger drives kept through placement repair (the
   compositor loop's launch flop among them): a small rise in flop clock pin
   power, about +0.1 mW expected, for the loop's timing.

Nothing else is planned: with item 1 both grades are expected 12 to 15 mW under
their goals, and the clock tree (6.5 mW) and the datapath logic stay as they
are.
