#!/usr/bin/env bash
# usage: tests/cases/lef_no_supply.sh LEF OUT [NET]
# Copies an abstract without the supply pin NET (default VDD), as
# write_abstract_lef leaves it out of a block whose net has no block pins.
set -eu
net=${3:-VDD}
awk -v net="$net" '
  $1 == "PIN" && $2 == net { skip = 1; dropped = 1 }
  !skip { print }
  skip && $1 == "END" && $2 == net { skip = 0 }
  END { if (!dropped) { print "pin " net " not found" > "/dev/stderr"; exit 1 } }' "$1" > "$2"
