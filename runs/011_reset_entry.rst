011: ready ports at reset entry
===============================

Version 1.5 (run 010) let a request or a beat handshake at the edge where the
logic behind the port first samples its reset. ``strip_ready`` and
``s_axis_tready`` cleared under the same synchronized reset as strip control
and the FIFO write side, so each was still high at that edge (the 4th after
the pin fell). This run lays out the RTL of ef1389c, which clears both flops
one edge earlier from the synchronizer's second stage, with the outline,
floorplan, pins, power grid, scan ports and flow settings of run 010.

Plan
----

This section was written while the first layout of this run was being built,
from the RTL change and run 010's layout.

The change adds one input to the next state of two flops and one load to two
synchronizer stages. It could have gone in as a metal-only ECO (a NOR2 or an
AND2 from a spare cluster beside each flop), but an ECO keeps the released RTL
as it is and carries the fix as a patch in eco/, whereas this fix belongs in
the RTL from now on. A new run costs about 18 minutes and needs the same
sign-off at both grades as an ECO would, so the block is laid out again
with ``make final gds`` and no change to a flow script or setting.

The netlist changes in two gates, so we expect placement and everything after
it to move, with slack, power and cell counts within the run-to-run spread of
earlier layouts of one RTL (about 10 ps of setup, 1% of power). The spare
sites follow the new placement, and their count may change by a cluster or
two. What must hold: SIGNOFF PASS at both grades, ``make spares`` and its
planted fault, the views within 5 ps of flat timing, the pins byte-equal to
version 1.5, and the bench's new reset-entry checks in the function group.

The constraint check of CI (``flow/checks.tcl``) now also looks for ports
without a delay. It reads the same SDC as before, so it changes no layout.
