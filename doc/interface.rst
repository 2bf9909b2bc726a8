Montserrat-MRE interface
========================

The engine moves messages from a producer guest's TX ring into a consumer guest's RX ring.
Software describes each ring pair in a context word, posts descriptors in host memory and rings a doorbell.
The engine fetches descriptors, translates the producer buffer, checks the consumer's grant, translates the granted frame, copies the payload and writes a completion into each descriptor.
Everything on this page is seen at the ports and in host memory, and is enough to build a checking testbench.

All multi-byte fields in memory are little-endian.
Bit numbers count from bit 0 of the lowest byte of the structure.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.0 GHz. Every port but ``csr_*`` is sampled and driven on its rising edge.
   * - ``lite_clk``
     - Register clock, 500 MHz, from the same source as ``clk``. Its rising edges coincide with every other rising edge of ``clk``.
   * - ``rst_n``
     - Active-low reset, synchronous to ``clk``, sampled on rising edges of ``clk`` by one register next to its pin.

``rst_n`` resets the whole engine. It must stay low for at least 8 ``clk`` cycles, which covers four ``lite_clk`` edges and every pipeline stage.
Every unit takes its reset from the pin register, so reset acts one ``clk`` cycle after ``rst_n`` changes, when it starts and when it ends.
The engine's logic on ``clk`` is in reset at each ``clk`` edge whose preceding ``clk`` edge found ``rst_n`` low.
Its registered outputs show the reset one edge later still.
At every ``clk`` edge from the third that finds ``rst_n`` low to the second that finds it high, no port accepts a transfer: ``axr_rready``, ``axw_bready``, ``db_ready``, ``nt_valid``, ``axr_arvalid``, ``axw_awvalid`` and ``axw_wvalid`` are 0.
At the first two edges that find ``rst_n`` low these outputs may still show the state before the reset.
The AXI fabric is reset with the engine, so it takes no transfer while ``rst_n`` is low, and no R or B beat is outstanding across a reset.
A transfer on a ``clk`` port can first complete at the third ``clk`` edge that finds ``rst_n`` high.

The register block is in reset at each ``lite_clk`` edge whose preceding ``clk`` edge found ``rst_n`` low.
Its ``csr_*`` ready and valid outputs are 0 from the ``lite_clk`` edge after the first such edge up to the first ``lite_clk`` edge out of reset.
Its ready outputs can first be 1 at the ``lite_clk`` edge after that, where it accepts accesses.

After reset ends the engine clears the valid bits of its translation and grant caches in 256 ``clk`` cycles.
``db_ready`` stays 0 until that sweep ends, and STATUS.init_busy reads 1.
Reset returns every register to its reset value and forgets every pending doorbell.
The context memory is not cleared: software writes each ring's context again before it rings the ring.

Port list
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``axr_arid``
     - out
     - 6
     - Read ID, see `Read IDs`_
   * - ``axr_araddr``
     - out
     - 44
     - Host physical byte address, always 64-byte aligned
   * - ``axr_arlen``
     - out
     - 8
     - Beats less one
   * - ``axr_arsize``
     - out
     - 3
     - Always 6 (64 bytes)
   * - ``axr_arburst``
     - out
     - 2
     - Always 1 (INCR)
   * - ``axr_arvalid``, ``axr_arready``
     - out, in
     - 1
     - AR handshake
   * - ``axr_rid``, ``axr_rdata``, ``axr_rresp``, ``axr_rlast``
     - in
     - 6, 512, 2, 1
     - R beat. ``rresp`` 2 (SLVERR) or 3 (DECERR) is an error response.
   * - ``axr_rvalid``, ``axr_rready``
     - in, out
     - 1
     - R handshake. ``axr_rready`` is 0 only in reset and while at least 124 payload R beats wait inside the engine.
   * - ``axw_awid``
     - out
     - 4
     - 0 payload, 1 completion write-back
   * - ``axw_awaddr``, ``axw_awlen``, ``axw_awsize``, ``axw_awburst``
     - out
     - 44, 8, 3, 2
     - As on AR: 64-byte aligned, size 6, INCR
   * - ``axw_awvalid``, ``axw_awready``
     - out, in
     - 1
     - AW handshake
   * - ``axw_wdata``, ``axw_wstrb``, ``axw_wlast``
     - out
     - 512, 64, 1
     - W beat
   * - ``axw_wvalid``, ``axw_wready``
     - out, in
     - 1
     - W handshake
   * - ``axw_bid``, ``axw_bresp``
     - in
     - 4, 2
     - B response
   * - ``axw_bvalid``, ``axw_bready``
     - in, out
     - 1
     - B handshake. ``axw_bready`` is 1 whenever the engine is out of reset, see `Clocks and reset`_.
   * - ``db_valid``, ``db_ready``
     - in, out
     - 1
     - Doorbell handshake
   * - ``db_ring``, ``db_dir``, ``db_tail``
     - in
     - 6, 1, 16
     - Ring pair, direction (0 TX, 1 RX) and new tail index
   * - ``nt_valid``, ``nt_ready``
     - out, in
     - 1
     - Notification handshake
   * - ``nt_ring``, ``nt_dir``
     - out
     - 6, 1
     - Ring pair and direction (0 TX completions, 1 RX completions)
   * - ``nt_irq``
     - out
     - 1
     - Interrupt level: ``|(IRQ_STATUS & IRQ_ENABLE)``
   * - ``csr_*``
     - 
     - 
     - AXI4-Lite slave on ``lite_clk``: 12-bit address, 32-bit data, byte strobes
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - Scan shift. ``scan_en`` is 0 in functional mode.

AXI4 rules
----------

The engine issues INCR bursts of 64-byte beats and never crosses a 4 KB boundary.
Reads of descriptors, table entries and grants are single beats.
Each payload read and each payload write is one burst per message.
Payload reads all use ID 0, so they return in order.
Reads of different IDs may return in any order.
The beats of one ID must return in issue order, as AXI4 requires.
Descriptor reads share IDs, and the engine finds the fetch slot of each beat from that order.
Payload writes all use ID 0, so their B responses return in order.
Write-backs use ID 1.
W beats follow the order of their AW requests.
Payload reads may exceed the engine's room for their data.
``axr_rready`` falls while 124 or more payload R beats wait inside the engine, and rises as W drains them.
This happens under W back-pressure and whenever W must carry more beats than R brings, as with a message whose destination spans more 64-byte lines than its source, and with the write-backs.
A 256-byte message whose source is 64-byte aligned and whose destination is not takes 4 R beats and 5 W beats.
Beats of every read ID wait on R while it is low.
While its valid output is 0, each channel that the engine drives (AR, AW, W, the notification, and the ``csr_`` B and R channels) holds the payload of its last transfer.

Read IDs
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - ``axr_arid``
     - Read
   * - ``00_0000``
     - Payload
   * - ``01_ssss``
     - Producer table entry, walk slot ``ssss``
   * - ``10_ssss``
     - Consumer table entry, walk slot ``ssss``
   * - ``11_0ttd``
     - Descriptor beat, ``tt`` the fetch slot modulo 4, ``d`` 0 TX and 1 RX. Up to four descriptor reads of one direction share an ID.
   * - ``11_1ggg``
     - Grant entry, fetch slot ``ggg``

Up to 16 walks of each guest's tables, 8 grant reads and 32 descriptor reads are in flight.

Ring context
------------

Each of the 64 ring pairs has a 256-bit context word, accessed by software through the indirect registers.
The word is eight 32-bit lanes.

.. list-table::
   :header-rows: 1

   * - Lane
     - Bits
     - Field
   * - 0
     - 31:0
     - ``tx_base[31:0]``: TX ring base, HPA. Bits 5:0 must be 0.
   * - 1
     - 11:0
     - ``tx_base[43:32]``
   * - 1
     - 31:12
     - Reserved, kept as written
   * - 2
     - 31:0
     - ``rx_base[31:0]``: RX ring base, HPA. Bits 5:0 must be 0.
   * - 3
     - 11:0
     - ``rx_base[43:32]``
   * - 3
     - 31:12
     - Reserved, kept as written
   * - 4
     - 15:0, 31:16
     - ``tx_tail``, ``tx_head``
   * - 5
     - 15:0, 31:16
     - ``rx_tail``, ``rx_head``
   * - 6
     - 3:0
     - ``tx_log2``: the TX ring holds ``2**tx_log2`` descriptors, 2 to 12
   * - 6
     - 7:4
     - ``rx_log2``, likewise
   * - 6
     - 8
     - ``enable``
   * - 6
     - 15:9
     - Reserved, kept as written
   * - 6
     - 31:16
     - ``domain``: the ring's producer domain
   * - 7
     - 31:0
     - Reserved, kept as written

Heads and tails are free-running 16-bit indices.
Descriptor ``i`` of a ring lies at ``base + 16 * (i mod 2**log2)``.
A doorbell with ``db_dir`` 0 sets ``tx_tail`` and one with ``db_dir`` 1 sets ``rx_tail``.
The engine advances ``tx_head`` and ``rx_head`` as it fetches.
A ring has work while it is enabled, ``tx_tail != tx_head`` and ``rx_tail != rx_head``.
The engine pairs the TX descriptor at ``tx_head`` with the RX descriptor at ``rx_head``, and so forms one message.

The scheduler serves rings with work in round-robin order.
A turn takes up to four messages of one ring, as long as their TX descriptors lie in one 64-byte line and their RX descriptors lie in one 64-byte line.
A doorbell or an indirect write makes the ring a candidate again.

Descriptors
-----------

TX descriptor, 16 bytes:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - Buffer IPA in the producer's tables
   * - 60:48
     - Length in bytes, 1 to 4096
   * - 61
     - Notify on completion
   * - 127:64
     - Cookie, never touched by the engine

RX descriptor, 16 bytes:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Grant reference
   * - 27:16
     - Offset in the granted frame
   * - 40:28
     - Capacity in bytes
   * - 61
     - Notify on completion
   * - 127:64
     - Cookie, never touched by the engine

Bits without a field are ignored: TX descriptor bits 63:62, RX descriptor bits 60:41 and 63:62.

Completion word
^^^^^^^^^^^^^^^

The engine completes a message by writing a 32-bit completion word over bytes 0 to 3 of both its TX and its RX descriptor.
Bytes 4 to 15 are left as they were.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Done, always 1
   * - 1
     - Error: status is not 0
   * - 7:4
     - Status, see `Status codes`_
   * - 28:16
     - Length moved: the TX length when status is 0, else 0
   * - others
     - 0

Status codes
^^^^^^^^^^^^

A message with an error moves no payload, except for a payload read or write error, where the write has started.
Where several errors apply, the first in this table is reported.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - OK
     - Payload moved
   * - 8
     - DESC_READ
     - Error response on either descriptor beat of the turn
   * - 13
     - BAD_LENGTH
     - TX length 0 or above 4096
   * - 1
     - PAGE_CROSS
     - ``ipa[11:0] + length`` above 4096
   * - 2
     - CAPACITY
     - TX length above the RX capacity
   * - 9
     - WALK_READ
     - Error response on a producer table read
   * - 3
     - SRC_XLATE
     - Producer walk meets an invalid entry, or a malformed one
   * - 4
     - SRC_PERM
     - Producer page not readable
   * - 10
     - GRANT_READ
     - Error response on the grant read
   * - 5
     - GRANT
     - Grant invalid, of another domain, without write, or ``offset + length`` above 4096
   * - 9
     - WALK_READ
     - Error response on a consumer table read
   * - 6
     - DST_XLATE
     - Consumer walk meets an invalid or malformed entry
   * - 7
     - DST_PERM
     - Consumer page not writable
   * - 11
     - PAYLOAD_READ
     - Error response on a payload R beat
   * - 12
     - PAYLOAD_WRITE
     - Error response on the payload B

After a payload read error, every W beat that needs the errored R beat or a later one carries ``axw_wstrb`` 0.
A W beat needs an R beat when one of its destination bytes comes from that beat.
A W beat that needs only earlier R beats may be written or not.
A message with status DESC_READ may or may not send the notifications that its descriptors ask for, because its notify bits may come from a beat with an error response.

Tables
------

Each guest has four levels of tables of 512 eight-byte entries.
The producer's level-0 table lies at SRC_ROOT, the consumer's at DST_ROOT.
Level ``L`` is indexed by IPA[47:39], [38:30], [29:21] and [20:12] for ``L`` = 0, 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Valid
   * - 1
     - Table: 1 at levels 0 to 2, 0 at level 3; any other value is malformed
   * - 2
     - Read permission
   * - 3
     - Write permission
   * - 43:12
     - HPA[43:12] of the next table, or of the page at level 3

Bits without a field (11:4 and 63:44) are ignored.

The producer's page needs read permission and the consumer's page needs write permission.
A page's permission is the AND of its bit over all four entries of the walk.
An entry at any level can therefore refuse every page below it.
A walk that meets an invalid or malformed entry reports a translation fault, even below an entry without the permission.
The engine caches level-3 results and level-2 entries.
Each translation unit keeps level-3 results in 256 sets of two ways, and IPA[19:12] selects the set.
A lookup that hits reads no table.
A lookup that misses reads its page's level-3 entry once, and later lookups of the same page join that walk.
A fill replaces the way of its set that was used less recently, and both a hit and a fill count as a use.
Both keep the permission of the levels above them, so a page is judged alike whatever is cached.
Software changes a mapping only around an invalidate, see `Invalidates`_.

Grants
------

Grant ``r`` is the 8-byte entry at ``GRANT_BASE * 4096 + 8 * r``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Valid
   * - 1
     - Read right
   * - 2
     - Write right
   * - 27:12
     - Domain
   * - 63:28
     - Frame: consumer IPA[47:12]

Bits without a field (11:3) are ignored.

A grant passes when it is valid, its domain equals the ring's domain, it has the write right, and the RX offset plus the TX length is at most 4096.
The payload then goes to consumer IPA ``{frame, offset}``.
The engine caches grants; software changes one only around an invalidate.

Payload and completions
-----------------------

The payload read is one burst from the 64-byte line that holds the first source byte to the line that holds the last.
The payload write is one burst over the destination lines, with ``axw_wstrb`` set on exactly the destination bytes.
Messages move in allocation order, which is ring order within each ring.

A message completes after the B response of its payload write, or at once if it has an error before its payload.
Completions are written in ring order within each ring and direction.
Completion words that fall in one 64-byte line of one ring and direction may be merged into one write with byte strobes.
A message retires at the ``clk`` edge at which the engine takes its TX and RX completion words for write-back.
A message with a payload retires at edge X+2 after its payload B handshake at edge X, once every older completion word has had its AW handshake.
The write-back that carries a message's completion word has ``axw_awvalid`` 1 at the latest from the later of two edges: 16 cycles after the message retires, and the W handshake of the write-back before it in AW order.
This holds while ``axw_awready`` is 1 and fewer than 32 earlier write-backs wait for their B response or for ``nt_ready``.
A write-back's W beat follows the W beats of every payload burst whose AW came before it, so a long payload burst also delays the next write-back.
Write-backs that are due together leave at most one every two cycles.
A TX line goes before an RX line that is due in the same cycle.

A notification (``nt_valid``) for a descriptor whose notify bit is set follows the B response of the write-back that carries its completion word.
Notifications of one ring and direction come in ring order.
The order between rings and directions is free.

A write-back whose B response is SLVERR or DECERR sends no notification for any completion word that it carries, and sets IRQ_STATUS.error.
Its words may or may not be in memory.
The messages keep the status that their words carry, and later write-backs of the ring go on as usual.

Latency and throughput
^^^^^^^^^^^^^^^^^^^^^^

A payload beat that arrives on R while no earlier payload beat waits inside the engine, and while ``axw_wready`` is 1, leaves on W at most 9 cycles after its R handshake.
For a realigned message an output beat counts from the later of its two input beats.
On a stream of 64-byte aligned 256-byte messages the engine moves at least 400 Gb/s of payload at 1 GHz.
This holds with ``axw_wready`` high and with these latencies:

.. list-table::
   :header-rows: 1

   * - Response
     - Latency (cycles, at most)
     - Counted
   * - Payload read
     - 240
     - From AR to the first R beat
   * - Descriptor read
     - 240
     - From AR to the R beat
   * - Table-entry reads of one walk
     - 128
     - From AR to the R beat, summed over the walk's reads
   * - Grant read
     - 128
     - From AR to the R beat
   * - B response of a payload write or a write-back
     - 240
     - From the last W beat

The 128 cycles are the miss cover of the engine's 32 reorder-buffer entries, 4 cycles an entry ('Montserrat-MRE specification', Reorder buffer).
A grant miss followed by a walk of the consumer's tables counts as two misses, whose latencies add.
The 128 cycles then bound their sum.
With every read and every B at 240 cycles the engine moves at least 125 Gb/s.
'Montserrat-MRE requirements', Function, asks for the full rate under that condition.

Registers
---------

Every register is 32 bits wide.
Address bits 1:0 are ignored.
An access to an address not listed returns SLVERR; a read then returns 0 and a write does nothing.
Bits without a field read 0 and ignore writes.
The fields that are only written (GNT_INV bits 16:1, CTX_CMD bits 8 and 5:0) read 0 too.
Writes honour ``csr_wstrb`` on read-write fields.
A write to SRC_INV, DST_INV, GNT_INV or CTX_CMD acts whatever ``csr_wstrb`` holds.
GNT_INV and CTX_CMD take their fields from ``csr_wdata``, strobed or not.
A write to IRQ_STATUS clears a bit only with ``csr_wstrb[0]`` set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D524501
     - [31:8] engine identifier, 0x4D5245. [7:0] version, 0x01. Revision C reads version 0x03, see `Revision C: invalidate-done interrupt`_.
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] enable: start new turns
   * - 0x008
     - STATUS
     - RO
     - 
     - [0] init_busy
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] error: a message completed with an error, or a write-back received an error response. [31:1] reserved, read 0.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - [0] error. [31:1] reserved, read 0.
   * - 0x020
     - SRC_ROOT
     - RW
     - 0
     - Producer level-0 table, HPA[43:12]
   * - 0x024
     - DST_ROOT
     - RW
     - 0
     - Consumer level-0 table, HPA[43:12]
   * - 0x028
     - GRANT_BASE
     - RW
     - 0
     - Grant table, HPA[43:12]
   * - 0x030
     - SRC_INV
     - W: start; R: [0] busy
     - 0
     - Invalidate the producer's cached translations
   * - 0x034
     - DST_INV
     - W: start; R: [0] busy
     - 0
     - Invalidate the consumer's cached translations
   * - 0x038
     - GNT_INV
     - W: start; R: [0] busy
     - 0
     - Write [15:0] reference and [16] all: invalidate one cached grant, or all
   * - 0x040
     - CTX_CMD
     - W: start; R: [31] busy
     - 0
     - Write [5:0] ring and [8] write (1) or read (0)
   * - 0x044
     - CTX_MASK
     - RW
     - 0
     - Bit k selects byte k of the context word (bits 8k+7 to 8k) for an indirect write
   * - 0x060 to 0x07C
     - CTX_DATA0 to 7
     - RW
     - 0
     - Context word lanes 0 to 7: data for a write, result of a read

When a write takes effect
^^^^^^^^^^^^^^^^^^^^^^^^^

Edge B of a write is the ``lite_clk`` edge at which its ``csr_bvalid`` rises.
Every register takes a write at edge B.
CTRL, SRC_ROOT, DST_ROOT and GRANT_BASE are held in ``lite_clk`` registers that the ``clk`` logic reads directly.
A read of them by the ``clk`` logic at ``clk`` edge B+1 or later sees the new value, and one at edge B or earlier the old value:

* A walk that misses the walk cache reads SRC_ROOT or DST_ROOT once, at the edge at which that miss is found.
* A grant fetch reads GRANT_BASE at the edge at which it registers its read address.
* A turn reads CTRL.enable at the edge at which it starts, and again three edges later, when it counts its messages.

A turn that is already in the fetch slots makes its descriptor reads after the enable falls.
No descriptor read starts later than 165 ``clk`` cycles after edge B of a write that clears CTRL.enable, or of the CTX_CMD write that clears a ring's enable, while ``axr_arready`` is 1 from edge B on.
A read starts at its AR handshake.
For a ring's enable the bound covers the reads of that ring, and the other rings go on.

Indirect context access
^^^^^^^^^^^^^^^^^^^^^^^

Software writes CTX_DATA and CTX_MASK, then CTX_CMD.
A write replaces the bytes that CTX_MASK selects, in one read-modify-write that no doorbell or fetch of the engine can split.
A read copies the word into CTX_DATA0 to 7.
CTX_CMD reads busy until the access has ended, within 64 ``clk`` cycles.
A CTX_CMD write while busy is ignored.
An indirect write makes the ring a candidate for the scheduler.
An indirect read returns the tail of every doorbell of its ring whose handshake came at least 36 ``clk`` cycles before edge B of its CTX_CMD write.
The context port serves doorbells, turns and indirect accesses one at a time, for 3, 4 and 3 cycles.
An indirect access is taken from 2 cycles after its edge B, ahead of every doorbell that waits then.
A doorbell is taken from 1 cycle after its handshake.
Ahead of the read it can wait behind a turn in progress, three queued doorbells of other rings with a turn after each, and the four earlier indirect accesses that fit in that time, so it is taken at the latest 37 cycles after its handshake.

Invalidates
^^^^^^^^^^^

Software writes the new table entry or grant first, then the invalidate register, and rings the doorbells of messages that must use the new entry after busy falls.
A write to SRC_INV, DST_INV or GNT_INV starts an invalidate, unless one of the same kind is busy, in which case the write is ignored.
The unit stops new walks or grant fetches, waits for those in flight, and then clears the valid bits of its caches.
Cached translations still hit while the walks drain, so a message doorbelled before busy falls may use the old or the new entry.
The register reads busy until that sweep ends and every message allocated before the sweep ended has received its payload B response, or has completed with an error.
Once the register reads busy 0, no payload read or write that uses an entry from before the invalidate is still to come, and software may give the old frame to another guest.
A message allocated after busy falls uses the tables and grants as they are in memory then.
A grant invalidate with [16] set clears every cached grant; otherwise it clears the cached copy of the one reference.

Revisions
---------

Three late changes follow netlist freeze.
Revision A adds the translation epoch, revision B is revision A with the ROB-full flag, and revision C is revision B with the invalidate-done interrupt.
Everything above describes the frozen design and holds for every revision, except where this section says otherwise.

Revision A: translation epoch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each guest has a 4-bit translation epoch, kept by its translation unit and set to 0 by reset.
Software does not read or write it.
Every cached translation and walk-cache entry carries the epoch in which it was filled, and it is used only while the guest's epoch still has that value.
An invalidate of SRC_INV or DST_INV advances the guest's epoch instead of clearing the caches, and every 16th one of a guest also clears them, since the epoch then wraps to 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x030
     - SRC_INV
     - W: start; R: [0] busy
     - 0
     - Advance the producer's epoch; every 16th write since reset that starts an invalidate also clears the producer's caches
   * - 0x034
     - DST_INV
     - W: start; R: [0] busy
     - 0
     - Advance the consumer's epoch; likewise every 16th clears the consumer's caches

The count of 16 includes only writes that start an invalidate.
A write while the same register reads busy is ignored, as before, and does not count.
A write that the post-reset sweep keeps from starting an invalidate does not count.
The edges at which that happens are given under revision C, in `Edge cases`_.
A reset restarts the count.

The unit stops new walks and waits for those in flight, as before.
A walk in flight at the write finishes with the tables as it reads them and serves only messages doorbelled before busy falls.
The epoch advances when the last walk has ended, and a walk that starts later reads the tables as they are then.
Cached translations still hit until the advance, so a message doorbelled before busy falls may use the old or the new entry.
The register reads busy until the advance, or for every 16th write until the caches are cleared, and until every message allocated before then has received its payload B response or has completed with an error.
Once the register reads busy 0, the rule of `Invalidates`_ holds unchanged: no payload read or write that uses an entry from before the invalidate is still to come.
With no message and no walk in the engine, busy falls at the edges that the table of falls under `Revision C: invalidate-done interrupt`_ gives, for every revision from A on.
The 16th write's sweep alone takes 256 ``clk`` cycles.

Revision B: ROB-full flag
^^^^^^^^^^^^^^^^^^^^^^^^^

The reorder buffer holds the messages that have been allocated and not yet dispatched, in ring order, to the payload move or, with an error, to completion.
It holds ``ROB_DEPTH`` of them, 32 in this engine.
It is full in every ``clk`` cycle in which it holds 32.
One more message can wait at its output, outside this count, so up to 33 allocated messages may be waiting for dispatch.

At the ports, a message is in flight from the R beat that carries its descriptor to the write-back that carries its completion word.
The flag stays 0 while fewer than 32 messages are in flight.
With 32 or more in flight the flag may or may not be set, because that depends on how many have been dispatched.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] error, as before. [1] rob_full: the reorder buffer has been full since the bit was last cleared. [31:2] reserved, read 0.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - [0] error. [1] rob_full. [31:2] reserved, read 0.

IRQ_STATUS.rob_full is set by every cycle of full, a single one included.
A write with bit 1 set clears it, and a write with bit 1 clear leaves it.
Each bit of IRQ_STATUS is cleared on its own.
When the reorder buffer is full during a clearing write, the flag stays set.
The same holds for a single cycle of full that the register block sees in the ``lite_clk`` cycle of the write.

``nt_irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)`` over both bits.
Setting IRQ_ENABLE.rob_full while the flag is set raises ``nt_irq``, and clearing the flag or the enable lowers it.
A write to IRQ_STATUS or IRQ_ENABLE that changes ``nt_irq`` takes effect at the first ``clk`` edge after the ``lite_clk`` edge at which its ``csr_bvalid`` rises.
When the reorder buffer sets the flag while its enable is 1, ``nt_irq`` rises at most 4 ``clk`` edges after the edge at which the reorder buffer becomes full.
One edge is taken by the stretcher, up to two more pass before a ``lite_clk`` edge samples it, and one is taken by the ``nt_irq`` register.
Reset clears both bits.

Revision C: invalidate-done interrupt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Revision C adds an interrupt that is raised when an invalidate ends, so that software need not poll busy.
It also gives the engine an ID that no earlier revision reads.
Everything else is as in revision B.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D524503
     - [31:8] engine identifier, 0x4D5245. [7:0] version, 0x03.
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] error, as before. [1] rob_full, as in revision B. [2] inv_done: the busy bit of SRC_INV, DST_INV or GNT_INV has fallen since the bit was last cleared. [31:3] reserved, read 0.
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0
     - [0] error. [1] rob_full. [2] inv_done. [31:3] reserved, read 0.

The engine identifier is the same in every revision, and the version tells the revisions apart where it can:

.. list-table::
   :header-rows: 1

   * - Revision
     - ID
     - Version, ID[7:0]
   * - Base
     - 0x4D524501
     - 0x01
   * - Revision A
     - 0x4D524501
     - 0x01
   * - Revision B
     - 0x4D524501
     - 0x01
   * - Revision C
     - 0x4D524503
     - 0x03

No revision reads version 0x02.
The base and revisions A and B read the same version, so software cannot tell them apart by ID.
A higher version does not by itself imply the features of a lower one.
Version 0x03 means revision C, and revision C contains the changes of revisions A and B.

Normal operation
~~~~~~~~~~~~~~~~

IRQ_STATUS.inv_done is set at the ``clk`` edge at which the busy bit of SRC_INV, DST_INV or GNT_INV falls.
Every fall sets it, whether the invalidate advanced an epoch or cleared a cache.
A write to SRC_INV or DST_INV that the post-reset sweep keeps from starting an invalidate sets it too, see `Edge cases`_.
The three registers share the one bit, so software reads their busy bits to learn which invalidate has ended.
STATUS.init_busy is not an invalidate register, and its fall after reset does not set the bit.

A write to IRQ_STATUS with ``csr_wstrb[0]`` set and bit 2 set clears the bit.
A write with bit 2 clear, or with ``csr_wstrb[0]`` clear, leaves it.
Each bit of IRQ_STATUS is cleared on its own.
IRQ_ENABLE.inv_done is written by a write to IRQ_ENABLE with ``csr_wstrb[0]`` set.

``nt_irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)`` over the three bits.
Reset clears IRQ_STATUS.inv_done and IRQ_ENABLE.inv_done.

A driver that takes the interrupt writes 1 to bit 2 of IRQ_STATUS, waits for that write's ``csr_bvalid``, and only then reads the busy bits.
An invalidate that ended before the clear took effect then reads busy 0, and one that ends later sets the bit again.
The register block serves reads and writes on separate channels, so a read issued before ``csr_bvalid`` can be served first, with R < B in the terms below.
Such a read returns busy 1 for a fall at any edge from R to B-2, and the write then clears the flag of that fall.
A driver that reads too early can therefore miss an invalidate that has ended.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

Bit 2 of IRQ_STATUS and IRQ_ENABLE is held on ``clk``, and it takes a write in the second ``clk`` cycle of the write's ``lite_clk`` cycle, at edge B as every other bit does (see `When a write takes effect`_).
The rules below count ``clk`` edges.
Edge B-1 is the ``clk`` edge one cycle before a write's edge B.
For a read, edge R is the ``lite_clk`` edge at which its ``csr_rvalid`` rises.
A busy bit falls at ``clk`` edge F when it is 1 before F and 0 after it.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - Busy of SRC_INV, DST_INV or GNT_INV falls at edge F
     - IRQ_STATUS.inv_done is 1 from edge F
   * - Write to IRQ_STATUS with ``csr_wstrb[0]`` and bit 2 set
     - IRQ_STATUS.inv_done is 0 from edge B, unless a busy bit falls at edge B-1 or B
   * - Write to IRQ_STATUS with ``csr_wstrb[0]`` and bit 0 set
     - IRQ_STATUS.error is 0 from edge B, unless a write-back that carries an error word had its AW handshake at edge B-1 or later, or a write-back had an error B at edge B-4 or later.
       An error B at edge B-4 or later leaves the flag set, and one at edge B-5 or earlier is cleared by the write.
       The error of a write-back whose AW handshake is at edge B-1 or later may be cleared by the write or stay set.
   * - Write to IRQ_ENABLE with ``csr_wstrb[0]`` set
     - IRQ_ENABLE takes bits 0, 1 and 2 at edge B
   * - Read of any register
     - Returns every bit as it stands after ``clk`` edge R-1
   * - AW handshake at edge A of a write-back that carries an error word (a completion word with the error bit set)
     - IRQ_STATUS.error is 1 from edge A+1 at the latest, unless a clearing write with its edge B at A+1 or earlier clears it (row above)
   * - B handshake at edge Y of a write-back, with SLVERR or DECERR
     - IRQ_STATUS.error is 1 from edge Y+3 or Y+4, whichever is a ``lite_clk`` edge
   * - ``nt_irq``
     - At every ``clk`` edge it takes ``|(IRQ_STATUS & IRQ_ENABLE)`` as it stood after the edge before

From these rules:

* When a busy bit falls at edge F while IRQ_ENABLE.inv_done is 1, ``nt_irq`` rises at edge F+1.
* A write to IRQ_STATUS or IRQ_ENABLE that changes ``|(IRQ_STATUS & IRQ_ENABLE)`` changes ``nt_irq`` at edge B+1, for all three bits, as in revision B.
* A clearing write lowers ``nt_irq`` at edge B+1, when no other enabled bit is set and no busy bit falls at edge B-1 or B.
* A read whose edge R is a write's edge B returns all three bits as they were before the write.
* A write to IRQ_ENABLE that moves the enable from one set flag to another leaves ``nt_irq`` at 1 throughout.
* Busy and the flag are read alike. A read returns busy 0 only when the fall came at edge R-1 or earlier, and the flag was set at that fall.
  A read of IRQ_STATUS that follows a read of busy 0 therefore finds the flag set, unless a clearing write took effect after the fall.

The register block takes one write at a time and answers it before it takes the next, so the edges B of two writes are at least 6 ``clk`` edges apart.

On an idle engine the fall comes a fixed number of edges after the invalidate write.
Idle means that every allocated message has its payload B response or has completed with an error, that no lookup, walk or grant fetch is in flight, and that no message is allocated until busy falls.
Edge B is the invalidate write's.
This table is the one figure for these falls, and it holds in revisions A and B as well.

.. list-table::
   :header-rows: 1

   * - Write
     - Busy rises at
     - Busy falls at
   * - SRC_INV or DST_INV that advances the epoch
     - B+1
     - B+4
   * - The 16th SRC_INV or DST_INV, which flushes
     - B+1
     - B+260
   * - GNT_INV of one reference
     - B+1
     - B+5
   * - GNT_INV of all
     - B+1
     - B+260

Busy is 1 without a break from its rise to its fall, through the drain and any sweep.
Writes during the post-reset sweep have falls of their own, given under `Edge cases`_.

On a busy engine the fall waits for messages.
Busy waits for every message allocated before the unit's drain or sweep ended, and the last of them to retire ends the wait.
Edge X is the ``clk`` edge at which ``axw_bvalid`` and ``axw_bready`` are both 1 for the payload B response of that last message.
Busy falls at edge X+3, or later if the unit's own drain and sweep end later, as they do at the table's edges when no walk or grant fetch is in flight.
This holds when the completion write-backs of all older messages, TX and RX, have had their AW handshake at edge X or earlier.
Otherwise the engine may first have to flush an older completion line, and the fall comes later by the cycles that this takes.
It never comes before X+3.
A message that completes with a payload read or payload write error still has its payload B response, and X is taken from it.
A message that completes with an error before its payload write has no payload B response.
Such a message has a page-crossing, capacity or length error, a translation, permission or grant fault, or an error response on a descriptor, walk or grant read.
It retires in the cycle after it becomes the head of the completion queue, unless the completion unit must first flush older completion lines.
When it is the last message that busy waits for, and the unit's own drain and sweep end before it retires, its fall is fixed at the ports as follows:

* When it is allocated directly after a message whose payload B response is at edge X, and its TX and RX completion words fall in the same 64-byte descriptor lines as that message's words, it retires one cycle after that message, and busy falls at edge X+4.
  The condition of the X+3 rule applies to the message ahead, and the failing message must have entered the completion queue by edge X+1.
  Otherwise the fall can come later, never before X+4.
* Edge A is the ``clk`` edge at which ``axw_awvalid`` and ``axw_awready`` are both 1 for the completion write-back that carries the message's TX word.
  Busy falls at edge A-1 or earlier, because the word leaves the completion unit no earlier than the cycle in which the message retires.
* Busy falls at edge A-2 when the engine holds no other message, no other write-back waits for its AW or W handshake, and ``axw_awready`` is 1.
  ``axw_awvalid`` of that write-back then rises at edge A-1, together with ``nt_irq`` when IRQ_ENABLE.inv_done is set.

Edge A comes after the fall, so a clearing write can be placed against such a fall only through the first rule.

Edge cases
~~~~~~~~~~

Busy falls in the ``lite_clk`` cycle of a clearing write.
  The clear takes effect at edge B, and a set wins over a clear at the same edge.
  A fall at edge B-1 or at edge B leaves IRQ_STATUS.inv_done set after the write, as an event in the write's ``lite_clk`` cycle leaves bits 0 and 1 set.
  A fall at edge B-2 or earlier is cleared by the write.
  Example: GNT_INV of one reference on an idle engine, with edge B0, and a clearing write with edge B0+6.
  Busy falls at B0+5, which is B-1, and the flag reads 1 after the write.
  After an advance with edge B0, busy falls at B0+4, and a clearing write with edge B0+6 clears the flag.
  After the 16th SRC_INV with edge B0, a clearing write with edge B0+260 leaves the flag set, and one with edge B0+262 clears it.
  With IRQ_ENABLE.inv_done set, the latter makes ``nt_irq`` 1 from edge B0+261 to edge B0+263.

Invalidates of two kinds end in the same ``clk`` cycle.
  The flag is set once.
  One clearing write after both falls clears it, and it stays 0 until the next fall.
  Two invalidates of two kinds that start while messages wait for their payload B responses, with no message allocated after the first of them starts, wait for the same last message.
  They end together only when that message's payload B response comes after both units have ended their drain and any sweep.
  Otherwise each busy bit falls at its own edge and the flag is set twice.
  Example: SRC_INV with edge B0 advances at once, and GNT_INV of all with edge B0+6 sweeps until B0+266.
  When the last payload B response has X = B0+40, SRC_INV's busy falls at B0+43 and GNT_INV's at B0+266.

One invalidate ends as another starts.
  The fall sets the flag, and the other register reads busy 1 from its own rise, whatever the flag does.
  The registers are independent, so a start neither sets nor clears the flag.

A write to an invalidate register that reads busy.
  The write starts an invalidate only if that register's busy is 0 after edge B-1, which is the value that a read with edge R = B returns.
  Otherwise the write is ignored: it gets an OKAY response and starts nothing, and a write to SRC_INV or DST_INV is not counted towards the 16th invalidate.
  It causes no second rise and no second fall, so it sets no second flag.
  A write whose edge B equals the fall's edge F is ignored, because busy is 1 after edge B-1.
  A write whose edge B is F+1 or later starts a new invalidate, and busy rises again at B+1.
  Example: two writes of GNT_INV for one reference on an idle engine, with edges B0 and B0+6.
  The first falls at B0+5, so the second starts a new invalidate, and busy falls twice.
  After a GNT_INV of all with edge B0, a second GNT_INV with edge B0+260 is ignored, and busy falls once, at B0+260.

The 16th SRC_INV or DST_INV of a guest.
  Busy stays 1 through the drain and the sweep of all 256 sets, and falls at the edge that the table of falls gives.
  The flag is set once, when busy falls at the end of the sweep, and not at the end of the drain.

A write to an invalidate register during the post-reset sweep.
  The sweep ends at ``clk`` edge E = H+256, where H is the first ``clk`` edge that finds ``rst_n`` high.
  A read of STATUS returns init_busy 1 when R is E or earlier, and 0 when R is E+1 or later.

  * A write to SRC_INV or DST_INV with edge B is dropped when E is B+2 or later, which is when a read of STATUS with R = B+2 returns init_busy 1.
    The write starts no invalidate and does not count, as in revision A.
    Its busy is 1 after edges B+1 and B+2, and falls at edge B+3.
  * When E is B or B+1, a read with R = B still returns init_busy 1, but the write starts an invalidate that advances the epoch, and busy falls at B+4.
  * A write to GNT_INV during the sweep starts an invalidate that waits for the sweep's end.
    Busy falls at the later of B+5 and E+3 for one reference, and at the later of B+260 and E+258 for all.

  Each of these writes sets the flag when its busy falls.

Reset during an invalidate.
  Reset clears the busy bits, IRQ_STATUS.inv_done and IRQ_ENABLE.inv_done.
  The fall of busy by reset does not set the flag.
  After reset both bits read 0.
  The flag is next set by the fall of a busy bit that a write after the reset raised, including the writes during the post-reset sweep.

The enable is set while the flag is set.
  ``nt_irq`` rises at edge B+1 of the write to IRQ_ENABLE.
  Clearing the enable or the flag lowers it at edge B+1, as long as no other enabled bit is set.
