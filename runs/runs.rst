Runs
====

Each run that decided something, with the commit whose files it used.
Run folders lie under ``build/`` and are not kept in the repository; excerpts of ``place-2`` are in ``runs/place-2/``.
Slacks are setup at SS with 5% derates and placement parasitics, clocks ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Result
   * - ``bench-1``
     - 8117419
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 5 of 10 runs pass; 366.76 Gb/s; beats at 10 cycles
   * - ``bench-2``
     - f80dd64
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 10 of 10 runs pass; 441.70 Gb/s; 9-cycle bound met
   * - ``bench-inv-1``
     - c1a37a6
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 9 of 10 runs pass; ``invalidate`` fails: a payload write 218 cycles and a payload read 140 cycles after their invalidate read busy 0
   * - ``bench-inv-2``
     - fc56a1e
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 10 of 10 runs pass; 441.70 Gb/s; busy falls after the young messages' payload accesses
   * - ``mutants-1``
     - f80dd64
     - Coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - Both pass; 4 survivors listed in the run's mutants.csv
   * - ``bench-3``
     - 513963a
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 11 of 12 runs pass; ``slow_payload`` 129.80 Gb/s with 20-cycle B, 98.74 Gb/s with 240-cycle B; ``staging_clash`` passes
   * - ``bench-4``
     - b553f20
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 11 of 12 runs pass; ``slow_payload`` 425.52 Gb/s with 20-cycle B, 242.93 Gb/s with 240-cycle B; ``workload`` 439.47 Gb/s
   * - ``bench-5``
     - 488c9fb
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass; ``slow_payload`` 442.65 and 444.06 Gb/s; ``workload`` 439.47 Gb/s; 9-cycle bound met
   * - ``mutants-2``
     - 488c9fb
     - Coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - Both pass; lines 99.744%, branches 99.238%; mutants 27 of 30 and 18 of 20; 5 survivors, none in the payload mover or read master
   * - ``synth-1``
     - 8117419
     - Synthesis, ``ROB_DEPTH`` 64
     - 
     - 
     - 
     - 
     - 
     - 29,481 um2 of cells
     - 102,841 logic cells, 23,189 registers
   * - ``synth-2``
     - f80dd64
     - Synthesis, ``ROB_DEPTH`` 32
     - 
     - 
     - 
     - 
     - 
     - 
     - 94,529 logic cells, 21,178 registers
   * - ``place-1``
     - between f627710 and f80dd64
     - Detailed placement with repair
     - -4.7
     - -14.0
     - not run
     - 0.73% of tiles (estimate)
     - not run
     - 47.2% utilization
     - Early sign-off and floorplan check pass
   * - ``place-2``
     - f80dd64
     - Detailed placement with repair
     - -1.9
     - -7.7
     - not run
     - weighted congestion 1.066 (estimate)
     - not run
     - 47% utilization, 30,757 um2
     - Early sign-off and floorplan check pass; SLVT 8.1%
   * - ``so_base``
     - 597a48f
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 10 of 10 runs pass; 441.70 Gb/s
   * - ``so_cases_before``
     - 597a48f RTL, e588b0a cases
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``faults`` fails: 1,420 bytes in 37 lines, 8 extra notifications, IRQ_STATUS 0 after write-back errors
   * - ``so_walker_miss_only``
     - e588b0a cases, walker ANDs rights on full walks only
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - ``faults`` fails: 609 bytes in 14 lines, the three walk-cache hits
   * - ``so_fix``
     - e588b0a
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 10 of 10 runs pass; 441.70 Gb/s; 9-cycle bound met
   * - ``so_covmut``
     - e588b0a
     - Coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - Both pass; 5 survivors, among them a ROB entry that dispatches before its grant result (``mre_rob``, entry 17)
   * - ``so_grants2``
     - 55e31f3
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 10 of 10 runs pass in 14 s; 441.70 Gb/s; the ``so_covmut`` ROB survivor now fails ``grants`` (16 bytes in 2 lines)
   * - ``so_covmut2``
     - 55e31f3
     - Coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - Both pass; the ROB survivor is caught by ``grants``; 4 survivors, those of ``mutants-1``

place-2
-------

The flow ran from synthesis to timing repair after detailed placement at 1.0 GHz, with scan flops and clock gates in place.
Setup at SS ends 1.9 ps short on the producer walk cache's address pin, and 1.6 ps short on a grant fetch slot register.
Both are within the 50 ps that the plan allows before the layout goes past placement.
The placer's routability mode ended at a weighted congestion of 1.066; global routing has not run, so the overflow is an estimate.
The cell mix is 62.4% RVT, 29.5% LVT and 8.1% SLVT, counted by ``make report`` without fill, decap and tap cells.

place-1 to place-2
------------------

``place-1`` used an earlier grant checker and ``ROB_DEPTH`` 64.
The grant checker of ``place-2`` adds fetch slots, and ``ROB_DEPTH`` 32 removes 32 entries.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-1``
     - ``place-2``
   * - WNS at SS
     - -4.7 ps
     - -1.9 ps
   * - TNS at SS
     - -14.0 ps
     - -7.7 ps
   * - SLVT share
     - 8.4%
     - 8.1%

Not run: clock tree, hold at FF, global and detailed routing, DRC, LVS, power and drop.
