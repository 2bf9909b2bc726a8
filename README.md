# Montserrat-MRE

Montserrat-MRE is the zero-copy inter-VM message ring engine of a network-offload SoC.
It moves messages from a producer guest's TX ring into a consumer guest's RX ring: it fetches descriptors of 64 ring pairs, translates both buffers through each guest's nested tables, checks the consumer's grant, copies the payload at one 512-bit beat per cycle and writes completions in ring order.
It is one flat ASAP7 block with 18 SRAM macros, clocked at 1.0 GHz at SS (0.63 V, 100 C).

![Placed layout](doc/layout.png)

Placed layout of run `place-2` (macros blue, scan flops red, other cells green; drawn by `make picture`).

**This design is not signed off.** The flow ends at detailed placement. Clock tree, routing, GDS, the whole `signoff` run and both ECOs are open.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS | 1.0 GHz from the first run | all |
| Setup at SS, 5% OCV | no violation | placed: WNS -1.9 ps, TNS -7.7 ps (ideal clocks, placement parasitics) | `place-2` |
| Hold at SS and FF | no violation | not measured (no clock tree) | open |
| Uncertainty | setup 30 ps `clk`, 60 ps `lite_clk`; hold 8 ps | in the SDC; `sdc` check PASS | `early-1` |
| SLVT share | at most 32% of cells | 8.1% of cells | `place-2` |
| Static IR drop | at most 3% per rail | not measured | open |
| Payload throughput, aligned 256-byte messages | at least 400 Gb/s | 441.70 Gb/s | `bench-2` |
| West-to-east latency, empty engine | at most 9 cycles | 9 cycles (8 with no write-back beat between) | `bench-2` |
| Size | about 50,000 cells | 94,529 logic cells at `ROB_DEPTH` 32 | `synth-2` |
| Utilization at floorplan | 46% | 47% after placement (core 324.432 x 202.770 um) | `place-2` |

Figures come from the runs listed in [runs/runs.rst](runs/runs.rst), on commit f80dd64 (RTL, bench and cases) with the flow scripts of the commit that adds this README.

## What is closed and what is open

Closed:
- RTL of every unit at full size, with all 18 macros ([doc/spec.rst](doc/spec.rst)).
- Port-level specification ([doc/interface.rst](doc/interface.rst)), design review table ([doc/design_review.rst](doc/design_review.rst)), verification plan ([doc/verification.rst](doc/verification.rst)).
- Python reference model and ten generated cases in `tests/cases/`.
- Self-checking bench: ten runs pass; coverage and mutants pass (`signoff run --only design,bench,coverage,mutants`, runs `bench-2` and `mutants-1`).
- Murphi models of the ROB pair write and the ring ordering rules (`make model`).
- Constraints for `func` and `shift`; `signoff run --early` passes lock, placement, sdc, constrained and exceptions on the placed database.
- Floorplan, pins, macros, power grid, scan replacement and 16 stitched chains, placement with timing repair; `make check-floorplan` passes.

Excerpts:
- Worst ten setup paths, congestion estimate, early sign-off and floorplan check of `place-2`: [runs/place-2/](runs/place-2/).

Still open:
- Clock tree (macro clock pins on the register tree, `lite_clk` matched to `clk`), post-tree repair at both corners, routing, antenna repair, fill, GDS.
- The whole `signoff` run in both modes: gate simulation, equivalence, crossings, timing with extracted parasitics, power, IR drop, DRC, LVS.
- Scan shift simulation through every chain, a four-state reset simulation and the clock skew script.
- RTL freeze.
- ECO 1 (translation epoch) and ECO 2 (ROB-full flag), and the hand-off views.
- Cell count: the netlist has 94,529 logic cells against the planned 50,000 at the smallest allowed `ROB_DEPTH` (see below).

Known weaknesses:
- The `ringwrap_rob` run does not show at the ports that the ROB fills with its head on an odd and on an even entry; the old whole-word ROB write (design review O1) is not caught by the bench, because records are read ahead. The unit was tested for it alone, and the Murphi model shows the rule.
- The bench's notification-order check has not been seen to fail on a bad input.
- Four mutants survive in `mutants-1` (CSR strobe and address decode, write-master skid, TLB replacement); the check passes with them.
- The grant invalidate in the `invalidate` run meets grant fetches in flight only because of the case's timing; it has no assertion of its own.

## Size and `ROB_DEPTH`

The first full synthesis at `ROB_DEPTH` 64 gave 102,841 logic cells and 23,189 registers (run `synth-1`).
`ROB_DEPTH` 32, the lowest allowed, comes nearest the planned 50,000 and gives 94,529 logic cells (run `synth-2`).
The miss cover at depth 32 is 128 cycles.
The plan underestimated the translation units (about 14,400 cells each against 5,500), the ring front end's four descriptor fetch slots (about 15,000 against 5,000) and the per-entry ROB results.
The outline was sized from the first synthesis at 46% utilization: die 329.832 x 208.170 um, core 324.432 x 202.770 um.

## Building

Tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts with the asap7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3, and Rumur for `make model`.
`build/` holds every result; it may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | The CI test: `signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on that database and the floorplan check |
| `make synth`, `make floorplan`, `make global-place`, `make place` | The flow stages; each reruns only when the content of its inputs changes |
| `make early`, `make check-floorplan` | The early sign-off and the floorplan and scan target check on the placed database |
| `make picture` | Redraws `doc/layout.png` from the placed database |
| `make model` | The Murphi protocol models (outside CI) |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` from the reference model after its self-tests |

CI runs `.ci/run`, which calls `make test`. From a fresh clone it passed in 27 minutes on 8 threads (run `ci-1`, commit faae17a).

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; `rtl/pkg/mre_pkg.sv` holds the shared records.
- `tb/`: the bench and the SRAM simulation models.
- `model/`: the reference model, the case generator and the Murphi models.
- `tests/cases/`: generated bench cases.
- `flow/`: constraints by mode, the ORFS configuration and the hook scripts.
- `scripts/`: the project's own checks and the layout picture.
- `signoff/`: the locked limits and the sign-off configuration.
- `doc/`, `runs/`: documents and run records.
