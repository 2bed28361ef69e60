#!/usr/bin/env bash
# usage: tests/cases/view_setup_moved.sh LIB OUT [PS]
# Copies a Liberty view with the first setup time of its first timed input
# moved by PS ps (default 30), as a view written in the wrong environment
# would have it.
set -eu
awk -v ps="${3:-30}" '
  /timing_type : setup_rising;/ && !done { armed = 1 }
  armed && /rise_constraint\(scalar\)/ { inside = 1 }
  inside && match($0, /values\("[-0-9.eE+]+"\)/) {
    value = substr($0, RSTART + 8, RLENGTH - 10)
    sub(/values\("[-0-9.eE+]+"\)/, sprintf("values(\"%.5f\")", value + ps))
    printf "setup moved from %s to %.5f ps\n", value, value + ps > "/dev/stderr"
    inside = 0; armed = 0; done = 1
  }
  { print }
  END { if (!done) { print "no setup time found" > "/dev/stderr"; exit 1 } }' "$1" > "$2"
