#!/usr/bin/env python3
# Partition budget view

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from budget_table import budget_groups, group_of


def fail(message):
    print(f"budget view: {message}", file=sys.stderr)
    sys.exit(1)


def read_slack(path, groups, mode):
    slack = {}
    with open(path) as file:
        rows = list(csv.DictReader(file))
    if not rows or set(rows[0]) != {"port", "direction", "setup", "hold"}:
        fail(f"{path} is empty or has other columns")
    for row in rows:
        group = group_of(row["port"], mode, groups)
        side = "input" if row["direction"] == "input" else "output"
        if row["setup"] == "" or group is None or group[side] is None:
            continue
        try:
            slack[row["port"]] = float(row["setup"])
        except ValueError:
            fail(f"{path}: no number in '{row['setup']}' for {row['port']}")
    return slack


# Shift every number of a table's values by the offset
def shifted(line, offset):
    def shift(match):
        return ",".join(f"{float(value) + offset:.5f}" for value in match.group(1).split(","))
    return re.sub(r'"([^"]*)"', lambda match: '"' + shift(match) + '"', line)


def main():
    parser = argparse.ArgumentParser(description="Add each port's slack under its budget to its late arc.")
    parser.add_argument("--lib", required=True, help="timing view of the partition")
    parser.add_argument("--slack", required=True, help="CSV of port slack under the budgets")
    parser.add_argument("--config", required=True, help="sign-off configuration with the port budgets")
    parser.add_argument("--mode", default="func", help="mode of the slack")
    parser.add_argument("--out", required=True, help="budget view to write")
    args = parser.parse_args()

    slack = read_slack(args.slack, budget_groups(args.config), args.mode)
    with open(args.lib) as file:
        lines = file.read().split("\n")

    # Find each timing group, its pin and its kind, then shift its late tables
    result = []
    pin = None
    pin_depth = None
    depth = 0
    group = None
    changed = {}
    for line in lines:
        stripped = line.strip()
        if group is None:
            match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
            if match:
                pin, pin_depth = match.group(1), depth
            if stripped.startswith("library (") or stripped.startswith("library("):
                line = re.sub(r"library\s*\(\s*([^)\s]+)\s*\)", r"library (\1_budget)", line)
            if re.match(r"timing\(\)\s*\{", stripped):
                group = {"lines": [line], "depth": depth}
                depth += 1
                continue
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            result.append(line)
            continue

        group["lines"].append(line)
        depth += line.count("{") - line.count("}")
        if depth > group["depth"]:
            continue

        # A whole timing group is read
        body = group["lines"]
        kind = next((re.search(r"timing_type\s*:\s*(\w+)", text).group(1) for text in body
                     if "timing_type" in text), None)
        early = any("sdf_cond" in text for text in body)
        tables = {"rising_edge": ("cell_rise", "cell_fall"),
                  "setup_rising": ("rise_constraint", "fall_constraint")}.get(kind)
        if pin is None:
            fail("a timing group outside any pin")
        if tables and not early and pin in slack:
            offset = slack[pin]
            inside = False
            for index, text in enumerate(body):
                if re.match(r"\s*(" + "|".join(tables) + r")\s*\(", text):
                    inside = True
                elif inside and "values" not in text and not text.strip().startswith('"'):
                    inside = False
                if inside and '"' in text:
                    body[index] = shifted(text, offset)
            changed[pin] = offset
        result.extend(body)
        group = None

    if depth != 0 or group is not None:
        fail(f"{args.lib} ends inside a group")
    missing = sorted(set(slack) - set(changed))
    if missing:
        fail(f"no late arc found for {len(missing)} timed ports, first {missing[:5]}")
    with open(args.out, "w") as file:
        file.write("\n".join(result))
    worst = min(changed.items(), key=lambda item: item[1])
    print(f"budget view: {len(changed)} ports shifted by their slack under the budgets, "
          f"least {worst[1]:.3f} ns at {worst[0]}, written to {args.out}")


if __name__ == "__main__":
    main()
