#!/usr/bin/env python3
"""Writes the design file of the patched copy, with its sources, bench and model moved into the copy."""
import json
import sys

design_path, copy_root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))


def moved(path):
    return f"{copy_root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=1)
print()
