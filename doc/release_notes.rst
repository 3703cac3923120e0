===========================
Tarakihi-OLC release notes
===========================

Version 1.6
===========

Version 1.6 lets no request or beat handshake at the edge where the logic
behind its port first samples a reset. The outline, floorplan, pins (the LEF
equals 1.5's byte for byte), power grid, scan ports and flow settings are
unchanged, and the layout is new. The layout, the views and every figure below
come from run 011: ``make final gds`` on commit ef1389c and ``make signoff``
with ``--record`` on the views of that layout. Versions 1.0 (57bd9e7), 1.1
(7e4b926), 1.2 (8671421), 1.3 (c82dd6a), 1.4 (04c8852) and 1.5 (9adfbfd)
stay buildable from their commits. The release commit of 1.6 is fd69a16, the
one that holds run 011's views and record; this section and the other
documents of the release follow it in later commits, which change no input of
the build, and its release run (``make signoff`` with
``SIGNOFF_FLAGS=--release`` from a clean clone, SIGNOFF PASS at 30 checks for
both grades, final DEF equal to run 011's) is recorded in ``runs/README.rst``
(Release 1.6).

What changed, and why
---------------------

* Ready flops at reset entry. ``strip_ready`` and ``s_axis_tready`` cleared
  under the same synchronized reset as strip control and the FIFO write side,
  so each was still high at the first edge where that logic sampled its reset
  (the 4th after the pin fell), and a request or beat handshaked there was
  dropped. Both now also clear from the reset synchronizer's second stage, so
  they are low at that edge, and the locked testbench checks it in every run.
  The release edges are unchanged, and ``pix_valid`` still clears at the 4th
  edge. The interface's Resets table gives the edges as built.
* CI constraint check. ``check_setup`` in the CI placement check now also
  looks for ports without an input or output delay, and ``make
  flow-ci-fault`` shows it failing on a flow SDC without the pose input
  delays. The flow reads the same SDC as before.
* Documents. The interface and the specification now say that up to six
  accepted strips can be unsent at ``width_words`` 1, which frames a fab reset
  keeps, how long a frame takes to become WAITING after a stalled header, that
  the fabric's 512 px rule is not enforced by culling, and the right E0 bound.
* The ECO trial of 1.5 ran on run 010's layout and is not part of this
  release. Its patch and configurations stay in the tree, outside the build
  and CI.

Views of 1.6
------------

``make views`` writes the sums below to ``manifest.txt``; they are those of
run 011's build. The text views are committed in ``views/``; the LEF equals
version 1.5's byte for byte. The GDS and the SPEF files hold the date they
were written in their headers, so a rebuild gives them other sums.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - file
     - bytes
     - SHA-256
   * - ``tarakihi_olc.lef``
     - 93,291
     - ``98f10e777de55a16c76bc59dd62476dda0b22a64259140b809dce4f3244d76ec``
   * - ``tarakihi_olc_func_ss.lib``
     - 1,554,204
     - ``691b7bdd5a8387528a55f523f7f25d645f8d3d2bbf148f6905c8b5b7b88a7678``
   * - ``tarakihi_olc_func_tt.lib``
     - 1,629,367
     - ``9fd0595fc61119f1e5df900da612c08b5410da96501258a5404004b088612c8c``
   * - ``tarakihi_olc_func_ff.lib``
     - 1,609,042
     - ``ac6eea51f0e2c8b1cd467414190526ebf8003aa4d21687182557e4257e8a70c0``
   * - ``tarakihi_olc_shift_ss.lib``
     - 1,554,210
     - ``75c4e46f14f779e76dafbc41172afee30f181984189f3c9bf4a3b674efdbe565``
   * - ``tarakihi_olc_shift_tt.lib``
     - 1,629,373
     - ``1a34ae50f256a1e2fa3e79c6aab74b6ce6f8c8dda18fc19f9138e05eac418db8``
   * - ``tarakihi_olc_shift_ff.lib``
     - 1,609,049
     - ``3e13cf94a34cf8bd4e5557100c47a0d835c9e1a400fdf239ebcd932a88e1800f``
   * - ``tarakihi_olc_func.sdc``
     - 9,313
     - ``626e790787b44e3dc594ca31d60554f82ae6ad3316e526b9843550c3ac1ee6b7``
   * - ``tarakihi_olc_func_1100.sdc``
     - 9,306
     - ``cd41b9a6764fbc64e5b8af4010f57568069a67aff13869bd6af9aaa178f3adc8``
   * - ``tarakihi_olc_shift.sdc``
     - 8,605
     - ``4c1f66dfce66af18ef9e0c27448b4b36b0fc68e6b1c22c22165b89b9f5578173``
   * - ``tarakihi_olc_shift_1100.sdc``
     - 8,601
     - ``2c27e0b98b73978ea4ce3f02418df8851edad55bffb54fe75959b7bb1f487b7b``
   * - ``tarakihi_olc.gds`` (built)
     - 142,379,878
     - ``5e11d830ce011cc39c9d7a7d100ca1adb7afba9d0aa32de44a56c43f3228e092``
   * - ``tarakihi_olc.v`` (built)
     - 17,345,356
     - ``50353bfa21107e429b9f5a71b70efd6344223585306c80f8aba372ae436b9ffb``
   * - ``tarakihi_olc_physical.v`` (built)
     - 49,200,135
     - ``6f5b28ab0eb31d5da9a560cf4fe539149192b616bebfb2d3b16cedee1b520164``
   * - ``tarakihi_olc_ss.spef`` (built)
     - 139,947,934
     - ``61c45ed2c808c792fa51b7333e3b1f2d8a99ff2bd345e10a82c3408ee9f81140``
   * - ``tarakihi_olc_tt.spef`` (built)
     - 139,947,934
     - ``b3f9836d21b36ac92794eada871d5169a52c580cebc72b0bb4d4dd15394416ab``
   * - ``tarakihi_olc_ff.spef`` (built)
     - 139,947,934
     - ``012164f6b3baf21e00601395cdf0bcd07eac4c40d2e38cb76895c9147e87c811``

Checks of the views, run 011 (``make views-check``): the LEF's pins agree with
the routed DEF and with ``flow/pin_locations.tcl``, and both planted LEF
faults fail. In func and in shift, at SS, TT and FF, and in func at SS at
909 ps, every port group's setup and hold slack through the views is within
5 ps of the flat layout's: 70 of 70 comparisons, largest gap 2.61 ps
(``s_axis`` hold at SS). A func and a shift view with one ``pose_valid``
setup arc 40 ps too long each fail.

Figures of 1.6
--------------

.. list-table:: Sign-off of run 011
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - power at TT, bench workload (goal)
     - 53.9 mW (68.0), 54.5 in 1.5
     - 55.9 mW (72.0), 56.5 in 1.5
   * - setup, func, SS
     - +124.4 ps
     - +33.4 ps
   * - compositor loop, SS
     - +220.6 ps
     - +129.6 ps
   * - setup, shift, SS
     - +674.9 ps
     - +583.9 ps
   * - hold, worst corner (FF)
     - +6.2 ps
     - +6.2 ps
   * - SRAM clock pin lead at SS (``make sram-taps``)
     - 37.2 to 41.9 ps
     - 37.2 to 41.9 ps
   * - static IR drop, VDD and VSS
     - 0.55%, 0.68%
     - 0.61%, 0.75%
   * - cells synthesized and placed (spares), SLVT share
     - 65,396 and 72,915 (1,078), 8.22%
     - same layout
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

Open after 1.6: the loop lost 24 ps against 1.5 with the new placement and
keeps +129.6 ps at 909 ps, above its floor; the ECO trial was not run on this
layout. The README lists the rest.

Version 1.5
===========

Version 1.5 adds spare cells for metal-only ECOs and an ECO stage that has
been tried on them. The RTL is version 1.4's (synthesis gives the same 65,648
cells), and the outline, floorplan, pins (the LEF equals 1.4's byte for byte),
power grid and scan ports are unchanged. The layout, the views and every
figure below come from run 010: ``make final gds`` on commit fec144f and
``make signoff`` with ``--record`` on the views of that layout. Versions 1.0
(57bd9e7), 1.1 (7e4b926), 1.2 (8671421), 1.3 (c82dd6a) and 1.4 (04c8852)
stay buildable from their commits. The release commit of 1.5 is 9adfbfd, the
one that holds run 010's views and record; this section and the other
documents of the release follow it in later commits, which change no input of
the build, and its release run (``make signoff`` with
``SIGNOFF_FLAGS=--release`` from a clean clone) is recorded in
``runs/README.rst`` (Release 1.5). CI on 9adfbfd failed its placement check,
which counted the spare flops' clock pins as unclocked; cb9fc4c allows exactly
those pins there, changes nothing that the build or sign-off reads, and CI
passes from 7bebb1f on.

What changed, and why
---------------------

* Spare cells. A fix found after the base layers are made could only be
  mended by a new layout. The block now carries 1,100 spare cells in 50
  clusters of 22 LVT cells (two ``DFFHQNx1``, four ``INVx1``, 14 gates of
  other kinds and two ties), placed so that every ``clk_core`` register has
  a spare of every kind within 40 um, and denser in the compositor,
  transform, rasterizer and strip control (specification, Spare cells and
  ECOs). They are fixed and dont_touch from placement on, tied low and
  unclocked, and in no scan chain, so the clock tree, scan chains, views and
  port budgets are those of a block without them. They take 121.7 um\ :sup:`2`
  and 1.2 uW of leakage at TT.
* Metal-only ECO stage. ``make metal-eco`` maps a patched RTL onto the spares
  of the released routed layout with every cell in its place and only the
  changed nets routed again, and its own sign-off configurations hold the
  base layers with ``[frozen]``. The integration notes give the procedure
  (Spare cells and metal-only ECOs). A trial change, which exists only to try
  the stage and is not part of this release, put five flops and ten gates onto
  spares and passed ``[frozen]``, equivalence, timing at both periods, DRC,
  LVS and IR (``runs/010_spares_and_eco.rst``).

Views of 1.5
------------

``make views`` writes the sums below to ``manifest.txt``; they are those of
run 010's build. The text views are committed in ``views/``; the LEF equals
version 1.4's byte for byte. The GDS and the SPEF files hold the date they
were written in their headers, so a rebuild gives them other sums.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - file
     - bytes
     - SHA-256
   * - ``tarakihi_olc.lef``
     - 93,291
     - ``98f10e777de55a16c76bc59dd62476dda0b22a64259140b809dce4f3244d76ec``
   * - ``tarakihi_olc_func_ss.lib``
     - 1,556,727
     - ``cb9ca22f86065f818e00725bad7bb82b12015196752da7c9f57d1e58c543f3b6``
   * - ``tarakihi_olc_func_tt.lib``
     - 1,629,931
     - ``3e19f5bc6f1ddc937691a7955bfb4bc54f49e8a6eb9eabb7e9d8e6d89c506de3``
   * - ``tarakihi_olc_func_ff.lib``
     - 1,604,845
     - ``2ae7ee326f76c06ffe3782fb137bf6b3375d6efbed291112fae235b0c7ad1003``
   * - ``tarakihi_olc_shift_ss.lib``
     - 1,556,725
     - ``9a00b809ce1745ac008a16ba520ad0b302d4d662351e9b4cb28e03dab3b95c5c``
   * - ``tarakihi_olc_shift_tt.lib``
     - 1,629,928
     - ``c1f521c533002283e90d157828d4e65364a66d8174e75e8202cdd77b42e79b5c``
   * - ``tarakihi_olc_shift_ff.lib``
     - 1,604,845
     - ``7c11bb9904b600c8c7576a51264569d14b440e2a61eb339ba02e59dcc42ecea1``
   * - ``tarakihi_olc_func.sdc``
     - 9,313
     - ``6c3ac37c9ead87eb97395d06b003a3d996bc46d7a5fbfd10a95c72860e28e543``
   * - ``tarakihi_olc_func_1100.sdc``
     - 9,306
     - ``91de47720497ed8cb192cfe520d1448c372ccb3c7c4e57d750c3994762589db2``
   * - ``tarakihi_olc_shift.sdc``
     - 8,605
     - ``7f94fc838b75ac3b950f346f1c487eaeaa90a34095b761fd2696bbc05b64da42``
   * - ``tarakihi_olc_shift_1100.sdc``
     - 8,601
     - ``fbbb94583c2a965a47ca13c2bbf84b1be600f0ef5dd4c47a21097f10f83cad6b``
   * - ``tarakihi_olc.gds`` (built)
     - 141,504,826
     - ``1eb23c6274113bef5207ecc6f039f16e438c5d5fe019db90581dfc7420b2885b``
   * - ``tarakihi_olc.v`` (built)
     - 17,350,141
     - ``d271fe1b945986943af7d27c48f600ca2c1d9196442f5f6ba9b1275de08dcbfa``
   * - ``tarakihi_olc_physical.v`` (built)
     - 49,061,460
     - ``4315cc2c92d4cd465d831213b97c4139fe232536b949fd031dce6fdc8e0ad665``
   * - ``tarakihi_olc_ss.spef`` (built)
     - 139,100,266
     - ``afc833adba0a6829afbadaf21f4d39cb13189e40e31f877ea555644e5971d744``
   * - ``tarakihi_olc_tt.spef`` (built)
     - 139,100,266
     - ``66ca45ddd79287d71dc73c65f6001d542e79c15134eb653bf18e11cbf79f83f7``
   * - ``tarakihi_olc_ff.spef`` (built)
     - 139,100,266
     - ``1708f7156ef259906a0c66d6252e8047ead7288e003644cb6921c5b1459a2523``

Checks of the views, run 010 (``make views-check``): the LEF's pins agree with
the routed DEF and with ``flow/pin_locations.tcl``, and both planted LEF
faults fail. In func and in shift, at SS, TT and FF, and in func at SS at
909 ps, every port group's setup and hold slack through the views is within
5 ps of the flat layout's: 70 of 70 comparisons, largest gap 2.90 ps
(``strip`` setup in shift at SS). A func and a shift view with one
``pose_valid`` setup arc 40 ps too long each fail.

Figures of 1.5
--------------

.. list-table:: Sign-off of run 010
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - power at TT, bench workload (goal)
     - 54.5 mW (68.0), 54.4 in 1.4
     - 56.5 mW (72.0), 56.4 in 1.4
   * - setup, func, SS
     - +122.9 ps
     - +31.9 ps
   * - compositor loop, SS
     - +244.4 ps
     - +153.4 ps
   * - setup, shift, SS
     - +655.5 ps
     - +564.5 ps
   * - hold, worst corner (FF)
     - +7.2 ps
     - +7.2 ps
   * - SRAM clock pin lead at SS (``make sram-taps``)
     - 40.6 to 43.0 ps
     - 40.6 to 43.0 ps
   * - static IR drop, VDD and VSS
     - 0.53%, 0.65%
     - 0.58%, 0.71%
   * - cells synthesized and placed (spares), SLVT share
     - 65,648 and 73,132 (1,100), 7.70%
     - same layout
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

Open after 1.5: a metal-only fix on the compositor loop was not tried, and by
estimate would not keep the release's loop margin; the trial ECO left hold at
FF at +2.9 ps on its own path and its flops outside the scan chains. The
README lists the rest.

Version 1.4
===========

Version 1.4 is a layout release: the RTL is version 1.3's (synthesis reads
the same text), and the outline, floorplan, pins (the LEF equals 1.3's byte
for byte), power grid and scan ports are unchanged. Four things that the flow
had decided in 1.3 now follow a written plan, and the layout, the views and
every figure below come from run 009: ``make final gds`` on commit 63252df and
``make signoff`` with ``--record`` on the views of that layout. Versions 1.0
(57bd9e7), 1.1 (7e4b926), 1.2 (8671421) and 1.3 (c82dd6a) stay buildable from
their commits. The release commit of 1.4 is the one that adds this section,
and its release run (``make signoff`` with ``SIGNOFF_FLAGS=--release`` from a
clean clone) is recorded in a later commit in ``runs/README.rst`` (Release
1.4).

What changed, and why
---------------------

* Compositor loop margin. Synthesis never saw the loop's path group in 1.3,
  because the flow SDC named its registers by their flat names, and
  timing-driven placement then moved the loop's adders to RVT while the loop
  had slack. Synthesis now builds the loop for 110 ps less than the period,
  and every repairing layout stage holds the loop's cells at LVT or faster and
  at their drive (specification, Clocking).
* Hold repair. The tree, global route and routed-hold stages padded ends that
  already met their margin (1,582, 1,160 and 19 delay cells in 1.3, most at
  ends between 10 and 25 ps). Every hold repair now pads only the ends under
  its margin and writes a trace of what it padded.
* SRAM clock taps. The nine macro clock pins landed 16 to 78 ps ahead of the
  register mean at SS against a planned 40 ps. The feed and tap buffers are
  now trimmed by cell choice, with buffers added ahead of the gate where the
  feed comes early, at the tree stage, on global routes and on the extracted
  routed layout. The macros are inside the block, so integration only sees
  the clock insertion below.
* Outputs. The ECO stage buffers outputs whose driver lies over 30 um from the
  pin, as it did inputs since 1.1; in 1.3 three outputs ran over 100 um of
  wire to their pins (``scan_out[31]`` 215 um, 226 ps slew at SS).

Views of 1.4
------------

``make views`` writes the sums below to ``manifest.txt``; they are those of
run 009's build. The text views are committed in ``views/``; the LEF equals
version 1.3's byte for byte. The GDS and the SPEF files hold the date they
were written in their headers, so a rebuild gives them other sums.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - file
     - bytes
     - SHA-256
   * - ``tarakihi_olc.lef``
     - 93,291
     - ``98f10e777de55a16c76bc59dd62476dda0b22a64259140b809dce4f3244d76ec``
   * - ``tarakihi_olc_func_ss.lib``
     - 1,552,112
     - ``6b8ac6e44dd4c24ef7d8c826b88f47e3a4c1e8915bfad68f31ef917ab4df9d9a``
   * - ``tarakihi_olc_func_tt.lib``
     - 1,634,661
     - ``d34727ecd2a676f0e88cf7605b78437c9f728427471be5d7bcd243dbc6af949c``
   * - ``tarakihi_olc_func_ff.lib``
     - 1,607,657
     - ``0f7a1db2d568fd4764fc94471cfdd542f854f336b4c78d652c749279143a4ce8``
   * - ``tarakihi_olc_shift_ss.lib``
     - 1,552,114
     - ``59a6518d0f2172d187c2bad68bc5e5224b7ce22a981739025e51a1cb0130a511``
   * - ``tarakihi_olc_shift_tt.lib``
     - 1,634,665
     - ``cb9f0c1579cdc5b5663f50a69d84aece4a1de45f35b461943e140e786051d475``
   * - ``tarakihi_olc_shift_ff.lib``
     - 1,607,658
     - ``5a23f1f805e2d1dbfb730835aac2c00b505088ff1c9413329693fb2ec52d444c``
   * - ``tarakihi_olc_func.sdc``
     - 9,313
     - ``84eeacd62db65e6f4cf782228eab074627bfd617b52172ff6d046057c63c9a0e``
   * - ``tarakihi_olc_func_1100.sdc``
     - 9,306
     - ``1b32059f3a7399554f936351d8d7abbb2d2c09bae02ec889cc607cfa273f8c13``
   * - ``tarakihi_olc_shift.sdc``
     - 8,605
     - ``a44d682490bb3ad13f49d0cc52536c897fd5bcb4fb968815d30dc103ec04d26c``
   * - ``tarakihi_olc_shift_1100.sdc``
     - 8,601
     - ``12fb39ae5c367ffd2ba32ca43b7f4be194002c2d4983e552734b893d643257e3``
   * - ``tarakihi_olc.gds`` (built)
     - 141,190,004
     - ``499862b198ef8aa47e15acaae5eaafda24d4369847d8cc1d4ea435670cc889f9``
   * - ``tarakihi_olc.v`` (built)
     - 17,246,267
     - ``09000f9d6f8818fc97fc5eac29a572adfb6f177e60f3d50b3c50d9dbcd4e4ab2``
   * - ``tarakihi_olc_physical.v`` (built)
     - 49,217,920
     - ``fe434b359ecdbb958a788cefdd46cbfa48edc3e5b7ca89a1cc3fac775f3a5602``
   * - ``tarakihi_olc_ss.spef`` (built)
     - 138,633,699
     - ``dafc8f2b99dd1db8ce0641cabaf36f4c0e7371c4f135b1e3fc7212b0fd395ecd``
   * - ``tarakihi_olc_tt.spef`` (built)
     - 138,633,699
     - ``c31b7204dd95815c084835d0d8b3abe5c7a49cc4510cab12b19567781df03e86``
   * - ``tarakihi_olc_ff.spef`` (built)
     - 138,633,699
     - ``446c3e65114489f64e48675de2aaaad6287d9c6e614d3d724c8feaba3e504c13``

Checks of the views, run 009 (``make views-check``): the LEF's pins agree with
the routed DEF and with ``flow/pin_locations.tcl``, and both planted LEF
faults fail. In func and in shift, at SS, TT and FF, and in func at SS at
909 ps, every port group's setup and hold slack through the views is within
5 ps of the flat layout's: 70 of 70 comparisons, largest gap 3.66 ps
(``s_axis`` hold at SS). A func and a shift view with one ``pose_valid`` setup
arc 40 ps too long each fail. The clock insertion that the top level balances
against rose by 4.2 ps at SS (``clk_core`` mean 260.9 ps, 256.7 in 1.3; see the
integration notes, Clocks).

Figures of 1.4
--------------

.. list-table:: Sign-off of run 009
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - power at TT, bench workload (goal)
     - 54.4 mW (68.0), 53.9 in 1.3
     - 56.4 mW (72.0), 55.9 in 1.3
   * - setup, func, SS
     - +122.4 ps
     - +31.4 ps
   * - compositor loop, SS
     - +248.6 ps
     - +157.6 ps
   * - setup, shift, SS
     - +669.0 ps
     - +578.0 ps
   * - hold, worst corner (FF)
     - +6.7 ps
     - +6.7 ps
   * - SRAM clock pin lead at SS (``make sram-taps``)
     - 38.5 to 43.6 ps
     - 38.5 to 43.6 ps
   * - static IR drop, VDD and VSS
     - 0.63%, 0.50%
     - 0.69%, 0.54%
   * - cells synthesized and placed, SLVT share
     - 65,648 and 71,920, 7.50%
     - same layout
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

Open after 1.4: the taps are trimmed at SS alone (30.2 to 44.0 ps of lead at
FF), the clock tree has 222 more buffers than 1.3's for a reason not traced,
and the outputs beside the ring macros keep up to 60 um of wire from their pin
buffer. The README lists the rest.

Version 1.3
===========

Version 1.3 lowers the block's power at both grades by gating the SRAM
clocks. Each SRAM wrapper now passes its macro's clock through a clock gate
of its own, enabled by the request flop that drives ``ce_in`` and opened by
``scan_en``, so a macro sees a clock edge only in the cycles in which it takes
a request. The function, the pipeline and every other target are those of
version 1.2, and the outline, the floorplan, the pins (the LEF equals 1.2's
byte for byte), the power grid and the scan ports are unchanged. The layout,
the views and every figure below come from run 008: ``make final gds`` on
commit 7841adb and ``make signoff`` with ``--record`` on the views of that
layout. Versions 1.0 (57bd9e7), 1.1 (7e4b926) and 1.2 (8671421) stay
buildable from their commits. The release commit of 1.3 is c82dd6a; its
release run (``make signoff`` with ``SIGNOFF_FLAGS=--release`` from a clean
clone) ended with SIGNOFF PASS at 30 checks for each grade, the record within
2% of run 008, and is recorded in a later commit in ``runs/README.rst``
(Release 1.3).

What changed, and why
---------------------

* SRAM clock gates. The fakeram views charge 1.345 pJ on every edge of a
  macro's clock whether the macro is selected or not, and the nine macro
  clock pins took 24.2 of 75.8 mW at 1.0 GHz on the bench workload, most of
  it on banks that were idle. With the gates they take 3.5 mW (3.8 of
  55.9 mW at 1.1 GHz). A production SRAM whose idle edges cost less would
  show a smaller saving, and a sustained stream, which keeps more banks busy
  than the one-strip bench workload, a smaller one too. The change was
  reviewed before the edit (DR-23 to DR-30) and is proven equal to version
  1.2's RTL apart from the macro clock pins (``make equivalence-rtl``).
* Clock taps through the gates. The tree stage taps each gate's clock pin
  from the register tree, with a buffer between gate and macro pin, and aims
  the macro pin 40 ps ahead of the register mean at SS as before. Integration
  is not affected, because the macros are inside the block.
* Scan drive kept. The setup repairs of placement, clock tree and global
  route sized scan flops below the drive that the scan swap chose for their
  loads, the compositor loop's launch among them in 1.2. Each stage now sets
  them back.
* ECO hold repair. The ECO stage pads only the ends under its 6 ps hold
  margin, and lists them in its log. In 1.2 it had padded 540 ends that
  already met the margin beside the five that missed.
* Power goals. The limits hold ``power_mw`` at most 68.0 mW at 1.0 GHz and
  72.0 mW at 1.1 GHz, and ``make power-breakdown`` sorts each grade's
  sign-off figure into power groups.

Views of 1.3
------------

``make views`` writes the sums below to ``manifest.txt``; they are those of
run 008's build. The text views are committed in ``views/``; the LEF equals
version 1.2's byte for byte. The GDS and the SPEF files hold the date they
were written in their headers, so a rebuild gives them other sums.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - file
     - bytes
     - SHA-256
   * - ``tarakihi_olc.lef``
     - 93,291
     - ``98f10e777de55a16c76bc59dd62476dda0b22a64259140b809dce4f3244d76ec``
   * - ``tarakihi_olc_func_ss.lib``
     - 1,528,996
     - ``ccda0a9f13e93d18572d4a90cd3460fe1925233c94a0485c1a029f6e1f79160b``
   * - ``tarakihi_olc_func_tt.lib``
     - 1,591,623
     - ``227643148b60e73caf3de8ffdc2e09d50bcdf844a20cb4b6ae679ba12869e40f``
   * - ``tarakihi_olc_func_ff.lib``
     - 1,586,357
     - ``a6ec3c3e2b16b69baa78c1b647677444a519d4d3b194d88fdcf2b5fc32e680fa``
   * - ``tarakihi_olc_shift_ss.lib``
     - 1,529,001
     - ``ec403a406e91a0d16eb4a6fb30580d19ab9785bd0991f4620585979a9e979913``
   * - ``tarakihi_olc_shift_tt.lib``
     - 1,591,630
     - ``b85c274f9593ced345ef6aac117aa1f2a42a4474fde628059142b586f6748bdc``
   * - ``tarakihi_olc_shift_ff.lib``
     - 1,586,358
     - ``9eea91a024dae918f9343ffe1628caed16ec983334641674cf794f3a6a4d3f02``
   * - ``tarakihi_olc_func.sdc``
     - 9,313
     - ``b022ebb0e1fa48b01da362148c098ceaee7813f7561f09c26098fa23d05fc221``
   * - ``tarakihi_olc_func_1100.sdc``
     - 9,306
     - ``2a115ed68cbd38bfaa1ebe017e2eb4ac03c9c42e47d87c1f0e2910fe211a389a``
   * - ``tarakihi_olc_shift.sdc``
     - 8,605
     - ``3c84aeee739fc4b33470d770c366701e80a388a4f3c30559b55b57de8bf50565``
   * - ``tarakihi_olc_shift_1100.sdc``
     - 8,601
     - ``1079583732b70ab33cc0dc4b73743c6e84d7681308c259ca1a2f563853064a30``
   * - ``tarakihi_olc.gds`` (built)
     - 143,241,394
     - ``5c2744028de8129ad35af588f598d9b13a9c6866c85712110d55d9b19c611091``
   * - ``tarakihi_olc.v`` (built)
     - 17,243,628
     - ``c2a73065a5126d9b34e61cdbfced3e2c7837358eb3770cd5630602c2fd07285d``
   * - ``tarakihi_olc_physical.v`` (built)
     - 49,075,495
     - ``ba3e881b5d0dc49380e827891add3c55950457cdb1d0f3110275f0e9e769d758``
   * - ``tarakihi_olc_ss.spef`` (built)
     - 139,533,992
     - ``00356db75e295fd8a87d56efc9ea2d2a1f576e45b425653c89c136139173fee5``
   * - ``tarakihi_olc_tt.spef`` (built)
     - 139,533,992
     - ``4b11fdeefb818c872cdcd5c11c600308f386c35a40fabd5049a99043332e404b``
   * - ``tarakihi_olc_ff.spef`` (built)
     - 139,533,992
     - ``0848b1f13f1a05c34c0da31bdd896202bb7570c13819af2469b7b68c775b4b04``

Checks of the views, run 008 (``make views-check``): the LEF's pins agree with
the routed DEF and with ``flow/pin_locations.tcl``, and both planted LEF
faults fail. In func and in shift, at SS, TT and FF, and in func at SS at
909 ps, every port group's setup and hold slack through the views is within
5 ps of the flat layout's: 70 of 70 comparisons, largest gap 3.60 ps
(``strip`` hold and ``pix`` setup at SS). A func and a shift view with one
``pose_valid`` setup arc 40 ps too long each fail.

Figures of 1.3
--------------

.. list-table:: Sign-off of run 008
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - power at TT, bench workload (goal)
     - 53.9 mW (68.0), 75.8 in 1.2
     - 55.9 mW (72.0), 80.0 in 1.2
   * - setup, func, SS
     - +115.6 ps
     - +24.6 ps
   * - compositor loop, SS
     - +132.7 ps
     - +41.7 ps
   * - setup, shift, SS
     - +672.9 ps
     - +581.9 ps
   * - hold, worst corner (FF)
     - +8.2 ps
     - +8.2 ps
   * - static IR drop, VDD and VSS
     - 0.65%, 0.84%
     - 0.71%, 0.92%
   * - cells synthesized and placed, SLVT share
     - 65,259 and 73,488, 8.51%
     - same layout
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

Version 1.2
===========

Version 1.2 adds a 1.1 GHz speed grade. One layout signs off at both grades:
``signoff/tarakihi_olc.toml`` with ``clk_core`` at 1000 ps, as in 1.1, and
``signoff/tarakihi_olc_1100.toml`` at 909 ps, with every other target of the
specification unchanged. The RTL, the outline, the floorplan, the pins, the
power grid and the scan plan are those of version 1.1. The layout, the views
and every figure below come from run 007: ``make final gds`` on commit
179bd1a and the whole sign-off of both configurations with ``--record`` on
commit 7a6322c, which commits the views of that layout. Versions 1.0 (57bd9e7)
and 1.1 (7e4b926) stay buildable from their commits. The release bar is
``make signoff`` with ``SIGNOFF_FLAGS=--release`` from a clean clone of the
release commit, which now runs both configurations. The release commit of 1.2
is 8671421; its release run ended with SIGNOFF PASS at 30 checks for each
grade, the record within 2% of run 007, and is recorded in a later commit in
``runs/README.rst`` (Release 1.2).

What changed, and why
---------------------

* One variable for the period. The flow SDC and both sign-off modes read
  ``clk_core``'s period from ``CLK_CORE_PERIOD``, and so do the bounds of one
  functional period (reset pins, crossings). Each grade's configuration sets
  it for its modes, the flow implements 909 ps, and the final timing runs
  each mode and corner at both periods. The 1.1 GHz configuration runs the
  bench with ``clk_core`` at 909 ps and ``clk_fab`` kept at 2.5 ns
  (``design_1100.json``).
* Closing 909 ps without an RTL change. On version 1.1's layout 88 endpoints
  in seven path classes missed 909 ps by up to 42.2 ps, and no port or SRAM
  path missed (``runs/007_speed_grade_1100.rst``). Synthesis at 909 ps and
  the flow's repair closed every class, and the SLVT share rose from 10.90%
  to 15.53%. The scan swap now gives flops with many loads a stronger scan
  twin, aimed at the loop's worst launch in 1.1 (an ``SDFHx1`` with nine
  loads), but the placement repair sized that flop back down, and the loop's
  worst launch is again such a flop (it closes with 107.9 ps to spare).
* Cell names by unit. Synthesis keeps every module while optimising across
  their borders and writes a flat netlist whose cell names begin with their
  module's instance path, so path reports, the ECO stage and the unit picture
  read the unit from the name.
* An ECO stage on the routed database. It times OpenROAD's extraction of the
  routed DEF, swaps threshold voltage inside the footprint first, then sizes,
  buffers and repairs hold below 6 ps with incremental routing. It also puts
  a buffer beside every input pin whose loads lie beyond 30 um.
* Pins frozen. The pins are placed from version 1.1's LEF, which the new LEF
  equals byte for byte, so a top level built for 1.1 keeps its routes.
* Hand-off for both grades. Func and shift SDCs at 909 ps join those at
  1000 ps, and ``make views-check`` also compares func at SS at 909 ps.
  ``make loop-report`` writes the loop's worst path at both grades
  (``doc/compositor_loop.rpt``, ``doc/compositor_loop_1100.rpt``).

Views of 1.2
------------

``make views`` writes the sums below to ``manifest.txt``; they are those of
run 007's build. The text views are committed in ``views/``; the LEF equals
version 1.1's byte for byte. The GDS and the SPEF files hold the date they
were written in their headers, so a rebuild gives them other sums.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - file
     - bytes
     - SHA-256
   * - ``tarakihi_olc.lef``
     - 93,291
     - ``98f10e777de55a16c76bc59dd62476dda0b22a64259140b809dce4f3244d76ec``
   * - ``tarakihi_olc_func_ss.lib``
     - 1,550,930
     - ``cfc4fbecdc01c403689c75c1fe5df16215103dda6717f397e17ae7934652e2aa``
   * - ``tarakihi_olc_func_tt.lib``
     - 1,582,245
     - ``be74d940ff6418b3cc5023cd8d23712a23ebd922833ae76bc72e946b3c1c7071``
   * - ``tarakihi_olc_func_ff.lib``
     - 1,574,545
     - ``68e50b71f96cfc7c964163450e302801c3fd28d472e094ec767a4b6639f4cb21``
   * - ``tarakihi_olc_shift_ss.lib``
     - 1,550,931
     - ``43dc641186afa470d562574f59621c69bcaad3a99584f2784f68aecd00fb0fa7``
   * - ``tarakihi_olc_shift_tt.lib``
     - 1,582,248
     - ``74f45b90a315151164e209bdb22ffb62a0a05fbb2e9587f93e6a8e253842a770``
   * - ``tarakihi_olc_shift_ff.lib``
     - 1,574,547
     - ``d38dcddfd258a1323cb38b3aeff6b5039d6244a29c3f5bc52950cbb14978003e``
   * - ``tarakihi_olc_func.sdc``
     - 9,313
     - ``00c414b12e34b5ac3b74136c67e8ff113cb87dca2d10f9a62effb169d0eced0b``
   * - ``tarakihi_olc_func_1100.sdc``
     - 9,306
     - ``397194125cd8013634468553ee706bce06b1d0874739c93748c0966f030ba9e3``
   * - ``tarakihi_olc_shift.sdc``
     - 8,605
     - ``c9ab785da0542a9b3866016532f05b02492c235039ea1e87b9c3da0c5254f25d``
   * - ``tarakihi_olc_shift_1100.sdc``
     - 8,601
     - ``5c7c26afaf9377b969a252d9c1077533fbd2ea843b74d4a409fb3e68e3f62c3d``
   * - ``tarakihi_olc.gds`` (built)
     - 141,113,352
     - ``d4f1f0da596ef879ccebe163e3e9ad9be10dd0c21aff113e0b0db3d509cc18d3``
   * - ``tarakihi_olc.v`` (built)
     - 17,393,234
     - ``0c30ad17cf66e498b0f99c146b3eb60059ecf51d00c1c54ece808e793ba5803d``
   * - ``tarakihi_olc_physical.v`` (built)
     - 48,976,460
     - ``5548c82d0beb4858a7b0958dfc32588ca28d51682eff33bd6b714248e0185ebe``
   * - ``tarakihi_olc_ss.spef`` (built)
     - 138,744,325
     - ``fabf2d1360fb82c3614d98eaf0b318eada2997a10e16a3b25c0a9a35225b44b5``
   * - ``tarakihi_olc_tt.spef`` (built)
     - 138,744,325
     - ``ca2de28274e0325b991ede89365da22dbc4416bf4e5b465bc42bacd86b3096c9``
   * - ``tarakihi_olc_ff.spef`` (built)
     - 138,744,325
     - ``d15487595c76691fbbd4ff3ed5f8fa2f4cee1ed97f6155d46ab8a0a33ec5444b``

The six Liberty views serve both grades. At 1.1 GHz the top level reads
``tarakihi_olc_func_1100.sdc`` and ``tarakihi_olc_shift_1100.sdc``, which
differ from the 1.0 GHz files only in ``clk_core``'s period and the bounds
that follow it (``views/README.rst``).

Checks of the views, run 007 (``make views-check``):

* The LEF's 571 signal pins agree with the routed DEF and lie where
  ``flow/pin_locations.tcl`` places them; version 1.0's LEF, with 567 pins
  elsewhere, and a copy with ``pose_valid`` on the north edge each fail.
* In func and in shift, at SS, TT and FF, and in func at SS at 909 ps, every
  port group's setup and hold slack through the views is within 5 ps of the
  flat layout's: 70 of 70 comparisons, largest gap 2.80 ps (``strip`` hold at
  SS). A func and a shift view with one ``pose_valid`` setup arc 40 ps too
  long each fail by 19.53 ps.

Figures of 1.2
--------------

All from run 007 (sign-off unless another check is named).

==================================  ==========================  ==========================
Figure                              1.0 GHz grade               1.1 GHz grade
==================================  ==========================  ==========================
``clk_core`` period                 1000 ps                     909 ps
setup slack, worst (func, SS)       +113.0 ps                   +22.0 ps
compositor loop (func, SS)          +198.9 ps                   +107.9 ps
setup slack, shift (SS)             +684.7 ps                   +593.7 ps
hold slack, worst (FF)              +7.2 ps                     +7.2 ps
compositor rate (bench ``rate``)    1.00 cycle per composite    1.00 cycle per composite
bench strip (``workload``)          6,343 cycles                6,343 cycles
power at TT, bench workload         75.8 mW (56.5 mW SRAMs)     80.0 mW (58.9 mW SRAMs)
static IR drop VDD / VSS            0.61% / 0.65%               0.65% / 0.71%
DRC / LVS                           pass / pass                 pass / pass
sign-off                            SIGNOFF PASS, 29 checks     SIGNOFF PASS, 29 checks
==================================  ==========================  ==========================

Both grades share the layout: die 266.3 x 191.7 um (51,055 um2), 65,368
synthesized and 74,652 placed cells, 58.8% utilization, clock skew 28.7 ps
and pin slew 33.1 ps at TT, port skew 12.1 ps at SS, SLVT share 15.53%
(``make vt-check``), 32 scan chains passing ``make scan-shift``, and the
routed netlist equal to the RTL (``make equivalence-final``, exit 0).

Open list of 1.2
----------------

* Two mutants survive (``u_frames.attr_req_d2`` stuck at 1, ring bank 2's
  request stuck at 1), and two pieces of code cannot be reached from the
  ports (``doc/verification.rst``).
* The nine SRAMs are fakeram macros with typical-only timing views, a 10%
  derate and no layout; every path through an SRAM, the SRAM power (31.0 mW
  of it the locked estimates) and with it the IR drop are estimates.
* The LEF abstract has no antenna data, because the kit has no antenna rules.
* Neither Liberty view has an arc on ``scan_en``.
* The views read hold up to 2.8 ps above the flat layout, within the 5 ps
  rule.
* The compositor loop's worst launch is again an ``SDFHx1`` driving nine
  loads, which the placement repair sized down from the scan swap's
  ``SDFHx2``.
* Outputs keep long wires to their frozen pins (up to 217 um); only inputs
  get a buffer at the pin.
* The ECO stage's hold repair put 540 delay cells on the way to five ends
  at 3.3 ps; which other ends it padded was not traced.
* Power comes from an activity run without cell delays, so glitch power is
  left out.
* In the picture by unit, 1,054 cells between sub-units carry only their
  parent's path, and the layout's own buffers carry no unit.

Version 1.1
===========

Version 1.1 hands the top level a timing model of each mode and a single load
and driver per port. The layout, the views and every figure below come from
run 006: ``make final gds`` on commit 77006d6 and ``make signoff`` with
``--record`` on commit fbba3dc, which ended with SIGNOFF PASS. The release
commit adds documents and the run record on top of fbba3dc; the RTL, the
floorplan, the outline and the locked limits are those of version 1.0, and
version 1.0 stays buildable from its commit, 57bd9e7. The release bar is the
same as for 1.0: ``make signoff`` with ``SIGNOFF_FLAGS=--release`` from a
clean clone of the release commit. The release commit of 1.1 is 7e4b926; its
release run ended with SIGNOFF PASS at 30 checks, the record within 2% of run
006, and is recorded in a later commit in ``runs/README.rst`` (Release 1.1).

What changed, and why
---------------------

* One load and one driver per port. Version 1.0 gave the ``pix_*`` outputs
  4 fF in func and in the flow but 5 fF in shift. Each output now has the load
  of what sits at its edge, 5 fF on the east outputs (the abutting warp
  stage) and 10 fF on ``s_axis_tready`` (wire towards the render fabric), and
  every input a BUFx4 driver, the same in the flow SDC, both sign-off modes
  and both hand-off SDCs; the interface's port table gives each figure with
  its reason. On run 005's layout this moved only the ``pix_*`` outputs in
  func (setup at SS -6.0 ps, hold +4.6 ps).
* Liberty views per mode. Six views (func and shift at SS, TT and FF) replace
  the three of 1.0, each written in a session of its own with one corner and
  that mode's sign-off constraints, ``scan_en`` held as the mode holds it, no
  driving cell, and the clock gates' timing copies, so that the registers
  behind the gates stay clocked in shift. Each mode's SDC carries the
  register arrivals measured in that mode. Neither view has an arc on
  ``scan_en``.
* The views check in both modes. ``make views-check`` compares every port
  group, setup and hold, at each corner, in func and in shift, with the flat
  timing of the same mode, within 5 ps; the planted arc is run on a func and
  a shift view. The 5.01 ps ``pix`` gap of 1.0 was a fault of the flat shift
  reference: without the clock gates' timing copies the timer stopped the
  clock at every gate with ``scan_en`` at 1, so the budgets counted from an
  ungated register whose late arrival was 3.1 ps after sign-off's reference
  (``views/README.rst``). The check now passes in both modes.
* Rebuilt from synthesis: the new flow SDC load changed the netlist, so every
  layout figure below is new (run 006).

Views of 1.1
------------

``make views`` writes the sums below to ``manifest.txt``; they are those of
run 006's build. The text views are committed in ``views/``. The GDS and the
SPEF files hold the date they were written in their headers, so a rebuild
gives them other sums; their content is otherwise that of the build.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - file
     - bytes
     - SHA-256
   * - ``tarakihi_olc.lef``
     - 93,291
     - ``98f10e777de55a16c76bc59dd62476dda0b22a64259140b809dce4f3244d76ec``
   * - ``tarakihi_olc_func_ss.lib``
     - 1,524,073
     - ``a064c11ef3001029aaf126361cb28dc7bf55d92c374cccd0c889092ef1a0e14d``
   * - ``tarakihi_olc_func_tt.lib``
     - 1,589,250
     - ``d535bf23de87341d3375fcd937c9d05f7d073a332e286a6585edc4728750e693``
   * - ``tarakihi_olc_func_ff.lib``
     - 1,576,762
     - ``43176fb5c95bf0b7a4a500e8ff93c8fd9af8b2c4335bcb7667c633cf538099ba``
   * - ``tarakihi_olc_shift_ss.lib``
     - 1,524,076
     - ``476172e2610c15a39070e19a5012101fbb51c2e4cad27fd9fe1aa81d2a9834c7``
   * - ``tarakihi_olc_shift_tt.lib``
     - 1,589,253
     - ``1bca8913bea564c9ae38832901612ea54c35a5e2f07563372b131eddafd4e216``
   * - ``tarakihi_olc_shift_ff.lib``
     - 1,576,773
     - ``4e1ffb9c60410701b79c2ad4be8a54dfa020cb673bca4efff8df2e207a9b62f2``
   * - ``tarakihi_olc_func.sdc``
     - 9,288
     - ``9b2fd7052ec4baa2a7de64cab2ce8d5ed3c1bd506f7792bb22ea51c23e445484``
   * - ``tarakihi_olc_shift.sdc``
     - 8,580
     - ``5b719beebf5aa3dc6cbbec535c47037a1de205cdeda48c9e4331e3b69b09610a``
   * - ``tarakihi_olc.gds`` (built)
     - 127,680,356
     - ``2e84e0868796a0fd075c24425c43cba1086f0500fc9f188ae85cf3dcbf6b142c``
   * - ``tarakihi_olc.v`` (built)
     - 9,787,069
     - ``289e319cb7152546b2d9a683ef04c7553b55c6f7fa73a39a9a7198ff83b26c86``
   * - ``tarakihi_olc_physical.v`` (built)
     - 41,666,685
     - ``f19cf369280f46cb37515b5422c9092e2efc279475decaa5158968b32c6cad7c``
   * - ``tarakihi_olc_ss.spef`` (built)
     - 134,543,398
     - ``6c3ffbe3686a84511e5e5ad12ac599c7cc58a92e3437b1ccb827813a9659ff9a``
   * - ``tarakihi_olc_tt.spef`` (built)
     - 134,543,398
     - ``2c7a3faf6f1aa5534ddc56107145d0dc6662cab8c53c1b8669d3fe10b5d42a0f``
   * - ``tarakihi_olc_ff.spef`` (built)
     - 134,543,398
     - ``326ff6c0041cec7addeb7cb940206391f2bb4133487569f5060b2ba7c7a34d35``

The three SPEF files hold the same extraction and differ only in their date
lines. ``tarakihi_olc.v`` is the routed, scan-stitched netlist without tap
and fill cells, ``tarakihi_olc_physical.v`` the same with them.
``views/README.rst`` says which view each top-level scenario reads.

Checks of the views, run 006 (``make views-check``, inside ``make signoff``):

* The LEF's 571 signal pins agree with the routed DEF (west 249, east 322),
  VDD and VSS on M8 and M9; a copy with ``pose_valid`` on the north edge
  fails.
* In func and in shift, at SS, TT and FF, every port group's setup and hold
  slack through the views is within 5 ps of the flat layout's: 60 of 60
  comparisons, largest gap 3.58 ps (``pose`` hold at SS). A func and a shift
  view with one ``pose_valid`` setup arc 40 ps too long each fail by
  38.89 ps.

Figures of 1.1
--------------

All from run 006 (sign-off unless another check is named).

================================  ====================================
Figure                            value
================================  ====================================
setup slack, worst (func, SS)     +48.8 ps (clk_core)
compositor loop (func, SS)        +80.8 ps
setup slack, shift (SS)           +677.0 ps
hold slack, worst (FF)            +8.7 ps
compositor rate (bench ``rate``)  1.00 cycle per extra composite
bench strip (``workload``)        6,343 cycles (at most 8,000)
die                               266.3 x 191.7 um, 51,055 um2
synthesized / placed cells        64,831 / 73,067
utilization                       58.4%
clock skew / pin slew (TT)        28.9 ps / 32.4 ps
port skew (SS)                    11.1 ps
static IR drop VDD / VSS          0.61% / 0.57%
power at TT, bench workload       74.9 mW (56.5 mW SRAMs)
DRC / LVS                         pass / pass
equivalence, routed netlist       exit 0 (``make equivalence-final``)
SLVT share                        10.90% (``make vt-check``)
scan                              32 chains pass (``make scan-shift``)
views check                       60 of 60 within 5 ps, both modes
================================  ====================================

Open list of 1.1
----------------

* Two mutants survive (``u_frames.attr_req_d2`` stuck at 1, ring bank 2's
  request stuck at 1), and two pieces of code cannot be reached from the
  ports (``doc/verification.rst``).
* The nine SRAMs are fakeram macros with typical-only timing views, a 10%
  derate and no layout; every path through an SRAM, the SRAM power (31.0 mW
  of it the locked estimates) and with it the IR drop are estimates.
* The LEF abstract has no antenna data, because the kit has no antenna rules.
* Neither Liberty view has an arc on ``scan_en``; the top level must bring
  its change between shift and capture within the 3,000 ps shift budget.
* The views read hold up to 3.6 ps above the flat layout, within the 5 ps
  rule, because their register reference is measured by the layout tool with
  no driver on the clock pins.
* The compositor loop's slack fell from +147.7 ps to +80.8 ps with the new
  synthesis netlist; its worst path starts at an ``SDFHx1`` driving nine
  loads.
* Power comes from an activity run without cell delays, so glitch power is
  left out.
* In the picture by unit, most logic cells carry no unit name and are
  coloured by a vote over their nets.

Version 1.0
===========

Version 1.0 is the first release of ``tarakihi_olc`` as a hard block for the
display processor's top level. Its release commit is 57bd9e7. The
layout, the views and every figure below come from run 005: ``make final gds``
and the whole sign-off with ``--record`` on commit ad4fb13, which ended with
SIGNOFF PASS. The release commit adds documents, the run record,
``doc/compositor_loop.rpt`` and the ``SIGNOFF_FLAGS`` setting of ``make
signoff`` on top of that commit; the RTL, constraints, flow scripts and
committed views are those of ad4fb13.

The release bar is ``signoff run signoff/tarakihi_olc.toml --release`` on the
release commit, after ``make signoff`` from a clean clone has rebuilt the
block from synthesis. It compares the main figures with ``runs/signoff.csv``
within 2% and fails on any open item. Its result is recorded in a later
commit, in ``runs/README.rst`` (Release 1.0).

Views of 1.0
------------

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

Figures of 1.0
--------------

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

Open list of 1.0
----------------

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
