#!/usr/bin/env bash
# usage: tests/cases/chains_cell_dropped.sh DESCRIPTION OUT [SEGMENT]
# Copies a chain description with the last cell of SEGMENT (default 0) left
# out and its count lowered to match, as a description older than its
# netlist would read.
set -eu
awk -v segment="${3:-0}" '
  NR == FNR {
    if ($1 == "segment") current = $2
    if (current == segment && $1 == "cell") last = FNR
    next
  }
  FNR == last { next }
  $1 == "segment" && $2 == segment { $NF = $NF - 1 }
  { print }
  END { if (!last) { print "segment " segment " not found" > "/dev/stderr"; exit 1 } }' "$1" "$1" > "$2"
