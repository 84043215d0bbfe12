#!/usr/bin/env python3
# Pin coordinate tables

import argparse
import hashlib
import os
import re
import sys
import textwrap

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"pin table: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


# Turn a point by a DEF orientation about the origin
def orient_point(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orientation]


def orient_rect(rect, orientation, origin):
    (x1, y1), (x2, y2) = orient_point(rect[0], rect[1], orientation), orient_point(rect[2], rect[3], orientation)
    return (origin[0] + min(x1, x2), origin[1] + min(y1, y2), origin[0] + max(x1, x2), origin[1] + max(y1, y2))


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


# Read the die, the pins and the instances of named masters from a DEF
def read_def(path, masters=()):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    print(f"pin table: reading {path}")
    with open(path) as file:
        text = file.read()

    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (design and units and die):
        fail(f"{path} lacks DESIGN, UNITS or a rectangular DIEAREA")
    scale = int(units.group(1))
    die = tuple(int(value) for value in die.groups())

    count, body = section(text, "PINS", path)
    pins = [parse_pin(statement, path) for statement in split_statements(body)]
    if len(pins) != count:
        fail(f"{path} declares {count} pins and holds {len(pins)}")

    instances = []
    if masters:
        _, body = section(text, "COMPONENTS", path)
        for statement in split_statements(body):
            tokens = statement.split()
            if len(tokens) < 3 or tokens[0] != "-" or tokens[2] not in masters:
                continue
            place = re.search(r"\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if not place or place.group(4) not in ORIENTATIONS:
                fail(f"{path}: instance {tokens[1]} has no placement")
            instances.append({"name": tokens[1], "master": tokens[2],
                              "origin": (int(place.group(2)), int(place.group(3))),
                              "orientation": place.group(4)})

    print(f"pin table: {design.group(1)}, {len(pins)} pins, {len(instances)} instances of {' '.join(masters) or 'no master'}")
    return {"design": design.group(1), "scale": scale, "die": die, "pins": pins, "instances": instances,
            "path": path, "digest": digest(path)}


def split_statements(body):
    statements = [statement.strip() for statement in body.split(";")]
    return [statement for statement in statements if statement]


# One pin: its direction, use, and each shape placed in die coordinates
def parse_pin(statement, path):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{path}: cannot read the pin statement '{statement[:60]}'")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            fail(f"{path}: pin {pin['name']}: unexpected '{token}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "origin": None, "orientation": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None, "orientation": None}
                pin["ports"].append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            numbers = [tokens[index + offset] for offset in (1, 2, 5, 6)]
            if tokens[index] != "(" or tokens[index + 4] != "(":
                fail(f"{path}: pin {pin['name']}: cannot read the shape on {layer}")
            port["shapes"].append((layer, tuple(int(number) for number in numbers)))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None or tokens[index] != "(":
                fail(f"{path}: pin {pin['name']}: placement without a shape")
            port["origin"] = (int(tokens[index + 1]), int(tokens[index + 2]))
            port["orientation"] = tokens[index + 4]
            if port["orientation"] not in ORIENTATIONS:
                fail(f"{path}: pin {pin['name']}: unknown orientation {port['orientation']}")
            index += 5
        else:
            fail(f"{path}: pin {pin['name']}: the keyword {keyword} is not read by this script")

    if not pin["ports"]:
        fail(f"{path}: pin {pin['name']} has no shape")
    pin["shapes"] = []
    for port in pin["ports"]:
        if port["origin"] is None:
            fail(f"{path}: pin {pin['name']} is not placed")
        for layer, rect in port["shapes"]:
            pin["shapes"].append((layer, orient_rect(rect, port["orientation"], port["origin"])))
    return pin


# The edge that a signal pin's shape touches
def pin_edge(rect, die, name):
    x1, y1, x2, y2 = rect
    touches = [edge for edge, hit in (("west", x1 == die[0]), ("east", x2 == die[2]),
                                      ("south", y1 == die[1]), ("north", y2 == die[3])) if hit]
    if len(touches) != 1:
        fail(f"pin {name} touches {len(touches)} edges of the die")
    return touches[0]


def bus_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def microns(value, scale):
    return f"{value / scale:.3f}"


# Signal pins, grouped by edge and in order along it
def signal_rows(layout):
    rows = []
    for pin in layout["pins"]:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes, one is expected")
        layer, rect = pin["shapes"][0]
        edge = pin_edge(rect, layout["die"], pin["name"])
        rows.append({"name": pin["name"], "direction": pin["direction"].lower(), "edge": edge, "layer": layer,
                     "x": (rect[0] + rect[2]) / 2, "y": (rect[1] + rect[3]) / 2,
                     "width": rect[2] - rect[0], "height": rect[3] - rect[1]})
    edge_rank = {"north": 0, "south": 1, "west": 2, "east": 3}
    rows.sort(key=lambda row: (edge_rank[row["edge"]], row["x"] if row["edge"] in ("north", "south") else row["y"]))
    order = {}
    for row in rows:
        order[row["edge"]] = order.get(row["edge"], 0) + 1
        row["order"] = order[row["edge"]]
    return rows


def edge_summary(rows, scale):
    lines = []
    for edge in ("north", "south", "west", "east"):
        members = [row for row in rows if row["edge"] == edge]
        if not members:
            continue
        along = "x" if edge in ("north", "south") else "y"
        positions = [row[along] for row in members]
        steps = sorted({round(b - a) for a, b in zip(positions, positions[1:])})
        layers = sorted({row["layer"] for row in members})
        shapes = sorted({(row["width"], row["height"]) for row in members})
        lines.append([edge, str(len(members)), ", ".join(layers),
                      f"{microns(positions[0], scale)} to {microns(positions[-1], scale)}",
                      ", ".join(microns(step, scale) for step in steps[:4]) + (" and more" if len(steps) > 4 else ""),
                      ", ".join(f"{microns(w, scale)} x {microns(h, scale)}" for w, h in shapes)])
    return lines


# Supply pins: each net's long shapes (straps), by layer
def supply_rows(layout):
    scale = layout["scale"]
    die = layout["die"]
    rows = []
    for pin in layout["pins"]:
        if not (pin["special"] or pin["use"] in ("POWER", "GROUND")):
            continue
        by_layer = {}
        for layer, rect in pin["shapes"]:
            by_layer.setdefault(layer, []).append(rect)
        for layer, rects in sorted(by_layer.items()):
            straps = []
            for rect in rects:
                width, height = rect[2] - rect[0], rect[3] - rect[1]
                if width >= (die[2] - die[0]) / 2:
                    straps.append(("along x", (rect[1] + rect[3]) / 2, height, width))
                elif height >= (die[3] - die[1]) / 2:
                    straps.append(("along y", (rect[0] + rect[2]) / 2, width, height))
            if not straps:
                fail(f"supply pin {pin['name']} has no strap on {layer}")
            directions = {strap[0] for strap in straps}
            if len(directions) != 1:
                fail(f"supply pin {pin['name']} has straps in both directions on {layer}")
            centres = sorted(strap[1] for strap in straps)
            steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
            axis = "y" if "along x" in directions else "x"
            rows.append([pin["name"], pin["use"].lower(), layer, directions.pop(), str(len(straps)),
                         ", ".join(sorted({microns(strap[2], scale) for strap in straps})),
                         f"{axis} = {microns(centres[0], scale)} to {microns(centres[-1], scale)}",
                         ", ".join(microns(step, scale) for step in steps) if steps else "-",
                         str(len(rects) - len(straps))])
    return rows


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def signal_table(rows, scale):
    lines = [".. csv-table::", '   :header: "Pin", "Direction", "Edge", "Order", "Layer", "x (um)", "y (um)"', ""]
    for row in rows:
        cells = [f"``{row['name']}``", row["direction"], row["edge"], str(row["order"]), row["layer"],
                 microns(row["x"], scale), microns(row["y"], scale)]
        lines.append("   " + ", ".join(cells))
    lines.append("")
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def relative(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute, root) if absolute.startswith(root + os.sep) else absolute


# Wrap prose lines, and leave titles, comments, lists and tables as they are
def wrapped(lines):
    result = []
    for line in lines:
        if len(line) > 95 and not line.startswith((" ", ".", "*", "-", "=", "~")):
            joined = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), line)
            result += [part.replace("\0", " ") for part in textwrap.wrap(joined, 95, break_on_hyphens=False)]
        else:
            result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the pin coordinate tables of both levels.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="swe_correlator")
    parser.add_argument("--run", default="", help="name of the run that wrote the DEF files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = read_def(args.top_def, masters=(args.partition,))
    partition = read_def(args.partition_def)
    if partition["design"] != args.partition:
        fail(f"{args.partition_def} holds {partition['design']}, not {args.partition}")
    if not top["instances"]:
        fail(f"{args.top_def} places no {args.partition}")
    scale = top["scale"]
    if partition["scale"] != scale:
        fail("the two DEF files use different units")

    top_rows = signal_rows(top)
    partition_rows = signal_rows(partition)
    run = f" of the run {args.run}" if args.run else ""

    lines = [f".. Generated by scripts/pin_table.py from {relative(args.top_def)} and "
             f"{relative(args.partition_def)}. Do not edit by hand.", ""]
    lines += heading("Pin coordinates", "=")
    lines += [f"This document is generated by ``scripts/pin_table.py`` from the routed DEF files{run}:",
              "",
              f"* ``{relative(args.top_def)}`` (sha256 {top['digest']}...)",
              f"* ``{relative(args.partition_def)}`` (sha256 {partition['digest']}...)",
              "",
              "Run ``make pin-table`` after the layout is rebuilt. Coordinates are the centres of the pin "
              "shapes in um, from the lower left corner of each level's die. The order counts along each "
              "edge from the west (north and south edges) or from the south (west and east edges).",
              ""]

    die = top["die"]
    lines += heading(f"{top['design']}", "-")
    lines += [f"The die is {microns(die[2] - die[0], scale)} x {microns(die[3] - die[1], scale)} um "
              f"with {len(top_rows)} signal pins.", ""]
    lines += table("Signal pins by edge", ["Edge", "Pins", "Layer", "Span (um)", "Pitch (um)", "Shape (um)"],
                   edge_summary(top_rows, scale))
    lines += table("Supply pins", ["Net", "Use", "Layer", "Straps", "Count", "Width (um)", "Centres (um)",
                                   "Pitch (um)", "Other shapes"], supply_rows(top))
    lines += heading("Partition instances", "~")
    size = (partition["die"][2] - partition["die"][0], partition["die"][3] - partition["die"][1])
    instance_rows = []
    for instance in sorted(top["instances"], key=lambda item: item["name"]):
        box = orient_rect((0, 0, size[0], size[1]), instance["orientation"], (0, 0))
        shift = (instance["origin"][0] - box[0], instance["origin"][1] - box[1])
        box = (box[0] + shift[0], box[1] + shift[1], box[2] + shift[0], box[3] + shift[1])
        facing = orient_point(1, 0, instance["orientation"])
        pin_side = {(1, 0): "east", (-1, 0): "west", (0, 1): "north", (0, -1): "south"}[facing]
        instance_rows.append([f"``{instance['name']}``", instance["orientation"],
                              f"{microns(box[0], scale)}, {microns(box[1], scale)}",
                              f"{microns(box[2], scale)}, {microns(box[3], scale)}", pin_side])
    lines += ["A partition pin at (x, y) in the partition's table lies at (x0 + x, y0 + y) in an instance "
              "placed N, and at (x1 - x, y0 + y) in one placed FN (mirrored about the y axis).", ""]
    lines += table("", ["Instance", "Orientation", "Lower left x0, y0 (um)", "Upper right x1, y1 (um)",
                        "Pin edge in the top"], instance_rows)
    lines += heading("Top signal pins", "~")
    lines += signal_table(top_rows, scale)

    die = partition["die"]
    lines += heading(f"{partition['design']}", "-")
    lines += [f"The die is {microns(die[2] - die[0], scale)} x {microns(die[3] - die[1], scale)} um "
              f"with {len(partition_rows)} signal pins, in the partition's own coordinates (placed N).", ""]
    lines += table("Signal pins by edge", ["Edge", "Pins", "Layer", "Span (um)", "Pitch (um)", "Shape (um)"],
                   edge_summary(partition_rows, scale))
    lines += table("Supply pins", ["Net", "Use", "Layer", "Straps", "Count", "Width (um)", "Centres (um)",
                                   "Pitch (um)", "Other shapes"], supply_rows(partition))
    lines += heading("Partition signal pins", "~")
    lines += signal_table(partition_rows, scale)

    with open(args.out, "w") as file:
        file.write("\n".join(wrapped(lines)).rstrip() + "\n")
    print(f"pin table: {len(top_rows)} top pins and {len(partition_rows)} partition pins written to {args.out}")


if __name__ == "__main__":
    main()
