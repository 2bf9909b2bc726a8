# Montserrat-MRE

Montserrat-MRE is the zero-copy inter-VM message ring engine of a network-offload SoC.
It moves messages from a producer guest's TX ring into a consumer guest's RX ring: it fetches descriptors of 64 ring pairs, translates both buffers through each guest's nested tables, checks the consumer's grant, copies the payload at one 512-bit beat per cycle and writes completions in ring order.
It is one flat ASAP7 block with 18 SRAM macros, clocked at 1.0 GHz at SS (0.63 V, 100 C).

![Placed layout](doc/layout.png)

Placed layout of run `place-6` in `build/mre4`, each cell in the colour of its unit, macros as frames (drawn by `make picture`).
The logic sits in the belt between the two macro bands; the north-band channels between the TLB tag and data macros stay nearly empty, so the compare logic is not where the plan puts it.

**The base revision is signed off: SIGNOFF PASS.** The whole `signoff run signoff/mre.toml --record` on the database of round 2 of the post-route ECO (`build/mre4`, variant `eco_r2`) passes 28 checks, and 6 do not apply (run `so-eco6-whole`, 46 min, [runs/so-eco6/verdicts_whole.txt](runs/so-eco6/verdicts_whole.txt)). The same checks in six groups side by side gave the figures of the table (`so-eco6`).
The database comes from commit 0330b01's flow with round 2 of the ECO stage, which the commit that records this run adds to the Makefile. The run used `make`'s stages one at a time over two sessions, not one `make signoff` from a clean checkout.
The own scan, reset and floorplan checks pass on that database. The clock report misses the plan's skew, insertion, `lite_clk` match and SRAM clock lead after three trees; these stand as the project's own rows in [signoff/pending](signoff/pending).
**Revision A is signed off: SIGNOFF PASS** for `signoff/mre_eco1.toml` on its ECO database (`rev-1`, run `so-rev1`, 29 passed, 5 N/A, [runs/so-rev1/verdicts.txt](runs/so-rev1/verdicts.txt)): 205 cells added and 7 moved (goal 300), setup +1.8 ps at SS, hold +4.0 ps at FF, `frozen`, `rtl` and `equiv` pass against the base and the patched RTL. **Revision B is signed off: SIGNOFF PASS** for `signoff/mre_eco2.toml` on its ECO database (`rev-2`, run `so-rev2`, 29 passed, 5 N/A, [runs/so-rev2/verdicts.txt](runs/so-rev2/verdicts.txt)): 7 cells added on revision A, none moved. The first attempt of both revision runs stopped when the disk filled and was run again.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS | 1.0 GHz in every run | all |
| Setup, 5% OCV, extracted | no violation | func: +2.5 ps at SS, +147.8 ps at TT, +208.2 ps at FF; shift: +5.54 ns at SS | `so-eco6` |
| Hold, extracted | no violation | +23.5 ps at SS, +13.3 ps at TT, +4.2 ps at FF, both modes | `so-eco6` |
| Global-route overflow | none | 0, 23.4% of the tracks | `grt-6` |
| Router violations, DRC, LVS | none | 0, 0, clean | `eco-6`, `so-eco6` |
| Wire length | | 1,275,422 um, 1,708,869 vias | `eco-6` |
| Power on the workload | | 152.6 mW at TT | `so-eco6` |
| Uncertainty | setup 30 ps `clk`, 60 ps `lite_clk`; hold 8 ps | in the SDC; `sdc` check PASS | `so-eco6` |
| SLVT share | at most 32% of cells | 11.2% of 152,011 cells in the final database | `so-eco6` (floorplan check) |
| Static IR drop | at most 3% per rail | 1.17% on VDD (8.18 mV), 1.06% on VSS (7.45 mV), with the bump feed points | `so-eco6` |
| Electrical slew | at most 320 ps | 0 pins over; worst 255.6 ps at SS | `so-eco6` |
| Clock-pin slew at TT | at most 60 ps | 57.3 ps, 0 of 29,222 pins over | `so-eco6` |
| Payload throughput, aligned 256-byte messages | at least 400 Gb/s | 440.42 Gb/s in sign-off's bench run; 442.65 and 444.06 Gb/s with 240-cycle payload reads | `so-eco6`, `bench-m3` |
| West-to-east latency, empty engine | at most 9 cycles | 9 cycles | `so-eco6` |
| Size | about 50,000 cells | 136,326 cells in `build/mre4`'s synthesis; 125,296 without buffers and ties at the freeze | `so-eco6`, `synth-3` |
| Utilization at floorplan | 46% | 46.0% at synthesis, 53.2% routed after the ECO | `synth-3`, `so-eco6` (floorplan check) |
| Clock skew among flops (plan) | at most 40 ps | 71.9 ps at SS, 63.5 ps at FF (extracted) | `so-eco6` (clock report) |
| Clock insertion at SS (plan) | at most 350 ps | 392.2 ps (`clk`), 403.1 ps (`lite_clk`) | `so-eco6` (clock report) |
| SRAM clock lead at SS (plan) | about 50 ps, window 70 ps | 46.2 to 75.0 ps | `so-eco6` (clock report) |
| `lite_clk` insertion against `clk` (plan) | within 30 ps | 40.6 ps at SS, 23.7 ps at FF | `so-eco6` (clock report) |
| Translation hit path setup slack at SS (plan) | at least 80 ps | base, without the epoch compare: 341.1 ps `u_tu_src`, 165.7 ps `u_tu_dst`; revision A, with it: 314.3 and 142.6 ps; sign-off's parasitics | `so-eco6`, `so-rev1` (`make hit-path`) |
| Run time, synthesis to the signed-off database | about 6 h | 3 h 7 min to `route-6`; the post-route ECO's round 1 about 2 h (repair 8 min, route 52 min with one stop on DRT-1231, cleanup round 47 min, report and GDS 12 min) and round 2 54 min (repair 7 min, route 39 min, report and GDS 8 min): 6 h in all; sign-off 32 min in six groups side by side | `route-6`, `eco-5`, `eco-6`, `so-eco6` |

The table's figures come from `build/mre4` (synthesis of f2b43bd): `place-6`, `cts-6` and `grt-6` with 8 threads and `route-6` with 10 at commit 898e976, round 1 of the post-route ECO `eco-5` (8 threads) at commit 658813d, and round 2 `eco-6` (8 threads) with its sign-off `so-eco6` at the commit that adds round 2 to the Makefile. The throughput with slow payload reads comes from `bench-m3` (6e46886).
The earlier passes (`route-3`/`so-route3` in `build/mre2`, `route-5`/`so-route5` in `build/mre3`) and the rtl check's cause (`rtl-cts3`, `so-rtl4`) are recorded in [runs/runs.rst](runs/runs.rst).
[runs/runs.rst](runs/runs.rst) lists every run.

## RTL freeze

The RTL is frozen at commit 1a476dd.
Its outline: die 343.710 x 216.810 um (74,520 um2), core 338.310 x 211.410 um, 1.6 : 1, long side east-west.
Its netlist: 136,481 cells, of them 11,185 buffers and ties, 29,105 flops and 305 clock gates (run `synth-3`).
Later RTL changes need a reason from a report, a review or a failing test, written in the commit message.
Since the freeze:
- b0027a7 registers `rst_n` at its pin, after `grt-1` missed setup by 41.2 ps from `rst_n` to the reset flops; the plan registers every port next to its pin. Reset now acts one `clk` cycle later ([doc/interface.rst](doc/interface.rst)). Routed and signed off, with misses, in `build/mre3` (`route-5`, `so-route5`).

Synthesis changed once since the freeze, with the RTL unchanged: f2b43bd maps register arrays word by word, so that every flop keeps its RTL name (136,344 cells, run `synth-4`).

## What is closed and what is open

Closed:
- RTL of every unit at full size, with all 18 macros ([doc/spec.rst](doc/spec.rst)).
- Port-level specification ([doc/interface.rst](doc/interface.rst)), design review table with both reviews ([doc/design_review.rst](doc/design_review.rst)), verification plan ([doc/verification.rst](doc/verification.rst)).
- Second review's cases R1 to R6: R2, R4, R5 and R6 fixed in the RTL; R1 and R3 were already handled; each has its bench run.
- Self-checking bench: twelve runs pass; coverage 99.75% of lines and 99.37% of branches; mutants 30 of 30 and 20 of 20 caught (runs `bench-m3`, `mut-m3`).
- Murphi models of the ROB pair write and the ring ordering rules (`make model`).
- Bench checks for AR back-pressure, staging clashes and the ROB pair write, each seen to fail on a bad input ([doc/verification.rst](doc/verification.rst)); all twelve runs pass (`so_bench`). The AR part of `backpressure` gives 437.17 Gb/s at 50% AR ready and 280.95 Gb/s at 20%, and covers the AR skid register. `slow_payload` counts 173 staging clashes and needs 50. `rob_full` fails with the first plan's whole-word ROB write. With them, coverage is 99.87% of lines and 99.75% of branches, and mutants 30 of 30 and 20 of 20 are caught (`so_cov`).
- Constraints for `func` and `shift`; `signoff run --early` passes lock, placement, sdc, constrained and exceptions on the frozen RTL's placed database (`early-m2`).
- Floorplan, pins, macros, power grid, scan replacement and 16 chains, placement; `make check-floorplan` passes on the frozen RTL (`place-4`).
- Clock tree with the SRAM clocks on their own buffers, leaf balancing and the `lite_clk` match; the clock report (`make clock-report`) gives skew, insertion, SRAM lead and the `lite_clk` match per corner.
- Own checks, each seen to fail on a bad input: the floorplan check, the clock report (on `cts-1`), the scan shift simulation (`make scan-sim`: all 16 chains shift on the frozen RTL's clock-tree database, `cts-2`) and the four-state reset simulation (`make reset-sim`).
- `signoff run --only lock,design,size` passes on the frozen RTL's netlist (`so-size-m2`).
- Detailed routing, fill, final database and GDS: 0 router violations after 8 iterations (`route-5`) and after 6 (`route-6`). [doc/layout_routed.png](doc/layout_routed.png) draws the signal wires of the signed-off database (`eco-6`) over the macro outlines.
- A verdict for every `signoff` check on the new pass's post-route ECO database (`so-eco5`), recorded in [runs/signoff.csv](runs/signoff.csv): all pass but slack (setup at SS), which has the one row of [signoff/pending](signoff/pending). Not applicable: antenna (the kit has no antenna rules), frozen, rebuilt, levels, faults. The six other rows of `so-route5` (hold, clock-pin slew, slew, IR drop, rtl registers and macros) had nothing under them and are removed ([runs/so-eco5/](runs/so-eco5/)).
- Setup at SS: +2.5 ps with sign-off's parasitics after round 2 of the post-route ECO (`so-eco6`); -43.5 ps after round 1 (`so-eco5`), -64.8 ps in `so-route5`. Round 2 changed 33 cells and 84 nets, and its route needed no cleanup round (`eco-6`).
- Hold at FF: +4.2 ps with sign-off's parasitics after the post-route ECO (`so-eco6`; -13.2 ps before it, -5.1 ps in `so-route5`).
- Slew: 0 pins over 320 ps at every corner, worst 255.6 ps (75 to 134 pins over in `so-route5`); clock-pin slew 57.3 ps at TT (80.8 ps).
- Static IR drop with the bump-fed grid: 1.17% on VDD and 1.06% on VSS in `ir` (4.33% and 4.56% in `so-route5`), as the flow's own analysis of the placed database predicted (1.16% and 1.05%, `place-6`).
- `rtl` passes on the netlist of the word-by-word array synthesis (f2b43bd); `equiv` passes.
- Post-route ECO stage (`make eco`) in two rounds, each a repair on sign-off's parasitics of its start database, the route in a session of its own, a retry that moves a cell whose pin the router finds no access to (DRT-1231), and a cleanup round that frees the nets of any remaining violations and routes again; 0 router violations on `eco-5` and `eco-6`.
- On the round-2 ECO database the scan shift simulation (16 chains, 29,062 flops), the reset simulation and the floorplan check (53.2%, SLVT 11.2%) pass, and the hit path keeps 341.1 and 165.7 ps with sign-off's parasitics (`so-eco6`).
- Spare cells as the plan places them: 40 clusters beside the TLB compare logic of both translation units, the ROB control and the CSR block, with 840 gates, 160 scan flops and 40 ties in all (`flow/scripts/spare_cells.tcl`). The gates are dont_touch with their inputs tied low; the flops sit on `clk` leaves. `structure` passes with them and needs no `[[allow]]` entry, so none is listed (`so-route5`).
- Power grid: every supply pin on its net, VDD and VSS each in one piece, no DRC marker (`so-route5`).
- On the routed database the scan shift simulation passes (16 chains, 29,106 flops) and the floorplan check passes (55.9% utilization, SLVT 12.0%) (`route-5`).
- On the new pass's final database the scan shift simulation passes (16 chains, 29,062 flops) and the floorplan check passes (53.2% utilization, SLVT 11.1%) (`route-6`).
- Clock tree from the floorplan (`cts-6`): the 305 synthesis gates cloned into 2,552 gates beside their registers, a register tree on `clk` and `lite_clk` only, one balancing buffer per early group and never one behind another, SRAM clock buffers BUFx6f. Hold at the tree stage fell from 19,642 endpoints and 20,249 buffers (`cts-4`) to 3,438 and 5,018; scan chains keep a gate's registers together.
- Global route with a setup step after hold repair (`grt-6`): 314 hold buffers in 21 min (11,564 in 2 h 29 min in `grt-5`), setup -0.7 ps after legalization (-73.1 ps in `grt-5`).
- Power grid derived from the power density and a bump pattern: 16 um pads on a 43.2 um pitch per rail over the whole block, six feed points each; M9 straps at 5.4 um and M8 pairs at 10.8 um per rail; M5 straps over every macro ([doc/spec.rst](doc/spec.rst), `grid-1`). The flow's own drop analysis (`make grid-drop`) reads 1.16% and 1.05% on the new pass's placed database (`place-6`).
- Translation hit path: `make hit-path` reports its slack per unit; at least 127.4 ps at every stage measured, 253.2 ps with sign-off's parasitics on `route-5`.
- Hand-off views by `make views` (database, GDS, netlists, abstract LEF, SPEF and Liberty per corner in separate sessions, SDC per mode), checked on `route-5` (`views-route5`); [doc/integration.rst](doc/integration.rst).
- Late changes specified for revision A (translation epoch) and revision B (ROB-full flag) in [doc/spec.rst](doc/spec.rst) and [doc/interface.rst](doc/interface.rst), reviewed by a reader with no part in them: one serious and three minor faults (E1 to E4 in [doc/design_review.rst](doc/design_review.rst)), each fixed with its covering run. The RTL and bench changes are patches (`eco/epoch.patch`, `eco/rob_full.patch`) that `make rev-src` applies to a copy; both copies pass design, bench (12 of 12), coverage and mutants (30 of 30) in their own configurations `signoff/mre_eco1.toml` and `signoff/mre_eco2.toml`.
- Revisions A and B signed off (`so-rev1`, `so-rev2`, SIGNOFF PASS each); the translation hit path of revision A keeps 314.3 and 142.6 ps with the epoch compare.
- Revision ECO scripts on the routed database (`eco/eco1.tcl`, `eco/eco2.tcl`, `make eco1`, `make eco2`). On the signed-off base revision A adds 205 cells and moves 7 (goal: at most 300), and its route needs no cleanup round; the flow's extraction reads +1.8 ps of setup and +0.3 ps of hold (`rev-1`). Revision B adds 7 cells on revision A and moves none (`rev-2`). New flops join existing chains; the scan shift simulation passes on revision A (16 chains, 29,070 flops).

Excerpts: [runs/place-2/](runs/place-2/), [runs/place-4/](runs/place-4/), [runs/cts-1/](runs/cts-1/) to [runs/cts-6/](runs/cts-6/), [runs/grt-1/](runs/grt-1/) to [runs/grt-6/](runs/grt-6/), [runs/route-3/](runs/route-3/), [runs/route-5/](runs/route-5/), [runs/route-6/](runs/route-6/), [runs/eco-5/](runs/eco-5/), [runs/so-eco5/](runs/so-eco5/) (verdicts, worst paths per mode and corner, clock report, scan simulation, drop map, router progress).

Still open:
- Clock skew and insertion against the plan's 40 ps and 350 ps, after three trees (`cts-4`: 41.1 ps, 523.6 ps with stacked buffers; `cts-5`: 71.7 ps, 424.3 ps; `cts-6`: 78.1 ps, 431.8 ps). On the signed-off database: 71.9 ps and 392.2 ps at SS; `lite_clk` lags `clk` by 40.6 ps (window 30 ps) and one SRAM clock leads by 75.0 ps (window 70 ps) (`so-eco6`). The tree builder's 8 to 9 levels take about 300 ps at SS before a gate, and its legalized leaves under the staging macros arrive late. These are the plan's figures, judged by the clock report, not `signoff` limits; an own trunk would be the next attempt.
- Hand-off views of both revisions (`make views VARIANT=eco1`, `eco2`): not built yet. The base's views pass their checks (`views-eco6`).
- `signoff run --release` on each configuration, one `make signoff` from a clean checkout, and the tag v1.0: not run.
- Cell count: 125,296 cells without buffers and ties against the planned 50,000 (see below).

Known weaknesses:
- The bench catches the old whole-word ROB write (design review O1) only in the stale-pair phase of `rob_full`, which meets the critical cycle at 2 of its 14 offsets on this RTL. A timing change can move that cycle out of the sweep ([doc/verification.rst](doc/verification.rst)).
- The bench counts staging clashes at the ports as W gaps, a lower bound: 173 of the 177 clashes in `slow_payload` that a scratch probe counts.
- `axr_rready` now falls under W back-pressure, which the first plan ruled out; the interface specification states when.
- Under AR back-pressure the bench checks the order of payload reads only. Descriptor, table and grant reads are checked by their outcome.
- The Makefile's stage stamps include the thread count: a stage started with another `NUM_CORES` reruns from synthesis.
- Detailed routing of 180,732 instances needs 48.9 GB at its peak with 12 threads, more than the machine's 48 GB without swap, and 2 h 31 min (`route-5`). With 10 threads the new pass's route held 47 GB by 20% of its first iteration (`route-6`), and the ECO's route 47.8 GB with 8 (`eco-5`): the memory follows the design more than the thread count. Nothing else can run beside a route.
- The router visits the whole die in every ECO route: its first pass takes about 23 min however few nets changed (`eco-5`).
- The ECO route's cleanup round frees whole nets, unchanged ones too, and can lengthen wires that repair had timed (`eco-5`: -30.3 ps before the ECO, -43.5 ps after). Round 2 repairs what it costs; `eco-6` needed no cleanup.
- DRT-1231 stopped the ECO route on an unchanged flop's SE pin twice in `eco-4` and once in `eco-5`; the cause inside the router's pin access is not known. The retry moves the named cell by one site.
- In `eco-5` the cleanup round ran from the database that the first route wrote, in a session of its own, so that the 40-minute first route was not repeated; `make eco` runs both in one step. The eco stage's stamp was rewritten when `route_retry.tcl` moved from the repair's inputs to the route's, with the repair's own inputs unchanged.
- `eco-6` read the parasitics that `so-eco5`'s parasitics check wrote for the same database, linked into the folder where `make eco` writes them; `make` was told (`-o`) not to rebuild round 1.
- A sign-off run folder takes 2 to 4 GB and a routed variant about 1.5 GB. The first sign-off of both revisions filled the disk and stopped with errors in `rtl` and `gatesim`; old run folders were removed by hand and both ran again.
- The whole sign-off, the post-route ECO and the revisions ran as `make` stages and `signoff run` commands over two sessions, not as one `make signoff` from a clean checkout.
- With the `rst_n` pin register, `axr_arvalid`, `axw_awvalid` and `axw_wvalid` can stay 1 at the first two `clk` edges with `rst_n` low; the interface states it.
- pdngen drops a via stack that would short without an error; only the grid check and PSM showed the missing VDD stacks, after routing.
- A setup-only repair of the `grt-5` database inside an incremental global route stopped with GRT-0228 (edge usage 65,535 against 3,300) after 115 passes at -57.5 ps; the OpenROAD issue "grt: routing congestion with 3D edge usage underflow" (#10254) describes such an underflow. That trial is not part of the flow.

## Size and `ROB_DEPTH`

`ROB_DEPTH` 32, the lowest allowed, comes nearest the planned 50,000 cells.
At 32 the RTL before the second review gave 94,529 logic cells (run `synth-2`); at 64 it gave 102,841 (`synth-1`).
The second review's payload cases added 256 read credits, 64 burst records and a completion queue of 112 entries, about 26,000 cells (R5).
The plan underestimated the translation units (about 14,400 cells each against 5,500), the ring front end's four descriptor fetch slots (about 15,000 against 5,000) and the completion queue.
The miss cover at depth 32 is 128 cycles.

## Building

Tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the asap7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3, and Rumur for `make model`.
`build/` holds every result; it may be a link to a cache folder.
Run every stage of one build folder with the same `NUM_CORES`.

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on that database and the floorplan check |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `final` | The flow stages; each reruns only when the content of its inputs changes |
| `make signoff` | The base and both revisions to GDS, each with the whole `signoff` run with `--record` (`signoff/mre.toml`, `mre_eco1.toml`, `mre_eco2.toml`), the clock report at both corners, the scan shift simulation, the floorplan check and the views; the reset simulation once. `make signoff-base`, `signoff-eco1`, `signoff-eco2` run one of them |
| `make eco` | Both rounds of the post-route ECO: sign-off's parasitics of the base's final database, the repair on them (`6_eco_global.odb`), then the route with the DRT-1231 retry and the cleanup round, in the flow variant `eco`; then the same on `eco`'s final database in the variant `eco_r2`, the database that `make signoff` judges (`VARIANT=eco` or `base` an earlier one) |
| `make hit-path HIT_STAGE=... [HIT_SPEF=...]` | The translation hit path's setup slack per unit at SS at one stage |
| `make grid-drop [ODB=...]` | The flow's own static drop analysis of a placed database at the workload's power, with the bump feed points |
| `make views WORK=... VARIANT=...` | The hand-off views of a variant's final database |
| `make rev-src REV=eco1` (or `eco2`), `make rev-synth`, `make eco1`, `make eco2` | The revisions' patched sources and their synthesis, and the revision ECOs on the routed database; `make eco1-global` and `eco1-route` (and those of `eco2`) run the edit and the route apart, so that a stopped route resumes from the saved edit |
| `python3 scripts/stage_times.py WORK` | Wall time and peak memory of each flow step from its log |
| `python3 scripts/verdicts.py RUN REPORT...`, `python3 scripts/worst_paths.py FOLDER RUN` | The run records in `runs/`: each check's verdict from `report.json` files, and the worst path per mode and corner from a sign-off folder |
| `make early`, `make check-floorplan`, `make clock-report` | The early sign-off, the floorplan and scan target check, and the clock report on the database that is there |
| `make scan-sim`, `make reset-sim` | The scan shift simulation through every chain, and the four-state reset simulation |
| `make feed-points` | Prints the supply feed points for `signoff/mre.toml` from the floorplan |
| `make picture` | Redraws `doc/layout.png` from the placed database |
| `make routed-picture` | Redraws `doc/layout_routed.png` from the final database |
| `make model` | The Murphi protocol models (outside CI) |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model after its self-tests |

CI runs `.ci/run`, which calls `make test`. From a fresh clone of 8fa5bc7 with an empty HOME it passed in 21 minutes 32 seconds (run `ci-3`). From a fresh clone of 095f4b4, with the array-mapping synthesis, it passed in 23 minutes 58 seconds (run `ci-4`). From a fresh clone of 1b13fd9 with an empty HOME it passed in 27 minutes 12 seconds (run `ci-5`).

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; `rtl/pkg/mre_pkg.sv` holds the shared records.
- `tb/`: the bench, the SRAM simulation models and the gate-level benches of the own simulations.
- `model/`: the reference model, the case generator and the Murphi models.
- `tests/cases/`: generated bench cases.
- `flow/`: constraints by mode, the ORFS configuration (`config.mk` to placement, `config_route.mk` from the tree on) and the hook scripts.
- `scripts/`: the project's own checks, the feed points and the layout picture.
- `signoff/`: the locked limits and the sign-off configuration.
- `doc/`, `runs/`: documents and run records.
