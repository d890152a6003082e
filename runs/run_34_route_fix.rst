Run 34: the route fix after the ECO
===================================

Run 33's sign-off left 7 slew pins and 1 capacitance pin at ss, 2 register
clock pins over 150 ps at tt, and a buffer on an SRAM read pin (our own SRAM
pin check). Each was traced on run 33's final database with the sign-off
command's own SPEF (CR42):

* ``_07126_``: a mux2_8 (``_42767_``) to a buf_6 (``wire35403``) 397 um away,
  3,034.6 um of wire and 605 fF, 2.082 ns of slew at the buf_6 and the
  capacitance pin. Its guides ran west to x = 635 um and back.
* ``net35430``: a clkbuf_16 (``wire35431``) to three loads within 362 um,
  2,681.7 um of wire, 2.015 ns at ``place30217/A``.
* ``_25824_``: a nor4_4 (``_63309_``) to a delay cell 48 um away, 131.4 um of
  wire and 33 fF, 0.84 ns at ss.
* ``mixed_leaf_16``: a clkbuf_8 leaf driver of two port registers 250 um
  apart, 0.29 ns of input slew at tt on its parent net; 154.97 ps at
  ``u_axi_front.axi_rdata[96]``. As a clkbuf_16 on the same parasitics the
  two pins read 0.106 ns.
* ``wire35140``: a buf_4 between ``dout1[1]`` of ``u_read_buffer.g_sram[0]``
  and its capture register, 5.3 ns of setup slack at ss.

All three nets and the buffer were made by ECO rounds. The ECO's detour
guard compares a rerouted net's guides with its old ones, and a new net has
none, so the incremental global route could send it round the congested
band; the closing cycles then saw these nets over the limit and added no
cell (``round 8: 3 nets over 95% of the slew limit ... (0 cells added)``).

Change
------

abe4ae5 adds the route-fix stage (``flow/scripts/route_fix.tcl``, ``make
route-fix``) between the ECO and the GDS: the ECO now writes
``5_4_route_eco.odb``, and the stage writes ``5_route.odb``. It extracts its
input at ss, tt and ff, routes each violating net whose wire exceeds its
pins' half perimeter by more than four gcells again in a box around its
pins, upsizes clkbuf leaf drivers of clock pins over 150 ps at tt to
clkbuf_16, removes buffers on SRAM read pins, routes, repairs antennas,
fills, extracts again and keeps the result only when it is no worse. A first
trial of the stage on run 33's ECO output (twice the half perimeter plus four
gcells as the detour bound, and a timing view without the built-tree flag,
so its port budgets counted from the ideal clock) left ``_25824_`` over the
limit; both were changed before the run.

Run
---

Run 33's clone, pulled to abe4ae5, ``make signoff NUM_CORES=8`` at 15:28;
every stage up to the ECO reported ``inputs unchanged`` (the ECO's output
``5_route.odb`` copied to ``5_4_route_eco.odb``, the name that the changed
recipe writes, since the ECO stage's inputs did not change). The route fix
ran 15:28 to 15:47, the GDS to 15:54, the sign-off command and our own
checks to 16:30.

Route fix report (``route_fix.rpt``)::

  before: setup 0.060 ns, hold 0.052 ns at ss and ff; 8 slew or capacitance
    pins (...); 0 antenna nets; 2 clock pins over 150 ps at tt
    (u_axi_front.axi_rdata\[96\]$_DFFE_PN0P_/CLK 155.0 ps,
    u_axi_front.r_order_full$_DFF_PN0_/CLK 154.7 ps)
  buffers on SRAM read pins: 1
  clock leaf driver mixed_leaf_16: sky130_fd_sc_hd__clkbuf_8 to sky130_fd_sc_hd__clkbuf_16
  buffer wire35140 (sky130_fd_sc_hd__buf_4) on u_read_buffer.g_sram\[0\].u_sram.u_macro/dout1[1]: removed
  cells resized or moved: 1; nets rerouted for them: 3 (u_read_buffer.g_sram\[0\].u_sram.macro_dout\[1\],
    mixed_leaf_16_net, clknet_6_27__leaf_clk)
  net _07126_: 3034.6 um of wire for a half perimeter of 409.4 um, routed again in a box of 400.2 um
  net _25824_: 131.4 um of wire for a half perimeter of 58.8 um, routed again in a box of 75.9 um
  net net35430: 2681.7 um of wire for a half perimeter of 374.1 um, routed again in a box of 296.7 um
  detailed route: 0 violations
  fix session: violations 0 antennas 0 routed 1 changed 1 bounded 3 removed 1
  after: setup 0.060 ns, hold 0.049 ns at ss and ff; 0 slew or capacitance pins (); 0 antenna nets;
    0 clock pins over 150 ps at tt
  output: the mended database

The stage's detailed route went 160, 11, 16, 16, 15, 15, then 0 violations.

The stage run again on its own output (``5_route.odb`` of run 34 as
``ROUTE_FIX_INPUT``, output to a scratch folder, 8 threads, 18:49 to 18:52)
reported ``before: setup 0.060 ns, hold 0.049 ns at ss and ff; 0 slew or
capacitance pins (); 0 antenna nets; 0 clock pins over 150 ps at tt``,
``buffers on SRAM read pins: 0`` and ``nothing to mend: the input is passed
on``, and its output is the input byte for byte (``cmp``). The branch that
passes the input on because the mended database is worse has not run.

Sign-off
--------

In the clone, with abe4ae5's pending rows:

``SIGNOFF FAIL tomelloso_mc (not signed off): 26 passed; failed: clocks,
electrical, record``. ``clocks`` and ``electrical`` failed only on their
pending rows, which had nothing left under them (``nothing fails under the
pending row ...: remove the row``), and ``record`` on ``excepted_endpoints``
(12,544 against 12,262 recorded from run 32). The rows were removed in
6f792f5.

.. list-table::
   :header-rows: 1

   * - item
     - run 33
     - run 34
   * - setup (ss, func)
     - +0.064944 ns
     - +0.064697 ns
   * - hold (ff)
     - +0.050839 ns
     - +0.048841 ns
   * - slew and capacitance pins
     - 7 and 1 at ss, 5 and 0 at tt, 4 and 0 at ff
     - none at any corner (worst 0.6893 ns at ss, an SRAM address pin)
   * - clock slew at tt
     - 154.97 ps on 2 pins
     - 148.14 ps worst, no pin over 150
   * - port-register skew (ss)
     - 0.4307 ns
     - 0.4306 ns
   * - routing, DRC, LVS, antennas
     - passed
     - passed (0 of 63,521 nets open)
   * - power
     - 167.23 mW
     - 167.23 mW
   * - cell area
     - 714,880 um2
     - 714,888 um2

Our own checks: scan shift (9 chains, 8,692 flops), reset, row-hit (98%),
utilization (49.66%) and the SRAM pin check (576 of 576, longest 36.5 um,
0 violations) pass; the layout rules fail with 905 trunk segments below met3
on 209 nets (run 33: 903; the rerouted ``clknet_6_27__leaf_clk`` is one of
them) and 53 signal met4 shapes over reserved tracks.

After the two pending rows were removed (6f792f5), ``signoff run
signoff/tomelloso_mc.toml --record --out build/signoff/final -j 8`` in the
clone at 6f792f5 (16:36 to 17:13) gave ``SIGNOFF PASS
tomelloso_mc: 28 passed; not applicable: lock, frozen, rebuilt, levels,
faults, record`` and wrote ``runs/signoff.csv``. From this checkout at
d097030, with ``build`` linked to run 34's build folder and the locked
limits beside it, ``signoff run signoff/tomelloso_mc.toml --out
build/signoff/final_main -j 6`` (18:07 to 18:42) gave ``SIGNOFF PASS
tomelloso_mc: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
with lock 2 of 2 and record 22 of 22 items passed. Both runs read the RTL
with e45d8ad's comment, whose synthesis equals run 33's byte for byte (the
database; the netlist apart from the checkout path in its source
attributes). The block is not signed off as a whole while our own layout
rule fails.

The old PHY budgets against this layout's predecessor
-----------------------------------------------------

The ``sdc`` check of the sign-off configuration on run 33's final layout
(scratch clone of 7338ede with the ``func`` SDC of 53289d5, ``signoff run
signoff/tomelloso_mc.toml --only sdc --out ... -j 4``)::

  FAIL  sdc          19 of 21 items passed, 410 s
        fail input_delay/func: phy_rddata[0], phy_rddata[100], phy_rddata[101] and 142 more:
          [3.604, 8.004] ns against the pin edge at ss_100C_1v60 (min at most 0, max at least 4.4)
        fail output_delay/func: phy_addr[0], phy_addr[10], phy_addr[11] and 162 more:
          [-3.604, 0.7963] ns against the pin edge at ss_100C_1v60 (min at most 0, max at least 4.4)
  SIGNOFF FAIL tomelloso_mc (not signed off): 0 passed; failed: sdc; ...

With the head's ``func`` SDC the same check passes on runs 33 and 34.

Hand-off views and pictures
---------------------------

``make handoff-views`` on run 34's final database (``HANDOFF`` in a scratch
folder, 3 threads): ``read-back: 81 passed, 0 failed``; the handed-off SDCs'
slack is within 1 ps of the repository SDCs' at every corner in both modes
(largest difference 0.000 ps).

``run_34_routed.png`` (whole block) and ``run_34_inner_corner.png`` (600 um
around the inner corner) are drawn from run 34's ``6_final.odb`` by
``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py``.

Not done: a clean ``make signoff`` from an empty build folder on this flow;
the route-fix stage has run on run 33's ECO output only, and the ECO's guard
still lets a new net be sent round.
