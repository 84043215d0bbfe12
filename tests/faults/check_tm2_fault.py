#!/usr/bin/env python3
# TopMetal2 spacing fault test

import argparse
import importlib.util
import os
import re
import subprocess
import sys

import klayout.db as kdb

# Line pairs as (name, first line, second line), each line (x1, y1, x2, y2) in um on
# TopMetal2. Only "bad" breaks the rule: 6 um lines 4 um apart over 60 um.
PAIRS = [
    ("bad", (0, 0, 60, 6), (0, 10, 60, 16)),
    ("legal, 6 um lines 6 um apart over 60 um", (100, 0, 160, 6), (100, 12, 160, 18)),
    ("legal, 6 um lines exactly 5 um apart", (200, 0, 260, 6), (200, 11, 260, 17)),
    ("legal, side by side for exactly 50 um", (300, 0, 360, 6), (310, 10, 360, 14)),
    ("legal, 5 um lines 4 um apart", (400, 0, 460, 5), (400, 9, 460, 14)),
]


def write_case(path, layer, datatype):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_fault")
    index = layout.layer(layer, datatype)
    for _, first, second in PAIRS:
        for x1, y1, x2, y2 in (first, second):
            cell.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the case and the report")
    parser.add_argument("--check", required=True, help="the TopMetal2 check script")
    arguments = parser.parse_args()

    # Take TopMetal2's layer from the check itself, so both use the kit's layer properties
    specification = importlib.util.spec_from_file_location("check_tm2", arguments.check)
    check = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(check)
    properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                              "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    layer, datatype = check.topmetal2_layer(properties)

    # Write the case
    os.makedirs(arguments.out, exist_ok=True)
    gds = os.path.join(arguments.out, "tm2_fault.gds")
    report = os.path.join(arguments.out, "tm2_fault.rpt")
    write_case(gds, layer, datatype)
    print(f"check_tm2_fault: wrote {gds} with {len(PAIRS)} line pairs, one of them bad")

    # Run the check on it
    result = subprocess.run([sys.executable, arguments.check, "--gds", gds, "--report", report],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stdout.write(result.stderr)

    # Expect exit 1 and one violation, between the two bad lines
    boxes = []
    if os.path.exists(report):
        for line in open(report):
            found = re.match(r"\(([-\d.]+) ([-\d.]+)\) \(([-\d.]+) ([-\d.]+)\)", line)
            if found:
                boxes.append(tuple(float(value) for value in found.groups()))
    _, first, second = PAIRS[0]
    window = (min(first[0], second[0]), min(first[1], second[1]),
              max(first[2], second[2]), max(first[3], second[3]))
    inside = [box for box in boxes if box[0] >= window[0] and box[1] >= window[1]
              and box[2] <= window[2] and box[3] <= window[3]]
    if result.returncode == 1 and len(boxes) == 1 and len(inside) == 1:
        print("check_tm2_fault: PASS, the check failed on the bad pair alone")
        return
    print(f"check_tm2_fault: FAIL, exit {result.returncode}, {len(boxes)} violations, "
          f"{len(inside)} of them on the bad pair")
    sys.exit(1)


if __name__ == "__main__":
    main()
