#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs is unchanged.

The stamp holds a sha256 over the command line, the named environment
variables and the content of every input file. File dates play no part.
"""

import argparse
import hashlib
import os
import pathlib
import subprocess
import sys
import time


def digest(command, inputs, names):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for path in inputs:
        content = pathlib.Path(path).read_bytes()
        total.update(path.encode() + b"\0" + hashlib.sha256(content).digest())
    for name in names:
        total.update(f"{name}={os.environ.get(name, '')}\0".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log")
    argv = sys.argv[1:]
    if "--" not in argv:
        parser.error("the command follows --")
    split = argv.index("--")
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        parser.error("no command")

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stage: missing input {' '.join(missing)}")

    stamp = pathlib.Path(args.stamp)
    name = stamp.stem
    value = digest(command, args.inputs, args.env)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if stamp.exists() and stamp.read_text().strip() == value and outputs_present:
        print(f"stage {name}: inputs unchanged")
        return 0

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    print(f"stage {name}: running {' '.join(command)}", flush=True)
    start = time.monotonic()
    log = None
    if args.log:
        pathlib.Path(args.log).parent.mkdir(parents=True, exist_ok=True)
        log = open(args.log, "w")
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        sys.stdout.write(line)
        if log:
            log.write(line)
    status = process.wait()
    if log:
        log.close()
    if status != 0:
        print(f"stage {name}: failed with status {status}", file=sys.stderr)
        return status

    absent = [path for path in args.outputs if not os.path.exists(path)]
    if absent:
        print(f"stage {name}: did not write {' '.join(absent)}", file=sys.stderr)
        return 1
    stamp.write_text(value + "\n")
    print(f"stage {name}: done in {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
