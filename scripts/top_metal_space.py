"""TopMetal2 lines of a GDS that are both wider than 5.0 um and closer than 5.0 um over a parallel run of more than
50.0 um, by the own rule scripts/top_metal_wide_pairs.drc.

The kit's rule TM2.bR asks 5.0 um beside a TopMetal2 line wider than 5.0 um over such a run. The sign-off run's deck
holds it as the kit codes it, from every TopMetal2 line to the wide ones, and that finds no pair of which both lines
are wide; this check holds the layout to the rule for such pairs. Fails on any marker, and also when KLayout fails,
writes no report, or the report lacks the rule or holds an item that cannot be read.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

RULE = "wide_pair"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--topcell", required=True)
parser.add_argument("--run-dir", required=True)
parser.add_argument("--report", required=True, help="the markers, one a line, and the count")
arguments = parser.parse_args()
# KLayout takes a relative path from elsewhere than the working folder
arguments.gds = os.path.abspath(arguments.gds)
arguments.run_dir = os.path.abspath(arguments.run_dir)

if not os.path.isfile(arguments.gds):
    sys.exit(f"FAIL no GDS at {arguments.gds}")
rules = os.path.join(os.path.dirname(os.path.abspath(__file__)), "top_metal_wide_pairs.drc")
os.makedirs(arguments.run_dir, exist_ok=True)
results = os.path.join(arguments.run_dir, "wide_pairs.lyrdb")
if os.path.exists(results):
    os.remove(results)
log = os.path.join(arguments.run_dir, "wide_pairs.log")
with open(log, "w") as stream:
    status = subprocess.run(["klayout", "-b", "-r", rules, "-rd", f"input={arguments.gds}", "-rd",
                             f"topcell={arguments.topcell}", "-rd", f"report={results}"],
                            stdout=stream, stderr=subprocess.STDOUT).returncode
if status != 0 or not os.path.isfile(results):
    sys.exit(f"FAIL KLayout ended with exit {status} and {'a' if os.path.isfile(results) else 'no'} report (see {log})")

root = ET.parse(results).getroot()
categories = [category.findtext("name") for category in root.iter("category")]
if RULE not in categories:
    sys.exit(f"FAIL {results} has no category {RULE}, only {', '.join(categories) or 'none'}")
number = r"-?\d+(?:\.\d+)?"
markers = []
for item in root.find("items"):
    category = item.findtext("category", "").strip("'")
    if category != RULE:
        sys.exit(f"FAIL an item of category {category!r} in {results}")
    values = [value.text or "" for value in item.iter("value")]
    coordinates = [float(value) for text in values for value in re.findall(number, text)]
    if len(values) != 1 or not re.fullmatch(r"edge-pair: \(.*\)", values[0]) or len(coordinates) != 8:
        sys.exit(f"FAIL an item that cannot be read: {values}")
    xs, ys = coordinates[0::2], coordinates[1::2]
    markers.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, max(xs) - min(xs), max(ys) - min(ys)))

lines = [f"TM2.bR between wide lines at ({x:.2f}, {y:.2f}), {width:.2f} by {height:.2f} um"
         for x, y, width, height in sorted(markers)]
lines.append(f"TM2.bR between wide lines: {len(markers)} markers in {arguments.topcell}")
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[:20] + lines[-1:] if len(lines) > 21 else lines))
if markers:
    sys.exit(f"FAIL {len(markers)} markers")
print("PASS no pair of wide TopMetal2 lines closer than 5.0 um")
