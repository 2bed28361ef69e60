#!/usr/bin/env bash
# usage: tests/cases/ir_table_scaled.sh VOLTAGES OUT NET [FACTOR]
# Copies a node voltage table of sign-off's ir check with every node's drop
# scaled by FACTOR (default 0.9), as a table of another run would read.
set -eu
awk -F, -v OFS=, -v net="$3" -v factor="${4:-0.9}" '
  NR == 1 { print; next }
  { $6 = sprintf("%.6f", net == "VDD" ? 0.7 - factor * (0.7 - $6) : factor * $6); print }' "$1" > "$2"
