Montserrat-MRE build
====================

The block is built by ``make`` through the OpenROAD-flow-scripts stages on the asap7 platform, and each configuration is judged by ``signoff``.
``build/`` holds every result and is not committed; it may be a link to a cache folder.
Run every stage of one build folder with the same ``NUM_CORES`` (8 by default).

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make test``
     - The CI test: ``signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants``, the flow through detailed placement, the synthesis netlist check, ``signoff run --early`` on that database and the floorplan check
   * - ``make synth``, ``floorplan``, ``global-place``, ``place``, ``cts``, ``global-route``, ``route``, ``final``
     - The flow stages; each reruns only when the content of its inputs changes
   * - ``make signoff``
     - The base and the three revisions to GDS, each with the whole ``signoff`` run with ``--record`` (``signoff/mre.toml``, ``mre_eco1.toml``, ``mre_eco2.toml``, ``mre_eco3.toml``), the clock report at both corners, the scan shift simulation, the floorplan check and the views; the reset simulation once. ``make signoff-base``, ``signoff-eco1``, ``signoff-eco2``, ``signoff-eco3`` run one of them
   * - ``signoff run signoff/mre.toml --release`` (and ``mre_eco1.toml``, ``mre_eco2.toml``), with ``-D work=...``
     - The release bars on a configuration's final database; nothing may be open
   * - ``make eco``
     - The three rounds of the post-route ECO: sign-off's parasitics of the base's final database, the repair on them (``6_eco_global.odb``), then the pin guard (``6_eco_guarded.odb``) and the first route with the DRT-1231 retry (``6_eco_routed.odb``, from which a stopped build resumes), at most two cleanup rounds and the fill, each in an OpenROAD session of its own, in the flow variant ``eco``; then the same on ``eco``'s final database in the variant ``eco_r2``; then threshold-voltage swaps alone on sign-off's parasitics of ``eco_r2``'s final database, with no route, in the variant ``eco_r3``, the database that ``make signoff`` judges (``VARIANT=eco_r2``, ``eco`` or ``base`` an earlier one)
   * - ``make hit-path HIT_STAGE=... [HIT_SPEF=...]``
     - The translation hit path's setup slack per unit at SS at one stage
   * - ``make grid-drop [ODB=...]``
     - The flow's own static drop analysis of a placed database at the workload's power, with the bump feed points
   * - ``make views WORK=... VARIANT=...``
     - The hand-off views of a variant's final database
   * - ``make rev-src REV=eco1`` (or ``eco2``, ``eco3``), ``make rev-synth``, ``make eco1``, ``make eco2``
     - The revisions' patched sources and their synthesis, and the revision ECOs on the routed database; ``make eco1-global`` and ``eco1-route`` (and those of ``eco2``) run the edit and the route apart, so that a stopped route resumes from the saved edit. A revision's netlist (``build/mre/results/asap7/mre/REV/1_2_yosys.v``) is a target with the stamp ``rev-REV``: ``make eco1``, ``eco2``, ``eco3`` and ``signoff-eco1`` to ``signoff-eco3`` synthesise it again only when the synthesis inputs or the revision's patches change, and a new netlist makes its revision's ECO run again
   * - ``make eco3`` (``eco3-spef``, ``eco3-global``, ``eco3-route``)
     - Revision C in metal only: sign-off's parasitics of revision B's final database, the edit onto spare cells timed on them, and a route that moves no cell and keeps the fill
   * - ``python3 scripts/stage_times.py WORK``
     - Wall time and peak memory of each flow step from its log
   * - ``python3 scripts/verdicts.py RUN REPORT...``, ``python3 scripts/worst_paths.py FOLDER RUN``
     - The run records in ``runs/``: each check's verdict from ``report.json`` files, and the worst path per mode and corner from a sign-off folder
   * - ``make synth-check``
     - A driver for every net that a cell input or an output port of the synthesised netlist reads; ``SYNTH_CHECK_NETLIST`` may name another netlist
   * - ``make early``, ``make check-floorplan``, ``make clock-report``
     - The early sign-off, the floorplan and scan target check, and the clock report on the database that is there
   * - ``make scan-sim``, ``make reset-sim``
     - The scan shift simulation through every chain, and the four-state reset simulation
   * - ``make feed-points``
     - Prints the supply feed points for ``signoff/mre.toml`` from the floorplan
   * - ``make picture``
     - Redraws ``doc/layout.png`` from the placed database
   * - ``make routed-picture``
     - Redraws ``doc/layout_routed.png`` from the final database
   * - ``make model``
     - The Murphi protocol models (outside CI)
   * - ``python3 model/gen_cases.py``
     - Regenerates ``tests/cases/`` from the reference model after its self-tests

Run time and memory
-------------------

Run time of ``make signoff`` from a clean checkout with 8 threads (``clean-1`` to ``clean-1e``, records in `runs/clean-1/ <../runs/clean-1/>`__):

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - Peak memory
   * - Base, synthesis to final GDS
     - 3 h 10 min without a 20 min hold, of which the detailed route 1 h 16 min
     - 46.6 GB in the detailed route
   * - Base, round 1 of the post-route ECO
     - about 1 h 55 min: sign-off parasitics 5 min, repair 4 min, first route 53 min, cleanup round 40 min, report and GDS 10 min
     - 47.8 GB in the cleanup round
   * - Base, round 2
     - 1 h 0 min, of which the route 37 min 35 s
     - 47.8 GB
   * - Base, sign-off
     - 45 min
     - 17.0 GB in ``so-eco6-whole``
   * - Base, reset simulation, own checks and views
     - 37 min
     -
   * - Base in all
     - about 7 h 30 min
     -
   * - Revision A, sources, synthesis, edit and repair
     - 10 min
     -
   * - Revision A, ECO route, report and GDS
     - 59 min, of which the route 47 min
     - 47.7 GB
   * - Revision A, sign-off
     - 58 min
     - 17.9 GB in ``so-rev1``
   * - Revision A, own checks and views
     - 30 min
     -
   * - Revision B, ECO route, report and GDS
     - 1 h 6 min, of which the route 53 min (``clean-1d``)
     - 47.6 GB
   * - Revision B, sign-off
     - 1 h 2 min beside the base's release run (``clean-1d``)
     - 18.3 GB
   * - Revision B, own checks and views
     - 34 min beside revision A's release run (``clean-1d``)
     -
   * - Revision C, edit
     - 3 min (``clean-1e``)
     -
   * - Revision C, metal route, report and GDS
     - 59 min, of which the route 48 min (``clean-1e``)
     - 47.8 GB
   * - Revision C, sign-off
     - 57 min beside its own checks and views (29 min) (``clean-1e``)
     - 25.5 GB
   * - Release bars, one configuration
     - 59 min to 1 h 2 min with 6 cores, two side by side (``clean-1d``); 46 min with 14 cores alone (revision C, ``clean-1e``)
     - 19.9 to 24.7 GB

The machine has 48 GB, and a detailed route needs more.
A new machine of the project's kind comes without swap.
``make machine-check`` (``scripts/machine_check.sh``, run first by ``make signoff``, ``make route`` and every ECO route) needs 88 GB of memory and swap together: round 2 of age-1's post-route ECO held 47 GB with 29 GB of swap in use.
Where the machine falls short, it adds a swap file of the shortfall as root (``/var/mre.swap``, 41 GB on a 48 GB machine without swap) and judges the machine again; it stops the build where it is not root, where ``ADD_SWAP=0`` is given, where the file's filesystem lacks the room, or where ``swapon`` refuses the file (``swap-1``).
In ``route-mem-1`` the route's memory grew from 3.6 GB at the start of its first iteration to 17.0 to 17.7 GB at its first tenth with 4 and 8 threads, with glibc's allocator and with jemalloc, and with and without the maze log, and to 33.0 GB at its second tenth (``runs/route-mem-1/probes.txt``).
The growth follows the share of the die routed, not the threads or the allocator, and the router has no option that bounds it.
The routes peaked at 46.6 GB with 8 threads (``clean-1``), 47.8 GB with 10 (``route-6``) and 48.9 GB with 12 (``route-5``), and the ECO route at 47.8 GB with 8 (``eco-5``), so the memory follows the design more than the thread count.
Nothing else can run beside a route, and at most two sign-off runs fit beside each other: three side by side filled the 24 GB of swap (``clean-1d``).
A sign-off run folder takes 2 to 4 GB and a routed variant about 1.5 GB; the first sign-off of both revisions filled the disk (``so-rev1``, ``so-rev2``).

These times are of release 1.1's RTL.
Main's RTL has 155,982 cells against 136,326. Synthesis to placement takes 1 h 29 min with 8 threads beside the bench, mutant and probe runs (``size-1``: synthesis 11 min at a peak of 2.9 GB, floorplan 7 min, global placement 28 min, buffering 14 min, detailed placement 10 min, repair 18 min). On the RTL of 27cbf4e (177,098 cells) the same stages took 2 h 6 min, synthesis alone 42 min at 21.9 GB, and the tree stage 1 h 20 min and 4.2 GB (``age-1``, ``swap-1``); ``.ci/run`` took 84 min 47 s on the RTL of 3d248a7 (``ci-9``).
Global route took 1 h 26 min and 6.2 GB, 50 min of it in the timing repair (``lookahead-2``); on the RTL of 27cbf4e it took 2 h 26 min and 6.6 GB, 1 h 44 min in the flow's repair and 18 min in the post-route hook (``age-1``).
The three revisions' bench, coverage and mutant checks took 11 to 12 min each with 8 threads beside that global route (``rev-bench-1``).
The detailed route's first three iterations took 1 h 20 min, 1 h 28 min and 54 min against 27, 29 and 17 min in release 1.1's ``route-6`` (10 threads), with 43.6 to 47.8 GB of memory and 17 to 19 GB of swap in use (``lookahead-2``).
On the RTL of 27cbf4e the whole detailed route took 2 h 19 min and at most 47.8 GB, with 15 GB of swap in use during its second iteration: 51, 45, 25 and 12 min for its first four iterations and about 1 min for the last four (``age-1``).
The final stage took 26 min (``age-1``).
In round 1 of the post-route ECO the repair took 9 min; without the pin guard the first route ran 2 h 51 min without an end, and with it the route took 1 h 10 min at 47.8 GB at most, and the fill and final stage about 25 min (``age-1``).
The pin guard takes about 1 min in one thread.
