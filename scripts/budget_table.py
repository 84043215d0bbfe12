#!/usr/bin/env python3
# Partition port budgets against flat slack

import argparse
import csv
import fnmatch
import os
import re
import sys
import textwrap
import tomllib

RUNS = ("func_slow", "func_fast", "shift_slow", "shift_fast")


def fail(message):
    print(f"budget table: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    return float(text) if text not in ("", None) else None


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def shown(value):
    return "--" if value is None else f"{value:+.3f}"


# Budget groups of the partition's sign-off configuration, one row for each name pattern
def budget_groups(config_path):
    with open(config_path, "rb") as file:
        config = tomllib.load(file)
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        fail(f"{config_path} has no [[timing.port]] entry")
    groups = []
    for entry in entries:
        budget_in = entry.get("input_ns")
        budget_out = entry.get("output_ns")
        for pattern in entry["name"]:
            groups.append({"pattern": pattern, "modes": entry.get("modes"),
                           "input": budget_in[1] if budget_in else None,
                           "output": budget_out[1] if budget_out else None})
    return groups


# The first entry that names the port in this mode holds its budget
def group_of(port, mode, groups):
    base = re.sub(r"\[\d+\]$", "", port)
    for group in groups:
        if group["modes"] is not None and mode not in group["modes"]:
            continue
        if fnmatch.fnmatchcase(base, group["pattern"]) or fnmatch.fnmatchcase(port, group["pattern"]):
            return group
    return None


def relative(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute, root) if absolute.startswith(root + os.sep) else absolute


def read_run(folder, run):
    ports_folder = os.path.join(folder, run, "ports")
    log = os.path.join(folder, run, "flat.log")
    if not os.path.isdir(ports_folder):
        fail(f"{ports_folder} is missing; the flat run of {run} did not finish")
    verdict = None
    summary = None
    if os.path.isfile(log):
        with open(log) as file:
            for line in file:
                if re.match(rf"^flat timing: {run.replace('_', ' ')} (PASS|FAIL)$", line.strip()):
                    verdict = line.split()[-1]
                if " setup WNS " in line and line.startswith(f"flat timing: {run.replace('_', ' ')} "):
                    summary = line.strip().removeprefix("flat timing: ")
    if verdict is None or summary is None:
        fail(f"{log} gives no verdict or summary for {run}")
    placements = {}
    for name in sorted(os.listdir(ports_folder)):
        if not name.endswith(".csv"):
            continue
        with open(os.path.join(ports_folder, name)) as file:
            rows = list(csv.DictReader(file))
        expected = {"port", "direction", "setup_alone", "setup_top", "setup_flat", "setup_result",
                    "hold_alone", "hold_top", "hold_flat", "hold_result"}
        if not rows or set(rows[0]) != expected:
            fail(f"{ports_folder}/{name} is empty or has other columns")
        placements[name[:-4]] = rows
    if not placements:
        fail(f"{ports_folder} holds no placement")
    print(f"budget table: {run}, {verdict}, {len(placements)} placements")
    return verdict, summary, placements


def run_table(run, placements, groups):
    mode = run.split("_")[0]
    for instance, ports in placements.items():
        for port in ports:
            if group_of(port["port"], mode, groups) is None:
                fail(f"{run}: {instance}/{port['port']} falls in no port group of the configuration")
    rows = []
    for group in groups:
        if group["modes"] is not None and mode not in group["modes"]:
            continue
        for instance, ports in placements.items():
            members = [port for port in ports if group_of(port["port"], mode, groups) is group]
            if not members:
                continue
            worse = sum(1 for port in members if "worse" in (port["setup_result"], port["hold_result"])
                        or "finding" in (port["setup_result"], port["hold_result"]))
            findings = sum(1 for port in members if "finding" in (port["setup_result"], port["hold_result"]))
            untimed = sum(1 for port in members if port["setup_result"] == "none" and port["hold_result"] == "none")
            excess = 0.0
            for port in members:
                for side in ("setup", "hold"):
                    alone, flat = number(port[f"{side}_alone"]), number(port[f"{side}_flat"])
                    if alone is not None and flat is not None:
                        excess = max(excess, alone - flat)
            budget = [value for value in (group["input"], group["output"]) if value is not None]

            # Take the worst setup share of the period that the top uses outside the partition
            shares = []
            for port in members:
                limit = group[port["direction"]]
                alone, flat = number(port["setup_alone"]), number(port["setup_flat"])
                if limit is not None and alone is not None and flat is not None:
                    shares.append(limit + alone - flat)
            rows.append([f"``{group['pattern']}``",
                         *[f"{group[direction]:.1f}" if group[direction] is not None else "--"
                           for direction in ("input", "output")],
                         f"{max(shares):.3f}" if shares else "--", instance, str(len(members)),
                         *[shown(worst(number(port[column]) for port in members))
                           for column in ("setup_alone", "setup_top", "setup_flat",
                                          "hold_alone", "hold_top", "hold_flat")],
                         str(worse), f"{excess:.3f}" if budget else "--", str(findings), str(untimed)])
    return rows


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
    parser = argparse.ArgumentParser(description="Tabulate budgeted against flat slack by port group and placement.")
    parser.add_argument("--flat", required=True, help="folder of the flat timing run")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--run", default="", help="name of the run that made the layouts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = budget_groups(args.config)
    print(f"budget table: {len(groups)} port groups from {args.config}")
    results = {run: read_run(args.flat, run) for run in RUNS}
    named = f" of the run {args.run}" if args.run else ""

    lines = [f".. Generated by scripts/budget_table.py from {relative(args.flat)} and {relative(args.config)}. "
             "Do not edit by hand.", "",
             "Partition budgets against flat slack", "=====================================", "",
             f"This document is generated by ``scripts/budget_table.py`` from the flat timing{named} and the "
             "partition's port budgets in its sign-off configuration. Run ``make budget-table`` after "
             "``make flat-timing FLAT_TOP=final``.",
             "",
             "Each row is one port group of one partition instance. Budget in and budget out are the "
             "times in ns that the top takes of the period outside the partition at its inputs and outputs "
             "(-- where the group has no budget in that direction). Top share is the largest time that the "
             "top actually takes at the group's ports in setup, the budget plus the alone slack less the "
             "flat slack, and it must not exceed the budget. Alone is the worst slack that the "
             "partition sees at those ports under its budgets, top is the worst slack at the same pins "
             "seen from the top with the partition's timing view, and flat is the worst slack through the "
             "pins with both levels' netlists and parasitics. Worse counts the ports whose flat slack is "
             "below their budgeted slack, which happens where the top's wire and clock skew take more "
             "than the budget, and excess is the largest such shortfall in ns (none where the port has no "
             "budget, because the partition alone then counts no time outside it). Fails counts the ports "
             "that pass alone and fail flat. Untimed counts the ports with no path through them in the "
             "flat design: inputs that the partition does not read, outputs that the top does not read, "
             "and pins that the constraints hold constant.",
             ""]
    for run in RUNS:
        verdict, summary, placements = results[run]
        mode, corner = run.split("_")
        title = f"{ {'func': 'Functional', 'shift': 'Scan shift'}[mode]} mode, {corner} corner"
        lines += [title, "-" * len(title), "", f"The flat run says {verdict}: {summary}.", "",
                  ".. csv-table::",
                  '   :header: "Group", "Budget in", "Budget out", "Top share", "Placement", "Ports", '
                  '"Setup alone", "Setup top", '
                  '"Setup flat", "Hold alone", "Hold top", "Hold flat", "Worse", "Excess", "Fails", "Untimed"',
                  ""]
        lines += ["   " + ", ".join(row) for row in run_table(run, placements, groups)]
        lines.append("")

    with open(args.out, "w") as file:
        file.write("\n".join(wrapped(lines)).rstrip() + "\n")
    failed = [run for run in RUNS if results[run][0] != "PASS"]
    print(f"budget table: written to {args.out}" + (f"; the flat run failed in {' '.join(failed)}" if failed else ""))


if __name__ == "__main__":
    main()
