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

The route stopped after four iterations (``-droute_end_iter 3`` counts from
zero)::

   [INFO DRT-0199]   Number of violations = 60578.
   [INFO DRT-0199]   Number of violations = 37140.
   [INFO DRT-0199]   Number of violations = 35598.
   [INFO DRT-0199]   Number of violations = 11141.

Of the 11,141, 7,706 are shorts and 3,377 metal spacing, 8,465 on met1, and
8,934 lie in the logic strip between the north row and the inner corner; 2,038
are in the AXI band. The antenna check after routing found 657 nets and 751
pins over the ratio (no repair in this run).

Final step and GDS
------------------

The flow's final step stopped when it deleted the routing obstructions before
writing the DEF for the GDS::

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

They are the database's own obstructions on every layer over the notch,
outside the L-shaped die. A hook now releases them first (commit 76b5e1c); the
final database is written before the deletion and keeps them. With it the final
step, extraction and the GDS (135 MB) completed. Slack with extracted
parasitics at the slow corner is -5.67 ns (TNS -2,206 ns), since no repair ran
after the tree.

Pictures: ``routed.png`` (whole block) and ``run_07_inner_corner.png`` (the
inner corner, 1,000 x 900 um), cells by kind.

Sign-off
--------

``signoff run signoff/tomelloso_mc.toml -j 7`` in the run's checkout, beside
``make own-checks``. When this record was written, these had reported:

Passed: design, size, structure, equiv, placement, crossings, grid, bench,
parasitics, corners, power, coverage, macros, exceptions, constrained, sdc
and ir. Failed:

- slack: setup -5.97 ns at ss in func (1,419 endpoints), hold -0.29 ns at ss
  and -0.15 ns at ff (arbiter to the write buffer's ``csb1``);
- electrical: 3,910 pins over the 0.75 ns slew limit at ss, 20 over
  capacitance, 7 scan ports without a buffer;
- clocks: port-register skew 1.23 ns (limit 0.5), clock slew 449 ps at tt on
  48 pins;
- antenna: 657 nets;
- routing: 2,408 met1 and 784 met2 spacing violations, cut spacing, shorts;
- gatesim: every run stops at cycle 104 on the synthesized netlist, with a
  read of a line that no write made, while equiv passes.

DRC, LVS, mutants, rtl, levels, goals, faults and record were still running.
Our own checks: scan shift through the nine chains of ``6_final.v`` passes
(328 s), the four-state reset run passes, the row-hit figure is 98% at depths 2
to 6, utilization over the L is 48.71%; the layout rules fail (2,550 clock-trunk
segments below met3 outside pin access, longest 452.5 um, and two signal
segments on reserved met4 tracks) and the SRAM pin check fails (240 distances
over 120 um, longest 1,175.7 um).

What was not done
-----------------

The run is not a single ``make signoff``: its route stages were changed and
driven stage by stage. No repair ran after the clock tree, antennas were not
repaired and detailed routing stopped with violations, so the sign-off figures
describe this first pass only.
