#!/usr/bin/env python3
# Partition port budget check

import argparse
import csv
import math
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import budget_table

COLUMNS = ["port", "direction", "setup_alone", "setup_top", "setup_flat", "setup_result",
           "hold_alone", "hold_top", "hold_flat", "hold_result"]
SLACKS = ("setup_alone", "setup_top", "setup_flat", "hold_alone", "hold_top", "hold_flat")

# The CSVs give slack to 1 ps, so anything beyond half of that is a real overrun
HALF_DIGIT = 0.0005


def say(message):
    print(f"budget check: {message}", flush=True)


class Problems:
    def __init__(self):
        self.kinds = {}

    def add(self, message, kind):
        self.kinds[kind] = self.kinds.get(kind, 0) + 1
        say(message)


# Attach each group's [min, max] in both directions, which budget_groups() keeps only the max of
def attach_limits(config_path, groups):
    with open(config_path, "rb") as file:
        entries = tomllib.load(file).get("timing", {}).get("port", [])
    patterns = [(entry, pattern) for entry in entries for pattern in entry["name"]]
    if len(patterns) != len(groups):
        raise ValueError(f"{config_path} gives {len(patterns)} port patterns, budget_table.py reads {len(groups)}")
    for group, (entry, pattern) in zip(groups, patterns):
        if group["pattern"] != pattern:
            raise ValueError(f"{config_path} pattern {pattern} does not line up with "
                             f"budget_table.py's {group['pattern']}")
        group["limits"] = {}
        for direction, key in (("input", "input_ns"), ("output", "output_ns")):
            limit = entry.get(key)
            if limit is None:
                group["limits"][direction] = None
                continue
            if (not isinstance(limit, list) or len(limit) != 2
                    or not all(isinstance(value, (int, float)) for value in limit) or limit[0] > limit[1]):
                raise ValueError(f"{config_path} {key} of {pattern} is not [min, max] in ns")
            group["limits"][direction] = (float(limit[0]), float(limit[1]))


def slack(text, where, column, problems):
    if text == "":
        return None
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        problems.add(f"{where}: unparsable number '{text}' in column {column}", "unparsable number")
        return None
    return value


def read_placement(path, run, problems):
    label = f"{run} {os.path.basename(path)}"
    try:
        with open(path, newline="") as file:
            reader = csv.DictReader(file)
            if reader.fieldnames != COLUMNS:
                problems.add(f"{label}: columns are {','.join(reader.fieldnames or [])}, not {','.join(COLUMNS)}",
                             "other columns")
                return None
            rows = list(reader)
    except (OSError, csv.Error, UnicodeDecodeError) as error:
        problems.add(f"{label}: cannot be read ({error})", "unreadable CSV")
        return None
    if not rows:
        problems.add(f"{label}: holds no port", "empty CSV")
        return None
    ports = {}
    for line, row in enumerate(rows, start=2):
        where = f"{label} line {line}"
        if None in row or None in row.values():
            problems.add(f"{where}: has {len(COLUMNS)} columns expected", "short or long row")
            continue
        if row["port"] in ports:
            problems.add(f"{where}: port {row['port']} is listed twice", "port listed twice")
            continue
        if row["direction"] not in ("input", "output"):
            problems.add(f"{where}: direction '{row['direction']}' is neither input nor output",
                         "unknown direction")
            continue
        ports[row["port"]] = {"direction": row["direction"],
                              **{column: slack(row[column], where, column, problems) for column in SLACKS}}
    return ports


# Read one run's verdict and the port tables of the named placements
def read_run(flat, run, placements, problems):
    folder = os.path.join(flat, run)
    if not os.path.isdir(folder):
        problems.add(f"{run}: run folder {folder} is missing", "missing run")
        return None, {}
    verdict = None
    log = os.path.join(folder, "flat.log")
    if not os.path.isfile(log):
        problems.add(f"{run}: flat.log is missing from {folder}", "missing flat.log")
    else:
        expected = f"flat timing: {run.replace('_', ' ')} "
        with open(log, errors="replace") as file:
            for line in file:
                line = line.strip()
                if line.startswith(expected) and line.split()[-1] in ("PASS", "FAIL") and len(line.split()) == 5:
                    verdict = line.split()[-1]
        if verdict is None:
            problems.add(f"{run}: flat.log gives no verdict ('{expected}PASS' or FAIL)", "missing verdict")
    ports_folder = os.path.join(folder, "ports")
    if not os.path.isdir(ports_folder):
        problems.add(f"{run}: ports folder {ports_folder} is missing", "missing ports folder")
        return verdict, {}
    tables = {}
    for instance in placements:
        path = os.path.join(ports_folder, f"{instance}.csv")
        if not os.path.isfile(path):
            problems.add(f"{run}: no CSV for placement {instance} ({path} is missing)", "missing placement CSV")
            continue
        ports = read_placement(path, run, problems)
        if ports is not None:
            tables[instance] = ports
    extra = sorted(name[:-4] for name in os.listdir(ports_folder)
                   if name.endswith(".csv") and name[:-4] not in placements)
    if extra:
        say(f"{run}: not checked, placements not named: {' '.join(extra)}")
    return verdict, tables


def short(value):
    return "--" if value is None else f"{value:.3f}"


# Judge every budgeted port of one run against its group's limits
def judge_run(run, tables, groups, problems, overs, margins, unread):
    mode = run.split("_")[0]
    names = set().union(*(set(ports) for ports in tables.values())) if tables else set()
    for instance, ports in tables.items():
        absent = sorted(names - set(ports))
        if absent:
            problems.add(f"{run} {instance}: ports present in other placements are missing: {' '.join(absent)}",
                         "port missing in one placement")

    rows = {}
    unbudgeted = set()
    untimed = 0
    one_sided = {}
    skipped = set()
    budgeted = set()
    for instance, ports in tables.items():
        for port, values in ports.items():
            group = budget_table.group_of(port, mode, groups)
            if group is None:
                problems.add(f"{run} {instance}/{port}: falls in no port group of the configuration",
                             "port in no group")
                continue
            limit = group["limits"][values["direction"]]
            if limit is None:
                unbudgeted.add(port)
                continue
            budget_min, budget_max = limit
            budgeted.add(port)
            key = (groups.index(group), values["direction"], instance)
            row = rows.setdefault(key, {"group": group["pattern"], "direction": values["direction"],
                                        "instance": instance, "ports": 0, "share": None, "least": None,
                                        "max": budget_max, "min": budget_min, "over": 0})
            row["ports"] += 1
            over = False

            # Compare the setup share with the budget max
            alone, flat = values["setup_alone"], values["setup_flat"]
            if flat is None and alone is not None and port in unread:
                skipped.add(port)
            elif (alone is None) != (flat is None):
                one_sided.setdefault((instance, "setup", "alone" if flat is None else "flat"), []).append(port)
            elif alone is None:
                untimed += 1
            else:
                share = round(budget_max + alone - flat, 3)
                row["share"] = share if row["share"] is None else max(row["share"], share)
                margins.append((round(budget_max - share, 3), f"{run} {instance}/{port}"))
                if share > budget_max + HALF_DIGIT:
                    overs.append((run, instance, port, "setup", share, budget_max))
                    over = True

            # Compare the least hold share with the budget min
            alone, flat = values["hold_alone"], values["hold_flat"]
            if flat is None and alone is not None and port in unread:
                skipped.add(port)
            elif (alone is None) != (flat is None):
                one_sided.setdefault((instance, "hold", "alone" if flat is None else "flat"), []).append(port)
            elif alone is None:
                untimed += 1
            else:
                least = round(budget_min + flat - alone, 3)
                row["least"] = least if row["least"] is None else min(row["least"], least)
                if least < budget_min - HALF_DIGIT:
                    overs.append((run, instance, port, "hold", least, budget_min))
                    over = True
            row["over"] += over

    for (instance, side, timed), ports in sorted(one_sided.items()):
        other = "flat" if timed == "alone" else "alone"
        problems.add(f"{run} {instance}: {len(ports)} budgeted ports timed {timed} with no {other} {side} slack: "
                     + " ".join(ports), "timed alone or flat only")
    if unbudgeted:
        say(f"{run}: unbudgeted in {mode} mode, skipped: {' '.join(sorted(unbudgeted))}")
    if skipped:
        say(f"{run}: outputs that the top does not read, untimed flat: {' '.join(sorted(skipped))}")
    return [rows[key] for key in sorted(rows)], budgeted, untimed


def print_table(run, rows):
    header = ("group", "direction", "placement", "ports", "setup share", "max", "margin",
              "hold share", "min", "over")
    widths = (14, 9, 9, 5, 11, 6, 7, 10, 6, 4)
    lines = [header, tuple("-" * width for width in widths)]
    for row in rows:
        margin = None if row["share"] is None else row["max"] - row["share"]
        lines.append((row["group"], row["direction"], row["instance"], str(row["ports"]), short(row["share"]),
                      f"{row['max']:.3f}", short(margin), short(row["least"]), f"{row['min']:.3f}", str(row["over"])))
    print(f"\n{run}")
    for line in lines:
        print("  ".join(cell.ljust(width) if index < 3 else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(line, widths))).rstrip())
    print(flush=True)


def write_summary(path, tables):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["run", "group", "direction", "placement", "ports", "setup_share_worst", "budget_max",
                         "setup_margin", "hold_share_least", "budget_min", "over"])
        for run, rows in tables.items():
            for row in rows:
                margin = None if row["share"] is None else row["max"] - row["share"]
                writer.writerow([run, row["group"], row["direction"], row["instance"], row["ports"],
                                 "" if row["share"] is None else f"{row['share']:.3f}", f"{row['max']:.3f}",
                                 "" if margin is None else f"{margin:.3f}",
                                 "" if row["least"] is None else f"{row['least']:.3f}", f"{row['min']:.3f}",
                                 row["over"]])


def main():
    parser = argparse.ArgumentParser(
        description="Check the flat slack of the partition's ports against their budgets.")
    parser.add_argument("--flat", required=True, help="folder of the flat timing runs")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--placements", nargs="+", required=True, help="partition instances that must be there")
    parser.add_argument("--runs", nargs="+", default=list(budget_table.RUNS))
    parser.add_argument("--out", help="CSV summary of the tables")
    parser.add_argument("--unread", nargs="*", default=[],
                        help="partition outputs that the top does not read, so untimed flat")
    args = parser.parse_args()

    # Read the budgets
    try:
        groups = budget_table.budget_groups(args.config)
        attach_limits(args.config, groups)
    except SystemExit:
        say(f"FAIL, {args.config} has no port budgets")
        return 1
    except (OSError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        say(f"FAIL, cannot read the port budgets ({error})")
        return 1
    say(f"{len(groups)} port groups from {args.config}, placements {' '.join(args.placements)}")

    # Judge each run
    problems = Problems()
    overs = []
    margins = []
    tables = {}
    budgeted = set()
    for run in args.runs:
        if len(run.split("_")) != 2:
            problems.add(f"{run}: not a run name of the form mode_corner", "bad run name")
            continue
        say(f"{run}: reading {os.path.join(args.flat, run)}")
        verdict, placements = read_run(args.flat, run, args.placements, problems)
        rows, names, untimed = judge_run(run, placements, groups, problems, overs, margins, set(args.unread))
        tables[run] = rows
        budgeted |= names
        over = len({(instance, port) for other, instance, port, *_ in overs if other == run})
        say(f"{run}: flat run {verdict or 'without verdict'}, {len(placements)} placements read, "
            f"{len(names)} budgeted ports, {untimed} untimed port sides, {over} ports over budget")
    for run, rows in tables.items():
        print_table(run, rows)
    if args.out:
        write_summary(args.out, tables)
        say(f"summary written to {args.out}")

    # List every overrun
    for run, instance, port, side, share, limit in overs:
        bound = "max" if side == "setup" else "min"
        print(f"over budget: {run} {instance}/{port} {side} share {share:.3f} ns, budget {bound} {limit:.3f} ns")

    # Give the verdict
    reasons = []
    if overs:
        ports = {(run, instance, port) for run, instance, port, *_ in overs}
        per_run = [f"{run} {len({key for key in ports if key[0] == run})}" for run in args.runs
                   if any(key[0] == run for key in ports)]
        reasons.append(f"{len(ports)} budgeted ports over budget ({', '.join(per_run)})")
    if problems.kinds:
        counts = ", ".join(f"{kind} {count}" for kind, count in problems.kinds.items())
        total = sum(problems.kinds.values())
        reasons.append(f"{total} {'problem' if total == 1 else 'problems'} in the inputs ({counts})")
    if not reasons and not margins:
        reasons.append("no budgeted port has a timed setup path")
    if reasons:
        say("FAIL, " + ", and ".join(reasons))
        return 1
    margin, where = min(margins)
    say(f"PASS, {len(budgeted)} budgeted ports in {len(args.placements)} placements, {len(args.runs)} runs, "
        f"least setup margin {margin:.3f} ns at {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
