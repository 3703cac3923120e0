006: one load per port, views by mode
=====================================

Version 1.0 gave the ``pix_*`` outputs 4 fF in the func sign-off mode and the
flow but 5 fF in shift, and its hand-off had one Liberty view per corner,
written with ``scan_en`` free, through which the shift mode missed the views
check's 5 ps rule (``pix`` setup 5.01 ps high at SS, hold up to 75 ps low).
This run sets one load and one driver per port, writes the views per mode,
compares both modes, and signs off a layout rebuilt from synthesis.

==========  ========  ===========================================================
Step        Commit    Change
==========  ========  ===========================================================
loads       77006d6   5 fF on every east output and 10 fF on ``s_axis_tready``
                      in the flow SDC and both sign-off modes; the layout of
                      this run
views       82f6ce5   Liberty views per mode, each mode's register arrivals in
                      its hand-off SDC, the clock gates' timing copies in the
                      view and flat sessions, the views check in both modes
this run    fbba3dc   the views of this layout committed; whole sign-off
==========  ========  ===========================================================

``make final gds`` with ``THREADS=8`` took 17 minutes from an empty build
folder, and ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
on fbba3dc took 38 minutes: SIGNOFF PASS, 29 checks; the floorplan and scan
check, the equivalence of the routed netlist (exit 0 in 25 s) and both view
checks passed. What 82f6ce5 changes is read only by the view steps and their
checks, so the layout of 77006d6 stands for that commit; the views built from
it equal the committed ones byte for byte.

Loads and drivers
-----------------

Each output's load now comes from what sits at its edge (the interface's port
table): the warp stage abuts the east edge, so ``pix_*``, ``strip_ready`` and
``scan_out`` see one register or buffer input and at most about 23 um of M4,
5 fF; ``s_axis_tready`` goes towards the render fabric across the die, 10 fF.
BUFx4 drives every input. The figures are the same in the flow SDC, in
``func.sdc`` and ``shift.sdc``, and in both hand-off SDCs. Sign-off's ``sdc``
check passes them against the locked loads (at least 4 fF on ``pix_*`` in
func, 5 fF elsewhere).

On the same layout (run 005's) the change moved only the ``pix_*`` outputs in
func, by sign-off's ``timing`` checks before and after (ps, worst over the
group's endpoints):

====================  ========  ========  =======
``pix_*`` outputs     before    after     change
====================  ========  ========  =======
setup, SS             237.13    231.12    -6.01
hold, SS              98.64     103.27    +4.63
setup, FF             414.75    411.78    -2.97
hold, FF              45.27     47.54     +2.27
====================  ========  ========  =======

Every other port slack, and every shift slack, was unchanged to 0.01 ps. The
flow SDC's new load also changed the synthesis netlist (64,586 to 64,831
cells), so this run's layout differs from run 005's throughout. Port slack
by group in the flat timing that the views check uses, run 005's layout
(before) against this run's (after), in ps:

=======  ======  ======  =================  =================
mode     corner  group   setup              hold
=======  ======  ======  =================  =================
func     SS      s_axis  872.91 to 868.72   33.37 to 25.47
func     SS      pose    167.94 to 158.50   56.34 to 33.23
func     SS      strip   216.01 to 206.40   46.26 to 56.03
func     SS      pix     200.95 to 211.05   76.86 to 53.26
func     SS      scan    209.31 to 205.79   46.12 to 52.24
func     FF      s_axis  1,097.40 to        10.80 to 10.92
                         1,090.74
func     FF      pose    292.01 to 279.97   16.44 to 12.01
func     FF      strip   350.62 to 334.91   19.35 to 22.99
func     FF      pix     371.03 to 369.04   28.25 to 20.07
func     FF      scan    344.21 to 344.90   14.68 to 16.17
shift    SS      scan    6,705.96 to        46.12 to 52.24
                         6,624.32
=======  ======  ======  =================  =================

The other shift groups moved as in func, since their paths and hold budgets
are the same, except ``strip`` setup at FF (-2.31 ps in shift against
-15.71 ps in func) and ``scan`` setup at FF (-26.33 ps), whose worst paths
differ between the modes. The worst ``pix`` setup path is the
``pix_ready`` input into the skid buffer's clock gate, which no load touches;
the ``pix`` outputs alone read, by sign-off, 218.33 ps setup and 110.34 ps
hold at SS (run 005: 237.13 and 98.64).

Views by mode and the ``pix`` gap
---------------------------------

The 5.01 ps gap came from the flat reference, not from the views. The views
check timed the flat shift mode with the kit's sequential Liberty, in which
the ICG passes its clock edge only under a condition on ``ENA`` and ``SE``;
with ``scan_en`` held at 1 the clock stopped at every gate and 30,526
endpoints were unconstrained. The mean clock arrival then counted only the
ungated registers, and the budget reference at SS was
``u_back.u_rasterizer.busy_q`` (late arrival 282.39 ps) in place of
sign-off's ``u_back.u_scanout.data_q[257]`` (279.28 ps). The flat ``pix``
setup slack (``pix_ready`` to ``clockgate$_1/ENA``) read 6,597.84 ps, where
sign-off's own shift timing of run 005 gives 6,600.95 ps: the 3.1 ps by which
the shift gap exceeded the func gap (+1.9 ps). The hold gaps had the same
cause, since the flat timing met its worst hold paths at clock gate enables.
The flow's final timing already read the clock gates' timing copies, which
drop that condition, as sign-off's own copies do; the views and their check
did not.

82f6ce5 gives the view sessions and the flat sessions those copies, writes a
func and a shift view at each corner with that mode's sign-off constraints
(``scan_en`` at 0 and at 1), and measures each mode's register arrivals in
the session of its view. On run 005's layout (a probe, before this run) the
flat shift ``pix`` setup at SS then read 6,600.95 ps, sign-off's figure, and
every group of both modes at every corner was within 4.5 ps.

This run's views check (``make views-check`` inside ``make signoff``), view
minus flat slack in ps, smallest to largest over the five groups:

=======  ======  ================  ================
mode     corner  setup             hold
=======  ======  ================  ================
func     SS      -0.69 to +1.68    +1.83 to +3.58
func     TT      -0.35 to +1.38    +1.37 to +2.73
func     FF      -0.44 to +0.88    +0.96 to +2.04
shift    SS      -0.69 to +1.68    +1.83 to +3.58
shift    TT      -0.27 to +1.38    +1.37 to +2.73
shift    FF      -0.44 to +0.82    +0.96 to +2.04
=======  ======  ================  ================

All 60 comparisons pass; the LEF check passes with 571 pins. The planted
``pose_valid`` arc fails in the func and in the shift view at SS, each by
38.89 ps, and the planted north pin fails the LEF check. Neither view has an
arc on ``scan_en``, which each mode holds constant; the 1.0 views had four.

Sign-off figures
----------------

==================================  ==========  ==========
Figure                              run 005     run 006
==================================  ==========  ==========
setup slack, func SS                +27.6 ps    +48.8 ps
setup slack, shift SS               +693.4 ps   +677.0 ps
hold slack, worst (FF)              +5.5 ps     +8.7 ps
compositor loop, SS                 +147.7 ps   +80.8 ps
synthesized cells                   64,586      64,831
placed cells                        72,807      73,067
cell area, um2                      12,823      12,834
SLVT share (``make vt-check``)      12.76%      10.90%
power at TT, bench workload         75.01 mW    74.94 mW
IR drop VDD / VSS                   0.66/0.58%  0.61/0.57%
port skew, clk_core SS              18.4 ps     11.1 ps
clock pin slew, TT                  34.2 ps     32.4 ps
wire length                         672,237 um  673,871 um
==================================  ==========  ==========

The loop's worst path (``doc/compositor_loop.rpt``, ``make loop-report``)
now launches from ``u_back.u_compositor.acc_q[6]``, an ``SDFHx1`` whose
``QN`` drives 9 loads (9.2 fF) with a 151 ps slew and takes 154 ps, then
runs through six full adders; in run 005 the worst loop launch took
143 ps. The loop stays in one cycle with 80.8 ps to spare, and the bench's
rate is 1.00 cycle per extra composite. ``make scan-shift`` passes through
all 32 chains (30 x 546 or 547 on ``clk_core``, 2 x 527 on ``clk_fab``),
and ``make clock-check`` passes.

Sign-off report excerpt::

  PASS  rebuilt      9 of 9 items passed, 4 s
  PASS  slack        36 of 36 items passed, 376 s
  PASS  sdc          21 of 21 items passed, 954 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS tarakihi_olc: 29 passed; not applicable: frozen, antenna, levels, faults, record
