#!/usr/bin/env python3
# Spare cell table

import argparse
import hashlib
import os
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
KEYWORD = re.compile(r"\+\s*(\S+)")
KEYWORDS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION",
            "PROPERTY", "EEQMASTER", "MASKSHIFT"}


def fail(message):
    print(f"spare table: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


# Read the spare cells (spare_*) of a DEF with their masters and places
def read_spares(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    print(f"spare table: reading {path}")
    with open(path) as file:
        text = file.read()

    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS\b", text, re.S | re.M)
    if not (design and units and section):
        fail(f"{path} lacks DESIGN, UNITS or a COMPONENTS section")
    scale = int(units.group(1))

    # Join each component's lines up to its semicolon
    statements = []
    current = []
    for number, line in enumerate(section.group(2).splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if not current and not line.startswith("-"):
            fail(f"{path}: cannot parse line {number} of COMPONENTS: {line}")
        current.append(line)
        if line.endswith(";"):
            statements.append(" ".join(current))
            current = []
    if current:
        fail(f"{path}: COMPONENTS ends inside a statement: {current[0]}")
    if len(statements) != int(section.group(1)):
        fail(f"{path}: COMPONENTS gives {section.group(1)} components, {len(statements)} were read")

    spares = []
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            fail(f"{path}: cannot parse component: {statement}")
        name, master, rest = match.groups()
        placement = PLACEMENT.search(rest)
        keywords = KEYWORD.findall(rest)
        placed = [word for word in keywords if word in ("PLACED", "FIXED", "COVER")]
        unknown = [word for word in keywords if word not in KEYWORDS]
        if unknown or (placed and not placement) or (rest.strip() and not keywords):
            fail(f"{path}: cannot parse component: {statement}")
        if not name.startswith("spare_"):
            continue
        if not placement:
            fail(f"{path}: spare cell {name} is not placed")
        x = int(placement.group(2)) / scale
        y = int(placement.group(3)) / scale
        spares.append((name, master, x, y))
    if not spares:
        fail(f"{path} holds no spare cell")
    print(f"spare table: {len(spares)} spare cells in {design.group(1)}")
    return design.group(1), spares


# Spares that a change uses, from its record's "used INSTANCE CELL ROLE" lines
def read_used(path, label):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    used = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "used":
                if len(words) < 4:
                    fail(f"{path}: cannot parse: {line.strip()}")
                used[words[1]] = (words[2], f"{label}, ``{words[3]}``")
    if not used:
        fail(f"{path} names no used spare cell")
    print(f"spare table: {len(used)} spare cells used by {label}")
    return used


def table(design, spares, used):
    lines = [
        design,
        "-" * len(design),
        "",
    ]
    counts = {}
    taken = {}
    for name, master, _, _ in spares:
        counts[master] = counts.get(master, 0) + 1
        if name in used:
            taken[master] = taken.get(master, 0) + 1
    lines += [
        f".. list-table:: Spare cells of {design} by type",
        "   :header-rows: 1",
        "",
        "   * - Cell",
        "     - Count",
        "     - Used",
    ]
    for master in sorted(counts):
        lines += [f"   * - ``{master}``", f"     - {counts[master]}", f"     - {taken.get(master, 0)}"]
    lines += [
        "",
        f".. list-table:: Spare cells of {design}",
        "   :header-rows: 1",
        "",
        "   * - Instance",
        "     - Cell",
        "     - x (um)",
        "     - y (um)",
        "     - Used by",
    ]
    for name, master, x, y in sorted(spares):
        use = ""
        if name in used:
            if used[name][0] != master:
                fail(f"{name} is a {master}, the record says {used[name][0]}")
            use = used[name][1]
        lines += [f"   * - ``{name}``", f"     - ``{master}``", f"     - {x:.3f}", f"     - {y:.3f}", f"     - {use}"]
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Table of the spare cells of routed DEF files")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="final DEF, one per level")
    parser.add_argument("--run", required=True, help="run that made the layouts")
    parser.add_argument("--used", nargs=2, action="append", default=[], metavar=("RECORD", "LABEL"),
                        help="a change's record of the spare cells of the first --def's level that it uses, and its name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = [(path, *read_spares(path)) for path in args.defs]
    used = {}
    for record, label in args.used:
        used.update(read_used(record, label))
    if not args.used:
        print("spare table: no change uses a spare cell")
    names = {name for name, _, _, _ in levels[0][2]}
    unknown = sorted(set(used) - names)
    if unknown:
        fail(f"used spare cells missing from the layouts: {unknown[:5]}")
    sources = " and ".join(os.path.relpath(path) for path, _, _ in levels)
    lines = [
        f".. Generated by scripts/spare_table.py from {sources}. Do not edit by hand.",
        "",
        "Spare cells",
        "===========",
        "",
        "This document is generated by ``scripts/spare_table.py`` from the routed DEF files of the run",
        f"{args.run}:",
        "",
    ]
    for path, _, _ in levels:
        lines.append(f"* ``{os.path.relpath(path)}`` (sha256 {digest(path)}...)")
    lines += [
        "",
        "Run ``make spare-table`` after the layout is rebuilt. Places are the lower left corners of",
        "the cells in um, from the lower left corner of each level's die. The floorplan documents",
        "give the mix, count and spacing of the groups. A spare that a change has taken names the",
        "change and the signal that it drives, from the change's record"
        + (f" ({', '.join(os.path.relpath(record) for record, _ in args.used)})." if args.used else "."),
    ]
    if not args.used:
        lines.append("No change uses a spare cell of these layouts.")
    lines.append("")
    for index, (_, design, spares) in enumerate(levels):
        lines += table(design, spares, used if index == 0 else {})
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"spare table: wrote {args.out}")


if __name__ == "__main__":
    main()
