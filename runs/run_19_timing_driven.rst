Run 19: timing-driven placement through the route gate
=======================================================

Run 19 is ``make signoff NUM_CORES=4`` on a clean checkout of commit bd91c45:
placement density 0.30, macro top faces 1.3 um above a gcell line and
timing-driven global placement. It is the first full run to pass the route
gate::

   PASS route_gate: global route overflow 0, setup WNS -0.04 ns at ss (least -0.30)

.. list-table::
   :header-rows: 1

   * - figure
     - run 18 (wirelength-driven)
     - run 19 (timing-driven)
   * - global placement
     - 72 s
     - 1,194 s
   * - repair after placement
     - -2.252 ns, 840 endpoints
     - +0.033 ns, none failing
   * - repair after the tree
     - -0.735 ns, 91 endpoints; 200 hold buffers
     - +0.061 ns, none failing; 132 hold buffers
   * - global route after the tree
     - 0 overflows, 5.49 million um
     - 0 overflows, 5.63 million um
   * - repair after global routing
     - -0.965 ns, 224 endpoints
     - -0.012 ns, 1 endpoint; 8 hold buffers
   * - final report at global route
     - WNS -1.00 ns, TNS -28.32 ns
     - WNS -0.04 ns, TNS -0.04 ns
   * - tree stage, global route stage
     - 678 s, 1,516 s
     - 269 s, 645 s
   * - densest 100 um bin after global routing
     - --
     - 0.48 (mean 0.22)
   * - design area (cells and macros)
     - --
     - 2,565,114 um2, 37%

Its first detailed route, at four threads, was stopped after the first
iterations and started again at seven threads on commit 874d55a, which
changes only the route and ECO stages' scripts (the antenna diodes below);
every stage up to ``grt`` was reused by its stamp, and commit 007ce67 (the
ECO's antenna rounds) was pulled before the ECO stage. Detailed routing
converged to 0 violations in 16 iterations (42:45 at seven threads):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 8
     - 10
     - 12
     - 15
   * - violations
     - 53,606
     - 32,145
     - 30,722
     - 6,036
     - 1,659
     - 548
     - 212
     - 69
     - 2
     - 0

The antenna check after it found 697 nets, and the antenna rounds were
running when this record was written. The ECO stage, the GDS and the
sign-off command have not run on run 19.

The ECO stage on a routed database
----------------------------------

Run 18's continuation past the gate reached the ECO stage for the first time
on a clean route, and the stage stopped in its placement check::

   [WARNING DPL-0011] Padding check failed (170).
   [ERROR DPL-0033] detailed placement checks failed.
   Error: route_eco.tcl, 128 DPL-0033

The same check on the route stage's own output (``5_3_fillcell.odb``) gives
the same 170 failures, so the route stage made them. All 170 are padded cells (62 of them
``sdfxtp_1``), and within a site of the first 41 the only other cells are 35
antenna diodes (``diode_2``): ``repair_antennas`` places diodes beside the
gates that they protect without regard to the gates' padding. Commit
874d55a legalizes the diodes alone after every ``repair_antennas``, all other
cells locked, and the ECO's placement step leaves diodes free.

With that change the ECO stage, run by hand on run 18's routed database at
eight threads, passed the placement check::

   before  slow  setup WNS   -0.695 TNS    -11.939  hold WNS    0.269 TNS      0.000 ns
   before  fast  setup WNS    4.121 TNS      0.000  hold WNS   -0.064 TNS     -0.310 ns
   before  slew 506, capacitance 1 violations
   cells new, resized or moved: 614; nets rerouted: 982
   time detailed_route              870 s

Its detailed route ended with 0 violations, and its first antenna round then
stopped::

   [ERROR DRT-0352] Input route guides are congested.

``repair_antennas`` reroutes the changed nets globally, and without
``-allow_congestion`` it marked the guides congested after the ECO's
incremental route. The ECO's antenna rounds now pass ``-allow_congestion``
(the option exists in the installed OpenROAD, commit 007ce67).

Run again, the ECO's detailed route ended at 0 violations, the first antenna
round found 24 nets, and its route stopped three iterations in::

   Error: net5610 6 pin not visited #guides = 47
   [ERROR DRT-0206] checkConnectivity error.

The diodes that the legalization had moved out of the padding kept the
guides that ``repair_antennas`` had made for their old places. Commit 6f1046a
moves them inside an incremental global route, so that their nets get new
guides. Run a third time, the stage ran to its end (eight threads)::

   after   slow  setup WNS   -3.782 TNS   -249.592  hold WNS    0.274 TNS      0.000 ns
   after   fast  setup WNS    4.117 TNS      0.000  hold WNS    0.032 TNS      0.000 ns
   after   slew 227, capacitance 6 violations
   antenna rounds 2, nets with antenna violations 0, detailed-route violations 0
   route clean

The route is clean, with no antenna net, and hold is met at both corners,
but setup at ss fell from -0.695 to -3.782 ns. The worst path, from
``g_head[6].u_head.oldest[23]`` to ``u_bank_tracker.target[14]``, has a
``nand3_1`` driving 167 fF with 3.84 ns of slew: the ECO repairs before it
routes, and the nets that it and its antenna rounds rerouted are not
repaired again. The ECO needs a second round (repair on the new extraction,
then an incremental route), which is open. This was a trial on run 18's
route; it shows the stage running to its end, not a result of the flow.

The stage's output then went through the flow's ``do-finish do-gds`` (with
the present platform copy, so without placement blockages in the GDS) and
``make handoff-views``. The abstract stopped on one block shape on a reserved
met4 track::

   VIOLATION reserved track x = 1627.020 um: net6322 (wire) met4 x 1625.030-1629.930, y 1089.550-1089.850 um

a horizontal met4 wire at the inner corner, just above the notch, where the
reserved-track obstructions of the detailed route end with the rows. Written
past it (``HANDOFF_TRACK_GATE=0``), every view was built and the read-back
passed all 61 checks (``read-back: 61 passed, 0 failed``), against 48 on run
13's database.

