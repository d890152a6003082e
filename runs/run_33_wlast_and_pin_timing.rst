Run 33: error B after WLAST, PHY budgets from the clk pin, scan chain ends
==========================================================================

Run 32 was read against the AXI protocol and the PHY's clocking. The SLVERR
B of a malformed write could leave before the write's W beats (CR38), and
the PHY port budgets counted from the mean clock arrival at the registers
rather than from ``clk`` at the block's pin, where the PHY launches and
captures (CR39). The handed-off SDCs also sourced a file of the sign-off
tools (CR40), and run 32's port-register skew came from a gated frame-table
register at the start of a scan chain (CR41). Run 33 lays out the head with
all four mended.

Changes
-------

* RTL (1a909b9): the W-order entry of a malformed AW carries its client, and
  a count per client of malformed writes drained through WLAST gates the
  error B at the head of the B stream. Synthesis: 51,422 cells (run 30:
  50,595).
* Bench (63627cf): every run checks that a B rises only after its write's
  WLAST handshake, and the malformed run holds W back after malformed AWs.
  On the RTL of 53289d5 the malformed run fails: ``[cycle 115] BVALID for id
  13 before the cycle after its write's WLAST handshake, with 0 writes of the
  id through WLAST and 0 Bs given``. On the head: bench 16 of 16, coverage
  99.098% of lines and 98.126% of branches, mutants 29 of 30 (survivor 22,
  not caught) and 20 of 20 of control.
* Constraints (7e07457, 5d04890): in ``func`` the ``phy_*`` delays name
  ``clk`` without a reference pin, as the locked limits require. A shift
  entry with the same setting failed the lock check (``1 files that are not
  locked set timing.port.against``), so shift keeps the PHY budgets at the
  mean.
* Scan (d2ce729): no chain starts or ends on a register behind a clock gate.
* Hand-off (9180aae): each mode's SDC is written for the layout with the
  reference pins resolved. Tested on this run's tree-stage database with
  placement parasitics only; ``make handoff-views`` was not run on the final
  database.

Run
---

``make signoff NUM_CORES=8`` in a clean clone with an empty build folder,
one ``make`` call, 05:47 to 13:58 machine time, started on d2ce729. Commits
pulled into the clone while it ran changed no input of a stage before that
stage ran (the tree stage's comments, 2c26a0d, came in during synthesis);
the later ones are the bench, documents, ``shift.sdc``, the sign-off
configuration and the hand-off scripts.

* Place: 3 scan chain ends moved to a free register (``FLW-0955``); repair
  after placement +0.14 ns (ideal clocks).
* Tree stage: port-register rounds 76, 30 and 2 buffers, none late, no gate
  copy for a late gated port register (run 30: 116, 76, 22 and 4 late). The
  repair after the tree added 691 hold buffers, ending at +0.01 ns setup and
  +0.05 ns hold.
* PHY inputs: on the global-route database the 145 read-data inputs reach
  their flops through 4 to 7 buffers each (549 ``dlygate4sd3_1``, 126
  ``clkdlybuf4s15_1`` and the port buffers).
* Global route: 5,851,883 um, no overflow, route gate ``setup WNS 0.00 ns``.
* Route stage: detailed route 0 violations after 26 iterations (about 74
  minutes, against 39 on run 30); antenna rounds 803, 115, 20 nets. The
  first antenna round's detailed route took about 1 hour 50 minutes.
* ECO stage: before, setup -0.170 ns at ss, hold +0.028 ns at ff, 1,124 slew
  pins; 8 repair rounds, 3 antenna rounds, 3 closing cycles; the last
  closing cycle at +0.060 ns setup at ss and +0.052 ns hold at ff on its own
  extraction, with no route or antenna violation.

Sign-off (in the clone)
-----------------------

``SIGNOFF FAIL tomelloso_mc (not signed off): 25 passed; failed: slack,
record; open: clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - item
     - run 32
     - run 33
   * - setup
     - -0.006262 ns
     - +0.064944 ns (slack failed only on the stale pending row)
   * - hold
     - +0.0095 ns
     - +0.050839 ns
   * - port-register skew
     - 0.544 ns at ss
     - passes
   * - clock slew at tt
     - 143.82 ps
     - 154.97 ps on 2 of 8,692 pins (``u_axi_front.axi_rdata[96]``)
   * - slew pins at ss
     - 4
     - 7 (worst ``wire35403/A`` 2.082 ns), 1 capacitance pin
   * - record
     - passed
     - ``excepted_endpoints`` 12,544 against 12,262 recorded
   * - power
     - 167.09 mW
     - 167.23 mW

The ``sdc`` check passes with the PHY budgets from the pin. The old SDC was
not run against this layout, so the sign-off configuration's failure on it
is not shown. Own checks: scan shift, reset, row-hit (98%) and utilization
(49.66%) pass; layout rules fail (903 trunk segments below met3 on 209
nets, longest 235.08 um; 53 met4 shapes over reserved tracks); the SRAM pin
check reports 1 violation with the longest distance 36.5 um, not traced.
No layout picture of run 33 was taken, and the hand-off views were not built
on its final database.
