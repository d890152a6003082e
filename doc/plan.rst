==================
Tomelloso-MC plan
==================

Tomelloso-MC is the bandwidth-reservation front end and data path of the SDRAM
controller of a radiation-tolerant payload SoC, on sky130hd at 80 MHz. Sixteen
clients share one SDR SDRAM channel of 64 data and 8 check bits at 160 MHz,
which moves two beats per core cycle. Requests arrive on an AXI4 slave port
with 128-bit data and a 4-bit ID naming the client, and every transfer is one
64-byte line.

Each client has a 32-entry command queue, and all sixteen queues share one
512x32 SRAM. The oldest ``HEAD_DEPTH`` entries of each client sit in flops.
Sixteen token buckets and a 256-slot frame table grant at most one line per
four-cycle slot. The owner of a reserved slot gets it when it is in budget and
ready. Otherwise the slot goes to the next eligible client with reservation
credit left, or else to any eligible client, in round robin. A bank tracker
prepares rows, sends the commands in order per client and handles refresh and
SDRAM initialisation. Write and read buffers of 64 lines each, four 256x32
SRAMs apiece, apply SEC-DED per 64-bit beat and move 144 bits a cycle to and
from the PHY. Configuration arrives over the chip's register ring on its own
clock.

The behaviour at the ports and registers, with every rule of the slot, grant,
row and reset handling, is in the interface specification, and what the chip
must provide is in the integration notes.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Unit
     - Holds
     - Planned cells
   * - ``tmc_axi_front``
     - AW, W and AR intake, burst checks, write-line quotas, read-line
       allocation, B and R order streams and outputs
     - 3,000
   * - ``tmc_cmd_queue``
     - 16 circular queues of 32 in the 512x32 SRAM, pointers, bypass into the
       head, refill from SRAM port 1
     - 1,500
   * - ``tmc_client_head`` x 16
     - ``HEAD_DEPTH`` entries per client in flops, oldest first
     - 7,000 at depth 4, about 1,700 per depth step
   * - ``tmc_regulator``
     - 16 token buckets, refill every cycle, debit on grant
     - 3,500
   * - ``tmc_frame_table``
     - 256 x (owner, reserved) in clock-gated flops, slot counter, owner
       prefetch
     - 3,000
   * - ``tmc_arbiter``
     - the grant cycle, per-frame credits, round-robin pointer
     - 1,000
   * - ``tmc_bank_tracker``
     - bank state and timers, row targets, column commands, bus direction,
       refresh, SDRAM initialisation, PHY command flops
     - 3,500
   * - ``tmc_write_buffer``
     - 4 x 256x32 SRAM, read capture, SEC-DED encode, ``phy_wrdata`` stage
     - 2,000
   * - ``tmc_read_buffer``
     - 4 x 256x32 SRAM, ``phy_rddata`` stage, SEC-DED decode and correct, R
       capture
     - 2,500
   * - ``tmc_secded_enc``, ``tmc_secded_dec``
     - (72,64) Hsiao code, one instance per beat
     - in the buffers
   * - ``tmc_config``
     - core-domain registers, frame-table writes, error counters, core side
       of the ring handshake
     - 1,500
   * - ``tmc_ring_node``
     - ring packet framing, forwarding and insertion on ``ring_clk``, ring
       side of the handshake
     - 600
   * - wrappers
     - ``tmc_sram_256x32``, ``tmc_sram_512x32``, ``tmc_clock_gate``,
       ``tmc_sync``, ``tmc_reset_sync``
     - 100

The sum is about 29,000 cells before synthesis buffering. The first synthesis
counts them, and ``HEAD_DEPTH`` is then set within 2 to 6 to come nearest
33,000. The measured count is in the results table in the README. The bank
tracker and the grant path are the hardest units and are written first.


The slot and the grant
======================

The grant cycle, phase 3 of a slot, holds only registered inputs. At the end of
phase 1 we register the eligible mask and the pass-over mask. In phase 2 the
sixteen-way rotating selects of the four tiers run in parallel over those
masks and the mask of clients with credit left, and at its end we register the
pick, the slot's owner and whether the owner is eligible. Phase 3 then needs
only the choice between the owner and the pick, the bucket debit of the
winner and the head pop. The heads and buckets are placed around the
arbiter to keep these paths short.

Eligibility sampled in phase 1 is exact. The bucket level at phase 3 is the level now
plus the known refill, and a row is ready when its ACT is on the pins and tRCD
will have elapsed by the column cycle. The prediction lets tRCD overlap the
wait for the grant, which keeps the idle latency at 11 cycles or less
(interface specification, section Idle latency).

The grant is registered. In the next cycle, phase 0 of the next slot, the
column command leaves from the PHY command flops and the write buffer's read
address is loaded from the same grant register. The write data path then has a
full cycle per stage:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Write data path
   * - T
     - WRITE on the pins, buffer address of beat 0 at the macro, sampled at
       the end of T.
   * - T+1
     - ``dout`` valid after the falling edge, captured in the flop at the
       macro at the end of T+1.
   * - T+2
     - Two encoders between the capture flops and the ``phy_wrdata`` flops.
   * - T+3 to T+6
     - ``phy_wrdata`` beats 0 to 3 with ``phy_wrdata_en``, so tphy_wrlat = 3.

The line is freed and its B becomes sendable after cycle T+6. Read data takes
the mirror path: ``phy_rddata`` input flops, two decoders, the read buffer's
port 0, and later a port 1 read, capture and the R skid and output flops.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 36 8 22

   * - Use
     - Macro
     - Count
     - Ports
   * - command queues, word {client, index}
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 1
     - port 0 writes enqueues, port 1 reads refills
   * - write buffer, word {line, beat}, macro k holds bits 32k+31:32k
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 4
     - port 0 writes AXI W, port 1 reads toward the PHY
   * - read buffer, same organisation
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 4
     - port 0 writes decoded PHY data, port 1 reads toward AXI R

Every SRAM sits behind its wrapper. Read data appears after the falling edge,
so it is captured in a flop placed at the macro with no logic in front, two
cycles after the address. Both macro clocks are ``clk``. The macros have a
typical Liberty view only, so every figure that depends on them is an estimate.
The frame table, heads, buckets and configuration registers are flops.


Clocks, resets, crossings and test
==================================

* ``clk`` (80 MHz) comes from the PHY, which divides the SDRAM clock by two,
  and enters on the notch edge. In function the PHY ports are timed against
  ``clk`` at the block's ``clk`` pin, and the other ports against the mean
  arrival of their clock at the registers. ``ring_clk`` (25 MHz) is asynchronous to it.
* Each reset is asserted asynchronously and released through
  ``tmc_reset_sync`` (two flops) in its own domain. ``scan_mode`` bypasses
  both synchronizers. The reset behaviour and minimum lengths are in the
  interface specification, section Resets.
* Only the ring access crosses the clocks. The ring node raises a request
  through ``tmc_sync`` into the core, and the core returns an acknowledge and
  a core-ready flag through ``tmc_sync`` the other way. The address and data
  holding registers are stable from before the request rises until the
  acknowledge is seen. The constraints bound every crossing path to 10 ns, less
  than one ``clk`` period, with the reason written beside each.
* ``tmc_clock_gate`` (sdlclkp) gates the frame table, the head entries and
  the configuration registers, with ``scan_en`` as test enable.
* Full scan on sky130hd scan flops, stitched by our own script after global
  placement into nine chains: ``scan_in[7:0]`` and ``scan_out[7:0]`` on
  ``clk``, ``scan_in[8]`` and ``scan_out[8]`` on ``ring_clk``, so no chain
  crosses clocks. In shift both clocks run at 25 MHz with ``scan_en`` = 1 by
  case analysis.

Clock trees
-----------

Both trees are built by the OpenROAD builder from their ports, with the trunk
on met3 and met4 and a buffer every 600 um. On run 22's placement (density
0.30) the ``clk`` tree drives 8,378 registers and 316 clock gates. The leaf
buffers hold up to 24 registers within 60 um. The builder puts each clock gate
on a leaf net like a register and builds a separate tree of one to three
levels below it. The ``ring_clk`` tree serves 182 registers in the ring node on
the west edge.

The sign-off command holds every register on a port path within 0.5 ns of the
mean clock arrival of all registers of its clock. The gated registers come
after the ungated ones, because a gate adds its own delay and its branch's
levels to a leaf position. On run 22's tree they were 0.50 to 1.56 ns after the
median ungated register (3.50 ns at ss). That raised the mean to 4.13 ns at
ss, so 360 of the 875 port registers, most of them ungated and near the
median, fell more than 0.5 ns before it. The steps after the tree are these:

* Every gate becomes an sdlclkp_4 that drives its registers directly, and
  the builder's buffers below the gates go. A branch of at most 16 registers
  within 100 um (half perimeter) is flattened onto its gate: 191 of the 316
  branches, most of them frame-table slots. Every other branch (125, the 16
  head branches among them, whose 62 registers lie over 950 to 1,370 um) is
  cut into clusters of at most 8 registers within 80 um. Each cluster has a
  gate of its own at its centre: the original gate for the cluster nearest to
  it, and copies enabled like it for the others (353 copies on run 23's
  placement).
* The gates of cut branches are clustered in turn, by at most 12 within
  100 um. Each cluster hangs on a clkbuf_8 gate leaf of its own, fed from the
  net that drives the leaf buffer of the nearest ungated register. So the gate
  leaves stand at the level of the register leaves. A feeding net takes at
  most four gate leaves (116 gate leaves on 33 nets on run 23's placement).
* A leaf buffer of the builder's that drives only gates moves up one or two
  levels where that brings its gated registers closer to the ungated median.
  The gate leaves of cut branches stay where they are. An early gate gets a
  clkbuf_2 in front of it.
* A port register behind a gate that is more than 0.3 ns after the mean gets
  a copy of its gate of its own at the register. The copy is clocked from the
  leaf net of the nearest ungated register of the same clock, and moves up one
  level while it stays late. On run 22's placement these were five
  configuration registers, 0.64 to 0.94 ns late.
* Port registers more than 0.15 ns before the mean move behind a clkbuf_8 per
  tree net, in up to three rounds (249 buffers on run 22's placement).

Moving single gates up the tree does not work here. Up to 78 gates landed on
one net, with 976 ps of slew at ss, and head gates moved by three levels
slowed whole subtrees (trial on run 16's placement). The cluster sizes come
from six trials on run 23's placement at the tree stage (run 25's record):
gate copies hung on the register leaves directly put up to 39 gates on one
leaf (394 ps of clock slew at tt); gate leaves that moved up the tree loaded
the nets above them (gated registers up to 1.42 ns after the ungated median);
a gate with 12 registers within 95 um gave them 171.5 ps at tt and one with 8
within 94 um 149.4 ps; clusters of 8 within 60 um cut the frame-table slots
too, into 605 copies, and their gate leaves made the gated registers up to
2.04 ns after the median.

The figures below come from run 22's placement. They were measured after the
tree, the post-tree steps and the repair, on placement parasitics. The
"before" column is run 22's own tree stage and the "after" column a trial of
these steps on the same database, without the one-level move of the gate
copies. Run 23 carries the steps to sign-off: there the port-register skew is
0.251 ns, and the clock slew at tt is 176.35 ps on 4 pins (run 23's record).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ``clk``, tree stage
     - Before
     - After
   * - Mean register arrival, ss
     - 4.13 ns
     - 4.13 ns
   * - Port registers from the mean, ss
     - -0.83 to +0.98 ns, 360 over 0.5
     - -0.23 to +0.38 ns, none over 0.5
   * - Port registers from the mean, tt / ff
     - not measured
     - -0.13 to +0.19 / -0.09 to +0.12 ns
   * - Gated registers from the ungated median, ss
     - +0.50 to +1.56 ns
     - -0.11 to +1.67 ns
   * - Worst setup and hold slack after the repair, ss
     - +0.06 / +0.05 ns
     - +0.06 / +0.05 ns

The ``ring_clk`` port registers are within 20 ps of their mean at ss.

Before run 25 the head registers came about 1.4 ns after the ungated median
at ss, below the builder's two or three levels under their gates, and their
paths into the bank tracker's PHY registers were the ones that runs 21 to 24
missed at ss (run 23: -0.024 ns). With the gates at their registers the head
registers are at most 0.64 ns after the mean at the tree stage (trial f of
run 25's record), and run 25 meets setup at ss at sign-off (+0.0637 ns), hold
(+0.0509 ns) and the clock checks: port-register skew and clock slew at tt
(run 25's record).


Floorplan
=========

Outline
-------

The outline is an L, a 3:2 bounding box with its south-east quarter notched
out for the SDRAM PHY's hard macro. Utilization is counted as the placement
check counts it (standard cells, taps and macros over the core), but over the
L rather than its bounding box.

* Macros are 8 x 479.78 x 397.5 um plus 683.1 x 416.54 um, 1.81 mm2. The
  first plan put the standard cells at 0.42 mm2 for 33,000 cells. The frozen
  RTL's first synthesis, with its flops swapped to scan flops and the tap
  cells added, came to about 0.63 mm2 (section Size by unit).
* At 46%, the L needs (0.63 + 1.81) / 0.46 = 5.30 mm2, and the bounding box,
  of which the L is three quarters, 7.07 mm2.
* At 3:2 the box is sqrt(1.5 x 7.07) = 3.26 mm wide and 2.17 mm high. We take
  3,260 x 2,174 um (7.087 mm2, the limit on die area) with a notch of
  1,631.6 x 1,087 um, 1.6 um wider than the quarter so that its west edge
  falls on the global router's grid. The L is then 7.087 - 1.774 = 5.31 mm2.

The outline is in the limits, and a larger die is not a remedy for
congestion. The measured utilization is in the results table in the README.

::

   y=2174 +------- AXI pins: AR and R west, AW and B middle, W east --------+
          |  AXI band (150 um): port registers, AR and AW decode, B, W input  |
          |  [queue] [WB0] [WB1] [WB2] [WB3]   one row, all MX              |
   ring   |  logic strip (about 500 um): refill, heads, buckets, frame       |
   and    |  table, arbiter, bank tracker, WB capture and encode             |
   scan   +------------------------------------+ inner corner --------------+ y=1087
   pins   |  north strip: RB0, RB1 capture     |
   (west) |  [RB0] [RB1]  R0    PHY data path: |
          |  middle strip (100 um)  rddata,    | PHY pins          notch:
          |  [RB2] [RB3]  R0    decode, wrdata,| (east-facing)     PHY macro
          |  south strip (60 um)  command      |
   y=0    +------------------------------------+ x=1628                     x=3260

If a later step cannot take a polygon, the bounding box is used with the notch
blocked on every layer and left without rows, and our own check measures the
L.

Macro rows and strips
---------------------

Each SRAM has signal pins on all four faces. In R0, port 0 data, address and
clock are on the south face, port 1 data, address and clock on the north face,
and the selects on the east and west faces. Two rules follow from the design
review (DR8, DR9):

* No macro sits within 40 um of a core edge, so every face keeps routing
  space.
* Every data face opens onto a logic strip without blockage, with its capture
  flops within 120 um of each pin. ``dout`` may drive 27.6 fF. After about
  1.7 fF for the flop input, that leaves (27.6 - 1.7) / 0.215 = 120 um of met3
  at 0.215 fF/um. Soft blockages go only into channels that no data face opens
  onto, which are those between side-by-side macros.

Upper arm (3,240 x 1,067 um of core):

* The write buffer is one row of four under the AXI band, beside the queue
  macro: 683 + 4 x 480 = 2,603 um of macros. With 50 um at each row end, the
  3,240 um of core leave 537 um, which gives four channels of about 134 um
  (the least the placement script accepts is 60 um).
* All five are mirrored (MX), so port 0 (writes from AXI) faces the band and
  port 1 (reads toward the PHY and the queue refill) faces the logic strip
  below.
* The band is 150 um deep and the queue is 417 um high, which leaves a logic
  strip of about 500 um above the inner corner. A 220 um band was tried: it
  overflowed less on the placed database, but at global route it overflowed
  4,367 times against 2,164, because the logic strip's cells were pushed into
  a denser row under the queue macro (run records, run 11). A band of 300 um
  over the queue and the first write-buffer macro only did the same on the
  placed database (2,358 overflows against 1,656, run records, run 14).

Every net between the band and the logic strip crosses the row through a
channel or past a row end. We size both from that count and from the tracks
left for signals:

* Crossing a row vertically, a net uses met2 (pitch 0.46 um, 2.17 tracks per
  um) or met4. Of every 32 met4 positions in a 29.44 um strap pitch, 8 are
  reserved for the chip, and each of the two straps blocks the track under it
  and one on either side, which leaves 18, or 0.61 tracks per um. With the
  global router's 20% adjustment a channel carries (2.17 + 0.61) x 0.8 = 2.22
  nets per um, so a 134 um channel carries about 300.
* Along the band, a net uses met3 (1.47 tracks per um) or met1, of which we
  count half inside placed rows for pin access and rails (1.1 per um). The
  150 um band gives (1.47 + 1.1) x 0.8 x 150 = 308 horizontal tracks.
* On run 13's placement 494 nets crossed the row, 264 of them with their band
  pin over x = 400 to 1,200 um, which all enter the channel west of the first
  write-buffer macro. The channel had room for them, but at its mouth they
  took 264 of the band's 308 tracks, beside the R stage's own wiring there.
  That is where global routing overflowed and where detailed routing left
  10,814 of its 15,727 markers.
* The band is not deepened. The crossings are spread instead: every SRAM
  port-0 input comes from a register placed at its pin, so the write data are
  registered in the band, and the reset and scan-enable fanout trees are split
  by macro side, so that below their top levels none of their nets spans a
  macro. On the present RTL 496 nets still cross, but at most 168 of them
  have their band pin within any 400 um (the placed database of run 14's
  chosen floorplan), which is 55% of the band's tracks at one mouth.
* The R stage (the four-entry skid of 137 bits, its selects and the output
  registers, about 700 flops and 1,500 cells) is not moved into the band. Its
  own wiring over the first write-buffer macro is what the count above left
  out: moved there, global route after the tree overflowed 7,936 times, and
  356 times with the R stage where the placer puts it, below the row (run
  15). Its output registers then drive ``axi_rdata`` through a channel to the
  pins, within the 6.9 ns that the port budget leaves, and ``axi_rready``
  crosses the row once to the load enable.
* Channels sized by the crossing count (300, 117, 60 and 60 um) instead of
  equal ones gave the same overflow after the tree (360 against 356, run 15),
  so the channels stay equal.

Every macro keeps the global router's gcells (6.9 um from the die origin)
that it partly covers free of cells. Such a gcell has almost no capacity
across the macro edge, and on run 13 32 of the 54 nets that crossed three or
more full gcells at the first write-buffer macro had a pin in the row just
above its top face. Hard blockages run from each macro edge to the next
gcell line, which is 5.6 um above the top faces and 3.2 to 5.2 um on the
other sides. A top face is set 1.3 um above a gcell line, because its pins
reach 1.06 um into the macro: at 0.8 um a pin straddled the line, and the
global router put 52 port-0 pins of the write-buffer row in the macro's own
gcell, where they overflowed (run 16). The capture flops, the port-0
registers and the tie cells of each macro are put just beyond this halo, in
front of their pins.

Lower arm (1,618 x 1,077 um of core):

* The read buffer is a 2 x 2 block in R0 at the west side, 60 + 2 x 480 + 60
  = 1,080 um wide. The rows are 100 um apart, with a 60 um strip south of the
  lower row and each top edge set 1.3 um above a gcell line, so the strip
  north of the upper row reaches 113 um to the height of the notch and opens
  into the upper arm's strip.
* RB0 and RB1 are read from the north strip and written from the middle
  strip. RB2 and RB3 are read from the middle strip and written from the south
  strip.
* The PHY data path takes the remaining 543 um between the read buffer and the
  inner east-facing edge. It holds the ``phy_rddata`` flops and decoders, the
  ``phy_wrdata`` flops, and the command flops near the corner.

The encoders sit by the write-buffer capture flops in the upper arm, and the
144-bit encoded bus turns the inner corner down to the ``phy_wrdata`` flops,
on met3 and met2, within the cycle that the write data path gives it. Reserved met4 tracks and
padded flops leave the least room there, so the corner is kept free of
unrelated logic and its congestion is checked at global route first.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Interface
     - Side
     - Pins
   * - AXI4 slave, ``rst_n``
     - north edge, met2
     - 394 AXI pins and ``rst_n``, about 8.1 um apart. AR and R west, AW
       and B middle, W east.
   * - PHY, ``clk``
     - inner east-facing edge, met3
     - 312 pins in the PHY's order (integration notes, section PHY pin
       order).
   * - ring, scan
     - west edge, met3
     - 36 ring pins and 20 test pins.


Power grid and manufacturability rules
======================================

* met1 rails of 0.48 um follow the rows. met4 carries vertical straps of
  1.6 um and met5 horizontal straps of 1.6 um. met5 carries power only, and
  the block's supply pins are on met5. The SRAM rings (``vccd1``,
  ``vssd1``) join VPWR and VGND through met4 and met5.
* Every fourth met4 track is reserved, so reserved tracks are 4 x 0.92 =
  3.68 um apart. A 1.6 um strap centred between two of them leaves 1.84 -
  0.8 - 0.15 = 0.89 um to a 0.3 um wire on the reserved track, above the
  0.3 um spacing, so the straps never cover a reserved track.
* The current is about 60 mA at 1.8 V, from nine SRAMs at 8 mW (72 mW) and
  the logic at 30 to 40 mW. The drop limit is 3% per rail, 48 mV at 1.60 V. Over
  the 5.31 mm2 this averages 11.3 mA/mm2. A met5 strap of one net at a pitch of
  27.2 um across the 3,240 um upper arm serves 0.088 mm2, about 1.0 mA, and
  has 0.0178 ohm/um x 3,240 um = 58 ohm. Fed from both ends it drops
  1.0 mA x 58 / 8 = 7 mV, and from one end 29 mV, both within 48 mV. The
  met1 and met4 drops between straps are well under 1 mV. The sign-off IR
  check with 8 mW per macro is the measure.

The three rules are applied by a build-time script to a run-time copy of the
platform, outside the checkout, and they only tighten it:

* Clock nets from the root to the last buffer level route on met3 and met4
  only.
* Cells with five or more signal pins get one site of padding per side, found
  from the cell views.
* Every fourth met4 track is removed from signal routing.

Our own script checks all three in the routed database, outside pin access.


Timing
======

Setup is closed at ss, 1.60 V, 100 C with 5% OCV and 0.375 ns uncertainty
(3% of 12.5 ns), and hold at ss and ff with 50 ps. Port-facing flops and SRAM
capture flops have no logic in front of them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Interface
     - Outside budget
     - Internal time at 12.5 ns
   * - AXI in and out
     - 5.6 ns
     - 12.5 - 5.6 = 6.9 ns, less 0.375 ns uncertainty, 6.5 ns. Flop at the
       pin in both directions, because the AXI pins span the north edge.
   * - PHY in and out
     - 4.4 ns from the ``clk`` pin edge
     - 12.5 - 4.4 = 8.1 ns, less 0.375 ns, 7.7 ns from the ``clk`` pin, for
       the tree's latency to the PHY output flops, their clock-to-output and
       the wire to the notch edge. Read data may change at the pin edge, so
       each read-data input needs more delay than the tree's latency to its
       flop at ff, which the hold repair adds on the input path.
   * - ring in and out
     - 18 ns of 40 ns
     - 40 - 18 = 22 ns, less 1.2 ns, 20.8 ns.

The grant cycle has 12.1 ns for registered masks into two rotating selects, the
owner compare and a 20-bit subtract. The SRAM capture has half a cycle, 6.25
ns from the falling edge, less the macro's 0.48 ns to ``dout`` (typical view,
10% derated to 0.53 ns), 120 um of wire, setup and uncertainty. That leaves
about 5 ns, an estimate because of the typical-only view.


Size by unit
============

The first synthesis came out far above the 33,000 cells planned, so we
measured the size of each unit. ``python3 scripts/unit_size.py`` synthesizes
the RTL with its hierarchy kept and maps every top-level instance on its own,
with the flow's settings (speed ABC script, typical library, the DONT_USE
cells of the flow configuration). With ``--flat`` it flattens first, as the
flow does. On the RTL of run 13 the flat mode gives 49,932 cells against the
flow's 49,695, with the same 8,374 flops and 316 clock gates, so it stands in
for the flow's count within 0.5%.

The table is from the present RTL (commit 1a909b9) at ``HEAD_DEPTH`` 2. Its cells are standard
cells, with the clock gates and the tie cells included. The nine SRAMs are
counted apart, and each SRAM wrapper counts in the unit that holds it.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 12 24

   * - Unit
     - Planned cells
     - Cells
     - Flops
     - SRAMs
   * - ``tmc_axi_front``
     - 3,000
     - 10,481
     - 2,566
     -
   * - ``tmc_cmd_queue``
     - 1,500
     - 2,495
     - 543
     - 1
   * - ``tmc_client_head`` x 16
     - 7,000 at depth 4
     - 4,864 (304 each)
     - 1,040
     -
   * - ``tmc_regulator``
     - 3,500
     - 3,958
     - 320
     -
   * - ``tmc_frame_table``
     - 3,000
     - 6,399
     - 1,561
     -
   * - ``tmc_arbiter``
     - 1,000
     - 7,419
     - 492
     -
   * - ``tmc_bank_tracker``
     - 3,500
     - 8,227
     - 376
     -
   * - ``tmc_write_buffer``
     - 2,000
     - 915
     - 465
     - 4
   * - ``tmc_read_buffer``
     - 2,500
     - 2,635
     - 722
     - 4
   * - ``tmc_config``
     - 1,500
     - 2,239
     - 477
     -
   * - ``tmc_ring_node``
     - 600
     - 543
     - 180
     -
   * - reset synchronizers, top level
     - 100 (wrappers)
     - 18
     - 4
     -
   * - total
     - about 29,000
     - 50,193
     - 8,746
     - 9

With the SRAMs the hierarchical total is 50,202 cells. The flat count of the
same RTL, which is how the flow counts, is 51,282 cells with 8,692 flops,
and the flow's own synthesis (run 33) gives 51,422.

Four units hold the excess:

* The AXI front keeps the R and B return-order streams (80 and 64 entries)
  in flops, 720 of them behind 80-way and 64-way read selects. R data also
  passes through an arrival register, a four-entry skid and the output
  register, and W through two beat registers, all 128 bits wide. Of its 2,566
  flops, 1,947 are data flops without reset. Each client also counts its
  malformed writes whose W beats have drained (16 x 7 bits), so that an error
  B waits for its WLAST.
* The arbiter does more than the grant cycle of the first plan. It compares
  every client's oldest bank and row with the next two owners' for the
  pass-over (DR3), picks in four round-robin tiers rather than two, counts
  each client's own reserved slots ahead (16 x 9 bits) for the owed mask,
  arbitrates the error pops (DR13) and selects each client's write-line ready
  bit out of 64.
* The bank tracker holds one target per bank, picked every cycle among the
  oldest and second entries of all 16 clients in the priority groups of the
  row policy (DR1, DR12), with a round-robin pointer per bank. Every client's
  oldest row is compared with the open row of its bank.
* The frame table reads its 256 entries through two 256-to-1 selects of 5
  bits, one for the owner prefetch and one for the configuration read port,
  and keeps the 16 reserved-slot counts of 9 bits that the credits load from.

The queue and the configuration unit are 40 to 65% over their lines, the
regulator and the read buffer are close to theirs, and the write buffer is
under its line. A head is 304 cells at depth 2, against about 225 in the
plan. On the RTL before the queue entry parity (commit 43c19e0) the unit
script gave 49,073, 51,652 and 52,687 cells at depths 2, 3 and 4
(``--set HEAD_DEPTH=3``); depths 3 and 4 were not run again. So a depth step costs 1,000 to 2,600 cells,
about 1,800 on average. The SRAM wrappers now register the write port
(select, address and data), 41 flops per 256x32 macro and 42 for the 512x32,
370 in all. The read buffer no longer has its 128-bit decode register.

The planned size is therefore about 51,000 cells at ``HEAD_DEPTH`` 2 as the
flow counts them, SRAMs included, in place of 33,000. This is below the
66,000 cells of the locked limits. Every depth is above 33,000, so the depth
rule of the Units section gives 2. No logic is added or removed to meet a
size, and the planned figure follows the design as built.


Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Quantity
     - Derivation
     - Value
   * - queue SRAM
     - 16 clients x 32 entries of 32 bits
     - one 512x32
   * - buffer SRAMs
     - 64 lines x 4 beats of 128 bits = 256 words of 128 bits
     - 4 x 256x32 per buffer
   * - write-line pool
     - 64 lines less 16 x 2 guaranteed
     - 32, at most 8 per client
   * - return-order streams
     - R: 64 read lines plus 16 error entries. B: at most 64 writes without
       an accepted B.
     - 80 and 64 entries
   * - bucket level
     - 255 x 4096 + 4095 = 2^20 - 1
     - 20 bits, no carry
   * - credit
     - at most 256 reserved slots
     - 9 bits
   * - frame table
     - 256 x 5 bits
     - 1,280 flops
   * - heads
     - 16 x ``HEAD_DEPTH`` x 32 bits
     - 2,048 flops at 4
   * - ring FIFO
     - one packet
     - 3 words
   * - ``dout`` reach
     - (27.6 - 1.7) fF / 0.215 fF/um
     - 120 um
   * - row-hit bus busy
     - 3 slots per refresh every 156 slots, and 1 slot per 128 lines when a
       stream moves into a bank whose old row must be closed,
       (1 - 3/156) x 128/129
     - 97.3%, target 90%
   * - mixed bus busy
     - a write after a read adds 2 cycles, one slot in four in a 50/50 mix
     - about 89% on row hits
   * - idle latency
     - interface specification, section Idle latency
     - 11, target 12
   * - reservation
     - interface specification, section Reservation limit
     - 112 of 256 slots

The bank change costs one slot because a deeper head entry may only open a row
in a closed bank, so the PRE waits until the entry is the oldest. The measured
bus figures, single-direction and mixed, are in the results table in the
README.


Verification
============

The specification and a reference model come before the RTL. The testbench is
written from the specification by someone other than the RTL's author.

Models
------

Two Murphi models are checked before the bank tracker RTL, with rumur through
``make model`` outside CI:

* ``model/sdram_protocol.m``: the SDRAM command protocol per bank and on the
  data bus common to all banks, against an SDRAM checker, with any eligible client allowed
  to win so every arbitration policy is covered. It checks that controller and
  SDRAM agree on open rows, the timing, the data-bus occupancy and per-client
  order, and that every head drains. Its size is 2 clients, head depth 2, 2
  banks, 2 rows and 3 lines.
* ``model/slot_pipeline.m``: the slot pipeline cycle by cycle with
  eligibility, credits, pass-over, row protection and refresh, and only the
  stalls and bypasses that this plan states. It checks that every oldest entry
  is eventually granted and that no reserved client starves.

What each model leaves out, and what its writer had to decide, goes into the
interface specification. Each counterexample becomes a bench case.

Bench
-----

The testbench is self-checking, with a SystemVerilog reference model
(``tb/tmc_ref_model.sv``) and an SDRAM and PHY model (``tb/tmc_sdram_model.sv``)
that keeps its contents through a core reset. In every run the model flags
illegal commands, timing violations and any overlap of two bursts on the data
bus, and checks that write data arrives exactly tphy_wrlat after each WRITE.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Run
     - Case
     - Figure
   * - ``+test=rowhit_read``
     - backlogged single-direction row-hit read stream
     - ``rowhit_bus_busy_pct``
   * - ``+test=rowhit_write``
     - the same for writes
     - ``rowhit_bus_busy_pct``
   * - ``+test=workload``
     - sustained mixed traffic of all 16 clients, the activity for power
     - ``mixed_bus_busy_pct``
   * - ``+test=idle_latency``
     - single reads and writes with nothing else pending, bank closed, row
       hit and another row open, at all four arrival phases, each held to
       the specification's value. A core reset and an AR beside an AW move
       AR ready so that reads reach the other two phases
     - ``idle_request_latency_cycles``
   * - ``+test=random_mix``
     - random mix at R_max with the reference layout
     - ``reserved_slot_shortfall``
   * - ``+test=ecc``
     - single and double bit errors injected by the PHY model
     -
   * - ``+test=malformed``
     - malformed and valid bursts mixed on one ID, response order per ID
     -
   * - ``+test=slow_clients``
     - two slow clients flooding reads and writes while reserved clients keep
       their slots
     -
   * - ``+test=row_conflict``
     - same-client rows X, Y, Z in one bank, two clients crossing banks, and
       starvation with alternating owners
     -
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic at the minimum length from a random
       start, then an access in the first cycle after it
     -
   * - ``+test=ring_reset``
     - ``ring_rst_n`` alone at the minimum length in each cycle of a ring
       handshake, then a ring access in the first cycle after it
     -
   * - ``+test=both_resets``
     - both resets together at the minimum length from a random start, then
       traffic
     -

The runs stay under 40 s together. The figures and their targets are in the
results table in the README.

Own scripts
-----------

* A scan shift simulation through every chain.
* A short four-state simulation (Icarus) in which no control output is
  unknown after reset.
* The three layout rules in the routed database.
* The utilization over the L.
* The row-hit bus figure at head depths 2 to 6.
* ``scripts/check_floorplan.tcl`` in CI, which holds the placed design and the
  flow's settings to the floorplan and scan targets: utilization, macro
  keep-outs from the core edges, pin sides, macro orientation, the distance
  from each SRAM data pin to its capture flop, chains and routing layers.


Flow
====

The flow is OpenROAD-flow-scripts on a run-time copy of the platform, with our
own Tcl hooks:

#. Synthesis with Yosys (slang front end).
#. Floorplan: the L outline, the notch blockage, and scan flops in place of
   plain flops.
#. Pins by query in the orders above, then macros by the data flow (the
   macros are found from the buses they reach), and the power grid.
#. Placement with the padding rule, then scan stitching after global
   placement.
#. Clock tree with the trunk on met3 and met4, then repair at the slow and
   fast corners in every step.
#. Routing, then a scripted ECO stage on the routed database, then a scripted
   route fix that mends the electrical and clock-slew misses that the ECO
   leaves, one net or leaf driver at a time.

CI runs the bench, the flow through global placement, the early sign-off and
the floorplan check. ``make signoff`` rebuilds everything from a clean
checkout to GDS and runs the sign-off command and our own scripts outside CI.

A flat run to GDS is planned at about two hours. The machine has 15 cores, so
runs side by side may take at most 15 threads together. One run at eight
threads fits beside one at seven, and one at seven beside a sign-off run. Every run
record in ``runs/`` states its thread count.
