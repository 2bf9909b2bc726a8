# Montserrat-MRE

Montserrat-MRE is the zero-copy inter-VM message ring engine of a network-offload SoC.
It moves messages from a producer guest's TX ring into a consumer guest's RX ring: it fetches descriptors of 64 ring pairs, translates both buffers through each guest's nested tables, checks the consumer's grant, copies the payload at one 512-bit beat per cycle and writes completions in ring order.
It is one flat ASAP7 block with 18 SRAM macros, clocked at 1.0 GHz at SS (0.63 V, 100 C).

![Placed layout](doc/layout.png)

Placed layout of run `place-4`, the frozen RTL (macros blue, scan flops red, other cells green; drawn by `make picture` from `build/mre2`).
The logic sits in the belt between the two macro bands; the north-band channels between the TLB tag and data macros stay nearly empty, so the compare logic is not where the plan puts it.

**This design is not signed off.** The frozen RTL has reached global routing without overflow (`grt-3`); detailed routing, GDS and the whole `signoff` run are open, and so are both ECOs.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS | 1.0 GHz in every run | all |
| Setup at SS, 5% OCV | no violation | after the tree: WNS -15.3 ps, TNS -122 ps (placement parasitics); at global route without repair: WNS -93.9 ps, TNS -25.4 ns | `cts-2`, `grt-3` |
| Hold at SS and FF | no violation | after the tree: -34.3 ps, with 19,234 hold buffers; at global route: 2,624 endpoints | `cts-2`, `grt-3` |
| Global-route overflow | none | 0, 22.9% of the tracks | `grt-3` |
| Uncertainty | setup 30 ps `clk`, 60 ps `lite_clk`; hold 8 ps | in the SDC; `sdc` check PASS | `early-m2` |
| SLVT share | at most 32% of cells | 8.1% of cells at placement (earlier RTL) | `place-2` |
| Static IR drop | at most 3% per rail | not measured | open |
| Payload throughput, aligned 256-byte messages | at least 400 Gb/s | 439.47 Gb/s; 442.65 and 444.06 Gb/s with 240-cycle payload reads | `bench-m3` |
| West-to-east latency, empty engine | at most 9 cycles | 9 cycles | `bench-m3` |
| Size | about 50,000 cells | 136,481 cells, 125,296 without buffers and ties | `synth-3` |
| Utilization at floorplan | 46% | 46.0% at synthesis, 50.0% after placement | `synth-3`, `place-4` |
| Clock skew among flops (plan) | at most 40 ps | 47.1 ps at SS, 37.3 ps at FF | `cts-2` |
| Clock insertion at SS (plan) | at most 350 ps | 530.7 ps | `cts-2` |
| SRAM clock lead at SS (plan) | about 50 ps | 44.9 to 65.9 ps | `cts-2` |
| `lite_clk` insertion against `clk` (plan) | within 30 ps | 12.8 ps at SS, 9.9 ps at FF | `cts-2` |

The bench, coverage and mutant figures come from commit 6e46886 (runs `bench-m3`, `mut-m3`).
The layout figures come from commit 29c95fc (runs `synth-3` to `cts-2`, in `build/mre2`, 6 threads) and b5ad7f4 (`grt-3`, 12 threads).
[runs/runs.rst](runs/runs.rst) lists every run.

## RTL freeze

The RTL is frozen at commit 1a476dd.
Its outline: die 343.710 x 216.810 um (74,520 um2), core 338.310 x 211.410 um, 1.6 : 1, long side east-west.
Its netlist: 136,481 cells, of them 11,185 buffers and ties, 29,105 flops and 305 clock gates (run `synth-3`).
Later RTL changes need a reason from a report, a review or a failing test, written in the commit message.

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

Excerpts: [runs/place-2/](runs/place-2/), [runs/place-4/](runs/place-4/), [runs/cts-1/](runs/cts-1/), [runs/cts-2/](runs/cts-2/), [runs/grt-1/](runs/grt-1/), [runs/grt-2/](runs/grt-2/), [runs/grt-3/](runs/grt-3/).

Still open:
- Detailed routing, antenna check, filler cells and GDS of the frozen RTL. Detailed routing (`route-2`) left 61,902 violations after its first iteration (40 minutes, 47.8 GB with 12 threads) and had not finished when the session stopped. Then the whole `signoff` run in both modes with `--record`, and `signoff/pending` with a row for every failing item.
- Setup and hold: global route of the frozen RTL runs without repair (`grt-3`: WNS -93.9 ps, 2,624 hold endpoints), because its hold repair stopped gaining in `grt-2`. The cause is the leaf balancing: stacked delay buffers placed at the old driver give some clock pins 118.6 ps of slew ([runs/runs.rst](runs/runs.rst)). The next tree places each balancing buffer among its flops; what remains is for a post-route ECO stage, not yet written.
- Clock insertion (530.7 ps against 350 ps) and skew at SS (47.1 ps against 40 ps); the 305 clock gates' subtrees and the leaf balancing set both.
- The 160 spare flops of the `cts-2` database have no clock: the spare-cell script connected no CLK pin (fixed in 85f6561, after that database was made).
- `rst_n` to the reset flops missed setup by 41.2 ps at global route in `grt-1`: `rst_n` has no register at its pin, against the specification's rule that every port is registered next to its pin.
- Power, static IR drop and the SLVT share of the frozen RTL.
- ECO 1 (translation epoch) and ECO 2 (ROB-full flag), and the hand-off views.
- Cell count: 125,296 cells without buffers and ties against the planned 50,000 (see below).

Known weaknesses:
- The old whole-word ROB write (design review O1) is not caught by the bench; only the Murphi model guards against it ([doc/verification.rst](doc/verification.rst)).
- The staging-clash phase of `slow_payload` was measured for clashes (83 held reads) only while it was a run of its own.
- `axr_rready` now falls under W back-pressure, which the first plan ruled out; the interface specification states when.
- AR back-pressure is never tested, so the read master's AR skid register is not covered.
- The Makefile's stage stamps include the thread count: a stage started with another `NUM_CORES` reruns from synthesis.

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
| `make early`, `make check-floorplan`, `make clock-report` | The early sign-off, the floorplan and scan target check, and the clock report on the database that is there |
| `make scan-sim`, `make reset-sim` | The scan shift simulation through every chain, and the four-state reset simulation |
| `make feed-points` | Prints the supply feed points for `signoff/mre.toml` from the floorplan |
| `make picture` | Redraws `doc/layout.png` from the placed database |
| `make model` | The Murphi protocol models (outside CI) |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model after its self-tests |

CI runs `.ci/run`, which calls `make test`. From a fresh clone of a4fe0ce it passed in 24 minutes 42 seconds on 8 threads (run `ci-2`).

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; `rtl/pkg/mre_pkg.sv` holds the shared records.
- `tb/`: the bench, the SRAM simulation models and the gate-level benches of the own simulations.
- `model/`: the reference model, the case generator and the Murphi models.
- `tests/cases/`: generated bench cases.
- `flow/`: constraints by mode, the ORFS configuration (`config.mk` to placement, `config_route.mk` from the tree on) and the hook scripts.
- `scripts/`: the project's own checks, the feed points and the layout picture.
- `signoff/`: the locked limits and the sign-off configuration.
- `doc/`, `runs/`: documents and run records.
