Montserrat-MRE integration notes
================================

Montserrat-MRE is one flat ASAP7 block of 343.710 x 216.810 um with 18 SRAM macros.
It runs on ``clk`` at 1.0 GHz and on ``lite_clk`` at 500 MHz, and every port is registered next to its pin.
Ports and their behaviour are specified in Montserrat-MRE interface, and the floorplan and clocking in Montserrat-MRE specification.

**The base revision is signed off.**
The views of this page were made in run ``views-eco6`` from the final database of run ``eco-6`` (``build/mre4``, flow variant ``eco_r2``).
That database is ``route-6`` (synthesis of f2b43bd) after two rounds of post-route ECO, ``eco-5`` and ``eco-6``.
Its sign-off run ``so-eco6-whole`` gives SIGNOFF PASS, with +2.5 ps of setup slack at SS and +4.2 ps of hold slack at FF.

Pins
----

Signal pins lie on the die edge, 0.024 um wide and 0.2 um deep.
West and east pins are on M4, north and south pins on M5.
Each group is spread evenly over its span, bus bits ascending, and the spans below give each group's first and last pin.
Positions count from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - West
     - M4
     - ``axr_rdata``
     - 512
     - y 3.792 to 98.352
   * - West
     - M4
     - ``axr_rid``, ``axr_rresp``, ``axr_rlast``, ``axr_rvalid``, ``axr_rready``, ``axr_ar*``
     - 76
     - y 98.880 to 166.848
   * - East
     - M4
     - ``axw_wdata``, ``axw_wstrb``
     - 576
     - y 3.792 to 98.352
   * - East
     - M4
     - ``axw_wlast``, ``axw_wvalid``, ``axw_wready``, ``axw_aw*``, ``axw_b*``
     - 74
     - y 98.928 to 166.848
   * - North
     - M5
     - ``db_*``, ``nt_*``, ``clk``, ``lite_clk``, ``rst_n``, ``csr_*``
     - 144
     - x 180.048 to 256.176
   * - South
     - M5
     - ``scan_en``, ``scan_in``
     - 17
     - x 6.096 to 51.264
   * - South
     - M5
     - ``scan_out``
     - 16
     - x 292.512 to 337.488

The clocks sit in the middle of the north group: ``clk`` at x 198.672 um, ``lite_clk`` at 199.200 um and ``rst_n`` at 199.728 um.
The abstract obstructs M1 to M7 over the whole block, so the chip routes to these pins from outside the outline.

The supply pins are the top straps of the block's grid.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Extent (um)
   * - ``VDD``, ``VSS``
     - M9, vertical
     - 62 ``VDD``, 63 ``VSS``
     - 1.6
     - 5.4 per net
     - y 2.691 to 214.119
   * - ``VDD``, ``VSS``
     - M8, horizontal
     - 19 ``VDD``, 20 ``VSS``
     - 1.6
     - 10.8 per net
     - x 2.700 to 341.010

The strap counts are those of the abstract in ``views-eco6``.
M8 and M9 carry no signal wire (0 um in ``so-eco6``), so the abstract leaves both layers open and the SoC grid can land on the straps from above.

Clocks
------

``clk`` and ``lite_clk`` come from one SoC source.
Their rising edges must be aligned at the pins, and every other ``clk`` rising edge coincides with a ``lite_clk`` rising edge.
Paths between the two clocks are single-cycle paths of ``clk`` with 60 ps of setup uncertainty and no synchronizer.
A phase error between the two pins therefore adds to those paths, and the chip's timing must cover it with the Liberty models below.

Inside the block both trees are built from the pins.
The clock report of ``so-eco6`` puts the mean ``lite_clk`` insertion 40.6 ps behind ``clk`` at SS and 23.7 ps behind at FF.
The SS figure misses the 30 ps match of Montserrat-MRE specification, Clocks and reset.
Sign-off times every path between the two clocks on the trees as built, and all of them meet setup and hold in ``so-eco6``.
The Liberty models give each clock's tree delays from an ideal edge at the pin, without derates, and a chip tree that balances the block against other sinks should use them.
The clock report counts latest arrivals with the late derate and the SDC's driving cell (``clk`` flops 320.3 to 392.2 ps at SS), so its figures are higher.
The table gives the figures of the ``views-eco6`` models.

.. list-table::
   :header-rows: 1

   * - Pin
     - Pin capacitance at SS (fF)
     - Tree delay at SS (ps)
     - Tree delay at TT (ps)
     - Tree delay at FF (ps)
   * - ``clk``
     - 15.05
     - 224.1 to 372.5
     - 182.3 to 305.6
     - 160.5 to 270.9
   * - ``lite_clk``
     - 1.10
     - 336.0 to 420.2
     - 262.7 to 311.8
     - 222.4 to 259.0

Reset
-----

``rst_n`` is active low and synchronous to ``clk``.
The SoC must synchronize it before the pin, because the block registers it once on ``clk`` and has no synchronizer of its own.
It must stay low for at least 8 ``clk`` cycles, and reset acts one ``clk`` cycle after the pin changes.
The AXI fabric must be reset with the block (Montserrat-MRE interface, Clocks and reset).
``rst_n`` is timed as a ``clk`` input with an outside budget of 550 ps.

Scan
----

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 hold the ``clk`` flops (1,903 or 1,904 each) and chain 15 the 506 ``lite_clk`` flops, 29,062 in all (scan shift simulation of ``so-eco6``).
The scan flops shift through their inverted outputs, so a chain with an odd number of flops inverts its data.
In the base revision these are chains 0, 3, 7 and 11, with 1,903 flops each.
The tester shifts with ``scan_en`` at 1 and both clocks at 100 MHz.
In functional mode ``scan_en`` must be held at 0, and the functional timing views assume it.
The 160 spare flops are on no chain.

Supplies and drop
-----------------

The block has one supply, ``VDD``, and its ground ``VSS``.
The SoC feeds each rail from 40 bumps, 16 um square pads on a 43.2 um square pitch, with the ``VSS`` bumps half a pitch off in x and y (Montserrat-MRE specification, Feed points).
The chip must place the block so that its first ``VDD`` bump is centred at (10.8, 14.0) um and its first ``VSS`` bump at (32.4, 35.6) um from the block's lower left corner.
Each pad then covers three M9 straps and two M8 straps of its rail.
Sign-off feeds the rail at those six crossings under every pad, 240 points a rail (``signoff/mre.toml``).
The block's own static drop is limited to 3% of the supply on each rail.
The SoC grid's drop up to the bumps comes on top of it, so the chip budget must leave the block its 3%.

``so-eco6`` measured 152.6 mW at TT on the throughput workload and a static drop of 8.18 mV (1.17%) on ``VDD`` and 7.45 mV (1.06%) on ``VSS``.
Both are within the 3% limit.

* The worst ``VDD`` point is the consumer's TLB data macro in the north-east corner (``u_tu_dst.u_lookup.dat1`` at (336.8, 193.3) um), 17.2 um from the nearest ``VDD`` feed point and east of the last column of ``VDD`` bumps.
* The worst ``VSS`` point is the producer's TLB tag macro in the north-west corner (``u_tu_src.u_lookup.tag0`` at (7.2, 192.9) um), 20.2 um from the nearest ``VSS`` feed point and west of the first column of ``VSS`` bumps.

The drop maps of ``so-eco6`` are the per-pin voltage files of its ir check (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), which stay in the sign-off output folder and are not in the repository.
The drop has been measured with these 240 feed points a rail only.

Port budgets
------------

The SDC views count every port delay from a register near the mean clock arrival, as sign-off does.
The outside budgets and the inside time that remains at SS are as follows (Montserrat-MRE specification, Timing budgets).

The last two columns take the SS Liberty model's worst arc of each group and measure it from the mean arrival of the clock's registers at SS (``clk`` 297.0 ps, ``lite_clk`` 359.8 ps, run ``views-eco6``).
For an input this is its setup value plus the mean, for an output its clock-to-output at 10 fF less the mean.
The model carries no derate and no uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside (ps)
     - Inside budget (ps)
     - Worst input inside (ps)
     - Worst output inside (ps)
   * - ``axr_``
     - ``clk``
     - 400
     - 570
     - 279.0 (``axr_arready``)
     - 308.7 (``axr_rready``)
   * - ``axw_``
     - ``clk``
     - 400
     - 570
     - 380.9 (``axw_wready``)
     - 257.7 (``axw_awaddr[22]``)
   * - ``db_``
     - ``clk``
     - 550
     - 420
     - 332.9 (``db_valid``)
     - 240.3 (``db_ready``)
   * - ``nt_``
     - ``clk``
     - 550
     - 420
     - 245.8 (``nt_ready``)
     - 284.8 (``nt_valid``)
   * - ``csr_``
     - ``lite_clk``
     - 900
     - 1,040
     - 297.0 (``csr_arvalid``)
     - 184.0 (``csr_rdata[31]``)
   * - ``rst_n``
     - ``clk``
     - 550
     - 420
     - 179.8
     -
   * - ``scan_in``, ``scan_out``, chains 0 to 14
     - ``clk``
     - 550
     - 420
     - 265.1 (``scan_in[13]``)
     - 294.1 (``scan_out[12]``)
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``lite_clk``
     - 550
     - 1,390
     - 152.7
     - 323.3

Every group fits its budget at SS before derates.
The tightest is ``db_valid``, which leaves 87.1 ps of its 420 ps.
``scan_out[12]`` leaves 125.9 ps and ``nt_valid`` 135.2 ps, and every AXI port leaves at least 189.1 ps.
The uncertainty is already taken out of the inside budget, so that remainder covers the 5% derates.

Hold is the tighter side at FF.
The FF model's hold arcs, measured from the FF mean arrival (``clk`` 207.4 ps, ``lite_clk`` 238.5 ps), leave every input at least 49.9 ps (``csr_araddr[3]``) with the SDC's minimum input delay of 0.
The ``axr_rdata`` inputs keep 53.9 ps (``axr_rdata[349]``).
Sign-off, with derates and 8 ps of uncertainty, finds the inputs' hold at FF met by 11.7 ps at worst (``csr_wdata[31]``) and the ``axr_rdata`` inputs by 17.4 ps (``axr_rdata[349]``) in the functional mode (``so-eco6``).
The model therefore shows 36 to 38 ps more hold margin than sign-off, and the chip's timing must add its own derates and uncertainty to see the real figure.

Revisions
---------

Three revisions of the block are to be delivered, each with its own views.

* The base revision is the frozen RTL as synthesised at f2b43bd, routed in ``route-6`` and closed by ``eco-5`` and ``eco-6``.
  Every figure of this note is the base revision's.
* Revision A adds the translation epoch: fills store a 4-bit epoch in the spare tag bits, and a hit also needs the epoch to match.
* Revision B is revision A with a sticky ROB-full flag and its interrupt enable.

Both revisions are ECOs on the ``eco-6`` database.
Revision A is the flow variant ``eco1`` (``make eco1``, run ``rev-1``), and revision B edits revision A's database in the variant ``eco2`` (``make eco2``, run ``rev-2``).
Each has its own sign-off configuration (``signoff/mre_eco1.toml``, ``signoff/mre_eco2.toml``).
Each change is a script on the routed database with at most 300 cells added or moved, and the floorplan, pins, pin order, grid and clock tree stay as they are.

No revision adds, removes or moves a port, so the abstract and the pin list are the same for all three.
The netlists, parasitics and timing differ, so each revision needs its own Liberty models and SDC views.
The differences at the ports and registers are as follows (Montserrat-MRE interface, Revisions, and Montserrat-MRE specification, Late changes).

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Revision A
     - Revision B
   * - SRC_INV (0x030), DST_INV (0x034)
     - A write starts an invalidate that clears the unit's caches
     - A write advances the guest's epoch, and every 16th write that starts an invalidate also clears the caches
     - As revision A
   * - IRQ_STATUS (0x010), IRQ_ENABLE (0x014)
     - Bit 0 (error), bits 31:1 reserved
     - As the base
     - Bit 1 added (``rob_full``), bits 31:2 reserved
   * - ``nt_irq``
     - Error bit only
     - As the base
     - Either bit, and it rises at most 4 ``clk`` edges after the ROB becomes full while its enable is 1
   * - ``csr_rdata[1]``
     - Reads 0 from IRQ_STATUS and IRQ_ENABLE
     - As the base
     - Reads ``rob_full``
   * - New flops
     -
     - 8 on ``clk``, the two units' epochs
     - 3 more on ``clk`` (full and its stretcher), 2 on ``lite_clk`` (flag and enable)

The epoch is not visible to software.
With no message and no walk in the engine, an invalidate that only advances the epoch reads busy 0 within 200 ``clk`` cycles of its write response, and the 16th takes about 256 ``clk`` cycles longer because it also clears the caches.
The new ``clk`` flops take spare flops on existing ``clk`` leaves and join the shortest ``clk`` chains, and the new ``lite_clk`` flops join chain 15.
The chain lengths, the scan flop count and the spare flop count therefore differ from the base, and the test patterns of each revision must be made from its own netlist.

Revision A has 29,070 scan flops and revision B 29,075 (scan shift simulation of ``so-rev1`` and ``so-rev2``).

Revision C is revision B with the invalidate-done interrupt and the ID 0x4D524503, whose version field (ID[7:0], 0x03) no other revision reads ('Montserrat-MRE interface', Revision C: invalidate-done interrupt).
IRQ_STATUS and IRQ_ENABLE gain bit 2 (``inv_done``), and ``nt_irq`` covers all three bits.
It is a metal-only change of revision B's final database in the flow variant ``eco3`` (``signoff/mre_eco3.toml``): spare gates and five spare flops on ``clk`` take the logic, and no cell is added or moved.
The five flops join ``clk`` scan chains 3 to 7 by metal, one to a chain, so revision C's test patterns must be made from its own netlist.
Chains 0 to 2 hold 1,904 flops and chains 3 to 14 hold 1,905; every chain shifts, with 29,080 scan flops in all (``runs/clean-1/own_checks_eco3.txt``, run ``clean-1e``).
Its views (``make views VARIANT=eco3`` in run ``clean-1e``) pass every check of ``scripts/check_views.py``.
The abstract is byte for byte revision B's, and so the base's, because a metal-only change moves no pin.
The mean clock arrivals in its Liberty views are ``clk`` 297.1, 238.4 and 207.4 ps and ``lite_clk`` 360.3, 281.6 and 238.7 ps at SS, TT and FF; revision B's differ by 0.1 ps at most.
Its SDC views time the layout with setup +2.56 ps and hold +4.01 ps in ``func``, and hold +4.40 ps in ``shift``.

Each revision's views were made and checked as the base's: run ``views-rev1`` from the final database of ``rev-1`` and ``views-rev2`` from that of ``rev-2`` (``make views WORK=build/mre4 VARIANT=eco1``, ``eco2``).
Every check of ``scripts/check_views.py`` passes on both.
The abstract of each revision is byte for byte the base's.
The table gives the figures that differ most; every other figure of this note is within 1 ps or 1% of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``so-eco6``, ``views-eco6``)
     - Revision A (``so-rev1``, ``views-rev1``)
     - Revision B (``so-rev2``, ``views-rev2``)
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack at SS, hold slack at FF
     - +2.5 ps, +4.2 ps
     - +1.8 ps, +4.0 ps
     - +1.8 ps, +4.0 ps
   * - Cells added or moved by the ECO
     -
     - 212
     - 7
   * - Power on the workload at TT
     - 152.6 mW
     - 152.6 mW
     - 152.6 mW
   * - Scan flops
     - 29,062
     - 29,070
     - 29,075
   * - ``clk`` and ``lite_clk`` mean arrival in the SS model
     - 297.0 ps, 359.8 ps
     - 297.0 ps, 360.0 ps
     - 297.0 ps, 360.1 ps
   * - Worst ``axr_*`` setup arc in the SS model
     - -18.0 ps at ``axr_arready``
     - +12.8 ps at ``axr_rdata[300]``
     - +12.7 ps at ``axr_rdata[300]``

How the views are made
----------------------

``make views WORK=... VARIANT=...`` writes the views of ``WORK/results/asap7/mre/VARIANT/6_final.odb`` and ``6_final.gds`` into ``WORK/views/VARIANT``, or into ``VIEWS`` when that is given.
It never rebuilds the database and stops when the database or the GDS is missing.
Every session runs OpenROAD with one thread, and the logs go to ``VIEWS/logs``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Size in ``views-eco6``
   * - ``mre.odb``, ``mre.gds``
     - Copies of the final database and GDS
     - 317.1 MB, 228.6 MB
   * - ``mre.v``
     - Netlist without supply pins and without fill, tap and decap cells, for timing and simulation
     - 18.9 MB
   * - ``mre.pg.v``
     - Netlist with ``VDD`` and ``VSS`` on every cell, fill, tap and decap cells included, for the chip's LVS
     - 43.0 MB
   * - ``mre.lef``
     - Abstract
     - 0.23 MB
   * - ``mre_SS.spef``, ``mre_TT.spef``, ``mre_FF.spef``
     - Parasitics of each corner
     - 287.1 MB each
   * - ``mre_SS.lib``, ``mre_TT.lib``, ``mre_FF.lib``
     - Timing models of the functional mode
     - 1.2 MB each
   * - ``mre_func.sdc``, ``mre_shift.sdc``
     - Constraints of each mode
     - 0.60 MB, 0.58 MB

The target makes them in these steps.

* The netlists and the abstract come from one session on the database.
  ``write_abstract_lef -bloat_occupied_layers`` obstructs every layer in use over the whole block, and the M8 and M9 obstructions are then taken out.
  Before that the session confirms that every supply wire on M8 and M9 lies inside a supply pin.
* The same session then extracts parasitics with the kit's rule file (``rcx_patterns.rules``), after every other view of the database is written, since extraction drops the router's patches.
  The kit gives one rule file with one RC model, so the three SPEF files are one extraction and are identical.
  The corners differ only in their cell libraries, as they do in sign-off.
* Each mode's SDC is read in one session with all three corners loaded and ``::clock_tree_built`` set, as sign-off reads the committed constraints on a built tree, and is written back by ``write_sdc``.
  Each port delay then names the register nearest the mean arrival at all three corners as its reference pin, and the views need no helper file.
  Times are in ps and capacitances in fF, and the files carry no ``set_units`` line.
* Each Liberty model is written in a session of its own, with that corner's libraries and SPEF, from the functional SDC view without the driving cells of ``clk`` and ``lite_clk``.
  With several corners loaded the fast model would get the slow corner's clock-to-output, and a driving cell on a clock port would add its delay to every arc.
  The TT models use the kit's TT libraries.
* ``scripts/check_views.py`` then checks the folder and fails on any miss.
  Each file must exist and hold data.
  The abstract must have the die's size, every port on its edge and layer, M1 to M7 obstructed and the supply straps as pins on M8 and M9.
  Each Liberty must have every port, both clock pins and setup, hold and clock-to-output arcs on both clocks, and must read back into OpenSTA.
  Each SDC must propagate both clocks and hold ``scan_en`` at its mode's value.

``views-eco6`` ran ``make views WORK=build/mre4 VARIANT=eco_r2`` in 13 min 2 s, and every check passed.
Its functional SDC view, read with all three corners, gives setup +2.51 ps and hold +4.16 ps, as ``so-eco6`` does.

``make views WORK=build/nowhere`` stops with ``views: no build/nowhere/results/asap7/mre/base/6_final.odb``, and the check fails on a views folder with a broken abstract and Liberty (``build/views-fail/``).

Figures that are estimates
--------------------------

The SRAM macros have only a typical view (0.70 V, 25 C), and every corner uses it.
The SDC puts a 10% derate on their cell delays, but the Liberty models set every derate aside.
These figures rest on the typical SRAM views and are estimates:

* sign-off's slack on every path that starts or ends at an SRAM, at SS and at FF;
* the SRAM clock lead of 46.2 to 75.0 ps at SS (clock report of ``so-eco6``) and the macro hold it serves;
* the power (97.0 mW of the 152.6 mW in ``so-eco6`` are the macros') and the static drop that follows from it;
* any tree delay of the Liberty models that ends at an SRAM clock pin.

The port arcs of the models do not pass through an SRAM, since every port is registered next to its pin.

What was not checked
--------------------

* The abstract and the models have not been used in a chip-level run.
* The models cover the functional mode only. The shift mode has its SDC view but no model.
* The models keep the SDC's BUFx4 driving cell on every data input, so each input arc holds that buffer's delay into the pin's own net. A chip that also times its real driver counts it twice, which makes setup pessimistic and hold optimistic by that delay.
* The models have one clock-to-output value per arc, the latest at their corner, so the FF model's clock-to-output is the FF latest and not the earliest.
