# Montserrat-MRE

Montserrat-MRE is the zero-copy inter-VM message ring engine of a network-offload SoC.
It moves messages from a producer guest's TX ring into a consumer guest's RX ring, through each guest's nested tables and the consumer's grant, at one 512-bit beat per cycle.
It is one flat ASAP7 block with 18 SRAM macros, clocked at 1.0 GHz at SS (0.63 V, 100 C).

![Placed layout](doc/layout.png)

Placed layout of main's RTL (run `size-1`, 9e0227d); each cell in its unit's colour, macros as frames.

![Routed layout](doc/layout_routed.png)

Routed layout of the RTL of 27cbf4e (run `age-1`, the final stage's database before the post-route ECO); signal wires by layer over the macro outlines. Main's RTL is not yet routed.

## State

- Release 1.1 (09c9ded) is signed off at every level and rebuilds from that commit. Its RTL looks at most 16 messages past a walk, a grant miss or a descriptor read, far too few behind the misses that the interface allows.
- Main's RTL sizes that lookahead at `ROB_DEPTH` (1a60907 to 3d248a7), and `make signoff` builds it. Its walkers' parks and grant waiters release first the ready lookup nearest the ROB head, so that the in-order ROB is not held behind younger lookups.
- Main's RTL reads its 16 descriptor fetch slots through one-hot selects, and keeps its parks and grant waiters in one entry for each ROB tag (9e0227d). Its netlist has 143,319 cells without buffers and ties, and sign-off's `size` passes (run `size-1`). The RTL of 27cbf4e, with indexed reads and age matrices, had 162,430 and failed it (`age-1`).
- Every bench rate of main's RTL equals that of 27cbf4e at `ROB_DEPTH` 32 and 96, in the base and in revision C, but one: walks of 250 cycles at depth 32, past the 128-cycle cover, read 218.70 against 219.18 Gb/s (`lookahead-probe-1`). The bench, coverage and mutant checks pass on the base (`order-1`) and on revisions A, B and C (`rev-bench-2`).
- Main's RTL is not yet routed, so nothing of it is signed off. Run `size-1` takes it through the flow from synthesis: placement repair ends at +0.2 ps of setup, -5.1 ps on the placement estimate re-read, and the tree stage at -4.2 ps of setup and +9.3 ps of hold (table below). Global route ends with no overflow, but its setup repair stops at -35.3 ps against age-1's -1.7 ps, too far from timing to start the detailed route; the cause is not yet read. The clock pins over the slew limit on the last layout are not yet traced (Open).
- The last layout is of the RTL of 27cbf4e (`age-1`, [its figures](#last-layout-the-rtl-of-27cbf4e)). With three rounds of post-route ECO its sign-off passes timing (setup +1.4 ps at SS, hold +4.2 ps at FF), DRC, LVS, equiv, rtl, power, IR drop and 16 other checks, and fails `size` (162,430 cells against at most 150,000) and `clocks` (10 of 38,353 clock pins over the 60 ps slew limit at TT, worst 104.61 ps at `u_pm.u_staging.read_register_data[285]`; `runs/age-1/signoff_round3.txt`).
- `make signoff` on main builds the new RTL from synthesis, and no run of it has reached a sign-off verdict from a clean checkout. `swap-1` (9184907) added its swap file itself on a machine without swap and reproduced `age-1` to the tree stage; it stopped with its session during global route.
- The goal `bench_payload_gbps` reads the stream with every read and B at 240 cycles, the requirements' condition, and misses it at the delivered depth (below).

## Main's RTL

| Target | Limit | Main | Run |
|---|---|---|---|
| Throughput, every read and B at 240 cycles (the goal's stream) | at least 400 Gb/s | 129.77 Gb/s, missed | `order-1` |
| Throughput, walks of 96 cycles, payload reads and B at 240 | at least 400 Gb/s (interface) | 439.28 Gb/s | `order-1` |
| Throughput, grant misses of 96 cycles | at least 400 Gb/s (interface) | 449.90 Gb/s | `order-1` |
| Throughput, descriptor reads of 240 cycles | at least 400 Gb/s (interface) | 455.11 Gb/s | `order-1` |
| Throughput, grant miss then walks, reads at exactly 44 + 84 cycles | at least 400 Gb/s (interface) | 428.93 Gb/s | `order-1` |
| Throughput, grant miss then walks, 20 + 96 cycles | at least 400 Gb/s (interface) | 436.53 Gb/s | `order-1` |
| Throughput, grant miss then walks, 104 + 24 cycles | at least 400 Gb/s (interface) | 407.04 Gb/s | `order-1` |
| Bench, coverage, mutants | every run, 90%, 26 of 30 and 14 of 20 | 12 of 12, 100% lines and branches, 28 of 30 and 20 of 20 | `order-1` |
| Revisions A, B and C: bench, coverage, mutants, rates | as the base | all pass; rates and survivors as the base's (revision C's second survivor is number 25, the same fault) | `rev-bench-2` |
| The same streams at `ROB_DEPTH` 96 (walks and grant misses of 192 cycles, grant 44 + walk 212) | as at 32 | walks 440.90, grant 450.04, descriptors 451.27, grant and walks 437.19, 438.79 and 437.29, all-slow 390.58 Gb/s, each equal to 27cbf4e's | `lookahead-probe-1` |
| Walks of 250 cycles, depth 32 / 96 | none past the cover (128 cycles at depth 32) | 218.70 / 441.10 Gb/s, against 219.18 / 441.10 on 27cbf4e | `lookahead-probe-1` |
| Synthesised cells | about 50,000 | 155,982 | `size-1` |
| Synthesised cells without buffers and ties (sign-off `size`) | at most 150,000 | 143,319, passed | `size-1` |
| Utilization at floorplan | 44 to 65% (floorplan check) | 51% (36,654 um2 of cells and macros) | `size-1` |
| Setup at SS after placement repair | no violation | +0.2 ps (repair; -104.3 ps on 1,208 endpoints before), -5.1 ps re-estimated (TNS -51.4 ps) | `size-1` |
| Utilization after placement | 44 to 65% (floorplan check) | 58% | `size-1` |
| Setup / hold at the tree stage, after repair | no violation | -4.2 ps (TNS -31.7 ps) / +9.3 ps | `size-1` |
| SRAM clock lead at the tree stage (plan) | window 30 to 70 ps | 44.2 to 64.2 ps | `size-1` |
| Flop clock skew at the tree stage, SS (plan) | at most 40 ps | 69.5 ps, missed; the latest flops are payload registers behind clock gates of 16 flops (`u_pm.stage_data`, `u_pm.u_staging.read_register_data`) | `size-1` |
| Global-route overflow | none | none (M2 49.5%, M3 46.0% used) | `size-1` |
| Setup at global route, after repair | no violation | -35.3 ps, 742 endpoints still failing, worst at `u_tu_dst.u_walker.wc` `addr_in[1]`; -124.3 ps on 1,544 endpoints before repair. Missed: age-1 repaired to -1.7 ps | `size-1` |
| Hold at global route | no violation | -65.7 ps (TNS -2,034 ps) at 08:31 UTC, repair under way, from -85.1 ps on 707 endpoints | `size-1` |

The bench rows come from the RTL of 9e0227d.

At the delivered `ROB_DEPTH` of 32 the miss cover is 128 cycles, and each new frame of the goal's stream waits for a grant miss and a consumer walk in series.
The interface gives 400 Gb/s for misses within 128 cycles and 125 Gb/s with every read at 240 cycles.

## Last layout: the RTL of 27cbf4e

Run `age-1` laid out the RTL of 27cbf4e, which main's RTL replaces; these rows are its figures.
Round 1 of its post-route ECO uses the pin guard (`eco/eco_pin_guard.py`), which moves before every ECO route the cells whose pins the router stops on (DRT-1231).
Round 2's repair times the nets that it changes with no wire, and their new route lengthens them.
Round 3 (`flow/scripts/eco_vt_swap.tcl`) swaps cells to a faster threshold-voltage flavour of the same cell, which moves no cell and changes no wire.
Sign-off of round 3's database failed `size` and `clocks`; its verdict line was not kept.

| Target | Limit | RTL of 27cbf4e | Run |
|---|---|---|---|
| Synthesised cells | about 50,000 | 177,098 (162,430 without buffers and ties; `size` failed) | `age-1` |
| Utilization at floorplan (floorplan check) | 44 to 65% | 54% (61% placed, 63% at global route) | `age-1` |
| Setup at SS after placement repair | no violation | +0.1 ps (repair), -13.6 ps re-estimated (TNS -43.4 ps) | `age-1` |
| Setup / hold at the tree stage, after repair | no violation | -2.2 ps (TNS -12.3 ps) / +9.8 ps | `age-1` |
| SRAM clock lead at the tree stage (plan) | window 30 to 70 ps | 48.4 to 63.7 ps | `age-1` |
| Setup / hold at global route, after repair | no violation | -1.7 ps (TNS -2.7 ps) / +10.0 ps; -132.7 ps on 1,772 endpoints before repair | `age-1` |
| Global-route overflow | none | none (M2 50.8%, M3 46.8% used) | `age-1` |
| Detailed-route violations | none | 0 after 8 iterations (2 h 19 min); antennas 0 | `age-1` |
| Final stage, flow's own extraction, before the post-route ECO | no violation | setup -20.56 ps at `alloc_msg` (TNS -371.4 ps, 71 endpoints), hold -4.30 ps (12 endpoints), 49 pins over the 320 ps slew limit (worst 369.65 ps) | `age-1` |
| Post-route ECO round 1, sign-off's parasitics, before its route | no violation | -20.6 / -1.8 ps before the repair; +5.1 / +4.1 ps after it (setup / hold), 167 cells and 369 nets changed | `age-1` |
| Post-route ECO round 1, route | no violation | 0 after 5 passes (1 h 10 min) with the pin guard; without it DRT-1231 three times in 2 h 51 min | `age-1` |
| Post-route ECO round 1, final stage, flow's own extraction | no violation | setup -14.29 ps at `deliver_hpa` (TNS -135.0 ps, 31 endpoints), hold -1.15 ps (2 endpoints), no slew pin over 320 ps | `age-1` |
| Post-route ECO round 2, repair on sign-off's parasitics | no violation | +5.0 / +4.2 ps by the repair's own report, -2.95 ps setup on the same parasitics; 25 cells, 63 nets | `age-1` |
| Post-route ECO round 2, route and final stage | no violation | 0 route violations after 4 passes (1 h 6 min, 16 guard moves); setup -10.98 ps (TNS -128.0 ps, 26 endpoints), hold +0.42 ps, no slew pin over 320 ps | `age-1` |
| Post-route ECO round 3, threshold-voltage swaps on sign-off's parasitics | no violation | setup +1.42 ps, hold +4.18 ps (FF); 37 cells swapped, no cell moved, no wire changed | `age-1` |
| Sign-off `clocks`, clock-pin slew at TT | at most 60 ps | 104.61 ps, 10 of 38,353 pins over | `age-1` |

## Release 1.1

Release 1.1's figures come from sign-off's parasitics of each column's final database in one clean `make signoff` of the RTL of 09c9ded: base and revision A from `clean-1c` (9f02186), revision B from `clean-1d` (223e83b), revision C from `clean-1e` (`--record` at 8061180, repeated by `rel-eco3`).

| Target | Limit | Base | Revision A | Revision B | Revision C |
|---|---|---|---|---|---|
| Clock | 1.0 GHz at SS | 1.0 GHz | 1.0 GHz | 1.0 GHz | 1.0 GHz |
| Setup `func`, 5% OCV, SS / TT / FF | no violation | +2.8 / +147.8 / +208.2 ps | +2.6 / +147.8 / +207.9 ps | +2.6 / +148.1 / +208.3 ps | +2.6 / +147.6 / +208.0 ps |
| Setup `shift`, SS | no violation | +5.54 ns | +5.50 ns | +5.50 ns | +5.50 ns |
| Hold, both modes, SS / TT / FF | no violation | +23.5 / +13.3 / +4.2 ps | +23.5 / +13.3 / +4.0 ps | +23.5 / +13.4 / +4.0 ps | +23.5 / +13.4 / +4.0 ps |
| Router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean | 0, 0, clean | 0, 0, clean |
| Cells added or moved by the ECO | at most 300 | | 212 | 7 | 5 spare flops renamed, none placed or moved |
| Workload power, TT | | 152.6 mW | 152.6 mW | 152.6 mW | 152.6 mW |
| Uncertainty | setup 30 ps `clk`, 60 ps `lite_clk`; hold 8 ps | in the SDC; `sdc` passes | same SDC | same SDC | same SDC |
| SLVT share (floorplan check) | at most 32% | 11.2% of 152,011 | 11.3% of 152,208 | 11.3% of 152,212 | 11.3% of 152,212 |
| Utilization (floorplan check) | 46% at floorplan | 46.0% at floorplan (`synth-3`), 53.2% routed | 53.2% routed | 53.2% routed | 53.2% routed |
| Static IR drop, VDD / VSS | at most 3% per rail | 1.17% / 1.06% | 1.17% / 1.06% | 1.17% / 1.06% | 1.17% / 1.06% |
| Electrical slew | at most 320 ps | 0 pins over, worst 255.6 ps | the same | the same | the same |
| Clock-pin slew, TT | at most 60 ps | 57.3 ps | 57.3 ps | 57.3 ps | 57.3 ps |
| Throughput, aligned 256-byte messages, every read and B at 240 cycles | at least 400 Gb/s | 123.04 Gb/s, missed (`stream-pre`) | the same | the same | the same |
| West-to-east latency, empty engine | at most 9 cycles | 9 cycles | 9 cycles | 9 cycles | 9 cycles |
| Synthesised cells | about 50,000 | 136,326 | 136,772 | 136,734 | 136,384 |
| Scan shift, 16 chains | every chain shifts | pass, 29,062 flops | pass, 29,070 | pass, 29,075 | pass, 29,080 |
| Flop clock skew, SS / FF (plan) | at most 40 ps | 71.9 / 63.5 ps, missed | 71.9 / 63.5 ps, missed | 71.9 / 63.6 ps, missed | 71.9 / 63.5 ps, missed |
| Insertion at SS, `clk` / `lite_clk` (plan) | at most 350 ps | 392.2 / 403.1 ps, missed | 392.1 / 403.2 ps, missed | 392.2 / 403.4 ps, missed | 392.2 / 403.5 ps, missed |
| SRAM clock lead, SS (plan) | about 50 ps, window 70 ps | 46.2 to 75.0 ps, missed | 46.3 to 75.1 ps, missed | 46.2 to 75.1 ps, missed | 46.2 to 75.1 ps, missed |
| `lite_clk` behind `clk`, SS / FF (plan) | within 30 ps | 40.6 / 23.7 ps, missed at SS | 40.7 / 23.8 ps | 40.9 / 23.9 ps | 40.9 / 23.9 ps |

## Signed off

The clean run `clean-1` of `make signoff` went on as `clean-1b` to `clean-1e` in one clone, its stages at 9f02186 ([records](runs/clean-1/)).

| Configuration | Database | `signoff run --record` | Own checks |
|---|---|---|---|
| Base | `clean-1c`, variant `eco_r2` | SIGNOFF PASS, 28 pass, 6 do not apply | reset and scan simulations, floorplan check, views pass |
| Revision A | `clean-1c`, variant `eco1` | SIGNOFF PASS, 29 pass, 5 do not apply | scan simulation, floorplan check, views pass |
| Revision B | `clean-1d`, variant `eco2` | SIGNOFF PASS, 29 pass, 5 do not apply | the same |
| Revision C | `clean-1e` (8061180), metal-only `eco3` | SIGNOFF PASS, 29 pass, 5 do not apply | the same |

Releases (tags do not travel with the repository):
- 1.0: tag v1.0 on d737931. Base `eco-6`, revisions A `rev-1` and B `rev-2`; release runs `rel-base`, `rel-eco1`, `rel-eco2`.
- 1.0.1: tag v1.0.1 on 5bbc972. The clean run's base and revisions A and B; release runs in `clean-1d`.
- 1.1: tag v1.1 on 09c9ded. Adds revision C; `rel-eco3` gives SIGNOFF PASS, 30 pass, 4 do not apply.
- 1.2 (the respin on an own clock trunk): not made; its trunk missed the plan at global route (`trunk-1`).

## Open

- Main's RTL is neither routed nor signed off. Run `size-1` has placed it and built its tree, and takes it on through routing; the post-route ECO rounds, revisions A and B by their ECO scripts, revision C in metal only, `signoff run --record` and the own checks on all four follow. On a machine of the project's kind that took about 13 h from synthesis on the RTL of 27cbf4e (`age-1`).
- Setup at global route on main's RTL: repair stops at -35.3 ps with 742 endpoints failing, the worst at the consumer walk cache's address (`size-1`, `runs/size-1/global_route.txt`). The paths are not yet read, and the detailed route waits for their mend.
- The clock pins over the 60 ps slew limit at TT on the last layout (10 of 38,353, worst 104.61 ps, `age-1` round 3) are not traced. At the tree stage of the same layout (`swap-1`, whose database to that stage is `age-1`'s) the latest flops arrive at 400.2 ps at SS with 28.3 ps of slew (`runs/swap-1/clock_report_cts.txt`), so the slow pins come after the tree stage. `make clock-report` names the five latest flops of each clock, with their slew and leaf. On main's tree stage (`size-1`) the latest flops, at 422.4 ps, are payload registers of the mover behind clock gates of 16 flops, the unit of `age-1`'s worst pin (`runs/size-1/clock_report_cts.txt`); whether those leaves are the ones that routing slows is to be read on the routed database.
- The pin guard clears only the wire ends that the database holds before the route; ends that the route itself leaves on gcell lines can still stop it (DRT-1231), and each stop restarts the route. Revision C's metal-only route has no guard.
- `bench_payload_gbps` reads 129.77 Gb/s against 400 (`order-1`) and stands in [signoff/pending](signoff/pending). A 256-cycle miss needs 64 entries at the requirements' 4 cycles an entry, and the goal's stream more; `ROB_DEPTH` stays at 32, the lowest allowed, because the netlist is already 3.1 times its planned size (`size-1`).
- Size: 155,982 synthesised cells against about 50,000, at `ROB_DEPTH` 32 (`size-1`; [closure record](doc/closure.rst)); 143,319 without buffers and ties against sign-off's bar of 150,000.
- The clock report misses four of the plan's figures (skew, insertion, `lite_clk` match, SRAM lead) on every signed-off database; they stand as own rows in signoff/pending. The fourth attempt, an own trunk (`trunk-1`), missed the plan at global route ([runs](runs/runs.rst)).
- Two mutants survive the draw on main's RTL (`order-1`) and on each revision (`rev-bench-2`). One holds a grant fetch slot's release for a cycle (`mre_gnt_fetch`, `release_slot`). The other makes entry 3 of the producer's park count always as at or after the ROB head, so that lookup 3, wrapped round, can leave one cycle ahead of an older one. No port promise separates either; no stream of the bench separates ROB order from tag order (`order-1`).
- The detailed route needs more memory than the machine has, and `make machine-check` adds the swap file that it needs (`route-mem-1`, Building). On the RTL of 27cbf4e the route held up to 47.8 GB, with 15 GB of swap in use during its second iteration, and took 2 h 19 min (`age-1`).
- [Known weaknesses](doc/weaknesses.rst) of the design, bench and flow.

## Building

Tools: `signoff` (the sign-off command), OpenROAD-flow-scripts with the asap7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 and Rumur.
Run every stage of one build folder with the same `NUM_CORES` (8 by default).
The [build notes](doc/build.rst) list every command and run time.

| Command | What it does |
|---|---|
| `make test` | the CI test: sources' checks, the machine check's cases, flow to detailed placement, synthesis netlist check, early sign-off, floorplan check |
| `make signoff` | base and revisions A to C to GDS, `signoff run --record`, own checks |
| `make signoff-base`, `signoff-eco1`, `signoff-eco2`, `signoff-eco3` | one of those parts |
| `signoff run signoff/mre.toml --release -D work=...` | release bars on a final database |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `final` | the flow stages |
| `make eco` | the three rounds of the post-route ECO |
| `make machine-check` | adds a swap file of the shortfall when memory and swap fall short of the route's need, as root; stops the build where it cannot |
| `make machine-check-test` | the machine check's cases (`tests/cases/machine_check`); none adds swap |
| `make views WORK=... VARIANT=...` | hand-off views |
| `make clock-report`, `scan-sim`, `reset-sim`, `synth-check` | the clock report, own simulations and the netlist driver check |
| `make picture` | redraws `doc/layout.png` |

The build needs 15 cores and 88 GB of memory and swap together: the ECO route of main's RTL held 47 GB of memory with 29 GB of swap in use (`age-1`, round 2), and a machine of the project's kind has 48 GB and no swap.
`make signoff`, `make route` and every ECO route first run `make machine-check` (`scripts/machine_check.sh`).
Where memory and swap together fall short of 88 GB, it adds a swap file of the shortfall and enables it: 41 GB on a 48 GB machine without swap, at `/var/mre.swap` (`SWAP_FILE=...` puts it elsewhere).
It stops the build where it is not root, where `ADD_SWAP=0` is given, where the file's filesystem lacks the room, or where `swapon` refuses the file.
The swap file stays in use after the build; `swapoff /var/mre.swap && rm /var/mre.swap` removes it.
On a 48 GB machine the swap file takes 41 GB of its disk of about 120 GB.

Wall time and peak memory of every part are in the [build notes](doc/build.rst): with 8 threads the base takes 3 h 10 min from synthesis to GDS (`clean-1`), the post-route ECO about 3 h, each revision 1 to 2 h, and a route peaks near 48 GB.

## CI

`.ci/run` checks the tools and calls `make test`.
Its last measured run, `ci-9`, passed in 84 min 47 s from a fresh clone of cf35965 with an empty HOME, beside the placement and tree stage of `lookahead-2` on the same machine. Before the larger RTL, `ci-8` took 39 min 39 s (069cdd0).

## Repository

`rtl/` RTL, `tb/` bench, `model/` and `tests/cases/` reference model and cases, `flow/` constraints and flow, `scripts/` own checks, `eco/` revisions, `signoff/` limits and pending rows, `doc/` and `runs/` documents and run records.
The history is in the [closure record](doc/closure.rst) and the [run table](runs/runs.rst).
