#!/usr/bin/env bash
# usage: flow/checks/scan_shift.sh TOP_NETLIST BANK_NETLIST [CHAINS_TOP CHAINS_BANK]
set -u -o pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}
source flow/checks/legal_netlists.sh || fail "missing flow/checks/legal_netlists.sh"

if [ $# -ne 2 ] && [ $# -ne 4 ]; then
  fail "usage: flow/checks/scan_shift.sh TOP_NETLIST BANK_NETLIST [CHAINS_TOP CHAINS_BANK]"
fi
top_netlist=$1
bank_netlist=$2
descriptions=()
if [ $# -eq 4 ]; then
  descriptions=(--top-description "$3" --bank-description "$4")
fi

seed=${SEED:-1}
captures=${CAPTURES:-2}
sequential=${SEQ_MODELS:-liberty}
limit=${TIME_LIMIT:-900}
enable=${SCAN_EN:-planned}
case $enable in
  planned) out=${OUT:-build/checks/scan_shift} ;;
  random) out=${OUT:-build/checks/scan_shift_random} ;;
  *) fail "SCAN_EN must be planned or random, not $enable" ;;
esac
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# inputs
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$top_netlist" "$bank_netlist" "${@:3}" models/fakeram7_64x256.v models/fakeregfile_64x64.v \
  flow/checks/scan_shift_tb.sv flow/checks/scan_shift_models.v; do
  [ -f "$file" ] || fail "missing $file"
done
kit_models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
case $sequential in
  liberty) ;;
  kit) kit_models="$kit_models $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ;;
  *) fail "SEQ_MODELS must be liberty or kit, not $sequential" ;;
esac
for file in $kit_models; do
  [ -f "$file" ] || fail "missing $file"
done
[[ $seed =~ ^[0-9]+$ ]] || fail "SEED must be a number, not $seed"
[[ $captures =~ ^[1-9][0-9]*$ ]] || fail "CAPTURES must be at least 1, not $captures"
rm -rf "$out"
mkdir -p "$out/cells"
started=$(date +%s)

# chain order from the netlists
python3 flow/checks/scan_chains.py "$top_netlist" "$bank_netlist" "${descriptions[@]}" --json "$out/chains.json" \
  > "$out/chains.log" 2>&1
structure=$(grep -E '^chains: (PASS|FAIL)' "$out/chains.log" | tail -n 1)
[ -n "$structure" ] || fail "the chain tracer stopped (see $out/chains.log)"
echo "scan_shift: structure ($out/chains.log): $structure"
[ -f "$out/chains.json" ] || fail "no chain order traced (see $out/chains.log)"
unusable=$(python3 - "$out/chains.json" 2>&1 <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
if sorted(map(int, design["chains"])) != list(range(16)):
    print(f"only {len(design['chains'])} of 16 chains could be traced")
elif design["descriptions"] == "differ":
    print("the chain descriptions differ from the netlists")
PY
)
[ -z "$unusable" ] || fail "$unusable (see $out/chains.log)"
python3 flow/checks/scan_shift_peeks.py "$out/chains.json" "$out" > "$out/peeks.log" 2>&1 \
  || fail "could not write the cell peeks (see $out/peeks.log)"
mkdir -p "$out/netlists"
legal_netlists scan_shift "$top_netlist" "$bank_netlist" "$out/netlists" "$out/legal.log"

# Cell models in all three threshold flavours, without their timing sections,
# which Icarus does not check and whose extra gates only slow it down.
for model in $kit_models flow/checks/scan_shift_models.v; do
  if [ "$model" = flow/checks/scan_shift_models.v ] && [ "$sequential" = kit ]; then
    continue
  fi
  for vt in R L SL; do
    sed -e '/^\s*\/\/ Timing/,/endspecify/d' -e 's/delayed_//g' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      "$model" > "$out/cells/$(basename "$model" .v)_$vt.v"
  done
done
if [ "$sequential" = kit ]; then
  # the same clock-to-output delay as the Liberty models
  sed -i -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.05) (\2, /' "$out"/cells/asap7sc7p5t_SEQ_*.v
fi
libraries=$(for file in "$out"/cells/*.v; do printf -- '-l %s ' "$file"; done)

iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/sim.vvp" flow/checks/scan_shift_tb.sv "$top_copy" "$bank_copy" \
  models/fakeram7_64x256.v models/fakeregfile_64x64.v $libraries > "$out/iverilog.log" 2>&1 \
  || fail "iverilog could not compile the bench (see $out/iverilog.log)"
compiled=$(date +%s)

timeout "$limit" vvp -n "$out/sim.vvp" +seed="$seed" +captures="$captures" +scan_en="$enable" > "$out/sim.log" 2>&1
status=$?
finished=$(date +%s)
[ $status -eq 124 ] && fail "simulation stopped after $limit s (see $out/sim.log)"
[ $status -eq 0 ] || fail "simulation ended with status $status (see $out/sim.log)"

grep '^scan_shift:' "$out/sim.log"
if [ "$enable" = random ]; then
  grep -qE '^scan_shift: scan_en changed [0-9]+ times in [0-9]+ frames' "$out/sim.log" \
    || fail "no report of the random scan_en changes in $out/sim.log"
fi
echo "scan_shift: run time $((finished - started)) s ($((compiled - started)) s to trace and compile)"
verdict=$(grep -E '^SCAN_SHIFT (PASS|FAIL)' "$out/sim.log" | tail -n 1)
case "$verdict" in
  "SCAN_SHIFT PASS"*) echo "scan_shift: PASS ${verdict#SCAN_SHIFT PASS }" ;;
  "SCAN_SHIFT FAIL"*) fail "${verdict#SCAN_SHIFT FAIL }" ;;
  *) fail "no verdict in $out/sim.log" ;;
esac
