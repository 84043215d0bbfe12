#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Rule TM2.bR of the kit, as the requirements state it
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"check_tm2: {message}")
    print("FAIL tm2_spacing: the check could not run")
    sys.exit(2)


def topmetal2_layer(properties_path):
    # Read the layer and datatype of TopMetal2 drawing from the kit's layer properties
    try:
        tree = ElementTree.parse(properties_path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {properties_path}: {error}")
    for entry in tree.iter("properties"):
        if (entry.findtext("name") or "").strip() == "TopMetal2.drawing":
            source = (entry.findtext("source") or "").split("@")[0].strip()
            layer, _, datatype = source.partition("/")
            if layer.isdigit() and datatype.isdigit():
                return int(layer), int(datatype)
    fail(f"{properties_path} has no TopMetal2.drawing layer")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell, needed only when the GDS has several")
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--report", help="file for the list of violations")
    parser.add_argument("--require-shapes", action="store_true",
                        help="fail when the layout has no TopMetal2 at all")
    arguments = parser.parse_args()

    layer, datatype = topmetal2_layer(arguments.layer_properties)
    print(f"check_tm2: TopMetal2 is {layer}/{datatype} in {arguments.layer_properties}")

    # Load the layout and pick its top cell
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        fail(f"cannot read {arguments.gds}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"{arguments.gds} has no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{arguments.gds} has {len(tops)} top cells "
                 f"({', '.join(cell.name for cell in tops)}), name one with --top")
        top = tops[0]
    if top.bbox().empty():
        fail(f"cell {top.name} of {arguments.gds} is empty")
    print(f"check_tm2: read {arguments.gds}, top cell {top.name}, "
          f"{top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")

    # Flatten TopMetal2 through the whole hierarchy
    dbu = layout.dbu
    index = layout.find_layer(layer, datatype)
    metal = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    print(f"check_tm2: {metal.count()} merged TopMetal2 polygons")
    if metal.is_empty():
        if arguments.require_shapes:
            print(f"FAIL tm2_spacing: {top.name} has no TopMetal2, but its grid must be there")
            sys.exit(1)
        print(f"PASS tm2_spacing: {top.name} has no TopMetal2, so no line is wider than {WIDE_UM:g} um")
        return

    # Keep the parts wider than 5 um: an opening by half the width removes every part of
    # exactly 5 um or less, so the test is strict as the rule states it.
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    print(f"check_tm2: {wide.count()} TopMetal2 parts wider than {WIDE_UM:g} um")

    # Measure every wide part against all TopMetal2, facing edges closer than 5 um that
    # overlap by more than 50 um. Shielding is off, because each wide part also lies in the
    # whole layer and its own edges there would hide every neighbour. Two wide lines are then
    # found once from each side, so each pair of edges is counted once.
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    pairs = wide.separation_check(metal, space, False, kdb.Metrics.Projection, None, run, None, False)
    found = {}
    for pair in pairs.each():
        key = tuple(sorted(tuple(sorted(((edge.x1, edge.y1), (edge.x2, edge.y2))))
                           for edge in (pair.first, pair.second)))
        box = pair.bbox()
        found[key] = (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
                      pair.distance() * dbu)
    violations = sorted(found.values())

    lines = [f"({x1:.3f} {y1:.3f}) ({x2:.3f} {y2:.3f}) space {space_um:.3f} um"
             for x1, y1, x2, y2, space_um in violations]
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"TopMetal2 spacing of {top.name} in {arguments.gds}\n")
            report.write(f"{len(violations)} violations\n")
            report.write("".join(line + "\n" for line in lines))
    if violations:
        print(f"FAIL tm2_spacing: {len(violations)} violation(s), a TopMetal2 line wider than "
              f"{WIDE_UM:g} um runs over {RUN_UM:g} um beside another closer than {SPACE_UM:g} um")
        for line in lines:
            print(f"check_tm2: violation {line}")
        sys.exit(1)
    print(f"PASS tm2_spacing: every TopMetal2 line wider than {WIDE_UM:g} um keeps "
          f"{SPACE_UM:g} um to lines beside it for over {RUN_UM:g} um")


if __name__ == "__main__":
    main()
