#!/usr/bin/env bash
# usage: flow/scripts/handoff_spef.sh RULES SPEF OUT
set -u -o pipefail

# One SPEF serves every corner only while the rules hold one process corner.
models=$(grep -c '^DensityModel' "$1") || true
if [ "$models" != 1 ]; then
  echo "handoff_spef: FAIL $1 holds ${models:-no} process corners; extract each one for the hand-off"
  exit 1
fi
if ! head -20 "$2" | grep -q '^\*SPEF'; then
  echo "handoff_spef: FAIL $2 is no SPEF"
  exit 1
fi
cp "$2" "$3" || exit 1
echo "handoff_spef: $1 holds one process corner, $(grep -c '^\*D_NET' "$3") nets in $3"
