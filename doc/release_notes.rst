===========================
Tarakihi-OLC release notes
===========================

Version 1.0
===========

Version 1.0 is the first release of ``tarakihi_olc`` as a hard block for the
display processor's top level. It is tagged ``v1.0`` in the repository. The
layout, the views and every figure below come from run 005: ``make final gds``
and the whole sign-off with ``--record`` on commit ad4fb13, which ended with
SIGNOFF PASS. The release commit adds documents, the run record,
``doc/compositor_loop.rpt`` and the ``SIGNOFF_FLAGS`` setting of ``make
signoff`` on top of that commit; the RTL, constraints, flow scripts and
committed views are those of ad4fb13.

The release bar is ``signoff run signoff/tarakihi_olc.toml --release`` on the
release commit, after ``make signoff`` from a clean clone has rebuilt the
block from synthesis. It compares the main figures with ``runs/signoff.csv``
within 2% and fails on any open item. Its result is recorded after the tag,
in ``runs/README.rst``.

Views
=====

``make views`` builds every view into ``build/tarakihi_olc/views/`` and writes
``manifest.txt`` with the SHA-256 sum and size of each. The text views are
committed in ``views/``, and sign-off's ``rebuilt`` check shows that they
equal the views built from the signed-off layout. The sums below are those of
run 005's build. The GDS and the SPEF files hold the date they were written in
their headers (the GDS library record, the SPEF ``*DATE`` line), so a rebuild
gives them other sums; their content is otherwise that of the build.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - file
     - bytes
     - SHA-256
   * - ``tarakihi_olc.gds`` (built)
     - 129,593,374
     - ``973129752576a59b7bc03e30d7af6c0912bbf44f550d5db8b6a27cb78e32a922``
   * - ``tarakihi_olc.lef``
     - 93,172
     - ``966c181c84771691d366b63ddf41036db3a7a6cf963fe561e3f10a9a14ba54e9``
   * - ``tarakihi_olc_ss.lib``
     - 1,525,762
     - ``f4d7d7c5b2b918a10ff6a9f688fb2ee7e094a8a2a048e4be8a9e3e44dcd3b89a``
   * - ``tarakihi_olc_tt.lib``
     - 1,590,053
     - ``08506d03bb551579b4538b38703380b77c2eff9c4523efca434d3bd41d3a3a56``
   * - ``tarakihi_olc_ff.lib``
     - 1,583,987
     - ``a28129bb4eaf163f891c09e12c49ca0ac8b03bad33a16fc8bba82e59d4855c61``
   * - ``tarakihi_olc_func.sdc``
     - 8,985
     - ``07451f678277f5becd5b881cd6bda654dc9d183520dc6992d00ba2cf1efe3ddf``
   * - ``tarakihi_olc_shift.sdc``
     - 8,277
     - ``27042b675ba94621b6d8d07103d8a4b0552e0646a34e73f16f79c1981ad2b333``
   * - ``tarakihi_olc.v`` (built)
     - 9,782,051
     - ``db6a5194b328ab24eff8188dd3f326aa03fb95a059b6be809c56567c3dcb05e3``
   * - ``tarakihi_olc_physical.v`` (built)
     - 41,679,934
     - ``a93d6a94bcc069a3a7ad6ffdac35b5221b8514278732e5d8ef496a287612a706``
   * - ``tarakihi_olc_ss.spef`` (built)
     - 135,043,843
     - ``8fe5c9223ab7bf95239c44ddd7c1b4bae83b3107bacb1673e02d29fe750ee2ca``
   * - ``tarakihi_olc_tt.spef`` (built)
     - 135,043,843
     - ``b4236b13d337fe8982d17c973dcbc163546f2f0bc9dc5172c577ffd26070af27``
   * - ``tarakihi_olc_ff.spef`` (built)
     - 135,043,843
     - ``f7504de5faf25f519f6bfbbde454fb07e12562ec10c28d71190def91de1b9d5a``

The three SPEF files hold the same extraction (the kit's rules have one
process model) and differ only in their date lines. ``tarakihi_olc.v`` is the
routed, scan-stitched netlist without tap and fill cells,
``tarakihi_olc_physical.v`` the same with them. Besides the views,
``doc/compositor_loop.rpt`` (``make loop-report``) gives the worst
``compositor_loop`` path at SS stage by stage, and ``doc/integration.rst``
the integration notes.

Checks of the views, run 005 (``make views-check``, inside ``make signoff``):

* The LEF's 571 signal pins agree with the routed DEF in layer and position,
  all on the west (249) or east (322) edge, none north or south; VDD and VSS
  on M8 and M9. A copy with ``pose_valid`` moved to the north edge fails.
* Each Liberty view, loaded alone with the hand-off SDC, times every port
  group (``s_axis``, ``pose``, ``strip``, ``pix``, ``scan``) within 5 ps of
  the flat routed layout's setup and hold slack at SS, TT and FF; the largest
  gap is 4.5 ps (``strip`` hold at SS). A copy of the SS view with one wrong
  ``pose_valid`` arc fails by 29.9 ps.

Figures
=======

All from run 005 (sign-off unless another check is named).

================================  ====================================
Figure                            value
================================  ====================================
setup slack, worst (func, SS)     +27.6 ps (clk_core)
compositor loop (func, SS)        +147.7 ps
setup slack, shift (SS)           +693.4 ps
hold slack, worst (FF)            +5.5 ps
compositor rate (bench ``rate``)  1.00 cycle per extra composite
bench strip (``workload``)        6,343 cycles (at most 8,000)
die                               266.3 x 191.7 um, 51,055 um2
synthesized / placed cells        64,586 / 72,807
utilization                       58.4%
clock skew / pin slew (TT)        33.7 ps / 34.2 ps
port skew (SS)                    18.4 ps
static IR drop VDD / VSS          0.66% / 0.58%
power at TT, bench workload       75.0 mW (56.5 mW SRAMs)
DRC / LVS                         pass / pass
equivalence, routed netlist       exit 0 (``make equivalence-final``)
SLVT share                        12.76% (``make vt-check``)
scan                              32 chains pass (``make scan-shift``)
================================  ====================================

Open list
=========

* Two mutants survive: ``u_frames.attr_req_d2`` stuck at 1, which changes the
  attribute bank select only in cycles without a returning read, and ring bank
  2's request stuck at 1, which adds idle reads. No port-level test found so
  far sees either (``doc/verification.rst``).
* Two pieces of code cannot be reached from the ports: the ``default`` arm of
  the parser's state decode and the second raster-stage entry of the strip
  control.
* The nine SRAMs are fakeram macros with typical-only timing views, a 10%
  derate and no layout. Every path into or out of an SRAM, the worst hold path
  of the block (+5.5 ps into an SRAM data pin at FF) among them, the SRAM
  power (31.0 mW of it the locked estimates) and with it the IR drop are
  estimates. The GDS holds empty cells of the macro names, and DRC and LVS
  take them as black boxes.
* The LEF abstract has no antenna data, because the kit has no antenna rules.
* The views check compares the func mode; the shift mode's port timing
  through the views is not compared.
* Power comes from an activity run without cell delays, so glitch power is
  left out.
* The SLVT share rose from 7.00% (run 004) to 12.76%: to 9.82% with the scan
  order, whose larger ``scan_en`` tree was SLVT, and then, with that tree back
  to RVT, to 12.76% with the synthesis netlist of the changed flow SDC
  (run 005). It stays under the 35% limit.
* In the picture by unit, 52,017 of 69,624 placed cells carry no unit name and
  are coloured by a vote over their nets.
* The four SRAM wrappers and their four behavioural models are near-identical
  files, one per macro type.
