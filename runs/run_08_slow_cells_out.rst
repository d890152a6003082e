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
