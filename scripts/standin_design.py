#!/usr/bin/env python3
# Stand-in design files
"""Write a copy of a design file whose bench leaves out the named runs.

The copy is generated: make standin-designs writes it under build/standin from the committed
design file, and nothing else edits it.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--drop", action="append", required=True,
                        help="a plusargs entry's test name to leave out")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    runs = design["bench"]["plusargs"]
    kept = []
    dropped = []
    for run in runs:
        names = [word[len("+test="):] for word in run.split() if word.startswith("+test=")]
        if names and names[0] in args.drop:
            dropped.append(run)
        else:
            kept.append(run)

    # Fail unless each named run was found once
    for name in args.drop:
        found = [run for run in dropped if ("+test=" + name) in run.split()]
        if len(found) != 1:
            print(f"standin-designs: FAIL, {args.design} has {len(found)} runs named {name}")
            return 1
    design["bench"]["plusargs"] = kept
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"standin-designs: {args.out}, {len(kept)} of {len(runs)} runs, left out: {', '.join(args.drop)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
