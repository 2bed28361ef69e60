#!/usr/bin/env bash
# make signoff: both levels to GDS, signoff at each level, then the project's
# own checks on the final data. Every step runs, and the summary lists each.
set -u -o pipefail
cd "$(dirname "$0")/../.."

threads=${NUM_CORES:-8}
bank=build/prf_bank
top=build/prf
results=()
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    results+=("pass  $name  $((SECONDS - start)) s")
  else
    results+=("FAIL  $name  $((SECONDS - start)) s")
    failed=$((failed + 1))
  fi
}

# builds
step bank-layout make route-bank NUM_CORES="$threads"
step bank-views make views-bank "$bank/final.png" NUM_CORES="$threads"
step top-layout make route-top NUM_CORES="$threads"
step top-picture make "$top/final.png" NUM_CORES="$threads"

# signoff, each level in its own folder
step signoff-prf_bank signoff run signoff/prf_bank.toml -j "$threads" --out build/signoff/prf_bank
step signoff-prf signoff run signoff/prf.toml -j "$threads" --out build/signoff/prf

# the project's own checks
step reset_xsim flow/checks/reset_xsim.sh
step hold_buffers flow/checks/hold_buffers.sh "$bank/final.odb" "$top/final.odb"
step slvt_share flow/checks/slvt_share.sh "$bank/final.odb" "$top/final.odb"
step chains flow/checks/chains.sh "$top/final.v" "$bank/final.v" "$top/scan_chains.txt" "$bank/scan_chains.txt"
step scan_shift flow/checks/scan_shift.sh "$top/final.v" "$bank/final.v" "$top/scan_chains.txt" "$bank/scan_chains.txt"
step flat_timing flow/checks/flat_timing.sh "$top/final.v" "$bank/final.v" "$top/final.spef" "$bank/final.spef"
step shift_skew flow/checks/shift_skew.sh "$top/final.v" "$bank/final.v" "$top/final.spef" "$bank/final.spef"
step shift_ir flow/checks/shift_ir.sh "$bank/final.odb" "$bank/final.spef" "$top/final.odb" "$top/final.spef"

echo "== summary"
printf '%s\n' "${results[@]}"
echo "signoff: $((${#results[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
