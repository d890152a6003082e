==========================
Tomelloso-MC design review
==========================

The plan was reviewed against the requirements before design work. Every
finding was worked as a concrete case, and the plan was corrected as the table
states. DR12 to DR16 are later cases worked the same way. Bench runs are named
by their plusarg, and every bench run also checks SDRAM commands, timing, data
bus overlap and the write latency through the SDRAM and PHY model.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 29 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - serious
     - Client 5 holds X (bank 0, row 2), Y (bank 0, row 1) and Z (bank 0,
       row 2). If row 2 stays open after X because Z needs it, Y never becomes
       ready and Z waits behind Y until refresh. Two clients holding
       [b0 r5, b1 r8] and [b1 r3, b0 r6] with both second rows held
       deadlock banks 0 and 1. An out-of-budget client's open row blocks
       in-budget owners the same way.
     - A row is held only for a registered eligible bit, the granted entry
       and the bank's target, which goes first to the owners of the current
       and the next slot with credit left. Any other open row is closed, once
       tRAS and tWR allow, when the bank's target needs another row.
     - ``model/slot_pipeline.m`` (every oldest entry granted, no deadlock),
       ``model/sdram_protocol.m`` (heads drain), ``+test=row_conflict``
       (its last phase: a listed owner on every slot must not take bank 0
       back from a client with credit, which gets its reserved lines in
       every frame-long window)
   * - DR2
     - serious
     - A read granted in slot k drives the data bus at SDRAM clocks 3 to 10
       after its command. A write granted in slot k+1 drives it from clock 8,
       so beats 8 to 10 collide, in about a quarter of grants in a 50/50 mix.
     - A write after a read is delayed two cycles, with one turnaround clock,
       and that slot is two cycles longer. The 90% figure is measured on
       single-direction row-hit streams, and mixed streams are reported
       beside it.
     - ``model/sdram_protocol.m`` (data bus), the overlap check in
       every bench run, ``+test=rowhit_read``, ``+test=rowhit_write``,
       ``+test=workload``
   * - DR3
     - serious
     - An owner that loses a reserved slot to a bank conflict also loses the
       next, because tRC is longer than a slot. Under a random mix about 44%
       of owned slots are lost, plus about three slots per refresh. Owed
       counters only grow when every slot is reserved, cannot repay a loss
       near the frame end and let an over-budget owner collect repayments.
     - Per-frame credits loaded at slot 0. Grants go to the eligible owner,
       then to eligible clients with credit left, then in round robin.
       Non-owner grants avoid the banks of the next two owners, and refresh
       goes into unreserved slots. The reservation limit and the bucket
       settings it assumes are derived in the interface specification,
       section Reservation limit.
     - ``+test=random_mix`` (``reserved_slot_shortfall``, goal 0),
       ``model/slot_pipeline.m``
   * - DR4
     - serious
     - With buffer lines taken at acceptance, two clients granted one line per
       64 slots post 32 reads each and take all 64 read lines. ARREADY then
       stays low for everyone and the read bus is about 3% busy. Writes fail
       the same way, and the queues can never hold more than 128 entries.
     - Read lines are taken at the grant, and a free line is part of a read's
       eligibility. Write lines have a quota of 2 guaranteed plus a common
       pool of 32, at most 8 per client. The integration notes give the per-ID
       limits.
     - ``+test=slow_clients``
   * - DR5
     - serious
     - Client 3 waits for the B of a valid write and then sends an AW with len
       0. An error B returned at once overtakes the earlier OKAY, which breaks
       AXI order per ID. A malformed AR overtakes earlier R data the same
       way.
     - Malformed requests are queued as error entries and answered when they
       reach the head.
     - ``+test=malformed``
   * - DR6
     - serious
     - After a core reset alone the tracker takes every bank as idle while row
       100 of bank 2 is still open, so the next ACT to bank 2 is illegal or
       reads the wrong row with a clean code word. A write whose B was sent
       loses its data if the reset comes before its beats leave. An
       asynchronous reset of the command flops can show a half-changed
       command.
     - After ``rst_n`` the SDRAM is initialised (PRECHARGE ALL, 8 refreshes,
       mode register) before any grant. B is sent only after the last beat
       has left on ``phy_wrdata``. The command outputs reset to NOP.
     - ``+test=core_reset``, ``+test=both_resets``
   * - DR7
     - moderate
     - The core captures address and data one cycle after it sees the
       synchronized request. A ring reset in that cycle clears the holding
       registers, so a write meant for slot 0x5A lands in 0x4A. The ring node
       also cannot know that the core is in reset.
     - The holding registers have no reset and only the request is reset. A
       synchronized core-ready flag crosses into the ring domain, and the
       reset lengths make both sides return to idle.
     - ``+test=ring_reset``, ``+test=both_resets``, ``+test=core_reset``
   * - DR8
     - serious
     - A 2 x 2 write buffer in the upper-east arm leaves 3 um between its
       lower row and the notch edge, while every macro has signal pins on all
       four faces.
     - No macro within 40 um of a core edge. The write buffer is one row of
       four under the AXI band, beside the queue macro.
     - ``scripts/check_floorplan.tcl`` (macro keep-outs), the global-route
       congestion map committed in ``runs/``
   * - DR9
     - serious
     - Four port-1 faces opening into one soft-blocked 40 um channel give 136
       nets 58 met3 tracks. ``dout`` (27.6 fF) reaches only about 120 um,
       while the pins lie 141 to 339 um from a channel end, so no read data
       can be captured at the macro.
     - Every data face opens onto an unblocked logic strip with its capture
       flops within 120 um of each pin. Soft blockages only where no data
       face opens.
     - ``scripts/check_floorplan.tcl`` (data pin to capture flop distance),
       ``scripts/layout/sram_pins.tcl`` on the final layout (every ``dout``
       pin passes on run 2's placed database, longest 20.9 um; the ``din0``
       pins of the read buffer are 577 to 1,243 um from their launch flops,
       which is open; on run 13's final layout 292 of 415 distances exceed
       120 um, seven of them read-buffer ``dout1`` pins), sign-off slew and
       capacitance at the ``dout`` pins
   * - DR10
     - serious
     - With the column command and the write-buffer address registered on
       the same edge and tphy_wrlat of 3, one cycle remains for encode and
       the corner crossing. The encoder then sits in front of a port flop or
       the data is a cycle late.
     - The grant is registered, and the command and the write-buffer address
       both come from that register a cycle later. Capture, encode and
       ``phy_wrdata`` get a full cycle each.
     - The tphy_wrlat check in every bench run, sign-off timing at ss from
       capture to ``phy_wrdata``
   * - DR11
     - moderate
     - Two runs of eight threads on 15 cores oversubscribe the machine, and a
       sign-off run competes with them.
     - Runs side by side take at most 15 threads together, eight beside
       seven or seven beside sign-off.
     - Thread count in every run record in ``runs/``
   * - DR12
     - serious
     - Slots alternate between owners 0 and 1. Client 9 owns no slot and is
       eligible with row 9 of bank 0 open. Client 0 becomes backlogged and
       needs row 5 of bank 0, while clients 1 and 2 stream row hits in banks
       1 and 2. If client 9's eligible bit kept row 9 open, client 0 would
       never become eligible and would lose all its 128 slots, while client 9
       is passed over every time because client 0 needs its bank.
     - An eligible bit holds its row only from the end of phase 2 through the
       grant. Outside that window the row is closed for an upcoming owner
       that can be granted.
     - ``+test=row_conflict``, ``model/slot_pipeline.m``
   * - DR13
     - serious
     - A valid read and then a malformed read on one ID. The error entry is
       popped in phase 1 of a later slot while the valid read's data is still
       on its way from the SDRAM. Sent at once, the SLVERR beats would go out
       before the good data.
     - Error responses enter the same in-order return stream as the normal
       responses of their direction, at the point where they are popped.
     - ``+test=malformed``
   * - DR14
     - moderate
     - A read arrives while another row of its bank is open. PRE and tRP add
       two cycles to the closed-bank path, which the idle-latency budget left
       out. Without overlap the worst case reaches 12 cycles with no margin.
     - The budget includes PRE and tRP, and the eligibility prediction
       overlaps tRP and tRCD with the wait for phase 3. The worst case is 11
       cycles (interface specification, section Idle latency, and DR15).
     - ``+test=idle_latency``
   * - DR15
     - minor
     - A read arrives in phase 1 while its bank has another row open. The
       idle-latency tables had the PRE decided in the cycle in which the
       entry became the oldest and eligibility sampled in phase 2. The
       tracker registers the target first, a PRE in phase 1 or 2 needs an
       intent that the phase 1 sample saw, and eligibility is sampled in
       phase 1. The READ came 11 cycles after the AR, where the tables gave
       at most 10, and reads took 5 to 8, 6 to 9 and 8 to 11 cycles against
       4 to 7, 5 to 8 and 7 to 10.
     - The tables give every case exactly as the RTL's steps lead to it,
       reads by bank state and arrival phase and writes at the row-hit
       values in every bank state. The worst case is 11 cycles, within the
       12 of the budget, and the RTL is unchanged (interface specification,
       section Idle latency).
     - ``+test=idle_latency`` (every case twice against the table, the
       other two read phases after a core reset)
   * - DR16
     - minor
     - The reference model placed the frame where most grants fell into
       slots that their client owns. Where owners win few of their slots,
       as in ``+test=row_conflict``, that alignment could sit up to about
       44 slots off, and the reservation shortfall was counted over the
       wrong frames.
     - The model counts slots from the release of the core reset, with
       slot 0 in the first cycle after the synchronizer, and takes a WRITE
       six cycles behind a READ as the end of a six-cycle slot. The first
       column command after each release must lie on that grid, and no
       other alignment may explain more owner grants than the model's.
       After a core reset in mid-run only the grid is checked, not the slot
       number.
     - Every bench run (grid), ``+test=random_mix`` (frame position),
       ``+test=row_conflict`` and ``+test=slow_clients`` (shortfall over
       exact frames)

Closure findings
================

Run 13, the first ``make signoff`` from a clean checkout, was read against
the requirements after it ended. CR1 to CR8 are the findings, each worked as
a case like the ones above. CR9 to CR17 come from one review of the changed
floorplan by a reviewer who had not written it and was given only the
requirements, the plan and the floorplan scripts; it stopped at five serious
faults. CR18 to CR34 come from runs 15c to 27, CR35 to CR37 from the bench
and runs 30 and 31, CR38 to CR41 from a reading of run 32 against the AXI
protocol and the PHY's clocking, and from run 32's clock check, and CR42 from
the nets that run 33's sign-off named. Run numbers refer to the
run records.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 29 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR1
     - serious
     - Global routing overflowed 2,164 times over and above the first
       write-buffer macro, and 10,814 of detailed routing's 15,727 markers lie
       there. The macro's ``din0`` and ``wmask`` nets were driven from the
       logic strip, up to 1,200 um east, and 32 of the 54 nets crossing three
       or more full gcells had a pin in the row right above its top face.
     - Every SRAM port-0 input comes from a register of its own, placed at its
       pin. A halo keeps cells out of every gcell that a macro partly covers.
       Fanout trees are split by macro side. The band and channels are
       derived from crossing counts (plan, section Macro rows and strips).
     - Global route after the tree: run 13 2,164 overflows, run 14 10,988,
       run 15c 356 with none inside macros (with the scan order of CR12 and
       the R stage of CR9), runs 18 and 19 none (with CR18 and CR19); the
       route gate, ``scripts/layout/sram_pins.tcl``.
   * - CR2
     - serious
     - Run 13 left 1,785 clock-trunk segments below met3 on 734 nets (longest
       45.2 um) and 6 signal segments on reserved met4 tracks.
     - Open. The trunk nets are to be routed on met3 and met4 in global and
       detailed routing, and the reserved-track segments fixed at their cause.
     - ``scripts/layout/rules.tcl`` on the final database
   * - CR3
     - serious
     - Port-register skew 0.81 ns at ss in func (limit 0.5 ns,
       ``u_bank_tracker.phy_we_n`` at 3.09 ns against a mean of 3.90 ns),
       clock slew 221 ps at tt on 30 pins, and gated registers 0.39 to
       1.45 ns off the median of the ungated ones.
     - The check counts from the mean of all registers of a clock, and
       the 2,700 or so gated registers, 0.50 to 1.56 ns after the ungated
       median, raise that mean by about 0.4 ns: on run 22's tree with
       placement parasitics 360 of 875 port registers were already more than
       0.5 ns before it (the earlier reading of run 13 had measured against
       the port registers' own mean). After the tree, small gated branches
       are flattened onto their gates, late gated port registers get a copy
       of their gate on a leaf of their own clock, and early port registers
       move behind a clkbuf_8 per net (plan, section Clock trees). The
       clock slew at tt on the configuration timing registers is still open.
     - Sign-off check ``clocks``: run 23 port-register skew 0.251 ns at
       every corner's worst (358 of 875 over in runs 21 and 22, none in run
       23); clock slew 176.35 ps at tt on 4 pins, open
   * - CR4
     - serious
     - No timing repair ran after detailed routing, so nets that the router
       detoured reached -5.08 ns at ss and 2,606 slew violations, and the
       antenna rounds were skipped (748 nets).
     - A scripted ECO stage on the routed database, and detailed routing and
       antenna repair without an iteration bound (``flow/route.mk``).
     - Sign-off checks ``slack``, ``electrical``, ``antenna``
   * - CR5
     - serious
     - The scan-in port buffers drove the net that kept the port's name, so
       the structure check found 9 ports with a second driver, while our scan
       shift simulation passed the same netlist.
     - The stitching moves the loads to the buffer's output. The scan shift
       check fails on any cell or assignment that drives an input port's
       net.
     - ``tests/cases/sim/scan_in_second_driver.v`` (fails), run 13's netlist
       (fails), the same netlist mended by hand (passes), sign-off check
       ``structure`` on the next full run
   * - CR6
     - moderate
     - Owners win about 14% of their own slots in ``random_mix``. Nothing
       stated what a ready owner is or checked that one always wins.
     - Ready is defined (interface specification, sections Eligibility and
       Grant). Every bench run judges each reserved slot from the ports and
       pins and fails on a ready owner that lost, excusing only a bank whose
       target may keep it under the row policy. The owner of the current slot
       takes a closed bank from a target without credit.
     - Every bench run. Ready-owner losses are 0 in every run. With the
       tracker as it was before the owner rule, ``random_mix`` loses 1 and
       ``slow_clients`` 4, and both runs fail.
   * - CR7
     - moderate
     - The RTL reset a bucket to 4 lines where the specification says 0, and
       an assertion of the bank tracker fired at the first clock edge of an
       RTL run started from random values, while reset was still low.
     - The RTL resets the level to 0. Every assertion block is enabled only
       while reset is released.
     - The regulator's assertion that every level is 0 at the first edge
       after reset (fails at 156 ns with the old value)
   * - CR8
     - minor
     - The frozen RTL synthesizes to 49,695 cells against a planned 33,000.
     - The plan gives the count by unit and the corrected size (plan,
       section Size by unit).
     - ``scripts/unit_size.py``
   * - CR9
     - serious
     - The crossing count of the plan leaves out the R stage's own wiring
       and the W bus, which runs along the band from the east pins to the
       first write-buffer macro.
     - The R stage is no longer moved into the band (plan, section Macro rows
       and strips).
     - Global route after the tree: 7,936 overflows with the R stage moved
       (run 15b), 356 without (run 15c)
   * - CR10
     - serious
     - Nothing keeps the global router from taking a net straight across a
       macro.
     - Over a macro the router has no capacity on met1 to met4, so such a
       net is counted as overflow. The route gate lets detailed routing start
       only with none.
     - The route gate (``tests/cases/layout/route_gate_overflow.log`` fails)
   * - CR11
     - serious
     - The plan's outline was still derived from 33,000 cells, and its row,
       strip and pin-pitch figures no longer matched the scripts.
     - Restated from the frozen RTL and the scripts' parameters. The met4
       budget counts the tracks beside each strap (0.61 tracks per um).
     - Plan, sections Outline and Macro rows and strips
   * - CR12
     - serious
     - If the fanout trees or the scan chains were built before the capture
       and R-stage moves, moved flops would keep nets that span macros.
     - The order is capture, scan stitching, fanout trees
       (``flow/scripts/global_place_post.tcl``). The trees' top levels still
       span macros, which the plan now says. The scan chains themselves
       linked flops across the row; they now take each part of a band
       between macro rows on its own.
     - Global route of the placed database (run 14: 413 overflows inside
       macros, from 1,407; run 15b: none) and after the tree (run 15c: none
       inside macros)
   * - CR13
     - serious
     - With the write port registered, a refill read could meet the word
       that port 0 writes at the same edge.
     - The refill reads an entry two cycles after its write request at the
       earliest (interface specification, section Buffer memories).
     - The SRAM wrappers' assertion in every bench run
   * - CR14
     - minor
     - Synthesis merges the equal port-0 address and select registers of the
       four macros of a buffer, so one register drives four macros, and the
       capture step leaves such a shared driver where it was (630 of 658
       registers moved).
     - Open. Keeping the wrapper modules whole in synthesis by name
       (``SYNTH_KEEP_MODULES``) does not apply, because the front end names
       each elaborated wrapper after its instance
       (``tmc_sram_256x32$tomelloso_mc.u_write_buffer...``), and a ``keep``
       attribute on the registers' variables did not stop the merge in a
       small Yosys case.
     - ``scripts/layout/sram_pins.tcl``
   * - CR15
     - minor
     - The 40 um clearance to the notch's top edge was checked only for a
       macro that overlapped the notch.
     - Checked for every macro over the notch.
     - ``flow/scripts/macros.tcl`` (error FLW 913)
   * - CR16
     - minor
     - The ring pins and scan chain 6 face the queue macro's west side, so
       their nets use the 50 um row end.
     - Open, judged at global route.
     - Run 14's global route
   * - CR17
     - minor
     - Nothing keeps unrelated logic out of the inner corner, as the plan
       says it should be.
     - Open.
     - Global route congestion at the inner corner
   * - CR18
     - serious
     - At placement density 0.50 the logic gathered left of the inner corner
       at 0.52 cell cover, and the tree, repair buffers and upsizing brought
       its 100 um bins to 0.72 to 0.77. Global routing overflowed there, a
       detoured net and clock branch cost 2.4 ns, and detailed routing left
       12,691 of 13,751 markers in that strip (run 15c).
     - Placement density 0.30. The densest bin after global routing is 0.55
       (4 bins over 0.50 against 80), and the repair after global routing
       recovers the longer placement paths (run 16).
     - Run 16: no overflow outside the macro faces, WNS -0.12 ns at global
       route. Open until a detailed route converges on it.
   * - CR19
     - serious
     - Port-0 pins reach 1.06 um into the macro from its top face, which
       stood 0.8 um above a gcell line. Where a pin's access point fell below
       the line, the global router put the pin in the macro's own gcell, and
       52 gcells at the write-buffer row overflowed with no capacity (run 16).
     - Top faces 1.3 um above a gcell line, so that every face pin lies in
       one gcell (plan, section Macro rows and strips).
     - Run 18: global routing after the tree without overflow.
   * - CR20
     - serious
     - At density 0.30 with wirelength-driven placement the repair after
       placement ended at -2.35 and -2.25 ns on 800 or more endpoints, and at
       global route the same flow gave -0.12 ns once and -1.00 ns after a
       0.5 um shift of the macro rows (runs 16 and 18): closure depended on
       where the placer happened to put the heads.
     - Timing-driven global placement.
     - Run 19: +0.033 ns after placement, +0.061 ns after the tree, -0.04 ns
       at global route, route gate passed.
   * - CR21
     - moderate
     - ``repair_antennas`` put its diodes in the padding of the gates that
       they protect: 170 padding failures in run 18's routed database, on
       which the ECO stage stopped (DPL-0033).
     - The diodes alone are legalized after every repair, every other cell
       locked, inside an incremental global route so that their nets get new
       guides (moved without them, a diode's net stopped the router with
       DRT-0206), and the ECO's placement leaves them free.
     - The ECO stage on run 18's routed database passed its placement check
       and its first antenna round. Run 20's route stage (three antenna
       rounds, 2,605 diodes): no cell in a padded cell's band (our layout-rule
       check on its output).
   * - CR22
     - moderate
     - The ECO's first antenna round stopped the detailed router on guides
       marked congested (DRT-0352), because ``repair_antennas`` reroutes
       globally without ``-allow_congestion`` after an incremental route.
     - The ECO passes ``-allow_congestion`` to ``repair_antennas``.
     - Open until the ECO stage ends on a full run.
   * - CR23
     - serious
     - The ECO repairs on the extraction of the routed database and then
       reroutes. On run 18's route it ended clean (no violation, no antenna
       net) with setup at ss at -3.782 ns against -0.695 ns before, on a
       ``nand3_1`` that drives 167 fF of a rerouted net. That net
       (``_19165_``) had 2.1 fF before the ECO and 155.8 fF after it: the
       repair gave it one more load, a clone 64 um from the driver, and the
       detailed route of the changed net took 226 lines of its SPEF against
       28. The repair judges a changed net by its own estimate, which does
       not see such a route.
     - The ECO works in rounds: after a round the database is extracted
       again, and while setup, hold, slew or capacitance still fail, a
       further round repairs on the new parasitics and routes again, up to
       three rounds.
     - Trial (two rounds on the output of run 18's ECO, by hand): setup at ss
       -3.782 ns before, -0.444 ns after the first round (slew 120,
       capacitance 1), -0.491 ns after the second (slew 99, capacitance 0),
       route clean and no antenna net. The rounds remove the rerouting
       loss; what is left is set apart in CR24. Run 20 is the first full
       run with rounds.
   * - CR24
     - serious
     - Run 20's ECO (first round: 249 cells new, resized or moved, 611 nets
       rerouted) stopped its detailed route once on a pin without an access
       point (DRT-1231, ``g_head[12].u_head.oldest[22]`` ``RESET_B``), and
       the retry in the same session stalled: 5,969 violations after
       iteration 0, then 2,442 to 2,520 from iteration 3 on. A copy of the
       round at three threads, with a marker report at every iteration, gave
       2,459 markers after iteration 5 (2,186 shorts between nets, most on
       met1 in the logic strip), 2,444 of them the same as after iteration
       1: the router did not work on them. Both ECO trials, which met no
       DRT-1231, converged to 0 in seven and eleven iterations.
     - The run was stopped and the sign-off command was run on the route
       stage's clean database (``ECO_ROUNDS=0``). A copy of the round with
       that pin's net (``net29213``, a reset net of 15 pins) unrouted before
       its first route met no DRT-1231 and converged: 3,527, 639, 476, 78,
       45 and 37 violations after iterations 0 to 5. The net's guides were
       the same before and after the round's global route, and no cell in
       the pin's row or the rows beside it, within 5 um, had changed. So the
       retry inside the same session is what stalls. Fix: the ECO stage is a
       sequence of OpenROAD sessions, each started from a database written by
       the one before (repair with its route, each antenna round, each
       extraction, the timing report, fill). A route stopped by a DRT-1231
       starts again in a fresh session from the database written just before
       it, with the wires of every net named so far in the stage destroyed,
       and those nets lose their wires before every later route of the stage.
     - ECO trial on run 20's route stage database (four threads, by hand, on
       the commit that brings the sessions): the first round's route stopped
       on the same pin after 362 s; the fresh session converged to 0
       violations in eight iterations (3,527, 639, 476, 78, 45, 37, 37, 0;
       1,580 s). Its antenna round (24 nets, 65 diodes) stopped on the same
       pin once more, and its fresh session also ended at 0 (603 to 0 in
       eight iterations), leaving 5 antenna nets. A second round on that
       database (no DRT-1231, the net's wires having been laid anew) is in
       the run 21 record. Run 21's ECO stage.
   * - CR25
     - moderate
     - Run 20's route has 1,858 clock-trunk segments below met3 outside pin
       access (longest 136.14 um). The platform gives clock nets met3 to met4,
       and the detailed router was taken to ignore it; in fact the global
       route already puts them there: the 1,178 clock nets that drive a clock
       buffer carry 7,850 met1 and 4,543 met2 guides against 4,490 on met3
       and 1,494 on met4 (``clknet_0_clk`` has a met1 guide over three
       gcells between two pin gcells, where the detailed route laid 13.5 um
       of met1).
     - Open. The global router gives the clock layer range only to a clock
       net with no register or clock-gate clock pin (OpenROAD's
       ``isNonLeafClock``); 155 of run 25's 272 trunk nets also clock
       registers or gates, and at its route stage they carry 1,015 of the
       1,308 segments below met3 (longest 132.57 um), the 117 others 293
       (longest 121.35 um; the router gave some of them met1 and met2
       guides all the same, up to 200 um on ``clknet_0_clk``). Trial 26e lifted every trunk net's met1 and
       met2 guides longer than one gcell to met3 and met4 before the route
       stage's detailed route, with via stacks at their ends: the route
       converged, and 1,155 segments stay below met3 (longest 34.82 um, 926
       of them within one gcell, near pins but over 2 um from them). Not in
       the flow. Trial 29b split every trunk net that drove a sink pin at the
       end of the tree stage, giving those pins to a sibling (a copy of the
       net's driving buffer on that buffer's input net), and lifted the
       guides as well: 794 segments at the route stage (longest 34.82 um),
       571 of them at buffer inputs and none at a register pin, but the
       port-register skew at ss rose to 0.560 ns (limit 0.5): the siblings,
       made after the steps that bring port registers to the mean, add loads
       to the nets above them, and a port register on a net that was not
       split came 0.362 ns later than in run 29 (which nets slowed was not
       traced). Not in the flow. Trial 30b, in a clean run of its own
       commit, made the split before the port-register steps and again after
       them, fed the port delay buffers from a sibling of their net's driver
       where the net keeps other sink pins, and lifted the guides: the tree
       stage ended at +0.04 ns and global route at -0.06 ns at ss, the
       detailed route converged, but the first antenna round's detailed route
       held at 3 met1 shorts for 52 iterations and was stopped, so it gives
       no layout figure. Not in the flow. On the present RTL (run 30) the
       route stage has 1,675 segments below met3 on 315 trunk nets (longest
       512.35 um).
     - Our layout-rule check on run 20's route; the guide count on run 19's
       global route; run 26's probe of run 25's global route and trial 26e
       (run 27's record); run 29's probes and trial 29b (run 29's record);
       run 30 and trial 30b (run 30's record).
   * - CR26
     - serious
     - Run 20's final layout has 180 SRAM pin-to-flop distances over 120 um
       (longest 1,166.7 um), 179 of them ``din0`` pins of the read- and
       write-buffer macros. Since timing-driven placement (CR20) the global
       placement's repair puts buffers on those nets: after it,
       ``din0[3]`` of read-buffer macro 2 (x 67 to 547 um) is driven by a
       ``buf_12`` at x = 1,111 um, and its ``write_data[3]`` register stands
       at x = 1,345 um. The step that puts port registers at their pins
       follows only direct drivers of a port-0 input, so it leaves such a
       register where the placer put it; it removes buffers only between
       ``dout1`` and its flops.
     - The step removes a chain of single-load buffers from a register to a
       port-0 input before it places the registers, as it does on the read
       side.
     - Placement trial on the head with the change (``make place`` at eight
       threads, by hand): 261 buffers removed, 630 port registers put at
       their pins; our SRAM-pin check on the placed database gives one
       violation (the queue's ``din0[0]``, driven by a tie cell) and 15.3 um
       at most, against 180 and 1,169.8 um on run 19's placement; the
       floorplan check passes 40 of 40. Placed setup at ss (ideal clocks,
       placement parasitics, before the repair) is -0.144 ns on one endpoint
       against +0.177 ns. Not yet through a full run.
   * - CR27
     - serious
     - The ECO timed the routed database on one extraction with the
       platform's single, nominal rule set for both corners. On run 20 it
       read setup at ss as -0.278 ns and 542 slew pins, where the sign-off
       command, which extracts with the kit's maximum RC rules at the slow
       corner and minimum RC at the fast one, read -0.463 ns and 875 pins:
       the repair aimed at the wrong figures.
     - Each STA corner of the ECO reads a SPEF of its own, extracted with
       the kit's maximum RC rules for the slow corner and minimum RC for the
       fast one.
     - Run 21's ECO: before its first round it reads -0.348 ns and 980 slew
       pins on the route stage's database.
   * - CR28
     - serious
     - The ECO's rounds made setup worse. On run 21's first ECO attempt
       setup at ss went from -0.348 ns before to -1.550, -6.103 and
       -2.163 ns after rounds 1 to 3, and the stage would have passed the
       last one on. The incremental global route reroutes every net that the
       repair touched on the usage that it reads back from the full route's
       guides, and sent some far round: the net of a ``nor4_4`` whose load
       had only been resized went from 13 guides within 83 um of its driver
       to 55 guides on a loop of about 500 um (21 fF to 108 fF, 2.0 ns of
       delay at ss on the worst path).
     - A rerouted net whose pins all lie in its old guides gets those
       guides back when the new ones are longer (detour guard); the stage
       keeps the best of its input and its rounds (less negative worst
       setup and hold summed, then fewer slew and capacitance violations)
       and runs the antenna rounds on that one.
     - Trials on run 21's route stage database: round 1 without the guard
       -1.550 ns (TNS -57.1), with the guard restoring only nets more than
       twice as long -0.858 ns (TNS -15.7), with the guard as committed
       -0.885 ns (TNS -16.2; 76 nets lengthened, 16 restored, 5 left more
       than twice as long, the longest 2,166.6 um against 496.8 um, nets
       with a new pin outside their old guides). Still worse than the
       input, so the guard does not settle it; run 21's ECO stage.
   * - CR29
     - moderate
     - ``buffer_ports`` leaves out inputs under case analysis, and
       ``scan_mode`` is held at 0 in func: on run 20 the port drove two
       ``mux2_8`` selects over an unbuffered net, the worst slew pin of the
       sign-off report at ss (1.625 ns), which no repair step reached since
       they start from a cell's output.
     - A buffer at the ``scan_mode`` port after global placement, so that
       the repair that follows can size and split the net.
     - Run 21's placement: buffer inserted at the port ahead of both
       loads; sign-off slew figures in the run 21 record.
   * - CR30
     - serious
     - Run 23's ECO stage stopped in its fifth round: ``repair_timing``
       failed with RSZ-0074 (``Failed to build tree from global routes``) on
       a fanout-tree net that the round had not touched, and the error ended
       the stage and the whole ``make signoff``, after four rounds that had
       taken setup at ss from -0.471 to -0.146 ns.
     - A repair session that fails ends the rounds; the stage notes the
       failure in its report and goes on from the best database so far to
       the antenna rounds. The tool error itself is not worked round.
     - Run 23's second ``make signoff``: ``round 5: the repair session
       failed``, round 4 kept, antenna rounds to 0 nets, route clean. The
       same error stops one repair session in each of trial 26a and runs 27
       and 28, always on ``net35166`` (driver and one load in one gcell);
       the stage goes on, and the closing cycles leave ``repair_timing`` out
       where timing is met.
   * - CR31
     - moderate
     - The clock-tree steps of CR3 put gate copies, the inputs of gate leaf
       buffers and SRAM clock pins on nets higher up the tree. In run 23 the
       layout-rule check counted 177 trunk nets that also clock registers
       directly (47 in run 22) and 1,982 trunk segments below met3 (1,788),
       the longest 423.61 um. The head branches keep the builder's two or
       three levels, so their registers stay about 1 ns after their gates,
       and the two setup misses of run 23 start there.
     - Every gate drives its registers directly. A branch of more than 16
       registers or wider than 100 um is cut into clusters of at most 8
       within 80 um, each behind its own copy of the gate at its centre, and
       the gates of cut branches hang on clkbuf_8 gate leaves at the level
       of the register leaves. The trunk nets that also clock registers
       directly are not settled: most come from the clock buffers in front
       of early port registers, which stand on leaf nets.
     - Run 25's record: trials at the tree stage, then the full run, which
       meets setup (+0.0637 ns) and hold (+0.0509 ns) at sign-off and passes
       the clock checks; own layout-rule check (still failing)
   * - CR32
     - moderate
     - The ECO's ``repair_design`` judges a net by the resizer's own wire
       estimate. On run 23's fourth round it found 19 nets over the slew
       limit on the extracted parasitics and mended them with 3 resizes and
       1 buffer; 49 pins stayed over, and 47 at sign-off (up to 1.32 ns
       against 0.75).
     - After ``repair_design``, every net still over the limit is repaired
       on its own by the resizer with a 30% slew margin (20% on
       capacitance). A trial on run 23's fourth-round database left 6 pins
       over, within 0.05 ns.
     - Run 25's record: the trial, then the ECO stage (918 slew pins before,
       118, 29 and 7 after its three rounds). The sign-off check
       ``electrical`` still finds 12 pins at ss, the worst on a 621 um net
       that a clkbuf_1 of the repair drives, after antenna rounds that no
       repair followed; closed by CR33 in run 28.
   * - CR33
     - serious
     - The ECO's repair sessions read the extracted SPEF, which has no
       parasitics for a net that the repair itself makes, so the resizer
       judges a new net by pin capacitance alone. Run 25's worst slew pin
       (2.29 ns at ss, and its one capacitance pin) is on such a net: a
       clkbuf_1 driving 564 um, judged at 0.079 ns. A new buffer is also
       placed on the Steiner tree, over a macro where the tree crosses one,
       and legalization can move it hundreds of micrometres. The antenna
       rounds then load nets that the repair left at the limit, with no
       repair after them (run 25: 7 slew pins before them, 12 after).
     - After the repairs on the SPEF, the new cells are legalized, every
       net is estimated from the placement and ``repair_design`` runs once
       more, and what it changes is placed in turn (the estimate before
       ``repair_timing`` stopped it with GRT-0703). Nets within 5% of the
       slew limit join the repair by net, which cuts them at 400 um. After
       the antenna rounds, up to three closing cycles repair again (timing
       left out where it is met) and repair the antennas after them; the
       output is the best database after an antenna phase.
     - Trials 26a to 26g and runs 27 and 28 (run 27's record): run 27 (no
       port in the slew repair) left one output port at 0.7698 ns at ss; the
       sign-off check ``electrical`` passes on run 28 at every corner.
   * - CR34
     - moderate
     - ``repair_antennas`` gives no further diode to a net that has one
       (GRT-0243). Run 25's last antenna net carried six diodes from the
       route stage and broke the met1 side-area rule at an and4b input
       (456.89 against 400) through all three ECO antenna rounds: its global
       route had a 90 um met1 guide along its row, and the detailed router
       laid 80 um of met1 from the gate to a via, with the diodes on another
       met1 piece beyond it.
     - In an antenna round, a net that breaks a met1 rule and already has
       diodes gets its met1 guides longer than two gcells lifted to met3,
       with met2 at the ends for the vias, and its wire destroyed before the
       route. A violation on another layer is reported, not lifted (met2
       would go to met4, whose reserved tracks stay free).
     - Run 26's probes on run 25's databases (the net routed clean, no
       antenna net left); the sign-off check ``antenna`` passes on runs 27
       and 28 (0 nets).
   * - CR35
     - moderate
     - Bit 0 of a queue entry was a constant 0 in the entry format, so a tie
       cell drove the queue SRAM's ``din0[0]``; the SRAM pin check failed on
       that one pin in every run from 23 to 29 (1 of 574 distances). A bit
       flip in a stored entry also went unseen: the queue SRAM had no check.
     - Bit 0 is the entry's even-parity bit, made with the entry and written
       from the SRAM's write register like the other 31 bits. The refill
       checks the word as it enters the head and counts odd-parity words at
       0x133 (R, W clears, saturating); the head takes the word as read.
       This is an RTL change after the freeze, made for the SRAM pin check
       (see Interface specification, Queue entries, and Registers).
     - The queue parity bench (``tmc_parity_tb +test=queue_parity
       +inject=3``, which counts for coverage and mutants): 10 parity bits
       inverted in the SRAM model, 10 counted, 0 after a write and after a
       second batch; every main bench run reads 0 at its end; the SRAM pin
       check in run 30.
   * - CR36
     - serious
     - The refresh interval ended only when its count equalled tREFI - 1. A
       tREFI written below the count already reached let the count run on to
       its 16-bit wrap, with no refresh request for up to 65,536 cycles
       (more than 100 intervals at the default). ``+test=ring_reset``, whose
       register sweep lowers tREFI from 624 to 400, met it once the sweep
       had one more ring read: the SDRAM model flagged 'only 4 refreshes
       after 11 tREFI periods since the reset'.
     - The interval ends when its count is tREFI - 1 or more, so a lowered
       tREFI ends the interval in progress at once (see Interface
       specification, Refresh).
     - ``+test=ring_reset`` (fails on the old comparison, passes on the
       fixed one); the SDRAM model's refresh count check in every run.
   * - CR37
     - serious
     - The ECO's detour guard gives a rerouted net its old guides back only
       when all its pins lie inside them. On run 30's first ECO round 23
       nets whose new guides were over twice as long kept them, and the
       worst path at ss after round 3 (-3.489 ns) ran through two: a nor4_4
       output with 1,476.6 um of guides against 89.7 um (0.212 pF, 4.31 ns
       of slew) and a nand4_4 output with 1,752.6 um against 96.6 um. The
       rounds went -0.434, -3.859, -1.879, -3.489 ns and the run was
       stopped.
     - Such a net gets one box around its pins, grown by a gcell and put on
       the gcell grid, on met1 to met4 with vias between them, in place of
       its detour; its li1 guides and the guides that join a pin stay. The
       box is written in the global router's form (one-gcell strips along
       each layer's direction, one-gcell via guides), because
       ``repair_antennas`` reads guides back into the router: as one box
       per layer it stopped the antenna round's detailed route with
       DRT-0218 on 18 boxed nets (run 31).
     - Run 31 (the box: rounds at -0.960, -0.006, -0.035, -0.006 and
       -0.035 ns at ss, then DRT-0218); run 32 (the router's form: antenna
       rounds 11, 2, 0 and an output at -0.005 ns at ss on the stage's
       extraction, -0.006262 ns at sign-off). Still open: a boxed net can
       come out long (run 32's round 3 at -2.405 ns through one; its slew
       miss at sign-off, 1.334 ns, is on another) (run 30's record).
   * - CR38
     - serious
     - The SLVERR B of a malformed write could leave before the write's W
       beats, against the AXI rule that BVALID follows the last W transfer
       (AMBA AXI and ACE specification, section A3.3.1). With W held low
       after a malformed AW (AWID 13, AWADDR 0xAD20BDC0, AWLEN 3), BVALID
       rose 7 cycles after the AW; behind a long malformed write (AWLEN 106)
       it came in the cycle of WLAST. The B order FIFO counted an error
       entry at its head as sendable at once.
     - The W-order entry of a malformed AW carries its client, a count per
       client of malformed writes whose W beats have drained through WLAST
       gates the error B at the head of the B stream, and the error B's send
       takes one from it (see Interface specification, Malformed requests,
       and Responses).
     - The bench's B-after-WLAST check in every run, and the malformed run's
       held-W cases (the AW above, the AWLEN 106 case, twelve kinds of
       malformed AW). On the old RTL the malformed run fails; the directed
       AW is accepted in bench cycle 109 rather than 94, after the reset
       sequence's own traffic.
   * - CR39
     - serious
     - The PHY port budgets counted from the mean clock arrival at the
       registers (3.686 ns after the ``clk`` pin at ss in run 32), while the
       PHY launches and captures on ``clk`` at the notch pin. The 0.0 ns hold
       budget of the read data then assumed data held 3.7 ns past the PHY's
       edge, and the 4.4 ns output budget left the PHY about 0.7 ns.
     - In function the ``phy_*`` delays name ``clk`` without a reference
       pin, as the locked limits now require (against the pin). No register
       is clocked apart: the PHY registers stay near the mean for the clock
       check, and the flow's hold repair puts delay on the read-data inputs.
       In shift the PHY keeps its budgets at the mean, since the sign-off
       lock refuses an unlocked file that sets what a budget counts from.
     - The sign-off checks ``sdc``, ``slack`` and ``clocks`` on runs 33 and
       34 (see the run records). With the old ``func`` SDC on run 33's
       layout the ``sdc`` check fails: the read-data inputs come out at
       3.604 to 8.004 ns against the pin edge at ss (0 at most for the
       minimum) and the command and write-data outputs at -3.604 to
       0.7963 ns (4.4 at least for the maximum).
   * - CR40
     - moderate
     - The handed-off SDCs sourced a Tcl file of the sign-off installation
       and held flow-only branches, so they did not load in an integrator's
       tools with the delivered files alone.
     - The hand-off writes each mode's SDC from the repository's, with the
       reference pins that the mean-arrival procedure chooses on the final
       layout written out and the flow-only branches resolved (see
       Integration notes, Hand-off views).
     - The hand-off read-back, and its bad case on an SDC that still sources
       the file.
   * - CR41
     - moderate
     - A scan chain could start or end on a register behind a clock gate,
       which makes it a port register through ``scan_in`` or ``scan_out``.
       Gated branches come after the mean, and on run 32 such a frame-table
       slot register stood 0.544 ns after the mean at ss, over the clock
       check's 0.5 ns.
     - The scan stitch puts the nearest free register of the chain's order
       at each end.
     - Run 33's tree stage (3 chain ends moved, no late port register
       after the tree) and its sign-off ``clocks`` check.
   * - CR42
     - moderate
     - Run 33's sign-off found 7 slew pins and 1 capacitance pin at ss and
       2 register clock pins at 154.97 ps at tt, after the ECO's closing
       cycles had added no cell to them; the SRAM pin check found a buffer
       on a read pin. Traced on the final layout: the slew and capacitance
       pins sat on three nets that ECO rounds had made, routed 3,034.6 um,
       2,681.7 um and 131.4 um for pins' half perimeters of 409.4, 374.1
       and 58.8 um. The ECO's detour guard compares a rerouted net with its
       old guides, and a new net has none. The two clock pins hang on a
       clkbuf_8 leaf driver (``mixed_leaf_16``) with 0.29 ns of input slew
       at tt; the read-pin buffer (a buf_4 on ``dout1[1]`` of the first
       read-buffer SRAM) came from an ECO repair.
     - A scripted route-fix stage after the ECO (``route_fix.tcl``): a net
       over the slew or capacitance limit whose wire exceeds its pins' half
       perimeter by more than four gcells is routed again in a box around
       its pins, a clkbuf leaf driver of a clock pin over 150 ps at tt is
       upsized to clkbuf_16, and buffers on SRAM read pins are removed; the
       stage keeps its output only when it is no worse than its input.
       The ECO's guard itself is unchanged, so a new net can still be sent
       round before this stage.
     - Run 34 (see the run record): the stage's report, and the sign-off
       checks ``electrical`` and ``clocks`` and our own SRAM pin check on
       its final layout.
