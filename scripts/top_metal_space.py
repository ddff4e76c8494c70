"""TopMetal2 wide-line spacing of a GDS: the kit's TopMetal2 rule table, run with its recommended rules, and the
markers of rule TM2.bR (5.0 um beside a line wider than 5.0 um over a parallel run of more than 50.0 um) counted.

The sign-off command's deck leaves the recommended rules out, so this check holds the layout to TM2.bR; the table's
other rules are the sign-off run's. The kit's TM2.bR measures from every TopMetal2 line to the wide ones and finds no
pair of which both lines are wide, so the own rule scripts/top_metal_wide_pairs.drc runs beside it. Fails on any
marker of either, and also when a run fails, writes no report, or a report lacks its rule or holds an item that
cannot be read.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

RULE = "TM2.bR"
TABLE = "topmetal2"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--topcell", required=True)
parser.add_argument("--run-dir", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report", required=True, help="the markers, one a line, and the count")
arguments = parser.parse_args()
# KLayout takes a relative path from elsewhere than the working folder
arguments.gds = os.path.abspath(arguments.gds)
arguments.run_dir = os.path.abspath(arguments.run_dir)

if not os.path.isfile(arguments.gds):
    sys.exit(f"FAIL no GDS at {arguments.gds}")
deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
if not os.path.isfile(deck):
    sys.exit(f"FAIL no rule deck runner at {deck}")

os.makedirs(arguments.run_dir, exist_ok=True)
for name in os.listdir(arguments.run_dir):
    if name.endswith(".lyrdb"):
        os.remove(os.path.join(arguments.run_dir, name))
log = os.path.join(arguments.run_dir, "run_drc.log")
with open(log, "w") as stream:
    status = subprocess.run([sys.executable, deck, f"--path={arguments.gds}", f"--topcell={arguments.topcell}",
                             f"--table={TABLE}", f"--run_dir={arguments.run_dir}", f"--mp={arguments.threads}"],
                            stdout=stream, stderr=subprocess.STDOUT).returncode
with open(log) as stream:
    text = stream.read()
# the runner ends with 1 where it found markers of any rule, and says so
if status not in (0, 1) or (status == 1 and "Violations were detected" not in text):
    sys.exit(f"FAIL the kit's deck ended with exit {status} (see {log})")
if "RECOMMENDED enabled: true" not in text:
    for name in os.listdir(arguments.run_dir):
        if name.endswith(f"_{TABLE}.log"):
            with open(os.path.join(arguments.run_dir, name)) as deck_log:
                text += deck_log.read()
if "RECOMMENDED enabled: true" not in text:
    sys.exit(f"FAIL the deck's log does not say that its recommended rules ran (see {log})")

def markers_of(path, rule):
    """the centre and size of each marker of rule in a KLayout report"""
    root = ET.parse(path).getroot()
    categories = [category.findtext("name") for category in root.iter("category")]
    if rule not in categories:
        sys.exit(f"FAIL {path} has no category {rule}, only {', '.join(categories) or 'none'}")
    number = r"-?\d+(?:\.\d+)?"
    found = []
    for item in root.find("items"):
        if item.findtext("category", "").strip("'") != rule:
            continue
        values = [value.text or "" for value in item.iter("value")]
        coordinates = [float(value) for text in values for value in re.findall(number, text)]
        if not values or not re.fullmatch(r"edge-pair: \(.*\)", values[0]) or len(coordinates) < 4 or len(coordinates) % 2:
            sys.exit(f"FAIL a {rule} item that cannot be read: {values}")
        xs, ys = coordinates[0::2], coordinates[1::2]
        found.append((rule, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, max(xs) - min(xs), max(ys) - min(ys)))
    return found


reports = [name for name in os.listdir(arguments.run_dir) if name.endswith(f"_{TABLE}.lyrdb")]
if len(reports) != 1:
    sys.exit(f"FAIL {len(reports)} reports of table {TABLE} in {arguments.run_dir}, not one")
markers = markers_of(os.path.join(arguments.run_dir, reports[0]), RULE)

# the own rule for pairs of wide lines
own = os.path.join(os.path.dirname(os.path.abspath(__file__)), "top_metal_wide_pairs.drc")
own_report = os.path.join(arguments.run_dir, "wide_pairs.lyrdb")
if os.path.exists(own_report):
    os.remove(own_report)
with open(os.path.join(arguments.run_dir, "wide_pairs.log"), "w") as stream:
    status = subprocess.run(["klayout", "-b", "-r", own, "-rd", f"input={arguments.gds}", "-rd",
                             f"topcell={arguments.topcell}", "-rd", f"report={own_report}"],
                            stdout=stream, stderr=subprocess.STDOUT).returncode
if status != 0 or not os.path.isfile(own_report):
    sys.exit(f"FAIL the own rule ended with exit {status} and {'a' if os.path.isfile(own_report) else 'no'} report")
markers += markers_of(own_report, "wide_pair")

lines = [f"{rule} at ({x:.2f}, {y:.2f}), {width:.2f} by {height:.2f} um" for rule, x, y, width, height in sorted(markers)]
lines.append(f"{RULE}: {sum(marker[0] == RULE for marker in markers)} markers, wide_pair: "
             f"{sum(marker[0] == 'wide_pair' for marker in markers)} markers in {arguments.topcell}")
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[:20] + lines[-1:] if len(lines) > 21 else lines))
if markers:
    sys.exit(f"FAIL {len(markers)} markers")
print(f"PASS no marker of {RULE} or wide_pair")
