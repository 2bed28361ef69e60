#!/usr/bin/env bash
# usage: flow/checks/clock_gating.sh [RTL_FOLDER]
set -u -o pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
gates=${GATES:-synth}
out=${OUT:-build/checks/clock_gating/$(basename "$rtl")}
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "clock_gating: FAIL ($*)"
  exit 1
}

# inputs
case "$gates" in
  synth | rtl) ;;
  *) fail "GATES is $gates, not synth or rtl" ;;
esac
for tool in yosys python3; do
  command -v $tool > /dev/null || fail "no $tool"
done
RTL_FILES=$(ls "$rtl"/*.sv 2> /dev/null | sort | tr '\n' ' ')
[ -n "$RTL_FILES" ] || fail "no RTL in $rtl"
export RTL_FILES
for file in flow/scripts/synth_clock_gates.tcl flow/scripts/synth_blackboxes.tcl flow/prf/config.mk \
  "$PLATFORM_DIR"/lib/NLDM/fakeram7_64x256.lib "$PLATFORM_DIR"/lib/NLDM/fakeregfile_64x64.lib; do
  [ -f "$file" ] || fail "missing $file"
done
blackboxes=$(sed -n 's/^export SYNTH_BLACKBOXES *= *//p' flow/prf/config.mk)
[ -n "$blackboxes" ] || fail "no SYNTH_BLACKBOXES in flow/prf/config.mk"
mkdir -p "$out"

# the bank first, then the top with the bank as a black box
for level in prf_bank prf; do
  rm -f "$out/$level.json"
  if [ "$level" = prf ]; then
    export SYNTH_BLACKBOXES=$blackboxes
  else
    unset SYNTH_BLACKBOXES
  fi
  LEVEL=$level GATES=$gates JSON=$out/$level.json \
    yosys -q -l "$out/$level.log" -c flow/checks/clock_gating.tcl > /dev/null 2>&1 \
    || fail "yosys could not read or gate $level from $rtl (see $out/$level.log)"
done

echo "clock_gating: RTL $rtl, GATES=$gates"
python3 flow/checks/clock_gating.py "$gates" "$out/prf_bank.json" "$out/prf.json"
