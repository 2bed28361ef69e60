#!/usr/bin/env bash
# usage: tests/cases/spef_truncate.sh SPEF OUT [PERCENT]
# Keeps the header and the first PERCENT (default 50) of the nets of a SPEF,
# and cuts it just before the next *D_NET, so that the rest reads cleanly.
set -eu
nets=$(grep -c '^\*D_NET' "$1")
keep=$((nets * ${3:-50} / 100))
awk -v keep="$keep" '/^\*D_NET/ && ++count > keep { exit } { print }' "$1" > "$2"
echo "kept $keep of $nets nets"
