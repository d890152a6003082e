===============================
Tomelloso-MC integration notes
===============================

Tomelloso-MC sits between the SoC's AXI interconnect, the SDRAM PHY hard macro
in its notch and the chip's register ring. It is one flat sky130hd block, an L
of 3,260 x 2,174 um with the south-east quarter (1,631.6 x 1,087 um) notched
out for the PHY. Its behaviour at the ports is in the interface specification.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Port
     - Frequency
     - Source and requirement
   * - ``clk``
     - 80 MHz
     - Core clock from the PHY, which divides the 160 MHz SDRAM clock by two
       and sends each command on its first SDRAM clock of the core cycle. It
       enters on the notch edge between the command lane and byte lane 0
       (section PHY pin order), where the block's tree has its root. The PHY
       launches and captures on it at the notch pin, and the PHY ports are
       timed from that pin (section PHY).
   * - ``ring_clk``
     - 25 MHz
     - Clock of the chip's register ring, asynchronous to ``clk``. It enters
       on the west edge with the ring pins.

In scan shift both clocks run at 25 MHz. The source of ``clk`` in shift is not
given, and is open. Only the ring access crosses between the two
clocks, through two-flop synchronizers in the block, so the chip needs no
relation between them.


Resets
======

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, so the chip need not synchronize either one.
Its clock must run during the reset and after the release, or the
synchronizer does not release. With ``scan_mode`` = 1 both synchronizers are
bypassed and the raw ports drive the register resets.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Port
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles (50 ns)
     - Core reset. AXI ready and valid outputs go low, the PHY command
       outputs show NOP and ``phy_wrdata_en`` goes to 0. Every AXI request
       in flight is dropped without a response, so the interconnect's side
       must be reset with it or drained before it. After the release the
       block initialises the SDRAM and accepts no AXI request until that is
       done.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (160 ns)
     - Ring reset. ``ring_out_valid`` goes to 0 and nothing is forwarded, so
       a packet cut by the reset is lost. After the release the node waits
       for one idle ring cycle before it takes a word as a header.

Either reset may be asserted alone at any time. A core reset alone leaves the
ring forwarding, and requests to this node are answered with status 1 until
the core is out of reset. A ring reset alone leaves the core's configuration
and traffic running, and the response of an access in progress is lost. Both
may be asserted together, in any order. Each domain then behaves as above,
and after both releases requests to this node get status 1 until the core is
ready. Every node on the ring should be reset together, because the first
packet after a ring reset must follow an idle cycle.

Refresh stops while ``rst_n`` is low. A core reset held longer than about
3,000 cycles (37.5 us) can lose the SDRAM's contents. The reasons for the
minimum lengths are in the interface specification, section Resets.


AXI interconnect
================

The block accepts only whole-line transfers (interface specification, section
AXI slave) and answers anything else with SLVERR. The interconnect must keep
these limits per ID, that is per client:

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
     - While nine queued AWs wait for their W beats, a tenth waits in the AW
       input register and AW is not accepted.
   * - Read after own write only after the B.
     - AXI gives no order between the read and write channels of one ID.

R and B are each one in-order stream for all clients. Holding RREADY or
BREADY low for one master stalls every client behind it, so the interconnect
should accept responses without waiting on a particular master.

Addresses above 512 MiB (``addr[31:29]`` not 0) are malformed.


PHY
===

The PHY must keep command order, accept write data tphy_wrlat = 3 cycles
after each WRITE, and return read data in command order with
``phy_rddata_valid``.

The four cycles of a line need not be consecutive. The fourth must come at
most 50 cycles after the READ on the pins, so with four consecutive cycles the
read delay, from the READ to the first cycle of ``phy_rddata_valid``, is at
most 47 cycles. After a core reset the PHY still returns the data of READs
sent before it, and the read buffer drops every beat captured before the 48th
``clk`` edge after the release. A beat of an old READ that arrives later is
not dropped.

In function every ``phy_*`` input and output delay counts from the edge of
``clk`` at the block's ``clk`` pin:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Timing from the ``clk`` pin edge
   * - ``phy_rddata``, ``phy_rddata_valid``
     - May change from 0.0 ns and are valid 4.4 ns after the edge at the
       latest (hold budget 0.0 ns, setup budget 4.4 ns).
   * - command outputs, ``phy_wrdata``, ``phy_wrdata_en``
     - Reach the notch pins at most 12.5 - 4.4 = 8.1 ns after the edge, so
       the PHY has 4.4 ns.

In shift the PHY ports keep 4.4 ns of the 40 ns period, counted from the mean
arrival like the other interfaces. No register is clocked apart for the pin
timing. The block's PHY registers stay on the
common clock tree near its mean arrival. The PHY ports go to or from these
flops with no logic between, and the hold budget at the read-data flops is met
by delay on the input paths inside the block.

We deliver a black-box view of the PHY's block-facing pins (LEF, Liberty and a
Verilog stub) whose outline fills the notch and whose pins face the block's
pins at the same heights.

PHY pin order
-------------

The pins are on met3 on the block's inner east-facing edge (x = 1,628.4 um),
facing the PHY's west face, and run from the inner corner southward. Inside a
group they are 2.72 um apart (four met3 tracks). Heights are pin centres from
the block's south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Group
     - Pins, north to south
     - Height (um)
   * - command lane
     - ``phy_cs_n``, ``phy_ras_n``, ``phy_cas_n``, ``phy_we_n``,
       ``phy_cke``, ``phy_ba[0]``, ``phy_ba[1]``, ``phy_addr[0]`` to
       ``phy_addr[13]``, ``phy_wrdata_en``, ``phy_rddata_valid``
     - 1,067.26 to 1,007.42
   * - clock
     - ``clk``
     - 984.98
   * - byte lane 0
     - ``phy_wrdata[0]`` to ``[7]``, ``phy_wrdata[72]`` to ``[79]``,
       ``phy_rddata[0]`` to ``[7]``, ``phy_rddata[72]`` to ``[79]``
     - 962.54 to 878.22
   * - byte lane n, n = 1 to 7
     - as lane 0 with bits 8n to 8n+7 and 72+8n to 72+8n+7
     - 962.54 - 106.76 n to 878.22 - 106.76 n
   * - byte lane 8
     - as lane 0 with bits 64 to 71 and 136 to 143
     - 108.46 to 24.14

Each byte lane holds 32 pins: the write bits of the first and second SDRAM
beat of the cycle, then the read bits in the same order. Lanes 0 to 7 carry
data bytes 0 to 7 of each 64-bit beat, and lane 8 carries the check bits. The
edge holds 312 pins. ``clk`` and ``phy_rddata_valid`` are outputs of the PHY,
like ``phy_rddata``.


Register ring
=============

The block is ring node 1 (``RING_NODE_ID``). It forwards every packet that is
not a request to node 1 three ``ring_clk`` cycles later, and inserts one
response for each request it takes. Requests that find it busy return to the
master unchanged, so the master must retry them. The ring pins are on the west
edge with a budget of 18 ns of the 40 ns ring cycle in each direction.


Scan
====

Nine chains are stitched in the flow: ``scan_in[7:0]`` to ``scan_out[7:0]``
on ``clk`` and ``scan_in[8]`` to ``scan_out[8]`` on ``ring_clk``. In function
``scan_mode`` and ``scan_en`` are 0. In shift both are 1 and both clocks run
at 25 MHz. The chain lengths are in the hand-off netlist. The scan pins are
on the west edge, chains 0 to 7 spread along it and chain 8 beside the ring
pins.


Floorplan, supplies and routing
===============================

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Edge
     - Layer
     - Pins
   * - north
     - met2
     - 394 AXI pins and ``rst_n``, AR and R west, AW and B middle, W east
   * - inner east-facing (notch)
     - met3
     - the PHY pins and ``clk`` (section PHY pin order)
   * - west
     - met3
     - ring, ``ring_clk``, ``ring_rst_n`` and the scan pins

The pins lie on the die edge. The rows stop 10 um inside it on every side,
the notch edges included. No keep-out or halo around the block is set in the
flow or the documents, and the distance that the chip must keep to the block
is open.

Supplies
--------

The block has two supply pins, ``VPWR`` (1.8 V) and ``VGND``, both on met5
only. They are horizontal met5 straps of 1.6 um, each net every 27.2 um,
across the core. The SRAM rings (``vccd1``, ``vssd1``) are joined to them
inside the block, so the chip connects only ``VPWR`` and ``VGND``. met5
carries no signal.

The block's own limit is an IR drop of 3% per rail, 48 mV at 1.60 V (plan,
section Power grid and manufacturability rules), and the sign-off IR check
passed in run 13 at a workload power of 161.7 mW, in run 20 at 162.0 mW, in run 21 at 161.8 mW, in run 23 at 164.0 mW (1.06 mV of drop), in run 25 at 166.2 mW (1.06 mV), and in runs 28 and 29 at 166.3 mW (1.06 mV). The share of the chip's
drop budget that the block may use is not given, and is open.

Reserved met4 tracks
--------------------

Signals route on met1 to met4. Every fourth met4 track, at x = 0.46 +
3.68 k um from the die origin, is left for the chip's routing over the block.
The platform copy that the flow uses has no track there, and the met4 straps
(1.6 um, centred on x = 2.30 + 3.68 k um) never cover one. Our own layout
rule check measures them in the routed database. In run 13 it found 6 signal
segments on reserved tracks. Since then each detailed route runs with a thin
met4 obstruction on every reserved track over the die's full height, apart
from the SRAMs and 3 um around them. In run 23 the check found no vertical
segment on a reserved track and 46 other met4 shapes over one outside pin
access (45 in run 21, 57 in run 20), which is open; the hand-off abstract
found none outside the SRAMs and their 3 um margin.

The hand-off abstract is written by our own script (section Abstract under
Hand-off views): it follows the L, obstructs li1 to met3 over the block and
leaves met4 open along every reserved track that carries no shape of the
block. The flow's own abstract (``write_abstract_lef -bloat_occupied_layers``)
obstructs every layer over the whole bounding box, the notch included, and is
not handed off.


Timing models
=============

Sign-off times both modes, ``func`` and ``shift``, at three corners:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Corner
     - Library
     - Use
   * - slow
     - ss, 1.60 V, 100 C
     - sign-off, flow's setup and hold repair, hand-off Liberty
   * - typical
     - tt, 1.80 V, 25 C
     - sign-off, hand-off Liberty
   * - fast
     - ff, 1.95 V, -40 C
     - sign-off, flow's hold repair, hand-off Liberty

The hand-off Liberty is written for ``func`` at all three corners, one corner
per session, because with several corners loaded the fast view takes the slow
corner's clock-to-output. The budgets that the models assume at the ports in ``func`` are these:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Ports
     - Budget outside
     - Clock
     - Driver and load
   * - ``axi_*``
     - 5.6 ns
     - ``clk``
     - ``buf_4``, 20 fF
   * - ``phy_*``
     - 4.4 ns
     - ``clk`` at its pin (section PHY)
     - ``buf_4``, 10 fF
   * - ``ring_in_*``, ``ring_out_*``
     - 18 ns
     - ``ring_clk``
     - ``buf_2``, 10 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 5.0 ns
     - ``clk``
     - ``buf_2``, 10 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - 16 ns
     - ``ring_clk``
     - ``buf_2``, 10 fF

``rst_n`` and ``ring_rst_n`` have no clock. Inside the block their assertion
is bounded to 10 ns in ``func`` and 20 ns in ``shift`` to every register that
they reset.

The SRAMs have a typical Liberty view only. It is used at every corner with a
10% derate both ways, so the block's internal slack at ss and ff through the
SRAM pins (the read capture after the falling edge and the write port) is an
estimate. Every port goes straight to or from a flop, so the boundary arcs of
the hand-off Liberty do not pass through an SRAM. The sign-off power and IR
checks take each SRAM at 8 mW, as set in the limits, so the power and the
drop are estimates as well.


Hand-off views
==============

``make handoff`` runs the flow to the GDS and then builds the views in
``build/handoff``. ``make handoff-views`` builds them from a finished run
without running any stage, so ``BUILD`` may name another run's folder. Both
end with the read-back (``make handoff-check``) and fail when a view cannot be
written or read back. The logs, and the constraints that the timing models
were written with, are kept in ``build/handoff/logs``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Content
   * - GDS
     - ``tomelloso_mc.gds``
     - The flow's final layout, with the SRAM layouts merged.
   * - Abstract
     - ``tomelloso_mc.lef``
     - Written by our own script from the final database (section Abstract).
   * - Liberty
     - ``tomelloso_mc_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - Timing model of ``func`` at each corner (section Timing views).
   * - SPEF
     - ``tomelloso_mc_<corner>.spef``
     - OpenRCX extraction of the final database with the PDK's rules for
       OpenRCX: max at ss, nom at tt and min at ff, one session each.
   * - Netlist
     - ``tomelloso_mc.v``, ``tomelloso_mc.supply.v``
     - ``write_verilog`` of the final database. The first has no supply pins
       and leaves out the fill, decap and tap cells, as the flow's own
       netlist does. The second has ``VPWR`` and ``VGND`` and every cell.
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - The constraints of both modes for this layout (section Constraints).
       They load with the delivered files and standard SDC and Tcl.
   * - PHY black box
     - ``tomelloso_phy.lef``, ``.lib``, ``.v`` and ``tomelloso_phy_pins.txt``
     - The PHY view from its generator, and its pins from north to south
       with their heights, taken from its LEF (section PHY pin order).

Abstract
--------

The flow's own abstract obstructs the whole bounding box (section Reserved
met4 tracks), so we write the abstract from the final database instead.

- ``SIZE`` is the bounding box of the die. The L is a polygon on the
  ``OVERLAP`` layer, placed last among the obstructions. The kit's technology
  LEF has no such layer, so OpenROAD drops the polygon with a warning
  (ODB-0176) and sees the L only through the obstructions.
- Each signal pin has its shapes from the database, and each shape must lie
  on an edge of the L.
- li1 to met3 are obstructed over the whole L, the pins included. Nothing is
  obstructed over the notch.
- met4 is obstructed over the L except along the reserved tracks. A reserved
  track is open wherever no met4 shape of the block (wire, via, strap or pin)
  comes within 0.45 um of its centre, which is a minimum wire and its
  spacing, so the slot left open is 0.9 um wide. Over each SRAM and within
  3 um of it the tracks are closed, as in detailed routing. A block shape on
  a reserved track anywhere else fails the build. With
  ``HANDOFF_TRACK_GATE=0`` the abstract is written all the same, with those
  stretches closed. For ``make handoff`` it must be set in the environment,
  because a variable on make's command line changes the stages' hashes.
- ``VPWR`` and ``VGND`` are the met5 straps of the grid. met5 has no
  obstruction.

The abstract allows the R0 orientation only. The reserved tracks fall on the
chip's met4 tracks when the block's origin is placed on a multiple of 0.92 um
in x.

Constraints
-----------

The repository's SDCs count the AXI, ring and scan budgets from the mean
clock arrival at the registers through a procedure of the sign-off tools,
which the hand-off does not include. ``scripts/handoff/constraints.tcl``
reads each mode's SDC on the hand-off netlist with the SPEF of all three
corners loaded, as sign-off reads it, and writes it out with each such budget
referred to one register clock pin (``-clock clk -reference_pin [get_pins
{...}]``), the pin nearest the mean at every corner. The flow-only branches
are resolved as sign-off reads them, with propagated clocks. The PHY budgets
name ``clk`` alone, counted from its pin. Sign-off reads one corner per
session and may take a different register at each, so the handed-off SDC's
port slack can differ from sign-off's by a few picoseconds. The read-back
prints that difference.

Timing views
------------

Each corner is written in an OpenROAD session of its own with only that
corner loaded, from the hand-off netlist, that corner's SPEF, the kit's
standard-cell Liberty and the SRAMs' typical Liberty. The constraints are the
repository's ``func`` SDC, read one corner at a time as sign-off reads it,
without its ``set_driving_cell`` lines, because
``write_timing_model`` would add the clock port's driver to every arc. The
chip times the block's ports with its own drivers. The clocks are propagated.
The models have no supply pins and no power data.

Read-back
---------

The read-back runs the tool that consumes each view. A warning from a tool
fails it, except the two below, which are counted and printed:

- ODB-0176 for the ``OVERLAP`` layer of the abstract.
- STA-1212 and STA-1214 for the PHY Liberty, whose timing refers to its own
  output ``clk``. OpenSTA keeps these arcs, and the read-back counts them.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Tool
     - Views read
     - Checks
   * - OpenROAD
     - Technology and cell LEF, SRAM LEFs, abstract, PHY LEF, the three
       Liberty models, PHY Liberty, netlist (linked), supply netlist
     - The macro is a block whose signal pins equal the netlist's ports in
       name and direction, and whose supply pins equal the supply netlist's
       and lie on met5. Every pin lies on an edge of the L, no obstruction
       lies outside it, li1 to met3 cover it, and at least one reserved track
       is open. Each Liberty model has every port of the netlist in the same
       direction and the same arcs at the three corners. The PHY LEF, Liberty
       and stub have the same pins. The PHY fills the notch, and each of its
       pins faces the block's pin of the same name on the same layer and
       height, with the opposite direction.
   * - OpenSTA
     - Netlist, SPEF and SDC, each corner with each mode
     - The netlist links. The SPEF reads without a message, and every driver
       whose net has a load is annotated in full. The SDC reads without a
       message, and ``check_setup`` lists nothing but the two resets without
       an input delay (section Timing models). The SDC sources no file, names
       no path or flow variable and uses standard SDC and Tcl commands only.
       Its worst and total setup and hold slack, and each port's worst slack,
       are within 1 ps of those of the repository's SDC read with the three
       corners loaded.
   * - KLayout
     - GDS
     - One top cell, within the abstract's size, no shape in the notch, and
       the SRAM cells with their layout.

A session that cannot run, a missing file or a log without the session's
summary line fails the read-back. ``make handoff-check-case`` needs no run.
It reads the PHY view as it is, which must pass, then the PHY abstract
without its ``phy_cke`` pin, which must fail naming the abstract, and then
the repository's ``func`` SDC as a hand-off SDC, which must fail because it
sources a file outside the hand-off.

These are not checked:

- Timing closure. The slack is printed, and the models are not compared with
  the flat timing of the block.
- LVS of the supply netlist against the GDS, and DRC of the GDS.
- Antenna data. The abstract has none, so the chip's antenna check does not
  see the gates behind the block's inputs.
- Access to the pins by the chip's router. The pins lie under the
  obstructions of their layer, as in the flow's own abstract.
- The PHY view's timing against the real PHY.

We built and read back the views of run 13's final database, which took
about 4 minutes. The read-back failed in three places:

- The abstract found 772 block shapes on reserved tracks outside the SRAMs,
  so it was written with ``HANDOFF_TRACK_GATE=0``.
- The SPEF of the nine ``scan_in`` port nets does not annotate the netlist.
  Run 13's netlist gives each ``scan_in`` port to the output of its port
  buffer, and the port's own net appears as a separate wire.
- The GDS holds a box on layer 14/0 over the notch, the same size as the
  floorplan's placement blockage there.

On run 34's final database (the present RTL, constraints and flow) ``make
handoff-views`` built every view, the handed-off SDCs of both modes included,
and read them back with no failure: the abstract found no block shape on a
reserved track outside the SRAMs and their margin (886 tracks open), and all
81 read-back checks passed (``read-back: 81 passed, 0 failed``). The handed-off
SDCs' slack was within 1 ps of the repository SDCs' at every corner, with a
largest difference of 0.000 ps. Runs 20, 21, 23 to 25, 28, 29 and 32, before
the hand-off SDCs, passed the 61 checks of that time.
