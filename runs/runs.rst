Run table
=========

Each row is one flow run of the whole block. Slack figures are OpenROAD's at
the slow corner (ss, 1.60 V, 100 C, 5% derate, 0.375 ns setup uncertainty),
with ideal clocks before the clock tree and placement parasitics up to global
route. Hold is judged only once a tree
exists. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - GR overflow
     - DRC
     - cell area (um2)
     - utilization over the L
     - record
   * - 1
     - ``HEAD_DEPTH`` 4, first full RTL
     - detailed placement
     - -2.13
     - -70.04
     - --
     - --
     - --
     - 707,741 (cells) + 1,810,240 (macros)
     - 48.4%
     - run_01_first_placement.rst
   * - 2
     - ``HEAD_DEPTH`` 2, R arrival stage (commit 383a1b5)
     - detailed placement
     - -0.83
     - -18.10
     - --
     - --
     - --
     - 651,895 (cells) + 1,810,240 (macros)
     - 45.7% after global placement, 47.4% after repair
     - run_02_r_arrival_stage.rst
   * - 3a
     - as run 2, R output select off RREADY, density 0.38 (commit ea08685)
     - clock tree, global route stopped
     - -2.67 placed; -6.05 after the tree
     - -124.0 placed; -1,611 after the tree
     - +0.04
     - not converged after 3 h
     - --
     - 676,961 placed, 734,755 after the tree, before its repair (cells) + 1,810,240 (macros)
     - 48.5% placed (run 2 database)
     - run_03_clock_tree.rst
   * - 3b
     - as 3a, tree settings of commit ccdad7f
     - clock tree
     - +0.05 after the tree
     - 0.00
     - +0.04
     - not converged: a diagnostic route (5 extra iterations a round, congestion allowed) was still iterating after 33 min and 100 rounds
     - --
     - 734,755 before the post-tree repair (cells) + 1,810,240 (macros)
     - --
     - run_03_clock_tree.rst
   * - 4
     - commit 9154cc8; density 0.30, routability-driven, R stage moved
     - detailed placement
     - -8.45 before repair
     - -2,470.9 before repair
     - --
     - --
     - --
     - --
     - --
     - run_04_placement_and_route.rst
   * - 4/p1
     - commit 9154cc8; density 0.38, R stage moved, flow of commit 060f919
     - placement repair; global route judged on the placed database
     - -1.23 before repair; -0.03 after
     - -66.5 before repair; -0.06 after
     - --
     - 54,299 after 5 iterations, 84,667 after 30 (not converged)
     - --
     - --
     - 48.18% after repair (``scripts/layout/utilization.tcl``)
     - run_04_placement_and_route.rst
   * - 5
     - commit 57aafc9 (owner rule, reset window), flow of commit 060f919
     - clock tree
     - -1.32 before repair; -0.04 placed; +0.03 after the tree
     - -139.8 before repair; -0.14 placed; 0.00 after the tree
     - +0.05
     - not run (run 4 trials did not converge)
     - --
     - --
     - 48.30% after placement repair
     - run_05_placement_and_tree.rst
   * - 6
     - commit 57aafc9 RTL; ABC speed script (commit fdcc57b), density 0.38
     - global route
     - -1.11 placed; -1.94 after the tree
     - -111.7 placed; -242.9 after the tree
     - +0.05
     - 849 after 5 iterations and 805 after 30 on the placed database (all over SRAMs)
     - --
     - 507,989 movable at global placement (cells) + 1,810,240 (macros)
     - 47.45% after placement repair
     - run_06_synthesis_mapping.rst
   * - 7
     - commit 57aafc9 RTL; synthesis to the tree of commit fdcc57b, route stages of commits c617ce4 to 76b5e1c
     - GDS and sign-off command
     - -1.11 placed; -1.94 after the tree; -5.28 at global route; -5.67 extracted
     - -111.7 placed; -242.9 after the tree; -2,206 extracted
     - +0.05 after the tree
     - 681 after 30 iterations
     - 11,141 after four detailed-route iterations; 657 antenna nets
     - as run 6
     - 47.45% after placement repair
     - run_07_first_full_pass.rst
   * - 8
     - commit 57aafc9 RTL; flow of commit a19a6a6 (mux4 and four-input OR cells dont-use, density 0.50), route hooks of b3b9725
     - global route with its repair
     - -0.001 placed; -0.23 after the tree; -0.75 at global route after repair
     - -0.0 placed; -4.61 after the tree; -290.6 at global route after repair
     - +0.04 after the tree
     - 2,138 after 30 iterations
     - --
     - 49,695 cells after synthesis
     - 47.76% after placement repair
     - run_08_slow_cells_out.rst
   * - 9
     - commit 57aafc9 RTL; run 8's tree, route stages of commit 65b9159 (SDC read again after global routing, full detailed routing)
     - detailed route, stopped in iteration 4
     - -1.03 at global route after repair (scan_mode path, not timed in sign-off)
     - -449.2 at global route after repair
     - -0.53 against the 0.05 margin, at global route
     - 2,138 after 30 iterations
     - 93,661, 67,996, 63,623, 34,513 after iterations 0 to 3
     - as run 8
     - as run 8
     - run_09_route_to_signoff.rst
   * - 10
     - commit 57aafc9 RTL; ``make signoff`` on a clean checkout of commit 4cb1b6a, fast-forwarded to 5923f08 before the tree (scan_mode held, scan ports buffered, mixed tree nets split, no clkbuf_4)
     - detailed route, stopped after iteration 1
     - -0.25 placed; -0.11 after the tree; -0.634 at global route after repair
     - -4.67 placed; -1.18 after the tree; -1.2 at global route after repair
     - +0.03 after the tree; +0.028 against the 0.05 margin at global route
     - 2,361 after 30 iterations
     - 94,397, 69,714, 65,862, 37,502 after iterations 0 to 3; 35,619 at 30% of iteration 4 when its machine was lost
     - 49,695 cells after synthesis
     - --
     - run_10_clean_signoff.rst
   * - 11
     - commit 57aafc9 RTL; ``make signoff`` on a clean checkout of commit f896d00 (220 um AXI band, legalized padding, bounded detailed route), fast-forwarded to 9f53d42 before the tree (``-no_insertion_delay``)
     - repair after global route; machine lost
     - -0.228 placed; -3.50 after the first tree (balanced, stopped at -1.89); -0.28 after the second tree
     - -0.6 placed; -0.69 after the second tree
     - +0.05 after the second tree
     - 4,367 (met1 1,011, met2 1,798, met3 800, met4 758)
     - --
     - 2,482,300 after placement resizing (cells and macros)
     - --
     - run_11_tree_without_balancing.rst
   * - 12
     - commit 57aafc9 RTL; ``make signoff NUM_CORES=12`` on a clean checkout of commit 9f53d42 (220 um band, tree of 2dea84d)
     - repair after global route, stopped
     - -0.69 after the tree (TNS); -2.55 during the repair after global route (1,261 endpoints)
     - -0.69 after the tree
     - --
     - 4,367, as run 11
     - --
     - --
     - --
     - run_11_tree_without_balancing.rst
   * - 13
     - commit 57aafc9 RTL; ``make signoff NUM_CORES=12`` on a clean checkout of commit c465cbe (150 um band, tree of 2dea84d), end to end
     - sign-off command and own checks
     - -0.16 placed; -1.76 after the tree; -1.70 at global route; -5.08 at sign-off (ss, func)
     - -2.46 placed; -13.88 after the tree; -21.63 at global route; -110 at sign-off (ss, func)
     - met at sign-off at ss, tt and ff in both modes
     - 2,164 after 30 iterations
     - 91,603, 67,230, 63,884, 35,927, 27,129 after iterations 0 to 4; 748 antenna nets
     - 2,552,392 at the final report (cells and macros)
     - 49.13% on the final layout (own check)
     - run_13_end_to_end.rst
   * - 14
     - commit dfc0616 RTL (SRAM port registers); ``make grt NUM_CORES=10`` from commit 58dc3a8 (halo, port registers at their pins, fanout trees by macro side; RTL of fbab585)
     - repair after global route, stopped
     - -0.392 placed; -0.97 after the tree
     - -3.3 placed; -15.92 after the tree
     - +0.05 after the tree (387 hold buffers)
     - 10,988 after 30 iterations (5,110 inside macros), 6.64 million um
     - --
     - 2,544,333 after the tree (cells and macros)
     - --
     - run_14_floorplan_trials.rst
   * - 15a
     - commit fbab585 RTL; ``make grt NUM_CORES=7``, scan order of 00fec1d, channels 300/117/60/60 um, R stage in the band
     - repair after global route, stopped
     - -5.044 placed; -4.77 after the tree
     - -1,403.6 placed; -1,178 after the tree
     - 432 hold buffers
     - 3,118 (744 inside macros), 6.11 million um
     - --
     - --
     - --
     - run_15_band_and_channels.rst
   * - 15b
     - as 15a, equal channels
     - repair after global route, stopped
     - -0.403 placed; -1.21 after the tree
     - -5.3 placed; -59.07 after the tree
     - 411 hold buffers
     - 7,936 (3,376 inside macros), 6.04 million um
     - --
     - --
     - --
     - run_15_band_and_channels.rst
   * - 15c
     - as 15b, R stage not moved (commit e4a149e)
     - detailed route by hand past the failing route gate (``ROUTE_GATE=0``), stopped
     - -0.126 placed; -0.98 after the tree; -2.42 at global route
     - -0.1 placed; -26.23 after the tree; -244.15 at global route
     - 132 hold buffers; -0.584 left on one scan input at global route
     - 356 (none inside macros), 5.21 million um
     - 79,741, 54,738, 52,211, 25,729, 17,368, 13,807, 11,304 after iterations 0 to 6
     - --
     - --
     - run_15_band_and_channels.rst
   * - 15d
     - as 15a, R stage not moved
     - repair after global route, stopped
     - -0.270 placed; -1.03 after the tree
     - -0.9 placed; -25.52 after the tree
     - 418 hold buffers
     - 360, 5.20 million um
     - --
     - --
     - --
     - run_15_band_and_channels.rst
   * - 16
     - as 15c, placement density 0.30 (commit aff565c)
     - global route; stopped by the route gate (overflow)
     - -2.349 placed; -0.198 after the tree's repair; -0.12 at global route
     - -651.8 placed; -0.12 at global route
     - 395 hold buffers after the tree, 27 at global route; met
     - 110 (52 gcells at the write-buffer row's port-0 pins), 5.70 million um
     - --
     - 2,575,186 (cells and macros, 37%)
     - --
     - run_16_placement_density.rst
   * - 17
     - as 16, density 0.40 (commit 799ef6b, side branch)
     - placement, stopped
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - run_16_placement_density.rst
   * - 18
     - as 16, top faces 1.3 um above a gcell line (commit 1ff2692)
     - global route; stopped by the route gate (setup)
     - -2.252 placed; -0.735 after the tree's repair; -1.00 at global route
     - -526.7 placed; -28.32 at global route
     - 200 hold buffers after the tree, 23 at global route; met
     - 0, 5.49 million um
     - --
     - --
     - --
     - run_16_placement_density.rst
   * - 19
     - as 18, timing-driven global placement (commit bd91c45; route stage on 874d55a)
     - detailed route (route gate passed); stopped at the session's end, continued as run 20
     - +0.033 placed; +0.061 after the tree's repair; -0.04 at global route
     - -0.04 at global route
     - 132 hold buffers after the tree, 8 at global route; met
     - 0, 5.63 million um
     - 53,606 and 32,145 after iterations 0 and 1 (seven threads)
     - 2,565,114 (cells and macros, 37%)
     - --
     - run_19_timing_driven.rst
   * - 20
     - run 19's stages to global route; route stage on db66245, sign-off on 79c058e without the ECO
     - sign-off command: SIGNOFF FAIL (slack, electrical, clocks, antenna open)
     - -0.463 at sign-off (ss, func)
     - -4.91
     - -0.022 (ff)
     - 0 (run 19's global route)
     - routing, DRC and LVS checks passed
     - 706,715 (cells)
     - 49.50%
     - run_20_first_clean_route.rst
   * - 21
     - clean clone of e02abd5 (``scan_mode`` port buffer, CR26 buffer removal); ECO stage on 36ae846 (sessions, kit RC corners, detour guard)
     - sign-off command: slack, electrical and clocks open (SIGNOFF FAIL on the stale antenna row and record, renewed)
     - -0.104 at sign-off (ss, func); 0.00 at global route
     - -0.136
     - +0.047 (ff)
     - 0, 5.62 million um
     - routing, DRC and LVS checks passed; no antenna net
     - 711,614 (cells)
     - 49.59%
     - run_21_eco_sessions.rst
   * - 22
     - clean clone of 411a920 (run 21's flow from one commit), empty build folder
     - sign-off command: SIGNOFF OPEN (slack, electrical and clocks open); every figure as in run 21
     - -0.104 at sign-off (ss, func); 0.00 at global route
     - -0.136
     - +0.047 (ff)
     - 0, 5.62 million um
     - routing, DRC and LVS checks passed; no antenna net
     - 711,614 (cells)
     - 49.59%
     - run_22_clean_reproduction.rst
   * - 23
     - clone of 1ce50ec (clock trees by the mean, CR3), then a9207ec (CR30); stages to detailed placement reused from run 22's build by their stamps
     - sign-off command: slack, electrical and clocks open (SIGNOFF FAIL on the record's excepted-endpoint count, renewed)
     - -0.024 at sign-off (ss, func); 0.00 at global route
     - -0.027
     - +0.049
     - 0, 5.62 million um
     - routing, DRC and LVS checks passed; no antenna net
     - 701,980 (cells, the record's four figures)
     - 49.41%
     - run_23_clock_trees_by_the_mean.rst
   * - 24
     - clean clone of bea6e5d (Release 1.0 as first made; flow of a9207ec), empty build folder, one ``make`` call
     - sign-off command: SIGNOFF OPEN (slack, electrical and clocks open); every figure as in run 23
     - -0.024 at sign-off (ss, func); 0.00 at global route
     - -0.027
     - +0.049
     - 0, 5.62 million um
     - routing, DRC and LVS checks passed; no antenna net
     - 701,977 (cells)
     - 49.41%
     - run_24_release_reproduction.rst
   * - 25
     - clean clone of 5ad838b (gates at their registers, CR31; slew repair by net, CR32), empty build folder; ECO stage and later steps again on 40d83cb (databases judged with ``scan_en`` at 0)
     - sign-off command: electrical and antenna open (SIGNOFF OPEN with the renewed pending rows); setup, hold and clocks pass
     - +0.064 at sign-off (ss, func); 0.00 at global route
     - 0
     - +0.051
     - 0, 5.63 million um
     - routing, DRC and LVS checks passed; 1 antenna net
     - 699,104 (cells)
     - 49.35%
     - run_25_gates_at_their_registers.rst
   * - 26
     - clean clone of 21aee0d (ECO: new nets on the placement estimate, closing cycles, antenna lift), empty build folder
     - stopped in the route stage in favour of 2b9aeab; trial 26a ran its ECO stage on run 25's route database instead
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - run_27_closing_cycles.rst
   * - 27
     - clean clone of 2b9aeab (ECO: repair after legalization, slew-listed nets cut at 400 um, three closing cycles), empty build folder, one ``make`` call
     - sign-off command: electrical open on 1 output port at ss; antenna 0 nets (its stale pending row failed)
     - +0.061 at sign-off (ss, func); 0.00 at global route
     - 0
     - +0.051
     - 0, 5.63 million um
     - routing, DRC and LVS checks passed; no antenna net
     - 701,095 (cells)
     - 49.39%
     - run_27_closing_cycles.rst
   * - 28
     - run 27's build folder up to the route stage (by its stamps), ECO stage and later steps on 71a6c44 (output ports in the slew repair, x1 and x2 buffers kept out of the repairs)
     - sign-off command: SIGNOFF PASS with the renewed pending rows (in its clone: only the stale electrical and antenna rows failed); own layout-rule and SRAM-pin checks fail
     - +0.051 at sign-off (ss, func); 0.00 at global route
     - 0
     - +0.049
     - 0, 5.63 million um
     - routing, DRC and LVS checks passed; no antenna net
     - 701,031 (cells)
     - 49.39%
     - run_27_closing_cycles.rst
   * - 29
     - clean clone of 0352a55 (the flow of 71a6c44), empty build folder, one ``make`` call
     - sign-off command: SIGNOFF PASS (30 passed from this checkout); own layout-rule and SRAM-pin checks fail; every figure as in run 28
     - +0.051 at sign-off (ss, func); 0.00 at global route
     - 0
     - +0.049
     - 0, 5.63 million um
     - routing, DRC and LVS checks passed; no antenna net
     - 701,031 (cells)
     - 49.39%
     - run_29_clean_head.rst
   * - 29b
     - trial: run 27's stages up to detailed placement, then the head with tree nets split so that no trunk net drives a sink pin, and trunk guides lifted (not in the flow)
     - sign-off command: clocks failed (port-register skew 0.560 ns at ss), and the record on one count; own layout rules 794 trunk segments at the route stage, 804 final (longest 34.82 um)
     - +0.042 on the ECO's extraction (ss); 0.00 at global route
     - 0
     - +0.050
     - 0, 5.64 million um
     - ECO route clean; no antenna net
     - --
     - --
     - run_29_clean_head.rst
   * - 30
     - clean clone of 8f20b75 (queue entry parity, refresh interval fix), empty build folder, one ``make`` call
     - ECO stage: rounds at -3.859, -1.879 and -3.489 ns at ss on detoured nets; stopped in round 4 as not converging
     - -0.434 before the ECO (ss); -0.20 at global route
     - -1.543 before the ECO
     - +0.107 before the ECO (ss)
     - 0, 5.84 million um
     - route stage converged; antenna rounds 805, 124, 30, 10
     - --
     - --
     - run_30_parity_and_eco_guard.rst
   * - 31
     - run 30's build folder up to the route stage, ECO of 2e5baee (detoured nets boxed)
     - ECO stage: rounds at -0.960, -0.006, -0.035, -0.006, -0.035 ns at ss, round 4 kept; the antenna round stopped with DRT-0218 on 18 boxed nets
     - -0.006 (ECO round 4, ss)
     - -0.006
     - +0.052 (ff)
     - 0, 5.84 million um
     - ECO rounds routed clean; antenna round stopped
     - --
     - --
     - run_30_parity_and_eco_guard.rst
   * - 30b
     - trial: clean clone of 8f20b75 with 90f7899 (trunk splits before and after the port-register steps, sibling-fed delay buffers, guide lift), 6 threads (not in the flow)
     - route stage: the first antenna round's detailed route held at 3 met1 shorts for 52 iterations; stopped
     - +0.04 after the tree; -0.06 at global route
     - --
     - --
     - 0, 5.84 million um
     - main detailed route converged (0 after 17 iterations)
     - --
     - --
     - run_30_parity_and_eco_guard.rst
   * - 32
     - run 30's build folder up to the route stage, ECO of 8b1b4fb (box in the global router's form)
     - sign-off command in its clone: SIGNOFF FAIL (25 passed; slack, clocks, electrical, and record on run 29's figures); own SRAM-pin check passes, layout rules fail (1,683 trunk segments below met3)
     - -0.006 at sign-off (ss, func)
     - -0.006
     - +0.0095
     - 0, 5.84 million um
     - routing, DRC and LVS checks passed; no antenna net
     - 705,692 (cells)
     - 49.48%
     - run_30_parity_and_eco_guard.rst
   * - 33
     - 63627cf (error B after WLAST, PHY budgets from the ``clk`` pin, scan chain ends), ``make signoff`` in a clean clone, 8 threads
     - sign-off command in its clone: SIGNOFF FAIL (25 passed; slack on a stale pending row, record; open clocks and electrical); own layout rules fail, SRAM pin check 1 violation
     - +0.065 at sign-off (ss, func)
     - 0
     - +0.051
     - 0, 5.85 million um
     - routing, DRC and LVS checks passed; no antenna net
     - 714,880 (cells)
     - 49.66%
     - run_33_wlast_and_pin_timing.rst
   * - 34
     - run 33's build through the ECO, then the route fix of abe4ae5, the GDS and sign-off
     - sign-off command in its clone: SIGNOFF FAIL only on two pending rows with nothing under them and the record; no slew, capacitance or clock-slew pin; own SRAM pin check passes, layout rules fail (905 trunk segments below met3)
     - +0.065 at sign-off (ss, func)
     - 0
     - +0.049
     - 0, 5.85 million um
     - routing, DRC and LVS checks passed; no antenna net
     - 714,888 (cells)
     - 49.66%
     - run_34_route_fix.rst
