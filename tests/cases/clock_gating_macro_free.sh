#!/usr/bin/env bash
# usage: tests/cases/clock_gating_macro_free.sh OUT [RTL_FOLDER]
# Writes a copy of the RTL in which the read clock of the checkpoint
# register file is tied to clk, past its clock gate.
set -eu
mkdir -p "$1"
cp "${2:-rtl}"/*.sv "$1"
sed -i 's/\.rclk(read_clk)/.rclk(clk)/' "$1/prf_ckpt_ram.sv"
grep -q '\.rclk(clk)' "$1/prf_ckpt_ram.sv" || {
  echo "rclk connection not found in $1/prf_ckpt_ram.sv" >&2
  exit 1
}
