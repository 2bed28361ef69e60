#!/usr/bin/env bash
# usage: tests/cases/netlist_macro_renamed.sh NETLIST OUT
# Gives the second context macro of a top netlist a cell name that no library
# holds, so that it links as an empty box without a clock pin.
set -eu
sed -e 's/^ *fakeram7_64x256 \(\\u_swap_engine\/u_ctx_ram1\/u_macro \)/ fakeram7_64x256_renamed \1/' "$1" > "$2"
count=$(grep -c '^ *fakeram7_64x256_renamed ' "$2")
[ "$count" -eq 1 ] || { echo "renamed $count macros, not 1"; exit 1; }
echo "renamed u_swap_engine/u_ctx_ram1/u_macro"
