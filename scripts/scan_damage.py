#!/usr/bin/env python3
"""Scan chain damage for the flush test"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_netlist, trace  # noqa: E402


def scd_span(text, instance):
    block = re.search(r"\s" + re.escape(instance) + r"\s*\(.*?\);", text, re.S)
    if not block:
        sys.exit(f"scan damage: {instance} not found")
    pin = re.compile(r"\.SCD\(\s*(.*?)\s*\)", re.S).search(text, block.start(), block.end())
    if not pin:
        sys.exit(f"scan damage: {instance} has no SCD pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drivers, _, _, _ = read_netlist(args.netlist, args.top)
    length, _, problem, flops = trace(drivers, args.chain, {})
    if problem:
        sys.exit(f"scan damage: chain {args.chain} can't be traced, {problem}")

    # Swap the scan inputs of two flops two places apart in the middle of the chain.
    # The chain then skips two flops, which loop on each other, and is two flops short.
    first = flops[len(flops) // 2]
    second = flops[len(flops) // 2 + 2]
    text = open(args.netlist).read()
    first_span = scd_span(text, first)
    second_span = scd_span(text, second)
    first_net = text[first_span[0]:first_span[1]]
    second_net = text[second_span[0]:second_span[1]]

    # Keep the space that ends an escaped name, which the pin pattern leaves out
    first_net = first_net + " " if first_net.startswith("\\") else first_net
    second_net = second_net + " " if second_net.startswith("\\") else second_net
    for (start, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
        text = text[:start] + net + text[end:]
    open(args.out, "w").write(text)
    print(f"scan damage: chain {args.chain} of {length} flops, SCD of {first.strip()} and {second.strip()} swapped")
    print(f"scan damage: wrote {args.out}")


if __name__ == "__main__":
    main()
