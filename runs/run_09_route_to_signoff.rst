Run 9: run 8's tree through full detailed routing and sign-off
================================================================

Run 9 takes run 8's clock-tree database (``4_cts.odb`` of commit a19a6a6's
flow, probe cells swapped as in run 8's record) through the route stages of
commit 65b9159, the final report, the GDS, the sign-off command and our own
checks, on eight threads. It is not a ``make signoff`` on a clean checkout:
the stages before global routing are run 8's. Commit 65b9159 also buffers the
scan ports during stitching, which this run does not contain.

Trials on run 8's tree before the run
-------------------------------------

Each trial is a 30-iteration global route of run 8's ``4_cts.odb`` with its
congestion report, on three or four threads.

=============================================  ==========  =====================
trial                                          overflow    global-route time
=============================================  ==========  =====================
as placed (SRAM top edges 0.8 um above a       2,022       202 s
gcell boundary)
SRAM top edges moved to 1.2 um                 2,087       213 s
SRAM top edges moved to 1.6 um                 2,052       221 s
SRAM top edges moved to 2.2 um                 2,138       255 s
layer adjustments 0.45, 0.35, 0.1, 0.1         6,554       1,063 s
(met1 to met4, stock 0.2)
=============================================  ==========  =====================

The top-edge offset is not the cause that run 7's record suggested. Of the
2,022 overflows, 1,122 lie inside the SRAMs, in gcells with no capacity, on
only 32 nets. Their guides cross the macro from one face to the other: repair
buffers that the legalizer put above and below a macro (``buf_8`` at
y = 2,012 um driving ``buf_12`` at y = 1,596 um across the first write-buffer
macro) and scan links between flops on both sides. Run 7's routed database
has such nets too, and the detailed router took them round the macros (no
open in its sign-off routing report). A further 394 overflows sit in the gcell
row just above the north row's top face and 114 in the AXI band. The offset
stays at 0.8 um. Tighter met1 and met2 adjustments tripled the overflow and
quintupled the route time, so the stock 0.2 stays too.

A third trial placed every AXI W slice above its write-buffer macro and the
read channels above the queue (the first floorplan has R west, AW and B in
the middle and W east). Global placement of the same netlist and a
30-iteration route gave 9,189 overflows against 997 for the current pins,
almost all over the queue macro: the R stage moved above it, and the 128-bit
read data from the read buffer then crossed it. The pins stay as they were.

Changes in commit 65b9159
-------------------------

- The SDC is read again on global-route parasitics after the first full
  global route, before the flow's repair there, so that the port budgets
  follow the routed tree. On run 8 the repair after global routing met 652
  hold misses at the AXI input registers (-0.68 ns) on budgets taken from
  placement estimates.
- Detailed routing runs to the router's own limit, followed by up to three
  antenna rounds (``MAX_REPAIR_ANTENNAS_ITER_DRT``).
- The bench's SDRAM model read a missing line with a ``?:`` on ``exists()``;
  for wide words Verilator reads the associative array first and so adds the
  line with the start value. From a zero start the value is 0, but the
  gate-level runs start from random or all-ones values, and every one stopped
  at cycle 104 (a read of line 000b81 before any write). Reading through the
  model's ``peek()`` lets 11 of the 12 gate-level tests pass on run 7's
  synthesized netlist from every start; ``row_conflict`` from the second
  random start still fails its frame count, as it does on RTL with that seed.
- The scan ports get a buffer after stitching: the flow buffers ports before
  global placement, when scan inputs have no load and scan outputs are tied,
  and seven of them met a flop directly on run 7.

Global route
------------

The route repeats run 8's (2,138 overflows after 30 iterations, 556 s). The
SDC was read again on its parasitics (``FLW-0941``), and the flow's repair
then ran::

   repair_design     1,039 slew and 35 capacitance violations, 473 buffers, 1,670 s
   repair_timing     1,344 setup endpoints; final WNS -1.032 ns, endpoint TNS -449.2 ns
                     590 hold endpoints; final -0.528 ns against the 0.05 ns margin,
                     TNS -1.43 ns (RSZ-0064), 22 hold buffers

Setup stayed at -1.03 ns on ``u_config.g_client[3].u_burst_gate`` (a clock
gate's enable), on a path from the scan_mode port through the reset select.
scan_mode is constant in both sign-off modes, and the flow's SDC timed it as a
signal; it is held at 0 from commit da3d65d on (run 10). The hold figure that
was left is a scan link (``u_axi_front.skid_data[1][113]``, SCD) that the
repair could not mend.

Detailed route
--------------

Violations after each iteration on eight threads, against run 7::

   iteration      0        1        2        3
   run 7     60,578   37,140   35,598   11,141
   run 9     93,661   67,996   63,623   34,513

Iteration 0 took about 25 minutes. Against run 7 the violations fell more
slowly on run 8's denser placement (0.50 against 0.38). The run was stopped in
iteration 4 to free its threads for run 10 and a floorplan trial, so it has
no sign-off figures.

Gate-level check on run 7's netlists
------------------------------------

With the bench of commit 5923f08 (read-data fix of 65b9159), ``signoff run
--only gatesim`` on run 7's synthesized and final netlists passed 22 of 24
items::

   fail synth/test=row_conflict: fails from seed2: ... row_conflict: only 1 complete frames
   fail final/test=row_conflict: fails from seed2: ... row_conflict: only 1 complete frames

``row_conflict`` fails the same way on RTL with that seed. Its window after the
first half frame (3 x 1,024 + 200 cycles from the start of traffic) can hold
only one whole frame: write-after-read extensions stretch a frame to up to
1,280 cycles, and with owners winning 8 to 11 of their 32 slots the reference
model's frame alignment can fall anywhere. Per frame the owners still got 36
to 38 lines for 16 reserved slots and no client starved. Commit e7bf3c2 makes
the window hold two whole frames of the longest kind at any alignment; seeds
1 to 10 then pass from both random starts, and ``bench`` passes 16 of 16. The
gate-level check has not been run again since.
