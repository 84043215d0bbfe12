#!/usr/bin/env python3
"""Scan chain lengths of a netlist"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
STITCH = re.compile(r"scan stitch: chain (\d+)(?: on \w+)? has (\d+) flops")

# Buffers and inverters that a chain may pass through
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$"), "A", ("X",), False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", ("Y",), True),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_REGISTER = re.compile(r"sg13g2_(df|dl[hl])\w+$")


def net_name(token):
    token = token.strip()
    return token.rstrip() if token.startswith("\\") else token.replace(" ", "")


def split_concat(value):
    value = value.strip()
    if value.startswith("{"):
        return [net_name(part) for part in value[1:-1].split(",")]
    return [net_name(value)]


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"scan chains: {path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    drivers = {}
    for lhs, rhs in ASSIGN.findall(body):
        drivers[net_name(lhs)] = ("assign", None, net_name(rhs), None)
    cells = 0
    flops = set()
    others = []
    for cell, instance, pins in INSTANCE.findall(body):
        cells += 1
        if SCAN_FLOP.match(cell):
            flops.add(instance)
        elif PLAIN_REGISTER.match(cell):
            others.append(f"{cell} {instance}")
        connections = {pin: split_concat(value) for pin, value in PIN.findall(pins)}
        outputs = output_pins(cell)
        for pin, nets in connections.items():
            if pin in outputs:
                width = len(nets)
                for position, net in enumerate(nets):
                    drivers[net] = (cell, instance, pin, (connections, width - 1 - position))
    return drivers, cells, flops, others


def output_pins(cell):
    for pattern, _, outputs, _ in PASS_CELLS:
        if pattern.match(cell):
            return outputs
    if SCAN_FLOP.match(cell):
        return ("Q",)
    return ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "scan_out")


def read_partition(path):
    chains = {}
    for line in open(path):
        match = re.match(r"\+chain(\d+)_(length|invert)=(\d+)", line.strip())
        if match:
            chains.setdefault(int(match.group(1)), {})[match.group(2)] = int(match.group(3))
    return chains


def trace(drivers, chain, partitions):
    net = f"scan_out[{chain}]"
    flops = 0
    invert = False
    seen = set()
    local = []
    while net != f"scan_in[{chain}]":
        if net in seen:
            return None, None, f"loop at {net}", local
        seen.add(net)
        if net not in drivers:
            return None, None, f"no driver on {net}" if not net.startswith("scan_in[") else f"reaches {net}", local
        cell, instance, pin, connection = drivers[net]
        if cell == "assign":
            net = pin
            continue
        connections, bit = connection
        if SCAN_FLOP.match(cell):
            flops += 1
            local.append(instance)
            net = connections["SCD"][0]
            continue
        if cell in partitions and pin == "scan_out":
            inner = partitions[cell].get(bit)
            if inner is None:
                return None, None, f"{instance} has no chain {bit}", local
            flops += inner["length"]
            invert ^= bool(inner["invert"])
            nets = connections["scan_in"]
            net = nets[len(nets) - 1 - bit]
            continue
        for pattern, input_pin, outputs, inverting in PASS_CELLS:
            if pattern.match(cell) and pin in outputs:
                invert ^= inverting
                net = connections[input_pin][0]
                break
        else:
            return None, None, f"runs into {cell} {instance} pin {pin}", local
    return flops, invert, None, local


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=PLUSARGS",
                        help="chains of a hard partition, as this script wrote them")
    parser.add_argument("--stitch-log", help="log with the stitcher's 'scan stitch: chain' lines")
    parser.add_argument("--used-spares", help="a change's record whose 'used' lines name spare flops that it made registers")
    parser.add_argument("--out", required=True, help="plusargs file to write")
    args = parser.parse_args()

    partitions = {}
    for item in args.partition:
        module, path = item.split("=", 1)
        partitions[module] = read_partition(path)

    print(f"scan chains: reading {args.netlist}")
    drivers, cells, flops, others = read_netlist(args.netlist, args.top)
    print(f"scan chains: {cells} instances in {args.top}, {len(flops)} scan flops")

    # Stitcher's own counts, for the chains that it built at this level
    stitched = {}
    if args.stitch_log:
        for line in open(args.stitch_log):
            match = STITCH.search(line)
            if match:
                stitched[int(match.group(1))] = int(match.group(2))
        if not stitched:
            sys.exit(f"scan chains: no stitch lines in {args.stitch_log}")

    # Spare flops stay off the chains, but for those that a change made registers
    spares = {flop for flop in flops if flop.startswith("spare_")}
    if args.used_spares:
        used = {line.split()[1] for line in open(args.used_spares) if line.startswith("used ")}
        taken = spares & used
        if not taken:
            sys.exit(f"scan chains: {args.used_spares} names none of the spare flops")
        spares -= taken
        print(f"scan chains: {len(taken)} spare flops used as registers, on the chains")
    flops -= spares
    print(f"scan chains: {len(spares)} spare flops, kept off the chains")

    errors = 0
    chained = set()
    lines = [f"// generated by scripts/scan_chains.py from {args.netlist}"]
    for chain in range(args.chains):
        length, invert, problem, local = trace(drivers, chain, partitions)
        chained |= set(local)
        if problem:
            print(f"scan chains: chain {chain} broken, {problem}")
            errors += 1
            continue
        note = ""
        if chain in stitched:
            note = f", stitcher {stitched[chain]}"
            if stitched[chain] != length:
                note += " MISMATCH"
                errors += 1
        print(f"scan chains: chain {chain}, {length} flops, {'inverted' if invert else 'true'} at scan_out{note}")
        lines.append(f"+chain{chain}_length={length}")
        lines.append(f"+chain{chain}_invert={int(invert)}")

    for chain in sorted(set(stitched) - set(range(args.chains))):
        print(f"scan chains: the stitcher built chain {chain}, which is not traced")
        errors += 1

    # Every register of this level on a chain
    for instance in sorted(flops - chained)[:10]:
        print(f"scan chains: {instance} is on no chain")
    if flops - chained:
        print(f"scan chains: {len(flops - chained)} scan flops are on no chain")
        errors += 1
    for instance in sorted(spares & chained)[:10]:
        print(f"scan chains: spare flop {instance} is on a chain")
    if spares & chained:
        errors += 1
    for register in others[:10]:
        print(f"scan chains: {register} is not a scan flop")
    if others:
        print(f"scan chains: {len(others)} registers without scan")
        errors += 1

    if errors:
        sys.exit(f"scan chains: {errors} problem(s) in {args.netlist}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan chains: wrote {args.out}")


if __name__ == "__main__":
    main()
