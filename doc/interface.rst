=====================================
Tomelloso-MC interface specification
=====================================

Tomelloso-MC is the bandwidth-reservation front end and data path of an SDRAM
controller. Sixteen clients share one SDR SDRAM channel of 64 data and 8 check
bits. They reach it through an AXI4 slave port whose 4-bit ID names the client,
and every transfer is one 64-byte line. Time on the SDRAM is cut into slots of
four core cycles, each carrying at most one line. A 256-slot frame table
reserves slots for clients, token buckets limit each client's rate, and slots
that their owner cannot use go to other clients in round robin. The
configuration registers are reached over the chip's register ring.

The top module is ``tomelloso_mc``. Numbers are in core cycles of 12.5 ns
unless stated.


Ports
=====

Every output port is driven straight from a flop. PHY inputs go into a flop
with no logic in front, and the ring inputs go into ``ring_clk`` flops the same
way. AXI inputs are loaded into the input registers in cycles in which the
registered ready is high, so the only logic in front of those flops is the load
enable.

.. list-table:: AXI4 slave
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``axi_awid``
     - in
     - 4
     - clk
     - Write ID, the client number.
   * - ``axi_awaddr``
     - in
     - 32
     - clk
     - Byte address of the line.
   * - ``axi_awlen``
     - in
     - 8
     - clk
     - Beats minus one. Must be 3.
   * - ``axi_awsize``
     - in
     - 3
     - clk
     - Beat size. Must be 4 (16 bytes).
   * - ``axi_awburst``
     - in
     - 2
     - clk
     - Burst type. Must be INCR (2'b01).
   * - ``axi_awvalid``
     - in
     - 1
     - clk
     - Write address valid.
   * - ``axi_awready``
     - out
     - 1
     - clk
     - Write address ready.
   * - ``axi_wdata``
     - in
     - 128
     - clk
     - Write data beat.
   * - ``axi_wstrb``
     - in
     - 16
     - clk
     - Not used. Every write stores its whole line.
   * - ``axi_wlast``
     - in
     - 1
     - clk
     - Last beat of a write.
   * - ``axi_wvalid``
     - in
     - 1
     - clk
     - Write data valid.
   * - ``axi_wready``
     - out
     - 1
     - clk
     - Write data ready.
   * - ``axi_bid``
     - out
     - 4
     - clk
     - Response ID.
   * - ``axi_bresp``
     - out
     - 2
     - clk
     - OKAY (2'b00) or SLVERR (2'b10).
   * - ``axi_bvalid``
     - out
     - 1
     - clk
     - Write response valid.
   * - ``axi_bready``
     - in
     - 1
     - clk
     - Write response ready.
   * - ``axi_arid``
     - in
     - 4
     - clk
     - Read ID, the client number.
   * - ``axi_araddr``
     - in
     - 32
     - clk
     - Byte address of the line.
   * - ``axi_arlen``
     - in
     - 8
     - clk
     - Beats minus one. Must be 3.
   * - ``axi_arsize``
     - in
     - 3
     - clk
     - Must be 4.
   * - ``axi_arburst``
     - in
     - 2
     - clk
     - Must be INCR.
   * - ``axi_arvalid``
     - in
     - 1
     - clk
     - Read address valid.
   * - ``axi_arready``
     - out
     - 1
     - clk
     - Read address ready.
   * - ``axi_rid``
     - out
     - 4
     - clk
     - Read data ID.
   * - ``axi_rdata``
     - out
     - 128
     - clk
     - Read data beat.
   * - ``axi_rresp``
     - out
     - 2
     - clk
     - OKAY or SLVERR, per beat.
   * - ``axi_rlast``
     - out
     - 1
     - clk
     - Last beat of a response.
   * - ``axi_rvalid``
     - out
     - 1
     - clk
     - Read data valid.
   * - ``axi_rready``
     - in
     - 1
     - clk
     - Read data ready.

.. list-table:: Core clock, PHY, ring and test
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock from the PHY, 80 MHz in function, 25 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``phy_cs_n``
     - out
     - 1
     - clk
     - Chip select of the command, active low.
   * - ``phy_ras_n``
     - out
     - 1
     - clk
     - Row strobe of the command.
   * - ``phy_cas_n``
     - out
     - 1
     - clk
     - Column strobe of the command.
   * - ``phy_we_n``
     - out
     - 1
     - clk
     - Write enable of the command.
   * - ``phy_cke``
     - out
     - 1
     - clk
     - Clock enable, 1 at all times, also in reset.
   * - ``phy_ba``
     - out
     - 2
     - clk
     - Bank of the command.
   * - ``phy_addr``
     - out
     - 14
     - clk
     - Row, column or mode value of the command.
   * - ``phy_wrdata``
     - out
     - 144
     - clk
     - Two SDRAM write beats of 72 bits.
   * - ``phy_wrdata_en``
     - out
     - 1
     - clk
     - ``phy_wrdata`` carries write data.
   * - ``phy_rddata``
     - in
     - 144
     - clk
     - Two SDRAM read beats of 72 bits.
   * - ``phy_rddata_valid``
     - in
     - 1
     - clk
     - ``phy_rddata`` carries read data.
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 25 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low.
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - A ring word is present.
   * - ``ring_in_data``
     - in
     - 16
     - ring_clk
     - Ring word from the upstream node.
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - A ring word is present.
   * - ``ring_out_data``
     - out
     - 16
     - ring_clk
     - Ring word to the downstream node.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the clock gates' test enable. 0 in function.
   * - ``scan_mode``
     - in
     - 1
     -
     - Bypasses both reset synchronizers. 0 in function.
   * - ``scan_in``
     - in
     - 9
     - clk, ring_clk
     - Chain inputs, 0 to 7 on ``clk``, 8 on ``ring_clk``.
   * - ``scan_out``
     - out
     - 9
     - clk, ring_clk
     - Chain outputs, tied low in the RTL and stitched in the flow.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 20 12 68

   * - Name
     - Default
     - Meaning
   * - ``HEAD_DEPTH``
     - 2
     - Head entries held in flops per client, 2 to 6. It changes no
       behaviour in this document except the bus figures.
   * - ``RING_NODE_ID``
     - 1
     - Node id of this block on the register ring.


AXI slave
=========

Transfers
---------

Every transfer is one 64-byte line: burst INCR, len 3, size 4, ``addr[5:0]``
= 0 and ``addr[31:29]`` = 0. A request that breaks any of these is malformed.
Beat k of a line carries bytes 16k to 16k+15.

The write strobes are not used. Every write stores all 64 bytes as sent, so
masters must drive full strobes.

Acceptance
----------

* AR and AW each have one input register. ``axi_arready`` and ``axi_awready``
  are never high in two consecutive cycles, so each accepts at most one request
  every two cycles.
* An accepted request is queued for its client in a later cycle. While it
  cannot be queued it stays in the input register and ready stays low, which
  holds the whole channel, not only that client.
* An AR and an AW that could both be queued in one cycle take turns. The
  channel that was not queued last goes first (the AR after reset), and the
  other is queued a cycle later, so its ready also comes a cycle later.
* An AR waits while its client already has 32 queue entries.
* An AW waits while its client has 32 queue entries, while it cannot take a
  write-buffer line (below), while nine queued AWs still wait for their W
  beats, or while 64 writes have no accepted B.
* ``axi_wready`` accepts one beat per cycle. W beats belong to the AWs in the
  order of acceptance, without interleaving. Up to two beats can be taken
  before their AW is queued, and the rest wait for it.
* From reset until the SDRAM initialisation is done, ``axi_arready``,
  ``axi_awready`` and ``axi_wready`` stay low.

A client's queue holds 32 entries, counting every queued request that is not
yet granted or popped, error entries included.

Write-buffer lines and quotas
-----------------------------

The write buffer has 64 lines. A write takes a line when its AW is queued and
frees it once the write's last beat has left on ``phy_wrdata``. Client c may
take a line when either holds:

* it holds fewer than 2 lines (its guaranteed share), or
* it holds fewer than 8 lines and the common pool is not used up, where the
  pool is 64 - 16 x 2 = 32 lines and its use is the sum over all clients of
  max(0, held - 2).

A malformed AW takes no line. With at most two writes per ID waiting for B, as
the integration notes require, an AW never waits for a line.

The read buffer also has 64 lines. A read takes one at its grant, and a free
line is part of a read's eligibility, so ARs never wait for read lines. The
line is freed when its last R beat is accepted.

Buffer memories
---------------

The queue (one 512 x 32 macro), the write buffer and the read buffer (four
256 x 32 macros each) are SRAMs with a write port (port 0) and a read port
(port 1). The port-0 inputs (select, address and data) are registered at the
macro. A word is written at the end of the cycle after its write request and
can be read on port 1 from the second cycle after the request. A port-1 read
of a word in the cycle in which port 0 writes it returns undefined data, and
the block never makes one.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Memory
     - Write request and first read
   * - Queue
     - An entry is written to the SRAM only when its client's head is full or
       earlier entries of the client are stored, and otherwise bypasses it.
       The refill picks a stored entry in the cycle after its write request at
       the earliest and reads it in the cycle after that.
   * - Write buffer
     - A W beat is written from the cycle after its handshake on. The
       line-complete flag rises two cycles after the last W handshake. The
       earliest WRITE reads the last beat eight cycles after that handshake,
       five cycles after it can be read.
   * - Read buffer
     - A beat from the PHY's input flop is decoded and requested in the same
       cycle T. It can be read from T+2, the cycle in which the line's last
       beat raises the landed flag that lets R read the line.

Queue entries
-------------

A queue entry is one 32-bit word:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 31
     - Direction, 1 for a write.
   * - 30
     - Error flag, 1 for an error entry (see Malformed requests).
   * - 29:24
     - Write-buffer line (writes only, 0 for a read). 0 in an error entry.
   * - 23:22
     - Bank. 0 in an error entry.
   * - 21:8
     - Row. In an error entry, bits 21:9 are 0 and bits 8:1 hold the AXI length.
   * - 7:1
     - Column line.
   * - 0
     - Parity: the number of ones in the 32 bits is even.

The refill checks the parity of each word that it reads from the queue SRAM, in
the cycle in which the word enters its client's head. A word with odd parity
is counted at 0x133 and taken into the head as read: the check detects an odd
number of flipped bits in a stored entry and corrects none. Entries that
bypass the SRAM are not checked. The counter saturates at 16'hFFFF, and any
write clears it.

Malformed requests
------------------

A malformed request is queued as an error entry in its client's queue. It takes
no buffer line, no slot, no bucket debit and no SDRAM command. The W beats of a
malformed AW are accepted up to and including WLAST and discarded.

When the error entry becomes its client's oldest entry, it is popped (section
Slots and grants) and its response joins the same in-order return stream as the
normal responses of its direction. It therefore never overtakes an earlier
response of its ID.

* Error read: len + 1 beats with RRESP = SLVERR, RDATA = 0 and RLAST on the
  last beat, consecutive in the R stream.
* Error write: one B with BRESP = SLVERR. It waits at the head of the
  in-order B stream until the write's W beats, through WLAST, have been taken
  and discarded, and the Bs behind it wait too. The W beats never depend on a
  B, so this cannot deadlock.

Responses
---------

* B for a normal write is OKAY. BVALID rises no earlier than the cycle after
  the write's last beat was on ``phy_wrdata``, and for a malformed write no
  earlier than the cycle after its WLAST handshake.
* R returns whole lines, four consecutive beats with RLAST on the fourth. Lines
  and error reads leave in one stream, in grant order over all clients, with
  error reads placed where they were popped. B leaves in one stream in the
  order of the write column commands, with error Bs placed where they were
  popped.
* RRESP of a beat is SLVERR when either 64-bit half of that beat had an
  uncorrectable ECC error, and OKAY otherwise. A corrected single-bit error
  gives OKAY and the corrected data.

Order
-----

* Requests of one client go to the SDRAM in queue order, and its
  responses come back in that order within each direction.
* Between clients the order is free.
* AXI gives no order between the read and write channels, and the order in
  which a read and a write of one ID enter the queue is free. A master that
  needs to read its own write waits for the B.


Address map
===========

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Field
     - AXI address bits
     - Use
   * - line offset
     - ``addr[5:0]``
     - Must be 0.
   * - column line ``col[6:0]``
     - ``addr[12:6]``
     - Column address ``{col, 3'b000}`` on ``phy_addr[9:0]``.
   * - bank ``ba[1:0]``
     - ``addr[14:13]``
     - ``phy_ba``.
   * - row ``row[13:0]``
     - ``addr[28:15]``
     - ``phy_addr`` of the ACT.
   * - above the SDRAM
     - ``addr[31:29]``
     - Must be 0.

The line address is ``addr[28:6]``. Sequential lines stay in one 8 KiB row for
128 lines and then move to the next bank.


SDRAM and PHY
=============

The SDRAM is SDR, 72 bits wide (64 data and 8 check bits), at 160 MHz with
burst length 8 and CAS latency 3. It has 4 banks of 16,384 rows of 1,024
columns of 8 bytes, 512 MiB. One line is one BL8 burst, which fills four core
cycles of data.

Commands
--------

At most one command is on the pins per core cycle. The command on the pins in
core cycle t goes out on the PHY's first SDRAM clock of that cycle. Where the
table says "any", the value is not specified.

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 46

   * - Command
     - cs_n ras_n cas_n we_n
     - ``phy_ba``
     - ``phy_addr``
   * - NOP
     - 1 1 1 1
     - any
     - any
   * - ACT
     - 0 0 1 1
     - bank
     - row
   * - READ
     - 0 1 0 1
     - bank
     - ``{3'b000, 1'b0, col, 3'b000}``, no auto-precharge
   * - WRITE
     - 0 1 0 0
     - bank
     - as READ
   * - PRE one bank
     - 0 0 1 0
     - bank
     - bit 10 = 0
   * - PRE all banks
     - 0 0 1 0
     - any
     - bit 10 = 1
   * - REF
     - 0 0 0 1
     - any
     - any
   * - MRS
     - 0 0 0 0
     - 0
     - 14'h0033

The mode value sets burst length 8 (A2:A0 = 011), sequential bursts (A3 = 0)
and CAS latency 3 (A6:A4 = 011). ``phy_cke`` is 1 at all times. From the
assertion of ``rst_n``, asynchronously, the command outputs show NOP and
``phy_wrdata_en`` is 0.

Data
----

For a WRITE on the pins in cycle T, ``phy_wrdata_en`` is 1 in cycles T+3 to
T+6 (tphy_wrlat = 3) and ``phy_wrdata`` carries SDRAM beats 0 and 1, 2 and 3,
4 and 5, 6 and 7. The PHY returns each READ's eight beats as four cycles of
``phy_rddata`` with ``phy_rddata_valid`` = 1, in command order and with the
same packing. The delay is the PHY's, and the block uses only
``phy_rddata_valid``. The four cycles of a line need not be consecutive, but
the fourth must come at most 50 cycles after the READ on the pins (section
Resets).

.. list-table:: Packing of PHY cycle k of a line (k = 0 to 3), AXI beat k
   :header-rows: 1
   :widths: 30 70

   * - PHY bits
     - Content
   * - ``[63:0]``
     - SDRAM beat 2k, AXI ``data[63:0]``
   * - ``[71:64]``
     - check bits of ``[63:0]``
   * - ``[135:72]``
     - SDRAM beat 2k+1, AXI ``data[127:64]``
   * - ``[143:136]``
     - check bits of ``[135:72]``

Data bus occupancy, in SDRAM clocks with the command of core cycle t at SDRAM
clock 2t, is 2t+3 to 2t+10 for a READ and 2t to 2t+7 for a WRITE. A WRITE
after a READ must therefore be at least 6 core cycles later, which leaves one
turnaround clock. A READ after a WRITE needs no extra delay.

Timing parameters
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Name
     - Register
     - Default
     - Meaning, in core cycles
   * - tRCD
     - 0x120
     - 2
     - ACT to READ or WRITE, same bank.
   * - tRP
     - 0x121
     - 2
     - PRE to ACT or REF.
   * - tRAS
     - 0x122
     - 4
     - ACT to PRE, same bank.
   * - tRC
     - 0x123
     - 5
     - ACT to ACT in the same bank, or to REF.
   * - tWR
     - 0x124
     - 5
     - WRITE command to PRE, same bank. It covers the burst and write
       recovery.
   * - tRTP
     - fixed
     - 4
     - READ command to PRE, same bank.
   * - tRFC
     - 0x125
     - 6
     - REF to any command.
   * - tMRD
     - 0x126
     - 1
     - MRS to any command.
   * - tREFI
     - 0x127
     - 624
     - Cycles between refresh requests (7.8 us).

tRRD is met by one command per cycle. The derivations in this document use the
defaults.

The least supported value is 1 for tRCD, tRP, tRAS, tRC, tRFC and tMRD, and 4
for tWR, so that a PRE never cuts a write burst. tREFI must be at least twice
the cycles of the slots that a refresh can cost (section Reservation limit),
so that refreshes leave at least half of the slots for grants. With the
defaults a refresh costs up to four slots, so tREFI must be at least 32.
Smaller values are not supported.

Initialisation
--------------

After every release of ``rst_n`` the block initialises the SDRAM, because the
SDRAM keeps its state through a core reset and may have rows open:

#. PRECHARGE ALL, then wait tRP.
#. Eight times REF, each followed by tRFC.
#. MRS with 14'h0033, then wait tMRD.

Init is done from the first cycle in which any command may follow the MRS.
With the defaults this is 51 cycles after the PRECHARGE ALL. Until then no
client is eligible and AXI accepts nothing. Status bit 0 (0x130) shows init
done.

Refresh
-------

A request counter steps every tREFI cycles from init done and saturates at 8
pending requests. A write of tREFI applies to the interval in progress: an
interval that has already run tREFI - 1 cycles or more when the new value
arrives ends in that cycle, with its request, and the next interval has the
new length. A refresh starts at the beginning of a slot when requests are
pending and the slot is unreserved, or at the beginning of any slot when 4 or
more are pending. It waits until every bank may be precharged (tRAS, tWR,
tRTP, and the column command of the slot's phase 0), sends PRECHARGE ALL,
waits tRP, and tRC after the last ACT, then sends REF and waits tRFC. No
client is eligible from its start to its end, so the slots it covers carry no
grant. The forced start at 4 pending keeps the time between two REF commands
under 5 x tREFI, inside the 9 x tREFI that the SDRAM allows.


Slots and grants
================

Slot pipeline
-------------

A slot is four core cycles, phases 0 to 3. The grant is made in phase 3 only,
and its column command is on the pins in phase 0 of the next slot.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Phase
     - What happens
   * - 0
     - The column command of the previous grant is on the pins. A refresh may
       start.
   * - 1
     - At most one error entry is popped. Eligibility is computed, and at the
       end of the phase the block registers the eligible mask and the
       pass-over mask.
   * - 2
     - The round-robin pick by tier is made over the registered masks and
       the clients with credit left. At its end the block registers the pick,
       the slot's owner and whether the owner is eligible.
   * - 3
     - The grant. The winner's bucket is debited one line, its credit is
       decremented if above 0, its oldest entry is popped, a read-buffer line
       is allocated for a read, and the grant is registered.
   * - E1, E2
     - Extension cycles, only after the grant of a write when the column
       command of this slot's phase 0 was a READ. The WRITE then comes 6
       cycles after the READ.

The frame is 256 slots, counted 0 to 255 and wrapping. The counters hold
phase 0 of slot 0 while the core reset is asserted, so the first cycle after
the synchronized release is phase 0 of slot 0. The frame table gives
each slot an owner (4 bits) and a reserved bit. An unreserved slot has no
owner. The owners of the next slots are prefetched from the table ahead of
use.

Eligibility
-----------

Eligibility is sampled in phase 1 against the state that the pins show in
phase 2, so an ACT decided in phase 1 already counts. Client c is eligible in a
slot, which is what we call ready, when all of these hold:

* its head holds an entry and the oldest one is not an error entry. An entry
  reaches an empty head two cycles after its AR or AW handshake, and the entry
  behind a granted one becomes the oldest in phase 0 of the next slot.
* for a write, the entry's whole line is in the write buffer. The
  line-complete flag rises two cycles after the last W handshake.
* for a read, a read-buffer line is free, counting lines taken by grants whose
  column command has not gone out
* its bucket will be in budget at phase 3 (level + rate >= 4096 at phase 2)
* the bank of its oldest entry has that entry's row open, with tRCD elapsed by
  phase 0 of the next slot, or the bank is closed and an ACT for that row is
  on the pins in phase 2. The second case needs tRCD <= 2 and the client to be
  the bank's target.
* no PRE is pending in that bank for the bank's target (below)
* no refresh and no initialisation is in progress. A refresh counts from its
  start in phase 0 of a slot until tRFC after its REF.

The direction of the previous column command is not part of it. A write
granted after a read is delayed by the extension cycles instead.

Grant
-----

In phase 3 of slot k:

#. If slot k is reserved and its owner is eligible, the owner wins.
#. Otherwise the candidates are the eligible clients. A candidate whose oldest
   entry needs a bank that the oldest entry of the owner of slot k+1 or k+2
   (if reserved) needs with a different row is passed over, while another
   candidate exists.
#. Among the remaining candidates, the first with credit left in round robin
   wins. If none has credit left, the first in round robin wins.

An owner that is ready in its reserved slot therefore always wins it. The row
is what usually decides whether it can be ready:

* Its row is open. It is ready unless the bank's target needs another row and
  the PRE is pending.
* The bank is closed, and tRP, tRC and tRFC allow an ACT in phase 2. It is
  ready when the bank's target is the owner or a client without credit left,
  because the owner of the current slot then takes the target (Row policy).
  A target with credit left keeps the bank.
* Another row is open. It is ready only if its row was prepared before the
  slot. With a grant in the previous slot, that needs the owner to be the
  bank's target from phase 0 of that slot, so the PRE can go out in its phase 1
  and the ACT in phase 0 of the owner's slot. A listed owner is only listed
  from phase 0 of the previous slot, which is a cycle late, so in practice the
  row is ready only when the owner already held the target as an owed client
  or a client with credit left.

The round robin searches from the pointer upwards, modulo 16. The pointer
moves to one past a non-owner winner and stays after an owner grant. It is 0
after reset.

At the start of slot 0 every client's credit is loaded with the number of
reserved slots that it owns in the table. A grant decrements the winner's
credit if it is above 0, whether or not the winner owns the slot.

A client is owed lines when its credit is greater than the number of its own
reserved slots after the current slot in the frame. It has then lost more of
its slots than it has been repaid. Only a grant to the client or the start of
the next frame can end this status. The grant does not use it, but the row
policy (below) does.

Row policy
----------

Each bank has at most one target, the head entry for which the bank tracker
prepares a row. The listed owners are the owners of the current slot and of
the next slot, in that order (an unreserved slot lists none). A bank without a
target takes one from the in-budget head entries that need it, in this order:

#. Oldest entries of listed owners with credit left, the nearer slot first.
#. Oldest entries of owed clients.
#. Oldest entries of other clients with credit left.
#. Oldest entries of listed owners without credit left, the nearer slot first.
#. The other oldest entries.
#. Deeper head entries, only when no oldest entry needs the bank and only
   with an ACT into a closed bank.

Groups 2, 3, 5 and 6 are searched in round robin from a pointer of the bank,
which moves to one past each client chosen from them.

A target is kept until its client is granted or goes out of budget, or its
entry no longer needs the bank, so that two clients do not close each other's
rows in turn. A deeper entry is kept only while the bank stays closed and no
oldest entry needs it. There are three further exceptions:

* A listed owner with credit left replaces a target whose client has none.
  The nearer such owner takes the bank, also when it needs the same row.
* An owed client replaces a target that is neither a listed owner nor owed,
  and the target is then chosen again in the order above.
* The owner of the current slot, with or without credit, takes the target of
  a closed bank from a client without credit left, as no row is lost. The ACT
  for the old target is not placed in that cycle, so the owner's ACT follows
  in the next and its column is legal in the same slot. An owner granted in
  the previous slot counts with its second entry, which becomes the oldest
  when that grant pops the first in phase 0.

None of the exceptions can alternate between two clients within a frame. A
client loses its credit and its owed status only at its own grant, which also
ends its target, and an owner that has taken a closed bank keeps the target
until its grant like any other.

An open row is held, and never closed, while it is needed by:

* a registered eligible bit, from the end of phase 1 through the grant
* the granted entry, until its column command
* the bank's target

Any other open row is closed, once tRAS and tWR or tRTP allow, when the bank's
target needs another row. An ACT may go on the pins in any cycle that carries no
column command. A PRE is placed only where it cannot invalidate a registered
eligible bit. When several banks have a row command due in one cycle, the
block sends that of the lowest bank whose target is a listed owner, and
otherwise that of the lowest bank.

Error entries
-------------

In phase 1 of each slot, at most one client whose oldest entry is an error
entry has it popped, chosen in a round robin of its own. Its response record
enters the R or B return stream at that point. No error entry of a direction is
popped while that direction's return stream is nearly full. Error entries use
no slot.


Idle latency
============

With no other traffic and no refresh pending, the time from the AR handshake
cycle to the cycle in which the READ is on the pins is at most 12 cycles. For
a write the time counts from the later of the AW handshake and the last W
handshake to the WRITE. The latency depends on the state of the bank at
arrival and on the slot phase of the arrival cycle.

The worst case is a read that arrives in phase 1 while its bank has another
row open. Cycle 0 is the handshake.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Phase
     - Event
   * - 0
     - 1
     - AR handshake.
   * - 1
     - 2
     - Request in the AR input register. It is checked, queued and, the queue
       being empty, bypassed into the head.
   * - 2
     - 3
     - The entry is the client's oldest. The tracker registers it as the
       bank's target and registers the row miss.
   * - 3
     - 0
     - PRE decided.
   * - 4
     - 1
     - PRE on the pins. Eligibility is sampled, and the row is not ready.
   * - 5
     - 2
     - ACT decided, as tRP allows. The sample of this slot has passed.
   * - 6
     - 3
     - ACT on the pins.
   * - 7
     - 0
     - tRCD.
   * - 8
     - 1
     - Eligibility sampled (row open, tRCD elapsed by cycle 11, bucket in
       budget).
   * - 9
     - 2
     - Eligible bit registered.
   * - 10
     - 3
     - Grant registered.
   * - 11
     - 0
     - READ on the pins.

The other cases follow the same steps:

* The entry is the oldest from cycle 2. A row hit is eligible at the first
  phase 1 from cycle 2 on.
* The target is registered first, so a row command for the entry is decided
  in cycle 3 at the earliest and is on the pins a cycle later. An ACT decided
  in the sampling cycle counts, so a closed bank is eligible at the first
  phase 1 from cycle 3 on.
* With another row open, the PRE is decided in cycle 3 when that cycle is
  phase 0 or 3. A PRE in phase 1 or 2 needs a close intent that the phase 1
  sample already saw, so when cycle 3 is phase 1 or 2 the PRE waits for
  phase 3 (cycle 5 or 4). The ACT is decided tRP after the PRE, and the read is
  eligible at the first phase 1 from that cycle on.
* The READ is on the pins three cycles after the sample.

.. list-table:: Read latency in cycles by the phase of the AR handshake
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Bank state at arrival
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - row open (hit)
     - 8
     - 7
     - 6
     - 5
   * - bank closed
     - 8
     - 7
     - 6
     - 9
   * - another row open
     - 8
     - 11
     - 10
     - 9

The eligibility prediction lets tRCD run between the sample and the READ.
Without it the sample would have to wait until tRCD had elapsed, which gives
11 to 14 cycles with another row open, over the bound.

A write has the row-hit latency in every bank state, 8, 7, 6 and 5 cycles for
a last W handshake in phases 0 to 3. Its line-complete flag rises two cycles
after the last W handshake, as the head entry does for a read. Its row work
starts from the AW, and because only two beats are taken before the AW is
queued, the last W handshake comes at least four cycles after the AW
handshake. The PRE and ACT are then done by the time the flag is sampled. The
registered write port of the write buffer adds no cycle, because the flag
does not wait for the macro (section Buffer memories).

AR is ready every other cycle (section Acceptance). While the block is idle
it stays in the same two phases of the slot, so idle reads arrive in phases 0
and 2 or in phases 1 and 3. The pair moves only when an AR handshake waits a
cycle to be queued, behind an AW taken in the same cycle or for its client's
queue.


Reservation limit
=================

The guarantee is that a client backlogged through a whole frame, with its
bucket set as in section Token buckets, receives at least as many lines in that
frame as it owns reserved slots. A reserved slot can be lost to its owner by
refresh or by a bank conflict. The owner then keeps the credit, and the slot is
repaid later in the frame from a slot whose owner is not eligible or from an
unreserved slot. The table must leave enough unreserved slots for this, also
near the frame end.

Refresh. A frame lasts 1,024 cycles and requests come every 624, so a frame
holds at most two requests (three would need 1,249 cycles). A refresh that
starts at the beginning of slot k waits for the WRITE of the previous grant in
cycle 0 of the slot (tWR 5), sends PRE ALL in cycle 5, REF in cycle 7 and is
free in cycle 13. An ACT decided in cycle 13 is on the pins in cycle 14, and
tRCD allows a column in cycle 16, phase 0 of slot k+4. When the target of the
bank that this ACT opens is ready, slots k, k+1 and k+2 carry no grant, three
slots per refresh and six per frame. With backlogged writers that target can
be a write whose line is not yet complete, and then slot k+3 is lost as well.
Write-after-read extensions lengthen a frame by two cycles each, and only a
frame with more than 112 of them can see a third refresh.

Bank conflicts. The owner of slot k cannot be eligible when its oldest entry
needs a bank in which the grant of slot k-1 or k-2 used another row:

* After slot k-1's column command in phase 0 of slot k, the PRE comes 4 (read)
  or 5 (write) cycles later, and PRE, tRP, ACT and tRCD cannot fit before phase
  0 of slot k+1.
* After slot k-2's column command, a PRE after a read would have to be in
  phase 0 of slot k, a cycle that carries a column command, so it is a cycle
  late. After a write tWR makes it late.

Under a uniform random mix over four banks, an owner therefore loses its slot
with probability about 1 - (3/4)^2 = 7/16. Pass-over keeps non-owner grants out
of the next owners' banks and lowers this when the slots before are not owner
grants. We do not count that.

Budget. Losses are not spread evenly. Several owners in a row can need one
bank, and a client that has lost a slot is not always eligible in the next
unreserved slot, so we count every expected loss twice. We also keep the last 16
slots of the frame unreserved for losses near its end. With R reserved slots in
slots 0 to 239:

::

   R + 2 x 7R/16 + 6 <= 240,  so  R <= 124.8

R_max is 112 reserved slots per frame, seven for each client, with this layout:

* slots 240 to 255 are unreserved
* reserved slot number i (i = 0 to 111) is slot floor(15i/7) and belongs to
  client i mod 16, so reserved slots are spread over slots 0 to 239 and no
  three are adjacent

The check, with 112 reserved and 128 unreserved slots in slots 0 to 239, is
2 x 112 x 7/16 = 98 slots for losses plus 6 refresh slots, 104 of 128. The tail
of 16 slots covers the slower case of one client that owes lines and needs
another row of one bank for each line. tWR + tRP + tRCD = 9 cycles give it one
line every three slots, so one refresh and four such lines take 3 + 12 = 15
slots.

The count is a slot budget, not a proof. It uses the expected loss rate with a
factor of two, not a bound, and it does not follow which client a repayment
reaches. The credit step gives a lost slot to any client with credit left,
including one whose own slots are still ahead, and that client later wins its
own slots at zero credit, so what is owed moves toward the end of the frame.
A repayment also needs the owed client to be eligible in a free slot. For
this, the row policy prepares rows for owed clients before all other clients
except the next two owners. Without that order, an owed client can wait behind
the held target of a client without credit for most of a frame.
The random_mix bench run measures the shortfall at R_max with this layout, all
16 clients backlogged with random lines and default buckets, and it is what
confirms R_max. The plain budget without the factor of two would allow 160
slots. We did not take it, because losses cluster as described above.

Every bench run also judges each reserved slot after the run from the AXI
ports and the pins. It fails when an owner that was ready lost its slot, and
it counts every other loss under the first reason that applies:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reason
     - Owner in the eligibility sample
   * - not backlogged
     - No entry in the head, an error entry as the oldest, or a write whose
       line is not complete.
   * - refresh
     - The sample falls between 16 cycles before a refresh's PRECHARGE ALL and
       the end of tRFC after its REF.
   * - out of budget
     - The bucket holds less than a line at phase 3.
   * - bank not ready
     - The row is neither open nor openable by an ACT in phase 2.
   * - bank held by another target
     - The bank's target was another client that kept it (Row policy). The
       pins show this target when the bank is closed and its next ACT, in
       phase 2 or in the first cycle after it that no other command takes,
       opens a row that another client's column then uses. With the owner's
       row open, they show it when the bank's next command is a PRE and the
       ACT after it serves another client's row. Either command is on the pins
       by phase 1 of the next slot. The target's entry must be its oldest and
       in budget. It needs credit left, except in an open bank when the owner
       has none, and it must be listed or owed unless no owed client in budget
       waits for the bank. Credits are counted from the frame table and the
       grants. A loss that fails any of these is a ready owner's loss.
   * - turnaround
     - Ready, with a write behind a READ in phase 0. Never expected, since the
       extension cycles delay the WRITE instead.
   * - other
     - Not decided from the ports: a read and a write of the client accepted
       close together, a frame-table or bucket write in flight, or fewer than
       five free read-buffer lines. A ready owner that lost, apart from the
       turnaround case, is also counted here.


Token buckets
=============

Each client has a bucket level in units of 1/4096 line, 20 bits unsigned.

* Every cycle the level gains ``rate`` (12 bits, 1/4096 line per cycle) and
  saturates at ``burst`` x 4096. ``burst`` is 8 bits in lines, and 0 acts as
  1.
* The grant debits the winner 4096, one line. In the grant cycle the level
  becomes level + rate - 4096, without the cap and never below 0.
* A client is in budget when its level is at least 4096. Eligibility in phase
  2 uses level + rate, which is the level at phase 3, so a debit never takes
  the level below 0.
* A rate of 0 stops the refill, so the client gets no grant once its level is
  below one line.
* Reset values are rate 1024 (one line per slot) and burst 4. The level is 0
  after reset and reaches the default cap within 16 cycles, long before init
  is done.

The reservation guarantee assumes, for each client with reserved slots,
rate x 1024 / 4096 >= its reserved slots per frame (rate >= 4 per reserved
slot) and burst >= 2. The rate gives the client its lines over a frame of 1,024
cycles, and the second line of burst keeps the refill of one lost slot until it
is repaid. A client set exactly at its reservation has nothing to spare, so a
second loss outstanding at once can cost it a line. The defaults meet both
conditions for every client.

The level register width follows from the largest saturated level plus one
refill, 255 x 4096 + 4095 = 2^20 - 1, so the refill needs no carry.


ECC
===

Every 64-bit SDRAM beat carries 8 check bits of a (72,64) Hsiao code. Check
bit r is the XOR of the data bits whose H column has bit r set. The check bits
have the unit columns (1 << r). The data columns are the 56 columns of weight
3 (bits 0 to 55) in the order of the table, by lowest set bit, then the middle
one, then the highest. The 8 rotations of 8'h1F follow (bits 56 to 63).
Every column has odd weight, and every check bit covers 26 data bits.

.. table:: H columns of the data bits, hexadecimal, bit = row + column

   ====  ====  ====  ====  ====  ====  ====  ====  ====
   Bits  +0    +1    +2    +3    +4    +5    +6    +7
   ====  ====  ====  ====  ====  ====  ====  ====  ====
   0     07    0B    13    23    43    83    0D    15
   8     25    45    85    19    29    49    89    31
   16    51    91    61    A1    C1    0E    16    26
   24    46    86    1A    2A    4A    8A    32    52
   32    92    62    A2    C2    1C    2C    4C    8C
   40    34    54    94    64    A4    C4    38    58
   48    98    68    A8    C8    70    B0    D0    E0
   56    1F    3E    7C    F8    F1    E3    C7    8F
   ====  ====  ====  ====  ====  ====  ====  ====  ====

There is one encoder and one decoder per 64-bit beat, two of each. On a read
the syndrome is H x data XOR check:

* 0: the beat is clean.
* equal to a data or check column: a single-bit error. The bit is corrected,
  the beat counts as corrected, and RRESP stays OKAY.
* any other value: uncorrectable. The data is passed on as read, the beat
  counts as uncorrectable, and its AXI beat gets SLVERR.

Three or more flipped bits can be miscorrected. Corrected data is not written
back to the SDRAM.

The counters at 0x131 (corrected) and 0x132 (uncorrectable) step once per
affected 64-bit beat, so by up to 2 per cycle. They saturate at 16'hFFFF, and
any write clears them (see Where requests meet).


Registers
=========

Registers are 32 bits wide with a 10-bit address and are reached through the
ring. Every register is in the core domain and is reset by ``rst_n``. Bits not
listed read 0. Writable fields all lie in bits 15:0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 9 14 9 36

   * - Address
     - Field
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x000-0x0FF
     - slot s owner
     - 3:0
     - s mod 16
     - R/W
     - Owner of slot s.
   * - 0x000-0x0FF
     - slot s reserved
     - 4
     - 0
     - R/W
     - Slot s is reserved for its owner.
   * - 0x100-0x10F
     - rate of client c
     - 11:0
     - 1024
     - R/W
     - Bucket refill, 1/4096 line per cycle.
   * - 0x110-0x11F
     - burst of client c
     - 7:0
     - 4
     - R/W
     - Bucket size in lines. Reads back as written, 0 acts as 1.
   * - 0x120
     - tRCD
     - 3:0
     - 2
     - R/W
     - See SDRAM and PHY, section Timing parameters, also for the least
       values.
   * - 0x121
     - tRP
     - 3:0
     - 2
     - R/W
     -
   * - 0x122
     - tRAS
     - 3:0
     - 4
     - R/W
     -
   * - 0x123
     - tRC
     - 4:0
     - 5
     - R/W
     -
   * - 0x124
     - tWR
     - 3:0
     - 5
     - R/W
     -
   * - 0x125
     - tRFC
     - 5:0
     - 6
     - R/W
     -
   * - 0x126
     - tMRD
     - 3:0
     - 1
     - R/W
     -
   * - 0x127
     - tREFI
     - 15:0
     - 624
     - R/W
     -
   * - 0x130
     - init done
     - 0
     - 0
     - R
     - SDRAM initialisation is done.
   * - 0x131
     - corrected count
     - 15:0
     - 0
     - R, W clears
     - Beats with a corrected error, saturating.
   * - 0x132
     - uncorrectable count
     - 15:0
     - 0
     - R, W clears
     - Beats with an uncorrectable error, saturating.
   * - 0x133
     - queue parity count
     - 15:0
     - 0
     - R, W clears
     - Queue entries read from the queue SRAM with a parity error, saturating.
   * - 0x140-0x14F
     - credit left of client c
     - 8:0
     - 0
     - R
     - Reservation credit left in this frame.
   * - 0x150-0x15F
     - bucket level of client c
     - 19:0
     - 0
     - R
     - Level in 1/4096 line.

Reads of unmapped addresses return 0. Writes to unmapped addresses and to
read-only registers are ignored and answered with status 0. A frame-table
change for a slot takes effect the next time that slot is prefetched (see
Where requests meet), and credits are loaded from the table at the next frame
start.


Register ring
=============

Packets
-------

A packet is three 16-bit words on consecutive ``ring_clk`` cycles with
``ring_in_valid`` = 1. Packets may follow each other without a gap, and any
number of idle cycles may come between them. The node counts words in threes
from the first valid word after an idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Word
     - Bits
     - Content
   * - 0
     - 15:14
     - op: 00 read request, 01 write request, 10 read response, 11 write
       response
   * - 0
     - 13
     - status: 0 OK, 1 error. 0 in requests.
   * - 0
     - 12:10
     - node id
   * - 0
     - 9:0
     - register address
   * - 1
     - 15:0
     - data[31:16]
   * - 2
     - 15:0
     - data[15:0]

Node behaviour
--------------

* Forwarding. Every packet not addressed to this node, meaning another node
  id or any response, is forwarded unchanged and in order. With nothing being
  inserted, a word on ``ring_in_data`` in cycle t is on ``ring_out_data`` in
  cycle t+3.
* Consumption. A request with node id ``RING_NODE_ID`` that arrives while the
  node is idle is consumed and not forwarded. The node performs the access in
  the core through a four-phase request and acknowledge, then sends a response
  with op = request op | 2'b10, the same node id and address, and status 0.
  Read responses carry the register value. Write responses carry the
  request's 32 data bits unchanged, also where the register keeps fewer.
* Busy. From the consumed request until its response has been sent and the
  acknowledge is low again, a further request to this node is forwarded
  unchanged.
* Insertion. A response is inserted only at a packet boundary of the output
  stream. Words that arrive meanwhile wait in a FIFO of three words and follow
  in order.
* Core not ready. While the synchronized core-ready flag is low (core in
  reset), a request to this node is answered with status 1 and data 0 without
  touching the core. An access that meets a core reset may or may not take
  effect. It is answered with status 1, or with status 0 if it completed
  first.

Only the request and acknowledge flops of the handshake are reset. The
address and data holding registers are not, so a ring reset never changes a
value that the core may be capturing. Nothing else crosses between ``clk`` and
``ring_clk``.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two clients write one line, both in flight.
     - Each write stores its whole line. The line ends with the data of the
       write whose WRITE command comes later, and which one that is, is free.
       The line never holds a mix. Each write gets its own B.
   * - One client writes one line twice.
     - Queue order. The second write's data is final and the Bs come in AW
       order.
   * - Read after B.
     - A read whose AR handshake comes after the B handshake of a write to the
       same line, from any ID, returns that write's data or a later write's.
   * - Write and read of one line in flight, different IDs.
     - The read returns the whole old line or the whole new line, in grant
       order. Which one is free.
   * - Write and read of one line in flight, one ID.
     - The queue order decides (see Order), and the read returns the whole old
       or the whole new line.
   * - A write-buffer line freed and taken again.
     - The new write's W beats can land from the cycle after the free. The
       earlier write's data has left by then.
   * - A read-buffer line freed and taken again.
     - The line is taken by a later grant. Its earlier data has been accepted
       on R before.
   * - Two clients need different rows of one bank.
     - The row policy (Slots and grants) decides which row is opened first.
       SDRAM timing is never broken and the order between the clients is free.
   * - Error entry and a grant in one slot.
     - The error is popped in phase 1 and the grant is made in phase 3, so the
       error response comes first in the return stream.
   * - Ring write to a frame-table slot while that slot is prefetched.
     - A write that lands at least four slots before the slot comes up applies
       in this frame. One that lands later applies in this frame or the next,
       which is free. Credits count the table as it stands at the next frame
       start.
   * - Bucket rate or burst write during a debit.
     - The debit of one line is applied exactly once. The level stays within 0
       and burst x 4096. The new value is used from the cycle after the write
       lands.
   * - ECC or queue parity counter write-clear during an increment.
     - The errors that reach the counter in the clear's own cycle are kept, so
       the count after the clear starts with them. No error is dropped.
   * - SDRAM timing register written during traffic.
     - The new value applies to every wait that starts from the cycle after
       the write lands. A wait already running keeps its value. The registers
       are meant to be changed while no client traffic is in flight, because
       the SDRAM must meet whatever value is in force.
   * - Ring request to this node while it is busy.
     - Forwarded unchanged, so it returns to the master as a request, not
       taken. The master sends it again.
   * - Ring request to this node while the core is in reset.
     - Answered with status 1 and data 0, without touching the core.

A register write lands in the core before the node sends its response packet.


Resets
======

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. With ``scan_mode`` = 1 both synchronizers are
bypassed and the raw port drives the reset flops.

Core reset alone
----------------

* From the assertion, AXI ready and valid outputs are low, the PHY command
  outputs show NOP and ``phy_wrdata_en`` is 0.
* Every AXI request accepted before the reset and not yet answered is dropped
  without a response. Queues, buffers and return streams are emptied, and the
  registers return to their reset values.
* The SDRAM keeps its contents. A write whose B was sent is in the SDRAM. A
  write whose WRITE command was sent but whose data had not all left when the
  reset came leaves its line undefined, and a later read of that line may be
  uncorrectable.
* After the release the SDRAM is initialised, and AXI accepts nothing until
  init is done.
* The PHY still returns the data of READs sent before the assertion. The read
  buffer drops every beat that its input flop captures before the 48th
  ``clk`` edge after the release of the core reset, and such beats are not
  counted as ECC errors. With a minimum reset and ``scan_mode`` = 1, the
  fourth cycle of a READ on the pins in the cycle of the assertion is
  captured at edge f - 3, where f counts the cycles from the READ on the pins
  to that fourth cycle of ``phy_rddata_valid``. This is why f may be at most
  50 (section Data). In function the synchronizer adds two cycles of
  margin. A new READ comes after init, at least 56 cycles after the release,
  so none of its beats is dropped.
* The ring keeps forwarding. Requests to this node are answered with status 1
  while the core is in reset, and are served again once the core-ready flag is
  seen high.
* Refresh stops during the reset. A core reset held longer than about 3,000
  cycles (37.5 us) can take the SDRAM past the 9 x tREFI it allows between
  refreshes, counting up to 4 x tREFI of pending refresh before the reset, and
  its contents are then not kept.

Ring reset alone
----------------

* From the assertion, ``ring_out_valid`` is 0 and nothing is forwarded. A
  packet cut by the reset is lost.
* The core keeps its configuration and traffic. An access that the core is
  performing completes in the core, and its response is lost.
* After the release the node drops input words until it has seen one cycle
  with ``ring_in_valid`` = 0, so the tail of a cut packet is not taken for a
  header. The first cycle that counts is the one sampled at the first
  ``ring_clk`` edge after ``ring_rst_n`` rises, so with an idle cycle there a
  packet that starts in the next cycle is taken.

Both resets
-----------

Both may be asserted together, in any order and at any time. Each domain then
behaves as above. After both are released, requests to this node are answered
with status 1 until the core-ready flag is seen high.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum
     - Why it is long enough
   * - ``rst_n``
     - 4 ``clk`` cycles (50 ns)
     - The core-ready flag is low from the assertion until the second clock
       edge after the release, at least 6 cycles or 75 ns. That is longer
       than one ``ring_clk`` period (40 ns), so the ring node's synchronizer
       sees it low and ends an access that the reset cut. Otherwise the node
       would wait for an acknowledge that the core never sends. In function
       the first command after the release (PRECHARGE ALL) comes at least 24
       cycles after the last command before the assertion (the 4-cycle reset,
       the synchronizer and the 16 cycles before the initialisation starts),
       and the first REF comes 2 cycles later. This meets every tWR, tRAS and
       tRP, a tRFC up to 24 and a tRC up to 26. After a REF or an ACT made
       with a larger tRFC or tRC, ``rst_n`` must be held longer by the
       difference. The initialisation uses the reset values of the timing
       registers, so the SDRAM's own timing must lie within them.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (160 ns)
     - The request flop is cleared at the assertion. The core sees the request
       low within 3 ``clk`` cycles and drops the acknowledge one cycle later,
       within 50 ns. The acknowledge is therefore low before the ring side
       leaves reset, and the node cannot take the old acknowledge for a new
       access.
