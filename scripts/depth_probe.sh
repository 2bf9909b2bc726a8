#!/bin/bash
# Bench streams at another ROB depth and miss latency, for the lookahead's rates:
#   scripts/depth_probe.sh TREE WORK DEPTH WALK GRANT_SUM TABLE_SUM TEST...
# copies rtl/, tb/, model/ and tests/ of the source tree TREE into WORK, sets ROB_DEPTH to DEPTH,
# sets the case generator's covered miss (walks and grant misses) to WALK cycles and the grant-
# and-walk sum to GRANT_SUM + TABLE_SUM cycles, generates the cases of each TEST, builds the bench
# with Verilator as sign-off's bench check does, and prints each test's rate and verdict lines.
# A rate under the bench's floor prints the bench's own ERROR line; the script still goes on.
set -euo pipefail
if [ $# -lt 7 ]; then
  echo "usage: $0 TREE WORK DEPTH WALK GRANT_SUM TABLE_SUM TEST..." >&2
  exit 2
fi
tree=$(cd "$1" && pwd); work=$2; depth=$3; walk=$4; grant_sum=$5; table_sum=$6
shift 6
tests="$*"

rm -rf "$work"
mkdir -p "$work"
cp -r "$tree/rtl" "$tree/tb" "$tree/model" "$tree/tests" "$work/"
cd "$work"

# DEPTH AND LATENCIES
sed -i "s/parameter int ROB_DEPTH = [0-9]* /parameter int ROB_DEPTH = $depth /" rtl/mre.sv
grep -q "parameter int ROB_DEPTH = $depth " rtl/mre.sv || { echo "depth_probe: no ROB_DEPTH in rtl/mre.sv" >&2; exit 1; }
sed -i -e "s/^COVERED_MISS_CYCLES = .*/COVERED_MISS_CYCLES = $walk/" \
       -e "s/^GRANT_WALK_SUM_GRANT_CYCLES, GRANT_WALK_SUM_TABLE_CYCLES = .*/GRANT_WALK_SUM_GRANT_CYCLES, GRANT_WALK_SUM_TABLE_CYCLES = $grant_sum, $table_sum/" \
       model/gen_cases.py
grep -q "^COVERED_MISS_CYCLES = $walk$" model/gen_cases.py || { echo "depth_probe: COVERED_MISS_CYCLES not set" >&2; exit 1; }
python3 model/gen_cases.py --out tests/cases $tests > gen_cases.log

# BENCH
bench_files="tb/mre_tb_pkg.sv tb/mre_tb_read_slave.sv tb/mre_tb_write_slave.sv tb/mre_tb_csr_master.sv tb/mre_tb_notify_sink.sv tb/mre_tb_port_checks.sv tb/mre_tb.sv"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir obj --cc --main --exe --prefix Vbench \
  --top-module mre_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl/pkg -Irtl \
  tb/models/*.sv rtl/pkg/mre_pkg.sv $(ls rtl/mre*.sv | LC_ALL=C sort) $bench_files > build.log 2>&1
make -s -C obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > compile.log 2>&1

# RUNS
for test in $tests; do
  obj/bench +verilator+seed+1 +test=$test +period_ns=1 > run_$test.log 2>&1 || true
  lines=$(grep -E "FIGURE payload_gbps|ERROR|BENCH (PASS|FAIL)" run_$test.log || true)
  [ -n "$lines" ] || { echo "depth_probe: $test printed no rate or verdict (run_$test.log)" >&2; exit 1; }
  echo "$lines" | sed "s/^/depth $depth walk $walk $test: /"
done
