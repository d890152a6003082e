Runs 30 to 32: queue entry parity, the ECO's detour box; trial 30b
==================================================================

Run 29 left two of our own checks failing: the SRAM pin check on the queue's
``din0[0]``, which a tie cell drove because bit 0 of a queue entry was a
constant, and the clock-trunk layer rule (CR25). Commit 43c19e0 gives bit 0 a
use as the entry's parity bit (CR35), and 8f20b75 fixes a refresh stall that
the bench met on the way (CR36). Run 30 is ``make signoff`` on 8f20b75; its
ECO did not converge and was stopped, and run 31 is the ECO of 2e5baee
(CR37) and the later steps on run 30's route stage. Trial 30b is the fifth
attempt at CR25; it is not in the flow.

RTL and bench
-------------

* Bit 0 of a queue entry makes the number of ones in the 32-bit entry even.
  It is made with the entry in the AXI front end and written through the
  queue SRAM's write register like the other 31 bits. The refill checks each
  word read from the SRAM as it enters its client's head; a word with odd
  parity is counted in a saturating register at 0x133 (R, W clears) and is
  taken as read (interface specification, sections Queue entries and
  Registers).
* The refresh interval ended only when its count equalled tREFI - 1. With
  one more ring read in the register sweep of ``+test=ring_reset`` (the
  parity count's reset value), the run failed: ``SDRAM model: only 4
  refreshes after 11 tREFI periods since the reset``. The sweep lowers tREFI
  from 624 to 400, and an interval that had already counted past 399 ran on
  to the 16-bit wrap. The interval now ends at tREFI - 1 or more.
* Bench: every run reads the parity count at its end and expects the
  inversions made (0 in the main bench); the ``ecc`` run clears it by a
  write. The register sweep of ``ring_reset`` lets the interval run past
  1,000 cycles under tREFI = 0xFFFF before it lowers tREFI, so the old
  comparison fails there on purpose: ``no REF for 3601 cycles (9 x tREFI =
  3600)`` (the bench on a copy with the old comparison). The queue parity
  bench ``tmc_parity_tb`` (an extra bench, which counts for coverage and
  mutants but not at a release) binds an injector into the model of the
  512 x 32 macro that inverts the parity bit of one stored word in three:
  10 inverted and 10 counted, 0 after a write and after a second batch; on
  a copy whose check is cut (``parity_error <= 1'b0``) it fails with
  ``queue parity count reads 0, expected 10``.
* ``make test`` on 8d37748: 5 passed; lines 99.1%, branches 98.1%, mutants
  96.7% (29 of 30, survivor 22 as before) and 95% of control (19 of 20).
* Synthesis: 50,595 cells (run 29: 50,248); ``scripts/unit_size.py`` gives
  the units in the plan, section Size by unit.

Run 30
------

``make signoff NUM_CORES=8`` in a clean clone of 8f20b75, with an empty
build folder, in one ``make`` call, started at 15:41 machine time (trial
30b beside it from 16:11).

* Tree stage: the port-register rounds put 116, 76 and 22 clock buffers in
  front of early registers and left 4 registers late (run 29: 96, 52, 23
  and none late), the four frame-table slot registers whose gate copies
  stayed 0.56 to 0.58 ns after the mean on placement parasitics; the repair
  after the tree ended at -0.09 ns (run 29: -0.07).
* Global route: 5,835,433 um (run 29: 5,633,870), no overflow; setup at ss
  -0.20 ns, inside the route gate (-0.3 ns).
* Route stage: the detailed route converged to 0 violations after 24
  iterations (2,320 s); antenna rounds 805, 124, 30, then 10 nets; 4.61
  million um. Our checks on this database (``5_3_fillcell.odb``): the SRAM
  pin check passes (576 distances, longest 36.8 um, ``din0[0]`` of the queue
  now from its write register); the layout rules fail with 1,675 trunk
  segments below met3 outside pin access on 315 trunk nets (longest
  512.35 um; run 29 at the same stage: 1,308) and 60 signal met4 shapes over
  reserved tracks.
* ECO stage (the flow of 8f20b75): before, setup -0.434 ns at ss and 953
  slew pins. Round 1 took setup at ss to -3.859 ns, round 2 to -1.879 and
  round 3 to -3.489, with hold at ss -0.324 ns after round 1. The run was
  stopped in round 4 (18:30), as not converging.

The worst path after round 3 (our own timing of ``round_3.odb`` on the
stage's SPEF at ss): a head register through a nor4_4 whose output net had
0.212 pF and 4.31 ns of slew, then a nand4_4 into 0.219 pF, to
``u_bank_tracker.phy_addr[5]``. Both nets were among the 23 that round 1's
detour guard left over twice their old guide length: ``_15334_`` with
1,476.6 um of guides against 89.7 um, ``_15354_`` with 1,752.6 um against
96.6 um. Their pins were no longer all inside the old guides (a load or the
driver had moved or been resized), so the guard did not give the old guides
back, and the detailed router followed the incremental global route's detour.

Run 31
------

Run 30's build folder up to the route stage (by its stamps), with the ECO
stage and the later steps of 2e5baee: a net that the guard cannot give its
old guides back, with new guides over twice as long, gets one box around
its pins (grown by a gcell and put on the gcell grid) on each of met1 to
met4 in place of the detour (CR37). ``make signoff NUM_CORES=8`` from
18:32.

Round 1 boxed 23 nets; setup at ss went to -0.960 ns (run 30's round 1:
-3.859), then -0.006, -0.035, -0.006 and -0.035 ns over rounds 2 to 5,
with 85, 15, 14, 13 and 2 slew pins and hold met from round 2 (+0.215 ns at
ss, +0.052 at ff). The stage kept round 4. Its first antenna round then
stopped: the detailed route ended with ``[ERROR DRT-0218] Guide is not
connected to design`` on 18 of the boxed nets. The antenna round's
``repair_antennas`` reads the guides back into the global router, whose
guides are one gcell wide along a layer's direction, and a single box per
layer is not in that form. Commit 8b1b4fb writes the box in the router's
form (one-gcell strips along each layer's direction, one-gcell via guides).
The slew pins left at round 4 (our own check of ``round_4.odb`` at ss): 11
pins of one net with 10 antenna diodes at 0.771 ns and one net at 0.764 ns
(limit 0.75).

Run 32
------

Run 30's build folder up to the route stage, with the ECO stage and the
later steps of 8b1b4fb (the box in the router's form), ``make signoff
NUM_CORES=8`` from 19:44. Round 1 came out as in run 31 (-0.960 ns at
ss); round 2 at -0.006 ns with 17 slew pins; round 3 at -2.405 ns, whose
worst path ran through ``_21890_``, a two-pin net boxed in that round (a
55.2 um box for pins 33 um apart) that carried 0.146 pF at ss (why it is so
loaded inside its box was not traced); rounds 4 and 5 at -2.433 and -2.247
ns. The stage kept round 2. Its antenna rounds left 11, 2, then 0 antenna
nets with no route violation, so the router's form passes where run 31's
box stopped; after them setup at ss was -0.005 ns with 17 slew pins. The
first closing cycle took setup to -0.676 ns, the second brought it back to
-0.005 ns with 4 slew pins, the third to -0.069 ns; the stage's output is
the database after the second closing cycle (8 repair rounds, 5 antenna
rounds, 3 closing cycles; no antenna net, no route violation). The ECO
stage ran from 19:44 to 21:20.

The sign-off command in run 32's clone: ``SIGNOFF FAIL tomelloso_mc (not
signed off): 25 passed; failed: slack, clocks, electrical, record; not
applicable: lock, frozen, rebuilt, levels, faults``.

* slack: setup -0.006262 ns at ss in func,
  ``u_config.g_client[9].rate[0]`` to ``u_regulator.g_bucket[9].level[13]``,
  1 of 18,290 endpoints; hold +0.0095 ns worst.
* electrical: 4 pins over the 0.75 ns slew limit at ss in both modes, worst
  ``wire36072/A`` and ``_51590_/Y`` at 1.334 ns on ``_15353_``, an
  a222oi_1 driving a buf_4 9 um away; round 1 had boxed this net (a
  41.4 um box). Why the net is so loaded was not traced.
* clocks: port-register skew 0.544 ns at ss in func, the latest
  ``u_frame_table.g_slot[148].value[1]`` at 4.23 ns against a mean of
  3.686 ns, 3 of 875 over; that register starts a scan chain (its scan input
  is a scan_in port's net), and it and the other late ones hang on gate
  copies that the tree stage left 0.56 to 0.58 ns late on placement
  parasitics (run 30's tree stage; in run 29 the late gated port registers
  were configuration rate registers, which the gate copies brought to
  within 0.2 ns). Clock slew 143.82 ps at tt.
* record: on run 29's figures (excepted endpoints 12,262 against 12,336,
  wire 4.62 million um against 4.44 million).
* DRC (1,345 s), LVS, routing, antenna, structure, gate-level bench (24 of
  24), equivalence, power (167.09 mW) and IR drop (1.063 mV) passed; 65,975
  placed cells, cell area 705,692 um2.

Our own checks in ``make signoff`` on run 32's final layout: the SRAM pin
check passes (576 of 576, longest 36.8 um); the layout rules fail with
1,683 trunk segments below met3 outside pin access on 323 trunk nets
(longest 171.84 um) and 60 signal met4 shapes over reserved tracks;
utilization 49.48%; the scan shift (9 chains, 8,580 flops), reset and
row-hit (98% at head depths 2 to 6) checks pass. ``make signoff`` therefore
ended with an error. ``make handoff-views`` on run 32's final database: 61
read-back checks passed, 0 failed.

``runs/signoff.csv`` was written again from run 32's build with ``signoff
run signoff/tomelloso_mc.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,record``.
From this checkout, with ``build`` linked to run 32's build folder and the
pending rows for slack, electrical, clocks and the layout rules,
``signoff run signoff/tomelloso_mc.toml --out build/signoff/final -j 8``
gave ``SIGNOFF OPEN tomelloso_mc (not signed off): 27 passed; open: slack,
clocks, electrical; not applicable: frozen, rebuilt, levels, faults`` (DRC
1,711 s; record 22 of 22).

Trial 30b
---------

The fifth attempt at CR25, as ``make signoff NUM_CORES=6`` in a clean clone
of 8f20b75 with commit 90f7899 on top (a trial branch, not in the flow),
from 16:11, with the ECO of 2e5baee cherry-picked before its ECO stage:

* the split of trial 29b (each trunk net's register, gate and macro clock
  pins given to a sibling of its driving buffer) made before the
  port-register steps, so that they measure the split tree, and again
  after them;
* a port delay buffer whose input net keeps other sink pins fed from a
  sibling of that net's driver, so that the delay buffers make no trunk net
  with a sink pin;
* a late port register (more than twice the tolerance) moved with the late
  ones of its net onto a sibling one level up, where that lowers their
  offset;
* trial 26e's lift of trunk guides to met3 and met4 before the route
  stage's detailed route.

Tree stage: the first split found 5 trunk nets with sink pins (18 pins
moved, arrival change -0.207 to +0.213 ns), 76 delay buffers were fed from
a sibling, no late port register qualified (the four late ones hang on
clock gates, which the step leaves alone), and the second split found 2
nets (4 pins, -0.426 to -0.221 ns); the repair after the tree ended at
+0.04 ns (run 30: -0.09). Global route: 5,838,711 um, no overflow, setup at
ss -0.06 ns (run 30: -0.20). The lift moved 118 met1 and met2 runs on the
329 trunk nets. The detailed route converged to 0 violations after 17
iterations (2,451 s). After the first antenna repair (798 nets, 2,490
diodes) its detailed route went from 22,495 violations to 3 met1 shorts and
held there: 52 iterations, the last ones 7 minutes each. It was stopped at
19:02 so that run 31 had the cores; which nets carried the shorts was not
read (the router writes its report only at the end). No layout was made, so
the trial gives no figure for the layout rule.

What is left
------------

* CR25 (own layout-rule check): five attempts are recorded. Run 30's tree
  (new RTL) gives more trunk segments below met3 at the route stage (1,675,
  longest 512.35 um) than run 29's; the splits of trial 30b were not
  measured on a layout.
* The ECO: boxed nets can still come out long (run 32's round 3 at
  -2.405 ns through ``_21890_``, and the electrical miss on ``_15353_``);
  the slew repair does not mend a net loaded by its own antenna diodes (run
  31, round 4); repair_timing leaves -0.006 ns at ss. Next: read the routed
  wire of a boxed net against its box, and give the repair of a diode-loaded
  net a stronger driver.
* Port-register skew: the late gated port registers of run 30's tree (frame-table
  slot registers, one at a scan chain start) need a gate copy nearer the
  mean than the nearest leaf net gives, or scan chains that neither start nor end on
  gated registers.
* The head's RTL and flow in one ``make signoff`` from an empty build folder
  (run 32 reused run 30's stages up to the route stage).
