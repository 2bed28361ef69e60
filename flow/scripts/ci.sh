#!/usr/bin/env bash
# runs every CI step, counts them and fails if any step failed
set -u
cd "$(dirname "$0")/../.."

jobs=${CI_CORES:-4}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL"
  fi
  tail -n 25 "$out/$name.log"
}

# function: lock, design, bench on the RTL, coverage and mutants
step function signoff run signoff/prf.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/function"

# four-state reset simulation of the RTL in Icarus
step reset_xsim flow/checks/reset_xsim.sh

# proofs behind the scan-frame multicycle paths
step formal bash tests/formal/run.sh

# clock gates of both levels, from the RTL and the synthesis hook
step clock_gating flow/checks/clock_gating.sh

# the bank through placement, with its floorplan and scan check at global placement
step bank_flow make --no-print-directory ci-flow
step bank_placed make --no-print-directory check-bank views-bank

# constraints and taps of both levels
step bank_early signoff run signoff/prf_bank.toml --early build/prf_bank/global_place.odb -j "$jobs" --out "$out/bank_early"
step top_synth make --no-print-directory synth-top
step top_early signoff run signoff/prf.toml --early build/prf/1_synth.v -j "$jobs" --out "$out/top_early"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
  exit 1
fi
