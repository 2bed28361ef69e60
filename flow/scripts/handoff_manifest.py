#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the hand-off folder")
    parser.add_argument("inputs", help="the final files' sha256 list")
    parser.add_argument("manifest")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
        modified = sum(1 for line in changes if not line.startswith("??"))
        untracked = len(changes) - modified

        sources = []
        with open(args.inputs) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split(None, 1)
                if len(words) != 2 or len(words[0]) != 64:
                    raise ValueError(f"{args.inputs} line {number} not understood: {line.strip()}")
                path = words[1].strip()
                if sha256(path) != words[0]:
                    raise ValueError(f"{path} changed since the hand-off read it")
                sources.append((words[0], os.path.getsize(path), path))

        views = []
        manifest = os.path.abspath(args.manifest)
        for root, folders, files in os.walk(args.folder):
            folders.sort()
            for name in sorted(files):
                path = os.path.join(root, name)
                if os.path.abspath(path) == manifest:
                    continue
                views.append((sha256(path), os.path.getsize(path), os.path.relpath(path, args.folder)))
        if not views:
            raise ValueError(f"{args.folder} holds no view")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"handoff_manifest: FAIL {error}")
        return 1

    state = "clean" if not changes else f"dirty, {modified} tracked files changed and {untracked} untracked"
    with open(args.manifest, "w") as stream:
        stream.write("Hand-off views of prf and prf_bank\n\n")
        stream.write(f"commit {commit}\n")
        stream.write(f"tree {state}\n\n")
        stream.write("final files read, sha256, bytes, path\n")
        for digest, size, path in sources:
            stream.write(f"{digest}  {size:>12}  {path}\n")
        stream.write("\nviews written, sha256, bytes, path in the hand-off folder\n")
        for digest, size, path in views:
            stream.write(f"{digest}  {size:>12}  {path}\n")
    print(f"handoff_manifest: {len(views)} views from {len(sources)} final files, commit {commit[:12]}, tree {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
