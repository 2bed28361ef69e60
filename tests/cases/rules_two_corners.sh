#!/usr/bin/env bash
# usage: tests/cases/rules_two_corners.sh RULES OUT
# Copies extraction rules with their one density model given again as a
# second, so that they hold two process corners.
set -eu
awk '
  /^DensityRate/ { print "DensityRate 2 0 1"; next }
  /^DensityModel/ { model = 1 }
  { print }
  model { body = body $0 "\n" }
  END { if (!model) { print "no DensityModel" > "/dev/stderr"; exit 1 }
        sub(/^DensityModel 0/, "DensityModel 1", body); printf "%s", body }' "$1" > "$2"
