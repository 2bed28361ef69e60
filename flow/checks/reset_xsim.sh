#!/usr/bin/env bash
# usage: flow/checks/reset_xsim.sh [RTL_FOLDER]
set -u -o pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=build/checks/reset_xsim/$(basename "$rtl")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cells=$platform/verilog/stdcell
libs=$platform/lib/NLDM

fail() {
  echo "reset_xsim: FAIL $*"
  exit 1
}

# inputs
sources=$(ls "$rtl"/*.sv 2> /dev/null | sort)
[ -n "$sources" ] || fail "no RTL in $rtl"
[ -f "$rtl/prf_pkg.sv" ] || fail "no $rtl/prf_pkg.sv"
cell_models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v"
cell_libs="$libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $libs/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $libs/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz"
macro_libs="$libs/fakeram7_64x256.lib $libs/fakeregfile_64x64.lib"
for file in $cell_models $cell_libs $macro_libs models/fakeram7_64x256.v models/fakeregfile_64x64.v flow/checks/reset_xsim_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# Icarus 13 can't index the RTL's two-level packed arrays with variables, so
# Yosys elaborates the RTL first. Its if statements then become multiplexers,
# which pass an X select on where the RTL would take the else branch.
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $cell_libs $macro_libs; read_slang $(echo $sources); \
  hierarchy -top prf; proc; simplemap t:\$bwmux; write_verilog -noattr $out/prf.v" > /dev/null 2>&1 \
  || fail "yosys could not read $rtl (see $out/yosys.log)"

# the kit's cell models come in as libraries, so only the three cells used are compiled
libraries=$(for file in $cell_models; do printf -- '-l %s ' "$file"; done)
iverilog -g2012 -s reset_xsim_tb -o "$out/sim.vvp" "$rtl/prf_pkg.sv" flow/checks/reset_xsim_tb.sv "$out/prf.v" \
  models/fakeram7_64x256.v models/fakeregfile_64x64.v $libraries > "$out/iverilog.log" 2>&1 \
  || fail "iverilog could not compile the bench (see $out/iverilog.log)"

timeout 600 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || fail "simulation stopped (see $out/sim.log)"

grep '^reset_xsim:' "$out/sim.log"
verdict=$(grep -E '^RESET_XSIM (PASS|FAIL)' "$out/sim.log" | tail -n 1)
case "$verdict" in
  "RESET_XSIM PASS"*) echo "reset_xsim: PASS ${verdict#RESET_XSIM PASS } ($rtl)" ;;
  "RESET_XSIM FAIL"*) fail "${verdict#RESET_XSIM FAIL } ($rtl)" ;;
  *) fail "no verdict in $out/sim.log" ;;
esac
