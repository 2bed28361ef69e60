#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/formal
proofs=(scan_en_sampling scan_frame_edges frame_rules)

for tool in sby yosys yices-smt2 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal: $tool not found" >&2
    exit 1
  fi
done

# mutants of the generator, one for each proof
# Every edit must match exactly once, so a change to the RTL stops the run
# instead of leaving a mutant that equals the design.
mutate() {
  local name=$1
  shift
  mkdir -p "$out/mutants/$name"
  python3 - "$root/rtl/prf_shift_clock_gen.sv" "$out/mutants/$name/prf_shift_clock_gen.sv" "$@" <<'PY'
import sys
source, target, *edits = sys.argv[1:]
text = open(source).read()
for old, new in zip(edits[::2], edits[1::2]):
    if text.count(old) != 1:
        sys.exit(f"formal: mutant edit matches {text.count(old)} times in {source}: {old!r}")
    text = text.replace(old, new)
open(target, "w").write(text)
PY
}

mutate scan_en_sampling \
  "  logic scan_request;
" \
  "  logic scan_request;
  logic scan_en_early;

  always_ff @(posedge test_clk)
    if (state == 3'd3)
      scan_en_early <= scan_en;
" \
  "scan_request <= scan_en & test_mode;" \
  "scan_request <= scan_en_early & test_mode;" || exit 1

mutate scan_frame_edges \
  "scan_frame <= frame_end;" \
  "scan_frame <= frame_end | state == 3'd0;" || exit 1

mutate frame_rules \
  "next_frame_kind = FRAME_BLANK;" \
  "next_frame_kind = FRAME_CAPTURE;" || exit 1

# proofs, covers and mutants
cd "$here"
failed=0
for proof in "${proofs[@]}"; do
  for task in proof reach mutant; do
    start=$(date +%s%N)
    sby -f -d "$out/${proof}_$task" "$proof.sby" "$task" > "$out/${proof}_$task.log" 2>&1
    status=$?
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/${proof}_$task.log" | tail -1)
    verdict=ok
    if [ $status -ne 0 ]; then
      verdict=FAILED
      failed=1
    fi
    printf '%-18s %-7s %-8s %3d.%03d s  %s\n' "$proof" "$task" "${result:-none}" \
      $((milliseconds / 1000)) $((milliseconds % 1000)) "$verdict"
  done
done

if [ $failed -ne 0 ]; then
  echo "formal: failed, logs in $out" >&2
  exit 1
fi
echo "formal: all proofs pass, all covers reached, all mutants fail"
