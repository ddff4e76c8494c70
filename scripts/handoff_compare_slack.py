#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="Compares the worst setup and hold slack of the read-back timing with the "
                                             "sign-off run's, for each mode and corner read back.")
parser.add_argument("readbacks", nargs="+", help="files of 'mode corner setup hold', in ns")
parser.add_argument("--report", required=True, help="the sign-off run's report.json")
parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
arguments = parser.parse_args()

with open(arguments.report) as stream:
    report = json.load(stream)
figures = report.get("figures", {})
items = {item["name"]: item for item in report.get("checks", {}).get("slack", {}).get("items", [])}


def signoff_slack(kind, mode, corner):
    name = f"{kind}_slack_{mode}_{corner}_ns"
    if name in figures:
        return float(figures[name])
    item = items.get(f"{kind}/{mode}/{corner}")
    if item is not None:
        number = re.search(r"-?\d+\.\d+", item.get("text", ""))
        if number:
            return float(number.group(0))
    return None


faults = []
print(f"{'mode':6s} {'corner':16s} {'check':6s} {'read back':>10s} {'sign-off':>10s} {'difference':>11s}")
for path in arguments.readbacks:
    try:
        with open(path) as stream:
            words = stream.read().split()
        mode, corner = words[0], words[1]
        measured = {"setup": float(words[2]), "hold": float(words[3])}
    except (OSError, IndexError, ValueError) as error:
        faults.append(f"{path}: no read-back slack ({error})")
        continue
    for kind, value in measured.items():
        reference = signoff_slack(kind, mode, corner)
        if reference is None:
            faults.append(f"{mode} {corner} {kind}: the sign-off report has no such figure")
            continue
        difference = value - reference
        print(f"{mode:6s} {corner:16s} {kind:6s} {value:10.4f} {reference:10.4f} {difference * 1000:+9.1f} ps")
        if abs(difference) > arguments.tolerance:
            faults.append(f"{mode} {corner} {kind} slack {value:.4f} ns against the sign-off run's {reference:.4f} ns")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(f"READBACK FAIL {len(faults)}")
print(f"READBACK PASS within {arguments.tolerance * 1000:g} ps")
