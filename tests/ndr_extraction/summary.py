#!/usr/bin/env python3
"""Wire rule case summary"""

import json
import re
import sys
from pathlib import Path

CLOCK_DRIVERS = ("clk_root", "clk_tap")
CORNER = "typ_1p20V_25C"


def fail(text):
    print(f"ndr case: {text}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def def_nets(text):
    """Net statements of the DEF, each joined onto one line"""
    nets = {}
    for statement in section(text, "NETS").split(";\n"):
        statement = " ".join(statement.split())
        match = re.match(r"- (\S+)", statement)
        if match:
            nets[match.group(1)] = statement
    return nets


def wire_summary(statement):
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
    routed = statement.split("+ ROUTED ", 1)
    pieces = re.split(r" NEW ", routed[1]) if len(routed) == 2 else []
    layers = sorted({piece.split()[0] for piece in pieces})
    taper = sum(1 for piece in pieces if piece.split()[1:2] == ["TAPER"])
    return {
        "rule": rule.group(1) if rule else "default",
        "pieces": len(pieces),
        "taper": taper,
        "layers": layers,
    }


def spef_nets(text):
    """Net names of the SPEF's D_NET records, with their total capacitance and resistance"""
    names = dict(re.findall(r"^(\*\d+) (\S+)$", section_map(text), re.M))
    nets = {}
    for index, total, body in re.findall(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END", text, re.M | re.S):
        resistance = body.split("*RES", 1)[1] if "*RES" in body else ""
        ohms = sum(float(line.split()[3]) for line in resistance.strip().splitlines() if len(line.split()) == 4)
        nets[names.get(index, index)] = (float(total), ohms)
    return names, nets


def section_map(text):
    match = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.S | re.M)
    return match.group(1) if match else ""


def main():
    if len(sys.argv) < 3:
        fail("usage: summary.py BUILD VARIANT...")
    build = Path(sys.argv[1])
    rows = []
    for variant in sys.argv[2:]:
        folder = build / variant
        definition = read(folder / "ndr_case.def")
        components = set(re.findall(r"^\s*- (\S+) \S+", section(definition, "COMPONENTS"), re.M))
        nets = def_nets(definition)
        rules = section(definition, "NONDEFAULTRULES")
        print(f"ndr case: {variant} DEF")
        if rules:
            for line in rules.strip().splitlines():
                print(f"    {line.strip()}")
        else:
            print("    no NONDEFAULTRULES section")

        report = json.loads(read(folder / "signoff" / "report.json"))
        parasitics = report.get("checks", {}).get("parasitics")
        if not parasitics or not parasitics.get("items"):
            fail(f"{variant}: the sign-off's report has no parasitics items")
        item = next((one for one in parasitics["items"] if one["name"] == CORNER), None)
        if item is None:
            fail(f"{variant}: the sign-off's report has no {CORNER} item")
        print(f"    sign-off {item['status']} {item['name']}: {item['text']}")

        listed = item["text"].split("): ", 1)
        unannotated = listed[1].replace(",", " ").split() if len(listed) == 2 else []

        _, extracted = spef_nets(read(folder / "signoff" / "parasitics" / f"{CORNER}.spef"))
        timing_log = read(folder / "signoff" / "timing" / "func" / CORNER / "sta.log")
        netlist = read(folder / "signoff" / "layout" / "final.v")

        for driver in CLOCK_DRIVERS:
            net = next((name for name, statement in nets.items()
                        if re.search(rf"\( {driver} X \)", statement)), None)
            if net is None:
                fail(f"{variant}: no net in the DEF is driven by {driver}/X")
            wire = wire_summary(nets[net])
            if wire["pieces"] == 0:
                fail(f"{variant}: net {net} has no ROUTED wire in the DEF")
            clash = bool(re.search(rf"^\s*wire {re.escape(net)};", netlist, re.M)
                         and re.search(rf"^\s*\S+ {re.escape(net)} \(", netlist, re.M))
            lost_nodes = len(re.findall(rf"pin {re.escape(net)}:\S+ not found", timing_log))
            rows.append({
                "variant": variant,
                "net": net,
                "same_name": net in components,
                "clash": clash,
                "rule": wire["rule"],
                "pieces": wire["pieces"],
                "taper": wire["taper"],
                "layers": ",".join(wire["layers"]),
                "spef_ff": extracted.get(net, (0.0, 0.0))[0] * 1000.0,
                "spef_ohm": extracted.get(net, (0.0, 0.0))[1],
                "lost_nodes": lost_nodes,
                "unannotated": net in unannotated,
            })

    print()
    print(f"{'variant':15} {'net':12} {'named as driver':16} {'wire and instance':18} {'rule':9} {'wires':>5} {'taper':>5} "
          f"{'layers':34} {'SPEF fF':>8} {'SPEF ohm':>8} {'nodes lost':>10}  sign-off")
    for row in rows:
        print(f"{row['variant']:15} {row['net']:12} {'yes' if row['same_name'] else 'no':16} "
              f"{'yes' if row['clash'] else 'no':18} {row['rule']:9} "
              f"{row['pieces']:5d} {row['taper']:5d} {row['layers']:34} {row['spef_ff']:8.2f} {row['spef_ohm']:8.1f} "
              f"{row['lost_nodes']:10d}  {'no or partial parasitics' if row['unannotated'] else 'annotated'}")
    print(f"ndr case: {len(rows)} nets of {len(sys.argv) - 2} variants read")


if __name__ == "__main__":
    main()
