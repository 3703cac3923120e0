Runs
====

Each row is one run of the flow on the full design, at SS with 5% OCV and the
specification's uncertainties. Slack is the worst of clk_core and its groups
unless a clock is named. Hold is the worst at FF as the flow reads it, overflow
the global router's at its end and DRC the sign-off deck's marker count (the
detailed router's own count was 0 in run 003). Area is the standard-cell area
at synthesis, before the scan swap and without the 15,704 um2 of macros. For
run 003 the sign-off command, timing one corner at a time, read setup +14.9 ps
and hold +7.0 ps where the flow read +40.6 ps and -16.3 ps. The slack of runs
004 to 011 is the sign-off command's; from run 005 on, the flow's final
figures agree with it (run 005 gives the table). The record of each run that decided something is beside this file
under its number.

=====  ========  ==============  ===============  =========  ======  ========  ===  ========  ===========================
Run    Commit    Stage reached   Setup WNS (ps)   TNS (ps)   Hold    Overflow  DRC  Area um2  Decided
=====  ========  ==============  ===============  =========  ======  ========  ===  ========  ===========================
000    3b30624   placement       -18.4            -34.6      n/a     n/a       n/a  11,245    tables as column runs,
                                                                                              ``SPAN_PX`` = 6
001    9f684d8   placement       -68.0            -1,027.7   n/a     n/a       n/a  10,203    grid feed, scan enables,
                                                                                              32 scan chains
002    23c26d9   placement       +26.3            0          n/a     n/a       n/a  10,203    core 262.0 x 187.4 um from
                                                                                              the scan netlist, setup
                                                                                              repair at placement
003    706986c   GDS, sign-off   +40.6            0          -16.3   0         226  10,203    SRAM clock taps of their
                                                                                              own, hold again on
                                                                                              extracted wires, input
                                                                                              buffers
004    7927fc9   GDS, sign-off   +11.6            0          +8.9    0         0    10,203    grid via stacks and SRAM
                                                                                              straps to M8; SIGNOFF PASS
005    ad4fb13   GDS, sign-off   +27.6            0          +5.5    0         0    10,302    scan chains in clock-tree
                                                                                              order, final timing as
                                                                                              sign-off, ``scan_en``
                                                                                              budget; SIGNOFF PASS
006    fbba3dc   GDS, sign-off   +48.8            0          +8.7    0         0    10,331    one load per port, views
                                                                                              by mode, views check in
                                                                                              both modes; SIGNOFF PASS
007    7a6322c   GDS, sign-off   +22.0 (909 ps)   0          +7.2    0         0    10,387    1.1 GHz grade, pins frozen,
                                 +113.0 (1000)                                                ECO stage; SIGNOFF PASS at
                                                                                              both grades
008    7841adb   GDS, sign-off   +24.6 (909 ps)   0          +8.2    0         0    10,364    SRAM clock gates, scan drive
                                 +115.6 (1000)                                                kept through repair, ECO hold
                                                                                              on missed ends; 53.9 and
                                                                                              55.9 mW; SIGNOFF PASS at
                                                                                              both grades
009    63252df   GDS, sign-off   +31.4 (909 ps)   0          +6.7    0         0    10,405    loop reserve and cells held,
                                 +122.4 (1000)                                                hold repairs on missed ends,
                                                                                              SRAM taps trimmed, output
                                                                                              buffers; 54.4 and 56.4 mW;
                                                                                              SIGNOFF PASS at both grades
010    fec144f   GDS, sign-off   +31.9 (909 ps)   0          +7.2    0         0    10,405    1,100 spare cells in 50
                                 +122.9 (1000)                                                clusters, metal-only ECO
                                                                                              stage tried on a trial
                                                                                              change; 54.5 and 56.5 mW;
                                                                                              SIGNOFF PASS at both grades
011    ef1389c   GDS, sign-off   +33.4 (909 ps)   0          +6.2    0         0    10,372    ready flops clear one edge
                                 +124.4 (1000)                                                ahead of their logic's
                                                                                              reset, new layout with run
                                                                                              010's settings; 53.9 and
                                                                                              55.9 mW; SIGNOFF PASS at
                                                                                              both grades
=====  ========  ==============  ===============  =========  ======  ========  ===  ========  ===========================

Release 1.0
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of the release commit 57bd9e7 rebuilt the block from
synthesis and ran the whole sign-off with the release bars and the project's
own checks, in 38 minutes on this machine. It ended with::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tarakihi_olc: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every main figure within 2% of run 005's
``runs/signoff.csv``. The floorplan and scan check, the equivalence of the
routed netlist (exit 0) and both view checks passed. The rebuilt text views,
netlists and SPEF contents equal run 005's byte for byte; the GDS differs from
run 005's only in its library and structure date records, and the SPEF files
only in their ``*DATE`` lines.

Release 1.1
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of the release commit 7e4b926 rebuilt the block from synthesis and ran
the whole sign-off with the release bars and the project's own checks, in
50 minutes on this machine. It ended with::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tarakihi_olc: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every main figure within 2% of run 006's
``runs/signoff.csv``. The floorplan and scan check, the equivalence of the
routed netlist (exit 0) and both view checks passed (60 of 60 comparisons in
func and shift within 5 ps, both planted faults failing). The final DEF, the
text views and the netlists equal run 006's byte for byte; the GDS equals run
006's record for record apart from its library and structure dates, and the
SPEF files apart from their ``*DATE`` lines.

Release 1.2
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of the release commit 8671421 rebuilt the block from synthesis and ran
the whole sign-off of both speed grades with the release bars, then the
project's own checks, in 84 minutes on this machine. It ended with::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tarakihi_olc: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tarakihi_olc_1100: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every main figure of each configuration within 2% of
run 007's rows in ``runs/signoff.csv``. The floorplan and scan check, the
equivalence of the routed netlist (exit 0) and the views checks passed
(70 of 70 port-group comparisons within 5 ps, largest gap 2.80 ps, every pin where version 1.1 has it, all three planted faults failing). The final DEF, the routed netlist, the text views and the view
netlists equal run 007's byte for byte, and the SPEF files apart from their
``*DATE`` lines. CI (``.ci/run`` with an empty HOME) passed 16 of 16 steps on
a clean clone of the same commit in 9 minutes.

Release 1.3
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of the release commit c82dd6a rebuilt the block from synthesis and ran
the whole sign-off of both speed grades with the release bars, then the
project's own checks, in 95 minutes on this machine. It ended with::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tarakihi_olc: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tarakihi_olc_1100: 30 passed; not applicable: frozen, antenna, levels, faults

The goals passed with ``power_mw`` at 53.93 mW (at most 68.0) and 55.89 mW
(at most 72.0), and the record check found every main figure of each
configuration within 2% of run 008's rows in ``runs/signoff.csv``. The
floorplan and scan check, the equivalence of the routed netlist (exit 0 in
26 s) and the views checks passed (70 of 70 port-group comparisons within
5 ps, largest gap 3.60 ps, every pin where version 1.1 has it, all three
planted faults failing). The final DEF, the routed netlist, the text views and
the view netlists equal run 008's byte for byte, and the SPEF files apart from
their ``*DATE`` lines. CI (``.ci/run`` with an empty HOME) passed 16 of 16
steps on a clean clone of the same commit in 10 minutes.

Release 1.4
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of the release commit 04c8852 rebuilt the block from synthesis and ran
the whole sign-off of both configurations with the release bars and the
project's own checks, in 105 minutes on this machine. It ended with::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tarakihi_olc: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tarakihi_olc_1100: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every main figure within 2% of run 009's, the own
checks passed (floorplan and scan, routed-netlist equivalence, views 70 of 70
within 5 ps), and the final DEF equals run 009's (md5 ``1bd36517``).

Release 1.5
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of the release commit 9adfbfd rebuilt the block from synthesis and ran
the whole sign-off of both configurations with the release bars and the
project's own checks, in 106 minutes on this machine (a CI run shared the
machine for its first 35 minutes). It ended with::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tarakihi_olc: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tarakihi_olc_1100: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every main figure within 2% of run 010's, the own
checks passed (floorplan and scan, routed-netlist equivalence, views 70 of 70
within 5 ps, the spare check and its planted fault), and the final DEF equals
run 010's (md5 ``e62b82c3``). The ECO trial is not part of the release and was
not in this run. CI on a clean clone of 9adfbfd failed one step of 19: the
placement check counted the spare flops' clock pins as unclocked. cb9fc4c
allows exactly those pins in that check, which the build and sign-off do not
read, and CI (``.ci/run`` with an empty HOME) passed 19 of 19 steps on a clean
clone of 7bebb1f, which adds only that and documents, in 10 minutes.

Release 1.6
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of the release commit fd69a16 rebuilt the block from synthesis and ran
the whole sign-off of both configurations with the release bars and the
project's own checks, in 90 minutes on this machine (a CI run shared the
machine for its first 5 minutes). It ended with::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tarakihi_olc: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tarakihi_olc_1100: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every main figure within 2% of run 011's, the own
checks passed (floorplan and scan, routed-netlist equivalence, views 70 of 70
within 5 ps, the spare check and its planted fault), and the final DEF equals
run 011's (md5 ``3292eb7f``). The ECO trial is not part of the release and was
not in this run. CI (``.ci/run`` with an empty HOME) passed 20 of 20 steps on
a clean clone of fd69a16 in 9 minutes.
