# Montserrat-MRE

Montserrat-MRE is the zero-copy inter-VM message ring engine of a network-offload SoC.
It moves messages from a producer guest's TX ring into a consumer guest's RX ring: it fetches descriptors of 64 ring pairs, translates both buffers through each guest's nested tables, checks the consumer's grant, copies the payload at one 512-bit beat per cycle and writes completions in ring order.
It is one flat ASAP7 block with 18 SRAM macros, clocked at 1.0 GHz at SS (0.63 V, 100 C).

![Placed layout](doc/layout.png)

Placed layout of run `place-6` in `build/mre4`, each cell in the colour of its unit, macros as frames (drawn by `make picture`).
The logic sits in the belt between the two macro bands; the north-band channels between the TLB tag and data macros stay nearly empty, so the compare logic is not where the plan puts it.

## Signed off

The clean run of `make signoff` signs off the base and the three revisions: `make signoff` made the base and revision A, and revisions B and C ran the steps of `make signoff-eco2` and `signoff-eco3` one by one, so that a stopped route resumed from its saved edit.
The run is `clean-1`, continued as `clean-1b`, `clean-1c`, `clean-1d` and `clean-1e` in the same clone, because a session ends before the run does.
The stages that made the databases ran at 9f02186; `clean-1d` resumed revision B's route from its saved edit at 223e83b, whose route scripts are those of 9f02186. Revision C's database comes from `clean-1e` at 8061180.

| Configuration | Database | `signoff run --record` | Setup at SS, hold at FF | Own checks | Records |
|---|---|---|---|---|---|
| Base | `clean-1c`, round 2 of the post-route ECO (variant `eco_r2`) | SIGNOFF PASS: 28 checks pass, 6 do not apply | +2.8 ps, +4.2 ps | Reset simulation, scan shift simulation, floorplan check and views pass | [verdicts](runs/clean-1/verdicts_base.txt), [summary](runs/clean-1/signoff_base.txt), [own checks](runs/clean-1/own_checks_base.txt) |
| Revision A | `clean-1c`, ECO on that base (variant `eco1`) | SIGNOFF PASS: 29 pass, 5 do not apply | +2.6 ps, +4.0 ps | Scan shift simulation, floorplan check and views pass | [verdicts](runs/clean-1/verdicts_eco1.txt), [own checks](runs/clean-1/own_checks_eco1.txt) |
| Revision B | `clean-1d`, ECO on that revision A (variant `eco2`) | SIGNOFF PASS: 29 pass, 5 do not apply | +2.6 ps, +4.0 ps | Scan shift simulation, floorplan check and views pass | [ECO](runs/clean-1/eco2.txt), [verdicts](runs/clean-1/verdicts_eco2.txt), [worst paths](runs/clean-1/worst_paths_eco2.txt), [own checks](runs/clean-1/own_checks_eco2.txt) |
| Revision C | `clean-1e`, metal-only ECO on that revision B (variant `eco3`) | SIGNOFF PASS: 29 pass, 5 do not apply; frozen keeps base_layers, clock_tree, pins and outline with 0 changes | +2.6 ps, +4.0 ps | Scan shift simulation, floorplan check and views pass | [ECO](runs/clean-1/eco3.txt), [verdicts](runs/clean-1/verdicts_eco3.txt), [worst paths](runs/clean-1/worst_paths_eco3.txt), [own checks](runs/clean-1/own_checks_eco3.txt), [release](runs/clean-1/verdicts_rel_eco3.txt) |

On every database the clock report misses the plan's figures (see Open).
Synthesis, placement, clock tree, detailed route and the base's final database before the post-route ECO are byte for byte those of `build/mre4`; the global route's database is not ([runs/clean-1/same_as_mre4.txt](runs/clean-1/same_as_mre4.txt)).

Releases:
- Release 1.0 (tag v1.0) is made from the databases in `build/mre4`: the base `eco-6`, revision A `rev-1` and revision B `rev-2`. Each gives SIGNOFF PASS with `--release` (`rel-base`: 29 pass, 5 do not apply; `rel-eco1` and `rel-eco2`: 30 pass, 4 do not apply), and its views pass every check (`views-eco6`, `views-rev1`, `views-rev2`).
- Release 1.0.1 (tag v1.0.1) is made from the clean run's three databases, and every figure of it comes from that one `make signoff`. Each passes the release bars in `clean-1d`: the base with 29 checks passing and 5 not applying, revisions A and B with 30 passing and 4 not applying ([base](runs/clean-1/verdicts_rel_base.txt), [revision A](runs/clean-1/verdicts_rel_eco1.txt), [revision B](runs/clean-1/verdicts_rel_eco2.txt)). It has the RTL, patches and scripts of 1.0 but for the ECO route's cleanup sessions: since 9f02186 each cleanup round, and the fill, runs in an OpenROAD session of its own. The tagged commit also holds revision C's files, which the three configurations do not read.
- Release 1.1 (tag v1.1) adds revision C, the invalidate-done interrupt and its own ID, as a metal-only change of revision B's clean database. Its database from `clean-1e` gives SIGNOFF PASS with `--release`: 30 checks pass and 4 do not apply (`rel-eco3`, [verdicts](runs/clean-1/verdicts_rel_eco3.txt)), with every figure equal to its `--record` run's but the RTL simulation's run time. Its scan shift simulation, floorplan check and views pass. The base and revisions A and B are those of release 1.0.1.

## Targets and results

Each figure comes from sign-off's parasitics of the final database of its column's run, all four from one clean `make signoff`: the base and revision A from `clean-1c` (commit 9f02186), revision B from `clean-1d`, and revision C from `clean-1e` (its `--record` run at 8061180, whose figures its release run `rel-eco3` repeats).

| Target | Limit | Base | Revision A | Revision B | Revision C |
|---|---|---|---|---|---|
| Clock | 1.0 GHz at SS | 1.0 GHz | 1.0 GHz | 1.0 GHz | 1.0 GHz |
| Setup, `func`, 5% OCV, at SS / TT / FF | no violation | +2.8 / +147.8 / +208.2 ps | +2.6 / +147.8 / +207.9 ps | +2.6 / +148.1 / +208.3 ps | +2.6 / +147.6 / +208.0 ps |
| Setup, `shift`, at SS | no violation | +5.54 ns | +5.50 ns | +5.50 ns | +5.50 ns |
| Hold, both modes, at SS / TT / FF | no violation | +23.5 / +13.3 / +4.2 ps | +23.5 / +13.3 / +4.0 ps | +23.5 / +13.4 / +4.0 ps | +23.5 / +13.4 / +4.0 ps |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Wire length, vias | | 1,275,421 um, 1,708,852 | 1,281,570 um, 1,713,081 | 1,283,084 um, 1,714,138 | 1,284,974 um, 1,714,752 |
| Cells added or moved by the revision's ECO | at most 300 | | 212 | 7 | 5 renamed spare flops; no cell placed or moved, frozen base_layers passes |
| Power on the workload at TT | | 152.6 mW | 152.6 mW | 152.6 mW | 152.6 mW |
| Uncertainty | setup 30 ps `clk`, 60 ps `lite_clk`; hold 8 ps | in the SDC; `sdc` passes | same SDC | same SDC | same SDC |
| SLVT share of cells (floorplan check) | at most 32% | 11.2% of 152,011 | 11.3% of 152,208 | 11.3% of 152,212 | 11.3% of 152,212 |
| Utilization (floorplan check) | 46% at floorplan | 46.0% at floorplan (`synth-3`), 53.2% routed | 53.2% routed | 53.2% routed | 53.2% routed |
| Static IR drop, VDD / VSS | at most 3% per rail | 1.17% / 1.06% | 1.17% / 1.06% | 1.17% / 1.06% | 1.17% / 1.06% |
| Electrical slew | at most 320 ps | 0 pins over, worst 255.6 ps | the same | the same | the same |
| Clock-pin slew at TT | at most 60 ps | 57.3 ps | 57.3 ps | 57.3 ps | 57.3 ps |
| Payload throughput, aligned 256-byte messages | at least 400 Gb/s | 440.42 Gb/s | 440.42 Gb/s | 440.42 Gb/s | 440.42 Gb/s |
| West-to-east latency, empty engine | at most 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| Synthesised cells | about 50,000 | 136,326 | 136,772 | 136,734 | 136,384 |
| Scan shift simulation, 16 chains | every chain shifts | pass, 29,062 flops | pass, 29,070 | pass, 29,075 | pass, 29,080 |
| Clock skew among flops at SS / FF (plan) | at most 40 ps | 71.9 / 63.5 ps, missed | 71.9 / 63.5 ps, missed | 71.9 / 63.6 ps, missed | 71.9 / 63.5 ps, missed |
| Clock insertion at SS, `clk` / `lite_clk` (plan) | at most 350 ps | 392.2 / 403.1 ps, missed | 392.1 / 403.2 ps, missed | 392.2 / 403.4 ps, missed | 392.2 / 403.5 ps, missed |
| SRAM clock lead at SS (plan) | about 50 ps, window 70 ps | 46.2 to 75.0 ps, missed | 46.3 to 75.1 ps, missed | 46.2 to 75.1 ps, missed | 46.2 to 75.1 ps, missed |
| `lite_clk` insertion behind `clk` at SS / FF (plan) | within 30 ps | 40.6 / 23.7 ps, missed at SS | 40.7 / 23.8 ps | 40.9 / 23.9 ps | 40.9 / 23.9 ps |
| Translation hit path setup slack at SS, `u_tu_src` / `u_tu_dst` (plan) | at least 80 ps | 341.1 / 165.7 ps | 314.3 / 142.6 ps, with the epoch compare | not measured; revision B leaves the translation units as revision A has them | not measured; revision C leaves the translation units as revision A has them |

## Open

The clock report misses four of the plan's figures on every signed-off database.
They are not `signoff` limits, and they stand as the project's own rows in [signoff/pending](signoff/pending), which the release bars do not count as open.

| Row | Plan | Signed-off databases (`so-eco6`, `clean-1c`) | Best seen | Limited by |
|---|---|---|---|---|
| `own:clock-report:skew` | at most 40 ps | 71.9 ps at SS, 63.5 ps at FF | 41.1 ps at SS at the tree stage, with stacked balancing buffers and 523.6 ps of insertion (`cts-4`); 65.1 ps extracted (`route-5`) | The tree builder's 8 to 9 levels and its legalized leaves under the staging macros (`cts-6`) |
| `own:clock-report:insertion` | at most 350 ps | `clk` 392.2 ps, `lite_clk` 403.1 ps at SS | 424.3 ps at the tree stage (`cts-5`) | About 300 ps lies in the tree builder's levels before a clock gate (`cts-6`) |
| `own:clock-report:lite_clk` | within 30 ps of `clk` | 40.6 ps behind at SS, 23.7 ps at FF | 18.1 ps at SS extracted (`route-5`) | Its root delay buffers match the means at the tree stage, and routing slows the small `lite_clk` tree more than `clk`'s (`route-6`) |
| `own:clock-report:macro-lead` | about 50 ps, window 70 ps | 46.2 to 75.0 ps at SS | 35.4 to 71.1 ps extracted (`route-5`) | A tree-stage match that the extracted wires move; the post-route ECO does not change the tree (`route-6`) |

An own trunk is the next attempt at the tree.

Revision C is released, with one finding of its review open:
- Design review E9 stays open for a message that fails before its payload write, whose busy fall no port event fixes ([doc/design_review.rst](doc/design_review.rst)).

Size: the base has 136,326 synthesised cells (`clean-1c`) against the plan's about 50,000, and 125,296 without buffers and ties (`synth-3`).
`ROB_DEPTH` is 32, the lowest allowed; [doc/closure.rst](doc/closure.rst) gives where the cells go.

## Known weaknesses

- ID reads 0x4D524501 in the base and revisions A and B, so software cannot tell those three apart by ID. Only revision B shows, in IRQ_ENABLE bit 1; revision C reads 0x4D524503, whose version field ID[7:0] no earlier revision reads (design review E5).
- The bench catches the old whole-word ROB write (design review O1) only in the stale-pair phase of `rob_full`, which meets the critical cycle at 2 of its 14 offsets on this RTL. A timing change can move that cycle out of the sweep ([doc/verification.rst](doc/verification.rst)).
- The bench counts staging clashes at the ports as W gaps, a lower bound: 173 of the 177 clashes in `slow_payload` that a scratch probe counts.
- `axr_rready` falls under W back-pressure, which the first plan ruled out; the interface specification states when.
- Under AR back-pressure the bench checks the order of payload reads only. Descriptor, table and grant reads are checked by their outcome.
- With the `rst_n` pin register, `axr_arvalid`, `axw_awvalid` and `axw_wvalid` can stay 1 at the first two `clk` edges with `rst_n` low; the interface states it.
- `rtl` proves all but 136 of about 90,300 compare points; those 136 (`dst_req`, `dst_res` bits among them) rest on 20,000 random cycles, on every signed-off database. `rtl` and `equiv` compare with `scan_en` at 0 and leave the 16 `scan_out` ports out; the scan shift simulation covers the chains.
- The margins are thin on every signed-off database: setup +2.6 to +2.8 ps at SS and hold +4.0 to +4.2 ps at FF on the clean run's (+1.8 ps of setup on `build/mre4`'s revision B). A later edit of the routed database must close them again.
- Revision C's five new flops join their chains 160 to 216 um away from the chains' paths, over scan-only nets. The shift runs at 100 MHz, so the wires cost no margin there; a faster shift would need them checked again. One of the five taps had no spare buffer within 60 um and drives its wire from the chain's BUFx2.
- The metal edit's own timing (eco/eco_metal.tcl) models a rewired net of up to 8 loads as a star, which overstates a tree's slew: it reads up to 451 ps on nets where sign-off's electrical check passes. On nets of more loads it keeps sign-off's parasitics and stops on a new branch over 30 um instead.
- A detailed route needs the whole machine (see Building). The router visits the whole die in every ECO route, and its first pass takes 27 to 28 min however few nets changed (`rev-1`, `rev-2`).
- The ECO route's cleanup round frees whole nets, unchanged ones too, and can lengthen wires that repair had timed (`eco-5`: -30.3 ps before the ECO, -43.5 ps after). Round 2 of the post-route ECO repairs what it costs.
- A second `detailed_route` in one OpenROAD session does not converge (`clean-1`: 2,200 violations again), so `make eco` runs each cleanup round in a session of its own (`clean-1b`).
- DRT-1231 stops the ECO route on the SE pin of an unchanged flop (`eco-4`, `eco-5`, `clean-1`, `clean-1b`). The cause inside the router's pin access is not known; the retry moves the named cell by one site.
- The clean run's global-route database differs from `grt-6`'s by one record entry (114 against 115) with the same log, and the cause was not found. Every later database of the base before the post-route ECO is byte for byte the same.
- The databases of release 1.0 in `build/mre4` were routed before each cleanup round had its own session. `make` sees newer route scripts and routes those variants again when asked for them.
- No `make signoff` has run from start to end in one session. `build/mre4` was made by `make` stages and `signoff run` commands over two sessions, and the clean run over five sessions from saved stages (`clean-1` to `clean-1e`).
- The Makefile's stage stamps include the thread count: a stage started with another `NUM_CORES` reruns from synthesis.
- pdngen drops a via stack that would short without an error; only the grid check and PSM showed the missing VDD stacks, after routing (`so-route3`).

## Building

Tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the asap7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3, and Rumur for `make model`.
`build/` holds every result and is not committed; it may be a link to a cache folder.
Run every stage of one build folder with the same `NUM_CORES` (8 by default).

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on that database and the floorplan check |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `final` | The flow stages; each reruns only when the content of its inputs changes |
| `make signoff` | The base and the three revisions to GDS, each with the whole `signoff` run with `--record` (`signoff/mre.toml`, `mre_eco1.toml`, `mre_eco2.toml`, `mre_eco3.toml`), the clock report at both corners, the scan shift simulation, the floorplan check and the views; the reset simulation once. `make signoff-base`, `signoff-eco1`, `signoff-eco2`, `signoff-eco3` run one of them |
| `signoff run signoff/mre.toml --release` (and `mre_eco1.toml`, `mre_eco2.toml`), with `-D work=...` | The release bars on a configuration's final database; nothing may be open |
| `make eco` | Both rounds of the post-route ECO: sign-off's parasitics of the base's final database, the repair on them (`6_eco_global.odb`), then the first route with the DRT-1231 retry (`6_eco_routed.odb`), at most two cleanup rounds and the fill, each in an OpenROAD session of its own, in the flow variant `eco`; then the same on `eco`'s final database in the variant `eco_r2`, the database that `make signoff` judges (`VARIANT=eco` or `base` an earlier one) |
| `make hit-path HIT_STAGE=... [HIT_SPEF=...]` | The translation hit path's setup slack per unit at SS at one stage |
| `make grid-drop [ODB=...]` | The flow's own static drop analysis of a placed database at the workload's power, with the bump feed points |
| `make views WORK=... VARIANT=...` | The hand-off views of a variant's final database |
| `make rev-src REV=eco1` (or `eco2`, `eco3`), `make rev-synth`, `make eco1`, `make eco2` | The revisions' patched sources and their synthesis, and the revision ECOs on the routed database; `make eco1-global` and `eco1-route` (and those of `eco2`) run the edit and the route apart, so that a stopped route resumes from the saved edit |
| `make eco3` (`eco3-spef`, `eco3-global`, `eco3-route`) | Revision C in metal only: sign-off's parasitics of revision B's final database, the edit onto spare cells timed on them, and a route that moves no cell and keeps the fill |
| `python3 scripts/stage_times.py WORK` | Wall time and peak memory of each flow step from its log |
| `python3 scripts/verdicts.py RUN REPORT...`, `python3 scripts/worst_paths.py FOLDER RUN` | The run records in `runs/`: each check's verdict from `report.json` files, and the worst path per mode and corner from a sign-off folder |
| `make early`, `make check-floorplan`, `make clock-report` | The early sign-off, the floorplan and scan target check, and the clock report on the database that is there |
| `make scan-sim`, `make reset-sim` | The scan shift simulation through every chain, and the four-state reset simulation |
| `make feed-points` | Prints the supply feed points for `signoff/mre.toml` from the floorplan |
| `make picture` | Redraws `doc/layout.png` from the placed database |
| `make routed-picture` | Redraws `doc/layout_routed.png` from the final database |
| `make model` | The Murphi protocol models (outside CI) |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model after its self-tests |

Run time of `make signoff` from a clean checkout with 8 threads (`clean-1` to `clean-1e`, records in [runs/clean-1/](runs/clean-1/)):

| Part | Wall time | Peak memory |
|---|---|---|
| Base, synthesis to final GDS | 3 h 10 min without a 20 min hold, of which the detailed route 1 h 16 min | 46.6 GB in the detailed route |
| Base, round 1 of the post-route ECO | about 1 h 55 min: sign-off parasitics 5 min, repair 4 min, first route 53 min, cleanup round 40 min, report and GDS 10 min | 47.8 GB in the cleanup round |
| Base, round 2 | 1 h 0 min, of which the route 37 min 35 s | 47.8 GB |
| Base, sign-off | 45 min | 17.0 GB in `so-eco6-whole` |
| Base, reset simulation, own checks and views | 37 min | |
| Base in all | about 7 h 30 min | |
| Revision A, sources, synthesis, edit and repair | 10 min | |
| Revision A, ECO route, report and GDS | 59 min, of which the route 47 min | 47.7 GB |
| Revision A, sign-off | 58 min | 17.9 GB in `so-rev1` |
| Revision A, own checks and views | 30 min | |
| Revision B, ECO route, report and GDS | 1 h 6 min, of which the route 53 min (`clean-1d`) | 47.6 GB |
| Revision B, sign-off | 1 h 2 min beside the base's release run (`clean-1d`) | 18.3 GB |
| Revision B, own checks and views | 34 min beside revision A's release run (`clean-1d`) | |
| Revision C, edit | 3 min (`clean-1e`) | |
| Revision C, metal route, report and GDS | 59 min, of which the route 48 min (`clean-1e`) | 47.8 GB |
| Revision C, sign-off | 57 min beside its own checks and views (29 min) (`clean-1e`) | 25.5 GB |
| Release bars, one configuration | 59 min to 1 h 2 min with 6 cores, two side by side (`clean-1d`); 46 min with 14 cores alone (revision C, `clean-1e`) | 19.9 to 24.7 GB |

The machine has 48 GB, and a detailed route takes all of it.
The routes peaked at 46.6 GB with 8 threads (`clean-1`), 47.8 GB with 10 (`route-6`) and 48.9 GB with 12 (`route-5`), and the ECO route at 47.8 GB with 8 (`eco-5`), so the memory follows the design more than the thread count.
Nothing else can run beside a route, and at most two sign-off runs fit beside each other: three side by side filled the 24 GB of swap (`clean-1d`).
A sign-off run folder takes 2 to 4 GB and a routed variant about 1.5 GB; the first sign-off of both revisions filled the disk (`so-rev1`, `so-rev2`).

CI runs `.ci/run`, which checks the tools, gives them a writable HOME and calls `make test`.
Its last measured run passed in 24 minutes 3 seconds from a fresh clone of 09c9ded (release 1.1) with an empty HOME (`ci-7`); before it, 32 minutes 17 seconds at 17d415a (`ci-6`), 27 minutes 12 seconds at 1b13fd9 (`ci-5`), 23 minutes 58 seconds at 095f4b4 (`ci-4`) and 21 minutes 32 seconds at 8fa5bc7 (`ci-3`).

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; `rtl/pkg/mre_pkg.sv` holds the shared records.
- `tb/`: the bench, the SRAM simulation models and the gate-level benches of the own simulations.
- `model/`: the reference model, the case generator and the Murphi models.
- `tests/cases/`: generated bench cases.
- `flow/`: constraints by mode, the ORFS configuration (`config.mk` to placement, `config_route.mk` from the tree on) and the hook scripts.
- `scripts/`: the project's own checks, the feed points and the layout picture.
- `eco/`: the revisions' RTL patches and their ECO scripts, and the ECO route's session scripts.
- `signoff/`: the locked limits, the sign-off configurations and the project's own pending rows.
- `doc/`, `runs/`: documents and run records.

## History

The closure record, [doc/closure.rst](doc/closure.rst), gives the earlier passes, the databases of `build/mre4`, the closure by class with its before-and-after figures, the clean run, the RTL freeze and the size.
[runs/runs.rst](runs/runs.rst) lists the runs with their commits, and `runs/NAME/` holds each run's excerpts.
