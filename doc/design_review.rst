Design review
=============

The plan was reviewed before any RTL by reading it against the requirements.
Each finding below has a failing case, the fix taken into the plan, and the run that covers it.
A finding stays open until its run passes.
The status column names the run that closed it. Runs are listed in the run table.
Rows R1 to R6 come from a second review, which read the plan against the requirements.
Rows E1 to E4 come from a review of the plan for the two late changes, revisions A and B.
Row E5 compares what software can read in the base and both revisions.
Rows E6 to E14 come from a review of revision C's specification against the requirements, worked through cases at the ports.
E6 to E9 are serious: an interrupt taken twice or lost, a condition that two implementations read apart at the ports, and timing that no port event fixes.
E10 to E14 are minor.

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
     - 256 read credits that do not wait for staging room; ``axr_rready`` falls at 124 staged R beats, under W back-pressure or while W carries more beats than R brings. 64 burst records; completion queue of 112 messages, 32 line pairs and 32 write-backs.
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
   * - E6
     - Revision C. IRQ_STATUS.error and IRQ_STATUS.inv_done are set, IRQ_ENABLE reads 0x4, and software writes 0x1 to IRQ_ENABLE with edge B, while a read of IRQ_ENABLE has the same edge R = B. Bit 2 takes the write at edge B-1 and bit 0 at edge B ('Montserrat-MRE interface', Revision C: invalidate-done interrupt, Timing at the ports). So ``nt_irq`` is 0 from edge B to edge B+1 and 1 again after it, although ``|(IRQ_STATUS & IRQ_ENABLE)`` is 1 before and after the write, and the read returns 0x0, a value that no write made. A probe of the register block with the three patches shows both (``build/revc_probe``: write edge 57, ``nt_irq`` 0 at edge 57 and 1 at edge 58, read data 0x00000000). An edge-triggered interrupt input then takes two interrupts for one write, and a level input sampled on a slower clock may or may not see the gap. Revision B's rule that a write changes ``nt_irq`` at the first ``clk`` edge after B no longer holds for bit 2, though the section says that everything else is as in revision B.
     - High
     - IRQ_ENABLE.inv_done loads only in the second ``clk`` cycle of the write (``write_seen`` 1), at edge B with bits 0 and 1. IRQ_STATUS.inv_done is cleared in that cycle too, unless a busy bit fell at the edge before: a new ``clk`` register without reset, ``inv_done_event_seen``, holds the falls for one cycle, and a fall at edge B still wins over the clear. Every bit of both registers now takes a write at edge B, a read with R = B returns the old word, and ``nt_irq`` follows at edge B+1. A fall at edge B-1 or B leaves the flag set, and one at B-2 or earlier is cleared. The interface's timing table, rules and edge cases say so, and the text on bit 2 acting one cycle early and on the one-cycle drop of ``nt_irq`` is gone. The change takes one more spare flop and about two more spare gates.
     - Bench run ``csr`` of revision C: with the error and inv_done flags set, IRQ_ENABLE is written 0x4, 0x1, 0x4 and 0, the second and third each with a read of IRQ_ENABLE at R = B. ``nt_irq`` is logged at every ``clk`` edge. It rises at B+1 of the first write, falls at B+1 of the last and does not change between, and each read returns the old word.
     - Closed, ``so_bench3`` (``build/so_bench3``), on the RTL with the registered clear. With the enable loaded in both ``clk`` cycles of the write, ``csr`` fails: ``nt_irq`` rises at B, and the reads at R = B return 0x0 and 0x5 (``build/bad/enable_early/csr.log``)
   * - E7
     - Revision C. GNT_INV waits for the payload B response of one older message, and IRQ_STATUS.inv_done is set by an earlier fall and enabled. The driver takes the interrupt, writes 0x4 to IRQ_STATUS and then reads GNT_INV, as the interface advises ('Montserrat-MRE interface', Revision C: invalidate-done interrupt, Normal operation). The fabric delivers the write's W six ``lite_clk`` cycles after its AW, so the read is served first. In the probe (``build/revc_probe``, with the message given by the allocation and retire counts) the GNT_INV write has edge B0 = 91, the read returns busy 1 at R = B0+16, busy falls at B0+24, and the clearing write with edge B0+26 clears the flag at B0+25. ``nt_irq`` falls at B0+26, later reads return busy 0 and IRQ_STATUS 0, and no interrupt follows, so the driver waits for an invalidate that has ended. The register block serves reads and writes on independent channels, and by the interface's own read rule this outcome is correct. The advice says only "then".
     - High
     - The interface's advice says that the driver issues its busy reads only after the clearing write's ``csr_bvalid``, so that R > B. It states that a read with R < B returns busy 1 for a fall at any edge from R to B-2, and that the clearing write then removes that fall's flag.
     - Bench run ``invalidate`` of revision C, phase O. GNT_INV of all has edge B0, and the clearing write has B = B0+266 with its W six ``lite_clk`` cycles after its AW. A read of GNT_INV issued with the AW has R = B-12 and returns busy 1. Busy falls at B0+260 (B-6), the flag then reads 0, and ``nt_irq`` falls at B+1 and stays 0. The same sequence with the read issued after ``csr_bvalid`` returns busy 0.
     - Closed, ``so_bench3``. The fall is an idle one, placed by the table of falls, and not one that waits for a message as in the probe. Changed copies of the case that expect busy 0 from the early read, or the flag kept, fail (``build/bad/cases``)
   * - E8
     - Revision C on revision A. After a reset, SRC_INV is written with edge B while a read of STATUS with R = B returns init_busy 1. The interface says that such a write starts no invalidate, does not count towards the 16th, and lets busy fall at B+3 ('Montserrat-MRE interface', Revision A: translation epoch, and Revision C: invalidate-done interrupt, Edge cases). The unit tests init_busy as it stands after edge B+1, in the cycle of its start pulse. A probe of ``mre_csr`` with the producer unit's ``mre_tu_sweep``, with the reset released in both ``lite_clk`` phases, gives the outcome (``build/revc_probe``). When the post-reset sweep ends at edge B or B+1, the write advances the epoch to 1 and busy falls at B+4. When it ends at B+2 to B+9, busy falls at B+3 and the epoch stays 0. An implementation that tests at edge B-1, as the interface does for an invalidate register's own busy, drops both writes. The flag's edge and the count of 16 then differ at the ports, and the flush, with its 256 extra busy cycles, comes on a different write. GNT_INV written during the sweep is not dropped, because the grant checker queues it behind the post-reset sweep, and the interface gives no fall edge for it. The edge case "Reset during an invalidate" says that the flag stays 0 after reset until a write starts an invalidate, which Normal operation contradicts for a write during the sweep.
     - High
     - The interface states the condition at the edges. The post-reset sweep ends at edge E = H+256, H being the first ``clk`` edge that finds ``rst_n`` high. A write to SRC_INV or DST_INV with edge B is dropped when E is B+2 or later, which is when a read of STATUS with R = B+2 returns init_busy 1, and its busy falls at B+3. When E is B or B+1, the write advances the epoch and busy falls at B+4, although a read with R = B returns init_busy 1. GNT_INV during the sweep starts an invalidate that waits for the sweep's end, and busy falls at the later of B+5 and E+3 for one reference, and at the later of B+260 and E+258 for all. Revision A's sentence points to these edges, and the reset edge case names the writes during the sweep, which set the flag when their busy falls. The edges follow from ``mre_tu_sweep``, ``mre_gnt`` and ``mre_csr_drain``.
     - Bench run ``invalidate`` of revision C, phase Q. After resets in both release phases, SRC_INV has E-B of 4, 2 and 0, and of 3, 1 and -1, each B checked against H. ``nt_irq`` shows the fall at B+3 for E-B of 2 or more and at B+4 otherwise, and in each try the 16th counted write falls at B+260. GNT_INV of all with B = H+42 falls at E+258, and GNT_INV of one reference with B = H+43 at E+3.
     - Closed, ``so_bench3``. A unit that tests init_busy two ``clk`` cycles before its start drops the writes at E-B of 0 and 1, and ``invalidate`` fails on both falls and both flushes (``build/bad/sweep_test_early/invalidate.log``). No read comes at R = B+2 of such a write
   * - E9
     - Revision C. SRC_INV is written while messages are in flight, and busy falls when the last message allocated before the advance has its payload B response. The interface gives no edge for that fall after the port event that ends the wait: on a busy engine "the fall can come at any edge" ('Montserrat-MRE interface', Revision C: invalidate-done interrupt, Timing at the ports). Every rule of the timing table counts from the fall's edge F, and F follows from port events only on an idle engine, where the invalidate ends 3 to 260 ``clk`` edges after its write and an interrupt is of little use. In traffic a testbench sees F only through ``nt_irq``, which the flag itself drives, and through busy reads, which the register block serves at most once every 6 ``clk`` edges. Neither shows whether the flag rose with busy's fall or some edges later, nor which way a clearing write near the fall must go. A flag or a busy that lags the last B response by a few cycles passes every check.
     - High
     - The interface gives F from edge X, at which ``axw_bvalid`` and ``axw_bready`` are 1 for the payload B of the last message that busy waits for. F is X+3, or the idle table's edge if that is later, when the completion write-backs of all older messages have had their AW handshake by edge X. Otherwise the completion unit may first flush an older line, and F comes later by the cycles that this takes, never before X+3, so F is not a fixed number of edges in all traffic. A message with a payload read or payload write error still has its payload B, and X is taken from it. A message that completes with an error before its payload write has no payload B, and it retires in the cycle after it becomes the head of the completion queue. Allocated directly after a message whose payload B is at X, with its completion words in that message's lines, it ends the wait at F = X+4, and otherwise never earlier. Edge A, the AW handshake of the write-back that carries its TX word, comes after F. F is A-1 or earlier, and F is A-2 when the engine holds no other message, no other write-back waits for its AW or W, and ``axw_awready`` is 1. The specification derives X+3 from ``mre_wrm``'s B register, ``mre_cpl``'s retirement and ``mre_csr_drain``, and X+4 and A-2 from ``mre_cpl``'s head, its coalescers and ``mre_wrm``'s AW path.
     - Bench run ``invalidate`` of revision C, phase P. SRC_INV waits for one message's payload B at edge X, with no older write-back pending. ``nt_irq`` rises at X+4 in each try, and clearing writes at X+3, X+4 and X+5 (the fall at B, B-1 and B-2) leave the flag 1, 1 and 0. Phase R: SRC_INV waits for a message with a producer translation fault, a grant refusal or a capacity error, allocated after a message whose payload B is at X. ``nt_irq`` rises at X+5, and clearing writes at X+4, X+5 and X+6, each with a read of SRC_INV at R = B, leave the flag 1, 1 and 0 and read busy 1, 0 and 0. A grant refusal and a consumer translation fault then end the wait alone, and ``nt_irq`` rises at A-1.
     - Closed for a wait that ends on a payload B, ``so_bench3``, and for one that ends on a message that fails before its payload write, ``e9_bench3``. With the fall one cycle late on a busy engine, ``invalidate`` fails in phase P and passes phase K (``build/bad/drain_lags_b/invalidate.log``). With a message that fails before its payload write counted one cycle after it retires, ``invalidate`` fails in phase R and passes phases K to Q: at cycle 60,952 ``nt_irq`` rises 6 edges after X where 5 are expected, and in the second try alone ``nt_irq`` rises at A, not A-1 (``build/e9/bad/error_retire_late/invalidate.log``). Open: no run has an older write-back without its AW at X, nor a failing message whose words open new lines in both directions
   * - E10
     - Revision C. The specification lists the paths from busy and ``busy_next`` to the flag as paths within ``clk`` ('Montserrat-MRE specification', Revision C: invalidate-done interrupt, How the clk registers meet the lite_clk registers). ``busy_next`` contains the command crossing's ``starting``, the XOR of the ``lite_clk`` toggle with its ``clk`` copy, so the toggle to ``irq_inv_done_status`` is a ``lite_clk`` to ``clk`` path of one ``clk`` cycle. The specification asks the layout run for hold at FF only, where ``lite_clk`` is 23.8 ps behind ``clk``. At SS it is 40.8 ps behind (``so-rev2``). The metal change also loads nets of existing paths: the three busy D nets, revision B's decode nets, the D net of ``nt_irq`` and the read multiplexer of ``csr_rdata[2]``. Revision B's database has +1.8 ps of setup slack at SS (``so-rev2``), and no cell can be resized.
     - Low
     - The specification lists the command toggles to the flag and to ``inv_done_event_seen``, and the write fields to the new registers, as ``lite_clk`` to ``clk`` paths, and the read of bit 2 as a ``clk`` to ``lite_clk`` path. It gives the ``lite_clk`` lag at SS and FF and names the existing nets that gain a load. The layout run must show setup and hold at SS, TT and FF on every new net and every net that gains a load.
     - Sign-off of revision C's database: setup and hold of these paths at every corner, from its own timing reports
     - Fixed in the specification. Covered by revision C's sign-off in run ``clean-1e``: slack passes in both modes at SS, TT and FF (setup +2.6 ps at SS, hold +4.0 ps at FF), and the edit's own timing of every new endpoint on sign-off's parasitics kept +50.5 ps of setup and hold or more (``runs/clean-1/eco3.txt``, ``runs/clean-1/verdicts_eco3.txt``)
   * - E11
     - Revision C. The specification gives each spare cluster of the CSR region as it was placed (3 INVx2 to 4 SDFHx1) and counts on them ('Montserrat-MRE specification', Revision C: invalidate-done interrupt, Spare cells). Revision B's edit used 45 spares, 42 gates and 3 flops (run ``rev-2``), most of them in the CSR region. By type they are 10 NAND2, 13 NOR2, 9 AND2, 4 OR2, 4 INV and 2 AOI22, each the nearest unused one within 30 um of its inputs. Revision C needs the same types, within the same reach, from what is left.
     - Low
     - The specification no longer takes the clusters as placed for the inventory. It states that revision B's edit used 45 spares, 42 gates and 3 flops, and that the layout run's log gives the spares used and left, by type and cluster, against revision C's need of 4 flops and about 24 gates (E6 adds one flop and two gates). The count is left to that run rather than made in the specification, because only the edit script reads what revision B's final database has left within its reach.
     - Revision C's edit log: spares used and left, by type and cluster
     - Fixed in the specification. Covered by the edit of run ``clean-1e`` (``runs/clean-1/eco3.txt``): revision B's database had 719 unused spare gates and 149 unused spare flops; revision C took 35 gates and 5 flops, each within 60 um of its inputs, and the CSR clusters keep every type ('Montserrat-MRE specification', Revision C, Spare cells)
   * - E12
     - Revision C. The interface gives ID as one 32-bit value per revision and names its fields only as engine identifier and version ('Montserrat-MRE interface', Registers, and Revision C: invalidate-done interrupt). The version field's bits and the meaning of its values are not given, and 0x02 is read by no revision. A driver can compare only the whole word, so it cannot accept a later revision that keeps inv_done. The rule that revision C's version field reads a value of its own cannot be checked, and the fix of E5 asked for the field's bits.
     - Low
     - As proposed. ID is [31:8] engine identifier 0x4D5245 and [7:0] version: 0x01 for the base and revisions A and B, 0x03 for revision C, and 0x02 for none. The register table and revision C's table give both fields. A higher version does not by itself imply the features of a lower one; version 0x03 means revision C, which contains the changes of revisions A and B.
     - Bench run ``csr`` of each configuration: ID reads 0x4D524501 in the base and revision B and 0x4D524503 in revision C, at reset and after a write
     - Closed, ``so_bench0``, ``so_bench2`` and ``so_bench3``. Revision A was not run again. With ID left at 0x4D524501, revision C's ``csr`` fails at cycle 283 (``build/bad/id_unchanged/csr.log``)
   * - E13
     - Revision C. The interface says that two invalidates of two kinds that start while messages wait for their payload B responses, with no message allocated after the first of them starts, end together ('Montserrat-MRE interface', Revision C: invalidate-done interrupt, Edge cases). That holds only when the last awaited B response comes after both units' own drain and sweep. Case: SRC_INV with edge B0 advances at once, GNT_INV of all with edge B0+6 sweeps, and the last B response returns 40 cycles after B0. SRC_INV's busy falls after that response, and GNT_INV's not before B0+266. A run written from the sentence fails on a correct engine.
     - Low
     - As proposed. Two invalidates of two kinds that wait for the same last message end together only when its payload B comes after both units have ended their drain and any sweep. Otherwise each busy bit falls at its own edge and the flag is set twice. The edge case gives the case above as its example, with falls at B0+43 and B0+266 for X = B0+40.
     - Bench run ``invalidate`` of revision C, phase P. SRC_INV and GNT_INV of one reference fall together at X+3, since a clearing write at X+5 leaves the flag 0. SRC_INV with edge B0 and GNT_INV of all with edge B0+6 fall apart, at X+3 (X = B0+215) and at B0+266, and ``nt_irq`` rises after each, with a clear between
     - Closed, ``so_bench3``. With the flag set by the XOR of the falls, the first case fails, and with the flag set when the OR of the busy bits falls, the second (``build/bad/xor_of_falls``, ``build/bad/or_of_busy``)
   * - E14
     - Revision A and revision C. Revision A says that an advance on an idle engine reads busy 0 within 200 ``clk`` cycles of its write response and that the 16th is busy about 256 cycles longer ('Montserrat-MRE interface', Revision A: translation epoch). Revision C gives the same falls as edges B+4 and B+260, and repeats "about 256 ``clk`` cycles longer" in its edge cases. Two bounds stand for one fall, and "about" bounds nothing.
     - Low
     - As proposed. Revision C's table of falls on an idle engine is the one figure, and it holds for revisions A and B too. Revision A's sentences and the edge case of the 16th invalidate point to it, and "about 256 cycles longer" and "within 200 cycles" are gone from the interface.
     - Bench run ``invalidate`` of revision C: the idle falls at the table's edges, seen through ``nt_irq`` at F+1. Phase K has the advance at B+4, GNT_INV of one reference at B+5 and of all at B+260, and phases N and Q the 16th SRC_INV at B+260
     - Closed, ``so_bench3``. With the flag set at busy's rise, ``invalidate`` fails in phase K (``build/bad/set_at_start/invalidate.log``). The bench still polls each advance within 200 cycles, a bound of its own
