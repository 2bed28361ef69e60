#!/usr/bin/env bash
# usage: tests/cases/bank_clock_cut.sh BANK_NETLIST OUT
# Ties every cell input of a bank netlist that its clk port drives to 0, so
# that clk reaches no cell inside the bank.
set -eu
sed -e 's/(\.\([A-Za-z0-9_]*\)(clk)/(.\1(1'"'"'b0)/' "$1" > "$2"
count=$(grep -c "(1'b0)," "$2" || true)
left=$(grep -c '(clk)' "$2" || true)
[ "$count" -ge 1 ] && [ "$left" -eq 0 ] || { echo "tied $count clock inputs, $left left"; exit 1; }
echo "tied $count clock inputs to 0"
