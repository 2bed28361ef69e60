#!/usr/bin/env bash
# usage: tests/cases/gate_clock_tied.sh NETLIST OUT [GATE]
# Ties the CLK pin of the GATE-th clock gate (ICG cell, default the first) of
# a netlist low, so that the registers behind that gate have no clock.
set -eu
awk -v gate="${3:-1}" '
  $1 ~ /^ICG/ && /\(/ {
    inside = (++count == gate)
    name = $2
  }
  inside && /\.CLK\(/ {
    if (sub(/\.CLK\([^()]*\)/, ".CLK(1'"'"'b0)") == 1) {
      print "CLK of " name " tied low" > "/dev/stderr"
      tied = 1
    }
    inside = 0
  }
  { print }
  END {
    if (!tied) {
      print "clock gate " gate " not found" > "/dev/stderr"
      exit 1
    }
  }' "$1" > "$2"
