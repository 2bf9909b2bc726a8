#!/usr/bin/env bash
# Cases of scripts/machine_check.sh, each with its memory table, its expected exit status and a
# phrase of its expected message. None adds swap: the cases that reach the swap file either have
# no room for it or put it on tmpfs, where swapon refuses it.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../../scripts/machine_check.sh
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

# run_case NAME EXPECTED_STATUS PHRASE COMMAND...: runs COMMAND and compares status and output.
run_case() {
  local name=$1 expected=$2 phrase=$3
  shift 3
  local output status
  output=$("$@" 2>&1)
  status=$?
  if [ "$status" = "$expected" ] && grep -qF -- "$phrase" <<<"$output"; then
    echo "PASS $name (exit $status): $output"
  else
    echo "FAIL $name: exit $status, expected $expected with '$phrase': $output"
    failures=$((failures + 1))
  fi
}

run_case enough 0 "91.2 GB of memory and swap; the detailed route needs 88 GB" \
  env MEMINFO=$here/enough.meminfo SWAP_FILE=$scratch/mre.swap $check 88
run_case swap_refused 1 "ADD_SWAP=0. Add a swap file of at least 41 GB" \
  env MEMINFO=$here/no_swap.meminfo ADD_SWAP=0 SWAP_FILE=$scratch/mre.swap $check 88
run_case no_swap_line 1 "has no MemTotal or SwapTotal line" \
  env MEMINFO=$here/no_swap_line.meminfo SWAP_FILE=$scratch/mre.swap $check 88
run_case no_room 1 "GB free for a 99953 GB swap file" \
  env MEMINFO=$here/no_swap.meminfo SWAP_FILE=$scratch/mre.swap $check 100000

# Only root may add swap: as root the case runs as the user nobody through setpriv, on copies in
# the scratch folder, since nobody may not read the checkout.
if [ "$(id -u)" = 0 ]; then
  chmod 755 "$scratch"
  cp "$check" "$here/no_swap.meminfo" "$scratch/"
  chmod 755 "$scratch/machine_check.sh"
  chmod 644 "$scratch/no_swap.meminfo"
  run_case not_root 1 "only root can add swap" \
    setpriv --reuid=65534 --regid=65534 --clear-groups \
    env MEMINFO=$scratch/no_swap.meminfo SWAP_FILE=$scratch/mre.swap $scratch/machine_check.sh 88
else
  run_case not_root 1 "only root can add swap" \
    env MEMINFO=$here/no_swap.meminfo SWAP_FILE=$scratch/mre.swap $check 88
fi

# A swap file that the kernel refuses (tmpfs holds no swap) stops the build and is removed.
# Root alone gets this far.
if [ "$(id -u)" = 0 ]; then
  shm_file=/dev/shm/mre-machine-check-test.swap
  run_case swapon_refused 1 "swapon failed on $shm_file; $shm_file removed" \
    env MEMINFO=$here/one_gb_short.meminfo SWAP_FILE=$shm_file $check 88
  if grep -q "^$shm_file " /proc/swaps; then
    swapoff "$shm_file"
    echo "FAIL swapon_refused: the kernel took $shm_file as swap; it is switched off again"
    failures=$((failures + 1))
  fi
  if [ -e "$shm_file" ]; then
    rm -f "$shm_file"
    echo "FAIL swapon_refused: $shm_file was left behind"
    failures=$((failures + 1))
  fi
else
  echo "FAIL swapon_refused: needs root, and runs as $(id -un)"
  failures=$((failures + 1))
fi

echo "machine-check-test: $failures failed"
[ "$failures" = 0 ]
