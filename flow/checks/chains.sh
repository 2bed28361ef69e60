#!/usr/bin/env bash
# usage: flow/checks/chains.sh TOP_NETLIST BANK_NETLIST [CHAINS_TOP CHAINS_BANK]
set -u -o pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "chains: FAIL $*"
  exit 1
}

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  fail "usage: flow/checks/chains.sh TOP_NETLIST BANK_NETLIST [CHAINS_TOP CHAINS_BANK]"
fi
command -v python3 > /dev/null || fail "python3 not found"
for file in "$@"; do
  [ -f "$file" ] || fail "missing $file"
done
descriptions=()
if [ $# -eq 4 ]; then
  descriptions=(--top-description "$3" --bank-description "$4")
fi

report=$(python3 flow/checks/scan_chains.py "$1" "$2" "${descriptions[@]}" 2>&1)
status=$?
echo "$report" | grep -v -E '^chains: (PASS|FAIL)'
verdict=$(echo "$report" | grep -E '^chains: (PASS|FAIL)' | tail -n 1)
case "$verdict" in
  "chains: PASS")
    [ $status -eq 0 ] || fail "the tracer ended with status $status"
    echo "$verdict"
    ;;
  "chains: FAIL"*)
    echo "$verdict"
    exit 1
    ;;
  *) fail "the tracer gave no verdict (status $status)" ;;
esac
