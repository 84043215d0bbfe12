#!/usr/bin/env python3
# Power, area and repair buffer breakdown

import argparse
import collections
import csv
import os
import re
import sys

SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PARTITION = "swe_correlator"
FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")
PLAIN_OF_SCAN = re.compile(r"^sg13g2_s(df\w+)$")
DRIVE = re.compile(r"_(\d+)$")
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
RESET_PINS = {"RESET_B", "SET_B"}
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
REPAIR_BUFFERS = {"timing, rebuffer", "timing, split", "long wire", "slew", "capacitance", "fanout"}


def fail(message):
    print(f"breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"breakdown: {message}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as file:
        return file.read()


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;\s*\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def statements(body, path, name):
    joined = []
    current = []
    for line in body.splitlines():
        line = line.strip()
        if not line:
            continue
        if not current and not line.startswith("-"):
            fail(f"{path}: cannot parse {name} line: {line[:80]}")
        current.append(line)
        if line.endswith(";"):
            joined.append(" ".join(current))
            current = []
    if current:
        fail(f"{path}: {name} ends inside a statement")
    return joined


# Read cells, ports and net connections of a DEF
class Def:
    def __init__(self, path):
        say(f"reading {path}")
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            fail(f"{path} has no UNITS")
        self.path = path
        self.scale = float(units.group(1))

        # Components
        count, body = section(text, "COMPONENTS", path)
        self.cells = {}
        place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        for statement in statements(body, path, "COMPONENTS"):
            fields = statement.split()
            name = fields[1].replace("\\", "")
            where = place.search(statement)
            if not where:
                fail(f"{path}: {name} is not placed")
            x, y = int(where.group(1)) / self.scale, int(where.group(2)) / self.scale
            self.cells[name] = (fields[2], x, y, where.group(3))
        if len(self.cells) != count:
            fail(f"{path}: COMPONENTS declares {count} cells and holds {len(self.cells)}")

        # Ports
        count, body = section(text, "PINS", path)
        self.ports = {}
        for statement in statements(body, path, "PINS"):
            name = statement.split()[1].replace("\\", "")
            where = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            self.ports[name] = (
                (int(where.group(1)) / self.scale, int(where.group(2)) / self.scale) if where else None,
                direction.group(1) if direction else "INPUT")

        # Nets, connections only
        _, body = section(text, "NETS", path)
        self.nets = {}
        self.pin_net = {}
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        name = None
        head = []
        collecting = False

        def close():
            if name is None:
                return
            pins = []
            for inst, pin in connection.findall(" ".join(head)):
                inst = inst.replace("\\", "")
                pin = pin.replace("\\", "")
                pins.append((inst, pin))
                self.pin_net[(inst, pin)] = name
            self.nets[name] = pins

        for line in body.splitlines():
            stripped = line.strip()
            if stripped.startswith("- "):
                close()
                name = stripped.split()[1].replace("\\", "")
                head = [stripped[2 + len(stripped.split()[1]) + 1:]]
                collecting = True
            elif collecting:
                head.append(stripped)
            else:
                continue
            if collecting:
                last = head[-1]
                cut = re.search(r"(^|\s)\+\s|;", last)
                if cut:
                    head[-1] = last[:cut.start()]
                    collecting = False
        close()
        if not self.nets:
            fail(f"{path} has no nets")
        say(f"  {len(self.cells)} cells, {len(self.ports)} ports, {len(self.nets)} nets")


# Read sizes, pin directions and macro pin places from LEF files
class Lef:
    def __init__(self, paths):
        self.size = {}
        self.direction = {}
        self.pin_box = {}
        for path in paths:
            say(f"reading {path}")
            macro = None
            pin = None
            for line in read_text(path).splitlines():
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    self.direction[macro] = {}
                elif macro and fields[0] == "SIZE":
                    self.size[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                elif macro and pin and fields[0] == "DIRECTION":
                    self.direction[macro][pin] = fields[1]
                elif macro and pin and fields[0] == "RECT" and (macro, pin) not in self.pin_box:
                    x1, y1, x2, y2 = (float(value) for value in fields[1:5])
                    self.pin_box[(macro, pin)] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif macro and pin and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None

    def area(self, cell):
        if cell not in self.size:
            fail(f"no LEF SIZE for {cell}")
        width, height = self.size[cell]
        return width * height

    def is_output(self, cell, pin):
        return self.direction.get(cell, {}).get(pin, "INPUT").startswith("OUTPUT")


def read_power(path):
    say(f"reading {path}")
    power = {}
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            power[row["instance"]] = float(row["total_w"])
    if not power:
        fail(f"{path} holds no instances")
    return power


def read_netlist(path):
    say(f"reading {path}")
    cells = {}
    instance = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|swe_\w+)\s+(\\\S+|\S+)\s*\(")
    for line in read_text(path).splitlines():
        match = instance.match(line)
        if match:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"{path} holds no cell instances")
    return cells


# Origin of a cell from its name and master, as the flow names them
def origin(name, cell, eco):
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
        return "fill"
    if cell == SRAM:
        return "SRAM"
    if cell == PARTITION:
        return "partition"
    if name in eco:
        return "ECO"
    if cell == "sg13g2_antennanp":
        return "antenna"
    if name.startswith("spare_"):
        return "tie" if cell.startswith("sg13g2_tie") else "spare"
    if re.match(r"clk_(trunk|tap|gates)_", name):
        return "clock trunk"
    if name.startswith("clk_pad_"):
        return "clock balance"
    if name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock tree"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gate"
    if name.startswith("scan_en_l"):
        return "scan enable tree"
    if re.match(r"(input|output)\d+$", name) or "_port_buf" in name:
        return "port buffer"
    if re.match(r"(hold|signoff_hold_)\d+$", name):
        return "hold"
    if re.match(r"rebuffer\d+$", name) or name.startswith("signoff_fix_"):
        return "timing, rebuffer"
    if re.match(r"split\d+$", name):
        return "timing, split"
    if re.match(r"remap\d+$", name):
        return "timing, logic rebuilt"
    if re.match(r"(wire|max_length)\d+$", name):
        return "long wire"
    if re.match(r"load_slew\d+$", name):
        return "slew"
    if re.match(r"max_cap\d+$", name):
        return "capacitance"
    if re.match(r"fanout\d+$", name):
        return "fanout"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if FLOP.match(cell):
        return "register"
    return "logic"


POWER_GROUPS = [
    ("clock network", ["clock trunk", "clock balance", "clock tree", "clock gate"]),
    ("registers", ["register"]),
    ("SRAMs", ["SRAM"]),
    ("combinational logic from synthesis", ["logic"]),
    ("timing repair, rebuffer", ["timing, rebuffer"]),
    ("timing repair, split", ["timing, split"]),
    ("timing repair, logic rebuilt", ["timing, logic rebuilt"]),
    ("long wire repair", ["long wire"]),
    ("slew repair", ["slew"]),
    ("capacitance repair", ["capacitance"]),
    ("fanout repair", ["fanout"]),
    ("hold buffers", ["hold"]),
    ("scan enable tree", ["scan enable tree"]),
    ("port buffers", ["port buffer"]),
    ("spare cells", ["spare"]),
    ("tie cells", ["tie"]),
    ("antenna diodes", ["antenna"]),
    ("ECO cells", ["ECO"]),
    ("fill", ["fill"]),
]


def drive(cell):
    match = DRIVE.search(cell)
    return int(match.group(1)) if match else 0


def register_stem(name):
    return re.sub(r"\[[^\]]*\]", "", name.split("$")[0])


def unit_of_name(name):
    if name.startswith("u_corr"):
        return name.split(".")[0]
    if name.startswith("u_"):
        return name.split(".")[0]
    return None


# Connectivity helpers on one level
class Level:
    def __init__(self, design, lef, power, netlist, eco):
        self.design = design
        self.lef = lef
        self.power = power
        self.netlist = netlist
        self.origin = {name: origin(name, cell, eco) for name, (cell, *_rest) in design.cells.items()}
        missing = [name for name in design.cells if name not in power]
        if missing:
            fail(f"{len(missing)} cells of {design.path} have no power in the workload table, such as {missing[0]}")
        self.fanout_unit = {}

    def cell(self, name):
        return self.design.cells[name][0]

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.ports.get(pin, (None, "INPUT"))[1] == "INPUT":
                    return (inst, pin)
            elif self.lef.is_output(self.cell(inst), pin):
                return (inst, pin)
        return None

    def loads(self, net):
        result = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.ports.get(pin, (None, "INPUT"))[1] != "INPUT":
                    result.append((inst, pin))
            elif not self.lef.is_output(self.cell(inst), pin):
                result.append((inst, pin))
        return result

    def inputs(self, inst):
        cell = self.cell(inst)
        return [pin for pin, direction in self.lef.direction[cell].items()
                if direction == "INPUT" and (inst, pin) in self.design.pin_net]

    def output_net(self, inst):
        cell = self.cell(inst)
        for pin, direction in self.lef.direction[cell].items():
            if direction.startswith("OUTPUT") and (inst, pin) in self.design.pin_net:
                return self.design.pin_net[(inst, pin)]
        return None

    def place(self, inst, pin):
        if inst == "PIN":
            return self.design.ports[pin][0]
        cell, x, y, orient = self.design.cells[inst]
        width, height = self.lef.size[cell]
        box = self.lef.pin_box.get((cell, pin))
        if box is None or orient not in ("N", "S", "FN", "FS") or width * height < 1000:
            return (x + width / 2, y + height / 2)
        px, py = box
        if orient in ("S", "FN"):
            px = width - px
        if orient in ("S", "FS"):
            py = height - py
        return (x + px, y + py)

    # Trace a register's clock pin back to a clock gate or the clock's root
    def clock_gate(self, inst):
        cell = self.cell(inst)
        pins = [pin for pin in CLOCK_PINS if (inst, pin) in self.design.pin_net]
        if not pins:
            return None, "no clock pin"
        net = self.design.pin_net[(inst, pins[0])]
        for _ in range(60):
            source = self.driver(net)
            if source is None:
                return None, f"undriven net {net}"
            name, pin = source
            if name == "PIN":
                return None, f"port {pin}"
            driver_cell = self.cell(name)
            if driver_cell.startswith("sg13g2_slgcp") or driver_cell.startswith("sg13g2_lgcp"):
                return name, "gate"
            inputs = self.inputs(name)
            if len(inputs) != 1:
                return None, f"{driver_cell} {name}"
            net = self.design.pin_net[(name, inputs[0])]
        return None, "too deep"

    # Unit of a cell: its own name, else the registers that its output reaches
    def unit(self, inst):
        if inst == "PIN":
            return "ports"
        named = unit_of_name(inst)
        if named and self.origin[inst] not in ("tie",):
            return named
        if inst in self.fanout_unit:
            return self.fanout_unit[inst]
        seen = {inst}
        frontier = [inst]
        found = collections.Counter()
        for _ in range(12):
            following = []
            for current in frontier:
                net = self.output_net(current) if current != "PIN" else None
                if net is None:
                    continue
                for load, pin in self.loads(net):
                    if load == "PIN":
                        found["ports"] += 1
                        continue
                    if load in seen:
                        continue
                    seen.add(load)
                    unit = unit_of_name(load)
                    if unit and self.origin[load] in ("register", "SRAM", "partition", "clock gate"):
                        found[unit] += 1
                    else:
                        following.append(load)
            if found:
                break
            frontier = following
        result = found.most_common(1)[0][0] if found else "unknown"
        self.fanout_unit[inst] = result
        return result


def table_rst(title, header, rows, widths=None):
    lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(value))
    lines.append("")
    return "\n".join(lines)


def write_csv(path, header, rows):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(header)
        writer.writerows(rows)


def mw(value):
    return f"{value * 1e3:.3f}"


# Power by group
def power_groups(level, label, partitions=None):
    by_origin = collections.Counter()
    count = collections.Counter()
    for name, kind in level.origin.items():
        by_origin[kind] += level.power[name]
        count[kind] += 1
    own = sum(by_origin.values())
    rows = []
    total = own + (4 * partitions if partitions else 0)
    for group, kinds in POWER_GROUPS:
        value = sum(by_origin[kind] for kind in kinds)
        cells = sum(count[kind] for kind in kinds)
        if not cells:
            continue
        rows.append([group, cells, mw(value), f"{100 * value / own:.2f}",
                     f"{100 * value / total:.2f}" if partitions else ""])
    rows.append([f"{label}, own cells", sum(count.values()), mw(own), "100.00",
                 f"{100 * own / total:.2f}" if partitions else ""])
    if partitions:
        rows.append(["four partitions, 4 x own sign-off", 4, mw(4 * partitions), "",
                     f"{100 * 4 * partitions / total:.2f}"])
        rows.append(["total", "", mw(total), "", "100.00"])
    return own, total, rows


# Registers by group with their clock gating
def register_groups(level):
    groups = collections.OrderedDict()
    reasons = collections.Counter()
    split = collections.Counter()
    for name, kind in level.origin.items():
        if kind != "register":
            continue
        gate, reason = level.clock_gate(name)
        reasons[reason if gate is None else "gate"] += 1
        split[gate is not None] += level.power[name]
        stem = register_stem(name)
        group = groups.setdefault(stem, {"count": 0, "power": 0.0, "gated": 0, "gates": set(),
                                         "cells": collections.Counter()})
        group["count"] += 1
        group["power"] += level.power[name]
        group["cells"][level.cell(name)] += 1
        if gate:
            group["gated"] += 1
            group["gates"].add(gate)
    rows = []
    for stem, group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        if group["gated"] == group["count"]:
            gating = f"gated ({len(group['gates'])} gate{'s' if len(group['gates']) > 1 else ''})"
        elif group["gated"] == 0:
            gating = "ungated"
        else:
            gating = f"{group['gated']} of {group['count']} gated"
        rows.append([stem, group["count"], mw(group["power"]),
                     f"{1e6 * group['power'] / group['count']:.2f}", gating,
                     " ".join(f"{cell.replace('sg13g2_', '')} {number}" for cell, number in group["cells"].most_common())])
    return rows, reasons, split


# Area by origin, scan swap apart
def area_rows(level, report_area):
    lef = level.lef
    area = collections.Counter()
    count = collections.Counter()
    swap = 0.0
    swap_count = 0
    unmatched = 0
    for name, kind in level.origin.items():
        cell = level.cell(name)
        value = lef.area(cell)
        if kind == "register":
            plain = level.netlist.get(name)
            scan = PLAIN_OF_SCAN.match(cell)
            if plain and scan and FLOP.match(plain) and not plain.startswith("sg13g2_sdf"):
                twin = "sg13g2_s" + plain[len("sg13g2_"):]
                if twin not in lef.size:
                    fail(f"no scan twin {twin} in the LEF for {name}")
                delta = lef.area(twin) - lef.area(plain)
                swap += delta
                swap_count += 1
                value -= delta
            else:
                unmatched += 1
        area[kind] += value
        count[kind] += 1
    rows = []
    order = [("synthesis, logic", "logic"), ("synthesis, flops (plain flop area)", "register"),
             ("synthesis, clock gates", "clock gate")]
    for label, kind in order:
        rows.append([label, count[kind], f"{area[kind]:,.1f}"])
    rows.append(["scan, flop swap (scan flop less plain flop)", swap_count, f"{swap:,.1f}"])
    for label, kind in [("scan, enable tree", "scan enable tree"), ("clock, trunk and taps", "clock trunk"),
                        ("clock, balance buffers", "clock balance"), ("clock, tree", "clock tree"),
                        ("repair, long wire", "long wire"), ("repair, slew", "slew"),
                        ("repair, capacitance", "capacitance"), ("repair, fanout", "fanout"),
                        ("repair, timing rebuffer", "timing, rebuffer"), ("repair, timing split", "timing, split"),
                        ("repair, timing logic rebuilt", "timing, logic rebuilt"), ("hold", "hold"),
                        ("spare", "spare"), ("tie", "tie"), ("antenna", "antenna"), ("port buffers", "port buffer"),
                        ("ECO", "ECO")]:
        if count[kind]:
            rows.append([label, count[kind], f"{area[kind]:,.1f}"])
    standard = sum(value for kind, value in area.items() if kind not in ("fill", "SRAM", "partition")) + swap
    cells = sum(number for kind, number in count.items() if kind not in ("fill", "SRAM", "partition"))
    rows.append(["total, standard cells without fill", cells, f"{standard:,.1f}"])
    rows.append(["sign-off cell_area_um2", "", f"{report_area:,.1f}"])
    rows.append(["difference", "", f"{standard - report_area:+.3f}"])
    rows.append(["fill (not in the total)", count["fill"], f"{area['fill']:,.1f}"])
    for kind in ("SRAM", "partition"):
        if count[kind]:
            rows.append([f"{kind} macros (not in the total)", count[kind], f"{area[kind]:,.1f}"])
    return rows, standard, unmatched


# What the tie cells drive
def tie_rows(level):
    pins = collections.Counter()
    ties = collections.Counter()
    for name, kind in level.origin.items():
        cell = level.cell(name)
        if not cell.startswith("sg13g2_tie"):
            continue
        net = level.output_net(name)
        kinds = collections.Counter()
        for load, pin in level.loads(net) if net else []:
            load_kind = level.origin.get(load, "port")
            load_cell = level.cell(load) if load != "PIN" else ""
            if load.startswith("spare_"):
                what = "spare cell inputs"
            elif load_cell == SRAM:
                what = "SRAM pins"
            elif load_cell == PARTITION:
                what = "partition pins"
            elif FLOP.match(load_cell) and pin in RESET_PINS:
                what = "flop reset pins"
            elif FLOP.match(load_cell):
                what = f"flop {pin} pins"
            elif load_kind == "ECO":
                what = "ECO cell inputs"
            else:
                what = "constants into logic"
            kinds[what] += 1
        for what, number in kinds.items():
            pins[(cell.replace("sg13g2_", ""), what)] += number
        main = kinds.most_common(1)[0][0] if kinds else "nothing"
        ties[(cell.replace("sg13g2_", ""), main)] += 1
    rows = []
    for key in sorted(set(pins) | set(ties)):
        rows.append([key[0], key[1], ties.get(key, 0), pins.get(key, 0)])
    return rows


# Repair buffer trees from their original drivers
def repair_nets(level):
    repair = {name for name, kind in level.origin.items()
              if kind in REPAIR_BUFFERS and BUFFER.match(level.cell(name))}
    # Hold buffers inside a tree are passed through, so that a tree starts at its logic driver
    chain = repair | {name for name, kind in level.origin.items() if kind == "hold"}
    roots = {}
    for name in repair:
        inputs = level.inputs(name)
        if not inputs:
            continue
        net = level.design.pin_net[(name, inputs[0])]
        source = level.driver(net)
        while source and source[0] in chain and source[0] not in repair:
            inputs = level.inputs(source[0])
            net = level.design.pin_net[(source[0], inputs[0])]
            source = level.driver(net)
        if source and source[0] in repair:
            continue
        roots.setdefault(net, source)
    rows = []
    for net, source in roots.items():
        buffers = collections.Counter()
        watts = 0.0
        sinks = []
        frontier = [net]
        depth = 0
        while frontier:
            following = []
            for current in frontier:
                for load, pin in level.loads(current):
                    if load in chain:
                        buffers[level.origin[load]] += 1
                        if load in repair:
                            watts += level.power[load]
                        out = level.output_net(load)
                        if out:
                            following.append(out)
                    else:
                        sinks.append((load, pin))
            if following:
                depth += 1
            frontier = following
        if source is None:
            driver, driver_cell, where = "(none)", "", None
        else:
            driver = source[0] if source[0] != "PIN" else f"port {source[1]}"
            driver_cell = level.cell(source[0]) if source[0] != "PIN" else "port"
            where = level.place(*source)
        distance = 0.0
        if where:
            for load, pin in sinks:
                x, y = level.place(load, pin)
                distance = max(distance, abs(x - where[0]) + abs(y - where[1]))
        unit = level.unit(source[0]) if source else "unknown"
        if source and source[0] not in ("PIN",) and level.cell(source[0]) == PARTITION:
            unit = source[0]
        pins = collections.Counter(pin for _, pin in sinks)
        if sum(pins[pin] for pin in RESET_PINS) * 2 > len(sinks):
            unit = "reset"
        load_pins = " ".join(f"{pin} {number}" for pin, number in pins.most_common(2))
        channel = "u_select" in driver or "u_select" in net
        rows.append({"net": net, "driver": driver, "cell": driver_cell, "unit": unit, "pins": load_pins,
                     "buffers": sum(number for kind, number in buffers.items() if kind != "hold"), "power": watts, "kinds": buffers, "depth": depth, "loads": len(sinks),
                     "distance": distance, "channel": channel})
    rows.sort(key=lambda row: (-row["buffers"], -row["distance"]))
    return rows, len(repair)


def hold_units(level):
    holds = [name for name, kind in level.origin.items() if kind == "hold"]
    units = collections.Counter()
    for name in holds:
        frontier = [name]
        seen = set()
        endpoints = collections.Counter()
        while frontier and not endpoints:
            following = []
            for current in frontier:
                net = level.output_net(current)
                for load, pin in level.loads(net) if net else []:
                    if load in seen:
                        continue
                    seen.add(load)
                    if load != "PIN" and level.origin[load] in REPAIR_BUFFERS | {"hold"} \
                            and BUFFER.match(level.cell(load)):
                        following.append(load)
                    elif load == "PIN":
                        endpoints["ports"] += 1
                    else:
                        endpoints[level.unit(load)] += 1
            frontier = following
        units[endpoints.most_common(1)[0][0] if endpoints else "drives nothing"] += 1
    return sorted(units.items(), key=lambda item: -item[1]), len(holds)


def main():
    parser = argparse.ArgumentParser(
        description="Power, area and repair buffer breakdown of a signed-off build of the partition "
                    "and the released top, as tables in reStructuredText and CSV.")
    parser.add_argument("--build", required=True, help="build folder of a make signoff run")
    parser.add_argument("--eco", default="error_halt", help="ECO whose final top is described (default error_halt)")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--cell-lef", default="/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    parser.add_argument("--sram-lef",
                        default=f"/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef")
    parser.add_argument("--partition-lef", help="partition abstract (default BUILD/swe_correlator/views)")
    parser.add_argument("--partition-def", help="partition final DEF (default from BUILD)")
    parser.add_argument("--top-def", help="released top's final DEF (default from BUILD)")
    parser.add_argument("--base-def", help="base top's final DEF, for the ECO cells (default from BUILD)")
    args = parser.parse_args()

    build = args.build
    eco_dir = os.path.join(build, "eco", args.eco)
    paths = {
        "partition_def": args.partition_def or os.path.join(build, "swe_correlator/final/swe_correlator.def"),
        "top_def": args.top_def or os.path.join(eco_dir, "final/swe_mapper.def"),
        "base_def": args.base_def or os.path.join(build, "swe_mapper/final/swe_mapper.def"),
        "partition_power": os.path.join(build, "swe_correlator/signoff/power/instances.tsv"),
        "top_power": os.path.join(eco_dir, "signoff/power/instances.tsv"),
        "partition_report": os.path.join(build, "swe_correlator/signoff/report.json"),
        "top_report": os.path.join(eco_dir, "signoff/report.json"),
        "partition_netlist": os.path.join(build, "swe_correlator/synth/swe_correlator.v"),
        "top_netlist": os.path.join(build, "swe_mapper/synth/swe_mapper.v"),
        "eco_cells": os.path.join(eco_dir, "eco_cells.txt"),
        "partition_lef": args.partition_lef or os.path.join(build, "swe_correlator/views/swe_correlator.lef"),
    }
    for key, path in paths.items():
        if not os.path.isfile(path):
            fail(f"missing input {key}: {path}")
    os.makedirs(args.out, exist_ok=True)

    import json
    reports = {}
    for level in ("partition", "top"):
        with open(paths[f"{level}_report"]) as file:
            figures = json.load(file).get("figures", {})
        for key in ("power_mw", "cell_area_um2"):
            if key not in figures:
                fail(f"{paths[level + '_report']} has no figure {key}")
        reports[level] = figures

    lef = Lef([args.cell_lef, args.sram_lef, paths["partition_lef"]])

    # Cells that the ECOs left on the released top
    base = Def(paths["base_def"])
    top = Def(paths["top_def"])
    eco = {name for name, (cell, *_rest) in top.cells.items()
           if name not in base.cells and not cell.startswith("sg13g2_fill")}
    removed = [name for name, (cell, *_rest) in base.cells.items()
               if name not in top.cells and not cell.startswith("sg13g2_fill")]
    for line in read_text(paths["eco_cells"]).splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "used":
            if fields[1] not in top.cells:
                fail(f"used spare {fields[1]} is not in {paths['top_def']}")
            eco.add(fields[1])
    say(f"ECO cells on the released top: {len(eco)}, base cells gone: {len(removed)}")
    del base

    partition = Def(paths["partition_def"])
    levels = {
        "partition": Level(partition, lef, read_power(paths["partition_power"]),
                           read_netlist(paths["partition_netlist"]), set()),
        "top": Level(top, lef, read_power(paths["top_power"]), read_netlist(paths["top_netlist"]), eco),
    }

    out = []
    partition_mw = reports["partition"]["power_mw"] / 1e3
    summary = {}
    for label, level in levels.items():
        say(f"{label}: power by group")
        own, total, rows = power_groups(level, label, partition_mw if label == "top" else None)
        header = ["Group", "Cells", "mW", "% of own", "% of total"]
        write_csv(os.path.join(args.out, f"{label}_power.csv"), header, rows)
        out.append(table_rst(f"{label}: workload power by group", header, rows))
        expected = reports[label]["power_mw"] / 1e3
        check = total if label == "top" else own
        summary[f"{label}_power"] = (check * 1e3, expected * 1e3)
        if abs(check - expected) > 1e-6:
            fail(f"{label}: groups add up to {check * 1e3:.4f} mW against the sign-off's {expected * 1e3:.4f} mW")

        say(f"{label}: registers by group and clock gating")
        rows, reasons, split = register_groups(level)
        header = ["Register group", "Flops", "mW", "uW per flop", "Clock", "Cells"]
        write_csv(os.path.join(args.out, f"{label}_registers.csv"), header, rows)
        out.append(table_rst(f"{label}: registers by group, top 25 of {len(rows)}", header, rows[:25]))
        out.append("Clock sources of the registers: "
                   + ", ".join(f"{reason} {number}" for reason, number in reasons.most_common())
                   + f"; power behind a gate {mw(split[True])} mW, ungated {mw(split[False])} mW\n")

        say(f"{label}: area by origin")
        rows, standard, unmatched = area_rows(level, reports[label]["cell_area_um2"])
        header = ["Origin", "Cells", "Area (um2)"]
        write_csv(os.path.join(args.out, f"{label}_area.csv"), header, rows)
        out.append(table_rst(f"{label}: cells by origin", header, rows))
        out.append(f"Registers without a plain flop in the synthesis netlist: {unmatched}\n")
        summary[f"{label}_area"] = (standard, reports[label]["cell_area_um2"])

        say(f"{label}: tie cells")
        rows = tie_rows(level)
        header = ["Tie", "Drives", "Cells", "Pins"]
        write_csv(os.path.join(args.out, f"{label}_ties.csv"), header, rows)
        out.append(table_rst(f"{label}: tie cells by what they drive", header, rows))

    level = levels["top"]
    say("top: repair buffer trees")
    nets, buffers = repair_nets(level)
    header = ["Net", "Driver", "Driver cell", "Unit", "Repair buffers", "Buffer power (mW)", "By origin", "Depth",
              "Loads", "Main load pins", "Distance (mm)", "Crossbar channel select"]
    rows = [[row["net"], row["driver"], row["cell"].replace("sg13g2_", ""), row["unit"], row["buffers"], mw(row["power"]),
             " ".join(f"{kind} {number}" for kind, number in row["kinds"].most_common()), row["depth"],
             row["loads"], row["pins"], f"{row['distance'] / 1000:.2f}", "yes" if row["channel"] else ""]
            for row in nets]
    write_csv(os.path.join(args.out, "top_repair_nets.csv"), header, rows)
    out.append(table_rst(f"top: nets with the most repair buffers, 30 of {len(rows)} ({buffers} buffers)",
                         header, rows[:30]))

    units = collections.OrderedDict()
    for row in nets:
        unit = units.setdefault(row["unit"], {"nets": 0, "buffers": 0, "far": 0, "weak": 0, "distance": []})
        unit["nets"] += 1
        unit["buffers"] += row["buffers"]
        unit["distance"].append(row["distance"])
        if row["distance"] > 1000:
            unit["far"] += 1
        if drive(row["cell"]) == 1:
            unit["weak"] += 1
    rows = []
    for unit, data in sorted(units.items(), key=lambda item: -item[1]["buffers"]):
        distances = sorted(data["distance"])
        rows.append([unit, data["nets"], data["buffers"], f"{distances[len(distances) // 2] / 1000:.2f}",
                     f"{distances[-1] / 1000:.2f}", data["far"], data["weak"]])
    header = ["Unit", "Nets", "Buffers", "Median distance (mm)", "Largest (mm)", "Nets over 1 mm",
              "Drive-1 drivers"]
    write_csv(os.path.join(args.out, "top_repair_units.csv"), header, rows)
    out.append(table_rst("top: repair buffer trees by unit", header, rows))

    groups = collections.OrderedDict()
    for row in nets:
        if row["cell"] == SRAM:
            key = "u_store.u_bank*.u_sram A_DOUT"
        elif row["cell"] == PARTITION:
            key = "u_corr* outputs"
        elif row["net"].startswith("u_"):
            key = re.sub(r"u_bank\d+", "u_bank*", register_stem(row["net"]))
        else:
            key = f"gates of {row['unit']}"
        group = groups.setdefault(key, {"nets": 0, "buffers": 0, "distance": 0.0, "cells": collections.Counter(),
                                        "power": 0.0})
        group["power"] += row["power"]
        group["nets"] += 1
        group["buffers"] += row["buffers"]
        group["distance"] = max(group["distance"], row["distance"])
        group["cells"][row["cell"].replace("sg13g2_", "")] += 1
    rows = [[key, data["nets"], data["buffers"], mw(data["power"]), f"{data['distance'] / 1000:.2f}",
             " ".join(f"{cell} {number}" for cell, number in data["cells"].most_common(2))]
            for key, data in sorted(groups.items(), key=lambda item: -item[1]["buffers"])]
    header = ["Signal", "Nets", "Buffers", "Buffer power (mW)", "Largest distance (mm)", "Drivers"]
    write_csv(os.path.join(args.out, "top_repair_signals.csv"), header, rows)
    out.append(table_rst("top: repair buffer trees by signal, top 20", header, rows[:20]))

    bins = [(0, 250), (250, 500), (500, 1000), (1000, 2000), (2000, 1e9)]
    rows = []
    for low, high in bins:
        chosen = [row for row in nets if low <= row["distance"] < high]
        rows.append([f"{low / 1000:.2f} to {high / 1000:.2f} mm" if high < 1e9 else f"over {low / 1000:.2f} mm",
                     len(chosen), sum(row["buffers"] for row in chosen),
                     sum(1 for row in chosen if drive(row["cell"]) == 1)])
    header = ["Driver to farthest load", "Nets", "Buffers", "Drive-1 drivers"]
    write_csv(os.path.join(args.out, "top_repair_distance.csv"), header, rows)
    out.append(table_rst("top: repair buffer trees by distance", header, rows))

    say("top: hold buffers by endpoint unit")
    units, holds = hold_units(level)
    header = ["Endpoint unit", "Hold buffers"]
    rows = [[unit, number] for unit, number in units]
    write_csv(os.path.join(args.out, "top_hold.csv"), header, rows)
    out.append(table_rst(f"top: hold buffers by endpoint unit ({holds})", header, rows))

    out.append(f"ECO cells on the released top: {len(eco)}; base cells that the ECOs removed: {len(removed)}\n")
    for key, (value, expected) in summary.items():
        out.append(f"{key}: {value:,.4f} against the sign-off's {expected:,.4f}\n")
    with open(os.path.join(args.out, "breakdown.rst"), "w") as file:
        file.write("Breakdown tables\n================\n\n" + "\n".join(out))
    say(f"tables in {args.out}")


if __name__ == "__main__":
    main()
