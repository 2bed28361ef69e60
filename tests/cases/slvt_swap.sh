#!/usr/bin/env bash
# usage: tests/cases/slvt_swap.sh NETLIST OUT [EVERY]
# Swaps every EVERY-th RVT or LVT cell (default every third) of a netlist
# to its SLVT twin, which has the same name apart from the suffix.
set -eu
awk -v every="${3:-3}" '
  $1 ~ /_ASAP7_75t_[RL]$/ && /\(/ {
    if (++count % every == 0) {
      sub(/_ASAP7_75t_[RL]$/, "_ASAP7_75t_SL", $1)
    }
  }
  { print }' "$1" > "$2"
