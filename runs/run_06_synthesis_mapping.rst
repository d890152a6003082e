Run 6: technology mapping and global routing
============================================

Runs 3 to 5 never converged in global routing. Run 4's trials showed that no
placement density or routability setting cleared the overflow, and run 5's
placed netlist explained why: the logic between the read buffer and the north
row needed more wire than met1 to met4 offer there. Run 6 traces that demand to
the technology mapping and changes it.

Diagnosis
---------

We measured every net's half-perimeter on run 5's globally placed database
(``3_3_place_gp``, RTL of commit 57aafc9). Its 64,751 nets came to 4.53 m, of
which 3.0 m were in nets over 200 um, and the router's own wirelength was
7.68 m. In the overflowing box between the read buffer and the north row, the
estimated wire density was about 3.7 um per um2, against about 5.2 um per um2
of met1 to met4 left after the power grid and the 0.2 layer adjustment, before
any Steiner or detour overhead.

The synthesized netlist had 62,473 cells for about 33,000 planned: 14,323
``nand2_1``, 7,678 ``o21ai_0``, 5,613 ``nor2_1``, 5,375 ``inv_1`` and 3,085
``clkbuf_1`` fanout buffers, and 63 multiplexer cells. The flow's area script
(``ABC_AREA = 1``, ABC's ``map`` with the clock period as a delay target)
decomposes every multiplexer into two-input gates, so each of the design's wide
selects (the 256-slot frame table's two read ports, the sixteen heads' row and
line selects, the write-buffer line-ready select for each client) became a tree
of small cells, each with its own nets.

The flow's speed script (``ABC_AREA = 0``, ABC's ``&nf`` mapper) maps the same
selects onto ``mux2`` and ``mux4`` cells.

Placement experiment
--------------------

Both netlists were placed on the same floorplan with the same settings
(density 0.38, wirelength-driven, R stage moved after placement). Global
routing was judged on the placed database with five extra iterations and
congestion allowed.

.. list-table::
   :header-rows: 1

   * - figure
     - area script (run 5)
     - speed script (run 6)
   * - cells after synthesis (nine SRAMs included)
     - 62,473
     - 42,027
   * - cell area after synthesis, SRAMs included (um2)
     - 2.27 million
     - 2.25 million
   * - ``mux2`` and ``mux4`` cells
     - 63
     - 4,661
   * - movable area in global placement (um2)
     - 579,849
     - 507,989
   * - nets, and their half-perimeter (m)
     - 64,751, 4.53
     - 40,800, 2.77
   * - global route overflow after 5 iterations
     - 67,341
     - 849
   * - usage of met1 / met2 / met3 / met4
     - 39% / 46% / 43% / 27%
     - 20% / 29% / 26% / 12%

After 30 iterations the speed script's placement still overflowed 805 times,
all of it in gcells over SRAMs, which have no capacity on any layer. The nets
there are the upper levels of the post-placement buffer trees for the reset and
scan enable (``fanout_tree_*``), whose buffers stand at their groups' centres
until detailed placement moves them off the macros.

Two side effects followed. The floorplan's timing repair, which may only remove
buffers and resize, made no progress on the new netlist in 700 iterations (the
reset's removal checks need buffers), so synthesis buffers are now removed at
the floorplan (``REMOVE_ABC_BUFFERS = 1``) and placement repair buffers afresh.
That repair (``repair_design``) then ran for about half an hour.

Placement and clock tree
------------------------

Run 6 continued on the speed script's netlist through placement repair and the
clock tree, on the flow of commit fdcc57b (four to eight threads, a build folder
of its own). The placement repair (``repair_design``) inserted 5,444 buffers in
3,842 nets and took 1,683 s. Slack at the slow corner:

=================================================  =========  ==========  =========
database                                           WNS (ns)   TNS (ns)    hold (ns)
=================================================  =========  ==========  =========
detailed placement, ideal clocks                   -6.36      -817.6      --
after the flow's repair, ideal clocks              -1.11      -111.7      --
after the tree and its repair                      -1.94      -242.9      +0.05
=================================================  =========  ==========  =========

The target at placement (-0.63 ns) and after the tree (0) are missed. The worst
path runs from the AW registers in the AXI band to the heads' entries::

   1    1.20    7.03 v _32927_/X (sky130_fd_sc_hd__mux4_2)
   1    1.49    8.52 v _32929_/X (sky130_fd_sc_hd__mux4_2)
   1    1.19    9.71 v _32930_/X (sky130_fd_sc_hd__or4b_4)
   ...
   2    1.21   15.72 v _57641_/X (sky130_fd_sc_hd__or4_4)
   ...
   -2.00   slack (VIOLATED)

Four cells hold 5.1 ns of it, and the AXI band's clock arrives 0.84 ns after
the heads' (4.31 against 3.47 ns), since the band is the farthest point from
the root on the notch edge. Before the tree the same path also carried chains
of up to 13 repeaters (3.2 ns).

The next run keeps ``mux4`` and the four-input OR family (``or4``, ``or4b``,
``or4bb``, ``nor4b``, ``nor4bb``) out of synthesis and repair, and raises the
placement density from 0.38 to 0.50 to shorten the wires. At 0.55 a
five-iteration route of this netlist overflowed 3,198 times, 1,586 of them over
SRAMs.

Tried and dropped
-----------------

Before the mapping was found, the frame table was moved after global
placement into the empty strip above the notch, east of the inner corner, to
keep the corner free. A placement region could not be used: the placer counted
every macro's area inside the region and found a utilization of -5.2%::

   [INFO GPL-0019] Utilization:                    -5.193 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Moving the table by script raised the half-perimeter from 4.53 m to 5.74 m and
the five-iteration overflow from 67,341 to 98,796 at density 0.30 (116,668 at
0.25). The longest new nets were the 256 clock-gate enables (the script left the
gates behind) and about 270 synthesized fanout nets shared with the rest of the
block, so the table was left where placement puts it. Global routing with ``-use_cugr`` on run 5's placement left 39,771 nets
overflowing.
