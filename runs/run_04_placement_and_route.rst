Run 4: R stage placement and global-route trials
================================================

Run 4 and the placement trials p1 to p4 start from one floorplan of commit
060f919's flow (notch 1,631.6 um wide, macros moved for their side pins) on the
RTL of commit 9154cc8. Each trial ran global placement, repair and detailed
placement in its own flow variant on four to eight threads. Global routing was
judged on the globally placed database, before repair and without a clock tree,
with ``global_route -allow_congestion`` and its final congestion report.
Slack is OpenROAD's at the slow corner with ideal clocks and placement
parasitics.

Run 3's route
-------------

Run 3b's global route was repeated with the tree's non-default rules taken off
(the router had been disabling them net by net). After ten extra iterations it
still overflowed in 12,928 gcells, 4,822 of them without any capacity::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   congestion-10.rpt: 10,878 gcells, overflow 22,150, 4,374 with no capacity

The map (``run_03_congestion.png``, black where a gcell has no capacity) shows
three causes. The PHY pins stood in gcells that the notch obstruction nearly
filled, the side pins of the write buffer and read buffer sat in gcells that
their macro covered by 73 to 87%, and the logic cluster between the read buffer
and the north row overflowed on every layer. The first two were fixed in the
floorplan (notch edge on the 6.9 um grid, macros moved by up to one gcell).

Placement
---------

The R skid and output registers are moved after global placement into the band
above the north row, under the R pins, with the logic in front of them
(683 flops and 2,741 cells). A placement region was tried first and the placer
diverged::

   [INFO GPL-0019] Utilization:                    -1.790 %
   [INFO GPL-0023] Placement target density:      -0.0100
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - WNS / TNS before repair (ns)
     - overflow after 5 iterations
     - overflow after 30 iterations
   * - p1
     - density 0.38
     - -1.23 / -66.5
     - 54,299
     - 84,667 (66 min)
   * - 4
     - density 0.30, routability-driven (+81% inflation)
     - -8.45 / -2,470.9
     - --
     - --
   * - p2
     - density 0.34, routability-driven, inflation ratio 1.4 (+88%)
     - not measured
     - 40,186
     - --
   * - p3
     - density 0.30
     - -1.13 / -156.6
     - 44,085
     - stopped at iteration 20
   * - p4
     - density 0.25
     - -1.63 / -234.4
     - 30,831
     - 80,391 with adjustments 0.45, 0.35, 0.1, 0.1 (64 min)

p3 and p4 failed the detailed placement check on one padding violation after
``improve_placement`` (DPL-0011). Their figures are from the failed database.

On p1 the flow's post-placement repair (``repair_timing``, slow and fast
corners) brought slack to -0.03 ns, TNS -0.06 ns, in 28 s. The target of
-0.63 ns is met on that database. The worst paths are still the R output
registers: RREADY reaches their load enable through a fanout of 137 after the
5.6 ns input budget. ``make detail-place`` now ends with this repair.

Global route
------------

No trial converged. Overflow fell with density at five iterations, but more
iterations made it worse: on p1 the usage rose from 39% to 50% and overflow
from 54,299 to 84,667 as the router pushed wires through the notch and over the
SRAMs, where no layer has capacity (``run_04_congestion_p1.png``). Routability
spreading did not help either, since the longer wires raised the total demand
(usage 62% on p2). In every trial met1 and met2 carry most of the overflow,
while met4 is a quarter used.

What was not done
-----------------

No clock tree, detailed routing or sign-off ran on these databases. The next
step is a floorplan that gives the cluster between the read buffer and the
north row more room on met1 and met2, and a router setting that keeps wires out
of the notch; the causes above are the evidence for it.
