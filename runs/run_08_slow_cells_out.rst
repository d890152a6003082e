Run 8: slow four-input cells out, density 0.50
==============================================

Run 8 is ``make signoff`` on a clean checkout of commit a19a6a6 (RTL of commit
57aafc9) on seven threads, in a build folder of its own. It differs from run 7
in two settings, both from run 6's worst paths: ``mux4`` and the four-input OR
family are dont-use cells, and the placement density is 0.50 instead of 0.38.
The checkout was brought forward before global routing to pick up the route
hooks of runs 7 and 8 (commits 876dd10 and b3b9725), which change no earlier
stage's inputs.

Synthesis gave 49,695 cells (nine SRAMs included) at the same cell area as the
area script (2.27 million um2 with the SRAMs); ``mux2``, ``mux2i`` and
``a211oi`` took the place of ``mux4``. Global placement took 125 s and the
placement repair (``repair_design``) 1,906 s.

================================================  =========  ==========  =========
database                                          WNS (ns)   TNS (ns)    hold (ns)
================================================  =========  ==========  =========
run 7, after the flow's placement repair          -1.11      -111.7      --
run 8, detailed placement, ideal clocks           -9.46      -756.5      --
run 8, after the flow's placement repair          -0.001     -0.0        --
run 7, after the tree and its repair              -1.94      -242.9      +0.05
run 8, after the tree and its repair              -0.23      -4.61       +0.04
================================================  =========  ==========  =========

The placement target (-0.63 ns) is met, and the tree leaves 52 endpoints
within 0.23 ns, the worst at a head's clock-gate enable. Utilization over the L
is 47.76% after placement repair (``scripts/layout/utilization.tcl``).

Run 8's post-placement repair also chose probe cells (ten, the dont-use gap of
run 7), and its global route stopped on the first one::

   [ERROR GRT-0029] Pin load_slew894/X does not have geometries below the max routing layer (met4).

They were swapped for ``sky130_fd_sc_hd__buf_8`` on the tree's database by the
same one-off script as run 7's, and the remaining stages were driven stage by
stage from the checkout at commit b3b9725, with the flow's repair after global
routing (commit 876dd10). Global routing with every call congestion-tolerant:
2,138 overflows after 30 iterations (550 on met1,
1,222 on met2, 186 on met3, 180 on met4), against run 7's 681, at the same SRAM
faces and in the AXI band. The flow's repair after global routing then brought
setup from -1.35 ns to -0.75 ns (endpoint TNS -290.6 ns, 982 endpoints) before
it stopped improving; the worst paths again end at the heads' entries and a
client's clock gate in the configuration block.

The session's time ran out here, so run 8 was stopped before detailed routing.
With the same floorplan the next pass needs the SRAM top edges between 1.1
and 2 um above a gcell boundary (run 7's record) and the W data pins above
their write-buffer macros, so that the AXI band carries less across.
