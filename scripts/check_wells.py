# Well rules on a whole GDS

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", help="layout to check")
parser.add_argument("--top", help="top cell of the layout")
parser.add_argument("--out", required=True, help="folder for the report and the log")
parser.add_argument("--threads", default="2")
parser.add_argument("--fault", action="store_true",
                    help="check a generated layout with two NWells 1.0 um apart instead")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

# Draw the fault: two unconnected NWells with 1.0 um of PWell between them, under the 1.8 um of NW.b1
if arguments.fault:
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wells_fault")
    nwell = layout.layer(31, 0)
    top.shapes(nwell).insert(db.DBox(0.0, 0.0, 10.0, 10.0))
    top.shapes(nwell).insert(db.DBox(11.0, 0.0, 21.0, 10.0))
    arguments.gds = os.path.join(arguments.out, "wells_fault.gds")
    arguments.top = "wells_fault"
    layout.write(arguments.gds)
    print(f"check_wells: fault layout {arguments.gds}, two NWells 1.0 um apart")

if not arguments.gds or not os.path.isfile(arguments.gds):
    print(f"FAIL wells: no layout at {arguments.gds}")
    sys.exit(1)

# Run the kit's deck with only the NWell and NBuLay tables
deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc")
report = os.path.join(arguments.out, f"{arguments.top}_wells.lyrdb")
log = os.path.join(arguments.out, f"{arguments.top}_wells.log")
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(arguments.gds)}",
           "-rd", f"report={report}", "-rd", f"topcell={arguments.top}", "-rd", f"top_cell={arguments.top}",
           "-rd", f"thr={arguments.threads}", "-rd", f"threads={arguments.threads}", "-rd", "run_mode=deep",
           "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_offgrid=true", "-rd", "no_angle=true",
           "-rd", "no_pin=true", "-rd", "no_forbidden=true", "-rd", "tables=nwell nbulay"]
print(f"check_wells: {arguments.gds}, top cell {arguments.top}, log {log}")
with open(log, "w") as output:
    status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
if status != 0 or not os.path.isfile(report):
    print(f"FAIL wells: the deck did not finish (exit {status}), see {log}")
    sys.exit(1)

# Count the markers by rule
counts = {}
root = ElementTree.parse(report).getroot()
for item in root.find("items").findall("item"):
    rule = item.find("category").text.strip("'")
    counts[rule] = counts.get(rule, 0) + 1
if counts:
    listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
    print(f"FAIL wells: {sum(counts.values())} markers ({listed}), see {report}")
    sys.exit(1)
print(f"PASS wells: the kit's NWell and NBuLay rules find nothing in {arguments.top}")
