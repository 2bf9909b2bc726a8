#!/usr/bin/env bash
# Memory check before a detailed route or sign-off run.
# The detailed route holds up to 76 GB of memory and swap on main's RTL, and the machine has 48 GB.
# When memory and swap together fall short of the need, this script adds a swap file of the
# shortfall, as root, and judges the machine again; it stops the build when it cannot.
#
# Usage: machine_check.sh NEED_GB
# Environment:
#   SWAP_FILE  swap file to add (default /var/mre.swap); it stays in use after the build
#   ADD_SWAP   0 stops at a shortfall instead of adding swap (default 1)
#   MEMINFO    the memory table to read (default /proc/meminfo); the tests give their own
set -euo pipefail

need_gb=${1:?usage: machine_check.sh NEED_GB}
swap_file=${SWAP_FILE:-/var/mre.swap}
add_swap=${ADD_SWAP:-1}
meminfo=${MEMINFO:-/proc/meminfo}

fail() { echo "machine-check: $*" >&2; exit 1; }

# Memory and swap in GB (2^30 bytes), from MemTotal and SwapTotal; a table without both fails.
total_gb() {
  [ -r "$meminfo" ] || fail "cannot read $meminfo"
  awk '/^MemTotal:/ { mem = $2; m = 1 } /^SwapTotal:/ { swap = $2; s = 1 }
       END { if (!m || !s) exit 1; printf "%.1f\n", (mem + swap) / 1048576 }' "$meminfo" \
    || fail "$meminfo has no MemTotal or SwapTotal line"
}

# STAGE 1: judge the machine as it is.
have_gb=$(total_gb)
if awk -v have="$have_gb" -v need="$need_gb" 'BEGIN { exit !(have >= need) }'; then
  echo "machine-check: $have_gb GB of memory and swap; the detailed route needs $need_gb GB"
  exit 0
fi
short_gb=$(awk -v have="$have_gb" -v need="$need_gb" 'BEGIN { s = need - have; print (s == int(s)) ? s : int(s) + 1 }')
advice="Add a swap file of at least $short_gb GB (see the README, Building) and run make again."

# STAGE 2: the shortfall is added as swap only where allowed and possible.
[ "$add_swap" = 1 ] || fail "$have_gb GB of memory and swap; the detailed route needs $need_gb GB. ADD_SWAP=$add_swap. $advice"
[ "$(id -u)" = 0 ] || fail "$have_gb GB of memory and swap; the detailed route needs $need_gb GB, and only root can add swap. $advice"
if grep -q "^$swap_file " /proc/swaps; then
  fail "$have_gb GB of memory and swap with $swap_file already in use; the detailed route needs $need_gb GB. $advice"
fi
swap_dir=$(dirname "$swap_file")
[ -d "$swap_dir" ] || fail "no folder $swap_dir for the swap file $swap_file. $advice"
# A file left by an earlier run and no longer in use (after a restart) is replaced.
rm -f "$swap_file"
free_gb=$(df -P -k "$swap_dir" | awk 'NR == 2 { printf "%d\n", $4 / 1048576 }')
[ "$free_gb" -gt "$short_gb" ] || fail "$have_gb GB of memory and swap; the detailed route needs $need_gb GB, and $swap_dir has $free_gb GB free for a $short_gb GB swap file. $advice"

# STAGE 3: make and enable the swap file; a failed step removes it.
echo "machine-check: $have_gb GB of memory and swap; the detailed route needs $need_gb GB; adding the swap file $swap_file of $short_gb GB"
add_failed() { rm -f "$swap_file"; fail "$1; $swap_file removed. $advice"; }
fallocate -l "${short_gb}G" "$swap_file" 2>/dev/null \
  || dd if=/dev/zero of="$swap_file" bs=1M count=$((short_gb * 1024)) status=none \
  || add_failed "cannot write $short_gb GB to $swap_file"
chmod 600 "$swap_file"
mkswap "$swap_file" >/dev/null || add_failed "mkswap failed on $swap_file"
swapon "$swap_file" || add_failed "swapon failed on $swap_file"

# STAGE 4: judge the machine again.
have_gb=$(total_gb)
awk -v have="$have_gb" -v need="$need_gb" 'BEGIN { exit !(have >= need) }' \
  || fail "$have_gb GB of memory and swap after adding $swap_file; the detailed route needs $need_gb GB"
echo "machine-check: $have_gb GB of memory and swap with $swap_file; the detailed route needs $need_gb GB. swapoff $swap_file && rm $swap_file removes the file after the build."
