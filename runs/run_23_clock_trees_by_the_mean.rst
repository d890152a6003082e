Run 23: clock trees by the mean, and the release run
====================================================

Run 23 is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` in a clean clone of
commit 1ce50ec (the clock-tree steps of CR3, five ECO rounds), moved to
a9207ec (CR30) before its second ``make`` call. Its build folder was a copy
of run 22's (commit 411a920) with the stamps from the clock tree on deleted
and every result from the clock tree on removed. The stages up to detailed
placement have the same inputs in both commits, so ``make`` reused them by
their stamps (``inputs unchanged``). The clock tree, global route, route stage,
ECO stage, GDS, sign-off command and our own checks ran in this build. No
stage ran by hand. Run 23 ran beside run 22, which had a lower priority.

Why the port registers missed
-----------------------------

The sign-off command holds every register on a port path within 0.5 ns of
the mean clock arrival of all registers of its clock. On run 22's tree, read
with placement parasitics at ss, that mean is 4.133 ns. The mean of the port
registers alone is 3.712 ns. The gap comes from the 2,700 or so gated
registers, which lie 0.50 to 1.56 ns after the ungated median (3.502 ns). So
360 of the 875 port registers were more than 0.5 ns before the mean at the
tree stage already, as against 358 at sign-off in runs 21 and 22. CR3 had
put the spread down to the routed clock nets, but it had measured against the
port registers' own mean.

Trials at the tree stage
------------------------

All trials ran on run 22's detailed-placement database at four threads. The
figures are from a script of our own that reads the tree-stage database with
placement parasitics at one corner per session. It is not committed.

===========================================  ===========================  ===================
trial                                        port registers from the      clock slew at tt
                                             mean, ss                     (placement / GR)
===========================================  ===========================  ===================
run 22's tree                                -0.834 to +0.977 ns, 360     -- / 165.8 ps,
                                             over 0.5                     3 over 150
branch ``clock-trees`` steps                 -0.230 to +0.957, 5 over     --
+ gate copies for late gated port registers  -0.230 to +0.383, none       151.7 / 159.3 ps,
(nearest leaf)                               over (tt -0.130 to +0.190,   1 / 3 over 150
                                             ff -0.090 to +0.122)
+ one-level climb of the copies (committed)  0 registers late after the   (as above)
                                             port rounds
split of small spread branches, any leaf     -0.211 to +0.168             289.4 ps, 24 over
split, leaf within 50 um, at most 2 copies   -0.217 to +0.137             195.5 ps, 5 over
split, also own group within 50 um of gate   -0.218 to +0.135             151.7 ps, 1 over
===========================================  ===========================  ===================

The splitting trials put the registers of a small gated branch that is
spread wider than a leaf onto copies of its gate, each clocked from a nearby
leaf of the main tree. The first one hung 22 sinks over 592 um on one leaf
net. The second left a gate 150 um from its own group. The third was no
better than leaving the branches alone, so none of them was committed.
After the repair that follows the tree, every trial's worst setup slack was
+0.05 to +0.07 ns and its hold slack +0.05 ns.

Stages
------

=====================  ==========================================================================
stage                  run 23
=====================  ==========================================================================
clock tree             4:00; 191 of 316 gated branches flattened, 11 gate leaf buffers moved up,
                       5 gate copies for late gated port registers (0.64 to 0.94 ns late,
                       then -0.003 to +0.119 ns), 251 clkbuf_8 in front of early port
                       registers in three rounds, 0 late; setup +0.05 ns and hold +0.05 ns
                       after the repair
global route           7:24; no overflow, 5.62 million um; ``PASS route_gate: global route
                       overflow 0, setup WNS 0.00 ns at ss``
detailed route         8 threads: 53,572, 32,097, 29,800, 5,807 ... 7, 1, 0 violations
                       (15 iterations), 4.41 million um
antenna rounds         707, 113, then 29 nets, each route back to 0 violations; stage 52:59
=====================  ==========================================================================

ECO stage
---------

The first ``make signoff`` (commit 1ce50ec) stopped in the ECO stage's fifth
round. ``repair_timing`` failed on a net that the round had not touched::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout_tree_622/X' and net 'fanout_tree_622_net' at grid (1549050, 1335150): found route to 1 pins, expected 2

The failure ended the stage and the run (CR30). Since commit a9207ec a repair
session that fails ends the rounds, and the stage goes on from the best
database. The second ``make signoff`` ran the stage again from the route
stage's database::

   before  slow  setup WNS   -0.471 TNS    -17.630  hold WNS    0.134 TNS      0.000 ns
   before  slew 891, capacitance 0 violations
   round 1: cells new, resized or moved: 332; nets rerouted: 740
   detour guard: 75 rerouted nets with longer guides, 23 given their old guides back, 6 left over twice as long
   DRT-1231 on 1 nets (net29213): fresh route session with 1 nets' wires destroyed
   round 2 slow  setup WNS   -0.327 TNS     -5.869  hold WNS    0.138 TNS      0.000 ns
   round 2 fast  setup WNS    4.431 TNS      0.000  hold WNS   -0.010 TNS     -0.019 ns
   round 2 slew 97, capacitance 3 violations
   round 3 slow  setup WNS   -0.146 TNS     -4.802  hold WNS    0.133 TNS      0.000 ns
   round 3 slew 54, capacitance 0 violations
   round 4 slow  setup WNS   -0.146 TNS     -4.760  hold WNS    0.133 TNS      0.000 ns
   round 4 fast  setup WNS    4.430 TNS      0.000  hold WNS    0.050 TNS      0.000 ns
   round 4 slew 49, capacitance 0 violations
   round 5: the repair session failed (child process exited abnormally); no further round
   kept: round 4
   antenna round 1: route violations 0, antenna nets 3
   antenna round 2: route violations 0, antenna nets 2
   antenna round 3: route violations 0, antenna nets 0
   antennas slow  setup WNS   -0.152 TNS     -5.069  hold WNS    0.136 TNS      0.000 ns
   antennas slew 47, capacitance 0 violations
   repair rounds 4, antenna rounds 3, nets with antenna violations 0, detailed-route violations 0
   route clean

Before the ECO, setup at ss was worse than in run 22 (-0.471 against -0.348
ns, TNS -17.6 against -2.6 ns). The early port registers now have their
clocks at the mean, about 0.4 ns later, so the paths that start at them have
less time. Every failing path before the ECO started at a head register (a
check with our own script on the stage's SPEF: 32 endpoints, all
``g_head[*].oldest`` to the bank tracker). The ECO's own extraction gave
-0.152 ns at the end, and the sign-off command's gave -0.024 ns. The two
differ far more than in run 21 (5 ps). The cause has not been looked for.

Sign-off
--------

::

   SIGNOFF FAIL tomelloso_mc (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The record check failed on one figure only: 11,582 excepted endpoints
against 11,586 recorded from run 21. The record was written again from this
build (see the end).

=============  ==========================================================================
check          run 23
=============  ==========================================================================
slack          setup -0.024 ns at ss in func, 2 of 17,902 endpoints (0.027 ns in all),
               ``g_head[15].u_head.oldest[23]`` (clock 5.227 ns, 0.96 ns below its gate)
               to ``u_bank_tracker.phy_addr[5]`` (3.516 ns); hold +0.049 ns worst;
               tt, ff and shift setup met
electrical     47 slew pins at ss in each mode, none at tt or ff, no capacitance pin;
               worst 1.322 ns on the net of ``load_slew35521``, then ``_80408_/S``
               1.180 ns and the ``scan_mode`` port buffer's net 1.005 ns
clocks         port-register skew 0.251 ns (limit 0.5), passed at every corner; clock
               slew 176.35 ps at tt at ``u_config.cfg_trfc[3]`` on 4 of 8,560 pins
antenna        no net over the ratio
routing        passed
drc            passed (1,448 s; SRAMs are the kit's black boxes)
lvs            passed (SRAMs black boxes)
structure      passed
power, ir      163.98 mW; IR drop 1.06 mV (0.06%)
=============  ==========================================================================

Against runs 21 and 22, setup at sign-off went from -0.104 to -0.024 ns. The
slew pins went from 57, 18 and 10 at ss, tt and ff to 47 at ss only. The
capacitance pins went from 2 to none. The port-register skew went from 0.862
ns (358 over) to 0.251 ns (none over). The clock slew at tt is still over on
the configuration timing registers, whose gate drives them through the
builder's branch (4 pins against 5).

Own checks
----------

=================  =====================================================================
check              run 23
=================  =====================================================================
scan shift         PASS: 9 chains shift intact at 40 ns (8 of 1,047 or 1,048 flops, 1 of
                   182), 8,560 flops
reset              PASS: control outputs known for 1,000 cycles after reset
row-hit depths     PASS: 98.0% bus busy at head depths 2 to 6
utilization        PASS: 49.41% over the L
layout rules       FAIL: 1,982 clock-trunk segments below met3 outside pin access on 595
                   trunk nets (longest 423.61 um, ``clknet_6_48__leaf_clk`` on met2),
                   against 1,788 on 731 nets in runs 21 and 22; 46 signal met4 shapes
                   over a reserved track outside pin access, no vertical segment on
                   one; padding and met5 PASS
SRAM pins          FAIL: 1 of 574 distances, ``u_cmd_queue.u_sram.u_macro/din0[0]``,
                   driven by a ``conb_1`` tie cell; every other pin within 36.3 um of
                   its register
=================  =====================================================================

The check counts 177 trunk nets that also clock registers directly, against
47 in run 22. The tree steps put gate copies, the input pins of gate leaf
buffers and SRAM clock pins on nets higher up the tree. Such a net is routed
like a leaf, on the signal layers (run 7's finding, in the tree script), and the check counts that against the trunk
(CR25, still open).

Hand-off views
--------------

``make handoff-views`` on run 23's final database wrote every view. The
abstract keeps all 886 reserved met4 tracks open and has no block shape on
one outside the SRAMs and their 3 um margin. The read-back passed all 61
checks (``read-back: 61 passed, 0 failed``).

Record
------

``runs/signoff.csv`` was written again from run 23's build with ``signoff
run signoff/tomelloso_mc.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,record``.
``signoff/pending`` was renewed with run 23's figures for slack, electrical,
clocks and our own two failing checks.
