#!/usr/bin/env python3
# Budget check fault run

import argparse
import csv
import os
import shutil
import subprocess
import sys

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
import budget_table


def say(message):
    print(f"budget fault: {message}", flush=True)


def rows_of(path):
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        return reader.fieldnames, list(reader)


def write_rows(path, columns, rows):
    with open(path, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


# Copy what the check reads of each run, the verdict log and the port tables
def copy_flat(source, target, runs):
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for run in runs:
        if not os.path.isdir(os.path.join(source, run)):
            continue
        os.makedirs(os.path.join(target, run))
        if os.path.isfile(os.path.join(source, run, "flat.log")):
            shutil.copy(os.path.join(source, run, "flat.log"), os.path.join(target, run))
        ports = os.path.join(source, run, "ports")
        if os.path.isdir(ports):
            os.makedirs(os.path.join(target, run, "ports"))
            for name in os.listdir(ports):
                if name.endswith(".csv"):
                    shutil.copy(os.path.join(ports, name), os.path.join(target, run, "ports"))


# Lower one flat slack 1 ps below its alone slack at a port that is within its budget
def lower_flat(folder, run, instance, side, groups):
    path = os.path.join(folder, run, "ports", f"{instance}.csv")
    columns, rows = rows_of(path)
    for row in rows:
        group = budget_table.group_of(row["port"], run.split("_")[0], groups)
        budgeted = group is not None and group[row["direction"]] is not None
        alone, flat = row[f"{side}_alone"], row[f"{side}_flat"]
        if budgeted and alone and flat and float(flat) >= float(alone):
            row[f"{side}_flat"] = f"{float(alone) - 0.001:.3f}"
            write_rows(path, columns, rows)
            return f"over budget: {run} {instance}/{row['port']} {side} share"
    raise RuntimeError(f"{path} has no budgeted port within its {side} budget to damage")


def remove(path, expected):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} is not there to remove")
    os.remove(path)
    return expected


def run_check(folder, args):
    command = [sys.executable, os.path.join(SCRIPTS, "check_budgets.py"), "--flat", folder,
               "--config", args.config, "--placements", *args.placements, "--unread", *args.unread]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = (result.stdout + result.stderr).splitlines()
    with open(folder + ".log", "w") as file:
        file.write("\n".join(lines) + "\n")
    verdicts = [line for line in lines if line.startswith(("budget check: PASS", "budget check: FAIL"))]
    return result.returncode, lines, verdicts


def main():
    parser = argparse.ArgumentParser(
        description="Damage copies of the flat runs and require the budget check to name each damage.")
    parser.add_argument("--flat", required=True, help="folder of the flat timing runs to copy")
    parser.add_argument("--out", required=True, help="folder for the damaged copies")
    parser.add_argument("--config", required=True)
    parser.add_argument("--placements", nargs="+", required=True)
    parser.add_argument("--unread", nargs="*", default=[])
    args = parser.parse_args()
    if len(args.placements) < 4:
        parser.error("the damages need four placements")
    groups = budget_table.budget_groups(args.config)
    runs = budget_table.RUNS

    # Check the undamaged copy
    clean = os.path.join(args.out, "clean")
    copy_flat(args.flat, clean, runs)
    status, clean_lines, verdicts = run_check(clean, args)
    if len(verdicts) != 1 or (status == 0) != verdicts[0].startswith("budget check: PASS"):
        say(f"FAIL, the check gave no single verdict matching its exit code {status} on the undamaged copy "
            f"(see {clean}.log)")
        return 1
    if status == 0:
        say(f"undamaged copy passes: {verdicts[0]}")
    else:
        say("the undamaged copy fails the check itself, so each damage is judged by its own line only: "
            + verdicts[0])

    # Damage one copy at a time
    damages = {
        "setup_flat": lambda folder: lower_flat(folder, "func_slow", args.placements[1], "setup", groups),
        "hold_flat": lambda folder: lower_flat(folder, "func_fast", args.placements[2], "hold", groups),
        "placement": lambda folder: remove(os.path.join(folder, "shift_slow", "ports", f"{args.placements[3]}.csv"),
                                           f"shift_slow: no CSV for placement {args.placements[3]}"),
        "flat_log": lambda folder: remove(os.path.join(folder, "shift_fast", "flat.log"),
                                          "shift_fast: flat.log is missing"),
    }
    failed = []
    for name, damage in damages.items():
        folder = os.path.join(args.out, name)
        copy_flat(clean, folder, runs)
        try:
            expected = damage(folder)
        except RuntimeError as error:
            say(f"{name}: cannot damage the copy ({error})")
            failed.append(name)
            continue
        status, lines, verdicts = run_check(folder, args)
        found = [line for line in lines if expected in line]
        if any(expected in line for line in clean_lines):
            say(f"{name}: '{expected}' is already in the undamaged copy's output, so the damage proves nothing")
            failed.append(name)
        elif status != 1 or len(verdicts) != 1 or not verdicts[0].startswith("budget check: FAIL"):
            say(f"{name}: the check did not fail (exit {status}, see {folder}.log)")
            failed.append(name)
        elif not found:
            say(f"{name}: the check failed without naming the damage '{expected}' (see {folder}.log)")
            failed.append(name)
        else:
            say(f"{name}: reported, {found[0]}")

    if failed:
        say(f"FAIL, not reported by name: {' '.join(failed)}")
        return 1
    say(f"PASS, {len(damages)} damages reported by name")
    return 0


if __name__ == "__main__":
    sys.exit(main())
