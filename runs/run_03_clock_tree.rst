Run 3: spread placement and the first clock trees
==================================================

Run 3 is a flow run of commit ea08685 (R output select off RREADY, placement
density 0.38) on seven threads, in its own build folder, through detailed
placement, the clock tree and a global route. The tree step was run twice on
the same placed database: 3a with the tree settings of ea08685, 3b with those
of ccdad7f. Synthesis gave 59,241 cells.

Placement
---------

At a density of 0.55 (runs 1 and 2) the logic packed into one cluster under
the write buffer, and a trial global route of run 1 overflowed there. At 0.38
the logic covers the strips under the write buffer and the inner corner (see
the placement picture of this run in the build folder). The L utilization is
unchanged, since it counts the same cells over the same core.

Placed slack with ideal clocks got worse: WNS -2.67 ns, TNS -124.0 ns (run 2:
-0.83 and -18.1). The worst path is still the R output, now in another form::

   5.60    5.60 v input external delay
           5.93 v axi_rready (in)
           6.97 ^ _057362_/Y (sky130_fd_sc_hd__nor2_4)        r_load
           8.28 ^ wire4838/X (sky130_fd_sc_hd__buf_8)          three wire buffers
           9.46 ^ _080077_/X (sky130_fd_sc_hd__clkbuf_4)       enable fanout
          11.68 ^ _080181_/Y (sky130_fd_sc_hd__o21ai_4)        select merged with the load
          13.95 ^ wire1989/X (sky130_fd_sc_hd__buf_6)          seven wire buffers
          14.11 v u_axi_front.axi_rdata[117]$_DFFE_PN0P_/D
                 -2.67   slack (VIOLATED)

Synthesis merged the load enable into the select between the skid and the
arrival stage, and the placer put that cone with the skid registers below the
write-buffer row while the output registers stay at the R pins above it, so
the enable crosses the macro row twice. The RTL change of ea08685 was right
in intent but is not enough. The cause to fix is the place of the skid: it
belongs in the AXI band with the output registers.

Clock tree
----------

The tree is built by our hooks (``flow/scripts/clock.tcl`` before,
``clock_post.tcl`` after): roots checked on their edges, trunk wires estimated
on met3 and met4, the SDC read again after the tree, SRAM clock pins compared
with the flops at their pins, then repair at both corners.

3a, with 120 um between trunk buffers, built 21 levels on the register tree
and 13 on the tree of clock gates and macros::

   [INFO CTS-0021]  Distance between buffers: 4 units (120 um).
   [INFO CTS-0102]  Path depth 21 - 22
      8.47 source latency u_axi_front.aw_len[5]$_DFFE_PP_/CLK ^
     -5.09 target latency g_head[2].u_head.u_gate.u_cell/CLK ^
      3.75 setup skew

A sky130hd clock buffer costs about 0.2 ns at the slow corner while 600 um of
met3 adds a few picoseconds, so the repeaters were the latency. The post-tree
repair also stopped at WNS -6.2 ns on ``scan_en`` into the ring_clk registers'
scan enables: in the flow, where ``scan_en`` is free and timed against clk,
those paths fell under the 10 ns bound of the clk-to-ring_clk crossing. 1,499
hold buffers went in, most of them for the 3.75 ns of skew.

3b, with 600 um between buffers, clock gates clustered by 8 within 150 um and
the scan ports given their own bound in the flow SDC:

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - 3a
     - 3b
   * - register tree depth
     - 21 to 22
     - 5 to 6
   * - latency range at the registers (ns)
     - 5.1 to 8.5
     - 1.9 to 4.2
   * - setup skew (report_clock_skew, ns)
     - 3.75
     - 2.58
   * - setup WNS / TNS after repair (ns)
     - -6.05 / -1,611
     - +0.05 / 0.00
   * - hold WNS after repair (ns)
     - +0.04
     - +0.04
   * - hold buffers
     - 1,499
     - 605

The SRAM comparison of 3b (rising-edge arrivals; 3a read the fall arrival by
mistake and delayed 17 clock pins) put buffers before 3 clock pins that were
0.16 to 0.58 ns early and left 12 pins that are 0.20 to 1.22 ns late against
their flops, which the script only reports. A late SRAM clock helps read
capture and costs write setup; those pins are open for the next tree.

The skew of 2.58 ns is still far above the 2% of the period (0.25 ns) that
sign-off allows at port registers. The AXI registers at the north edge are
reached last, 3 mm from the root at the notch edge.

Global route
------------

The global route of 3a ran for 3 hours and 6 minutes on seven threads without
finishing its second round of 30 extra iterations, and was stopped. It printed
no overflow figure before it was stopped. A diagnostic global route of 3b's
database (``global_route -congestion_iterations 5 -allow_congestion``, seven
threads) disabled the non-default rules of most gated clock nets to relieve
congestion and was still iterating after 33 minutes and more than 100 extra
iterations, again without an overflow figure. The congestion report and map of
a finished global route are still to come; the next step is to make the
router stop early (fewer iterations) and read where the overflow lies, before
any change to density, layer adjustments or the clock gates' 256 small trees.

What was not run
----------------

Detailed routing, GDS and the sign-off command on a layout were not reached.
