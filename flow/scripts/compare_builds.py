#!/usr/bin/env python3
"""Compare two build folders stage by stage, by the DEF, netlist and SPEF.

Each stage's database is written out as DEF and Verilog by openroad, and
the SPEF files that the stages extract are read as they are. A stage
differs when any of these differs after the SPEF's date line is set aside.
The exit status is 1 when a stage differs or a file is missing on one side.
"""

import argparse
import concurrent.futures
import difflib
import hashlib
import os
import pathlib
import subprocess
import sys
import tempfile

STAGES = ["scan", "floorplan", "pins", "macros", "tap", "pdn", "global_place", "resize",
          "placed", "cts", "stitch", "global_route", "detailed_route", "eco", "fill", "final"]

# files written beside a stage's database, by the stage that writes them
SIDE_FILES = {
    "synth": ["1_synth.v"],
    "stitch": ["scan_chains.txt"],
    "detailed_route": ["detailed_route.spef"],
    "eco": ["eco.spef"],
    "final": ["final.spef", "final.v"],
}

WRITE = """read_db {odb}
write_def {out}.def
write_verilog {out}.v
"""


def normalized(path):
    lines = []
    with open(path, errors="replace") as text:
        for line in text:
            if line.startswith("*DATE"):
                continue
            lines.append(line)
    return lines


def write_views(odb, out):
    script = out + ".tcl"
    pathlib.Path(script).write_text(WRITE.format(odb=odb, out=out))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(out + ".def") or not os.path.exists(out + ".v"):
        raise RuntimeError(f"openroad could not write {odb}:\n{result.stdout[-2000:]}")
    return [out + ".def", out + ".v"]


def first_difference(left, right):
    for line in difflib.unified_diff(normalized(left), normalized(right), n=0, lineterm=""):
        if line.startswith(("+", "-")) and not line.startswith(("+++", "---")):
            return line.rstrip()[:200]
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="one build folder")
    parser.add_argument("second", help="the other build folder")
    parser.add_argument("--levels", nargs="*", default=["prf_bank", "prf"])
    parser.add_argument("--stages", nargs="*", default=["synth"] + STAGES)
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()

    work = tempfile.mkdtemp(prefix="compare_builds_")
    jobs = {}
    missing = []
    plan = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for level in args.levels:
            for stage in args.stages:
                files = {}
                for side, build in (("first", args.first), ("second", args.second)):
                    folder = pathlib.Path(build) / level
                    names = list(SIDE_FILES.get(stage, []))
                    paths = [str(folder / name) for name in names]
                    odb = folder / f"{stage}.odb"
                    if stage != "synth":
                        if odb.exists():
                            os.makedirs(os.path.join(work, side), exist_ok=True)
                            out = os.path.join(work, side, f"{level}_{stage}")
                            jobs[(level, stage, side)] = pool.submit(write_views, str(odb), out)
                        else:
                            missing.append(str(odb))
                    for path in paths:
                        if not os.path.exists(path):
                            missing.append(path)
                    files[side] = [path for path in paths if os.path.exists(path)]
                plan.append((level, stage, files))

        differing = 0
        for level, stage, files in plan:
            first = list(files["first"])
            second = list(files["second"])
            for side, target in (("first", first), ("second", second)):
                if (level, stage, side) in jobs:
                    target.extend(jobs[(level, stage, side)].result())
            if not first and not second:
                continue
            notes = []
            for left, right in zip(sorted(first, key=os.path.basename), sorted(second, key=os.path.basename)):
                same = hashlib.sha256("".join(normalized(left)).encode()).digest() == \
                    hashlib.sha256("".join(normalized(right)).encode()).digest()
                if not same:
                    suffix = os.path.basename(left).rsplit(".", 1)[-1]
                    notes.append(f"{suffix}: {first_difference(left, right)}")
            if len(first) != len(second):
                notes.append("files on one side only")
            status = "differs" if notes else "same"
            differing += bool(notes)
            print(f"{level:9} {stage:15} {status}")
            for note in notes:
                print(f"    {note}")

    for path in missing:
        print(f"missing: {path}")
    print(f"compare_builds: {differing} stages differ, {len(missing)} files missing")
    return 1 if differing or missing else 0


if __name__ == "__main__":
    sys.exit(main())
