Run 16: placement density and the macro face pins
==================================================

Run 15c's global route overflowed 356 times and its detailed route left
12,691 of 13,751 markers in one logic strip left of the inner corner. We
measured the cell cover of that strip in 100 um bins of the free area
(standard cells over the rows, macros excluded) on run 15c's databases:

.. list-table::
   :header-rows: 1

   * - database (run 15c, density 0.50)
     - densest bin
     - bins over 0.50
     - mean
   * - after global placement
     - 0.52
     - 7
     - 0.16
   * - after global routing
     - 0.77
     - 80
     - 0.21

In the five densest bins the cell area grew from 23,860 to 37,640 um2
between the two: clock buffers 6,170 um2, repair buffers 5,120, upsizing
1,370 and hold buffers 480. The logic stood at 0.52 where the placer put it,
while the east half of the upper arm stayed nearly empty. The worst path of
run 15c at global route ran through a 0.3 pF net from ``u_arbiter.gr_onehot[8]``
(2.7 ns of slew) and a clock branch with 1.1 ns of slew, both detoured
through that strip.

Global placement trials
-----------------------

Global placement alone from run 15c's ``3_2_place_iop.odb``, each followed by
a 30-iteration global route of the placed database (four threads each):

.. list-table::
   :header-rows: 1

   * - density
     - densest bin
     - HPWL (million um)
     - placed global route
   * - 0.50 (run 15c)
     - 0.52
     - 2.33
     - 54
   * - 0.40, one site of padding
     - 0.38
     - 2.64
     - 506
   * - 0.35
     - 0.40
     - 2.55
     - 83
   * - 0.30
     - 0.35
     - 2.70
     - 117

The placed routes' overflow lay almost all in gcells with no capacity at the
macro faces, where cells of an unlegalized placement sit inside the halo, so
it does not rank the densities. A route with the met1 to met4 adjustments
raised to 0.45, 0.35, 0.15 and 0.2 on the 0.30 placement needed all 30 extra
iterations and 7% more wire (5.60 against 5.25 million um), so the
adjustments were left at 0.2. We chose 0.30 (commit aff565c).

Run 16: ``make signoff`` at 0.30
--------------------------------

``make signoff NUM_CORES=12`` on a clean checkout of commit aff565c (commit
e7144a6, which changes only the ECO stage's output, was pulled before that
stage). It stopped at the route gate::

   FAIL route_gate: global route overflow 110, setup WNS -0.12 ns at ss (least -0.30); detailed routing does not start

.. list-table::
   :header-rows: 1

   * - figure
     - run 15c (0.50)
     - run 16 (0.30)
   * - repair after placement
     - -0.126 ns, 1 endpoint
     - -2.349 ns, 802 endpoints
   * - repair after the tree
     - --
     - -0.198 ns, 2 endpoints; 395 hold buffers
   * - global route
     - 356, 5.21 million um
     - 110, 5.70 million um
   * - repair after global routing
     - +0.015 ns, 4 endpoints
     - -0.127 ns, 4 endpoints; 27 hold buffers
   * - final report at global route
     - WNS -2.42 ns, TNS -244.15 ns
     - WNS -0.12 ns, TNS -0.12 ns
   * - densest 100 um bin after global routing
     - 0.77 (80 bins over 0.50)
     - 0.55 (4 bins over 0.50)

Placement timing suffered from the spread: chains of up to seven repeaters
on the arbiter's ``err_len`` and the read buffer's ``beat_error`` paths. The
repair after the tree and after global routing recovered it, and without the
detours the final report at global route stayed within 0.12 ns of zero.

All 52 gcells that overflowed (110 on the layers) lie in the gcell row
y = 2,007.9 to 2,014.8 um, on the port-0 nets of the write-buffer row and the
queue macro (``write_data``, ``write_addr``), each with capacity 0 and usage 1::

   violation type: Vertical congestion
	srcs: net:u_write_buffer.g_sram\[3\].u_sram.write_data\[7\]
	comment: capacity:0 usage:1 overflow:1
	bbox = (2863.5000, 2007.9000) - (2870.4000, 2014.8000) on Layer -

The row's top faces stood 0.8 um above a gcell line (2,008.7 um), and the
port-0 pins reach 1.06 um into the macro, so every pin straddled the line.
Where a pin's access point fell on the met3 track below the line, the router
put the pin in the macro's own gcell, and the way up to it had no capacity.
Commit ce6c461 sets the top faces 1.3 um above a gcell line, so that every
face pin lies in one gcell. Run 18 is the next full run with it.

A second full run at 0.40 (run 17, commit 799ef6b on a side branch) was
started as a fallback and stopped in placement once run 16's global route
had met timing at 0.30.

Run 18: the face pins moved
---------------------------

``make signoff NUM_CORES=10`` on a clean checkout of commit 1ff2692, with the
top faces 1.3 um above a gcell line and placement density 0.30. Global
routing after the tree had no overflow on any layer (5.49 million um), and
the route gate stopped the run on setup::

   FAIL route_gate: global route overflow 0, setup WNS -1.00 ns at ss (least -0.30); detailed routing does not start

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 18
   * - repair after placement
     - -2.349 ns, 802 endpoints
     - -2.252 ns, 840 endpoints
   * - repair after the tree
     - -0.198 ns, 2 endpoints
     - -0.735 ns, 91 endpoints
   * - global route
     - 110
     - 0
   * - repair after global routing
     - -0.127 ns, 4 endpoints
     - -0.965 ns, 224 endpoints
   * - final report at global route
     - -0.12 ns
     - -1.00 ns

The worst path at global route runs from ``u_axi_front.aw_id[0]`` in the AXI
band through the queue bypass to ``g_head[3].u_head.oldest[9]``. The 0.5 um
shift of the macro rows gave a different placement, and the repairs that
closed run 16 to -0.12 ns stopped at -1.00 ns here: at density 0.30 the
timing after placement depends on where the placer puts the heads, and the
repair does not make up for it reliably.

Run 18 past the gate
--------------------

To learn whether detailed routing converges on this placement, run 18 was
continued by hand past the failing gate on its own global route database
(``make signoff NUM_CORES=12 ROUTE_GATE=0`` in the same folder; every stage
up to ``grt`` was reused by its stamp). This is a trial, not a sign-off run.

Detailed routing converged without an iteration bound: 0 violations after 17
iterations in 38 minutes at 12 threads, against 11,304 still left after seven
iterations in run 15c.

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
     - 10
     - 12
     - 16
   * - violations
     - 56,501
     - 35,118
     - 32,663
     - 8,730
     - 2,950
     - 1,342
     - 862
     - 471
     - 174
     - 22
     - 0

The antenna check after it found 503 nets (``GRT-0012``). The first antenna
round's diodes sent the router back to 16,074 violations, from where it
converged again, and the three rounds took the antenna nets from 503 to 72, 9
and 3, each route ending with 0 violations. The ECO stage that followed is in
the run 19 record.

Timing-driven placement
-----------------------

On run 18's floorplan database, global placement with ``GPL_TIMING_DRIVEN =
1`` and the same density (three threads, run 18's configuration otherwise):

.. list-table::
   :header-rows: 1

   * - figure
     - run 18, wirelength-driven
     - timing-driven trial
   * - global placement
     - 72 s
     - 1,214 s (two timing-driven rounds)
   * - placement repair (``3_4``, ``3_6``)
     - 759 s, 378 s
     - 175 s, 125 s
   * - repair after placement
     - -2.252 ns, 840 endpoints
     - +0.033 ns, no failing endpoint
   * - densest 100 um bin after placement
     - 0.505
     - 0.380

Global placement is timing-driven from commit bd91c45, and run 19 is the next
``make signoff`` with it.
