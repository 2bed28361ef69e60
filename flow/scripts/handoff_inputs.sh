#!/usr/bin/env bash
# usage: flow/scripts/handoff_inputs.sh LIST FILE...
set -u -o pipefail

list=$1
shift
missing=0
for file in "$@"; do
  [ -f "$file" ] && continue
  case "$file" in
    */signoff/prf_bank/*) source="make signoff, or signoff run signoff/prf_bank.toml --only power,ir --out ${file%/signoff/prf_bank/*}/signoff/prf_bank" ;;
    */signoff/prf/*) source="make signoff, or signoff run signoff/prf.toml --only power,ir --out ${file%/signoff/prf/*}/signoff/prf" ;;
    */prf_bank/views/*) source="make views-bank" ;;
    */prf_bank/*) source="make route-bank" ;;
    */prf/*) source="make route-top" ;;
    *) source="no target" ;;
  esac
  echo "handoff: missing $file ($source)"
  missing=$((missing + 1))
done
if [ "$missing" -gt 0 ]; then
  echo "handoff: FAIL $missing final files missing; the hand-off builds no layout, run the commands above first"
  exit 1
fi

mkdir -p "$(dirname "$list")"
sha256sum "$@" > "$list.new" || exit 1
if cmp -s "$list.new" "$list"; then
  rm "$list.new"
else
  mv "$list.new" "$list"
fi
echo "handoff: $# final files present"
