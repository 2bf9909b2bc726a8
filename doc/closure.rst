Montserrat-MRE closure record
=============================

Montserrat-MRE was closed in three passes through the flow, each in a build folder of its own.
The first pass ended in ``route-3`` (``build/mre2``), the second in ``route-5`` (``build/mre3``) and the third in ``route-6`` (``build/mre4``).
The base of the third pass then took two rounds of post-route ECO, ``eco-5`` and ``eco-6``, and the revisions are ECOs on it.
``make signoff`` from a clean checkout later rebuilt the base and revision A (``clean-1`` to ``clean-1c``).
The `run table <../runs/runs.rst>`__ gives each run with its commit, and excerpts lie in ``runs/NAME/``.

Databases
---------

Release 1.0 comes from the databases in ``build/mre4``.
They were made by ``make`` stages and ``signoff run`` commands over two sessions.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Database
     - Sign-off
     - Release bars
     - Views
   * - Base
     - ``route-6`` (synthesis of f2b43bd; ``place-6``, ``cts-6``, ``grt-6`` with 8 threads and ``route-6`` with 10, at 898e976), then ``eco-5`` (658813d) and ``eco-6`` (245d035 with round 2 of the ECO stage), 8 threads
     - ``so-eco6-whole``: SIGNOFF PASS, 28 pass, 6 do not apply, 46 min
     - ``rel-base``: SIGNOFF PASS, 29 pass, 5 do not apply, 53 min
     - ``views-eco6``
   * - Revision A
     - ``rev-1`` on ``eco-6`` (a9bb893, 8 threads)
     - ``so-rev1``: SIGNOFF PASS, 29 pass, 5 do not apply, 1 h 7 min
     - ``rel-eco1``: SIGNOFF PASS, 30 pass, 4 do not apply, 1 h 9 min
     - ``views-rev1``
   * - Revision B
     - ``rev-2`` on ``rev-1`` (a9bb893, 8 threads)
     - ``so-rev2``: SIGNOFF PASS, 29 pass, 5 do not apply, 1 h 8 min
     - ``rel-eco2``: SIGNOFF PASS, 30 pass, 4 do not apply, 1 h 11 min
     - ``views-rev2``

The release runs (``rel-base``, ``rel-eco1``, ``rel-eco2``, at 00a2cd5) repeat the figures of ``so-eco6``, ``so-rev1`` and ``so-rev2`` to the last digit.
Before the whole runs, ``so-eco5`` and ``so-eco6`` ran sign-off as six groups side by side, each with ``--record``.
In ``build/mre4`` synthesis to ``route-6`` took 3 h 7 min, round 1 of the post-route ECO about 2 h and round 2 54 min, 6 h in all, and the base's sign-off 46 min.

The clean run made the base and revision A again from an empty build folder (`Clean run`_).

RTL freeze
----------

The RTL was frozen at commit 1a476dd.

- Outline: die 343.710 x 216.810 um (74,520 um2), core 338.310 x 211.410 um, 1.6 : 1, long side east-west.
- Netlist: 136,481 cells, of them 11,185 buffers and ties, 29,105 flops and 305 clock gates (``synth-3``).

A later RTL change needs a reason from a report, a review or a failing test, written in its commit message.
One change followed the freeze.
Commit b0027a7 registers ``rst_n`` at its pin, after ``grt-1`` missed setup by 41.2 ps from ``rst_n`` to the reset flops.
The plan registers every port next to its pin, and reset now acts one ``clk`` cycle later ('Montserrat-MRE interface', Clocks and reset).
It was first routed and signed off, with misses, in ``build/mre3`` (``route-5``, ``so-route5``).

Synthesis changed once with the RTL unchanged.
Commit f2b43bd maps register arrays word by word, so that every flop keeps its RTL name (136,344 cells, ``synth-4``).
The revisions change the RTL through patches on a copy (``eco/epoch.patch``, ``eco/rob_full.patch``), and the frozen sources stay as they are.

Size and ``ROB_DEPTH``
----------------------

``ROB_DEPTH`` 32, the lowest allowed, comes nearest the planned 50,000 cells.

- At 32 the RTL before the second review gave 94,529 logic cells (``synth-2``); at 64 it gave 102,841 (``synth-1``).
- The second review's payload cases added 256 read credits, 64 burst records and a completion queue of 112 entries, about 26,000 cells (R5).
- The plan underestimated the translation units (about 14,400 cells each against 5,500), the ring front end's four descriptor fetch slots (about 15,000 against 5,000) and the completion queue.
- The miss cover at depth 32 is 128 cycles.

The frozen netlist has 125,296 cells without buffers and ties (``synth-3``), and the signed-off base 136,326 synthesised cells (``clean-1c``).

Main's lookahead, sized at ``ROB_DEPTH``, holds more state: 16 descriptor fetch slots of four messages in the ring front end, and parks and grant waiters of ``ROB_DEPTH`` entries.
Each unit mapped alone by the flow's synthesis (``scripts/unit_cells_mapped.sh``, run ``size-1``) shows where its cells lay and what the present RTL gives:

- The fetch slots (``mre_rfe_slots``) read their 64 message fields and 16 slot fields by index, and synthesis built mux trees of about 90 cells for each bit of the allocation register, half of the flops with an inverter on their output. Read through one-hot selects as AND-OR, they take 18,351 cells for 8,881 flops, against 29,173.
- The parks and grant waiters took a free entry by search, kept each lookup's ROB tag, and ordered their entries by an age matrix of 496 flops each. Indexed by ROB tag, with the order taken from the ROB head (``mre_rob_order``), a translation unit takes 16,365 cells against 19,739 and the grant checker 6,858 against 9,676.

The whole netlist has 143,319 cells without buffers and ties, 155,982 with them, against 162,430 and 177,098 on the RTL of 27cbf4e (``size-1``, ``age-1``).
The bench reads the same rates on both at depths 32 and 96, except walks of 250 cycles at depth 32, past the cover: 218.70 against 219.18 Gb/s (``lookahead-probe-1``).

Undriven read multiplexers in synthesis
---------------------------------------

Synthesis of the frozen RTL prints 3,136 warnings that a wire "is used but has no driver" (``synth-check-1``, ``1_2_yosys.log``).
Every one names a read multiplexer of ``entries``, ``done_err`` or ``b_err`` in ``mre_cpl``.
These three queues hold 112 words (``Depth``), which is not a power of two.

- read_slang makes each unpacked array a memory, with one read port for each read in the RTL. ``entries[entry_read]`` is read four times (for the updates of ``line_held`` and ``lines_used``, and twice in the head load), ``done_err`` and ``b_err`` once each.
- ``memory_map`` in ``flow/scripts/synth.tcl`` builds each read port as a tree of two-input multiplexers over the 128 words that a 7-bit index can name. It connects only the 112 words that exist, so the leaf inputs for words 112 to 127 have no driver. These are the wires ``$rdmux[PORT][6][56]$a`` to ``$rdmux[PORT][6][63]$b``, 16 for each port.
- The ``check`` inside ``synth`` runs after ``proc`` on the ``mre_cpl`` module (log step 6.3) and again after ``flatten`` on ``mre`` (6.7). Each time it prints one warning for every undriven bit.
- ``opt -fast -full`` at the start of the fine stage of ``synth`` (6.19) ties undriven bits to x (``opt_expr -undriven``) and removes each x input of a multiplexer (``-mux_undef``). The checks after it (6.26, and the two at the end of ``synth.tcl``) print nothing, and the last of them is ``check -assert -mapped``.

Words 112 to 127 are never addressed, because every index of these queues wraps at ``Depth - 1``.
The leaf multiplexers that the missing words leave behind are removed, and the netlist holds no undriven net.

.. list-table::
   :header-rows: 1

   * - Array
     - Read ports
     - Width (bits)
     - Undriven bits at each check
     - Warnings in the log
   * - ``entries``
     - 4
     - 24
     - 1,536
     - 3,072
   * - ``done_err``
     - 1
     - 1
     - 16
     - 32
   * - ``b_err``
     - 1
     - 1
     - 16
     - 32
   * - Total
     - 6
     -
     - 1,568
     - 3,136

``make synth-check`` holds the mapped netlist to that.
It reads ``1_2_yosys.v`` with the pin directions of the kit's cell models and the SRAM models of ``tb/models/``.
It fails when a net that a cell input or an output port reads has no cell output, input port or constant driving it, when a cell input pin is open, and when the netlist or a model is missing.
``make test`` runs it after detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - ``synth-check-1``
     - ``1_2_yosys.v`` of ``make synth`` at 8563f60
     - Pass in 7 s. 136,344 cells, 319,367 input pin bits and 773 output port bits read 138,978 nets. 138,360 are driven by a cell output and 618 by an input port, and no pin reads a constant. 0 undriven nets, 0 open input pins.
   * - ``synth-check-1`` bad input
     - The same netlist with the Y pin of one inverter left open (``tests/cases/netlist_undriven.py``)
     - Fail, as it must: net ``_083277_`` has no driver (read by ``_127980_/B``).
   * - ``synth-check-1`` missing input
     - ``make synth-check`` with no netlist at the given path
     - Fail, as it must: ``synth-check: no build/nothing.v``.

Earlier passes
--------------

``route-3`` (``build/mre2``) routed the frozen RTL from a global route without repair (``grt-3``).
The router reached 0 violations after 8 iterations in 3 h 34 min, at a peak of 48.8 GB with 12 threads, 11 GB of it in swap.
Its sign-off ``so-route3`` failed slack, clocks, electrical, constrained, rtl, structure, crossings, grid, ir, drc and lvs.
The failures had five causes:

- The power grid. pdngen dropped every VDD stack from M5 to M8 without an error, because each stack's M6 pad would have shorted to VSS. ``pdn.tcl`` now places M8 between M6 pairs and limits each stack to six rows of cuts.
- The spare cells. ``global_connect`` skips dont_touch cells, so 880 spare gates and ties had no supply net, and the 160 spare flops had no clock.
- Timing repair. No repair ran at global route or after the route, so setup missed by 100.5 ps at SS and hold by up to 32.7 ps at 2,418 endpoints.
- ``rst_n`` had no pin register: -13.5 ps at TT into the ``lite_clk`` context registers.
- The rtl check. Twelve registers differed from the RTL and three were undecided.

``route-5`` (``build/mre3``) routed the second pass, with the grid, spare-cell and port-buffer fixes and the ``rst_n`` pin register, in 2 h 31 min at a peak of 48.9 GB with 12 threads.
Its sign-off ``so-route5`` cleared grid, drc, lvs, constrained and structure, and still failed slack, clocks, electrical, ir and rtl.

The rtl rows had one cause, found on the ``cts-3`` database (``rtl-cts3``).
read_slang makes each unpacked register array a memory, and synthesis joined the words of a loop's write ports before mapping them to flops.
The flops took the wide word's name, so the netlist's ``waiter_tag[1][0]`` held bit 0 of word 8, and the check compared it with word 1.
With the word-by-word mapping of f2b43bd, equiv passes and rtl proves 29,141 registers (``so-rtl4``).
136 wide tag-mux registers rest on random runs, in ``so-rtl4`` and on every signed-off database since.

Closure by class
----------------

Setup
^^^^^

Setup at SS moved from -100.5 ps (``so-route3``) to -64.8 ps (``so-route5``) and +2.5 ps (``so-eco6``).

- ``so-route3`` had no timing repair after the tree.
- In ``so-route5`` the worst path ran from ``r_id[1]`` to ``gnt_req_ready`` through the wire into a BUFx12f of fanout 52. The hold buffers and legalization of ``grt-5`` cost it 73 ps.
- ``grt-6`` repairs setup again after hold repair and reads -0.7 ps. ``route-6`` then read -30.3 ps with the flow's extraction (``u_rob.head_index[1]`` to ``u_rob.record_slot[0][58]``).
- ``eco-5`` met setup with 5 ps margin on sign-off's parasitics, and its cleanup round then lengthened ``net16338`` in the walker of ``u_tu_dst`` (61.8 ps of wire, 188.6 ps of slew). ``so-eco5`` read -43.5 ps on 26 endpoints.
- ``eco-6`` repaired those 33 endpoints with 23 resizes (15 Vt swaps) and 3 pin swaps. ``so-eco6`` reads +2.5 ps, on ``slot_state[15][0]`` to ``slot_entry[3][0]`` in the same walker.

The clean run's round 2 gave +2.8 ps, on a path in the completion unit (``u_cpl.entry_read[0]`` to ``u_cpl.head_line[28]``) (``clean-1c``).

Hold
^^^^

Hold at FF moved from -32.7 ps at 2,418 endpoints (``so-route3``) to -5.1 ps at 15 (``so-route5``) and +4.2 ps (``so-eco6``).
The 15 endpoints of ``so-route5`` were ``axr_rdata`` inputs into their port registers.
On ``route-6`` the flow's single extraction read +2.1 ps, and sign-off's SS and FF parasitics read -13.2 ps, so the post-route ECO repairs on sign-off's parasitics.
The worst hold since ``so-eco6`` is ``ctx_rdata[236]`` to ``ctx_wdata[236]``.

Stacked leaf balancing buffers stopped hold repair at -16.8 ps after 8,100 buffers in ``grt-2``.
Each later tree left fewer hold endpoints:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``cts-4``, ``grt-5``
     - ``cts-5``
     - ``cts-6``, ``grt-6``
   * - Hold endpoints and buffers at the tree stage
     - 19,642 and 20,249
     - 9,713 and 13,172
     - 3,438 and 5,018
   * - Hold buffers and time at global route
     - 11,564, 2 h 29 min
     - 
     - 314, 21 min

In ``cts-6`` the scan chains run through a gate's registers in a row, so most shift links join registers of one gate.

Slew
^^^^

Slew over 320 ps fell from 346, 233 and 361 pins at SS, TT and FF (``so-route3``) to 75, 49 and 134 (``so-route5``) and to none (``so-eco5``, worst 310.9 ps).
``so-eco6`` reads a worst slew of 255.6 ps.
Clock-pin slew at TT fell from 115.6 ps at 108 pins (``so-route3``) and 80.8 ps at 36 pins (``so-route5``) to 57.3 ps (``so-eco5``), against 60 ps.
The clock-pin misses were leaf nets behind two balancing buffers in series (``u_gnt.look_domain[13]`` in ``so-route5``), which the tree of ``cts-5`` no longer builds.

IR drop and power grid
^^^^^^^^^^^^^^^^^^^^^^

``so-route3`` gave no drop figure, because VDD below M8 was cut off from its pins.
``so-route5`` read 4.33% on VDD and 4.56% on VSS, worst at the north-east SRAM ``u_tu_dst.u_lookup.dat1``.
Each rail was fed at single points, one per 43.2 um square, and the narrow macros of the north band reached M8 through one or two M5 straps (`runs/grid-1/ <../runs/grid-1/>`__).
The grid was then derived from the power density and a bump pattern, with 40 bumps a rail and six feed points a bump ('Montserrat-MRE specification', Power grid).
On ``route-5``'s placed database the new grid read 3.37% and 2.96% (``grid-1``).
On the third pass's placement the flow's own analysis read 1.16% and 1.05% at 150.5 mW (``place-6``), and sign-off reads 1.17% and 1.06% (``so-eco5``, ``so-eco6``, ``clean-1c``).

Clock tree
^^^^^^^^^^

Six trees were built. The clock report on each reads:

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` skew at SS
     - ``clk`` insertion at SS
     - Change
   * - ``cts-1``
     - 117.9 ps
     - 481.5 ps
     - SRAMs straight on tree nets; SRAM lead -85.2 to 25.9 ps
   * - ``cts-2``
     - 47.1 ps
     - 530.7 ps
     - SRAM clock buffers, SLVT leaf buffers, SLVT ``lite_clk`` buffers; SRAM lead 43.8 to 64.9 ps
   * - ``cts-3``
     - 90.6 ps
     - 524.3 ps
     - Leaf buffers at their flops' centre
   * - ``cts-4``
     - 41.1 ps
     - 523.6 ps
     - Only early flops move behind a buffer; balancing buffers stacked up to two deep
   * - ``cts-5``
     - 71.7 ps
     - 424.3 ps
     - Gates cloned beside their registers (32 within 50 um), register tree on ``clk`` and ``lite_clk`` only, one balancing buffer per group
   * - ``cts-6``
     - 78.1 ps
     - 431.8 ps
     - Gates of 20 registers within 40 um (305 became 2,552), ``lite_clk`` balanced, scan chains keep a gate's registers together

These are placement estimates.
With extracted parasitics the signed-off databases read 71.9 ps of skew and 392.2 ps of insertion (``so-eco6``, ``clean-1c``).

- ``cts-4`` has the least skew, but its tree builder puts four delay buffers (about 120 ps at SS) ahead of the ungated register tree, and the 5% derate falls on most of the insertion.
- From ``cts-5`` on, the tree builder's 8 to 9 levels take about 300 ps at SS before a gate.
- In ``cts-6`` the latest flops sit behind the gates of one 512-bit staging register, whose seven leaf nets under the staging macros reach them at 383 to 396 ps. Larger leaf buffers did not help in a trial (409.1 ps after two steps).
- ``lite_clk`` matched ``clk`` at the tree stage, and routing slowed its small tree more than ``clk``'s: 40.0 ps behind at SS on ``route-6``, against the plan's 30 ps.
- One SRAM clock leads by 75.0 ps on ``route-6``, 5 ps over its window. The post-route ECO does not change the tree.

The four misses stand as the project's own rows in ``signoff/pending``. An own trunk is the next attempt.

Global route
^^^^^^^^^^^^

No global route overflowed: 22.9% of the tracks in ``grt-3``, 24.4% in ``grt-5`` and 23.4% in ``grt-6``.
Repair at this stage was the problem.

- ``grt-1`` repaired for 68 min, mostly hold, and ended at -41.2 ps of setup from ``rst_n``.
- ``grt-2`` met setup, then stopped gaining in hold repair at -16.8 ps, behind stacked balancing buffers.
- ``grt-4`` read -169.5 ps on the tree of ``cts-3``, worse than ``grt-3``, so that database was not routed.
- ``grt-5`` met setup, then lost 73 ps to 11,564 hold buffers and legalization, in 2 h 39 min.
- ``grt-6`` repairs setup again after hold, in ``global_route_post.tcl`` outside the incremental route: -0.7 ps with 314 hold buffers, 34 min 6 s for the stage.

A setup-only repair of the ``grt-5`` database inside an incremental global route stopped with GRT-0228 (edge usage 65,535 against 3,300) after 115 passes at -57.5 ps.
The OpenROAD issue "grt: routing congestion with 3D edge usage underflow" (#10254) describes such an underflow.
That trial is not part of the flow.

Detailed route
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Violations after the first iteration
     - Iterations to 0
     - Time
     - Peak
   * - ``route-3``
     - 12
     - 61,902
     - 8
     - 3 h 34 min
     - 48.8 GB, 11 GB in swap
   * - ``route-5``
     - 12
     - 56,500
     - 8
     - 2 h 31 min
     - 48.9 GB
   * - ``route-6``
     - 10
     - 50,731
     - 6
     - 1 h 21 min
     - 47.8 GB
   * - ``clean-1``
     - 8
     - 50,731
     - 6
     - 1 h 16 min without a 20 min hold
     - 46.6 GB

With 10 threads and 20,000 fewer instances ``route-6`` peaked where 12 threads had put ``route-5``, so the memory follows the design more than the thread count.
The scan shift simulation and the floorplan check pass on each final database: 29,106 flops, 55.9% utilization and SLVT 12.0% on ``route-5``, and 29,062 flops, 53.2% and SLVT 11.1% on ``route-6``.

Post-route ECO rounds
^^^^^^^^^^^^^^^^^^^^^

Each round repairs on sign-off's SS and FF parasitics of its start database, so the flow reads sign-off's slack on every net that the repair leaves alone.
The margins, 5 ps for setup and 4 ps for hold (8c67232), were meant to cover the nets routed again; on ``age-1`` they did not (Threshold-voltage round, below).

.. list-table::
   :header-rows: 1

   * - Run
     - Start database
     - Cells new or changed
     - Nets routed again
     - Result
   * - ``eco-1``
     - ``route-3``
     - 11,432
     - 22,518
     - Stopped at 44 GB by 20% of the route's first iteration
   * - ``eco-2``
     - ``route-5``
     - 1,441
     - 2,885
     - Stopped on DRT-1231 in the third pass
   * - ``eco-3``
     - ``route-5``, ECO margins
     - 167
     - 380
     - Not finished; the next pass replaced its database
   * - ``eco-4``
     - ``route-6``
     - 553
     - 1,134
     - Routed in the repair session at 47.5 GB and 11 GB of swap; stopped twice on DRT-1231
   * - ``eco-5``
     - ``route-6``
     - 553
     - 1,134
     - Route in a session of its own, one cleanup round; -43.5 ps of setup
   * - ``eco-6``
     - ``eco-5``
     - 33
     - 84
     - No cleanup round; +2.5 ps of setup, 54 min, 49.0 GB with swap
   * - ``age-1``
     - ``age-1`` (RTL of 27cbf4e)
     - 167
     - 369
     - Stopped on DRT-1231 three times in 2 h 51 min; with the pin guard (169 cells moved, 812 nets) 0 violations in 1 h 10 min, no cleanup round; -14.29 ps of setup on the flow's extraction
   * - ``age-1`` round 2
     - ``age-1`` round 1
     - 25
     - 63, and 77 freed by the pin guard (16 cells moved)
     - 0 violations in 1 h 6 min, no DRT-1231, no cleanup round; the repair read +5.0 ps, the result -10.98 ps of setup (TNS -128.0 ps) and +0.42 ps of hold
   * - ``age-1`` round 3
     - ``age-1`` round 2
     - 37 threshold-voltage swaps
     - none
     - +1.42 ps of setup and +4.18 ps of hold on sign-off's parasitics, 7 min, no route

``eco-6`` read the parasitics that ``so-eco5``'s parasitics check wrote for the same database, linked into the folder where ``make eco`` writes them, and ``make`` was told (``-o``) not to rebuild round 1.
``make eco`` now runs the three rounds, and writes each round's parasitics with ``signoff run --only parasitics``.

Threshold-voltage round
^^^^^^^^^^^^^^^^^^^^^^^

A routed round loses much of what its repair reads, for two reasons that ``age-1``'s round 2 separates (``runs/age-1/eco_round2_probe.txt``).
Its repair reported +5.0 ps.
The repaired database, timed before its route on the same sign-off parasitics, reads -2.95 ps: ``repair_timing`` times each net that it changes with no wire, since sign-off's SPEF is not its own parasitics source (EST-0027, wire load models, which the platform does not give).
After the route the same database reads -10.98 ps on its new parasitics, as the final report does.
The route lengthened the changed nets on the failing paths; ``net31212``, the 30-load output of ``place31213`` on the worst path, went from 152 to 158 resistors (5,873 to 6,113 ohm), while the capacitance of all but 128 nets stayed the same.

Round 3 (``flow/scripts/eco_vt_swap.tcl``) therefore repairs by threshold-voltage swaps alone.
The RVT, LVT and SLVT flavours of an ASAP7 cell have the same outline and pins and differ only in their implant layers, so a swap moves no cell, changes no wire and needs no route, and sign-off's parasitics stay those of the result.
On every path below a 1 ps margin, each pass swaps the gate with the largest delay that has a faster flavour (RVT to LVT, LVT to SLVT), or where none is left the path's flop, and times again; a swap on a path that then misses hold at FF is taken back.
On ``age-1`` four passes swapped 37 cells and took setup from -10.98 ps (TNS -128.0 ps) to +1.42 ps, with hold unchanged at +4.18 ps, in 7 min (``runs/age-1/eco_round3.txt``).
The flow's timer read sign-off's slack to 0.01 ps on round 1 (-14.29 against -14.3 ps), which is why the margin is 1 ps.

DRT-1231 retry
^^^^^^^^^^^^^^

DRT-1231 stops the router on a pin without an access point.
It stopped ``eco-2`` on the SE pin of ``u_cpl.lines[2][1]``, an unchanged flop whose access a new neighbour had taken.
It stopped ``eco-4`` twice, ``eco-5`` once, and ``clean-1`` and ``clean-1b`` once each, all on the SE pin of ``u_cpl.lines[21][55]``, an unchanged flop with no new cell in its row within 10 um.

The first retry freed the nets of every pin without a stored access point (4,434 nets in ``eco-4``).
The error reaches Tcl as its code alone, so it never freed the named pin's net, and the second route stopped on the same pin.
Since 93082da the retry reads the named pins from the step's log and moves each cell by the fewest free sites along its row, and retries up to three times.
One site was enough every time.

Round 1 of ``age-1`` stopped on three pins in turn: the SE pin of ``u_rob.src_page[22][7]`` in the first pass, then the SI pins of ``u_tu_dst.u_lookup.stage_c_tag[2]`` and ``u_tu_dst.miss_tag[1]`` at the start of the third (``runs/age-1/eco_round1.txt``).
Each stop cost the route's progress: 19 min, 62 min and 78 min.
The retry read the whole log, so it moved the first cell again at each retry (+1, +1, -1 sites); it now reads only the lines of the attempt that stopped.

The router works the die in boxes whose edges lie on the gcell grid, the global router's 570 nm grid.
In a box it takes a pin into a net where a wire end of that net lies on the pin inside the box, and it stops with DRT-1231 where none of the pin's access points lies inside the box.
The SE and SI pins of ``SDFHx1`` carry an M2 bar, and the router breaks wires at box edges, so a wire along the bar can end exactly on a gcell line a few nm from the access point beyond it.
Each of the three pins had such an end: at x 191.520 um with the access point at 191.511 um, and at x 268.470 um with the access point at 268.461 um (``runs/age-1/pin_guard.txt``).
Freeing the net alone does not help, as the new route breaks its wire on the same line (``eco-4``); moving the cell by one site takes the pin off the line.

Every ECO route of the base and of revisions A and B starts with the pin guard (``eco/eco_pin_guard.py``).
It finds each pin with a wire end on a gcell line at no access point of its master pin, moves its cell by the fewest sites along its row, and frees the cell's nets.
A cell with no free place within 8 sites is mirrored in place, which the site's Y symmetry allows; the retry does the same.
On round 1 of ``age-1`` it found 169 cells, the three above among them, moved each by one site and freed 812 nets; the placement check passes on the result, and no pin of it has such a wire end.
The route then reached 0 violations in five passes and 1 h 10 min with no stop (``runs/age-1/eco_round1_route.txt``).
Revision C's metal-only route moves no cell and runs without the guard.

Cleanup rounds
^^^^^^^^^^^^^^

The first route of ``eco-5`` stopped improving at 2,200 violations on 1,319 nets after 64 passes.
Shorts and end-of-line spacing on M2 to M6 make up most of them, and 465 lie within 20 um of the west edge, where the hold buffers went.
The cleanup round frees the wires of the nets in those violations and routes again.
In ``eco-5`` it ran from the database that the first route wrote, in a session of its own, and reached 0 violations (6,445, 235, 107, 3, 0) in 45 min.

``clean-1`` ran the cleanup round in the first route's session, as ``route_retry.tcl`` then had it.
It went 8,637 and 2,433 violations, then 2,200 on the same 1,319 nets after 64 passes, and the second round began again at 9,625.
The likely cause is router state that a second ``detailed_route`` in one session keeps; the OpenROAD issue "re-running detailed routing" (#6330) reports diverging counts from repeated calls in one session.

Since 9f02186 the first route writes ``6_eco_routed.odb``, each cleanup round reads it in a session of its own, and the fill follows in another, which stops while the router's last report holds a violation.
``clean-1b`` ran that change and reached 0 in five passes: 6,439, 235, 107, 3, 0 (39 min, 47.8 GB).
The count that the fill's guard reads gives 2,200 on ``clean-1``'s report, 0 on an empty report, and an error on a missing one.

A cleanup round frees whole nets, unchanged ones too, and can lengthen wires that repair had timed, which is why round 2 exists.
``eco-6``, ``rev-1`` and ``rev-2`` needed no cleanup round.
They were routed before the change, so ``make`` sees newer route scripts and routes those variants of ``build/mre4`` again when asked for them.
The eco stage's stamp was rewritten when ``route_retry.tcl`` moved from the repair's inputs to the route's, with the repair's own inputs unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - ``so-route3``
     - ``so-route5``
     - ``so-eco5``
     - ``so-eco6``
     - ``clean-1c``
   * - Setup, ``func`` at SS
     - -100.5 ps, 743 endpoints
     - -64.8 ps, 152 endpoints
     - -43.5 ps, 26 endpoints
     - +2.5 ps
     - +2.8 ps
   * - Hold, worst
     - -32.7 ps FF, 2,418 endpoints
     - -5.1 ps FF, 15 endpoints
     - +3.8 ps FF
     - +4.2 ps FF
     - +4.2 ps FF
   * - Slew over 320 ps, SS, TT, FF
     - 346, 233, 361 pins
     - 75, 49, 134 pins
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Clock-pin slew at TT
     - 115.6 ps
     - 80.8 ps
     - 57.3 ps
     - 57.3 ps
     - 57.3 ps
   * - Static IR drop, VDD, VSS
     - no figure
     - 4.33%, 4.56%
     - 1.17%, 1.06%
     - 1.17%, 1.06%
     - 1.17%, 1.06%
   * - DRC, LVS
     - 181 markers, VDD open
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - rtl
     - 12 registers differ, 3 undecided
     - 7,327 registers, 126 macro inputs
     - pass
     - pass
     - pass
   * - Power on the workload at TT
     - 147.1 mW
     - 150.4 mW
     - 152.6 mW
     - 152.6 mW
     - 152.6 mW
   * - ``clk`` skew and insertion at SS
     - 82.2 ps, 520.4 ps (``route-3``)
     - 65.1 ps, 508.2 ps (``route-5``)
     - 71.9 ps, 391.9 ps
     - 71.9 ps, 392.2 ps
     - 71.9 ps, 392.2 ps

The pending rows that ``so-route5`` left (hold, clock-pin slew, slew, IR drop, rtl registers and macros) had nothing under them in ``so-eco5`` and were removed, and the setup row left when ``so-eco6`` met setup.
The ``so-route3`` and ``so-route5`` records are in `runs/route-3/ <../runs/route-3/>`__ and `runs/route-5/ <../runs/route-5/>`__, the others in `runs/so-eco5/ <../runs/so-eco5/>`__, `runs/so-eco6/ <../runs/so-eco6/>`__ and `runs/clean-1/ <../runs/clean-1/>`__.

Revisions
---------

Both revisions are specified in 'Montserrat-MRE specification', Late changes, and 'Montserrat-MRE interface', Revisions.
Their review found one serious and three minor faults (E1 to E4 in 'Design review'), each fixed with its covering run.
The patched copies pass design, bench (12 of 12, 440.42 Gb/s), coverage (99.87% of lines, 99.75% of branches) and mutants (30 of 30, 20 of 20) (``so-eco1``, ``so-eco2``).

The ECO scripts (``eco/eco1.tcl``, ``eco/eco2.tcl``) find registers by their synthesis names, use the nearest spare gate of its kind within 30 um, and put each new flop into the shortest chain of its clock, beside the neighbour it lengthens least.

- ``rev-trial`` ran both scripts on ``route-5``'s database up to the incremental global route: 116 and 8 cells added, none moved, setup -114.0 ps without repair.
- ``rev-trial-2`` and ``rev-trial-3`` repaired on global-route parasitics and stopped with RSZ-0074 on ``net25163``, which the incremental global route had left routed to one of its 20 pins.
- ``rev-trial-4`` repaired on placement parasitics, from -186.9 ps to +30.1 ps. Global route's estimate had read +48.7 ps for the same edit.
- ``rev-1`` applied revision A to ``eco-6``'s database: 205 cells added and 7 moved, 854 nets routed again, no cleanup round, +1.8 ps of setup. The route bears out the placement estimate.
- ``rev-2`` applied revision B to ``rev-1``'s database: 7 cells added and none moved, 103 nets, no repair needed, +1.8 ps.

Each route step took about 1 h and 48.9 GB with swap, and the router's first pass alone took 27 to 28 min however few nets changed.
The first whole sign-off of both revisions filled the disk and stopped with errors in ``rtl`` and ``gatesim``.
Old run folders were removed and both ran again (``so-rev1``, ``so-rev2``).
The hit path of revision A keeps 314.3 ps in ``u_tu_src`` and 142.6 ps in ``u_tu_dst``, so the epoch compare costs 26.8 and 23.1 ps of the 80 ps that the plan reserves for it.
The abstracts of the three databases are byte for byte equal, since no revision moves a pin or the grid (``views-rev1``, ``views-rev2``).

Revision C
----------

Revision C adds the invalidate-done interrupt and the ID 0x4D524503 as a metal-only change of revision B's final database ('Montserrat-MRE specification', Revision C: invalidate-done interrupt).
Its review found four serious and five minor faults (E6 to E14 in 'Design review'). E9 was closed later for a message that fails before its payload write (phase R of ``invalidate``, ``e9_bench3``).
``eco/eco3.tcl`` maps the change onto spare gates and spare flops, times it on sign-off's parasitics of revision B with estimated wires on the rewired nets, and ``eco/eco_metal_route.tcl`` routes it without moving a cell.

- ``clean-1d``: 31 spare gates and 5 spare flops; SIGNOFF PASS with ``--record``, base_layers kept. Each flop joined the chain that it lengthened least, so chains 11 and 14 held 1,907 and 1,908 flops against 1,904 to 1,905, and the scan shift simulation and the floorplan check failed on balance.
- ``clean-1e`` at 7ae6413: the flops in the shortest chains, tapped on whatever net fed the later neighbour's SI. One tap lay on ``u_pm.u_issue.credits[5]``'s QN, a functional net of 11 loads, 270 um from the spare flop, and the flow's report read -7.0 ps of setup at SS on it. The edit's timing keeps sign-off's parasitics on nets of more than 8 loads, so it had missed the branch.
- ``clean-1e`` at 8061180: taps only on scan-only SI nets, the nearest scan enable leaf, spare repeaters on four taps, and the five flops assigned to five shortest chains together. The edit's timing now stops on an unmodelled branch over 30 um and was seen to stop on the bad tap (146.9 um). Metal route 0 violations in 48 min; SIGNOFF PASS with ``--record``, 29 pass, setup +2.6 ps at SS, hold +4.0 ps at FF; chains of 1,904 to 1,905 flops; scan shift simulation, floorplan check and views pass. The release bars give SIGNOFF PASS, 30 pass (``rel-eco3``), and release 1.1 is made from this database.

Clean run
---------

``clean-1`` is ``make signoff`` in a fresh clone of 00a2cd5 with an empty build folder and 8 threads.
It ran over five sessions from saved stages, as ``clean-1`` to ``clean-1e``.

- Synthesis to the final database before the post-route ECO is byte for byte ``build/mre4``'s, but for the global route's database, which is 8 bytes shorter: one record counts 114 entries against 115, with a log equal to ``grt-6``'s. The cause was not found. The GDS differs only in its date fields (`runs/clean-1/same_as_mre4.txt <../runs/clean-1/same_as_mre4.txt>`__).
- Round 1's repair equals ``eco-5``'s line for line. Its cleanup round did not converge in the route's session (``clean-1``) and did in a session of its own (``clean-1b``).
- ``clean-1c`` moved the clone to 9f02186, whose stages up to round 1's repair have the same inputs as at 00a2cd5. Round 2 changed 32 cells and 81 nets (``eco-6``: 33 and 84) and needed no cleanup round.
- The base gives SIGNOFF PASS (28 pass, 6 do not apply), and the reset simulation, scan shift simulation, floorplan check and views pass. The abstract and both SDC views are byte for byte those of ``views-eco6``.
- Revision A repeats ``rev-1``'s edit and gives SIGNOFF PASS (29 pass, 5 do not apply), with +2.6 ps of setup at SS.
- Revision B's edit repeats ``rev-2``'s. Its ECO route resumed from the saved edit in ``clean-1d`` (0 violations in 53 min) and gives SIGNOFF PASS (29 pass, 5 do not apply). The base and revisions A and B pass the release bars on these databases (release 1.0.1).
- Revision C, in metal only on revision B's database, gives SIGNOFF PASS with ``--record`` in ``clean-1d``, but its spare flops made two clk chains three and four flops longer than the shortest. ``clean-1e`` made it again with the flops in the shortest chains (see Revision C).

Clock trunk
-----------

The respin planned for release 1.2 keeps the RTL, floorplan, pins, macros and grid, and replaces the top of the clock tree with a trunk of our own ('Montserrat-MRE specification', Clocks and reset, Clock trunk).
Its first full tree stage and global route, ``trunk-1``, took 50 ps of insertion and 13 to 19 ps of skew off the released tree on the same estimates, and missed the plan at global route: skew 67.3 ps at SS and 58.2 ps at FF, insertion 399.1 ps, ``lite_clk`` 30.7 ps ahead at FF.
It was therefore not routed, and ``make route`` and ``make signoff`` still build the released tree.
The tree builder's leaves below each tap, about 110 ps deep and 44 ps apart, and the leaf drivers set what is left (``runs/runs.rst``, ``trunk-1``).

Function and verification
-------------------------

- RTL of every unit at full size, with all 18 macros ('Montserrat-MRE specification').
- Second review's cases R1 to R6: R2, R4, R5 and R6 fixed in the RTL, R1 and R3 already handled, each with its bench run ('Design review').
- Seed-2 mutant draws catch 30 of 30 and 20 of 20 in control logic on the base and on revision C, after better tests for the seven survivors of earlier draws (``so_mut_s2_base2``, ``so_mut3_s2d``).
- Self-checking bench: twelve runs pass; coverage 99.75% of lines and 99.37% of branches; mutants 30 of 30 and 20 of 20 caught (``bench-m3``, ``mut-m3``).
- Bench checks for AR back-pressure, staging clashes and the ROB pair write, each seen to fail on a bad input. ``slow_payload`` counts 173 staging clashes and needs 50, and ``rob_full`` fails with the first plan's whole-word ROB write. With them coverage is 99.87% of lines and 99.75% of branches (``so_bench``, ``so_cov``, 'Montserrat-MRE verification').
- Throughput with 240-cycle payload reads: 442.65 and 444.06 Gb/s (``bench-5``).
- Murphi models of the ROB pair write and the ring ordering rules (``make model``).
- ``signoff run --early`` passes on the frozen RTL's placed database (``early-m2``), and ``make check-floorplan`` passes on it (``place-4``).
- ``signoff run --only lock,design,size`` passes on the frozen RTL's netlist (``so-size-m2``).
- Own checks, each seen to fail on a bad input: the floorplan check, the clock report (on ``cts-1``), the scan shift simulation (on ``cts-2``), the four-state reset simulation and the synthesis netlist check (``synth-check-1``).
- Spare cells: 40 clusters beside the TLB compare logic of both translation units, the ROB control and the CSR block, with 840 gates, 160 scan flops and 40 ties. ``structure`` passes with them (``so-route5``).
- Translation hit path: at least 127.4 ps at every stage measured (``place-5``), 341.1 and 165.7 ps with sign-off's parasitics on the base (``so-eco6``).
- Hand-off views by ``make views``, first checked on ``route-5`` (``views-route5``) ('Montserrat-MRE integration notes').

Excerpts
--------

- Placement: `place-2 <../runs/place-2/>`__, `place-4 <../runs/place-4/>`__, `place-6 <../runs/place-6/>`__.
- Clock trees: `cts-1 <../runs/cts-1/>`__ to `cts-6 <../runs/cts-6/>`__.
- Global routes: `grt-1 <../runs/grt-1/>`__ to `grt-6 <../runs/grt-6/>`__, and the grid `grid-1 <../runs/grid-1/>`__.
- Detailed routes: `route-2 <../runs/route-2/>`__, `route-3 <../runs/route-3/>`__, `route-5 <../runs/route-5/>`__, `route-6 <../runs/route-6/>`__.
- Post-route ECO: `eco-1 <../runs/eco-1/>`__, `eco-2 <../runs/eco-2/>`__, `eco-3 <../runs/eco-3/>`__, `eco-5 <../runs/eco-5/>`__, `eco-6 <../runs/eco-6/>`__.
- Sign-off: `so-eco5 <../runs/so-eco5/>`__, `so-eco6 <../runs/so-eco6/>`__, `so-rev1 <../runs/so-rev1/>`__, `so-rev2 <../runs/so-rev2/>`__, `rel-base <../runs/rel-base/>`__, `rel-eco1 <../runs/rel-eco1/>`__, `rel-eco2 <../runs/rel-eco2/>`__, `rtl-cts3 <../runs/rtl-cts3/>`__, `so-rtl4 <../runs/so-rtl4/>`__, `early-grt5 <../runs/early-grt5/>`__.
- Revisions: `rev-1 <../runs/rev-1/>`__, `rev-2 <../runs/rev-2/>`__.
- Views: `views-route5 <../runs/views-route5/>`__, `views-eco6 <../runs/views-eco6/>`__, `views-rev1 <../runs/views-rev1/>`__, `views-rev2 <../runs/views-rev2/>`__.
- Clean run: `clean-1 <../runs/clean-1/>`__.
