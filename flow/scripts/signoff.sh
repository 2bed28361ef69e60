#!/usr/bin/env bash
# make signoff: both levels to GDS, signoff at each level, then the project's
# own checks on the final data. Every step runs, and the summary lists each.
# The bank's signoff runs beside the top's layout, and the project's checks
# beside the top's signoff, each at a fixed number of threads.
set -u -o pipefail
cd "$(dirname "$0")/../.."

threads=${NUM_CORES:-8}
side_threads=${SIDE_CORES:-4}
bank=build/prf_bank
top=build/prf
mkdir -p build
results=$(mktemp)
trap 'rm -f "$results"' EXIT

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "pass  $name  $((SECONDS - start)) s" >> "$results"
  else
    echo "FAIL  $name  $((SECONDS - start)) s" >> "$results"
  fi
}

project_checks() {
  step reset_xsim flow/checks/reset_xsim.sh
  step hold_buffers flow/checks/hold_buffers.sh "$bank/final.odb" "$top/final.odb"
  step slvt_share flow/checks/slvt_share.sh "$bank/final.odb" "$top/final.odb"
  step chains flow/checks/chains.sh "$top/final.v" "$bank/final.v" "$top/scan_chains.txt" "$bank/scan_chains.txt"
  step scan_shift flow/checks/scan_shift.sh "$top/final.v" "$bank/final.v" "$top/scan_chains.txt" "$bank/scan_chains.txt"
  step scan_shift_random env SCAN_EN=random flow/checks/scan_shift.sh "$top/final.v" "$bank/final.v" \
    "$top/scan_chains.txt" "$bank/scan_chains.txt"
  step bist_netlist env JOBS="$side_threads" flow/checks/bist_netlist.sh "$top/final.v" "$bank/final.v"
  step flat_timing env JOBS="$side_threads" flow/checks/flat_timing.sh "$top/final.v" "$bank/final.v" "$top/final.spef" "$bank/final.spef"
  step shift_skew flow/checks/shift_skew.sh "$top/final.v" "$bank/final.v" "$top/final.spef" "$bank/final.spef"
  step shift_ir flow/checks/shift_ir.sh "$bank/final.odb" "$bank/final.spef" "$top/final.odb" "$top/final.spef"
}

# the bank
step bank-layout make route-bank NUM_CORES="$threads"
step bank-views make views-bank "$bank/final.png" NUM_CORES="$threads"

# the top's layout beside the bank's signoff
step signoff-prf_bank signoff run signoff/prf_bank.toml -j "$side_threads" --record --out build/signoff/prf_bank \
  > build/signoff_prf_bank.log 2>&1 &
bank_signoff=$!
step top-layout make route-top NUM_CORES="$threads"
step top-picture make "$top/final.png" NUM_CORES="$threads"
wait $bank_signoff
tail -n 1 build/signoff_prf_bank.log

# the top's signoff beside the project's checks
project_checks > build/project_checks.log 2>&1 &
checks=$!
step signoff-prf signoff run signoff/prf.toml -j "$threads" --record --out build/signoff/prf
wait $checks
grep -E '^[a-z_]+: (PASS|FAIL)' build/project_checks.log

echo "== summary"
cat "$results"
failed=$(grep -c '^FAIL' "$results")
echo "signoff: $(($(wc -l < "$results") - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
