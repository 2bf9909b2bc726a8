# Montserrat-MRE

Montserrat-MRE is the zero-copy inter-VM message ring engine of a network-offload SoC.
It moves messages from a producer guest's TX ring into a consumer guest's RX ring: it fetches descriptors of 64 ring pairs, translates both buffers through each guest's nested tables, checks the consumer's grant, copies the payload at one 512-bit beat per cycle and writes completions in ring order.
It is one flat ASAP7 block with 18 SRAM macros, clocked at 1.0 GHz at SS (0.63 V, 100 C).

![Placed layout](doc/layout.png)

Placed layout of run `place-4`, the frozen RTL (macros blue, scan flops red, other cells green; drawn by `make picture` from `build/mre2`).
The logic sits in the belt between the two macro bands; the north-band channels between the TLB tag and data macros stay nearly empty, so the compare logic is not where the plan puts it.

**This design is not signed off.** The frozen RTL has been routed to GDS with no router violation (`route-3`, [routed layout](doc/layout_routed.png)), and every `signoff` check has a verdict (`so-route3`): 21 pass or do not apply, 11 fail and stand in [signoff/pending](signoff/pending). The next pass, with the `rst_n` pin register and the grid, spare-cell, balancing and port-buffer fixes, has a global route with no overflow and hold met, and is not yet routed (`grt-5`). Both ECOs are open.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS | 1.0 GHz in every run | all |
| Setup, 5% OCV, extracted | no violation | func: -100.5 ps at SS (743 endpoints, TNS -21.85 ns), -13.5 ps at TT, +11.2 ps at FF; shift: met | `so-route3` |
| Hold, extracted | no violation | -31.5 ps at SS, -31.8 ps at TT, -32.7 ps at FF (2,418 endpoints), both modes | `so-route3` |
| Global-route overflow | none | 0, 22.9% of the tracks | `grt-3` |
| Router violations, DRC, LVS | none | router 0; DRC 181 markers (M6.W.2, V7.M7.EN.1); LVS 1 open net (VDD) | `route-3`, `so-route3` |
| Wire length | | 1,226,389 um, 1,756,831 vias | `route-3` |
| Power on the workload | | 147.1 mW at TT (macros 97.0 mW, clock 23.6 mW, leakage 2.9 mW) | `so-route3` |
| Uncertainty | setup 30 ps `clk`, 60 ps `lite_clk`; hold 8 ps | in the SDC; `sdc` check PASS | `early-m2` |
| SLVT share | at most 32% of cells | 12.1% of 166,638 cells in the final database | `so-route3` |
| Static IR drop | at most 3% per rail | no figure: the check cannot count 880 spare cells with no supply net | `so-route3` |
| Payload throughput, aligned 256-byte messages | at least 400 Gb/s | 439.47 Gb/s; 442.65 and 444.06 Gb/s with 240-cycle payload reads | `bench-m3` |
| West-to-east latency, empty engine | at most 9 cycles | 9 cycles | `bench-m3` |
| Size | about 50,000 cells | 136,481 cells, 125,296 without buffers and ties | `synth-3` |
| Utilization at floorplan | 46% | 46.0% at synthesis, 50.0% after placement, 54.4% routed | `synth-3`, `place-4`, `so-route3` |
| Clock skew among flops (plan) | at most 40 ps | 82.2 ps at SS, 69.2 ps at FF (extracted); next pass 41.1 ps at SS, 51.5 ps at FF (placement estimate) | `so-route3`, `cts-4` |
| Clock insertion at SS (plan) | at most 350 ps | 520.4 ps | `so-route3` |
| SRAM clock lead at SS (plan) | about 50 ps | 41.1 to 77.8 ps | `so-route3` |
| `lite_clk` insertion against `clk` (plan) | within 30 ps | 29.2 ps at SS, 19.1 ps at FF | `so-route3` |

The bench, coverage and mutant figures come from commit 6e46886 (runs `bench-m3`, `mut-m3`).
The layout figures come from commit 29c95fc (runs `synth-3` to `cts-2`, in `build/mre2`, 6 threads), b5ad7f4 (`grt-3`, 12 threads) and 3260357 (`route-3` and the sign-off run `so-route3`, 12 threads); they are of the RTL before the `rst_n` pin register. `cts-3` and `grt-4` come from commit 5a7bb5b in `build/mre3` (4 threads); `cts-4` and `grt-5` from 4b1a5be in the same folder (8 threads). The rtl check's cause comes from runs `rtl-cts3` (4b1a5be) and `so-rtl4` (f2b43bd).
[runs/runs.rst](runs/runs.rst) lists every run.

## RTL freeze

The RTL is frozen at commit 1a476dd.
Its outline: die 343.710 x 216.810 um (74,520 um2), core 338.310 x 211.410 um, 1.6 : 1, long side east-west.
Its netlist: 136,481 cells, of them 11,185 buffers and ties, 29,105 flops and 305 clock gates (run `synth-3`).
Later RTL changes need a reason from a report, a review or a failing test, written in the commit message.
Since the freeze:
- b0027a7 registers `rst_n` at its pin, after `grt-1` missed setup by 41.2 ps from `rst_n` to the reset flops; the plan registers every port next to its pin. Reset now acts one `clk` cycle later ([doc/interface.rst](doc/interface.rst)). Through global route in `build/mre3` (`grt-5`), not yet routed.

Synthesis changed once since the freeze, with the RTL unchanged: f2b43bd maps register arrays word by word, so that every flop keeps its RTL name (136,344 cells, run `synth-4`).

## What is closed and what is open

Closed:
- RTL of every unit at full size, with all 18 macros ([doc/spec.rst](doc/spec.rst)).
- Port-level specification ([doc/interface.rst](doc/interface.rst)), design review table with both reviews ([doc/design_review.rst](doc/design_review.rst)), verification plan ([doc/verification.rst](doc/verification.rst)).
- Second review's cases R1 to R6: R2, R4, R5 and R6 fixed in the RTL; R1 and R3 were already handled; each has its bench run.
- Self-checking bench: twelve runs pass; coverage 99.75% of lines and 99.37% of branches; mutants 30 of 30 and 20 of 20 caught (runs `bench-m3`, `mut-m3`).
- Murphi models of the ROB pair write and the ring ordering rules (`make model`).
- Constraints for `func` and `shift`; `signoff run --early` passes lock, placement, sdc, constrained and exceptions on the frozen RTL's placed database (`early-m2`).
- Floorplan, pins, macros, power grid, scan replacement and 16 chains, placement; `make check-floorplan` passes on the frozen RTL (`place-4`).
- Clock tree with the SRAM clocks on their own buffers, leaf balancing and the `lite_clk` match; the clock report (`make clock-report`) gives skew, insertion, SRAM lead and the `lite_clk` match per corner.
- Own checks, each seen to fail on a bad input: the floorplan check, the clock report (on `cts-1`), the scan shift simulation (`make scan-sim`: all 16 chains shift on the frozen RTL's clock-tree database, `cts-2`) and the four-state reset simulation (`make reset-sim`).
- `signoff run --only lock,design,size` passes on the frozen RTL's netlist (`so-size-m2`).
- Detailed routing, fill, final database and GDS of the frozen RTL: 0 router violations after 8 iterations (`route-3`, [doc/layout_routed.png](doc/layout_routed.png)).
- A first verdict for every `signoff` check on that database (`so-route3`), recorded in [runs/signoff.csv](runs/signoff.csv); each failing item has a row in [signoff/pending](signoff/pending). Passing: lock, design, bench, coverage, mutants, gatesim, size, equiv, placement, macros, routing, power, corners, parasitics, sdc, exceptions, goals, and crossings once `clk` and `lite_clk` are declared related (`so-route3-logic2`). Not applicable: antenna (the kit has no antenna rules), frozen, rebuilt, levels, faults.
- On the routed database the scan shift simulation passes (16 chains, 29,105 flops) and the floorplan check passes (54.4% utilization, SLVT 12.1%).
- Post-route ECO stage (`make eco`, `flow/scripts/eco_route.tcl`). With sign-off's parasitics of `so-route3` it met setup (+0.07 ps, from -100.5 ps) and hold (7,172 endpoints, 10,903 buffers, +2.0% area) before routing (`eco-1`). Its incremental route was stopped for memory, so nothing of it is signed off.

Excerpts: [runs/place-2/](runs/place-2/), [runs/place-4/](runs/place-4/), [runs/cts-1/](runs/cts-1/), [runs/cts-2/](runs/cts-2/), [runs/grt-1/](runs/grt-1/), [runs/grt-2/](runs/grt-2/), [runs/grt-3/](runs/grt-3/), [runs/route-3/](runs/route-3/) (verdicts, worst paths per mode and corner, clock report, scan simulation, router progress).

Still open (the rows of [signoff/pending](signoff/pending), from `so-route3`):
- Power grid: every VDD stack from M5 to M8 was missing, so VDD below M8 is cut off (grid, LVS), and the VSS stacks' M6 pads break M6's width limit (DRC, 143 of 181 markers). `pdn.tcl` is fixed in 5a7bb5b and gives both nets 630 stacks on the next floorplan; not yet routed or judged.
- Spare cells: 880 spare gates and ties have no supply net (grid, IR drop has no figure) and the 160 spare flops no clock (constrained, structure); both fixed in the scripts after this database.
- Timing: setup -100.5 ps at SS, hold -32.7 ps at FF on 2,418 endpoints, 346 slew misses at SS, 108 clock pins at 115.6 ps of slew. Global route ran without repair and the post-route ECO stage has not run. The clock slew comes from stacked leaf balancing buffers; the next pass places them at their flops.
- `rtl`: 12 registers differ from the RTL (walker `slot_state`, grant waiter slot and tag) and 3 are undecided, while `equiv` and the gate-level bench pass. Cause: synthesis joined the words of register arrays and named the wide words after one of them, so the check paired different words (`rtl-cts3`). f2b43bd maps the arrays word by word; on that netlist the registers and macros pass (`so-rtl4`). No layout has this synthesis yet.
- Clock insertion (520.4 ps against 350 ps) and skew (82.2 ps at SS against 40 ps) after routing. In the next pass the tree builder puts four delay buffers (about 120 ps at SS) ahead of the ungated register tree to match the 232 clock gates' subtrees, and insertion stays at 523.6 ps (`cts-4`).
- Three scan ports meet logic with no buffer (`scan_in[12]`, `scan_in[13]`, `scan_out[0]`). The tree stage now buffers every port after repair (7 ports in `cts-4`); not yet routed.
- The next pass (`build/mre3`: `rst_n` pin register, grid and spare-cell fixes, one-site cell padding) is not routed. Its leaf balancing now moves only each net's early flops behind a buffer: skew 41.1 ps at SS and 51.5 ps at FF (`cts-4`, from 90.6 and 76.9 in `cts-3`). Global route with repair (`grt-5`): no overflow, hold met at FF (+2.0 ps in the flow's view), setup -73.1 ps at SS after 11,564 hold buffers, 2 slew misses. VDD and VSS are connected on the tree's database (`check_power_grid`). Its detailed route (about 3.5 h, 48 GB with swap) and the post-route ECO come next.
- Hold repair at global route took 2 h 29 min of the 2 h 39 min stage (`grt-5`): it works one endpoint at a time with global-route parasitics.
- ECO 1 (translation epoch) and ECO 2 (ROB-full flag), and the hand-off views.
- Cell count: 125,296 cells without buffers and ties against the planned 50,000 (see below).

Known weaknesses:
- The old whole-word ROB write (design review O1) is not caught by the bench; only the Murphi model guards against it ([doc/verification.rst](doc/verification.rst)).
- The staging-clash phase of `slow_payload` was measured for clashes (83 held reads) only while it was a run of its own.
- `axr_rready` now falls under W back-pressure, which the first plan ruled out; the interface specification states when.
- AR back-pressure is never tested, so the read master's AR skid register is not covered.
- The Makefile's stage stamps include the thread count: a stage started with another `NUM_CORES` reruns from synthesis.
- Detailed routing of 166,638 instances needs 48.8 GB at its peak with 12 threads, more than the machine's 48 GB without swap, and 3 h 34 min.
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
| `make signoff` | The flow to GDS, the whole `signoff` run with `--record`, the clock report at both corners, the scan and reset simulations and the floorplan check |
| `make eco` | The post-route ECO on the final database, in the flow variant `eco`; `make signoff VARIANT=eco` judges it |
| `python3 scripts/verdicts.py RUN REPORT...`, `python3 scripts/worst_paths.py FOLDER RUN` | The run records in `runs/`: each check's verdict from `report.json` files, and the worst path per mode and corner from a sign-off folder |
| `make early`, `make check-floorplan`, `make clock-report` | The early sign-off, the floorplan and scan target check, and the clock report on the database that is there |
| `make scan-sim`, `make reset-sim` | The scan shift simulation through every chain, and the four-state reset simulation |
| `make feed-points` | Prints the supply feed points for `signoff/mre.toml` from the floorplan |
| `make picture` | Redraws `doc/layout.png` from the placed database |
| `make routed-picture` | Redraws `doc/layout_routed.png` from the final GDS |
| `make model` | The Murphi protocol models (outside CI) |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model after its self-tests |

CI runs `.ci/run`, which calls `make test`. From a fresh clone of 8fa5bc7 with an empty HOME it passed in 21 minutes 32 seconds (run `ci-3`). From a fresh clone of 095f4b4, with the array-mapping synthesis, it passed in 23 minutes 58 seconds (run `ci-4`).

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; `rtl/pkg/mre_pkg.sv` holds the shared records.
- `tb/`: the bench, the SRAM simulation models and the gate-level benches of the own simulations.
- `model/`: the reference model, the case generator and the Murphi models.
- `tests/cases/`: generated bench cases.
- `flow/`: constraints by mode, the ORFS configuration (`config.mk` to placement, `config_route.mk` from the tree on) and the hook scripts.
- `scripts/`: the project's own checks, the feed points and the layout picture.
- `signoff/`: the locked limits and the sign-off configuration.
- `doc/`, `runs/`: documents and run records.
