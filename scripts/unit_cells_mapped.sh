#!/bin/bash
# Cells of one module mapped alone by the flow's own synthesis (flow/scripts/synth.tcl, ASAP7 cells,
# clock gates, ABC), for where a netlist's cells lie: scripts/unit_cells_mapped.sh TREE MODULE WORK [PARAMS]
# TREE is a source tree with the project's layout, WORK a scratch folder, PARAMS the module's
# parameters as ORFS's VERILOG_TOP_PARAMS ("Depth 32"). Prints the cells without buffers and ties,
# as sign-off's size check counts them, with the flops and inverters among them.
set -euo pipefail
if [ $# -lt 3 ]; then
  echo "usage: $0 TREE MODULE WORK [PARAMS]" >&2
  exit 2
fi
tree=$(cd "$1" && pwd); module=$2; work=$3; params=${4:-}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# CONFIGURATION: the project's, with the module as the top and a clock-only SDC
echo "create_clock -name clk -period 1000 [get_ports clk]" > "$work/unit.sdc"
cat > "$work/config.mk" <<CONFIG
include flow/config.mk
export DESIGN_NAME = $module
export DESIGN_NICKNAME = $module
export SDC_FILE = $work/unit.sdc
CONFIG

# SYNTHESIS
cd "$tree"
make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$work/config.mk" \
  WORK_HOME="$work" NUM_CORES=2 "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  ${params:+VERILOG_TOP_PARAMS="$params"} do-yosys-canonicalize do-yosys > "$work/synth.log" 2>&1 \
  || { echo "unit_cells_mapped: synthesis of $module failed ($work/synth.log)" >&2; exit 1; }

# COUNTS
netlist="$work/results/asap7/$module/base/1_2_yosys.v"
python3 - "$netlist" "$module" <<'PY'
import collections, re, sys
cells = collections.Counter()
for line in open(sys.argv[1]):
    match = re.match(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_\w+\s", line)
    if match:
        cells[match.group(1)] += 1
if not cells:
    sys.exit("unit_cells_mapped: no ASAP7 cell in " + sys.argv[1])
logic = sum(n for name, n in cells.items() if not name.startswith(("BUF", "TIE")))
flops = sum(n for name, n in cells.items() if name.startswith("DFF"))
inverters = sum(n for name, n in cells.items() if name.startswith("INV"))
print(f"{sys.argv[2]}: {logic} cells without buffers and ties, {flops} flops, {inverters} inverters")
PY
