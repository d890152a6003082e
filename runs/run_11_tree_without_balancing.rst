Run 11: 220 um AXI band, clock tree without the builder's latency balancing
============================================================================

Run 11 is ``make signoff NUM_CORES=8`` on a clean checkout of commit f896d00
in a build folder of its own, fast-forwarded to commit 9f53d42 before the tree
stage. Between the two, commit 2dea84d changed only the tree scripts
(``flow/scripts/clock.tcl``, ``flow/scripts/clock_post.tcl``), and commit
9f53d42 restored ``flow/scripts/padding.tcl`` to its content of f896d00, so the
placement stages ran on the inputs of 9f53d42 and the tree ran twice: first
with the tree settings of f896d00, then with those of 2dea84d. The run was
ended by the loss of its machine while the repair after global routing ran;
it reached neither detailed routing nor the sign-off command, and none of its
databases survived.

Against run 10 it changes:

- the AXI band is 220 um deep instead of 150 um (run 10's placed-database
  trial, recorded with run 10);
- detailed placement runs again after ``improve_placement`` in the padding
  step. Run 10's flow left one padded ``a22oi_1`` unlegalized there
  (``DPL-0033``); with the extra pass the detailed placement's HPWL is
  3,262,163 um against 3,261,171 um before it;
- detailed routing is bounded to iterations 0 to 4, and antenna repair after
  detailed routing is skipped, so that one ``make signoff`` fits in a working
  day (runs 9 and 10 took about 25 minutes an iteration at six or seven
  threads and did not converge);
- the tree is built with ``-no_insertion_delay`` and the early clock gates
  are delayed (commit 2dea84d).

Placement
---------

Synthesis gave 49,695 cells as in runs 8 and 10. The placement resizing step
(``repair_design``) took 1,805 s; cell area after it was 2,482,300 um2.
Detailed placement took HPWL from 3.37 million to 3.26 million um. After the
placement repair: WNS -0.228 ns, endpoint TNS -0.6 ns over 4 endpoints, at ss
with ideal clocks.

First tree: the builder's latency balancing
-------------------------------------------

With the tree settings of f896d00 the builder balanced the latency of the
register tree against the macros' and gates' branches. Its own lines::

   [INFO CTS-0036]     inserted 78 delay buffers

and it put nine ``clkbuf_16`` (about 2 ns together) in front of the register
tree. Clock arrival at ss (a script that lists the arrival at every clock
gate and register, not committed): register median 5.49 ns; the registers
behind the client heads' clock gates 3.88 to 4.47 ns, their gates' CLK pins
2.4 to 2.9 ns. The repair after the tree started at -3.50 ns over 1,043
endpoints and stood at -1.89 ns after more than 1,600 iterations, when it was
stopped. The worst paths ran from the AW registers of the AXI front end
(``aw_id``) to the head enables and the oldest-entry flops, with about 11 ns of
logic on long wire chains, launched by a late register and captured behind an
early gate.

Two trials on that placement, each in a folder of its own:

================================================  ===============  ===============  ===========
tree                                              before repair    after repair     endpoints
================================================  ===============  ===============  ===========
balanced (f896d00)                                -3.59 / -1,237   stopped, -1.89   1,043
balanced, early gates delayed (964 clkbuf_2)      -2.51 / -282     not run          --
``-no_insertion_delay``                           -1.963 / --      -0.178 / -0.2    71, then 1
================================================  ===============  ===============  ===========

(WNS / TNS in ns at ss, placement parasitics.) Without the balancing the
register median is 3.32 ns, hold is met after the repair with 367 buffers, and
the stage takes 451 s. The gated branches then arrive 0.59 to 1.80 ns after the
median of the ungated registers. A third trial moved the late gates up the
tree (1,163 moves): the gate offsets came to -0.20 to +0.78 ns, but the upper
tree nets were loaded, registers reached 5.77 ns and 445 endpoints failed
(-2.06 ns), so it was not kept.

Second tree: commit 2dea84d
---------------------------

The tree stage ran again on the same placement with ``-no_insertion_delay``.
The step for clock gates found no early gate to delay (0 buffers), moved two
SRAM clock pins and delayed ten. After the repair: -0.178 ns; after the
tree's detailed placement: WNS -0.28 ns, TNS -0.69 ns, hold +0.05 ns.

Global route
------------

The global route took 1,232 s and ended with 4,367 overflows (met1 1,011,
met2 1,798, met3 800, met4 758) and 6.62 million um of wire, against 5.80
million um in run 10. The overflow moved: in run 10 it sat in the AXI band above
the first write-buffer macro; in run 11 it sits below the queue macro and in
the channel between the queue macro and the first write-buffer macro, where the
deeper band pushed the logic of the west half into a denser strip, and on
gcells over the queue macro that have no capacity. The run was lost during the
repair that follows the global route; its map was not kept.

Run 12 repeated run 11 on a clean checkout of 9f53d42 (12 threads) and gave
the same global route to the unit: 4,367 overflows and 6,621,647 um of wire.
Its repair after global routing stood at -2.55 ns over 1,261 endpoints after
200 iterations, and the run was stopped.

Trial: the 150 um band on the new tree
--------------------------------------

A clean checkout of 9f53d42 with only the band set back to 150 um
(``make grt NUM_CORES=3``, a build folder of its own) gave, on the same tree
settings:

==================================  ============  ============
figure                              220 um band   150 um band
==================================  ============  ============
TNS after the tree (ns, ss)         -0.69         -0.16
global-route overflow               4,367         2,164
global-route wirelength (um)        6,621,647     5,719,589
==================================  ============  ============

Diagnosis and next step
-----------------------

The tree of 2dea84d removes the setup failures that the balancing caused
(-3.50 ns to -0.28 ns at the tree's end), but the clock gates are not
balanced: the gated branches stay 0.59 to 1.80 ns late and the flow's repair
absorbs the difference. The 220 um band moved the congestion rather than
removing it, and doubled it at global route. The band goes back to 150 um,
and run 13 takes that floorplan with the tree of 2dea84d through every stage
in one ``make signoff``.

Run 10 after its record
-----------------------

Run 10's detailed route went on after its record: 94,397, 69,714, 65,862 and
37,502 violations after iterations 0 to 3, and 35,619 at 30% of iteration 4
when its machine was lost.
