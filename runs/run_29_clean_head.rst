Run 29: one make signoff on the head's flow; trial 29b: trunk nets without sink pins
====================================================================================

Run 28 ran the ECO stage of 71a6c44 on run 27's build folder, so no single
``make signoff`` from an empty build folder had run on the head's flow. Run
29 is that run. Trial 29b is the fourth attempt at the clock-trunk layer rule
(CR25); it is not in the flow.

Run 29
------

``make signoff NUM_CORES=8`` in a clean clone of 0352a55 (whose flow inputs
are those of 71a6c44) with an empty build folder, in one ``make`` call, with
no stage reused and none run by hand. It started at 10:37 machine time; the
route stage ended at 12:23, the ECO stage at 13:08, the sign-off command at
13:37 and our own checks at 13:44 (3 hours 7 minutes), with trial 29b and
probes beside it.

Every stage came out as in runs 27 and 28: synthesis 50,248 cells, global
route 5,633,870 um with no overflow, the detailed route 4,425,013 um after
the same number of iterations, the route-stage antenna rounds 716, 126, 40,
then 10 nets; the ECO report (``route_eco.rpt``) equals run 28's line for line
apart from the time lines (compared with ``diff``); and the layout pictures
made from run 29's final database are byte for byte run 28's, so the files
were renamed ``run_29_routed.png`` and ``run_29_inner_corner.png``.

The sign-off command in the clone (the head's pending rows and record, which
were renewed from run 28): ``SIGNOFF PASS tomelloso_mc: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults``. The clone has no locked
limits beside it, so lock is not applicable there. From this checkout, with
``build`` linked to run 29's build folder, ``signoff run
signoff/tomelloso_mc.toml --out build/signoff/final -j 8`` gave ``SIGNOFF
PASS tomelloso_mc: 30 passed; not applicable: frozen, rebuilt, levels,
faults``: setup +0.0515 ns (ss, func), hold +0.0495 ns (ff) and +0.1914 ns at
ss, port-register skew 0.428 ns at ss, clock slew 138.11 ps at tt, no
electrical violation at any corner, 0 antenna nets, DRC (1,378 s in the
clone), LVS, routing and structure passed, 166.34 mW, 1.063 mV of drop,
65,333 cells, cell area 701,031 um2, 4.44 million um of wire. The record
check passed against the record taken from run 28 (22 of 22 items).

Our own checks in ``make signoff``: scan shift (9 chains, 8,560 flops),
reset, row-hit bus busy (98% at head depths 2 to 6) and utilization (49.39%)
pass; the layout rules fail (1,321 clock-trunk segments below met3 outside
pin access on 278 trunk nets, longest 132.57 um; 47 signal met4 shapes over
reserved tracks outside pin access), and the SRAM pins fail (the tied
``din0[0]`` of the queue; every other pin within 36.3 um), so ``make
signoff`` ended with an error, as in runs 27 and 28. ``make handoff-views``
on run 29's final database: 61 read-back checks passed, 0 failed.

Where the trunk's low segments lie
----------------------------------

Probes on run 27's databases, which are run 29's (scripts not committed):

* Our classification of the segments below met3 outside pin access on the
  route-stage database (``5_2_route.odb``), by the pin nearest to each:
  on trunk nets that also drive a register, clock-gate, macro or diode pin,
  430 near register pins, 128 near buffer inputs, 93 near their driver, 60
  near dummy loads, 10 near diodes, 3 near clock-gate pins; on trunk nets that drive only buffers and dummy loads,
  423 near buffer inputs, 98 near their driver, 63 near dummy loads (1,308
  in all by our layout-rule check).
* A global route alone (``global_route -allow_congestion``) of run 27's tree
  database: ``clknet_0_clk`` got 20.7 um of met2 guides (its pin gcells) and
  1,021 um of met3; in the flow's global-route stage database it has
  234.6 um of met2. ``clknet_4_6_0_clk``, which drives only clock buffers,
  got 676 um of met2 guides in both.
* The global-route stage again on run 27's tree database, with the guide
  length of every trunk net summed after each ``global_route`` call: after
  the first call, the nets with a register, gate or macro clock pin had
  7,329 um of met1 guides against 3,090 um of li1 (their pin gcells), and
  the others 7,876 um of met1 and 8,974 um of met2 against 7,668 um of li1;
  after the first incremental route the latter had 9,675 um of met2, and
  the later incremental routes changed nothing. So the global router leaves
  the clock layer range off nets with a sink pin, as CR25 found, and keeps
  it, apart from some runs, on the others.

Trial 29b
---------

Two changes in a trial clone of the head, run from run 27's placement
(``make gds NUM_CORES=6`` with the stamps of run 27's stages up to detailed
placement, so from the tree stage on):

* at the end of the tree stage's own steps (``clock_post.tcl``), each tree
  net that drives a clock buffer and also a register, clock-gate or macro
  clock pin gives those pins to a sibling, a copy of the net's driving
  buffer fed from that buffer's input net and placed at the pins' centre
  (a clkbuf_8 child where the port or a clock gate drives the net);
* trial 26e's lift of trunk guides to met3 and met4 before the route stage's
  detailed route.

The tree stage split 65 nets (65 siblings, no child) and moved 337 sink
pins; their clock arrival at ss on placement parasitics changed by -0.251
to +0.163 ns (mean +0.037). The repair after the tree ended at +0.03 ns (run
29: -0.07 ns). The global route (5,637,886 um, no overflow) passed the route
gate at 0.00 ns, and only 39 met1 or met2 runs were left to lift on the 272
trunk nets (trial 26e: 548). The detailed route converged to 0 violations;
the antenna rounds left 704, 124, 35, then 7 nets.

Our layout-rule check on its route-stage database: 794 trunk segments below
met3 outside pin access (run 29: 1,308 at the same stage; trial 26e: 1,155),
the longest 34.82 um; 46 signal met4 shapes over reserved tracks. By the
nearest pin: 571 near buffer inputs, 139 near drivers, 70 near dummy loads,
14 near diodes on trunk nets, none near a register; 689 of the 794 are
within one gcell (6.9 um). So once the trunk nets carry no sink pin, the rest
lie where the detailed router joins a buffer's pin to the trunk on met3: our
check counts met1 and met2 within 2 um of a pin as pin access, and these
joins are longer than that.

Its ECO stage: before -0.157 ns and 898 slew pins at ss; round 3 kept
(+0.059 ns, no slew pin); antenna rounds 3, 2, then 0; closing cycle 1:
setup +0.042 ns at ss, hold +0.050 ns at ff, no slew, capacitance or antenna
violation, route clean.

The sign-off command on trial 29b in its clone: ``clocks`` failed, with
port-register skew 0.560 ns at ss in func (limit 0.5): 8 of 875 port
registers over, the latest ``u_axi_front.axi_rdata[102]`` at 4.304 ns against
a mean of 3.745 ns. That register's clock net was not split: from the
sign-off command's own sink arrivals at ss, it arrived at 3.942 ns in run 29
and at 4.304 ns here, the mean of all registers rose from 3.684 to
3.745 ns, and 339 sinks came more than 0.3 ns later than in run 29 (most of
them head and write-buffer registers). The siblings add loads to the nets
above them, and the steps that bring port registers to the mean ran before
the siblings were made; which nets slowed most was not traced. In all: ``SIGNOFF FAIL tomelloso_mc
(not signed off): 27 passed; failed: clocks, record``, the record failing
only on ``excepted_endpoints`` (12,314 against run 28's 12,336, which
the record holds); setup, hold, electrical, antenna, DRC
(1,418 s), LVS and routing passed. Our own checks on its final database: the
layout rules fail with 804 trunk segments below met3 on 280 trunk nets
(longest 34.82 um) and 46 signal met4 shapes over reserved tracks; the SRAM
pins fail as in run 29; utilization 49.41% and the scan shift pass. The
change is not in the flow: it breaks a sign-off check that run 29 passes,
and it does not meet the layout rule either.

What is left
------------

* CR25: trial 29b shows the next form of the change: the siblings made
  before the port registers are brought to the mean, and the buffers that
  bring them there put beside the net's driver instead of below it, so that
  no step makes a trunk net with a sink pin again. The remaining joins of
  buffer pins to met3 (571 in trial 29b) are not addressed by any attempt so
  far.
* The tied ``din0[0]`` of the queue SRAM: bit 0 of a queue entry is a
  constant in the entry format, so no register drives it. A register there
  would hold a constant and serve no function; the pin passes only with an
  entry format that gives bit 0 a use, which is an architecture change that
  has not been made. No attempt is recorded.
* The ECO weaknesses of run 28's record (the repair by net missing a net
  that ``repair_design`` touched in the same session; RSZ-0074 on
  ``net35166``; the port-register skew of 0.428 ns after the ECO) stand as
  they were: run 29 repeats run 28.
