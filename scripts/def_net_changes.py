#!/usr/bin/env python3
# Nets that an edit changed, from two DEF files of the same design
#
# For the ECO's records: of the nets in both files, those whose wiring differs, and of those the
# ones whose connections differ too; the nets only in the second file (new) and only in the
# first (gone). It reads the NETS section alone. This is an analysis aid, not the sign-off's
# count of rerouted nets, which the [frozen] check makes.

import argparse
import sys


def read_nets(path):
    nets = {}
    inside = False
    name = None
    parts = []
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                parts = [text]
            elif name is not None:
                parts.append(text)
            if name is not None and text.endswith(";"):
                whole = " ".join(parts)
                cut = whole.find("+ ROUTED")
                nets[name] = (whole[:cut], whole[cut:]) if cut >= 0 else (whole, "")
                name = None
    if not inside:
        sys.exit(f"def net changes: {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Count the nets that differ between two DEF files.")
    parser.add_argument("start", help="DEF before the edit")
    parser.add_argument("final", help="DEF after the edit")
    parser.add_argument("--list", help="file to list the nets in: R (wiring only), C (connections), N (new), G (gone)")
    args = parser.parse_args()
    start = read_nets(args.start)
    final = read_nets(args.final)
    rewired = [net for net in final if net in start and start[net][1] != final[net][1]]
    reconnected = [net for net in rewired if start[net][0] != final[net][0]]
    new = [net for net in final if net not in start]
    gone = [net for net in start if net not in final]
    print(f"def net changes: {len(rewired)} nets wired anew, {len(reconnected)} of them with other connections, "
          f"{len(rewired) - len(reconnected)} with the same; {len(new)} new nets, {len(gone)} gone")
    if args.list:
        with open(args.list, "w") as file:
            for net in rewired:
                file.write(("C " if net in reconnected else "R ") + net + "\n")
            for net in new:
                file.write("N " + net + "\n")
            for net in gone:
                file.write("G " + net + "\n")


if __name__ == "__main__":
    main()
