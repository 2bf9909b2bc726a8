Montserrat-MRE known weaknesses
===============================

We know of these weaknesses in the design, its bench and its flow.

- ID reads 0x4D524501 in the base and revisions A and B, so software cannot tell those three apart by ID. Only revision B shows, in IRQ_ENABLE bit 1; revision C reads 0x4D524503, whose version field ID[7:0] no earlier revision reads (design review E5).
- The bench catches the old whole-word ROB write (design review O1) only in the stale-pair phase of ``rob_full``, which meets the critical cycle at 2 of its 14 offsets on this RTL. A timing change can move that cycle out of the sweep (`Montserrat-MRE verification <verification.rst>`__).
- The bench counts staging clashes at the ports as W gaps, a lower bound: 173 of the 177 clashes in ``slow_payload`` that a scratch probe counts.
- ``axr_rready`` falls under W back-pressure and whenever W must carry more beats than R brings (a destination over more lines than its source, write-backs), which the first plan ruled out. The interface specification states when.
- Under AR back-pressure the bench checks the order of payload reads only. Descriptor, table and grant reads are checked by their outcome.
- With the ``rst_n`` pin register, ``axr_arvalid``, ``axw_awvalid`` and ``axw_wvalid`` can stay 1 at the first two ``clk`` edges with ``rst_n`` low; the interface states it.
- ``rtl`` proves all but 136 of about 90,300 compare points; those 136 (``dst_req``, ``dst_res`` bits among them) rest on 20,000 random cycles, on every signed-off database. ``rtl`` and ``equiv`` compare with ``scan_en`` at 0 and leave the 16 ``scan_out`` ports out; the scan shift simulation covers the chains.
- Main's netlist holds 140,547 cells without its buffers and ties (152,608 with them; run ``pick-1``), under sign-off's bar of 150,000 but 1.4 times the limits' planned 100,000 and 2.9 times the requirements' 50,000. Release 1.1 had 136,326 cells with its buffers. The lookahead that ``ROB_DEPTH`` sizes holds 9,634 flops in the ring front end against release 1.1's 2,965, for the descriptor fields of its 16 fetch slots; the reads through one-hot selects and the stores indexed by ROB tag keep its logic near the flops' count (Closure record, Size and ``ROB_DEPTH``).
- On round 3's database of ``age-1`` sign-off's ``clocks`` check finds 10 of 38,353 clock pins over the 60 ps slew limit at TT, worst 104.61 ps at ``u_pm.u_staging.read_register_data[285]`` (``runs/age-1/signoff_round3.txt``). Release 1.1 read 57.3 ps. The cause is not yet traced.
- ``repair_timing`` on sign-off's SPEF times every net that it changes with no wire (EST-0027), so a routed round of the post-route ECO reads more than it gains. Round 2 of ``age-1`` reported +5.0 ps, and its database read -2.95 ps on the same parasitics before the route and -10.98 ps after it. Round 3 repairs with threshold-voltage swaps only, which change no wire, and leaves +1.42 ps of setup.
- The margins are thin on every signed-off database: setup +2.6 to +2.8 ps at SS and hold +4.0 to +4.2 ps at FF on the clean run's (+1.8 ps of setup on ``build/mre4``'s revision B). A later edit of the routed database must close them again.
- Revision C's five new flops join their chains 160 to 216 um away from the chains' paths, over scan-only nets. The shift runs at 100 MHz, so the wires cost no margin there; a faster shift would need them checked again. One of the five taps had no spare buffer within 60 um and drives its wire from the chain's BUFx2.
- The metal edit's own timing (eco/eco_metal.tcl) models a rewired net of up to 8 loads as a star, which overstates a tree's slew: it reads up to 451 ps on nets where sign-off's electrical check passes. On nets of more loads it keeps sign-off's parasitics and stops on a new branch over 30 um instead.
- A detailed route needs the whole machine (see `Montserrat-MRE build <build.rst>`__). The router visits the whole die in every ECO route, and its first pass takes 27 to 28 min however few nets changed (``rev-1``, ``rev-2``).
- The ECO route's cleanup round frees whole nets, unchanged ones too, and can lengthen wires that repair had timed (``eco-5``: -30.3 ps before the ECO, -43.5 ps after). Round 2 of the post-route ECO repairs what it costs.
- A second ``detailed_route`` in one OpenROAD session does not converge (``clean-1``: 2,200 violations again), so ``make eco`` runs each cleanup round in a session of its own (``clean-1b``).
- DRT-1231 stops the ECO route on a pin with a wire end on a gcell line at no access point (``eco-4``, ``eco-5``, ``clean-1``, ``clean-1b``; three times in round 1 of ``age-1``). Each stop loses the route's progress. The pin guard moves such cells before the route (169 on round 1 of ``age-1``). Wire ends that the route itself leaves on gcell lines are not guarded, so the retry and its restarts remain. Revision C's metal-only route has no guard, and a stop there ends its route too.
- The clean run's global-route database differs from ``grt-6``'s by one record entry (114 against 115) with the same log, and the cause was not found. Every later database of the base before the post-route ECO is byte for byte the same.
- The databases of release 1.0 in ``build/mre4`` were routed before each cleanup round had its own session. ``make`` sees newer route scripts and routes those variants again when asked for them.
- No ``make signoff`` has run from start to end in one session. ``build/mre4`` was made by ``make`` stages and ``signoff run`` commands over two sessions, and the clean run over five sessions from saved stages (``clean-1`` to ``clean-1e``).
- The Makefile's stage stamps include the thread count: a stage started with another ``NUM_CORES`` reruns from synthesis.
- pdngen drops a via stack that would short without an error; only the grid check and PSM showed the missing VDD stacks, after routing (``so-route3``).
- The detailed route's memory grows with the share of the die routed, 13.5 GB in the first tenth of its first iteration, whatever the thread count or allocator (``route-mem-1``). What the router holds per routed region is not known. The build needs 88 GB of memory and swap, and ``make machine-check`` adds a swap file of the shortfall, 41 GB on a machine of the project's kind; it stops the build where it cannot add one, as when it does not run as root.
- Global route's parasitics estimate reads the released tree 55 ps slower and 14 ps more skewed than sign-off's extraction of the routed database (``clean-2`` against ``clean-1c``). A tree judged at global route is judged on the harsh side, and the tree stage's estimate now uses the M5 and M6 wire figures for clock nets.
- The trunk's leaf buffers (``BUFx4``) match the clock gates' delay at SS by size, not by cell, so the match can differ at FF. A clock gate with its enables tied high would match at every corner, but the timer takes its clock arc as disabled by the constant (trial 3 of ``trunk-1``).
- ``cts_post.tcl`` changed for the trunk (an estimate before a delay buffer that follows a reconnection), so the released tree's tree stage reruns once under ``make``. The new branch runs only where the old script stopped with EST-0104, which the released tree's tree stage never did, so its database is expected byte for byte the same; that rerun has not been made.
- The requirements' full rate with misses that return within 256 cycles is not met. With every read and B at 240 cycles the engine moves 129.77 Gb/s (``stream-2``), against 400. The delivered ``ROB_DEPTH`` of 32 covers 128 cycles, and each new frame waits for a grant miss and a consumer walk in series. By the requirements' 4 cycles an entry a 256-cycle miss needs 64 entries; the stream needs more, since the two misses add (386.82 Gb/s at depth 96 in ``stream-probe-2``). The depth stays at 32 because the netlist is already far above its planned size.
- The full rate ends at the edge of the miss cover. In the walk stream each consumer walk follows a grant miss of 20 cycles, and walks of 104, 112, 120 and 128 cycles give 425.93, 408.67, 388.19 and 370.65 Gb/s (``stream-probe-4``): the last two put the sum of the two misses at 140 and 148 cycles, past the 128-cycle cover. Descriptor reads of 240 cycles together with walks of 96 cycles give 437.36 Gb/s (``stream-probe-4``).
- The grant-and-walk stream of 116 cycles (``misses``) reads 398.64 Gb/s on RTL that releases lookups out of age order (``order-pre``), 1.36 Gb/s below its floor. The fault shows only when the doorbell batches put the stream in the phase in which the oldest lookup of a frame leaves behind younger ones; the same stream rung once for all its messages reads 439.28 Gb/s on that RTL (``order-pre``).
- The walkers' 16 walk slots take the walk-cache port and the AR register in round robin, not in age order. A younger walk can take the AR register ahead of an older one; the older walk waits behind at most 15 other walks' reads.
- The park's credit and the grant checker's waiter room can never refuse a request at their sizes, since they hold one lookup for every ROB entry. Assertions hold that, and a mutant that only loosens either term would survive; the seed-1 draw took none.
- The mutant draws on main's RTL (``order-1``, ``pick-1``) leave survivor number 11: ``park_slot == 6`` stuck at 1 in ``release_slot`` of ``mre_gnt_fetch``. It holds fetch slot 6's release for one cycle while a lookup parks on another slot. The grant checker's drain rule ends every such hold after one cycle, so at the ports it can only start a later grant read one cycle late. No run shows it, and no promise of the interface separates it; a test would need a fabric that spaces grant beats exactly and a promise shaped to one slot. On the RTL of 3d248a7 the same stuck bit on all eight slots is caught (``misses``: 398.64 Gb/s against its floor of 400); that probe has not been run on main's RTL.
- The draw of ``order-1`` leaves a second survivor, number 24 (number 25 in the draw of ``pick-1``): ``from_head[3]`` of the producer's park order stuck at 1, so that park entry 3 always counts as at or after the ROB head. When the head lies above tag 3 and lookup 3, which wrapped round, is ready with older ones, it leaves first, one cycle ahead of the oldest. The bench's rates do not move (``order-1``: walks 439.28 Gb/s, grant and walks 436.53). The same fault on every entry of all three stores, release by lowest tag, reads 439.31 and 436.53 Gb/s too (``order-1``), so no stream of the bench separates ROB order from tag order. No promise of the interface times a single message to the cycle.
- The draw of ``pick-1`` leaves a third survivor, number 30: ``after_pick[8]`` of the consumer walker's AR pick stuck at 1, so that walk slot 8 always counts as after the last pick. While the pointer lies above slot 8, slot 8 then takes the AR register ahead of waiting slots above the pointer. Table reads are checked by their outcome, and the bench cannot see which walks wait for the AR register: walks that hit the walk cache reach it with no read at the ports. A test would need a case in which the set of waiting walks is known at the ports, such as a burst of misses on distinct pages held behind a long AR stall. No such test was written.
- The walk stream's rate moves by up to 20 Gb/s with a change of one cycle in the lookup path: from 423.69 to 401.07 and 403.42 Gb/s over the commits of the timing repair, and to 439.28 Gb/s with the release of the oldest lookup first (27cbf4e, kept by the release in ROB order).
- Tags made in one checkout do not travel with main; the README's release list names each release's commit.
