Run 2: R arrival stage and HEAD_DEPTH 2
=======================================

This is the CI run of commit 383a1b5 on a clean clone (``bash .ci/run``, eight
threads), continued by hand with ``do-3_4_place_resized do-3_5_place_dp`` in
the same build folder. Synthesis gave 59,269 cells. CI itself took 15 minutes
(bench 102 s, flow through global placement 641 s, early sign-off 150 s,
floorplan check 14 s).

CI failed at the early sign-off: its sdc check found no ``[[timing.port]]``
entry for the scan, clock and reset ports, nor for any port in shift mode.
The entries were added to ``signoff/tomelloso_mc.toml`` (commit d09bccb), and
the early run on this placed database then passed sdc (21 of 21 items),
constrained, exceptions and the tap rule.

The floorplan check passed all 40 items, among them::

   PASS utilization: 45.7% over the L (562650 um2 cells and taps, 1810239 um2 macros, 5196750 um2 core), target 46 +- 3
   PASS SRAM capture: 287 dout1 pins to their flops, longest 7 um
   PASS reserved met4 tracks: 2657 met4 tracks, 0 on reserved positions
   PASS scan chains: 8208 of 8208 scan flops on nine chains

Timing at the slow corner with ideal clocks:

.. list-table::
   :header-rows: 1

   * - stage
     - run 1 WNS / TNS (ns)
     - run 2 WNS / TNS (ns)
   * - after ``repair_design``
     - -2.11 / -69.53
     - -0.86 / -19.19
   * - after detailed placement
     - -2.13 / -70.04
     - -0.83 / -18.10

The worst path still starts at ``axi_rready``::

   5.60  input external delay
   7.10 ^ input163/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
   12.63 ^ u_axi_front.axi_rdata[103]$_DFFE_PN0P_/D
   -0.86 slack (VIOLATED)

RREADY now selects only among flops near the pins, but the select still fans
out to the 128 data flops and the skid, and the input buffer alone takes
1.03 ns. The target of -0.63 ns is not met. The next fix is in the R output
stage: take the skid's select from a registered copy of RREADY and keep only
the output register's load enable on the pin.
