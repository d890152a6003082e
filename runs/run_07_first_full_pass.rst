Run 7: first full pass
======================

Run 7 is the first run of the whole block through routing, GDS and the sign-off
command. It started as ``make signoff`` on a clean checkout of commit fdcc57b
(RTL of commit 57aafc9, the speed script's netlist of run 6) on seven threads,
in a build folder of its own. Synthesis, placement and the clock tree repeated
run 6 exactly (42,027 cells; -1.11 ns placed, -1.94 ns after the tree, hold
+0.05 ns).

Global route
------------

The stock global route stopped on run 6's overflow (GRT-0116). The checkout
was brought to commit 88542d4 before the stage began, whose hook makes every
global_route call congestion-tolerant::

   met1            808843        226821           28.04%             3 /  3 / 90
   met2            731524        227047           31.04%             0 /  8 / 319
   met3            541303        109172           20.17%             2 /  1 / 160
   met4            242786         36322           14.96%             0 /  3 / 112
   [WARNING GRT-0115] Global routing finished with congestion.

The 681 overflows sit in the gcells just inside the north row's top face and
the read buffer's north faces, where the SRAM pins are (``run_07_congestion.png``,
black where a gcell has no capacity). Each pin is a met4 rectangle 1.06 um tall
at the macro's edge. With the top edge placed 0.8 um above a gcell boundary,
0.26 um of every pin reaches into the gcell below, which the macro covers
completely, so the router finds no capacity at the pin. Top edges between 1.1
and 2 um above the boundary would keep the pins in the free gcell.

Antenna repair after global routing then inserted 1,302 diodes and spent over
30 minutes in the incremental route (``updateDirtyRoutes``, rerouting nets near
the overflow that cannot clear). The run was stopped there, and the remaining
stages were driven stage by stage from the checkout at commit c617ce4, which
repairs antennas only after detailed routing. From that point run 7 is no
longer a single ``make signoff``: the Makefile's stamps of the early stages no
longer match the checkout's ``flow/config.mk``.

The flow's repair after global routing was skipped in this run. Slack with
global-route parasitics fell to -5.28 ns (TNS -2,421 ns), on nets that the
resizer had sized for placement estimates::

   3.41   18.96 v _55873_/Y (sky130_fd_sc_hd__nand4_1)
   1.69   20.65 ^ _64708_/Y (sky130_fd_sc_hd__nor2_1)
  -5.28   slack (VIOLATED)

The hook now lets that repair run (commit 876dd10).

Detailed route
--------------

The post-placement repair had sized 13 buffers into probe cells
(``sky130_fd_sc_hd__probec_p_8``), whose pins and supplies reach met5, because
that step of the flow loads no dont-use list. They were swapped for
``sky130_fd_sc_hd__buf_8`` (same size and function) on the global-routed
database by a one-off script before detailed routing. The flow now sets the
dont-use list in that step (commit 0336de9).

Detailed routing began with a limit of eight iterations and one antenna round.
Its first iteration took about 17 minutes on eight threads and had reached
39,152 violations at 80%, so it was stopped and restarted with three iterations
and no antenna round (commit b3b9725).
