Runs 26 and 27: new nets, closing cycles, antenna nets that diodes do not mend
==============================================================================

Run 25 left two sign-off items open, both made by the ECO stage: 12 slew pins
at ss (3 each at tt and ff) and one capacitance pin, and one antenna net.
Commits 21aee0d, 2b9aeab and 71a6c44 change only the ECO stage
(``flow/scripts/route_eco.tcl``); every stage before it has the same inputs
as in runs 24 and 25. The probes and trials below ran on run 25's databases
(their inputs are named in each); none of them is a ``make`` run of the whole
block, and the scripts of the probes are not committed.

Run 26 is ``make signoff NUM_CORES=8`` in a clean clone of 21aee0d with an
empty build folder (04:05 machine time). It was stopped during its route
stage, before its ECO stage, when trial 26a had shown what its ECO stage
would leave (below), and commit 2b9aeab replaced it. It decided nothing
else.

Run 27 is ``make signoff NUM_CORES=8`` in a clean clone of 2b9aeab with an
empty build folder, one ``make`` call, no stage reused and none run by hand
(started 05:44 machine time).

Run 28 takes run 27's stages up to the route stage: a copy of run 27's build
folder made when its route stage had ended (07:40), with the stamps of those
stages, in a clean clone of 71a6c44, which changes only the ECO stage against
2b9aeab. ``make signoff NUM_CORES=6`` there (07:42) ran the ECO stage, the
GDS, the sign-off command and our own checks; every earlier stage reported
``inputs unchanged``.

Why the slew pins were left
---------------------------

Our own script (``slew.tcl``, not committed) on run 25's final database with
the ECO's own ss extraction listed the nets over the 0.75 ns limit. The worst,
2.29 ns at ``place30658/A`` and 124.7 fF at ``wire35472/X``, is a net that the
ECO's second round made: ``repair_design`` cut a long chain of repair buffers
and put a clkbuf_1 (``wire35472``) next to its driver, 616 um (x + y) from its
load. The repair sessions read the SPEF of the round's input, which has no
parasitics for a net that the repair itself makes; the resizer judged the new
net at 0.079 ns. The other four nets over the limit were within 4% of it
(0.759 to 0.778 ns); on the ECO's round-3 extraction they were at or just
over it, and the three antenna rounds after round 3, with no repair after
them, took the slew pins from 7 to 12.

Probes on run 25's databases (four threads each):

* the round-2 repair session again on run 25's round-2 database, once as in
  the flow and once with ``estimate_parasitics -placement`` before the SPEF
  is read (so that the resizer estimates every net that it changes): the
  same new net got a clkbuf_1 judged at 0.079 ns in the first, a buf_12 judged
  at 0.196 ns in the second;
* the round-1 repair session on the ECO's input with that estimate, in
  either order with the incremental global route: ``repair_timing`` stopped
  both times with GRT-0703 (``No segment was found in the routing that
  connects to the pin position``);
* the same with the estimate after ``repair_timing``: no error; the repair on
  the estimate then found 35 nets over the slew limit and mended them with 33
  resizes and 11 buffers.

Commit 21aee0d therefore estimates every net from the placement after the
repairs on the SPEF and repairs once more, repairs the nets within 5% of the
slew limit with the others, and adds closing cycles after the antenna rounds:
while timing or the electrical limits are missed, or an antenna net is left,
a repair (without ``repair_timing`` where timing is met) and antenna rounds
after it.

Why the antenna net was left
----------------------------

``repair_antennas`` refuses a net that has diodes (GRT-0243, ``Unable to
repair antennas on net with diodes``). Run 25's last antenna net,
``u_axi_front.aw_size[0]``, carried six diodes from the route stage. Its
violation (met1 side-area ratio 456.89 against 400 at ``_40849_/A_N``, with
the gate's met1 partial area ratio 91.84) comes from one met1 piece: in the
DEF, ``met1 ( 1730290 2138430 ) ( 1810790 * )`` runs 80.5 um from the and4b's
``A_N`` pin to a via up to met2, and the six diodes stand on another met1
piece at y = 2141.15 um beyond a met2 jog. The net's global route had a
single met1 guide from x = 1,725.0 to 1,814.7 um along that row.

* On run 25's final routed database, that guide replaced by met1 and met2
  guides at its two end gcells and a met3 guide over its length, and the
  net's wire destroyed, a detailed route at six threads gave 0 violations
  and ``check_antennas`` 0 nets.
* The ECO's antenna session of 21aee0d, with that lift for every net that
  breaks a met1 rule and already has diodes, on run 25's ECO database
  ``antenna_2.odb`` (2 antenna nets): 2 diodes, one net lifted
  (``u_axi_front.aw_size[0]``), one reported and not lifted (a met3
  violation on a net with 12 diodes, which the new diode mended); route 0
  violations, 0 antenna nets, 357 s.

Trials of the ECO stage
-----------------------

A failed row is a repair session that stopped in ``repair_timing`` with
RSZ-0074. Each trial ran on run 25's route-stage output (``5_3_fillcell.odb``, the ECO
stage's input, the same as runs 26 and 27 make), in a trial clone with the
stamps of run 25's stages.

Trial 26a: the ECO stage of 21aee0d, then the GDS and the sign-off command
(``make signoff NUM_CORES=6``). Its report, from the ECO's own extraction at
ss with ``scan_en`` at 0:

====================  ===========  ==========  =====  ===========  =============
database              setup ss     hold (ff)   slew   capacitance  antenna nets
====================  ===========  ==========  =====  ===========  =============
before                -0.133       -0.037      918    0            --
round 1               -1.934       -0.001      86     2            49
round 2 (kept)        +0.044       +0.051      6      0            56
round 3               failed       --          --     --           -- (RSZ-0074)
antenna rounds 1, 2   +0.053       +0.051      12     0            5, then 0
closing cycle 1       -0.028       +0.051      3      0            3, then 0
closing cycle 2,      +0.048       +0.051      3      0            4, then 0
output
====================  ===========  ==========  =====  ===========  =============

The sign-off command on trial 26a: 27 passed; setup +0.0480 ns and hold
+0.0509 ns; 0 antenna nets (the antenna item failed only on the pending row
of run 25, which nothing failed under); electrical open with 3 slew pins at
ss in both modes, none at tt or ff, no capacitance pin; the worst
``u_write_buffer.g_sram[0].u_sram.u_macro/addr0[7]`` at 0.7817 ns; DRC, LVS,
routing, clocks (port skew 0.2673 ns at ss, clock slew 138.25 ps at tt) pass.
The three pins are on two nets that both closing cycles left: 553 um (half
perimeter) from a buf_8 to the SRAM address pin (0.45 ns at the driver), and
840 um from a buf_16. The repair by net, with the resizer's own wire limit
for its buffer (3,159 um), added nothing to them.

Trial 26b: one repair session of the stage (``ECO_TIMING`` 0) on trial 26a's
output with those two nets cut at 400 um, then its route and our own ss
extraction: 3 buffers added, and 6 pins over, the worst 4.17 ns on a new
clkbuf_1 that legalization had moved about 450 um from its load (the resizer
had put it over a macro, on the net's Steiner tree).

Trial 26c: as 26b, with the repair on the placement estimate run after the
new cells are legal and what it changes placed in turn (commit 2b9aeab):
that repair found the 2 displaced buffers' nets, resized 2 cells and added 2
buffers; both nets were under the limit after the route, and 1 net was over
(a buf_2 over 539 um at 0.773 ns), which no further cycle measured in this
trial.

Trial 26d: the ECO stage of 2b9aeab (``make route-eco NUM_CORES=4``).

====================  ===========  ==========  =====  ===========  =============
database              setup ss     hold (ff)   slew   capacitance  antenna nets
====================  ===========  ==========  =====  ===========  =============
before                -0.133       -0.037      918    0            --
round 1               -0.253       -0.088      66     2            60
round 2               +0.067       +0.050      13     0            66
round 3 (kept)        +0.058       +0.050      1      0            68
round 4               failed       --          --     --           -- (RSZ-0074)
antenna rounds 1, 2,  +0.060       +0.050      1      0            5, then 0
output
closing cycle 1       -0.049       +0.050      1      0            1, then 0
closing cycle 2       failed       --          --     --           -- (RSZ-0074)
====================  ===========  ==========  =====  ===========  =============

Round 1 repaired 168 nets within 5% of the slew limit (101 cells added) and,
after placement, the repair on the placement estimate added 26 more. The one
slew violation left after round 3 is the output port ``phy_wrdata[109]``
(0.770 ns at ss): ``report_check_types`` lists it, while its ``slew_max``
property, which the repair by net read, is its driver's (0.445 ns), so no
cycle repaired it. The electrical repair of closing cycle 1 lost setup on
another path and was not kept. The RSZ-0074 of both failed sessions names the
same net (``net35166``, made by round 1's ``repair_timing``), whose driver and
one load share a gcell; the guides in the database reach all three pins.

The sign-off command on trial 26d (``make signoff NUM_CORES=4
SIGNOFF_JOBS=4``): ``SIGNOFF FAIL``, 27 passed, the failure being run 25's
antenna row with nothing under it (0 antenna nets), and electrical open on
that one port (0.7698 ns at ss, both modes; none at tt or ff). Setup
+0.0611 ns, hold +0.0505 ns, port-register skew 0.418 ns at ss (limit 0.5;
``u_bank_tracker.phy_addr[4]``), clock slew 137.39 ps at tt, DRC, LVS and
routing pass, 166.33 mW, 65,408 cells.

Trial 26f: one electrical repair session (``ECO_TIMING`` 0) on trial 26d's
output, with the slew violators taken from ``report_check_types`` (ports
included): 4 nets repaired, route 0 violations; on our own ss extraction no
slew or capacitance violation, but setup -0.048 ns, on a head-register path
where the repair had put a clkbuf_1 (``wire35638``, 0.727 ns for the stage;
the path had +0.355 ns before).

Trial 26g: as 26f with clkbuf_1, clkbuf_2, buf_1 and buf_2 kept out of the
repair sessions (commit 71a6c44): setup +0.060 ns, hold +0.191 ns at ss, no
slew or capacitance violation at ss on our own extraction, route 0
violations, 2 antenna nets for the antenna rounds that follow a cycle.

Clock trunk guides
------------------

Our layout-rule check on run 25's route-stage database
(``5_2_route.odb``) counts 1,308 trunk segments below met3 outside pin
access on the 272 trunk nets (the final database 1,316). 155 of those nets
also clock registers or clock gates directly, and they carry 1,015 of the
segments (longest 132.57 um); the 117 others carry 293 (longest 121.35 um).
The global route already lays them there: ``clknet_6_25__leaf_clk``, which
drives only clock buffers and one inverter, has a met2 guide of 144.9 um
where the detailed route laid 132.57 um of met2, and ``clknet_0_clk`` a met1
or met2 guide of 200.1 um. The platform gives clock nets met3 to met4, but
OpenROAD's global router applies that range only to a clock net with no
register clock pin (``isNonLeafClock``), and a clock gate's ``CLK`` is one.
Why some of the other nets got such guides as well was not found.

Trial 26e: run 25's global-route database through the route stage
(``make route NUM_CORES=4``) with every trunk net's met1 and met2 guides
longer than one gcell lifted to met3 and met4 before the first detailed
route, via stacks up to met4 at their end gcells and at every via or
single-gcell guide (548 runs on the 272 nets). The detailed route converged
to 0 violations, and the antenna rounds left 129, 30, then 10 nets (run 25:
716, 126, 40, then 10). Our check on its ``5_2_route.odb``: 1,155 segments
below met3 outside pin access (894 on mixed nets, 261 on the others), the
longest 34.82 um; 926 are within one gcell (6.9 um), 198 within two, 31
longer. The change is not in the flow: it shortens the segments but does
not meet the check, which allows met1 and met2 only within 2 um of a pin.

Run 27
------

Every stage up to the ECO stage came out as in run 25 (the ECO's "before"
line and the global and detailed route figures are the same), and the ECO
stage came out as trial 26d at four threads, line for line: setup +0.060 ns
and 1 slew violation (the port ``phy_wrdata[109]``) after the antenna rounds,
closing cycle 1 at -0.049 ns and not kept, closing cycle 2 stopped by
RSZ-0074, route clean with no antenna net. The route stage ended at 07:29,
the ECO stage at 08:30, and the sign-off command at 09:00 (3 hours 16
minutes from the start), with trials and run 28 beside it.

The sign-off command in the clone (run 25's pending rows): ``SIGNOFF FAIL
tomelloso_mc (not signed off): 27 passed; failed: antenna; open:
electrical``. Antenna fails only on the stale pending row (0 antenna nets);
electrical is open on one pin, ``phy_wrdata[109]`` at 0.7698 ns at ss in both
modes (none at tt or ff). Setup +0.0611 ns (ss, func), hold +0.0505 ns (ff),
port-register skew 0.418 ns at ss, clock slew 137.39 ps at tt, DRC, LVS,
routing and structure pass, 166.33 mW, 1.063 mV of drop, 65,408 cells.

Run 28
------

The ECO stage of 71a6c44 on run 27's route-stage output, at six threads:

====================  ===========  ==========  =====  ===========  =============
database              setup ss     hold (ff)   slew   capacitance  antenna nets
====================  ===========  ==========  =====  ===========  =============
before                -0.133       -0.037      918    0            --
round 1               -2.052       -0.047      51     1            46
round 2 (kept)        +0.050       +0.050      9      0            53
round 3               +0.064       +0.050      10     0            55
round 4               failed       --          --     --           -- (RSZ-0074)
antenna rounds 1, 2   +0.051       +0.050      10     0            2, then 0
closing cycle 1,      +0.051       +0.050      0      0            0
output
====================  ===========  ==========  =====  ===========  =============

Round 1 repaired 168 nets within 5% of the slew limit (101 cells added), and
its reroute sent setup at ss to -2.052 ns, which round 2 repaired. The 9 and
10 slew violations of rounds 2 and 3 are the 9 loads and the driver of one
net, ``net35588`` (a buf_4 over 525 um, half perimeter): the repair sessions
of rounds 3 and 4 found no net over 95% of the limit after
``repair_design``, which had touched that net and left it without
parasitics, so the repair by net did not see it. Closing cycle 1, an
electrical repair on the extraction after the antenna rounds, found it and
resized its driver: no slew, capacitance or antenna violation and setup
+0.051 ns on the ECO's own extraction, route clean. The ECO stage ended at
08:39 (57 minutes).

The sign-off command in the clone (run 25's pending rows): ``SIGNOFF FAIL
tomelloso_mc (not signed off): 27 passed; failed: antenna, electrical``,
both only on the stale pending rows (``nothing fails under the pending row
... remove the row``). Antenna: 0 nets. Electrical: every slew,
capacitance and fanout item passes at ss, tt and ff in both modes (worst slew
0.7032 ns at ss, an SRAM address pin). Setup +0.0515 ns (ss, func), hold
+0.0495 ns (ff), port-register skew 0.428 ns at ss
(``u_bank_tracker.phy_addr[4]``, limit 0.5), clock slew 138.11 ps at tt, DRC
(1,515 s), LVS, routing and structure pass, gate-level bench 24 of 24,
166.34 mW, 1.063 mV of drop, 65,333 cells, cell area 701,031 um2, 4.44
million um of wire.

Sign-off from the checkout, own checks and hand-off views
---------------------------------------------------------

With ``signoff/pending`` renewed from run 28 (the electrical and antenna rows
removed, the two rows of our own checks restated from run 28) and the record
renewed from it (``signoff run signoff/tomelloso_mc.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,record``),
``signoff run signoff/tomelloso_mc.toml -j 8`` on run 28's build gave
``SIGNOFF PASS tomelloso_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

Our own checks, in ``make signoff`` after the sign-off command: on run 28
the scan shift (9 chains, 8,560 flops), the reset check, the row-hit bus
busy (98% at head depths 2 to 6) and the utilization (49.39% over the L)
pass; the layout rules fail (1,321 clock-trunk segments below met3 outside
pin access on 278 trunk nets, longest 132.57 um; 47 signal met4 shapes over
reserved tracks outside pin access), and so do the SRAM pins (the tied
``din0[0]`` of the queue, every other pin within 36.3 um). Run 27: the same,
with 1,317 segments and 48 met4 shapes. ``make signoff`` therefore failed in
both runs.

``make handoff-views`` on run 28's final database built every view (886 of
886 reserved met4 tracks open in the abstract) and read them back: 61
passed, 0 failed.

What is left
------------

* The ECO's repair by net misses a net that ``repair_design`` has touched in
  the same session, since the SPEF no longer covers it (run 28's rounds 3 and
  4); only a later session on a fresh extraction sees it. Taking the list
  before ``repair_design`` as well is the next change; not tried.
* ``repair_timing`` stops with RSZ-0074 on the same net in every run since
  trial 26a (``net35166``, whose driver and one load share a gcell); the
  stage goes on from its best database (CR30).
* Run 28's port-register skew at ss is 0.428 ns against 0.263 ns in run 25,
  within the 0.5 ns limit: the latest register is a bank-tracker PHY
  register whose clock arrives later after the ECO. Not analysed.
* The clock-trunk layer rule (CR25) and the tied SRAM pin stay open; trial
  26e is the third attempt at the first.
