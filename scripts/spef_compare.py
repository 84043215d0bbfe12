#!/usr/bin/env python3
"""Compare two SPEF files net by net: total, grounded and coupling capacitance and resistance."""

import argparse
import csv
import re
import sys


def read_spef(path):
    names = {}
    nets = {}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split()[:2]
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                section = None
                key, total = line.split()[1:3]
                net = {"total": float(total), "ground": 0.0, "coupling": 0.0, "res": 0.0, "resistors": 0}
                nets[names.get(key, key).replace("\\", "")] = net
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                section = None
            elif section in ("cap", "res") and line[:1].isdigit():
                fields = line.split()
                if section == "res":
                    net["res"] += float(fields[3])
                    net["resistors"] += 1
                elif len(fields) == 3:
                    net["ground"] += float(fields[2])
                else:
                    net["coupling"] += float(fields[3])
    if c_unit is None or r_unit is None:
        sys.exit(f"spef compare: no C_UNIT or R_UNIT in {path}")
    for net in nets.values():
        for key in ("total", "ground", "coupling"):
            net[key] *= c_unit
        net["res"] *= r_unit
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--nets", help="file of net names, one a line; default every common net")
    parser.add_argument("--csv")
    arguments = parser.parse_args()

    print(f"spef compare: reading {arguments.first}")
    first = read_spef(arguments.first)
    print(f"spef compare: reading {arguments.second}")
    second = read_spef(arguments.second)
    if arguments.nets:
        with open(arguments.nets) as listing:
            wanted = [line.strip() for line in listing if line.strip()]
        missing = [name for name in wanted if name not in first or name not in second]
        if missing:
            print(f"spef compare: {len(missing)} of {len(wanted)} nets missing from a file, first {missing[:5]}")
        names = [name for name in wanted if name in first and name in second]
    else:
        names = sorted(set(first) & set(second))
    if not names:
        sys.exit("spef compare: no net in common")

    rows = []
    for name in names:
        a, b = first[name], second[name]
        rows.append([name, a["total"], b["total"], a["ground"], b["ground"], a["coupling"], b["coupling"],
                     a["res"], b["res"], a["resistors"], b["resistors"]])
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["net", "c_first_ff", "c_second_ff", "cg_first_ff", "cg_second_ff", "cc_first_ff",
                             "cc_second_ff", "r_first_ohm", "r_second_ohm", "resistors_first", "resistors_second"])
            writer.writerows(rows)

    def total(column):
        return sum(row[column] for row in rows)

    print(f"spef compare: {len(rows)} nets, {len(first)} and {len(second)} in the files")
    for label, a, b in (("total C", 1, 2), ("grounded C", 3, 4), ("coupling C", 5, 6), ("R", 7, 8)):
        sum_a, sum_b = total(a), total(b)
        ratio = sum_a / sum_b if sum_b else float("nan")
        print(f"spef compare: {label:10s} {sum_a:12.1f} {sum_b:12.1f}  first/second {ratio:.3f}")
    ratios = sorted(row[1] / row[2] for row in rows if row[2] > 0)
    if ratios:
        print(f"spef compare: total C ratio per net, median {ratios[len(ratios) // 2]:.3f}, "
              f"10% {ratios[len(ratios) // 10]:.3f}, 90% {ratios[9 * len(ratios) // 10]:.3f}")
    ratios = sorted(row[7] / row[8] for row in rows if row[8] > 0)
    if ratios:
        print(f"spef compare: R ratio per net, median {ratios[len(ratios) // 2]:.3f}, "
              f"10% {ratios[len(ratios) // 10]:.3f}, 90% {ratios[9 * len(ratios) // 10]:.3f}")


if __name__ == "__main__":
    main()
