#!/usr/bin/env python3
# Layer comparison fault run

import argparse
import importlib.util
import os
import subprocess
import sys

import klayout.db as kdb

# The added shape, in um: small, away from every shape of its layer
SHAPE_WIDTH = 1.0
SHAPE_HEIGHT = 0.5
CLEARANCE = 2.0
STEP = 10.0


def say(message):
    print(f"gds_base_layer_fault: {message}", flush=True)


def pair_of(names, wanted):
    for pair, name in names.items():
        if name == wanted:
            return pair
    raise RuntimeError(f"the kit's layer map has no {wanted}")


def free_box(layout, top, index):
    # Walk the die from its lower left corner until the shape and its clearance touch nothing
    die = top.dbbox()
    y = die.bottom + CLEARANCE
    while y + SHAPE_HEIGHT + CLEARANCE < die.top:
        x = die.left + CLEARANCE
        while x + SHAPE_WIDTH + CLEARANCE < die.right:
            box = kdb.DBox(x, y, x + SHAPE_WIDTH, y + SHAPE_HEIGHT)
            search = box.enlarged(CLEARANCE, CLEARANCE).to_itype(layout.dbu)
            if top.begin_shapes_rec_touching(index, search).at_end():
                return box
            x += STEP
        y += STEP
    raise RuntimeError("no free place for the added shape")


def run_check(arguments, new, name):
    report = os.path.join(arguments.out, f"{name}.rpt")
    log = os.path.join(arguments.out, f"{name}.log")
    command = [sys.executable, arguments.check, "--old", arguments.gds, "--new", new, "--report", report]
    if arguments.top:
        command += ["--top", arguments.top]
    if os.path.exists(report):
        os.remove(report)
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    for number, line in enumerate(lines):
        if line.startswith(("PASS", "FAIL")):
            if "could not run" in line and number > 0:
                say(f"{name}: {lines[number - 1]}")
            say(f"{name}: {line}")
    summary = {}
    if os.path.exists(report):
        for line in open(report):
            key, colon, value = line.partition(": ")
            if colon and key in ("differing layers", "not allowed", "verdict"):
                summary[key] = value.strip()
        for line in open(report):
            if line.startswith(("differing layers", "not allowed")):
                say(f"{name}: report says {line.strip()}")
    return result.returncode, summary, report


def area_in_report(report, label):
    for line in open(report):
        if line.startswith(label + " "):
            return float(line[len(label):].split()[2])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="GDS to copy, read only")
    parser.add_argument("--top", help="top cell, needed only when the GDS has several")
    parser.add_argument("--out", required=True, help="folder for the copies, reports and logs")
    parser.add_argument("--check", required=True, help="the layer comparison script")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Take the layer names from the check itself
    specification = importlib.util.spec_from_file_location("gds_layer_diff", arguments.check)
    check = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(check)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")
    names = check.read_layer_names([os.path.join(kit, "sg13g2.lyp"), os.path.join(kit, "sg13g2.map")])

    # Read the source
    if not os.path.isfile(arguments.gds):
        print(f"gds_base_layer_fault: FAIL, {arguments.gds} is missing", flush=True)
        sys.exit(1)
    say(f"reading {arguments.gds}")
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top) if arguments.top else layout.top_cells()[0]
    misses = []

    # Add one shape to the top cell of each copy, a base layer that must fail and a metal
    # layer that the default allowed list lets through
    cases = [("base_layer", "GatPoly.drawing", 1), ("metal_layer", "Metal2.drawing", 0)]
    for name, layer_name, expected_exit in cases:
        pair = pair_of(names, layer_name)
        label = f"{layer_name} ({pair[0]}/{pair[1]})"
        index = layout.layer(pair[0], pair[1])
        box = free_box(layout, top, index)
        shape = top.shapes(index).insert(box)
        copy = os.path.join(arguments.out, f"{name}.gds")
        layout.write(copy)
        top.shapes(index).erase(shape)
        say(f"{name}: wrote {copy}, {SHAPE_WIDTH:g} x {SHAPE_HEIGHT:g} um of {label} at "
            f"({box.left:g}, {box.bottom:g}) in {top.name}")

        code, summary, report = run_check(arguments, copy, name)
        refused = label if expected_exit else "none"
        area = area_in_report(report, label) if os.path.exists(report) else None
        expected_area = SHAPE_WIDTH * SHAPE_HEIGHT
        if code == expected_exit and summary.get("differing layers") == label \
                and summary.get("not allowed") == refused \
                and area is not None and abs(area - expected_area) < 1e-6:
            say(f"{name}: as expected, exit {code}, only {label} differs by {area:g} um2")
            os.remove(copy)
        else:
            misses.append(name)
            say(f"{name}: MISS, exit {code} (expected {expected_exit}), differing "
                f"{summary.get('differing layers')}, not allowed {summary.get('not allowed')}, "
                f"area {area} um2 (expected {expected_area:g} on {label})")

    # Small layouts the check must refuse to compare
    small = kdb.Layout()
    first = small.create_cell("first")
    small.create_cell("second").shapes(small.layer(8, 0)).insert(kdb.Box(0, 0, 1000, 1000))
    first.shapes(small.layer(8, 0)).insert(kdb.Box(0, 0, 1000, 1000))
    two_tops = os.path.join(arguments.out, "two_tops.gds")
    small.write(two_tops)
    empty = kdb.Layout()
    empty.create_cell(top.name)
    no_shapes = os.path.join(arguments.out, "no_shapes.gds")
    empty.write(no_shapes)
    missing = os.path.join(arguments.out, "missing.gds")
    if os.path.exists(missing):
        os.remove(missing)
    refusals = [("two_tops", two_tops, "has no cell" if arguments.top else "top cells"),
                ("no_shapes", no_shapes, "holds no shapes"), ("missing", missing, "cannot read")]
    for name, path, reason in refusals:
        code, _, _ = run_check(arguments, path, name)
        log = open(os.path.join(arguments.out, f"{name}.log")).read()
        if code == 2 and reason in log and not os.path.exists(os.path.join(arguments.out, f"{name}.rpt")):
            say(f"{name}: as expected, exit 2 and no report")
        else:
            misses.append(name)
            say(f"{name}: MISS, exit {code}, expected 2 with '{reason}' and no report")

    if misses:
        print(f"gds_base_layer_fault: FAIL, missed {', '.join(misses)}", flush=True)
        sys.exit(1)
    print("gds_base_layer_fault: PASS, the base layer copy failed by name, the metal copy passed "
          "and the unreadable inputs were refused", flush=True)


if __name__ == "__main__":
    main()
