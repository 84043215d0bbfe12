#!/usr/bin/env python3
# Hand-off views of swe_mapper

import argparse
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


class Counter:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def record(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {self.name}: {text}", flush=True)

    def close(self):
        print(f"{self.name}: {self.passed} passed, {self.failed} failed", flush=True)
        return self.failed == 0


# Liberty reader
# Every line must be one of the forms that the timing model writer uses, so that a line that is
# skipped can't hide an arc.

class Group:
    def __init__(self, kind, argument, parent):
        self.kind = kind
        self.argument = argument
        self.parent = parent
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_GROUP = re.compile(r'^\s*(\w+)\s*\(([^()]*)\)\s*\{\s*$')
LIBERTY_SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')
LIBERTY_COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')
LIBERTY_OPEN_COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*),\s*\\\s*$')
LIBERTY_CONTINUED = re.compile(r'^\s*(".*"),\s*\\\s*$')
LIBERTY_LAST = re.compile(r'^\s*(".*")\s*\)\s*;\s*$')
LIBERTY_COMMENT = re.compile(r'^\s*/\*.*\*/\s*$')


def read_liberty(path):
    root = Group("file", "", None)
    current = root
    pending = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if pending is not None:
                match = LIBERTY_CONTINUED.match(line)
                if match:
                    pending[1].append(match.group(1))
                    continue
                match = LIBERTY_LAST.match(line)
                if match:
                    pending[1].append(match.group(1))
                    current.attributes.setdefault(pending[0], []).append(", ".join(pending[1]))
                    pending = None
                    continue
                raise CheckError(f"{path}:{number}: unparsed line in a table: {line.strip()}")
            if not line.strip() or LIBERTY_COMMENT.match(line):
                continue
            match = LIBERTY_GROUP.match(line)
            if match:
                group = Group(match.group(1), match.group(2).strip().strip('"'), current)
                current.children.append(group)
                current = group
                continue
            if line.strip() == "}":
                if current.parent is None:
                    raise CheckError(f"{path}:{number}: closing brace without a group")
                current = current.parent
                continue
            match = LIBERTY_SIMPLE.match(line)
            if match:
                current.attributes.setdefault(match.group(1), []).append(match.group(2).strip('"'))
                continue
            match = LIBERTY_COMPLEX.match(line)
            if match:
                current.attributes.setdefault(match.group(1), []).append(match.group(2))
                continue
            match = LIBERTY_OPEN_COMPLEX.match(line)
            if match:
                pending = (match.group(1), [match.group(2)])
                continue
            raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if current is not root or pending is not None:
        raise CheckError(f"{path}: file ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(" ", "").split(",") if value]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.argument)
        if group.argument == "scalar":
            self.variables, self.indices = [], []
        elif template is None:
            raise CheckError(f"table {group.kind} names no known template {group.argument}")
        else:
            self.variables = [template.attributes[name][0] for name in ("variable_1", "variable_2")
                              if name in template.attributes]
            self.indices = [numbers(template.attributes[name][0]) for name in ("index_1", "index_2")
                            if name in template.attributes]
        for position, name in enumerate(("index_1", "index_2")):
            if name in group.attributes:
                self.indices[position] = numbers(group.attributes[name][0])
        flat = numbers(group.attributes["values"][0])
        if len(self.indices) == 2:
            columns = len(self.indices[1])
            self.values = [flat[row * columns:(row + 1) * columns] for row in range(len(self.indices[0]))]
            if len(flat) != columns * len(self.indices[0]):
                raise CheckError(f"table {group.kind} has {len(flat)} values for {len(self.indices[0])} x {columns}")
        elif len(self.indices) == 1:
            self.values = flat
            if len(flat) != len(self.indices[0]):
                raise CheckError(f"table {group.kind} has {len(flat)} values for {len(self.indices[0])}")
        else:
            self.values = flat

    def evaluate(self, point):
        # Value and error bound of the linear interpolation at a point named by variable
        if not self.indices:
            return self.values[0], 0.0
        coordinates = [point[name] for name in self.variables]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, coordinates[0])
        axis_x, axis_y = self.indices
        lower, upper, weight = bracket(axis_x, coordinates[0])
        below, below_error = interpolate(axis_y, self.values[lower], coordinates[1])
        above, above_error = interpolate(axis_y, self.values[upper], coordinates[1])
        value = below + weight * (above - below)
        across = [interpolate(axis_x, [row[column] for row in self.values], coordinates[0])[1]
                  for column in range(len(axis_y))]
        return value, max(below_error, above_error) + max(across)


def bracket(axis, x):
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    span = axis[index + 1] - axis[index]
    return index, index + 1, (x - axis[index]) / span


def interpolate(axis, values, x):
    lower, upper, weight = bracket(axis, x)
    value = values[lower] + weight * (values[upper] - values[lower])

    # Bound the error of the straight line by the table's own curvature next to the interval
    curvature = 0.0
    for start in (lower - 1, lower):
        if start < 0 or start + 2 >= len(axis):
            continue
        first = (values[start + 1] - values[start]) / (axis[start + 1] - axis[start])
        second = (values[start + 2] - values[start + 1]) / (axis[start + 2] - axis[start + 1])
        curvature = max(curvature, abs(second - first) / ((axis[start + 2] - axis[start]) / 2))
    error = curvature * (x - axis[lower]) * (axis[upper] - x) / 2
    return value, error


def model_arcs(path):
    library = read_liberty(path).find("library")
    if len(library) != 1:
        raise CheckError(f"{path} holds {len(library)} libraries")
    library = library[0]
    templates = {group.argument: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} cells")
    pins = {}
    arcs = {}
    for supply in cells[0].find("pg_pin"):
        kind = supply.attributes["pg_type"][0]
        pins[supply.argument] = ({"primary_power": "power", "primary_ground": "ground"}.get(kind, kind), 0.0)
    members = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in members:
        direction = pin.attributes["direction"][0]
        capacitance = float(pin.attributes.get("capacitance", ["0"])[0])
        pins[pin.argument] = (direction, capacitance)
        for timing in pin.find("timing"):
            kind = timing.attributes["timing_type"][0]
            related = timing.attributes.get("related_pin", [""])[0]
            early = "sdf_cond" in timing.attributes
            for table in timing.children:
                key = (pin.argument, kind, related, early, table.kind)
                if key in arcs:
                    raise CheckError(f"{path}: {pin.argument} has two {kind} {table.kind} tables on {related}")
                arcs[key] = Table(table, templates)
    return pins, arcs


# Reference figures of the routed top

def read_reference(path):
    conditions, ports, rows, bounds, unclocked = {}, {}, [], [], []
    ended = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if ended is not None:
                raise CheckError(f"{path}:{number}: line after the end mark")
            if fields[0] == "condition" and len(fields) == 3:
                conditions[fields[1]] = float(fields[2])
            elif fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] in ("check", "output") and len(fields) == 6:
                rows.append((fields[0], fields[1], fields[2], fields[3], fields[4], float(fields[5])))
            elif fields[0] == "unclocked" and len(fields) == 3:
                unclocked.append((fields[1], fields[2]))
            elif fields[0] == "bound" and len(fields) == 4:
                bounds.append((fields[1], float(fields[2]), float(fields[3])))
            elif fields[0] == "end" and len(fields) == 2:
                ended = int(fields[1])
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if ended is None:
        raise CheckError(f"{path} has no end mark: the session did not finish")
    held = len(rows) + len(bounds) + len(unclocked)
    if ended != held:
        raise CheckError(f"{path} ends at {ended} figures but holds {held}")
    if set(conditions) != {"slew", "load"}:
        raise CheckError(f"{path} gives the conditions {sorted(conditions)}")
    return conditions, ports, rows, bounds, unclocked


def read_derates(path):
    derates = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$', line)
            if match:
                if match.group(1) in derates:
                    raise CheckError(f"{path} sets the {match.group(1)} derate twice")
                derates[match.group(1)] = float(match.group(2))
            elif "set_timing_derate" in line:
                raise CheckError(f"{path}: derate not read by this check: {line.strip()}")
    if set(derates) != {"early", "late"}:
        raise CheckError(f"{path} gives no early and late derate")
    return derates


def port_group(name):
    return re.sub(r'\[\d+\]$', '', name)


def check_timing(arguments):
    counter = Counter(f"timing {arguments.corner}")
    print(f"check views: timing at the {arguments.corner} corner, {arguments.liberty}", flush=True)
    pins, arcs = model_arcs(arguments.liberty)
    conditions, ports, rows, bounds, unclocked = read_reference(arguments.reference)
    derates = read_derates(arguments.sdc)
    slew, load = conditions["slew"], conditions["load"]
    print(f"check views: {len(pins)} pins and {len(arcs)} tables in the view, {len(ports)} ports and "
          f"{len(rows)} figures of the routed top, slew {slew} ns, load {load} pF, derates "
          f"{derates['early']} / {derates['late']}", flush=True)

    # Ports against pins
    for name, direction in sorted(ports.items()):
        counter.record(name in pins and pins[name][0] == direction,
                       f"port {name} ({direction}) is {pins.get(name, ('missing',))[0]} in the view")
    for name in sorted(set(pins) - set(ports)):
        counter.record(False, f"pin {name} of the view is no port of the routed top")

    # Paths that no clock times, which the view can't carry
    for port, pin in unclocked:
        counter.record(False, f"{port}: its path to {pin} is timed on no clock in the routed top")

    # Figures against the model
    worst = defaultdict(lambda: (0.0, 0.0, ""))
    covered = set()
    for kind, port, side, edge, clock, reference in rows:
        if port not in pins:
            continue
        if kind == "check":
            timing_type = f"{side}_rising"
            key = (port, timing_type, clock, False, f"{edge}_constraint")
            point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
            scale = 1.0
        else:
            timing_type = "rising_edge"
            key = (port, timing_type, clock, side == "min", f"cell_{edge}")
            point = {"input_net_transition": slew, "total_output_net_capacitance": pins[port][1] + load}
            scale = derates["late"] if side == "max" else derates["early"]
            side = f"clock to output {side}"
        if key not in arcs:
            counter.record(False, f"{port}: no {timing_type} arc on {clock} for {key[4]} in the view, "
                                  f"where the routed top gives {reference:.4f} ns")
            continue
        covered.add(key)
        value, error = arcs[key].evaluate(point)
        value *= scale
        tolerance = arguments.rounding + scale * error + arguments.drift * slew
        difference = value - reference
        counter.record(abs(difference) <= tolerance,
                       f"{port} {side} {edge} on {clock}: view {value:.4f} ns, routed top {reference:.4f} ns, "
                       f"difference {difference * 1000:+.1f} ps against {tolerance * 1000:.1f} ps")
        group = (port_group(port), side)
        if abs(difference) >= abs(worst[group][0]):
            worst[group] = (difference, tolerance, port)

    # Arcs that the routed top does not confirm, and arcs of other kinds
    clocks = sorted({row[4] for row in rows})
    clock_arcs = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
    for key in sorted(arcs):
        port, timing_type, clock, early, table = key
        if table in ("rise_transition", "fall_transition") and timing_type == "rising_edge":
            continue
        if timing_type in clock_arcs and port in clocks:
            continue
        if timing_type in ("setup_rising", "hold_rising", "rising_edge"):
            counter.record(key in covered, f"{port}: {timing_type} {table} on {clock} in the view has no path "
                                           f"in the routed top")
        else:
            counter.record(False, f"{port}: {timing_type} {table} on {clock} is an arc that this check "
                                  f"does not compare")

    # Clock pins with their tree and period
    for clock in clocks:
        kinds = {key[1] for key in arcs if key[0] == clock}
        counter.record(clock in pins and clock_arcs <= kinds,
                       f"clock {clock} lacks {sorted(clock_arcs - kinds)} in the view")

    # Bounds without clock latency, which the view leaves to the block
    for port, used, limit in bounds:
        print(f"check views: {port} is bounded without clock latency inside the block, {used:.3f} of "
              f"{limit:.3f} ns used; the view times it on its capturing clock", flush=True)

    # Worst difference per port group
    print(f"check views: worst difference per port group, {arguments.corner} corner", flush=True)
    print(f"  {'ports':<14} {'figure':<24} {'difference':>10} {'tolerance':>10}  port", flush=True)
    for (group, side), (difference, tolerance, port) in sorted(worst.items()):
        print(f"  {group:<14} {side:<24} {difference * 1000:+8.1f} ps {tolerance * 1000:7.1f} ps  {port}", flush=True)
    return counter.close()


# Abstract: pins against the routed top's ports, antenna areas, obstructions

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = pin = label = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {"pins": {}, "size": None, "obstructions": []})
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    label = words[1]
                    pin = macro["pins"].setdefault(label, {"gate": 0.0, "diff": 0.0, "direction": None, "use": None})
                elif pin is not None and words[0] == "ANTENNAGATEAREA":
                    pin["gate"] += float(words[1])
                elif pin is not None and words[0] == "ANTENNADIFFAREA":
                    pin["diff"] += float(words[1])
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words == ["END", label]:
                    pin = None
                elif macro is not None and words[0] == "OBS":
                    pin = None
                    macro["obstructions"].append(None)
                elif macro is not None and macro["obstructions"] and words[0] == "LAYER":
                    macro["obstructions"].append(words[1])
                elif macro is not None and macro["obstructions"] and words[0] == "RECT":
                    macro["obstructions"].append(tuple(float(value) for value in words[1:5]))
    return macros


def read_def(path):
    components, pins, rows, nets = {}, {}, [], defaultdict(list)
    die = None
    section = None
    net = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "DIEAREA":
                die = tuple(int(value) for value in words[2:4] + words[6:8])
            elif words[0] == "ROW":
                origin_x, origin_y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11]) if len(words) > 11 else 0
                rows.append((origin_x, origin_y, count_x, count_y, step_x))
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"net": None, "direction": None, "layers": set()}
                    pins[words[1]] = pin
                for index, word in enumerate(words):
                    if word == "NET":
                        pin["net"] = words[index + 1]
                    elif word == "DIRECTION":
                        pin["direction"] = words[index + 1]
                    elif word == "LAYER":
                        pin["layers"].add(words[index + 1])
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    connecting = True
                    words = words[2:]
                if not connecting:
                    continue

                # Take the connections ahead of the first property or the end of the net
                kept = []
                for word in words:
                    if word.startswith("+") or word == ";":
                        connecting = False
                        break
                    kept.append(word)
                for instance, terminal in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', " ".join(kept)):
                    nets[net].append((instance, terminal))
    if die is None:
        raise CheckError(f"{path} has no DIEAREA")
    return components, pins, rows, nets, die


def check_abstract(arguments):
    import klayout.db as kdb
    counter = Counter("abstract")
    print(f"check views: abstract {arguments.lef} against {arguments.def_file}", flush=True)
    abstract = read_lef_macros([arguments.lef]).get(arguments.cell)
    if abstract is None:
        raise CheckError(f"{arguments.lef} holds no macro {arguments.cell}")
    library = read_lef_macros(arguments.cell_lef)
    components, ports, rows, nets, die = read_def(arguments.def_file)
    print(f"check views: {len(ports)} ports, {len(components)} components and {len(nets)} nets read "
          f"from the routed top", flush=True)

    # Pins as read back by the router
    readback = {}
    size = None
    ended = False
    with open(arguments.readback) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin" and len(fields) == 5:
                readback[fields[1]] = (fields[2], fields[3], set(fields[4].split()))
            elif fields[0] == "size" and len(fields) == 3:
                size = (float(fields[1]), float(fields[2]))
            elif fields[0] == "end" and len(fields) == 2 and int(fields[1]) == len(readback):
                ended = True
            else:
                raise CheckError(f"{arguments.readback}:{number}: unparsed line: {line.strip()}")
    if not ended:
        raise CheckError(f"{arguments.readback} has no end mark: the read-back session did not finish")
    print(f"check views: {len(readback)} pins read back, outline {size[0]} x {size[1]} um", flush=True)
    outline = ((die[2] - die[0]) / 1000, (die[3] - die[1]) / 1000)
    counter.record(size == outline, f"outline {size[0]} x {size[1]} um, the die {outline[0]} x {outline[1]} um")

    # Pins against ports
    layers_seen = defaultdict(int)
    for name, port in sorted(ports.items()):
        if name not in readback:
            counter.record(False, f"port {name} has no pin in the abstract")
            continue
        direction, use, layers = readback[name]
        counter.record(direction == port["direction"], f"{name}: pin is {direction}, port is {port['direction']}")
        counter.record(layers == port["layers"], f"{name}: pin on {sorted(layers)}, port on {sorted(port['layers'])}")
        layers_seen[(use, " ".join(sorted(layers)))] += 1
    for name in sorted(set(readback) - set(ports)):
        counter.record(False, f"pin {name} of the abstract is no port of the routed top")
    for (use, layers), count in sorted(layers_seen.items()):
        print(f"  {count:4d} {use.lower()} pins on {layers}", flush=True)

    # Antenna areas from the cells' own LEF data
    protected = defaultdict(int)
    for name, port in sorted(ports.items()):
        if readback.get(name, ("", "", set()))[1] != "SIGNAL":
            continue
        gate = diff = 0.0
        for instance, terminal in nets.get(port["net"], []):
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master not in library or terminal not in library[master]["pins"]:
                raise CheckError(f"no LEF pin {master}/{terminal} for {instance} on port {name}")
            gate += library[master]["pins"][terminal]["gate"]
            diff += library[master]["pins"][terminal]["diff"]
        pin = abstract["pins"][name]
        counter.record(abs(pin["gate"] - gate) <= 5e-4 and abs(pin["diff"] - diff) <= 5e-4,
                       f"{name}: abstract gives gate {pin['gate']:.4f} and diffusion {pin['diff']:.4f} um2, "
                       f"the cells give {gate:.4f} and {diff:.4f}")
        if port["direction"] == "OUTPUT":
            counter.record(diff > 0.0, f"{name}: output with no driver diffusion")
            state = "driver diffusion stated"
        elif gate == 0.0:
            state = "no gate on the net, nothing to protect"
        elif diff > 0.0:
            state = "gate area stated, diode on the net"
        else:
            state = "gate area stated, no diode, the chip's wire is held to the ratio"
        protected[(port["direction"], state)] += 1
    for (direction, state), count in sorted(protected.items()):
        print(f"  {count:4d} {direction.lower()} pins: {state}", flush=True)

    # Closed layers over the rows
    heights = sorted({origin_y for _, origin_y, _, _, _ in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = kdb.Box()
    for origin_x, origin_y, count_x, count_y, step_x in rows:
        core += kdb.Box(origin_x, origin_y, origin_x + count_x * step_x, origin_y + pitch)
    print(f"check views: rows span {core.left / 1000} {core.bottom / 1000} to {core.right / 1000} "
          f"{core.top / 1000} um", flush=True)
    layer = None
    closed = defaultdict(kdb.Region)
    for entry in abstract["obstructions"]:
        if isinstance(entry, str):
            layer = entry
        elif entry is not None:
            closed[layer].insert(kdb.Box(*[round(value * 1000) for value in entry]))
    for name in arguments.closed:
        open_area = (kdb.Region(core) - closed[name]).area() / 1e6
        counter.record(open_area == 0.0, f"{name} is open over {open_area:.1f} um2 of the core")
    for name in sorted(closed):
        print(f"  obstruction on {name}: {closed[name].merged().count()} shapes, "
              f"{closed[name].merged().area() / 1e6:.0f} um2", flush=True)
    return counter.close()


# Assembled GDS

def check_gds(arguments):
    import klayout.db as kdb
    counter = Counter("gds")
    print(f"check views: GDS {arguments.gds}", flush=True)
    library = read_lef_macros(arguments.cell_lef)
    components = read_def(arguments.def_file)[0]
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    counter.record(tops == [arguments.cell], f"top cells are {tops}")
    top = layout.cell(arguments.cell)
    placed = defaultdict(int)
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    for macro in arguments.macros:
        wanted = sum(1 for master in components.values() if master == macro)
        cell = layout.cell(macro)
        if cell is None:
            counter.record(False, f"{macro} is missing from the GDS")
            continue
        shapes = sum(layout.cell(index).shapes(layer).size()
                     for index in [cell.cell_index()] + list(cell.called_cells())
                     for layer in layout.layer_indexes())
        box = cell.dbbox()
        width, height = library[macro]["size"]
        counter.record(placed[macro] == wanted, f"{macro}: {placed[macro]} placed in the GDS, {wanted} in the DEF")
        counter.record(shapes > 0, f"{macro} is empty")
        counter.record(box.width() >= width - 0.01 and box.height() >= height - 0.01,
                       f"{macro} spans {box.width():.2f} x {box.height():.2f} um, its LEF {width} x {height}")
        print(f"  {macro}: {placed[macro]} instances, {shapes} shapes, {box.width():.2f} x {box.height():.2f} um",
              flush=True)
    return counter.close()


# Damaged copies for the fault run

def damage(arguments):
    if arguments.kind == "liberty":
        return damage_liberty(arguments)
    if arguments.kind == "lef":
        return damage_lef(arguments)
    return damage_gds(arguments)


def damage_liberty(arguments):
    pin = timing = None
    changed = 0
    output = []
    for line in open(arguments.view).read().split("\n"):
        match = re.match(r'^\s*pin\("(.+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        match = re.match(r'^\s*timing_type\s*:\s*(\w+)\s*;', line)
        if match:
            timing = match.group(1)
        if pin == arguments.name and timing == arguments.arc and re.match(r'^\s*(values\(|")', line):
            line = re.sub(r'-?\d+\.\d+', lambda found: f"{float(found.group(0)) + arguments.shift:.5f}", line)
            changed += 1
        output.append(line)
    if changed == 0:
        raise CheckError(f"no {arguments.arc} values on {arguments.name} in {arguments.view}")
    open(arguments.out, "w").write("\n".join(output))
    print(f"fault: {changed} table lines of {arguments.name} {arguments.arc} shifted by {arguments.shift} ns",
          flush=True)
    return True


def damage_lef(arguments):
    output = []
    pin = None
    doubled = dropped = 0
    for line in open(arguments.view).read().split("\n"):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        if pin == arguments.drop:
            dropped += 1
            if words == ["END", pin]:
                pin = None
            continue
        if pin == arguments.name and words[:1] == ["ANTENNAGATEAREA"]:
            line = line.replace(words[1], f"{2 * float(words[1]):.6f}")
            doubled += 1
        output.append(line)
    if not doubled or not dropped:
        raise CheckError(f"{arguments.view} has no gate area on {arguments.name} or no pin {arguments.drop}")
    open(arguments.out, "w").write("\n".join(output))
    print(f"fault: gate area of {arguments.name} doubled and pin {arguments.drop} removed", flush=True)
    return True


def damage_gds(arguments):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(arguments.view)
    cell = layout.cell(arguments.name)
    if cell is None:
        raise CheckError(f"{arguments.view} holds no cell {arguments.name}")
    cell.prune_subcells()
    cell.clear_shapes()
    layout.write(arguments.out)
    print(f"fault: {arguments.name} emptied in a copy of the GDS", flush=True)
    return True


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of swe_mapper")
    commands = parser.add_subparsers(dest="command", required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("--liberty", required=True)
    timing.add_argument("--reference", required=True)
    timing.add_argument("--sdc", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--rounding", type=float, required=True)
    timing.add_argument("--drift", type=float, required=True)

    abstract = commands.add_parser("abstract")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--readback", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--cell", required=True)
    abstract.add_argument("--cell-lef", nargs="+", required=True)
    abstract.add_argument("--closed", nargs="+", required=True)

    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--cell", required=True)
    gds.add_argument("--cell-lef", nargs="+", required=True)
    gds.add_argument("--macros", nargs="+", required=True)

    fault = commands.add_parser("damage")
    fault.add_argument("--kind", choices=["liberty", "lef", "gds"], required=True)
    fault.add_argument("--view", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("--name", required=True)
    fault.add_argument("--arc")
    fault.add_argument("--shift", type=float)
    fault.add_argument("--drop")

    arguments = parser.parse_args()
    actions = {"timing": check_timing, "abstract": check_abstract, "gds": check_gds, "damage": damage}
    try:
        ok = actions[arguments.command](arguments)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check views: {type(error).__name__}: {error}", flush=True)
        ok = False
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
