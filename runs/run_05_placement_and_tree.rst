Run 5: placement repair and clock tree on the current RTL
========================================================

Run 5 is ``make detail-place`` and ``make cts`` of commit 060f919's flow on the
RTL of commit 57aafc9 (the tracker's owner rule and the read buffer's reset
window), on eight threads (six for the tree), in the main build folder.
Synthesis gave 62,473 cells, the nine SRAMs among them (run 3: 59,241; the RTL
changes of 9154cc8 and 57aafc9 added the rest).

Placement
---------

The R stage moved as in run 4 (683 flops and 2,740 cells into the band under
the R pins). Slack at the slow corner with ideal clocks and placement
parasitics:

=============================================  =========  ==========
database                                       WNS (ns)   TNS (ns)
=============================================  =========  ==========
detailed placement (``3_5_place_dp``)          -1.32      -139.8
after the flow's repair (``3_place``)          -0.04      -0.14
=============================================  =========  ==========

The repair took 258 s. The worst endpoints are two R output registers and a
head entry, each within 0.04 ns. The target of -0.63 ns is met. Utilization
over the L is 48.30% after repair (``scripts/layout/utilization.tcl``).

The SRAM pin check on this database: every ``dout`` pin is within 20.7 um of
its capture flop. The read buffer's ``din0`` pins are up to 1,307.9 um from
their launch flops (128 pins), and 72 ``din0`` pins of the queue SRAM and two
write-buffer macros are driven through logic without a launch flop. Both stand
in ``signoff/pending``.

Clock tree
----------

The SRAM clock pins were compared with their flops after the tree::

   [INFO FLW-0936] u_write_buffer.g_sram\[1\].u_sram.u_macro/clk1: moved up to net delaynet_16_clk, clock now at 3.748 ns.
   [INFO FLW-0935] SRAM clock pins: 17 moves up the tree, 9 pins delayed.

No pin is left later than its flops' mean by more than 0.15 ns (the queue's
``clk1``, 0.14 ns, is the latest); pins that ended early got one to three clock
buffers. In run 3b twelve pins were 0.2 to 1.2 ns late.

After the tree and its repair (443 hold buffers): setup WNS +0.03 ns, TNS 0,
hold +0.05 ns, with placement parasitics at the slow and fast corners. The
report's setup skew is 2.63 ns, from a queue flop at 4.04 ns to a head's clock
gate at 1.79 ns; the spread of the registers' own arrivals was not measured.

What fills the congested area
-----------------------------

Run 4's route overflowed mostly in the box from (950, 1250) to (1600, 1600) um,
between the read buffer and the north row. On run 5's repaired placement that
box holds 11,403 cells with 94,559 um2 of cell area, 41.6% of its area against a
placement density of 0.38. Of its flops, 555 belong to the sixteen heads, 122 to
the AXI front, 37 to the bank tracker and 22 to the arbiter; the other 10,600
cells are logic. The box is the heads' entries meeting the tracker's per-bank
candidate logic and the arbiter, which read every head's oldest and second
entries. This is where the next floorplan or RTL change must give the wires
room (read with a script on ``3_place.odb``; the script was not committed).

Not run
-------

Global routing was not started on this database, since no placement trial of
run 4 converged with the same settings. Detailed routing, GDS and sign-off are
not reached.
