Run 13: make signoff end to end on a clean checkout
====================================================

Run 13 is ``make signoff NUM_CORES=12`` on a clean checkout of commit c465cbe
in a build folder of its own, started at 13:44 and left to run without
intervention. It is the first run in which every stage, from synthesis to the
GDS, the sign-off command and our own checks, ran in one ``make`` call. Its
flow differs from run 11's in one setting: the AXI band is back at 150 um.
Detailed routing is bounded to iterations 0 to 4 and antenna repair after it
is skipped (commit f896d00), so the layout is known to be dirty. The purpose
of the run is a figure for every check.

Placement and tree
------------------

Synthesis gave 49,695 cells (nine SRAMs included). The stage times at 12
threads were: global placement 109 s, placement resizing 981 s, detailed
placement 124 s, placement repair 165 s, tree 224 s. Detailed placement took
HPWL from 3.28 million to 3.18 million um. After the placement repair the
flow's report gives WNS -0.16 ns and TNS -2.46 ns at ss with ideal clocks
(target -0.63 ns).

The tree step's own lines::

   [INFO FLW-0922] Clock root clk at (1627.9, 985.0) on the notch edge.
   [INFO FLW-0943] Clock clk: 5474 registers outside gated branches, median arrival 3.471 ns.
   [INFO FLW-0943] Clock ring_clk: 182 registers outside gated branches, median arrival 1.368 ns.
   [INFO FLW-0945] Clock gates: 316 gates; gated registers from 0.388 to 1.450 ns off their clock's median before, 0.388 to 1.450 after 0 buffers.

The gated registers sit 0.39 to 1.45 ns off the median of the ungated
registers, and no early gate was found to delay. The repair after the tree found 56 setup
endpoints and ended at -0.128 ns (one endpoint, ``u_arbiter.err_len[1]``);
1,171 hold endpoints were fixed with 205 buffers. The flow's report at the end
of the stage, after the tree's detailed placement, reads WNS -1.76 ns and TNS
-13.88 ns, on a path from ``g_head[3].u_head.oldest`` to the same
``err_len`` register.

Global route
------------

The stage took 2,147 s::

   global_route      2,164 overflows after 30 iterations, 5,719,589 um of wire
   repair_design     1,130 slew and 20 capacitance violations, 399 buffers in 1,036 nets
   repair_timing     193 setup endpoints, final WNS -1.045 ns, endpoint TNS -1.1 ns (2 endpoints, axi_rdata[97])
                     105 hold endpoints, final -0.027 ns against the 0.05 ns margin (1 buffer)
   final report      WNS -1.70 ns, TNS -21.63 ns after the last incremental route

``run_13_congestion.png`` is the router's overflow report after the repair's
incremental route (red: overflow, black: gcells with no capacity) over the
outline. The overflow sits over and above the first write-buffer macro. Of
the 54 nets that cross three or more of its gcells with no capacity, 21 are
that macro's ``din0`` and ``wmask`` nets, whose drivers or wire buffers the
repair put in the logic strip below the macro, up to 1,200 um to the east; 32
of the other 33 have a pin in the cell row right above the macro's top face,
whose gcells straddle the macro edge and have no capacity. The rest of the
overflow is the AXI band above the same macro, where those buffers and the
band's own cells meet. ``run_13_global_route.png`` shows the cells after
global routing.

Detailed route
--------------

The route took 95 minutes at 12 threads (iterations 0 to 4 took 14, 13, 13,
28 and 24 minutes). Violations after each iteration: 91,603, 67,230, 63,884,
35,927 and 27,129. The router's table after the last one::

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing         44      0      2      0      9      0      0      0
   Metal Spacing        0   3306      0   1680      0    505      0    150
   Min Hole             0      3      0      1      0      0      0      0
   NS Metal             0      2      0      0      0      0      0      0
   Short                0  13277     21   6677      2   1125      2    323

The report lists 15,727 markers; 10,814 of them lie in one 400 um square,
x 800 to 1,200 um and y 2,000 to 2,400 um, which is the AXI band above the
first write-buffer macro, where global routing overflowed. The next largest
groups are in the west of the logic strip (2,299 and 1,262 markers). Wire
length is 4.57 million um, 543,627 vias, nothing on met5.

Finish and GDS
--------------

Fill, the final report and the GDS took about 7 minutes. The flow's final
report, on its own extraction, reads WNS -2.79 ns and TNS -51.61 ns at ss;
cell and macro area is 2,552,392 um2. The merged GDS is 138 MB and KLayout
found a GDS cell for every LEF cell.

Sign-off
--------

``signoff run signoff/tomelloso_mc.toml -j 7`` ran in the run's checkout as
part of ``make signoff`` and took 40 minutes, most of it the KLayout rule deck.
Its last line::

   SIGNOFF FAIL tomelloso_mc (not signed off): 18 passed; failed: gatesim, structure, levels, goals;
   open: routing, antenna, drc, lvs, slack, clocks, electrical, record;
   not applicable: lock, frozen, rebuilt, faults

``lock`` had nothing to compare in the run's build folder. ``gatesim`` (24 of
24 runs on the synthesized and final netlists), ``levels`` and ``goals``
failed only because the pending list still carried rows for them from run 7;
those rows are gone.

=============  ==========================================================================
check          run 13
=============  ==========================================================================
slack          setup -5.08 ns at ss in func, 208 of 17,514 endpoints, TNS -110 ns; every
               other mode and corner met, hold met everywhere (worst +0.019 ns)
electrical     2,606 pins over the slew limit at ss (worst 9.82 ns), 46 over capacitance
clocks         port-register skew 0.81 ns (limit 0.5); clock slew 221 ps at tt on 30 pins
antenna        748 nets (worst ratio 1,226 against 400)
routing        7,272 shorts; 10,325 met1 and 5,234 met2 short markers; no open net
drc            4,601 markers over 14 rules (m1.2 2,623, m2.2 1,203, m3.2 316)
lvs            247 shorts; 3,723 wires touching a 1 kbyte SRAM's inner met1;
               460,975 instances, 57,598 nets and 765 ports compared
structure      9 scan_in ports with a second driver, 9 undriven pins
record         no ``runs/signoff.csv`` yet
=============  ==========================================================================

``runs/signoff.csv`` was then written from run 13's build with
``signoff run --record --only bench,size,placement,routing,power,slack,exceptions,constrained,record``;
in that run the record check found nothing failing (it failed only on its
pending row, which is gone).

The worst setup path runs from ``u_write_buffer.wb_done`` through a
``buf_16`` that drives 1,201 fF to an ``o21ai_0`` whose output slew is 3.7 ns
(11.8 ns of delay) into ``u_axi_front.line_free_map[21]``. That net was one of
the nets routed over the first write-buffer macro at global route; the detailed
router took it around. Paths of this kind, not logic depth, make the setup
miss, and no repair runs after detailed routing.

The structure failure is a flow fault. The scan-in port buffers were added by
moving the port to a new net and leaving the buffer to drive the old one,
which kept the port's name, so the written netlist shows the buffer driving
the input port. Our scan shift simulation passed on the same netlist, so it
does not see a second driver on a scan input port; that is a weakness of the
check, not yet explained or fixed. The stitching now keeps the port on its own net (commit 6eb7c3d); on the
placed database of a checkout with that change no buffer output lands on a
``scan_in`` port (9 before).

Our own checks
--------------

``make own-checks`` ran after the sign-off command on the final database:

=====================  ======  ================================================================
check                  result  figure
=====================  ======  ================================================================
scan shift             pass    9 chains shift intact at 40 ns (eight of 1,024 flops, one of 182)
four-state reset       pass    control outputs known for 1,000 cycles after reset
row-hit at depths 2-6  pass    98.0% at every depth (limit 90%)
layout rules           fail    1,785 clock-trunk segments below met3 outside pin access on 734
                               nets (longest 45.2 um); 6 signal segments on reserved met4
                               tracks; padding holds
utilization            pass    49.13% over the L
SRAM pins              fail    292 of 415 distances over 120 um, longest 1,291.5 um
=====================  ======  ================================================================

Of the 200 SRAM pin distances that the script lists, 125 are read-buffer
``din0`` pins far from the ``decode_data`` flops that launch them, 68 are
``din0`` pins of the queue and the write buffer driven through logic with no
launch flop, and 7 are read-buffer ``dout1`` pins. Run 7 had 2,550 trunk
segments below met3, the longest 452.5 um.

Diagnosis and next steps
------------------------

Every check now has a figure, and the misses share one cause more than any
other: the AXI band above the first write-buffer macro. Global routing
overflows there, detailed routing leaves most of its violations there, and
the worst setup paths run through nets detoured there. In order:

- give the first write-buffer macro's ``din0`` nets a path that does not
  cross it. Their drivers and wire buffers sit in the logic strip below or far
  to the east; the write data should be registered in the band above the
  macro's port-0 face, which is also the SRAM pin finding for the write
  buffer and needs an RTL change with this report as its reason;
- keep cells out of the row whose gcells straddle the macros' top edges, so
  that the pins there can be reached (32 of the 54 nets over the macro);
- a timing repair after detailed routing, and antenna repair once the route
  converges;
- the clock gates (0.39 to 1.45 ns off the median) and the port-register skew (0.81 ns).

The scan-in port fix (commit 6eb7c3d) goes into the next full run.
