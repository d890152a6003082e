===============================
Tomelloso-MC integration notes
===============================

Tomelloso-MC sits between the SoC's AXI interconnect, the SDRAM PHY hard macro
in its notch and the chip's register ring. Its behaviour at the ports is in the
interface specification.


AXI interconnect
================

The block accepts only whole-line transfers (interface specification, section
AXI slave) and answers anything else with SLVERR. The interconnect must also
keep these limits per ID, that is per client:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Limit
     - Why
   * - At most 32 requests without a response.
     - A client's queue holds 32 entries. A 33rd request waits in the AR or
       AW input register, and since there is one register per channel it
       holds that channel for every client.
   * - At most 2 writes without a B.
     - Each client is guaranteed 2 write-buffer lines. A line is held from
       the AW until the write's data has left for the SDRAM, which is before
       its B. With at most two writes open, every AW finds a line and never
       waits for one.
   * - Full write strobes.
     - The strobes are ignored and every write stores all 64 bytes.
   * - W data for every accepted AW, in AW order.
     - While eight accepted AWs wait for their W beats, AW is not accepted.
   * - Read after own write only after the B.
     - AXI gives no order between the read and write channels of one ID.

R and B are each one in-order stream for all clients. Holding RREADY or
BREADY low for one master stalls every client behind it, so the interconnect
should accept responses without waiting on a particular master.

Addresses above 512 MiB (``addr[31:29]`` not 0) are malformed.


PHY
===

The PHY provides ``clk`` at 80 MHz, the SDRAM clock divided by two, and sends
each command on its first SDRAM clock of the core cycle. It must keep command
order, accept write data tphy_wrlat = 3 cycles after each WRITE, and return
read data in command order with ``phy_rddata_valid``, at most 47 cycles after
the READ. The block drops read data for 48 cycles after a core reset, since the
PHY still returns the data of READs sent before it. Its port budgets are 4.4
ns of the 12.5 ns cycle in both directions. The black-box view that we deliver
with the block (LEF, Liberty and a Verilog stub) follows the pin order below.

PHY pin order
-------------

The pins lie on the block's inner east-facing edge, which faces the PHY's west
face, and run from the inner corner southward:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Pins, in order from north to south
   * - command lane
     - ``phy_cs_n``, ``phy_ras_n``, ``phy_cas_n``, ``phy_we_n``,
       ``phy_cke``, ``phy_ba[0]``, ``phy_ba[1]``, ``phy_addr[0]`` to
       ``phy_addr[13]``, ``phy_wrdata_en``, ``phy_rddata_valid``
   * - clock
     - ``clk``
   * - byte lane n, n = 0 to 8
     - ``phy_wrdata[8n]`` to ``phy_wrdata[8n+7]``, ``phy_wrdata[72+8n]`` to
       ``phy_wrdata[72+8n+7]``, then ``phy_rddata`` in the same order

Each byte lane holds 32 pins, the write bits of the first and second SDRAM
beat of the cycle and then the read bits. Lanes 0 to 7 carry data bytes 0 to 7 of each
64-bit beat, and lane 8 carries the check bits. The edge holds 312 pins.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Requirement
   * - ``clk``
     - 80 MHz from the PHY in function, 25 MHz in scan shift. It must run
       during and after ``rst_n`` so that the reset synchronizer releases.
   * - ``ring_clk``
     - 25 MHz, asynchronous to ``clk``, running during and after
       ``ring_rst_n``.
   * - ``rst_n``
     - Asynchronous assertion, low for at least 4 ``clk`` cycles. It may be
       asserted at any time, alone or with ``ring_rst_n``. Every AXI
       transaction in flight is dropped without a response, so the
       interconnect's side must be reset with it or drained before it.
       Refresh stops while it is held. A core reset longer than about 3,000
       cycles (37.5 us) can lose the SDRAM's contents.
   * - ``ring_rst_n``
     - Asynchronous assertion, low for at least 4 ``ring_clk`` cycles. Every
       node on the ring should be reset together, because a packet cut by the
       reset is lost and the first packet after it must follow an idle
       cycle.
   * - ``scan_mode``, ``scan_en``
     - 0 in function. In shift, ``scan_mode`` = 1 (the raw resets drive the
       flops) and ``scan_en`` = 1, with both clocks at 25 MHz.

The reasons for the minimum lengths are in the interface specification,
section Resets.


Register ring
=============

The block is ring node 1 (``RING_NODE_ID``). It forwards every packet that is
not a request to node 1 after three ``ring_clk`` cycles, and inserts one
response for each request it takes. Requests that find it busy return to the
master unchanged, so the master must retry them. The ring and scan pins are on
the west edge with a budget of 18 ns of the 40 ns ring cycle in each direction.


Scan
====

Nine chains are stitched in the flow: ``scan_in[7:0]`` to ``scan_out[7:0]``
on ``clk`` and ``scan_in[8]`` to ``scan_out[8]`` on ``ring_clk``. The chain
lengths are in the hand-off netlist.


Hand-off views
==============

The Makefile builds every view from the checkout and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - Routed layout of ``tomelloso_mc`` with the SRAM macros.
   * - LEF
     - Abstract with the L outline, pins and met1 to met4 obstructions, and
       the met5 supply pins.
   * - Liberty
     - Timing model of the block at the sign-off corners.
   * - Netlist
     - Verilog gate netlist after routing, with the scan chains.
   * - SPEF
     - Extracted parasitics of the routed block.
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes.
   * - PHY black box
     - LEF, Liberty and Verilog stub of the PHY's block-facing pins, in the
       pin order above.
