#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="Lists each hand-off file with its size, checksum and the commit it came from.")
parser.add_argument("files", nargs="+")
parser.add_argument("--source", required=True, help="checkout whose commit built the layout and ran the sign-off")
parser.add_argument("--copied", action="append", default=[], help="VIEW=FILE for a view copied from this checkout")
parser.add_argument("--written", action="append", default=[], help="a view that this checkout's scripts wrote from the layout")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def commit_of(folder, paths=None):
    def git(*words):
        result = subprocess.run(["git", "-C", folder, *words], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{folder}: git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout.strip()
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no", *(["--"] + paths if paths else []))
    return commit + (" with local changes" if changed else "")


layout_commit = commit_of(arguments.source)
copied = dict(entry.split("=", 1) for entry in arguments.copied)
rows = []
for path in arguments.files:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"missing or empty view {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if path in copied:
        commit = commit_of(".", [copied[path]])
    elif path in arguments.written:
        commit = f"{layout_commit}, written at {commit_of('.')}"
    else:
        commit = layout_commit
    rows.append((os.path.basename(path), os.path.getsize(path), digest.hexdigest(), commit))

width = max(len(row[0]) for row in rows)
with open(arguments.output, "w") as stream:
    stream.write(f"# yildun hand-off views, written {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC\n")
    stream.write(f"# layout, netlist and parasitics from the checkout {os.path.realpath(arguments.source)}; "
                 f"constraints and the scripts that wrote the abstract and models from {os.path.realpath('.')}\n")
    stream.write(f"# {'file':{width - 2}s}  {'bytes':>11s}  {'sha256':64s}  commit\n")
    for name, size, digest, commit in rows:
        stream.write(f"{name:{width}s}  {size:11d}  {digest}  {commit}\n")
