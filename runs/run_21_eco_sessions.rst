Run 21: the ECO through its rounds, and the release candidate
=============================================================

Run 21 is ``make signoff NUM_CORES=11 SIGNOFF_JOBS=8`` in a clean clone of
commit e02abd5 (the ``scan_mode`` port buffer, CR29, on top of the buffer
removal of CR26) with an empty build folder. Every stage from the platform
copy to the route stage ran in that order by ``make``. Two later commits
changed only ``flow/scripts/route_eco.tcl`` and the design review, and the
clone was moved to each of them by ``git pull`` before its ECO stage ran:

#. commit b5c35eb (the ECO as a sequence of sessions, CR24; extraction with
   the kit's maximum and minimum RC rules, CR27) while the route stage ran.
   Its ECO stage diverged (below) and the run was stopped after the third
   round's route;
#. commit 36ae846 (the detour guard and the best database kept, CR28), then
   ``make signoff NUM_CORES=11 SIGNOFF_JOBS=8`` again: every stage up to the
   route stage was reused by its stamp (``inputs unchanged``), and the ECO
   stage, the GDS, the sign-off command and our own checks ran.

No stage ran by hand. The stamps hash the content of each stage's inputs, so
the stages before the ECO are those that a clean checkout of 36ae846 would
have built.

Stages to the route
-------------------

=====================  ==========================================================================
stage                  run 21
=====================  ==========================================================================
synthesis              50,248 cells (the sign-off command's count, nine SRAMs included), 1:45
global placement       21:37; 261 buffers removed between port registers and SRAM port-0
                       inputs (CR26), 630 port registers moved to their pins; ``scan_mode``
                       buffered at its port (CR29)
placement repair       worst slack +0.02 ns after the flow's repair (ideal clocks)
clock tree             3:53; 316 clock gates, gated registers 0.496 to 1.556 ns off the
                       median of the ungated ones (3.502 ns) at ss
global route           8:49; no overflow, 5.62 million um; route gate: ``PASS route_gate:
                       global route overflow 0, setup WNS 0.00 ns at ss``
detailed route         11 threads: 53,590, 33,075, 31,019, 6,483, 2,165, 813 ... 20, 5, 5, 0
                       violations (14 iterations), 4.41 million um
antenna rounds         716, 125, 36, then 10 nets (2,408, 594 and 152 diodes), each route
                       back to 0 violations; stage 1:02:43
=====================  ==========================================================================

ECO stage, first attempt (b5c35eb)
----------------------------------

The first round's detailed route stopped once more on a pin without access
point (``DRT-1231 on 1 nets (net29245)``), and the fresh session (CR24)
routed the round to 0 violations. The rounds themselves diverged; the stage
report read::

   before  slow  setup WNS   -0.348 TNS     -2.642  hold WNS    0.209 TNS      0.000 ns
   round 1 slow  setup WNS   -1.550 TNS    -57.127  hold WNS    0.207 TNS      0.000 ns
   round 2 slow  setup WNS   -6.103 TNS   -160.049  hold WNS    0.210 TNS      0.000 ns
   round 3 slow  setup WNS   -2.163 TNS    -33.730  hold WNS    0.210 TNS      0.000 ns

and the stage would have passed round 3 on. After round 1 the worst path ran
through a ``nor4_4`` (``_51170_``) that drove 118 fF with a 2.48 ns slew at
ss. Its net, ``_15241_``, had only had a load resized (``buf_4`` to
``buf_6``), yet its capacitance went from 21 fF to 108 fF: the incremental
global route had replaced its 13 guides, all within 83 um of the driver, by
55 guides on a loop through x = 1,242 and y = 1,145 um, about 500 um long
(CR28). The run was stopped after round 3.

ECO stage, second attempt (36ae846)
-----------------------------------

With the detour guard and the best database kept::

   before  slow  setup WNS   -0.348 TNS     -2.642  hold WNS    0.209 TNS      0.000 ns
   before  fast  setup WNS    4.528 TNS      0.000  hold WNS    0.016 TNS      0.000 ns
   before  slew 980, capacitance 0 violations
   round 1: cells new, resized or moved: 336; nets rerouted: 788
   detour guard: 76 rerouted nets with longer guides, 16 given their old guides back, 5 left over twice as long
   DRT-1231 on 1 nets (net29245): fresh route session with 1 nets' wires destroyed
   round 1 slow  setup WNS   -0.885 TNS    -16.159  hold WNS    0.207 TNS      0.000 ns
   round 1 fast  setup WNS    4.533 TNS      0.000  hold WNS   -0.012 TNS     -0.012 ns
   round 1 slew 205, capacitance 16 violations
   round 2: cells new, resized or moved: 98; nets rerouted: 156
   detour guard: 17 rerouted nets with longer guides, 7 given their old guides back, 0 left over twice as long
   round 2 slow  setup WNS   -0.121 TNS     -0.271  hold WNS    0.207 TNS      0.000 ns
   round 2 fast  setup WNS    4.533 TNS      0.000  hold WNS    0.030 TNS      0.000 ns
   round 2 slew 93, capacitance 4 violations
   round 3: cells new, resized or moved: 63; nets rerouted: 38
   detour guard: 2 rerouted nets with longer guides, 1 given their old guides back, 0 left over twice as long
   round 3 slow  setup WNS   -0.097 TNS     -0.123  hold WNS    0.212 TNS      0.000 ns
   round 3 fast  setup WNS    4.534 TNS      0.000  hold WNS    0.051 TNS      0.000 ns
   round 3 slew 58, capacitance 2 violations
   kept: round 3
   antenna round 1: route violations 0, antenna nets 6
   antenna round 2: route violations 0, antenna nets 0
   antennas slow  setup WNS   -0.100 TNS     -0.127  hold WNS    0.211 TNS      0.000 ns
   antennas fast  setup WNS    4.533 TNS      0.000  hold WNS    0.048 TNS      0.000 ns
   antennas slew 57, capacitance 2 violations
   repair rounds 3, antenna rounds 2, nets with antenna violations 0, detailed-route violations 0
   route clean

Every route of the stage ended at 0 violations. The five nets that the guard
could not restore had a pin outside their old guides (repair buffers); the
longest, ``net32105``, got 2,166.6 um of guides against 496.8 um. The stage
took about 43 minutes at eleven threads. Its figures at ss (-0.100 ns, 57
slew pins, 2 capacitance pins) are the sign-off command's to within 5 ps and
the same counts, against 0.19 ns apart in run 20 (CR27).

Sign-off
--------

::

   SIGNOFF FAIL tomelloso_mc (not signed off): 24 passed; failed: antenna, record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The antenna check found no net over the ratio and failed only on its pending
row from run 20 (``nothing fails under the pending row
tomelloso_mc:antenna: remove the row``), which was removed. The record
check failed on run 20's figures in ``runs/signoff.csv`` (setup -0.463 ns
recorded against -0.104 ns measured, excepted endpoints 11,590 against
11,586), which was written again from this build (see the end).

=============  ==========================================================================
check          run 21
=============  ==========================================================================
slack          setup -0.104 ns at ss in func, 2 of 17,899 endpoints (0.136 ns in all),
               ``g_head[15].u_head.oldest[23]`` to ``u_bank_tracker.phy_addr[8]``;
               hold met at every corner; tt, ff and shift setup met
electrical     57 slew pins at ss, 18 at tt, 10 at ff (both modes); 2 capacitance
               pins at ss, 1 at tt; worst ``ANTENNA_3236/DIODE`` 2.724 ns on net35210,
               driven by ``wire35211`` (``clkbuf_1``, 148.9 fF against 81.49)
clocks         port-register skew 0.862 ns at ss (358 of 875 over 0.5); clock slew
               173.6 ps at tt on 5 of 8,560 pins
antenna        no net over the ratio
routing        passed
drc            passed (1,880 s; SRAMs are the kit's black boxes)
lvs            passed (SRAMs black boxes)
structure      passed
=============  ==========================================================================

The worst setup path is the one of run 20 with another head: its launch
clock reaches ``g_head[15].u_head.oldest[23]`` through the head's clock gate
and its branch at 5.21 ns, and the capture register, a PHY port register, is
clocked at 3.20 ns, 0.62 ns before the port registers' mean (sign-off's
setup report at ss). The ECO repaired the data path from -0.348
to -0.100 ns on its own extraction; what is left is the clock tree's (item
4 of the closure issue). ``wire35211`` is a buffer that the ECO's last round
put on a net of 81 x 557 um; a fourth round, which could split that net, was
not run (``ECO_ROUNDS`` is 3).

Own checks
----------

=================  =====================================================================
check              run 21
=================  =====================================================================
scan shift         PASS: 9 chains shift intact at 40 ns (8 of 1,047 or 1,048 flops, 1 of
                   182), 8,560 flops
reset              PASS: control outputs known for 1,000 cycles after reset
row-hit depths     PASS: 98.0% bus busy at head depths 2 to 6
utilization        PASS: 49.59% over the L
layout rules       FAIL: 1,788 clock-trunk segments below met3 outside pin access on 731
                   trunk nets (longest 111.49 um); 45 signal met4 shapes over a reserved
                   track outside pin access, no vertical segment on one; padding and
                   met5 PASS
SRAM pins          FAIL: 1 of 574 distances, ``u_cmd_queue.u_sram.u_macro/din0[0]``,
                   driven by a ``conb_1`` tie cell (bit 0 of a queue entry is a constant
                   0); every other pin within 36.3 um of its register (run 20: 180 over
                   120 um, longest 1,166.7 um)
=================  =====================================================================

CR26's buffer removal held through the run: the SRAM pin distances fell
from 1,166.7 um to 36.3 um at most. The layout-rule check's trunk count fell
from 1,858 to 1,788 segments, and its reserved-track count from 57 to 45
shapes, with no change aimed at either. In run 21's global route the 731
trunk nets carry only 53 guides on met1 or met2 longer than one gcell, on 12
nets; the rest of their met1 and met2 guides are pin gcells, so the guides
alone do not explain the 1,788 segments (CR25, still open).

Hand-off views
--------------

``make handoff-views`` on run 21's final database (eleven minutes after the
GDS, beside the sign-off command): every view was written and the read-back
passed all 61 checks (``read-back: 61 passed, 0 failed``).

Record
------

``runs/signoff.csv`` was written again from run 21's build with ``signoff
run signoff/tomelloso_mc.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,record``,
and ``signoff/pending`` renewed (slack, electrical and clocks rows from run
21; the antenna row removed).
