#!/usr/bin/env bash
# usage: flow/checks/flat_timing.sh TOP_NETLIST BANK_NETLIST [TOP_SPEF BANK_SPEF]
# {corner} in a SPEF path becomes SS or FF.
set -u -o pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "flat_timing: FAIL $*"
  exit 1
}

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  fail "usage: flow/checks/flat_timing.sh TOP_NETLIST BANK_NETLIST [TOP_SPEF BANK_SPEF]"
fi
top_netlist=$1
bank_netlist=$2
top_spef=${3:-}
bank_spef=${4:-}

sdc=${SDC:-constraints/prf.sdc}
modes=${MODES:-func bist shift capture}
corners=${CORNERS:-SS FF}
clocks=${CLOCKS:-propagated}
jobs=${JOBS:-4}
timeout=${TIMEOUT:-1800}
out=${OUT:-build/checks/flat_timing/run}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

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
case $clocks in
  propagated | ideal) ;;
  *) fail "CLOCKS must be propagated or ideal, not $clocks" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# one sta session for each mode and corner
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    (
      CHECK=flat_timing PLATFORM_DIR=$platform CORNER=$corner SIGNOFF_MODE=$mode OUT=$out SDC=$sdc CLOCKS=$clocks \
        TOP_NETLIST=$top_netlist BANK_NETLIST=$bank_netlist \
        TOP_SPEF=${top_spef//\{corner\}/$corner} BANK_SPEF=${bank_spef//\{corner\}/$corner} \
        timeout "$timeout" sta -no_init -no_splash -threads 1 -exit flow/checks/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1
      echo $? > "$out/${mode}_$corner.status"
    ) &
  done
done
wait

# slack table, in ps
failed=0
runs=0
worst_setup=
worst_slew=
worst_hold=
printf 'flat_timing: %-8s %-6s %10s %10s %10s %10s\n' mode corner setup hold unclocked slew
for mode in $modes; do
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    line=$(grep -E "^flat_timing: $mode $corner setup " "$log" 2> /dev/null | tail -n 1)
    if [ "$(cat "$out/${mode}_$corner.status" 2> /dev/null)" != 0 ] || [ -z "$line" ]; then
      echo "flat_timing: $mode $corner could not be timed (see $log)"
      if [ "$(cat "$out/${mode}_$corner.status" 2> /dev/null)" = 124 ]; then
        echo "flat_timing:   stopped after $timeout s"
      fi
      grep -m 1 -E '^Error' "$log" | sed 's/^/flat_timing:   /'
      failed=1
      continue
    fi
    read -r setup hold unclocked slew <<< "$(echo "$line" | awk '{print $5, $7, $9, $11}')"
    printf 'flat_timing: %-8s %-6s %10s %10s %10s %10s\n' "$mode" "$corner" "$setup" "$hold" "$unclocked" "$slew"
    if ! [[ $slew =~ ^[0-9]+$ ]]; then
      echo "flat_timing: $mode $corner gave no slew count"
      failed=1
    elif [ "$slew" != 0 ]; then
      echo "flat_timing: $mode $corner $slew pins over their slew limit (see $out/${mode}_$corner.slew.rpt)"
      failed=1
    fi
    if [ "$unclocked" != 0 ]; then
      grep -m 1 -E "^flat_timing: $mode $corner [0-9]+ of [0-9]+ registers see no rising" "$log"
      failed=1
    fi
    runs=$((runs + 1))
    for slack in $setup $hold; do
      if [ "$slack" = none ] || awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
        failed=1
      fi
    done
    if [[ $slew =~ ^[0-9]+$ ]] && [ "$slew" -gt "${worst_slew:-0}" ]; then
      worst_slew=$slew
    fi
    worst_setup=$(awk -v a="$setup" -v b="${worst_setup:-$setup}" 'BEGIN { print (a == "none" || b == "none") ? "none" : (a < b ? a : b) }')
    worst_hold=$(awk -v a="$hold" -v b="${worst_hold:-$hold}" 'BEGIN { print (a == "none" || b == "none") ? "none" : (a < b ? a : b) }')
  done
done

if [ -z "$top_spef" ]; then
  echo "flat_timing: note: no parasitics were read"
else
  for corner in $corners; do
    line=$(cat "$out"/*_"$corner".log 2> /dev/null | grep -m 1 -E '^flat_timing: drivers without parasitics')
    if [ -n "$line" ]; then
      echo "${line/flat_timing: /flat_timing: $corner }"
    fi
  done
fi
summary="worst setup ${worst_setup:--} ps, hold ${worst_hold:--} ps, slew misses ${worst_slew:-0} at most, over $runs runs, clocks $clocks"
if [ $failed -ne 0 ] || [ $runs -eq 0 ]; then
  fail "$summary"
fi
echo "flat_timing: PASS $summary"
