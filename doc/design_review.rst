Design review
=============

The plan was reviewed before any RTL by reading it against the requirements.
Each finding below has a failing case, the fix taken into the plan, and the run that covers it.
A finding stays open until its run passes.
The status column names the run that closed it. Runs are listed in the run table.
Rows R1 to R6 come from a second review, which read the plan against the requirements.
Rows E1 to E4 come from a review of the plan for the two late changes, revisions A and B.
Row E5 compares what software can read in the base and both revisions.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - ROB full at depth 64 with the head on entry 37: allocating entry 36 wrote word 18 whole, and entry 37 took a stale record.
     - High
     - Each word is written once, at its odd entry's allocation, with the even record from a register; a lone even entry dispatches from that register.
     - Bench runs ``rob_full``, with its stale-pair phase, and ``ringwrap_rob``
     - Closed, ``so_bench``: in the stale-pair phase of ``rob_full`` an even entry is allocated again before the record of its odd neighbour is read, and every message is checked at the ports. With the old whole-word write ``rob_full`` fails with 205 bytes differing, and the other runs pass (``build/o1_old``). The phase meets that cycle at 2 of its 14 offsets on this RTL ('Montserrat-MRE verification', Known weaknesses)
   * - O2
     - A grant revoked and granted again on another frame still hit in the cache, and the payload went to the old frame.
     - High
     - Grant invalidate register, one reference or all, with the drain rule of L2.
     - Bench run ``grants``
     - Closed, ``bench-2``
   * - O3
     - The east port needed 6 beats a message, 341 Gb/s, with separate completion writes.
     - High
     - Turns of up to four messages; completion words of one line merge into one strobed write.
     - Bench run ``workload``: ``payload_gbps``, ``w_beats_per_message``
     - Closed, ``bench-2``: 441.70 Gb/s, 4.50 W beats a message
   * - O4
     - A notification came before its completion word was visible.
     - Medium
     - A notification waits for the B of its write-back.
     - Bench notification check, every run
     - Closed, ``so_mut2``: the check fails on a completion unit whose notices skip the wait for B (``backpressure`` at cycle 706)
   * - O5
     - A realigned message stalled the staging read and later beats took 10 cycles.
     - Medium
     - The 9-cycle bound applies to beats that find the engine empty and W ready; others are measured. A holding register takes the extra beat.
     - Bench latency check, every run; ``misaligned``
     - Closed, ``bench-2``: 9 cycles at most in every run
   * - L1
     - Same fault as O1, from the fill side: message 31 moved twice and 33 was lost.
     - High
     - As O1.
     - Bench runs ``rob_full`` and ``ringwrap_rob``
     - As O1
   * - L2
     - A walk returning after an invalidate sweep filled a stale mapping.
     - High
     - An invalidate stops new walks, drains those in flight, then sweeps; busy until older messages have their B.
     - Bench run ``invalidate``
     - Closed, ``bench-2``
   * - L3
     - One bad descriptor hung all 64 rings; an SLVERR on a payload beat left W with undefined data.
     - High
     - Errored messages enter the completion queue complete; W beats after an R error carry strobe 0.
     - Bench run ``faults``
     - Closed, ``bench-2``
   * - L4
     - Cache valid bits survived reset and an old guest's entries hit.
     - High
     - A 256-cycle sweep after reset; ``db_ready`` stays 0 until it ends.
     - Bench run ``reset``
     - Closed, ``bench-2``
   * - L5
     - A context read-modify-write by software undid the engine's head update.
     - High
     - Indirect access with a byte-lane mask, merged by the ring front end in one atomic read-modify-write.
     - Bench run ``csr``
     - Closed, ``bench-2``
   * - B1
     - Staging bank conflicts cut the rate to 389 Gb/s and broke the latency bound.
     - High
     - Each beat goes to the bank not being read; a bank tag per slot keeps the order.
     - Bench run ``workload``; latency check
     - Closed, ``bench-2``
   * - B2
     - The north band could not hold 14 macros: seven channels need about 300 um of a 285 um core.
     - High
     - Walk caches and grant macros move to the south band; ten macros in the north band.
     - Floorplan run, macro placement and congestion map
     - Closed, ``grt-3``: ten macros in the north band and eight in the south band on the frozen RTL's outline, global route without overflow (22.9% of the tracks)
   * - R1
     - R beats every second cycle, each beside a read of bank 0, fill bank 1 alone; a W stall then refills the FIFO to 128 with bank 1's run at its head, and a new beat meets bank 0 full while bank 1 is read.
     - High
     - None needed: such a beat goes to the bank being read, whose read waits one cycle; the FIFO never holds more than 128 beats, so that bank has a free slot. Assertions on full-bank writes, empty-bank reads and the beat count.
     - Bench run ``slow_payload``, staging phase; staging assertions
     - Closed, ``bench-5``: the clash occurs, no assertion fires, memory matches
   * - R2
     - A DST_INV drained a walk in flight while TLB hits went on. A message rung after the write hit the consumer page's old entry and then waited on a cold producer walk. Busy counted only messages older than the write, so it fell before that message wrote into the old frame. The producer unit had the same gap, and the grant cache one of a single cycle.
     - High
     - Busy holds until every message allocated before the unit's sweep ended has its payload B, for both translation units and the grant checker. The epoch advance of the first late change takes the same rule, with the advance in place of the sweep's end.
     - Bench run ``invalidate``, phases D and E; retired-frame check of every run
     - Closed, ``bench-inv-2``. The run failed in ``bench-inv-1`` with a write 218 cycles after DST_INV read busy 0. The grant cache's single cycle and the epoch rule have no run.
   * - R3
     - A 1,024-byte message into a 256-byte RX buffer at offset 0 of a granted frame passed the plan's grant check (offset plus length within 4 KB), and no listed error compared length with capacity, so 768 bytes past the buffer were overwritten.
     - High
     - None needed: status CAPACITY (TX length above the RX capacity) completes the message with an error and no write. The ring front end checks it at allocation.
     - Bench run ``faults``: capacity one byte short, and 768 bytes short inside a frame whose other bytes hold data
     - Closed, already handled: passes on the RTL before the R4 and R6 fixes (``so_walker_miss_only``) and after them (``so_fix``)
   * - R4
     - An upper table entry (IPA[29:21] level) with write 0 above leaves with write 1: a full walk could refuse the write, a walk-cache hit reads only the leaf and allowed it. The plan did not say whether upper permissions count.
     - High
     - Permissions are ANDed over all four levels. The walk cache keeps the AND of levels 0 to 2 in two spare bits, and a hit starts from it. A translation fault at a lower level is reported first.
     - Bench run ``faults``: producer level 2 without read, consumer level 2 and level 1 without write, each on a full walk and a walk-cache hit, a TLB hit, and controls with the other bit cleared; model hand test
     - Closed, ``so_fix``. Before, every such message wrote (``so_cases_before``); with the AND on full walks only, the three walk-cache hits still wrote (``so_walker_miss_only``)
   * - R5
     - 240-cycle payload reads: 128 staging credits held from AR to the staging read cap the rate at 266 Gb/s; 16 burst records and 24 completion-queue entries cap it lower. Measured 129.80 Gb/s with 20-cycle B responses and 98.74 Gb/s with 240-cycle ones.
     - High
     - 256 read credits that do not wait for staging room; ``axr_rready`` falls at 124 staged beats, which only W back-pressure reaches. 64 burst records; completion queue of 112 messages, 32 line pairs and 32 write-backs.
     - Bench run ``slow_payload``
     - Closed, ``bench-5``: 442.65 Gb/s and 444.06 Gb/s
   * - R6
     - A payload write answered SLVERR, and the plan's error list named no write response, so both guests saw a good completion. An error response to a write-back was not specified either, and its notification sent software to a word that may not be in memory.
     - High
     - A payload B error gives status PAYLOAD_WRITE. A write-back B error sets IRQ_STATUS.error and suppresses the notifications of every word that the write-back carries.
     - Bench run ``faults``: SLVERR and DECERR on a payload B, SLVERR on a TX write-back line, DECERR on an RX write-back line; model hand test
     - Closed, ``so_fix``. The payload part was already handled (``so_base``). Before the write-back fix, ring 2 TX and ring 3 RX each got 4 extra notifications and IRQ_STATUS read 0 (``so_cases_before``)
   * - E1
     - Revision A, 16th invalidate of a unit. A lookup of page P was accepted in the cycle of the unit's start pulse, so it read the tag macros in the drain's last cycle and compared in the first sweep cycle. The epoch had already wrapped to 0 and the set was not yet cleared, so P's entry from epoch 0, filled before the first invalidate, hit. The payload was read from a frame retired 15 invalidates earlier.
     - High
     - The epoch stays 15 through the 16th invalidate's sweep and wraps to 0 at the end of the sweep's last write cycle, which is the unit's last busy cycle.
     - Bench run ``invalidate`` of revision A, phase I: ten tries of a lookup of a moved page against the 16th invalidate's drain
     - Closed, ``so_eco1``. With the wrap at the drain's end, phase I fails at the two tries whose lookup is read in the drain's last cycle, with 2 payload reads of retired frames and 128 bytes differing (``build/evidence/wrap_unfixed``)
   * - E2
     - Revision A. SRC_INV written while STATUS.init_busy reads 1, then 16 more. The unit ignores the first write, so the flush comes on write 17, but the interface counted every write since reset that is not dropped by busy.
     - Low
     - The interface says that a write while STATUS.init_busy reads 1 does not start an invalidate and does not count.
     - Interface text. No stale entry results, because the post-reset sweep clears every set.
     - Closed in the interface. The count after such a write has no run
   * - E3
     - Revision B. One message waits in the ROB's dispatch register and 31 more are allocated. ``mre_rob.full`` stays 0, but the interface counted 32 messages not yet passed on and required the flag. Neither condition could be checked at the ports.
     - Low
     - The interface uses the specification's definition (allocated and not yet dispatched, one more message outside the count) and adds a port rule: the flag stays 0 while fewer than 32 messages are in flight between their descriptor R beat and their completion write-back.
     - Bench run ``rob_full`` of revision B: the flag is compared only where the case knows it, and it stays 0 after the reset with 12 messages
     - Closed, ``so_eco2``. The port rule is not checked as such
   * - E4
     - Revision B. The interface tied the edge of ``nt_irq`` to a register change, which is not seen at a port, so a testbench could not bound it.
     - Low
     - ``nt_irq`` changes at the first ``clk`` edge after the ``lite_clk`` edge at which the write's ``csr_bvalid`` rises. A set by the ROB reaches it at most 4 ``clk`` edges after full rises.
     - Bench run ``rob_full`` of revision B: ``nt_irq`` is compared 10 cycles after each write
     - Closed in the interface. The bench does not check the exact edge
   * - E5
     - Base, revision A and revision B. ID reads 0x4D524501 in all three, so software cannot tell them apart by ID ('Montserrat-MRE interface', Registers and Revisions). Revision B shows in IRQ_ENABLE: bit 1 (rob_full) reads back 1 after a write of 1 ('Montserrat-MRE interface', Revision B). In the base and revision A bits [31:1] are reserved and read 0 ('Montserrat-MRE interface', Registers). Revision A shows only in how long SRC_INV and DST_INV read busy. With no message and no walk in the engine, an invalidate that only advances the epoch reads busy 0 within 200 ``clk`` cycles, and the 16th stays busy about 256 cycles longer for its sweep ('Montserrat-MRE interface', Revision A), as every invalidate of the base does ('Montserrat-MRE specification', Invalidates). A busy time depends on traffic and polling, and measuring it costs an invalidate, so software cannot use it as an ID.
     - Low
     - Revision C gives the version field of ID a value of its own. The interface names ID's fields only as engine identifier and version, so revision C also gives the version field's bits.
     - Bench run ``csr`` of each configuration: ID reads 0x4D524501, and IRQ_ENABLE reads 0x1 after a write of 0xFFFFFFFF in the base and revision A, 0x3 in revision B
     - Open. Listed in this release, not fixed
