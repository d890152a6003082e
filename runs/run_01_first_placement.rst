Run 1: first placement of the full RTL
======================================

The first full RTL (``HEAD_DEPTH`` 4) went through synthesis, the L-shaped
floorplan, global placement, ``repair_design`` and detailed placement, with
eight threads. Synthesis gave 63,825 cells (the delay-mapping ABC script, about
1.7 times the cells of a plain area mapping, which counted 39,682).

Figures at the slow corner after detailed placement, ideal clocks::

   tns max -70.04
   wns max -2.13
   Design area 2517980 um^2 36% utilization.   (of the bounding box)

Over the L-shaped core (5,207,150 um2) the same area is 48.4%.

The worst path ran from ``axi_rready`` to ``u_axi_front.axi_rdata[108]``:
RREADY selected between the R skid and the beat arriving from the read
buffer, whose capture flops sit at the macros in the lower arm, so the
selected data then crossed the die through ten buffers (3.3 ns) to the R pins
on the north edge::

   5.60  input external delay
   10.27 v _083998_/Y (sky130_fd_sc_hd__a221oi_4)
   13.57 v u_axi_front.axi_rdata[108]$_DFFE_PN0P_/D
   -2.13 slack (VIOLATED)

The next paths were the enqueue into the heads (+0.59 ns after repair) and
the reset tree.

Fix: an arrival register stage between the read buffer and the R skid, with
the skid and the issue limit raised from three to four beats, so that RREADY
only selects among flops near the R pins. ``HEAD_DEPTH`` was set to 2 for the
next run, since the cell count was well above the estimate of about 33,000 and
depth 2 comes nearest; the bench figures at depth 2 equal those at depth 4,
because the tracker reads only the two oldest entries of each head.

Not checked in this run: hold (no clock tree), routing, scan shift timing.
