#!/usr/bin/env python3
"""Print the SDC files that a sign-off configuration reads in one mode, one a line.

usage: flow/scripts/mode_sdc.py CONFIG MODE

The project's own timing and power checks read a mode's constraints as
sign-off does, from the [[mode]] entry of the level's configuration. A
configuration without that mode, or a mode without SDC files, stops it.
"""

import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mode_sdc.py CONFIG MODE")
    config, mode = sys.argv[1:]
    with open(config, "rb") as stream:
        modes = tomllib.load(stream).get("mode", [])
    found = [entry for entry in modes if entry.get("name") == mode]
    if len(found) != 1:
        sys.exit(f"mode_sdc: {config} has {len(found)} modes named {mode}, not 1")
    files = found[0].get("sdc", [])
    if not files:
        sys.exit(f"mode_sdc: mode {mode} of {config} names no SDC")
    print("\n".join(files))


if __name__ == "__main__":
    main()
