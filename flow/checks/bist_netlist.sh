#!/usr/bin/env bash
# usage: flow/checks/bist_netlist.sh TOP_NETLIST BANK_NETLIST
set -u -o pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "bist_netlist: FAIL $*"
  exit 1
}
source flow/checks/legal_netlists.sh || fail "missing flow/checks/legal_netlists.sh"

[ $# -eq 2 ] || fail "usage: flow/checks/bist_netlist.sh TOP_NETLIST BANK_NETLIST"
top_netlist=$1
bank_netlist=$2

starts=${STARTS:-ones 1 2}
faults=${FAULTS:-}
jobs=${JOBS:-3}
build_limit=${BUILD_LIMIT:-1800}
limit=${TIME_LIMIT:-120}
out=${OUT:-build/checks/bist_netlist}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# inputs
for tool in python3 verilator make c++ timeout awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
bench_files="rtl/prf_pkg.sv tb/prf_model.sv tb/prf_tb.sv flow/checks/bist_netlist_monitor.sv"
for file in "$top_netlist" "$bank_netlist" $bench_files designs/prf.json models/fakeram7_64x256.v \
  models/fakeregfile_64x64.v flow/checks/scan_shift_models.v flow/checks/scan_shift_peeks.py; do
  [ -f "$file" ] || fail "missing $file"
done
kit_models="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $kit_models; do
  [ -f "$file" ] || fail "missing $file"
done
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "JOBS must be a number, not $jobs"
[ -n "$starts" ] || fail "STARTS names no start"
for start in $starts; do
  [[ $start =~ ^(ones|[1-9][0-9]*)$ ]] || fail "STARTS takes ones or seeds from 1, not $start"
done

# the faulty run of the bench's list unless FAULTS names others
if [ -z "$faults" ]; then
  faults=$(python3 - designs/prf.json <<'PY'
import json, re, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    match = re.search(r"\+ram_fault=(\S+)", entry)
    if match and "+test=bist" in entry.split():
        print(match.group(1))
        break
PY
)
  [ -n "$faults" ] || fail "designs/prf.json has no +test=bist run with +ram_fault"
fi

# Macros are numbered as in the status word, checkpoint macro m of bank m/2
# for thread m mod 2 and the context macros as 8 and 9.
expected=$(python3 - "$faults" 2>&1 <<'PY'
import re, sys
mask = 0
for entry in sys.argv[1].split(","):
    fields = entry.split(":")
    context = re.search(r"u_ctx_ram([01])\b", fields[0])
    checkpoint = re.search(r"u_bank([0-3])\.u_ckpt_ram([01])\b", fields[0])
    if len(fields) != 4 or not (context or checkpoint):
        sys.exit(f"fault {entry} names no macro")
    macro = 8 + int(context.group(1)) if context else 2 * int(checkpoint.group(1)) + int(checkpoint.group(2))
    if mask >> macro & 1:
        sys.exit(f"fault {entry} names macro {macro} twice")
    mask |= 1 << macro
print(mask)
PY
) || fail "FAULTS=$faults: $expected"

rm -rf "$out"
mkdir -p "$out/cells" "$out/netlists" "$out/legal"
started=$(date +%s)

# netlists for simulation
legal_netlists bist_netlist "$top_netlist" "$bank_netlist" "$out/legal" "$out/legal.log"

# Fillers, taps and decaps have no pins, so they are left out of the copies.
# Verilator would otherwise read some 776,000 empty instances of the top.
python3 - "$top_copy" "$bank_copy" "$out/netlists" > "$out/netlists.log" 2>&1 <<'PY'
import collections, os, re, sys

PHYSICAL = re.compile(r"^ (FILLER|TAPCELL|DECAP)\S* \S+ \(\);\n")
INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \(", re.M)
WANTED = {
    "prf": ("prf_bank", {"u_bank0", "u_bank1", "u_bank2", "u_bank3"}, "fakeram7_64x256", ("u_ctx_ram0", "u_ctx_ram1")),
    "prf_bank": (None, set(), "fakeregfile_64x64", ("u_ckpt_ram0", "u_ckpt_ram1")),
}

problems = []
counts = {}
for path, module in zip(sys.argv[1:3], ("prf", "prf_bank")):
    lines = open(path).readlines()
    kept = [line for line in lines if not PHYSICAL.match(line)]
    text = "".join(kept)
    modules = re.findall(r"^module (\S+)", text, re.M)
    if modules != [module]:
        problems.append(f"{path} defines {modules or 'no module'}, {module} expected")
        continue
    masters = collections.Counter()
    names = collections.defaultdict(list)
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters[master] += 1
        names[master].append(name.strip().lstrip("\\"))
    block, blocks, macro, macros = WANTED[module]
    if block and sorted(names[block]) != sorted(blocks):
        problems.append(f"{module}: {block} instances {sorted(names[block])}, {sorted(blocks)} expected")
    found = sorted(names[macro])
    if len(found) != 2 or not all(any(part in name for name in found) for part in macros):
        problems.append(f"{module}: {macro} instances {found}, one for each of {', '.join(macros)} expected")
    cells = sum(count for master, count in masters.items() if master.endswith(("_R", "_L", "_SL")))
    counts[module] = (cells, len(lines) - len(kept))
    with open(os.path.join(sys.argv[3], f"{module}.v"), "w") as copy:
        copy.write(text)

for problem in problems:
    print(f"error: {problem}")
if problems:
    sys.exit(1)
print(f"{counts['prf'][0]} {counts['prf_bank'][0]} {counts['prf'][1] + counts['prf_bank'][1]}")
PY
if [ $? -ne 0 ]; then
  problem=$(grep -m1 '^error: ' "$out/netlists.log" | sed 's/^error: //')
  fail "${problem:-could not prepare the netlists} (see $out/netlists.log)"
fi
read -r top_cells bank_cells physical < <(tail -n 1 "$out/netlists.log")
[[ $top_cells =~ ^[0-9]+$ && $bank_cells =~ ^[0-9]+$ ]] || fail "unexpected output in $out/netlists.log"
echo "bist_netlist: netlists: $top_cells cells in the top, 4 x $bank_cells in the banks, 10 macros," \
  "$physical physical cells left out"

# The sequential models lose their 50 ps output delay here. Verilator makes a
# timed process of each delayed assignment, which gave three times the C++
# and four times the build time, and its scheduling does without the delay.
for model in $kit_models flow/checks/scan_shift_models.v; do
  for vt in R L SL; do
    sed -e '/^\s*\/\/ Timing/,/endspecify/d' -e 's/delayed_//g' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/assign #(`SCAN_CELL_DELAY) /assign /' "$model" > "$out/cells/$(basename "$model" .v)_$vt.v"
  done
done
grep -q 'SCAN_CELL_DELAY)' "$out"/cells/scan_shift_models_*.v && fail "output delays left in the sequential models"

# build
timeout "$build_limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MULTITOP -Wno-TIMESCALEMOD --top-module prf_tb --Mdir "$out/obj" -o bench --x-initial unique --x-assign unique \
  -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $bench_files "$out/netlists/prf.v" "$out/netlists/prf_bank.v" \
  models/fakeram7_64x256.v models/fakeregfile_64x64.v "$out"/cells/*.v > "$out/verilator.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the build stopped after $build_limit s (see $out/verilator.log)"
[ $status -eq 0 ] && [ -x "$out/obj/bench" ] || fail "verilator could not build the bench (see $out/verilator.log)"
built=$(date +%s)
echo "bist_netlist: built in $((built - started)) s with $jobs jobs, $(verilator --version)"

# runs
failures=()
runs=0
for fault in none "$faults"; do
  if [ "$fault" = none ]; then
    want=0
    plusargs=(+test=bist)
  else
    want=$expected
    plusargs=(+test=bist "+ram_fault=$fault")
  fi
  for start in $starts; do
    if [ "$start" = ones ]; then
      reset=(+verilator+rand+reset+1)
    else
      reset=(+verilator+rand+reset+2 "+verilator+seed+$start")
    fi
    name="faults $fault, start $start"
    log="$out/run.$([ "$fault" = none ] && echo pass || echo faults).$start.log"
    runs=$((runs + 1))
    run_started=$EPOCHREALTIME
    timeout "$limit" "$out/obj/bench" "${plusargs[@]}" +period_ns=1.25 "${reset[@]}" > "$log" 2>&1
    status=$?
    seconds=$(awk -v from="$run_started" -v to="$EPOCHREALTIME" 'BEGIN { print to - from }')
    if [ $status -eq 124 ]; then
      failures+=("$name: stopped after $limit s (see $log)")
      continue
    fi
    if [ $status -ne 0 ]; then
      failures+=("$name: ended with status $status (see $log)")
      continue
    fi

    response=$(grep -m1 -E '^bist_netlist: BIST response [0-9a-f]{8} after [0-9]+ cycles' "$log")
    report=$(grep -m1 -E '^bist_netlist: status [0-9a-f]{6},' "$log")
    bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    scan=$(grep -m1 -E '^bist_netlist: scan inputs not low in [0-9]+ of [0-9]+ cycles' "$log")
    if [ -z "$response" ] || [ -z "$report" ] || [ -z "$scan" ]; then
      failures+=("$name: no BIST response, status read or scan input count seen (see $log)")
      continue
    fi
    read -r word cycles <<< "$(echo "$response" | sed -E 's/.*response ([0-9a-f]{8}) after ([0-9]+) cycles.*/\1 \2/')"
    state=$(echo "$report" | sed -E 's/.*status ([0-9a-f]{6}),.*/\1/')
    failed=$((0x$state & 0x3ff))
    passed=$((0x$state >> 12 & 0x3ff))
    listed=$(echo "$report" | sed -E 's/.*failed (.*), passed.*/\1/')
    printf 'bist_netlist: %s: response %s after %s cycles, status %s (failed %s), %s, %.1f s\n' "$name" "$word" "$cycles" \
      "$state" "$listed" "${bench:-no bench verdict}" "$seconds"

    if [ "$failed" -ne "$want" ]; then
      failures+=("$name: fail bits $(printf %03x "$failed") ($listed), $(printf %03x "$want") expected")
    elif [ "$passed" -ne $((~want & 0x3ff)) ] || [ $((0x$state >> 10 & 3)) -ne 1 ]; then
      failures+=("$name: status $state, pass bits $(printf %03x $((~want & 0x3ff))) with done and not busy expected")
    elif [ "$((0x$word >> 24))" -ne $((0x80)) ] || [ $((0x$word & 0x3ff)) -ne "$want" ]; then
      failures+=("$name: BIST response $word")
    elif [[ ! $scan =~ " in 0 of " ]]; then
      failures+=("$name: ${scan#bist_netlist: }")
    elif [ "$cycles" -ne 649 ]; then
      failures+=("$name: BIST responded after $cycles cycles, the specification gives 649")
    elif [ "$bench" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
      failures+=("$name: $(grep -m1 '^BENCH FAIL' "$log" || echo 'no BENCH PASS') (see $log)")
    fi
  done
done
finished=$(date +%s)

echo "bist_netlist: run time $((finished - started)) s ($((built - started)) s to prepare and build)"
if [ ${#failures[@]} -gt 0 ]; then
  for failure in "${failures[@]}"; do
    echo "bist_netlist: error: $failure"
  done
  more=""
  [ ${#failures[@]} -gt 1 ] && more=" (and $((${#failures[@]} - 1)) more)"
  fail "${failures[0]}$more"
fi
echo "bist_netlist: PASS $runs runs, all ten macros pass without faults and exactly $listed fail with $faults"
