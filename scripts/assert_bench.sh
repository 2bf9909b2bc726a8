#!/bin/bash
# The bench with the RTL's assertions enabled, over every bench case:
#   scripts/assert_bench.sh TREE WORK [TEST...]
# copies rtl/ and tb/ of the source tree TREE into WORK, builds the bench with Verilator as
# sign-off's bench check does but with --assert, runs each TEST (default: every case folder of
# TREE/tests/cases) and prints each test's verdict and the first failed assertion.
# Sign-off's bench build leaves assertions out, so this is the run that checks them.
# Exit 1 when a test fails, an assertion fires or a test prints no verdict.
set -euo pipefail
if [ $# -lt 2 ]; then
  echo "usage: $0 TREE WORK [TEST...]" >&2
  exit 2
fi
tree=$(cd "$1" && pwd); work=$2
shift 2
if [ $# -gt 0 ]; then
  tests="$*"
else
  tests=$(cd "$tree/tests/cases" && for d in *; do [ -f "$d/ops.hex" ] && echo "$d"; done)
fi
[ -n "$tests" ] || { echo "assert_bench: no bench case in $tree/tests/cases" >&2; exit 1; }

rm -rf "$work"
mkdir -p "$work"
cp -r "$tree/rtl" "$tree/tb" "$work/"
cd "$work"

# BUILD
bench_files="tb/mre_tb_pkg.sv tb/mre_tb_read_slave.sv tb/mre_tb_write_slave.sv tb/mre_tb_csr_master.sv tb/mre_tb_notify_sink.sv tb/mre_tb_port_checks.sv tb/mre_tb.sv"
verilator --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir obj --cc --main --exe --prefix Vbench \
  --top-module mre_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl/pkg -Irtl \
  tb/models/*.sv rtl/pkg/mre_pkg.sv $(ls rtl/mre*.sv | LC_ALL=C sort) $bench_files > build.log 2>&1 \
  || { echo "assert_bench: the bench does not build ($work/build.log)" >&2; exit 1; }
make -s -C obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > compile.log 2>&1 \
  || { echo "assert_bench: the bench does not compile ($work/compile.log)" >&2; exit 1; }

# RUNS
status=0
for test in $tests; do
  obj/bench +verilator+seed+1 +test="$test" +cases="$tree/tests/cases" +period_ns=1 > "run_$test.log" 2>&1 || true
  verdict=$(grep -E -m1 "BENCH (PASS|FAIL)" "run_$test.log" || true)
  fired=$(grep -m1 "Assertion failed" "run_$test.log" || true)
  if [ -n "$fired" ]; then
    echo "$test: ASSERTION $fired"
    status=1
  elif [ "$verdict" = "BENCH PASS" ]; then
    echo "$test: BENCH PASS"
  else
    echo "$test: ${verdict:-no verdict} (run_$test.log)"
    status=1
  fi
done
exit $status
