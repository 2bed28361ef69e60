#!/usr/bin/env bash
# usage: flow/checks/shift_skew.sh TOP_NETLIST BANK_NETLIST [TOP_SPEF BANK_SPEF]
# {corner} in a SPEF path becomes SS or FF.
set -u -o pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "shift_skew: FAIL $*"
  exit 1
}

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  fail "usage: flow/checks/shift_skew.sh TOP_NETLIST BANK_NETLIST [TOP_SPEF BANK_SPEF]"
fi
top_netlist=$1
bank_netlist=$2
top_spef=${3:-}
bank_spef=${4:-}

sdc=${SDC:-constraints/prf.sdc}
corners=${CORNERS:-SS FF}
jobs=${JOBS:-2}
timeout=${TIMEOUT:-1800}
out=${OUT:-build/checks/shift_skew}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
limit_ps=100

# inputs
for file in "$top_netlist" "$bank_netlist" "$sdc"; do
  [ -f "$file" ] || fail "missing $file"
done
if [ -n "$top_spef" ]; then
  for corner in $corners; do
    for spef in "$top_spef" "$bank_spef"; do
      [ -f "${spef//\{corner\}/$corner}" ] || fail "missing ${spef//\{corner\}/$corner}"
    done
  done
fi
rm -rf "$out"
mkdir -p "$out"

# one sta session for each corner, in shift mode with propagated clocks
for corner in $corners; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    CHECK=shift_skew PLATFORM_DIR=$platform CORNER=$corner SIGNOFF_MODE=shift OUT=$out SDC=$sdc CLOCKS=propagated \
      TOP_NETLIST=$top_netlist BANK_NETLIST=$bank_netlist \
      TOP_SPEF=${top_spef//\{corner\}/$corner} BANK_SPEF=${bank_spef//\{corner\}/$corner} \
      timeout "$timeout" sta -no_init -no_splash -threads 1 -exit flow/checks/shift_skew.tcl > "$out/$corner.log" 2>&1
    echo $? > "$out/$corner.status"
  ) &
done
wait

# skew of each group at each corner, in ps
failed=0
measured=0
worst=
worst_where=
for corner in $corners; do
  log=$out/$corner.log
  lines=$(grep -E "^shift_skew: $corner group [0-4] \(" "$log" 2> /dev/null)
  if [ "$(cat "$out/$corner.status" 2> /dev/null)" != 0 ] || [ "$(echo "$lines" | grep -c .)" -ne 5 ]; then
    echo "shift_skew: $corner could not be measured (see $log)"
    if [ "$(cat "$out/$corner.status" 2> /dev/null)" = 124 ]; then
      echo "shift_skew:   stopped after $timeout s"
    fi
    grep -m 1 -E '^Error' "$log" | sed 's/^/shift_skew:   /'
    failed=1
    continue
  fi
  grep -E "^shift_skew: (drivers without parasitics|$corner )" "$log" | sed "s/^shift_skew: drivers/shift_skew: $corner drivers/"
  while read -r group skew; do
    measured=$((measured + 1))
    if awk -v skew="$skew" -v limit="$limit_ps" 'BEGIN { exit !(skew > limit) }'; then
      failed=1
    fi
    if [ -z "$worst" ] || awk -v a="$skew" -v b="$worst" 'BEGIN { exit !(a > b) }'; then
      worst=$skew
      worst_where="group $group, $corner"
    fi
  done <<< "$(echo "$lines" | sed -E 's/.* group ([0-4]) .* skew ([-0-9.]+) ps$/\1 \2/')"
done

if [ -z "$top_spef" ]; then
  echo "shift_skew: note: no parasitics were read, so wires have no delay"
fi
summary="worst skew ${worst:--} ps ($worst_where) over $measured groups, limit $limit_ps ps"
if [ $failed -ne 0 ] || [ $measured -eq 0 ]; then
  fail "$summary"
fi
echo "shift_skew: PASS $summary"
