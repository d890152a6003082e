Run 10: make signoff on a clean checkout, scan_mode held and mixed tree nets split
===================================================================================

Run 10 is ``make signoff NUM_CORES=6`` on a clean checkout of commit 4cb1b6a in
a build folder of its own. The checkout was fast-forwarded to commit 5923f08
while placement ran; that commit changes only ``flow/scripts/clock.tcl``, an
input of the tree stage alone, so every stage ran on the inputs of 5923f08.
It differs from run 8 in four ways, each from runs 8 and 9:

- scan_mode is held at 0 in the flow's SDC, as in both sign-off modes. On run
  8's tree (placement parasitics, ss) the free scan_mode gave worst slack
  -0.99 ns and TNS -168.7 ns through the reset select into clock-gate enables
  and reset pins; held, -0.67 ns and -4.2 ns, and run 9's repair after global
  routing spent its time on such a path (-1.03 ns at a client clock gate);
- the scan ports are buffered after stitching (18 buffers);
- clock sinks on tree nets that also drive buffers get a leaf buffer of their
  own (33 on this tree);
- the tree is built from clkbuf_8 and clkbuf_16 only.

Figures
-------

Synthesis gave 49,695 cells as in run 8. Slack at ss from the flow's logs:

================================================  =========  ==========  =========
database                                          WNS (ns)   TNS (ns)    hold (ns)
================================================  =========  ==========  =========
run 8, after the placement repair                 -0.001     -0.0        --
run 10, after the placement repair                -0.25      -4.67       --
run 8, after the tree and its repair              -0.23      -4.61       +0.04
run 10, after the tree and its repair             -0.11      -1.18       +0.03
run 9 (run 8's tree), global route, after repair  -1.03      -449.2      -0.53
================================================  =========  ==========  =========

TNS is the flow's total over violating endpoints. Run 9's hold figure is the
repair's, against the flow's 0.05 ns margin. The post-tree step took 434 s against run 8's 1,109 s. Global routing
overflowed 2,361 times after 30 iterations (run 8: 2,138).

Global route
------------

The stage took about 70 minutes (route 560 s, ``repair_design`` 1,315 s,
``repair_timing`` 1,521 s)::

   repair_design     1,135 slew and 18 capacitance violations, 391 buffers
   repair_timing     859 setup endpoints; final WNS -0.634 ns, endpoint TNS -1.2 ns (31 endpoints)
                     163 hold endpoints; final +0.028 ns against the 0.05 ns margin

The flow's report after the last incremental route reads -11.76 ns: the
repair's moves were legalized and rerouted, and one two-pin net
(``_13115_``, a ``nor4_4`` at y = 2,012.8 um, just above the first
write-buffer macro, to an ``and2_1`` 85 um above it) got guides spanning
2,874 um, so its slew reached 5.5 ns.

``run_10_congestion.png`` (the router's overflow report, red, and gcells with
no capacity, black) and ``run_10_global_route.png`` (cells by kind) show where
the overflow is: the AXI band above the first write-buffer macro, where the R
stage (683 flops and 1,522 cells moved there after global placement, 30,992
um2 in a box of 137,695 um2) meets the W data of the two western macros, and
the gcell row just above the macros' top faces, where cells placed against a
macro have their pins in gcells that the macro and its pins already fill.
Cells fill 38,954 um2 of the 62,400 um2 of band above that macro (x 900 to
1,300 um, taps included, 62%), against 47.8% over the whole L. On the
placed database (before the tree) a 30-iteration route of run 10 overflows
1,220 times, almost all inside the first write-buffer macro and in the gcell
row at the top faces, and only 18 times in the band, so the band fills up in
the repairs after placement. The staircases inside the first write-buffer macro are the nets that cross a
macro (run 9's record). The logic sits in the western half of the upper arm
at a density of 0.5, and the eastern half is almost empty.

Next changes that these figures call for: keep cells out of the gcell row
above each top face, give the band more height or spread the R stage over more
of it, and lower the placement density where the logic clusters.

A trial with a 220 um band (``axi_band``, north row 70 um lower) went from run
10's synthesis through the placement repair on six threads. Its detailed
placement stopped on one cell's padding check (``DPL-0011``, ``DPL-0033``), and
the same 30-iteration route of that database gave::

   database                      overflow  inside the row  top faces  band  below the row
   run 10, 150 um band             1,220          885          309      18        8
   trial, 220 um band                490          163          144      44      139

Fewer nets cross a macro, but the trial has not been taken through the tree
and the repairs after it, where run 10's band filled up, and its padding stop
is not explained, so the band stays at 150 um for now.

Detailed route
--------------

Detailed routing began on six threads: 94,397 violations after iteration 0
and 69,714 after iteration 1 (run 9: 93,661 and 67,996). The run was stopped
there, so it has no sign-off figures.
