Montserrat-MRE specification
============================

Montserrat-MRE is the message ring engine of the network-offload SoC.
It moves messages from a producer guest's TX ring into a consumer guest's RX ring without a copy through software.
The SoC carries one engine per 400 Gb/s port.
Each engine is one flat ASAP7 block of about 50,000 cells and 18 SRAM macros, clocked at 1.0 GHz at the SS corner (0.63 V, 100 C).

What is seen at the ports, in host memory and in the registers is specified in the Montserrat-MRE interface document.
This document gives the units, the pipeline, the memories, the clocks and the floorplan, and derives the main sizes and margins.

Message flow
------------

One message takes these steps:

#. The ring front end (``mre_rfe``) fetches a TX and an RX descriptor of one ring pair and allocates a reorder-buffer entry, in ring order.
#. The producer buffer IPA goes to the producer's translation unit (``u_tu_src``).
   The grant reference goes to the grant checker (``mre_gnt``), which sends the granted frame to the consumer's translation unit (``u_tu_dst``).
#. Results return out of order into the reorder buffer (``mre_rob``), which dispatches its head in order.
#. The payload mover (``mre_pm``) reads the source lines on the west port, realigns them and writes the destination lines on the east port.
#. After the payload's write response the completion unit (``mre_cpl``) writes both completion words and then posts the notifications.

A message with an error takes the same path through the reorder buffer but skips the payload mover.
It enters the completion queue already complete and retires in ring order.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Macros
   * - Ring front end
     - ``mre_rfe``
     - Doorbells, round-robin scheduler over a 64-bit pending map, descriptor fetch in sixteen overlapping turns, ROB allocation, indirect context access
     - ``ctx``
   * - Translation, producer and consumer
     - ``mre_tu`` (``u_tu_src``, ``u_tu_dst``)
     - Two-way TLB, walk cache, 16 walks in flight with request merging, a park of ``ROB_DEPTH`` lookups, invalidate
     - ``tag0``, ``tag1``, ``dat0``, ``dat1``, ``wc`` each
   * - Grant checker
     - ``mre_gnt``
     - Two-way grant cache, grant check, miss fetch, invalidate
     - ``gc0``, ``gc1``
   * - Reorder buffer
     - ``mre_rob``
     - ``ROB_DEPTH`` entries, records in the macro, results in flops, in-order dispatch
     - ``rob``
   * - Payload mover
     - ``mre_pm``
     - Payload read and write issue, staging credits, byte rotator, staging FIFO, merge and strobes
     - ``stg_b0_lo``, ``stg_b0_hi``, ``stg_b1_lo``, ``stg_b1_hi``
   * - Read master
     - ``mre_rdm``
     - AR arbitration, west input register, R broadcast
     - 
   * - Write master
     - ``mre_wrm``
     - AW and W arbitration, east output and skid registers, B demultiplexing
     - 
   * - Completion
     - ``mre_cpl``
     - In-order completion queue, merged write-backs, notifications, error events
     - 
   * - Registers
     - ``mre_csr``
     - AXI4-Lite slave on ``lite_clk``, register map, commands to the core
     - 

Records between the units are packed structures of the package ``mre_pkg``.
Every top-level port is registered in the unit that owns it, next to its pin.
No path runs from an input port to an output port.

Reorder buffer
^^^^^^^^^^^^^^

``ROB_DEPTH`` is even and lies between 32 and 96.
It is chosen after the first synthesis so that the synthesized netlist comes nearest 50,000 logic cells.
Miss cover is ``ROB_DEPTH`` x 4 cycles, since the workload moves one message every 4.5 cycles and an entry must outlive one miss.
The full rate holds for misses that return within the cover.
A grant miss followed by a walk of the consumer's tables counts as two misses, and their latencies add, because the consumer's lookup starts from the granted frame.

The ``rob`` macro holds two 128-bit records in each 256-bit word.
The macro has no write mask.
Each word is therefore written once, when its odd entry is allocated, together with its even entry, which a 128-bit register holds since the previous allocation.
An even entry whose word is not yet written dispatches from that register.
No entry is lost to the pairing, so the miss cover stays ``ROB_DEPTH`` x 4 cycles.

Lookahead
^^^^^^^^^

While the oldest message waits for a miss, the messages behind it go on with their descriptors, lookups and misses.
Each store that holds them on the way is sized so that the ROB fills before it does.

- The park of a translation unit holds the lookups that wait for a walk, the one that started the walk included. It holds ``ROB_DEPTH`` lookups, one entry for each ROB tag. A message makes at most one lookup in each unit, and only while it holds a ROB entry, so the entry of a lookup's tag is free when it parks, and the park holds a lookup for every message in the ROB.
- The grant checker holds ``ROB_DEPTH`` waiters on its fetches, one entry for each ROB tag, for the same reason.
- Each park entry keeps a done bit: set when its slot's last table entry arrives, or taken from its slot when the lookup parks. A slot stays done while a lookup is parked on it, so the bit equals the slot's state, and an assertion holds that. The release then starts from flops, not from a 16:1 read of the slot states.
- The walker's 16 walk slots take the walk-cache port and the AR register in round robin (``mre_rr_pick``). The pick is one-hot: a registered mask of the slots after the last pick stands for the pointer, the first request at or after it wins, and the pick reads the slot's page and table bits by AND-OR. Each slot's entry index is chosen by its own level ahead of the pick. The late pick meets only the last gates of the read, as in 'On Using Machine Learning for Early Timing Estimation in Digital Design', Section 10.1.2, where the latest input of a mux tree goes to its last stage.
- The park and the waiters each release first the ready entry nearest the ROB head in ROB order (``mre_rob_order``): the entries at or after the head's tag, then those that wrapped round below it. The ROB dispatches in order, so the oldest lookup behind a miss holds every younger message, and a lookup passed by younger ones costs the whole ROB their cycles.
- The grant checker has 8 fetch slots, one for each ID of ``11_1ggg``, so a grant beat finds its slot from its ID. The beat's lane is held in a return stage, and the slot takes its entry from that stage one cycle after the beat. A lookup that misses joins the slot that already fetches its reference. A 4 KB frame takes 16 aligned 256-byte messages, so a new reference comes every 72 cycles at 4.5 cycles a message. A grant read of 256 cycles, the requirements' miss, then keeps four references in flight.
- The ring front end keeps 16 turns in flight in its fetch slots. With 240-cycle descriptor reads and no wait at the read arbiter, a turn's round trip from its start at the context port to the allocation of its first message is 251 cycles. That count includes the beat register, which holds a descriptor beat for one cycle before its slot is written. At 5.12 cycles a message that needs 50 messages in fetch, and 16 turns of up to four messages hold 64.
- The fetch slots are read through one-hot selects: the oldest slot's fields through a 16-bit register that rotates with the head pointer, its messages' fields through that register ANDed with the decoded message index, and the line of the next read through a register that rotates with the issue pointer. Each read is an AND-OR of the words. Indexed reads of 16 and 64 words mapped to mux trees of about twice the cells ('On Using Machine Learning for Early Timing Estimation in Digital Design', Section 10.1.2: the form of a mux tree in the RTL sets the cells and arrival times that synthesis gives).

The 16 fetch slots share the 8 descriptor read IDs ``11_0ttd``, with ``tt`` the slot modulo 4.
Slots issue their reads in order, TX before RX, and AXI4 returns the beats of one ID in issue order.
``mre_rfe_beat_slot`` counts the beats of each ID, so the k-th beat on ID ``tt`` belongs to slot ``tt`` + 4k modulo 16.

Translation hit
^^^^^^^^^^^^^^^

The request registers the index into ``tag0``, ``tag1``, ``dat0`` and ``dat1``.
In the macros' read cycle the tag compare of both ways, the permission check and the way select end in a register.
The four spare tag bits take part in the compare against an epoch that is constant 0 in this revision.
Every fill writes them as 0.
This keeps their read pins routed to the compare logic for the epoch change.

Invalidates
^^^^^^^^^^^

A write to SRC_INV, DST_INV or GNT_INV reaches its unit as a one-cycle command in ``clk``.
A translation unit then stops new walks, lets the walks in flight finish and fill, and clears the valid bits of all 256 sets of ``tag0``, ``tag1`` and ``wc``.
The grant checker stops new lookups, lets its fetches in flight fill, and clears one set or all 256 sets of ``gc0`` and ``gc1``.

TLB hits go on during a translation unit's drain, and a miss may still join a walk that started before the command.
A message allocated after the command can therefore take an old entry, up to the start of the sweep.
Its register must stay busy until that message's payload write has its response.
``mre_csr_drain`` holds busy from the command and takes a snapshot of the ROB's allocation count in every cycle up to the unit's last busy cycle, which is the cycle of the sweep's last write.
Busy falls when the completion unit's retire count has reached that snapshot.
A message allocated in the last busy cycle or later looks up only after the sweep.
The retire count includes messages that complete with an error and move nothing.
The grant checker accepts no lookup from the cycle after the command to the end of its sweep, so only a lookup in the command's own cycle can take an old grant, and the same rule covers it.

Table walks
^^^^^^^^^^^

Each walk slot keeps the read and write bits ANDed over the entries that it has read.
The walk cache stores that AND over levels 0 to 2 with each level-2 entry, in word bits 57:56, and a walk that hits starts from it.
The TLB stores the page's AND over all four levels.
A full walk, a walk-cache hit and a TLB hit therefore judge a page alike.
A translation fault found at a lower level is reported ahead of a missing permission above it.

Payload path
^^^^^^^^^^^^

The staging FIFO holds 128 beats in two banks.
Each bank is two macros (low and high 256 bits) of 64 beats.
Each beat is written to the bank that is not being read in that cycle, and a 1-bit bank tag per FIFO slot keeps the order.
When that bank is full, the beat is written to the bank being read, and the read waits one cycle.
The FIFO never holds more than 128 beats, so the bank being read then has a free slot, and no beat is lost.
This happens only when the FIFO is at least half full, so it costs no latency under the bound.

A payload read is issued within 256 read credits, taken for its whole burst at issue and returned beat by beat at the staging read.
The credits do not wait for staging room, because 128 beats over a 240-cycle read round trip would cap the rate at 266 Gb/s.
Instead ``axr_rready`` falls while the FIFO holds 124 beats or more.
Five more beats can still arrive after that count is seen: three in the rotator registers, one at the pins and one that the registered ``axr_rready`` admits.
The FIFO fills that far under W back-pressure and whenever W must carry more beats than R brings, as with a message whose destination spans more 64-byte lines than its source, and with the write-backs.
It drains to W without any R beat, so the stall cannot deadlock.

The payload mover keeps 64 burst records from read issue to the merge, and the completion queue keeps 112 messages from the reorder buffer to the payload B, with 32 descriptor line pairs and 32 write-backs waiting for their B.
At 4.5 cycles a message these cover a 240-cycle payload read, the mover and a 240-cycle payload B, and then a 240-cycle write-back B.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register at the end of the cycle
     - Place
   * - 0
     - West input register
     - West edge
   * - 1
     - Rotator levels of 32, 16 and 8 bytes
     - West region
   * - 2
     - Rotator levels of 4, 2 and 1 bytes, staging write register
     - Staging channel
   * - 3
     - Staging write
     - Macros
   * - 4
     - Staging read
     - Macros
   * - 5
     - Bank select, read register
     - Staging channel
   * - 6
     - Merge with the previous beat, strobes
     - East region
   * - 7
     - East output register
     - East edge

A beat is on the east pins 8 cycles after its R handshake, one under the bound of 9.
The rotator is a logarithmic shifter.
Its rotate amount comes from a per-burst queue and so arrives early, while the data arrive late.
Following 'On Using Machine Learning for Early Timing Estimation in Digital Design', Section 10.1.2, the mux levels are ordered so that the late data pass the fewest levels after their arrival.

Throughput
^^^^^^^^^^

A 64-byte aligned 256-byte message takes 4 payload beats on each port.
A TX and an RX descriptor beat serve four messages, so R carries 0.5 descriptor beats a message.
Four completion words of one ring and direction merge into one strobed write, so W carries 0.5 write-back beats a message.
That is 4.5 cycles a message, or 455 Gb/s of payload at 1 GHz.
400 Gb/s needs 5.12 cycles a message.
A message whose offsets are not 64-byte aligned takes 5 beats on a side, about 370 Gb/s at 256 bytes.

Completion errors
^^^^^^^^^^^^^^^^^

An error response to a payload write gives the message the status PAYLOAD_WRITE.
An error response to a write-back raises the error interrupt and suppresses the notifications of every word that the write-back carries.
Write-back B responses return in order, so the completion unit gives each one to the oldest write-back that has none, and keeps its error bit beside that write-back's notification count.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Macro
     - Words x bits
     - Content
   * - Ring front end
     - ``ctx``
     - ``fakeram7_64x256``
     - 64 x 256
     - Ring pair contexts
   * - Each translation unit
     - ``tag0``, ``tag1``
     - ``fakeram7_256x34``
     - 256 x 34
     - Valid, permission, IPA[47:20], 4 spare bits
   * - 
     - ``dat0``, ``dat1``
     - ``fakeram7_256x32``
     - 256 x 32
     - HPA[43:12]
   * - 
     - ``wc``
     - ``fakeram_256x64``
     - 256 x 64
     - Level-2 entries: valid, IPA[47:29], table HPA[43:12], 4 spare bits, read and write of levels 0 to 2
   * - Grant checker
     - ``gc0``, ``gc1``
     - ``fakeram_256x64``
     - 256 x 64
     - Cached grants
   * - Reorder buffer
     - ``rob``
     - ``fakeram7_64x256``
     - 64 x 256
     - Two 128-bit records a word
   * - Payload mover
     - ``stg_b0_lo``, ``stg_b0_hi``, ``stg_b1_lo``, ``stg_b1_hi``
     - ``fakeram7_64x256``
     - 64 x 256
     - Staging FIFO

All 18 are single-port macros of the kit, reached through the wrapper ``mre_sram``.
Read data arrive 218 ps after the clock in their only view, which is typical, so timing derates them by 10%.
Their pins lie on the left edge on M4 and need 50 ps of hold.
The project writes a simulation model for each shape, since the kit ships none for 64 x 256 and its other models OR their writes.

Clocks and reset
----------------

``clk`` runs at 1.0 GHz: 400 Gb/s over 512 bits is 781 MHz, plus 28% for descriptor, walk and completion beats.
``lite_clk`` runs at 500 MHz for ``mre_csr``.
Both come from one source with rising edges aligned at the ports, and are timed as synchronous clocks.
Register writes pass from ``lite_clk`` to ``clk``, and read data and the registered reset back, as ordinary single-cycle paths of ``clk``.
A pulse from ``clk`` to ``lite_clk`` is held for two ``clk`` cycles, so that either ``lite_clk`` phase sees it.

The clock tree of ``clk`` is built from its pin.
The macros' clock pins come off the net before the tree is built, so the tree builder makes no macro tree of its own.
After it, each macro gets one buffer beside its clock pin, fed from an ungated net of the register tree.
The net is chosen so that the macro's clock arrives about 50 ps (35 to 65 ps) ahead of the flops' mean at SS, so that the skew meets most of the macros' 50 ps input hold.
Hold buffers at the macro edges meet the rest at the FF corner.
Clock gates (``ICGx1`` with the test enable on ``scan_en``) are inferred in synthesis for every register group of 32 bits or more that shares an enable.
They are forced on during reset, since reset is part of every enable.
One synthesis gate can serve up to 578 registers spread over the die, such as a 512-bit stage.
After global placement each gate is cloned once for every group of at most 20 of its registers within 40 um, and the clone is placed at the group's centre (``ICGx5``).
The 305 synthesis gates become about 2,550.

Each gate then drives its registers directly, and the tree is built for the two clock nets only.
The gates are sinks of the register tree beside the ungated registers, so launch and capture branches part at the leaves and the 5% derate falls on the last stages only.
A gated register comes one gate delay (19 to 42 ps at SS) after an ungated one on a neighbouring leaf.
On each leaf net the flops that come more than 35 ps before the tree's 99.5th percentile go behind one buffer for every 10 of them, whose drive steps down while they stay early.
No balancing buffer drives another.
The ``lite_clk`` tree is balanced the same way and matched to the ``clk`` insertion within 30 ps.
Targets: skew among flops at most 40 ps, insertion at SS at most 350 ps.

``rst_n`` is synchronous to ``clk`` and already synchronized in the SoC.
Like every other input it is registered next to its pin, on ``clk``, in a register without a reset of its own.
Every unit takes its reset from that register, the ``lite_clk`` registers of ``mre_csr`` included.
Its output has a whole ``clk`` cycle to reach the reset flops across the block, not only the 420 ps inside budget of the pin.
Reset therefore starts and ends one ``clk`` cycle after ``rst_n`` does, and lasts as many cycles.
Only control state is reset.
Datapath registers are not.

Clock trunk
^^^^^^^^^^^

The tree above is the one of releases 1.0 to 1.1.
Its builder spends 8 to 9 levels between the pin and a clock gate, and the skew, the insertion and the ``lite_clk`` match missed the targets after routing.
The clock structure of the respin replaces the top of that tree with a trunk of our own (flow configuration ``flow/config_trunk.mk``), and the tree builder builds only the leaves below each tap.
The trunk replaces the released tree only once it meets the targets at global route; until then ``make`` builds the tree above.

The sinks are spread over the whole core except the two macro bands.

.. list-table::
   :header-rows: 1

   * - Sink
     - Count
     - Where
   * - Clock gate clones (``ICGx5``), each with at most 20 registers within 40 um
     - 2,548 on ``clk`` (21,629 flops), 4 on ``lite_clk`` (69 flops)
     - Beside their registers, over the whole core
   * - Ungated flops, spare flops included
     - 7,087 on ``clk``, 437 on ``lite_clk``
     - The same; the ``lite_clk`` flops in the CSR block under the north pins
   * - SRAM clock pins
     - 12 in the north band, 6 in the south band
     - On each macro's pin edge

Both clock pins lie on the north edge in the pin gap between the context macro and the consumer unit's tags, ``clk`` at x = 198.7 um and ``lite_clk`` at x = 199.2 um.

The structure, from the pin down:

#. Leaf buffers. Every group of at most 20 ungated flops within 40 um, cut as the clock gates' clones are, goes behind one ``BUFx4`` at its centre (549 on ``clk``, 33 on ``lite_clk``). Every flop then sits one cell below a leaf net, as a gated flop sits behind its gate, and the two kinds arrive within 7 ps of each other at the median. A clock gate with its enables tied high would match at every corner, but the timer takes its clock arc as disabled by the constant enable.
#. Taps. The 3,134 leaf drivers of ``clk`` are cut into 16 groups of equal count by halving each group across its longer side. Each group gets a tap buffer at its centre, which drives the net that the tree builder starts from (``clk_tap_0`` to ``clk_tap_15``).
#. Trunk. A root buffer stands under the pin. It drives a first node at the centre of the four quarter nodes, and each quarter node drives four taps from their centre. Root, nodes and taps are ``BUFx16f`` (SLVT), so the trunk has four cells from the pin to a tap's net. The trunk cells are dont_touch, so repair keeps their sizes and places.
#. Wires. Trunk nets are clock nets, routed on M5 to M7 like the rest of the tree, with a non-default rule of double spacing (0.048 um on M5, 0.064 um on M6 and M7) against coupling.
#. Leaves. The tree builder builds each tap's subtree with sink clustering (``BUFx12`` and ``BUFx16f``), and ``lite_clk``'s tree from its pin.
#. Tap trim. The first node's four branches differ in length (36 to 138 um), and the subtrees in depth. Each tap whose flops arrive on average more than 12 ps before the latest tap's gets one ``BUFx4`` at the head of its net, one a round. The window is about two thirds of the buffer's delay, so a trimmed tap does not pass the latest.
#. Leaf balancing, SRAM clocks and the ``lite_clk`` match follow as for the tree above: early flops behind one balancing buffer, each macro on an ungated net about 50 ps ahead of the flops' mean, and delay buffers at ``lite_clk``'s root up to ``clk``'s mean.

The tree stage estimates the clock wires with the mean of the M5 and M6 layer resistance and capacitance (15.6 ohm/um, 0.174 fF/um).
The platform's clock wire estimate (51.4 ohm/um) is made for clock nets on the lower layers, and it made a 100 um trunk branch cost 37 ps where global route's layers give about 12 ps.

Budget at SS per level, from the pin, with the placement estimate:

.. list-table::
   :header-rows: 1

   * - Level
     - Arrival at its output (ps)
     - Share of the 350 ps budget (ps)
   * - Root buffer under the pin
     - 30.1
     - 30
   * - First node, 110 um below the pin
     - 81.2
     - 50
   * - Quarter nodes
     - 127.5 to 150.5
     - 70
   * - Taps (before trim)
     - 159.3 to 192.3
     - 40
   * - Tree builder's leaves, at the clock gates' and leaf buffers' inputs
     - 276.8 to 320.4
     - 110
   * - Clock gates and leaf buffers, at the flops
     - 308.4 to 365.1
     - 50

The figures are those of run ``trunk-1`` at the tree stage.
The tree builder's leaves below a tap, 3 to 4 levels for about 200 sinks over a 50 by 80 um region, take the largest share, and they and the leaf drivers (21 to 49 ps) spread the arrivals most.
The SRAM clocks keep their rule: a buffer beside each macro's pin on an ungated net about 50 ps ahead of the flops' mean.
The ``lite_clk`` tree keeps its delay buffers at the root, matched to ``clk``'s flop mean at the tree stage.

Modes
^^^^^

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Conditions
   * - ``func``
     - ``clk`` 1.0 ns, ``lite_clk`` 2.0 ns
     - ``scan_en`` 0
   * - ``shift``
     - Both 10 ns
     - ``scan_en`` 1; the clock gates pass the clock through their test enable

Timing budgets
--------------

The setup budget of a ``clk`` path at SS is 1,000 ps less 30 ps of uncertainty, 970 ps, with 5% derates on cells and nets.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside budget
     - Inside budget
   * - ``axr_``, ``axw_``
     - 400 ps
     - 1,000 - 400 - 30 = 570 ps
   * - ``db_``, ``nt_``
     - 550 ps
     - 1,000 - 550 - 30 = 420 ps
   * - ``csr_`` on ``lite_clk``
     - 900 ps
     - 2,000 - 900 - 60 = 1,040 ps
   * - ``rst_n``
     - 550 ps
     - 1,000 - 550 - 30 = 420 ps

Every port is registered next to its pin, so each inside budget holds one register and the wire to the pin.
The translation hit has 240 ps of derated macro read, then compare and select, and is held to 600 ps so that at least 80 ps of slack at SS remain for the epoch match.

Floorplan
---------

The outline is a 1.6 : 1 rectangle, long side east-west, at 46% utilization of cells and macros over the core.
It was sized at the first synthesis, sized again for the RTL that was frozen, and is fixed from RTL freeze on: die 343.710 x 216.810 um, core 338.310 x 211.410 um.

* South band, west to east, the payload path.
  The ``axr_`` pins and input registers sit on the west edge, then the rotator.
  The four staging macros form a 2 x 2 block flush with the south edge in the centre.
  The west column is mirrored so its pins face east, the east column faces west, and a channel of about 30 um lies between them.
  Bit i of the write register drives both banks across the channel, and the bank-select mux for bit i sits between the two read pins.
  Merge, strobes, output and skid registers and the ``axw_`` pins lie east of the block.
* Beside the staging block in the south band: the producer's walk cache on the west side; ``gc0``, ``gc1`` and the consumer's walk cache on the east side.
  None of them is on a hit path.
* North band: ten macros flush with the north edge.
  Each translation unit's tags face one channel with the compare logic, and its data the next with the way select.
  The producer's four TLB macros sit in the north-west, the consumer's in the north-east, ``rob`` and ``ctx`` in the centre beside the gap for the ``db_``, ``nt_`` and ``csr_`` pins.
* Between the bands a logic belt of about 30 um carries the control flow.

The 14 macros outside the staging block do not fit in the north band.
With one edge of pins each, a channel serves two macros, and seven channels of 14 um or more come to about 300 um against a core about 285 um wide.
The walk caches and the grant macros therefore sit in the south band.

Power grid
----------

The grid is sized from the workload's power at TT.
Sign-off of run route-5 measured 150.4 mW, of which the macros draw 96.8 mW (50.8 mW by Liberty and the limits' 3 mW per 64 x 256 and 256 x 64 macro and 2 mW per 256 x 34 and 256 x 32 macro).
Over the 0.0745 mm2 die that is 2.0 W/mm2 and 215 mA on each rail at 0.7 V.
The macros are the dense part, so they get a grid of their own.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Area (um2)
     - Density (W/mm2)
     - Current a rail (mA)
   * - Cells
     - 53.6
     - 59,500
     - 0.9
     - 77
   * - All 18 macros
     - 96.8
     - 15,050
     - 6.4
     - 138
   * - One 256 x 32 macro
     - 4.8
     - 351
     - 13.7
     - 6.9

Feed points
^^^^^^^^^^^

The SoC feeds the block from bumps.
Each bump is a 16 um square pad, and each rail's bumps lie on a 43.2 um square pitch.
VSS bumps sit half a pitch off in x and y, so neighbouring bumps alternate between the rails 30.5 um apart.
The block is placed on the array with its first VDD bump at (10.8, 14.0) um and its first VSS bump at (32.4, 35.6) um, so every pad covers two M8 straps of its rail.
That gives 40 bumps a rail and 5.4 mA a bump.
A pad feeds every M9 strap of its rail under it, at each M8 strap of the rail that crosses it there.
That is six feed points a bump and 240 a rail.
``scripts/feed_points.tcl`` finds them in the floorplan database, and ``make feed-points`` prints them as sign-off's ``[power]`` sources.

Layers
^^^^^^

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch a rail (um)
     - Role
   * - M1, M2
     - east-west
     - 0.018
     - 0.54
     - Rails on the cell rows
   * - M5
     - north-south
     - 0.12
     - 5.4 (1.08 over macros)
     - Taps the rails, and the macros' M4 stripes
   * - M6
     - east-west
     - 0.288
     - 10.8
     - Ties the M5 straps together
   * - M7
     - north-south
     - pads only
     -
     - Via stacks from M5 to M8
   * - M8
     - east-west
     - 1.6
     - 10.8
     - Top grid, VSS and VDD as a pair 2.6 um apart
   * - M9
     - north-south
     - 1.6
     - 5.4
     - Top grid, bump landing and the block's pins

Each M8 pair sits in the 10.1 um gap between two M6 pairs, so the M6 pads of a stack never meet an M6 strap of the other rail.
M9 carries no signal, so its straps are as close as the 1.0 um spacing of wide M9 wires allows.
The grid takes 10.6% of the M2 track length, 0.5% of M3, 1.4% of M4, 12.6% of M5, 5.4% of M6 and 0.4% of M7 (run grid-1).

Via stacks
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Connection
     - Where
     - Cuts
     - Rule
   * - M1 to M2
     - along every rail
     - pdngen's default arrays
     -
   * - M2 to M5
     - every rail under every M5 strap
     - one cut a level
     -
   * - M4 to M5
     - every macro stripe under every macro M5 strap
     - one cut
     -
   * - M5 to M8
     - every M5 strap under every M8 strap of its rail
     - up to six rows at a 0.078 um cut pitch
     - keeps the M6 pad under M6's 0.64 um width limit and the cuts apart as the deck needs
   * - M8 to M9
     - every crossing of one rail
     - array at a 0.114 um cut pitch
     - cut spacing of the deck's V8 rule

Drop budget
^^^^^^^^^^^

The drop is held to 3% (21 mV) on each rail, and we aim for 2.4%.
The budget below counts sign-off's sheet resistances (0.4 ohm a square on M8 and M9, 0.46 on M5) and cut resistances (11.8 ohm on V4 and V5, 8.2 on V6 and V7).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Budget
   * - Bump pads to any point of the M8 and M9 mesh
     - 1 mV between bumps, 3 mV at the north-east corner, 22 um beyond the last VDD pad
     - 1.0% (7 mV)
   * - M8 to M5 over a 256 x 32 macro (32 stacks a rail), M5 strap between stacks
     - 2.1 mV
     - 0.6% (4.2 mV)
   * - M4 stripes and V4 inside a macro
     - 0.4 mV
     - 0.2% (1.4 mV)
   * - M8 to M5 and the M2 rails over cells at 0.9 W/mm2
     - 1.1 mV, and three times that in a dense cluster
     - 0.6% (4.2 mV)
   * - Total
     -
     - 2.4% (16.8 mV)

``make grid-drop`` checks the budget on a placed database before routing.
It scales one global activity until the cells draw the workload's power, adds the limits' macro power, feeds each rail at the generator's points and fails above 3%.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]``.
They are stitched by placement after global placement by the project's own script, since the flow's scan insertion fails on this kit.
Each ``DFFHQN`` flop becomes an ``SDFH`` flop, whose only output is inverted, so chains invert.
Chain 15 holds the ``lite_clk`` registers.
The other fifteen hold the ``clk`` registers, balanced in length.
Each of the fifteen runs west to east through a slab of the core, with the registers of one clock gate next to each other, so that most shift links see no skew.

Late changes
------------

Two functional changes follow netlist freeze.
The layout allows for both.

* Translation epoch: fills store the guest's 4-bit epoch in the spare tag bits, and a hit also needs the epoch to match.
  The spare read bits are already routed to the compare, and the invalidate's drain of walks in flight serves the epoch advance.
  The epoch advances when the drain ends, so no walk fills with a newer epoch than its own.
  Hits on the old epoch go on until then, so busy follows the sweep's rule with the advance in place of the sweep's end.
  ``mre_csr_drain`` takes its allocation snapshot up to the cycle of the advance, and busy falls when every message allocated before it has its payload B response.
  Every 16th invalidate flushes instead, and then the sweep's last write ends the snapshot as it does now.
* ROB-full flag: a sticky flag with an interrupt enable.
  The ROB's full signal exists, the interrupt registers have reserved bits that read 0, and ``nt_irq`` exists.

Each change is a script on the routed database, with at most 300 cells added or moved.

Revision A is the frozen design with the translation epoch.
Revision B is revision A with the ROB-full flag.
Their RTL and bench changes are patches in ``eco/`` (``epoch.patch``, then ``rob_full.patch``), and ``make rev-src REV=eco1`` or ``REV=eco2`` builds the patched sources in ``build/eco1/src`` or ``build/eco2/src``.
The frozen sources stay as they are, so that make rebuilds the frozen database.

Revision C is revision B with an invalidate-done interrupt and its own ID.
The layout did not plan for it, so it is made in metal only from the spare cells that revision B's database holds.
Its RTL patch is ``inv_done.patch`` and its model and bench patch ``inv_done_model.patch``, applied after the other two by ``make rev-src REV=eco3`` into ``build/eco3/src``.

Revision A: translation epoch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each translation unit keeps one 4-bit epoch register.
A unit translates for one guest only, so a register per unit is a register per guest.
SRC_INV advances the producer's epoch and DST_INV the consumer's.
The grant checker keeps no epoch, and GNT_INV works as in the frozen design.
The register sits in ``mre_tu_sweep``, which sequences the invalidate, and resets to 0.
The reset sweep clears every set, so no entry of an earlier epoch survives a reset.

.. list-table::
   :header-rows: 1

   * - Macro
     - Word bits
     - Content in revision A
   * - ``tag0``, ``tag1``
     - 33:30
     - Epoch of the fill
   * - ``wc``
     - 55:52
     - Epoch of the fill

Every fill writes the unit's current epoch into these bits.
A TLB way hits when its valid bit is set, its IPA[47:20] matches and its epoch equals the unit's epoch in the compare cycle.
A walk-cache entry hits under the same rule.
The four epoch bits are compared with a register that changes only at an advance, in parallel with the 28-bit IPA compare, so the hit stays in the tag macros' read cycle.

An invalidate starts as in the frozen design.
No new walk starts, and the walks in flight finish, fill their entries and deliver their results.
The epoch advances by one at the end of the cycle in which the drain ends, and no sweep follows.
That cycle is the unit's last busy cycle.
Every entry filled before it holds an older epoch and can no longer hit.

Every 16th invalidate of a unit flushes.
The epoch register is its own counter: an invalidate that starts while the epoch is 15 is the 16th since reset or since the last flush.
A write that is ignored because the unit is busy does not count.
Its drain ends as for any invalidate, and the sweep of the frozen design then clears all 256 sets of ``tag0``, ``tag1`` and ``wc``.
The flush is needed because entries of epoch 0 can still be valid.
The epoch stays 15 through the sweep and wraps to 0 at the end of the sweep's last write cycle, which is the unit's last busy cycle.
The wrap must not come at the end of the drain.
A lookup read in the drain's last cycle compares in the first sweep cycle, before its set is cleared, and with an epoch of 0 it would hit an entry filled before the first invalidate of the round.
Lookups and walk-cache reads wait during the sweep, so the first compare against epoch 0 reads cleared words.
Walks that wait in new slots start after the wrap and fill with epoch 0.

Busy follows rule R2 of the design review with the advance in place of the sweep's end.
``mre_csr_drain`` is unchanged.
It takes the allocation count in every cycle up to the unit's last busy cycle, and busy falls when every message allocated before that cycle has its payload B response or has completed with an error.
TLB hits on the old epoch go on during the drain, and every message that can take one is allocated before the advance.
A message allocated in the cycle of the advance or later reaches the compare stage three cycles later at the earliest, and compares with the new epoch.

No walk is in flight across an advance.
A walk in flight at the invalidate write finishes inside the drain and fills with the old epoch, so its entry hits no lookup after the advance.
Its result reaches only messages allocated before the advance, which busy waits for.
A miss during the drain either joins such a walk or takes a new slot.
A new slot waits until the advance, reads the tables as software has left them, and fills with the new epoch.
A fill therefore always carries the epoch in which its walk started.
The walk cache is read only while walks may start, so no walk-cache read is in flight across an advance either.
A TLB lookup read in the cycle of the advance compares with the new epoch and misses on the old entries.
On the 16th invalidate, a lookup read in the drain's last cycle compares with epoch 15 and can hit an entry of epoch 15.
Its message is allocated before the unit's last busy cycle, so busy waits for it as for any hit on the old epoch.

New registers: the epoch of each unit, 8 flops in all on ``clk``.
They join existing ``clk`` leaves and scan chains beside the TLB compare logic.

Each unit grows by about 53 cells, about 106 in all, within the ECO's 300.
``eco/unit_cells.sh`` maps each changed module alone to Yosys' generic gates:

.. list-table::
   :header-rows: 1

   * - Module
     - Frozen
     - Revision A
   * - ``mre_tu_sweep``
     - 39 cells, 12 flops
     - 54 cells, 16 flops
   * - ``mre_tu_lookup``
     - 2,935 cells
     - 2,964 cells
   * - ``mre_tu_walker``
     - 9,784 cells
     - 9,206 cells

The walker's change is four XNOR gates in its compare and four AND gates on its write data, about 9 cells.
Its whole-module figure moves by 578 cells with the mapper's choices, so it is counted by hand.

The ``invalidate`` run covers revision A.
Phases D and E already show a message that hits an entry of the old epoch during the drain.
Phase F remaps a producer page X and a consumer page Y at every invalidate up to the 15th, and at epoch 5 it counts the table reads of a TLB hit on X and of a walk-cache hit on its neighbour.
Phase G writes the 16th invalidate of each guest while message Z walks both sides, after Z's producer walk has read the old level-2 entry.
The warm pages of phase A, whose epoch-0 entries of the old mapping are still cached, then must meet the new mapping.
Phase H resets the engine in a drain with walks in flight, and counts 16 invalidates again.
An advance on an idle engine must read busy 0 within 200 cycles, so a flush at the wrong count fails.
Phase I fills page P in epoch 0 and moves it at the first invalidate, which retires its old frame.
Fifteen advances follow, and a message on P is rung just before the 16th.
Ten tries step the doorbell against the write, at descriptor reads of 20 and 21 cycles, so that P's lookup is read one cycle before the start pulse, in it, one cycle after it (the drain's last cycle), or after the sweep.
Phase J resets the engine while a message that hit page Q's entry of the old epoch waits in a drain that a cold walk holds open.
Q's entry is of epoch 0, the epoch after the reset, and Q's next message must use the new frame.
It then resets the engine 150 cycles into the 16th invalidate's sweep, and counts 16 invalidates again.

Revision B: ROB-full flag
^^^^^^^^^^^^^^^^^^^^^^^^^

The reorder buffer is full in every ``clk`` cycle in which it holds ``ROB_DEPTH`` allocated messages that it has not yet dispatched.
``mre_rob`` already registers this as ``full``.
Revision B adds the flag IRQ_STATUS.rob_full (bit 1) and its enable IRQ_ENABLE.rob_full (bit 1), both in ``mre_csr_regs`` on ``lite_clk`` and both reset to 0.

``full`` passes through a second ``mre_csr_stretch``, which holds each ``clk`` cycle of it for two ``clk`` cycles.
A ``lite_clk`` edge comes at every second ``clk`` edge, so exactly one ``lite_clk`` edge sees a single cycle of full.
The flag is set at every ``lite_clk`` edge that sees the stretched signal.
It stays set until software writes 1 to bit 1 of IRQ_STATUS.
A write of 0 to the bit leaves it as it is, and bit 0 is cleared or kept on its own.
When a clearing write and the stretched signal meet at one ``lite_clk`` edge, the set wins and the flag stays set, as bit 0 does with an error event.
A full ROB during the clearing write therefore leaves the flag set.

``nt_irq`` is the OR of both bits of IRQ_STATUS ANDed with IRQ_ENABLE, registered on ``clk``.
Setting the enable while the flag is set raises ``nt_irq``, and clearing either one lowers it.
Reset clears the flag and the enable.

New registers: the stretcher's two flops on ``clk`` beside the CSR block, and the flag and the enable on ``lite_clk`` in chain 15.

``mre_csr`` grows from 1,624 to 1,646 cells, 4 of them flops (``eco/unit_cells.sh``).

The ``rob_full`` run covers revision B.
In the first full round software clears the flag while the stalled east port holds the ROB full, and the flag stays set.
It then sets the enable while the flag is set, and ``nt_irq`` rises.
After each round has drained, a clearing write clears the flag and lowers ``nt_irq``.
A last full round is cut by a reset while the flag and the enable are set, and both read 0 after it, with fewer messages than the ROB holds.
The model knows the flag only where the case fills or empties the ROB, and the bench compares the bit only there.
Twelve more rounds of 52 messages fill the ROB, and the clearing write follows the east port's release by 22 to 33 cycles.
Messages left waiting fill the ROB again for a cycle or more after the release, so the clearing ``lite_clk`` edge moves across the last full cycle.
Up to a lead of 30 cycles the flag must stay set, and at leads 29 and 30 the clearing edge is the last one that sees full.
A flag that lets the clear win reads 0 at those two leads.

Revision C: invalidate-done interrupt
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Revision C adds IRQ_STATUS.inv_done (bit 2) and its enable IRQ_ENABLE.inv_done (bit 2), and changes the ID to 0x4D524503.
The flag tells software that an invalidate has ended, so that it need not poll busy.
Everything else is as in revision B, and the interface gives the rules at the ports.

The change is made in metal only.
Spare gates and spare flops that sit in revision B's routed database take the new logic, and only wires and vias change.
No cell is added or moved.
Every spare flop is a scan flop whose clock pin sits on a ``clk`` leaf, and there is no spare flop on ``lite_clk``.
The flag and its enable are therefore ``clk`` registers, although they sit beside the ``lite_clk`` registers of the register block.
The RTL describes exactly the registers that the metal change builds, so that sign-off pairs them with the netlist's.

New registers, all on ``clk`` in ``mre_csr`` (in ``mre_csr.sv`` itself, so that their names stay flat):

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Next state
     - Synthesis name
   * - ``irq_inv_done_status``
     - 0
     - 1 when a busy bit falls; else 0 when ``inv_done_clear_armed`` is 1 and ``inv_done_event_seen`` is 0; else held
     - ``u_csr.irq_inv_done_status$_SDFFE_PN0P_``
   * - ``irq_inv_done_enable``
     - 0
     - ``write_data[2]`` on a write to IRQ_ENABLE with ``write_strb[0]`` set, in its second ``clk`` cycle; else held
     - ``u_csr.irq_inv_done_enable$_SDFFE_PN0P_``
   * - ``write_seen``
     - none
     - ``write_valid``
     - ``u_csr.write_seen$_DFF_P_``
   * - ``inv_done_event_seen``
     - none
     - ``inv_done_event``, the OR of the three falls
     - ``u_csr.inv_done_event_seen$_DFF_P_``
   * - ``inv_done_clear_armed``
     - none
     - a clearing write in its first ``clk`` cycle (``write_seen`` 0)
     - ``u_csr.inv_done_clear_armed$_DFF_P_``

The synthesis names are those of ``make rev-synth REV=eco3``, and the metal change gives them to the spare flops that it uses.
Every other flop keeps the name that it has in revision B's synthesis.

A clearing write is a write to IRQ_STATUS with ``write_strb[0]`` and ``write_data[2]`` set.

The flag follows the held busy of each ``mre_csr_drain``, which is the bit that SRC_INV, DST_INV and GNT_INV read.
``mre_csr_drain`` now brings out ``busy_next``, the D input of ``busy`` with its reset included.
A fall is ``busy & ~busy_next``, and the OR of the three falls sets the flag at the same edge at which busy falls.
A read takes busy and the flag through the same read multiplexer into the same ``csr_rdata`` register, and both are ``clk`` registers that change at that edge.
So no read finds busy 0 while the flag is still 0, unless software has cleared the flag since the fall.
Reset forces ``busy_next`` to 0, so a reset during an invalidate also makes a fall, but the flag's own reset wins at that edge.

``nt_irq`` becomes ``irq_error_status & irq_error_enable | irq_rob_full_status & irq_rob_full_enable | irq_inv_done_status & irq_inv_done_enable``, still registered on ``clk``.

The busy bit of an invalidate register falls when its unit has ended the drain and any sweep and ``waiting`` is 0, that is when ``retire_count`` has reached the snapshot of ``alloc_count``.
``mre_wrm`` registers the B channel, so a payload B handshake at edge X gives ``pay_b_valid`` in the cycle after X.
``mre_cpl`` retires the message in the cycle after that when it is at the head and both completion coalescers take its word at once, and ``retire_count`` counts it at edge X+2.
``waiting`` is 0 in the next cycle, and busy falls at edge X+3.
A coalescer that holds an older line which the word cannot join must first flush that line into the write-back register.
The retirement then waits while that register or the notice queue is full, or while the other coalescer flushes.
A coalescer is empty once its line has gone to the write-back register, which is before the line's AW at the port.
So when the write-backs of all older messages have had their AW handshake by edge X, the message retires at once and busy falls at X+3, as the interface states.

A message that completes with an error before its payload write takes no payload event.
It enters the completion queue with its error status, so ``head_known`` is 1 as soon as it is the head, and it retires in the next cycle when both coalescers take its word.
It becomes the head at the edge at which the message ahead of it retires (``head_load`` in the cycle of ``retire``), or, in an empty queue, one edge after ``cpl_take`` writes its entry.
``retire_count`` counts it at the edge that ends that cycle, and busy falls at the next edge, as for a message with a payload.

* Behind a message M whose payload B is at edge X, M retires at X+2 and the error message is loaded into the head at that edge, if ``cpl_take`` has written its entry by edge X+1.
  The reorder buffer passes it on once its last lookup result has arrived, and not before M's dispatch, so its entry is written in time when that result reached the reorder buffer before M's payload write.
  When its words join M's lines, ``merge_ok`` is 1 in both coalescers, so it retires in the next cycle, ``retire_count`` counts it at X+3, and busy falls at X+4.
  A word that opens a new line makes its coalescer flush M's line first, and that flush waits for the write-back register.
  Both coalescers cannot flush in one cycle (``rx_grant`` needs ``tx_request`` 0), so a message that opens new lines in both directions retires later.
  It never retires earlier, because it is not the head before X+2.
* In an empty queue the entry is written at edge t, the message is the head from t+1, it retires in the cycle that ends at t+2, and busy falls at t+3.
  ``drain`` is then 1, since the head and the queue are empty and the reorder buffer offers nothing, so both coalescers request a flush.
  The TX line wins and sets ``wb_valid`` at t+3.
  ``mre_wrm`` grants the write-back's AW in the next cycle (``wb_aw_grant``, with room in the W order queue and the AW skid register empty), and the AW pin register raises ``axw_awvalid`` at t+4.
  With ``axw_awready`` 1 the handshake is at edge A = t+5, so busy falls at A-2.
  The write-back register is free only when no older write-back waits for its W beat, which is why the interface asks that no other write-back wait for its AW or W handshake.
* A word leaves its coalescer in its retirement cycle at the earliest, when it merges into a line that flushes in that cycle because the line has expired.
  ``wb_valid`` then rises at the retirement edge, ``axw_awvalid`` one edge later at the fall's edge F, and the handshake comes at F+1 or later.
  So the AW handshake of any write-back that carries the word is at least one edge after the fall.

The reorder buffer passes such a message on when its last lookup result arrives, through the translation unit or the grant checker and the dispatch register.
The interface gives no edge from the R beat that carries that result, so it states the fall against the write-back's AW instead.

How the ``clk`` registers meet the ``lite_clk`` registers
  ``write_valid`` is ``aw_held & w_held``, two ``lite_clk`` registers of ``mre_csr_axil``.
  It lasts exactly one ``lite_clk`` cycle, which is two ``clk`` cycles, because both held bits are ANDed with ``~write_valid`` for the next cycle.
  Two writes are never in consecutive ``lite_clk`` cycles.
  ``csr_awready`` and ``csr_wready`` are registered from ``~bvalid_next``, which is 1 in a write's cycle, so no address or data is taken at the end of the cycle after a write.
  A new write therefore starts three ``lite_clk`` cycles after the last at the earliest, and only once the last one's B handshake is done.
  ``write_seen`` is ``write_valid`` one ``clk`` cycle later.
  In the first ``clk`` cycle of a write it holds the last ``clk`` cycle of the previous ``lite_clk`` cycle, in which there was no write, so it is 0, and in the second cycle it is 1.
  It needs no reset, because ``write_valid`` is 0 from the first ``lite_clk`` edge of a reset.

  The flag and the enable take a write in its second ``clk`` cycle only, at the ``lite_clk`` edge at which ``csr_bvalid`` rises and bits 0 and 1 take it.
  A read with the same edge then returns all three bits as they were, and ``nt_irq`` follows one ``clk`` edge later for every bit.
  ``inv_done_clear_armed`` holds the clearing write's decode of the first cycle for the second.
  It keeps the ``lite_clk`` decode on a path to a register, apart from the late paths from the busy D nets to the flag.
  ``inv_done_event_seen`` holds the falls of the first cycle.
  A fall in the first cycle sets the flag at the middle edge of the write, and ``inv_done_event_seen`` keeps the clear from undoing it at the last.
  A fall in the second cycle meets the clear at the same edge, and the set wins.
  A fall in either cycle therefore leaves the flag set, as an event in the write's ``lite_clk`` cycle leaves bits 0 and 1 set.
  ``inv_done_event_seen`` needs no reset, because only a write reads it, and ``inv_done_clear_armed`` none, because ``write_valid`` is 0 in reset.

  IRQ_STATUS[2] and IRQ_ENABLE[2] join the read multiplexer of ``mre_csr_regs``, which also brings out its decodes ``write_irq_status`` and ``write_irq_enable`` for the new registers.
  ``csr_rdata`` samples bit 2 at the end of the read's ``lite_clk`` cycle, so a read returns the flag and the enable as they are after the ``clk`` edge before that.

  The paths between the new ``clk`` registers and the ``lite_clk`` registers are ordinary single-cycle paths of ``clk``, timed as they are, by the plan's rule for paths between the register block and the core.
  Both clocks come from one source and every ``lite_clk`` edge is a ``clk`` edge, so such a path is captured one ``clk`` cycle after its launch, with the SDC's 60 ps of setup uncertainty between the clocks.
  There is no multicycle path and no synchroniser, and none is needed.
  The paths are:

  * ``lite_clk`` to ``clk``: ``write_valid``, ``write_addr``, ``write_data[2]`` and ``write_strb[0]`` to ``inv_done_clear_armed``, ``irq_inv_done_enable`` and ``write_seen``.
  * ``lite_clk`` to ``clk``: each invalidate command toggle of ``mre_csr_regs`` to ``irq_inv_done_status`` and ``inv_done_event_seen``. ``busy_next`` contains the command crossing's ``starting``, the XOR of the toggle with its ``clk`` copy.
  * ``clk`` to ``lite_clk``: ``irq_inv_done_status`` and ``irq_inv_done_enable`` to ``csr_rdata[2]``.
  * Within ``clk``: ``busy``, ``busy_next``, ``inv_done_clear_armed`` and ``inv_done_event_seen`` to ``irq_inv_done_status``, ``write_seen`` to ``inv_done_clear_armed``, ``busy`` and ``busy_next`` to ``inv_done_event_seen``, ``write_seen`` to the flag and the enable, and the flag and the enable to ``nt_irq``.

  The ``lite_clk`` tree arrives 40.8 ps after ``clk`` at SS and 23.8 ps after it at FF (``so-rev2``).
  A ``lite_clk`` to ``clk`` path therefore loses that much of its setup time, and a ``clk`` to ``lite_clk`` path loses it from its hold time.
  Revision B's database has +1.8 ps of setup slack at SS (``so-rev2``), the metal change cannot resize a cell, and its only delay cells are the spare ``BUFx4``.
  The change also loads existing nets: the three busy D nets and the busy outputs, the command toggles, revision B's decodes of the IRQ_STATUS and IRQ_ENABLE words, ``write_valid``, ``write_data[2]``, ``write_strb[0]``, the D net of ``nt_irq`` and the read multiplexer of ``csr_rdata[2]``.
  The layout run must show setup and hold at SS, TT and FF on every new net and on every net that gains a load.

The ID constant becomes 32'h4D52_4503, so bit 1 of a read of word 0x000 changes from 0 to 1.
ID[31:8] stays the engine identifier 0x4D5245, and ID[7:0] is the version, 0x03.
The base and revisions A and B all read 0x4D524501.

In Yosys' generic gates ``mre_csr`` grows from 1,646 to 1,665 cells (``eco/unit_cells.sh``), of which 3 checks and 3 flops belong to the assertions, which the flow's synthesis drops.
The flow's synthesis of revision C adds five flops to revision B's; the clean run's `rev-synth` gives its cell count.

The RTL patch changes three files of revision B:

* ``mre_csr.sv``: the five registers, the falls, the clear of the second cycle and the new ``nt_irq``.
* ``mre_csr_drain.sv``: ``busy_next`` as an output, and an assertion that it equals the D input of ``busy``.
  ``busy_next`` is written as gates apart from the register's own priority chain.
  Taken from that chain, the D net would gain a second load, synthesis would no longer fold the reset and the hold into ``busy``, and the flop would lose its revision B name (``u_csr.src_inv_held_busy$_SDFFE_PN0P_`` would become ``$_DFF_P_``).
* ``mre_csr_regs.sv``: the ID, bit 2 of the two read words, and the write decodes as outputs.

Spare cells
  The metal change reuses revision B's decodes of the IRQ_STATUS and IRQ_ENABLE words, for writes and for reads, and its ``write_valid`` gate.
  The fall needs the inverted output of each busy flop and the net on its D pin.
  Revision B's final database holds 719 unused spare gates and 149 unused spare flops, after revision B's edit took 45 (``rev-2``).
  ``eco/eco3.tcl`` takes each gate from the unused spares of its type nearest to its inputs' drivers, within 60 um, and stops if there is none; each register takes the unused spare flop nearest to the place given below.
  In run ``clean-1e`` it used 35 gates and 5 flops:

  .. list-table::
     :header-rows: 1

     * - Function
       - Spares
       - Place and reason
     * - ``irq_inv_done_status``, ``inv_done_event_seen``
       - 2 ``SDFH``
       - By the three drain flops, about (184, 152) um, because the fall is decoded from their D nets, which arrive late (165 to 190 ps of setup slack before the change)
     * - Falls, their OR, the flag's next state with reset
       - 2 ``OAI22``, 3 ``NOR2``, 1 ``OR2``
       - By the drains. The two ``OAI22`` take the busy QN and D nets directly, so the flag's D pin is three gates from the D nets
     * - ``write_seen``, ``inv_done_clear_armed``, ``irq_inv_done_enable``
       - 3 ``SDFH``
       - By the register block's write decode, about (199, 209) um
     * - Clearing write, armed clear, enable load
       - 2 ``NOR2``, 3 ``AND2``, 1 ``AOI22``, 2 ``INV``
       - By the write decode; only the armed clear's register output travels to the drains
     * - Read of bit 2
       - 1 ``AOI22``, 1 ``AND2``, 1 ``OR2``, 2 ``BUF``
       - The two buffers keep the ``clk`` to ``lite_clk`` read path off the ``csr_rdata`` capture edge at FF
     * - ID bit 1
       - 1 ``AND2``, 1 ``NAND2``, 1 ``NOR2``, 1 ``OR2``
       - Beside the read address registers
     * - ``nt_irq``
       - 2 ``OR2``, 1 ``NOR2``
       - Beside the ``nt_irq`` register
     * - Scan out of each new flop
       - 5 ``BUF``
       - A buffer between the flop and the next flop of its chain holds the shift path off that flop's clock
     * - Scan in of four new flops
       - 4 ``BUF`` (1 in the CSR clusters, 3 in the ROB clusters)
       - A repeater within 60 um of the tap's hold buffer drives the long wire to the flop; the fifth tap has no spare buffer within reach

  The five new flops join five of the eight shortest ``clk`` chains (1,904 flops), one to a chain, by metal, so that every ``clk`` chain holds 1,904 or 1,905 flops.
  A flop joins only at a scan-only net: an SI net whose one load is that SI pin, driven by a hold buffer of the chain.
  A tap on a flop's QN would load a functional net with a long branch; in run ``clean-1e`` such a tap cost 7.0 ps of setup at SS on ``u_pm.u_issue.credits[5]``.
  The chains are chosen together, for the least longest detour: 160.1 to 216.0 um in run ``clean-1e``.
  Each new flop takes the scan enable leaf of the nearest chain flop.
  The detours slow only the shift, which runs at 100 MHz.
  After the change the CSR clusters keep 9 ``AND2``, 13 ``NOR2``, 14 ``OR2``, 20 ``NAND2``, 25 ``INV``, 17 ``AOI22``, 18 ``OAI22``, 20 ``XOR2``, 14 ``BUF`` and 33 ``SDFH``.
  The spares served the change, so no type ran short.
  The next derivative's spare plan should still hold spare flops on ``lite_clk``, so that a register change can stay on the register block's own clock, and a few three-input gates, which would have saved two levels on the flag's path.
  It should also hold spare buffers beside every unit's flops, not only in the CSR, ROB and TLB clusters: the shortest chains pass 160 um or more from the CSR spares, and one of the five taps had no spare buffer within 60 um.

Protocol models
---------------

Two small Murphi models check the ordering rules before and beside the RTL.
``make model`` runs them with Rumur, outside CI.

``model/murphi/rob_pairs.m`` models a reorder buffer of 4 entries whose records share 2 macro words without a write mask.
It checks that every dispatched record is the one allocated to its entry.
With the write at the odd allocation it explores 70 states and finds no error.
With the first plan's whole-word write at every allocation it fails in 14 states: the design review's finding O1.
The model had to decide where an entry's record lives between its allocation and its word's write.
An even record lives in the register until its odd partner is allocated, and the odd half of a word stays valid while its even partner is allocated again.

``model/murphi/ring_order.m`` models one ring of 2 slots: doorbells, a context flag write by software, fetch, payload, write-back, B response and notification.
It checks that no descriptor is fetched twice or before it is posted, that the head never passes the tail, that a notification never precedes its completion word in memory, and that nothing deadlocks.
With an atomic masked context write and notifications after the write-back's B it explores 186 states and finds no error.
A whole-word write-back of a context read earlier fails with a descriptor fetched twice (finding L5).
A notification after the payload B alone fails with a notification ahead of its completion word (finding O4).
The model leaves out multiple rings, the merge of completion words and errors.
Each counterexample has a bench run: ``ringwrap_rob`` and ``rob_full`` for O1, ``csr`` for L5, and the notification check of every run for O4.
