# Montserrat-MRE

Montserrat-MRE is the zero-copy inter-VM message ring engine of a network-offload SoC.
It moves messages from a producer guest's TX ring into a consumer guest's RX ring: it fetches descriptors of 64 ring pairs, translates both buffers through each guest's nested tables, checks the consumer's grant, copies the payload at one 512-bit beat per cycle and writes completions in ring order.
It is one flat ASAP7 block with 18 SRAM macros, clocked at 1.0 GHz at SS (0.63 V, 100 C).

![Placed layout](doc/layout.png)

Placed layout of run `place-6` in `build/mre4`, each cell in the colour of its unit, macros as frames (drawn by `make picture`).
The logic sits in the belt between the two macro bands; the north-band channels between the TLB tag and data macros stay nearly empty, so the compare logic is not where the plan puts it.

## Status

`make signoff` from a clean checkout gives SIGNOFF PASS for the base and revision A (run `clean-1`, continued as `clean-1b` and `clean-1c` in the same clone at 9f02186):
- `signoff run signoff/mre.toml --record` on the database of round 2 of the post-route ECO: 28 checks pass, 6 do not apply; setup +2.8 ps at SS, hold +4.2 ps at FF ([runs/clean-1/verdicts_base.txt](runs/clean-1/verdicts_base.txt), [runs/clean-1/signoff_base.txt](runs/clean-1/signoff_base.txt)).
- On the same database the reset simulation, the scan shift simulation, the floorplan check and the views pass; the clock report misses the plan's figures, as below ([runs/clean-1/own_checks_base.txt](runs/clean-1/own_checks_base.txt)).
- Revision A: `signoff run signoff/mre_eco1.toml --record` on its ECO of that base: 29 checks pass, 5 do not apply; setup +2.6 ps at SS, hold +4.0 ps at FF, 212 cells added or moved; the own checks and views as on the base ([runs/clean-1/verdicts_eco1.txt](runs/clean-1/verdicts_eco1.txt), [runs/clean-1/own_checks_eco1.txt](runs/clean-1/own_checks_eco1.txt)).
- Synthesis, placement, clock tree, route and the final database before the post-route ECO are byte for byte those of `build/mre4`. The ECO's two rounds differ from `eco-5` and `eco-6` by a few cells, and give +2.8 ps of setup at SS where `eco-6` gave +2.5 ps.

The base and both revisions reach SIGNOFF PASS on their databases in `build/mre4`, made by `make` stages and `signoff run` commands over two sessions:
- Base: the whole `signoff run signoff/mre.toml --record` on the database of round 2 of the post-route ECO (variant `eco_r2`): 28 checks pass, 6 do not apply (run `so-eco6-whole`, 46 min, [runs/so-eco6/verdicts_whole.txt](runs/so-eco6/verdicts_whole.txt)). With the release bars, `signoff run signoff/mre.toml --release`: SIGNOFF PASS, 29 pass, 5 do not apply (`rel-base`, 53 min, [runs/rel-base/verdicts.txt](runs/rel-base/verdicts.txt)).
- Revision A (translation epoch, variant `eco1`, ECO run `rev-1`): 29 pass, 5 do not apply (`so-rev1`). With the release bars, `signoff run signoff/mre_eco1.toml --release`: SIGNOFF PASS, 30 pass, 4 do not apply (`rel-eco1`, 1 h 9 min, [runs/rel-eco1/verdicts.txt](runs/rel-eco1/verdicts.txt)).
- Revision B (ROB-full flag on revision A, variant `eco2`, ECO run `rev-2`): 29 pass, 5 do not apply (`so-rev2`). With the release bars: SIGNOFF PASS, 30 pass, 4 do not apply (`rel-eco2`, 1 h 11 min, [runs/rel-eco2/verdicts.txt](runs/rel-eco2/verdicts.txt)).
- Hand-off views of all three databases pass their checks (`views-eco6`, `views-rev1`, `views-rev2`; [doc/integration.rst](doc/integration.rst)).

Release 1.0 is made from these three databases, and the commit that says so here is tagged v1.0.

Open:
- Revision B in the clean run: `make signoff` started it at 04:32 UTC; its edit equals `rev-2`'s (7 cells added, none moved, 103 nets). Its ECO route started at 04:42 and the session ends in it, before its sign-off; `make eco2-route` resumes from the saved edit. Revision B is signed off only on the `build/mre4` database, an ECO of that folder's revision A ([runs/runs.rst](runs/runs.rst), `clean-1`).
- `signoff run --release` has not run on the clean run's databases; release 1.0 stays on those of `build/mre4`.
- The clock report misses the plan's skew, insertion, `lite_clk` match and SRAM clock lead on all three databases, after three trees. These are the plan's figures, judged by the project's clock report; they stand as the project's own rows in [signoff/pending](signoff/pending).

## Targets and results

Each figure comes from sign-off's parasitics of the final database of its column's run: the base and revision A from `make signoff` on a clean checkout (`clean-1c`, commit 9f02186), revision B from `so-rev2` and `rel-eco2` (a9bb893 and 00a2cd5) in `build/mre4`. Revision B there edits `build/mre4`'s revision A (`rev-1`, `so-rev1`: setup +1.8 / +147.8 / +208.2 ps, hold +4.0 ps at FF, 1,281,571 um of wire, 1,713,104 vias, `lite_clk` 40.8 ps behind `clk`), whose base is `eco-6` (`so-eco6`: setup +2.5 ps at SS, 1,275,422 um of wire, 1,708,869 vias); every other figure of those two equals its column below. The release runs (`rel-base`, `rel-eco1`, `rel-eco2`, at 00a2cd5) repeat the figures of `so-eco6`, `so-rev1` and `so-rev2` to the last digit.

| Target | Limit | Base | Revision A | Revision B |
|---|---|---|---|---|
| Clock | 1.0 GHz at SS | 1.0 GHz | 1.0 GHz | 1.0 GHz |
| Setup, `func`, 5% OCV, at SS / TT / FF | no violation | +2.8 / +147.8 / +208.2 ps | +2.6 / +147.8 / +207.9 ps | +1.8 / +147.4 / +208.3 ps |
| Setup, `shift`, at SS | no violation | +5.54 ns | +5.50 ns | +5.50 ns |
| Hold, both modes, at SS / TT / FF | no violation | +23.5 / +13.3 / +4.2 ps | +23.5 / +13.3 / +4.0 ps | +23.5 / +13.4 / +4.0 ps |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Wire length, vias | | 1,275,421 um, 1,708,852 | 1,281,570 um, 1,713,081 | 1,283,085 um, 1,714,150 |
| Cells added or moved by the revision's ECO | at most 300 | | 212 | 7 |
| Power on the workload at TT | | 152.6 mW | 152.6 mW | 152.6 mW |
| Uncertainty | setup 30 ps `clk`, 60 ps `lite_clk`; hold 8 ps | in the SDC; `sdc` passes | same SDC | same SDC |
| SLVT share of cells (floorplan check) | at most 32% | 11.2% of 152,011 | 11.3% of 152,208 | 11.3% of 152,212 |
| Utilization (floorplan check) | 46% at floorplan | 46.0% at floorplan (`synth-3`), 53.2% routed | 53.2% routed | 53.2% routed |
| Static IR drop, VDD / VSS | at most 3% per rail | 1.17% / 1.06% | 1.17% / 1.06% | 1.17% / 1.06% |
| Electrical slew | at most 320 ps | 0 pins over, worst 255.6 ps | the same | the same |
| Clock-pin slew at TT | at most 60 ps | 57.3 ps | 57.3 ps | 57.3 ps |
| Payload throughput, aligned 256-byte messages | at least 400 Gb/s | 440.42 Gb/s | 440.42 Gb/s | 440.42 Gb/s |
| West-to-east latency, empty engine | at most 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| Synthesised cells | about 50,000 | 136,326 | 136,772 | 136,734 |
| Scan shift simulation, 16 chains | every chain shifts | pass, 29,062 flops | pass, 29,070 | pass, 29,075 |
| Clock skew among flops at SS / FF (plan) | at most 40 ps | 71.9 / 63.5 ps, missed | 71.9 / 63.5 ps, missed | 71.9 / 63.6 ps, missed |
| Clock insertion at SS, `clk` / `lite_clk` (plan) | at most 350 ps | 392.2 / 403.1 ps, missed | 392.1 / 403.2 ps, missed | 392.2 / 403.3 ps, missed |
| SRAM clock lead at SS (plan) | about 50 ps, window 70 ps | 46.2 to 75.0 ps, missed | 46.3 to 75.1 ps, missed | 46.2 to 75.1 ps, missed |
| `lite_clk` insertion behind `clk` at SS / FF (plan) | within 30 ps | 40.6 / 23.7 ps, missed at SS | 40.7 / 23.8 ps | 40.8 / 23.8 ps |
| Translation hit path setup slack at SS, `u_tu_src` / `u_tu_dst` (plan) | at least 80 ps | 341.1 / 165.7 ps | 314.3 / 142.6 ps, with the epoch compare | not measured; revision B leaves the translation units as revision A has them |

Other figures of the base:
- Global-route overflow: 0, 23.4% of the tracks (`grt-6`).
- Throughput with 240-cycle payload reads: 442.65 and 444.06 Gb/s (`bench-m3`, 6e46886).
- Run time from synthesis to the signed-off database: 3 h 7 min to `route-6`, about 2 h for round 1 of the post-route ECO (`eco-5`) and 54 min for round 2 (`eco-6`): 6 h in all; sign-off 46 min.
- Run time of the base in `make signoff` from a clean checkout, 8 threads (`clean-1` to `clean-1c`): 3 h 10 min from synthesis to the final GDS without a 20 min hold, about 1 h 55 min for round 1 (sign-off parasitics 5 min, repair 4 min, first route 53 min, cleanup round 40 min, report and GDS 10 min), 1 h 0 min for round 2, 45 min for sign-off and 40 min for the own checks and views: about 7 h 30 min. The route of round 1 and the stages after it ran at 9f02186, the stages before at 00a2cd5, whose inputs to them are the same.

The base's database is `route-6` (synthesis of f2b43bd; `place-6`, `cts-6`, `grt-6` with 8 threads and `route-6` with 10 at commit 898e976), then round 1 of the post-route ECO `eco-5` (8 threads, 658813d) and round 2 `eco-6` (8 threads, a9bb893).
The revisions are ECOs on it: `rev-1` and `rev-2` (8 threads, a9bb893).
The earlier passes (`route-3`/`so-route3` in `build/mre2`, `route-5`/`so-route5` in `build/mre3`) and the rtl check's cause (`rtl-cts3`, `so-rtl4`) are recorded in [runs/runs.rst](runs/runs.rst), which lists every run.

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
- A verdict for every `signoff` check on the new pass's post-route ECO database (`so-eco5`), recorded in [runs/signoff.csv](runs/signoff.csv): all pass but slack (setup at SS), which then had the one `signoff` row of [signoff/pending](signoff/pending); that row left the list when `so-eco6` met setup. Not applicable: antenna (the kit has no antenna rules), frozen, rebuilt, levels, faults. The six other rows of `so-route5` (hold, clock-pin slew, slew, IR drop, rtl registers and macros) had nothing under them and are removed ([runs/so-eco5/](runs/so-eco5/)).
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
- Revisions A and B signed off (`so-rev1`, `so-rev2`, SIGNOFF PASS each) and pass the release bars (`rel-eco1`, `rel-eco2`, SIGNOFF PASS with `--release`); the translation hit path of revision A keeps 314.3 and 142.6 ps with the epoch compare.
- Hand-off views of both revisions pass every check of the views (`views-rev1`, `views-rev2`); their abstract is byte for byte the base's ([doc/integration.rst](doc/integration.rst), Revisions).
- Revision ECO scripts on the routed database (`eco/eco1.tcl`, `eco/eco2.tcl`, `make eco1`, `make eco2`). On the signed-off base revision A adds 205 cells and moves 7 (goal: at most 300), and its route needs no cleanup round; the flow's extraction reads +1.8 ps of setup and +0.3 ps of hold (`rev-1`). Revision B adds 7 cells on revision A and moves none (`rev-2`). New flops join existing chains; the scan shift simulation passes on revision A (16 chains, 29,070 flops).

- `signoff run --release` gives SIGNOFF PASS on all three configurations (`rel-base`, `rel-eco1`, `rel-eco2`); release 1.0 is tagged v1.0.
- `make signoff` from a clean checkout signs off the base: SIGNOFF PASS with setup +2.8 ps at SS and hold +4.2 ps at FF, and the reset simulation, scan shift simulation, floorplan check and views pass on that database (`clean-1c`, 9f02186). Revision A passes in the same run (setup +2.6 ps, hold +4.0 ps).

Excerpts: [runs/place-2/](runs/place-2/), [runs/place-4/](runs/place-4/), [runs/cts-1/](runs/cts-1/) to [runs/cts-6/](runs/cts-6/), [runs/grt-1/](runs/grt-1/) to [runs/grt-6/](runs/grt-6/), [runs/route-3/](runs/route-3/), [runs/route-5/](runs/route-5/), [runs/route-6/](runs/route-6/), [runs/eco-5/](runs/eco-5/), [runs/so-eco5/](runs/so-eco5/) (verdicts, worst paths per mode and corner, clock report, scan simulation, drop map, router progress).

Still open:
- Clock skew and insertion against the plan's 40 ps and 350 ps, after three trees (`cts-4`: 41.1 ps, 523.6 ps with stacked buffers; `cts-5`: 71.7 ps, 424.3 ps; `cts-6`: 78.1 ps, 431.8 ps). On the signed-off database: 71.9 ps and 392.2 ps at SS; `lite_clk` lags `clk` by 40.6 ps (window 30 ps) and one SRAM clock leads by 75.0 ps (window 70 ps) (`so-eco6`). The tree builder's 8 to 9 levels take about 300 ps at SS before a gate, and its legalized leaves under the staging macros arrive late. These are the plan's figures, judged by the clock report, not `signoff` limits; an own trunk would be the next attempt.
- Revision B in the clean run of `make signoff` (see Status).
- Cell count: 125,296 cells without buffers and ties against the planned 50,000 (see below).

Known weaknesses:
- The bench catches the old whole-word ROB write (design review O1) only in the stale-pair phase of `rob_full`, which meets the critical cycle at 2 of its 14 offsets on this RTL. A timing change can move that cycle out of the sweep ([doc/verification.rst](doc/verification.rst)).
- The bench counts staging clashes at the ports as W gaps, a lower bound: 173 of the 177 clashes in `slow_payload` that a scratch probe counts.
- `axr_rready` now falls under W back-pressure, which the first plan ruled out; the interface specification states when.
- Under AR back-pressure the bench checks the order of payload reads only. Descriptor, table and grant reads are checked by their outcome.
- The margins are thin on every signed-off database: setup +1.8 to +2.8 ps at SS and hold +4.0 to +4.2 ps at FF. A later edit of the routed database must close them again.
- The Makefile's stage stamps include the thread count: a stage started with another `NUM_CORES` reruns from synthesis.
- Detailed routing of 180,732 instances needs 48.9 GB at its peak with 12 threads, more than the machine's 48 GB without swap, and 2 h 31 min (`route-5`). With 10 threads the new pass's route held 47 GB by 20% of its first iteration (`route-6`), and the ECO's route 47.8 GB with 8 (`eco-5`): the memory follows the design more than the thread count. Nothing else can run beside a route.
- The router visits the whole die in every ECO route: its first pass takes 23 to 28 min however few nets changed (`eco-5`, `rev-1`, `rev-2`).
- The ECO route's cleanup round frees whole nets, unchanged ones too, and can lengthen wires that repair had timed (`eco-5`: -30.3 ps before the ECO, -43.5 ps after). Round 2 repairs what it costs; `eco-6` needed no cleanup.
- DRT-1231 stopped the ECO route on an unchanged flop's SE pin twice in `eco-4` and once in `eco-5`; the cause inside the router's pin access is not known. The retry moves the named cell by one site.
- In `eco-5` the cleanup round ran from the database that the first route wrote, in a session of its own, so that the 40-minute first route was not repeated; in the first route's session the cleanup round does not converge (`clean-1`), so `make eco` runs each cleanup round in a session of its own (`clean-1b`). The eco stage's stamp was rewritten when `route_retry.tcl` moved from the repair's inputs to the route's, with the repair's own inputs unchanged.
- The signed-off databases in `build/mre4` were routed before each cleanup round had its own session: `eco-6`, `rev-1` and `rev-2` needed no cleanup, and `eco-5`'s ran by hand in a session of its own. Since the change, `make` sees newer route scripts and routes those variants again when asked for them.
- `eco-6` read the parasitics that `so-eco5`'s parasitics check wrote for the same database, linked into the folder where `make eco` writes them; `make` was told (`-o`) not to rebuild round 1.
- A sign-off run folder takes 2 to 4 GB and a routed variant about 1.5 GB. The first sign-off of both revisions filled the disk and stopped with errors in `rtl` and `gatesim`; old run folders were removed by hand and both ran again.
- The databases in `build/mre4` and their sign-off ran as `make` stages and `signoff run` commands over two sessions. The clean run of `make signoff` ran over three sessions from saved stages (`clean-1`, `clean-1b`, `clean-1c`): a session ends before the run does.
- `rtl` compares the netlist with the RTL by proof for all but 136 of about 90,300 compare points; those 136 (`dst_req`, `dst_res` bits among them) rest on 20,000 random cycles, on all three databases. `rtl` and `equiv` compare with `scan_en` at 0 and leave the 16 `scan_out` ports out; the scan shift simulation covers the chains.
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
| `signoff run signoff/mre.toml --release` (and `mre_eco1.toml`, `mre_eco2.toml`), with `-D work=...` | The release bars on a configuration's final database; nothing may be open |
| `make eco` | Both rounds of the post-route ECO: sign-off's parasitics of the base's final database, the repair on them (`6_eco_global.odb`), then the first route with the DRT-1231 retry (`6_eco_routed.odb`), at most two cleanup rounds and the fill, each in an OpenROAD session of its own, in the flow variant `eco`; then the same on `eco`'s final database in the variant `eco_r2`, the database that `make signoff` judges (`VARIANT=eco` or `base` an earlier one) |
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
