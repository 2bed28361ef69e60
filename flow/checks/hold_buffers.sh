#!/usr/bin/env bash
# usage: flow/checks/hold_buffers.sh ODB...
set -u -o pipefail
cd "$(dirname "$0")/../.."

if [ $# -eq 0 ]; then
  echo "hold_buffers: FAIL no database given"
  exit 1
fi

out=build/checks/hold_buffers
mkdir -p "$out"
failed=0
for odb in "$@"; do
  if [ ! -f "$odb" ]; then
    echo "hold_buffers: FAIL $odb does not exist"
    failed=1
    continue
  fi

  log=$out/$(echo "$odb" | tr '/' '_').log
  ODB=$odb openroad -no_init -no_splash -threads 1 -exit flow/checks/hold_buffers.tcl > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^hold_buffers: (PASS|FAIL) ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ -z "$verdict" ]; then
    echo "hold_buffers: FAIL could not measure $odb (see $log)"
    failed=1
    continue
  fi

  grep -E '^hold_buffers: [^ ]+: ' "$log"
  echo "$verdict ($odb)"
  case "$verdict" in
    "hold_buffers: PASS "*) ;;
    *) failed=1 ;;
  esac
done
exit $failed
