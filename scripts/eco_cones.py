#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one top."""

import argparse
import fnmatch
import hashlib
import json
import random
import re
import subprocess
import tempfile
import sys

WIDTH = 6 * 8192
MASK = (1 << WIDTH) - 1
BUFFERS = re.compile(r"sg13g2_buf_\d+$")


# Liberty: pin directions and output functions of every cell

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in open(path):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell = {"pins": {}, "functions": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text) or \
                        "clock_gating_integrated_cell" in text:
                    cell["sequential"] = True
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", text)
                    if match:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell["functions"][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def family(master):
    """A cell's function: drive strength dropped, a scan flop taken as its plain twin."""
    return re.sub(r"^sg13g2_sdf", "sg13g2_df", master.rsplit("_", 1)[0])


def direction(cell, pin):
    return cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])


def compile_function(text):
    """Liberty function to a Python expression over pin values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expr():
        left = xor_expr()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {xor_expr()})"
        return left

    def xor_expr():
        left = and_expr()
        while peek() == "^":
            take()
            left = f"({left} ^ {and_expr()})"
        return left

    def and_expr():
        left = unary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {unary()})"
        return left

    def unary():
        if peek() == "!":
            take()
            return f"(MASK ^ {unary()})"
        value = primary()
        while peek() == "'":
            take()
            value = f"(MASK ^ {value})"
        return value

    def primary():
        token = take()
        if token == "(":
            value = or_expr()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"v[{token!r}]"

    expression = or_expr()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return expression


# Netlist: ports, instances and their pin nets

def normalize(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def read_netlist(path):
    text = open(path).read()
    ports = {"input": [], "output": []}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = normalize(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[direction].append(f"{name}[{bit}]")
            else:
                ports[direction].append(name)
    instances = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.([\w\[\]]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                # a bus, most significant bit first
                bits = [normalize(item) for item in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = normalize(net)
        instances[normalize(name)] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        for port in self.ports["input"]:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"eco cones: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if direction(cell, pin) == "output":
                    self.driver[net] = ("pin", name, pin)
        self.values = {}
        self.shapes = {}

    def is_stop(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] or not cell["functions"]

    def stop_key(self, source):
        if source[0] == "port":
            return f"port:{source[1]}"
        return f"pin:{source[1]}/{source[2]}"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        source = self.driver.get(net)
        if source is None:
            raise SystemExit(f"eco cones: net {net} has no driver")
        if source[0] == "port" or self.is_stop(source[1]):
            result = stop_value(self.stop_key(source))
        else:
            master, pins = self.instances[source[1]]
            cell = self.cells[master]
            inputs = {pin: self.value(pins[pin]) for pin, direction in cell["pins"].items()
                      if direction == "input" and pin in pins}
            result = eval(compiled(cell["functions"][source[2]]), {"MASK": MASK, "v": inputs})
        self.values[net] = result
        return result

    def shape(self, net):
        """Structural hash of the cone, buffers skipped."""
        if net in self.shapes:
            return self.shapes[net]
        source = self.driver.get(net)
        if source is None:
            raise SystemExit(f"eco cones: net {net} has no driver")
        if source[0] == "port" or self.is_stop(source[1]):
            result = digest(self.stop_key(source))
        else:
            master, pins = self.instances[source[1]]
            cell = self.cells[master]
            if BUFFERS.match(master):
                result = self.shape(pins["A"])
            else:
                parts = [master.rsplit("_", 1)[0], source[2]]
                for pin in sorted(p for p, d in cell["pins"].items() if d == "input" and p in pins):
                    parts.append(pin + "=" + self.shape(pins[pin]))
                result = digest("|".join(parts))
        self.shapes[net] = result
        return result

    def support(self, net):
        """Stop points behind a net."""
        cells = set()
        stops = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                continue
            if source[0] == "port" or self.is_stop(source[1]):
                stops.add(self.stop_key(source))
                continue
            master, pins = self.instances[source[1]]
            for pin, way in self.cells[master]["pins"].items():
                if way == "input" and pin in pins:
                    stack.append(pins[pin])
        return stops

    def cone(self, net, cells, reused=None):
        """Combinational cells behind a net, up to stop points and nets found in reused."""
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or source[0] == "port" or self.is_stop(source[1]):
                continue
            if reused is not None and current in reused:
                continue
            cells.add(source[1])
            master, pins = self.instances[source[1]]
            for pin, direction in self.cells[master]["pins"].items():
                if direction == "input" and pin in pins:
                    stack.append(pins[pin])


class Miter:
    """Proof that two nets carry one function of the stop points, by a SAT solver."""

    def __init__(self, solver):
        self.solver = solver
        self.clauses = []
        self.count = 0
        self.stops = {}
        self.tables = {}

    def variable(self):
        self.count += 1
        return self.count

    def encode(self, netlist, net, memo):
        if net in memo:
            return memo[net]
        source = netlist.driver[net]
        if source[0] == "port" or netlist.is_stop(source[1]):
            key = netlist.stop_key(source)
            if key not in self.stops:
                self.stops[key] = self.variable()
            memo[net] = self.stops[key]
            return memo[net]
        master, pins = netlist.instances[source[1]]
        cell = netlist.cells[master]
        inputs = sorted(p for p, d in cell["pins"].items() if d == "input" and p in pins)
        literals = [self.encode(netlist, pins[p], memo) for p in inputs]
        output = self.variable()
        function = cell["functions"][source[2]]
        for row in range(1 << len(inputs)):
            values = {pin: (MASK if row >> index & 1 else 0) for index, pin in enumerate(inputs)}
            result = eval(compiled(function), {"MASK": MASK, "v": values}) & 1
            clause = [(-literal if row >> index & 1 else literal) for index, literal in enumerate(literals)]
            clause.append(output if result else -output)
            self.clauses.append(clause)
        memo[net] = output
        return output

    def equal(self, first, first_net, second, second_net, path):
        self.clauses = []
        self.count = 0
        self.stops = {}
        a = self.encode(first, first_net, {})
        b = self.encode(second, second_net, {})
        # the two differ
        self.clauses += [[a, b], [-a, -b]]
        with open(path, "w") as handle:
            handle.write(f"p cnf {self.count} {len(self.clauses)}\n")
            for clause in self.clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run([self.solver, "-dimacs", path], capture_output=True, text=True)
        answer = [line.split()[1:2] for line in result.stdout.splitlines() if line.startswith("s ")]
        if answer == [["UNSATISFIABLE"]]:
            return True
        if answer == [["SATISFIABLE"]]:
            return False
        raise SystemExit(f"eco cones: the solver gave no answer on {path}: {result.stdout[:200]} {result.stderr[:200]}")


_compiled = {}


def compiled(function):
    if function not in _compiled:
        _compiled[function] = compile(compile_function(function), function, "eval")
    return _compiled[function]


_stops = {}


def stop_value(key):
    """Random bits in six equal segments: two fair, then mostly 0 or mostly 1 at 1/16 and
    1/64, so that wide compares against constants are met too."""
    if key not in _stops:
        generator = random.Random(key)
        segment = WIDTH // 6
        value = 0
        for ones, draws in ((True, 1), (True, 1), (False, 4), (True, 4), (False, 6), (True, 6)):
            bits = generator.getrandbits(segment)
            for _ in range(draws - 1):
                if ones:
                    bits |= generator.getrandbits(segment)
                else:
                    bits &= generator.getrandbits(segment)
            value = (value << segment) | bits
        _stops[key] = value
    return _stops[key]


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()[:16]


def endpoints(netlist):
    """Every input pin of a stop cell, and every output port, with its net."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.is_stop(name):
            continue
        cell = netlist.cells[master]
        for pin, net in pins.items():
            if direction(cell, pin) == "input":
                points[f"{name}/{pin}"] = net
    for port in netlist.ports["output"]:
        points[f"port:{port}"] = port
    return points


def tcl_ref(ref):
    if ref["kind"] in ("pin", "like"):
        return "{%s {%s} %s}" % (ref["kind"], ref["inst"], ref["pin"])
    return "{%s {%s}}" % (ref["kind"], ref["name"])


def write_tcl(description, path):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the two synthesized netlists\n")
        for key in ("cells", "registers"):
            handle.write(f"set eco_{key} {{\n")
            for cell in description[key]:
                pins = " ".join("%s %s" % (pin, tcl_ref(ref)) for pin, ref in sorted(cell["pins"].items()))
                handle.write("    {{%s} %s {%s}}\n" % (cell["name"], cell["master"], pins))
            handle.write("}\n")
        handle.write("set eco_endpoints {\n")
        for point in description["endpoints"]:
            if "port" in point:
                handle.write("    {port {%s} %s}\n" % (point["port"], tcl_ref(point["net"])))
            else:
                handle.write("    {pin {%s} %s %s}\n" % (point["inst"], point["pin"], tcl_ref(point["net"])))
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--tcl", help="the same as Tcl lists, for the layout session")
    parser.add_argument("--solver", default="z3", help="SAT solver that reads DIMACS with -dimacs")
    parser.add_argument("--inserted-ports", nargs="*", default=[],
                        help="output ports that layout adds or rewires (scan chain ends), not compared")
    parser.add_argument("--spare-cells", nargs="*", default=[],
                        help="instances of the frozen layout that are spare cells, in no netlist of the RTL")
    parser.add_argument("--shared-pins", nargs="*", default=["CLK", "RESET_B"],
                        help="pins of a new register taken from a register beside it")
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    cells = read_liberty(args.lib)
    print(f"eco cones: {len(cells)} Liberty cells read")
    frozen = Netlist(args.frozen, cells)
    patched = Netlist(args.patched, cells)
    print(f"eco cones: frozen {len(frozen.instances)} cells, patched {len(patched.instances)} cells")

    # Stop cells added or removed
    frozen_stops = {n: m for n, (m, _) in frozen.instances.items() if frozen.is_stop(n)
                    and not any(fnmatch.fnmatchcase(n, pattern) for pattern in args.spare_cells)}
    patched_stops = {n: m for n, (m, _) in patched.instances.items() if patched.is_stop(n)}
    added = sorted(set(patched_stops) - set(frozen_stops))
    removed = sorted(set(frozen_stops) - set(patched_stops))
    remastered = sorted(n for n in set(patched_stops) & set(frozen_stops)
                        if family(patched_stops[n]) != family(frozen_stops[n]))
    for name in added:
        print(f"eco cones: new register {name} ({patched_stops[name]})")
    for name in removed:
        print(f"eco cones: removed register {name} ({frozen_stops[name]})")
    if remastered:
        raise SystemExit(f"eco cones: registers changed cell: {remastered[:10]}")

    # Compare every endpoint: the same shape is the same function. Otherwise the endpoint
    # differs where random values on the stop points give other values, or where it reads a
    # new register. Endpoints that differ in shape alone stay as they are in the
    # database, and the equivalence of the patched database with the patched netlist is the
    # proof that they were equal.
    frozen_points = endpoints(frozen)
    patched_points = endpoints(patched)
    changed = []
    restructured = []
    for point, net in sorted(patched_points.items()):
        if point not in frozen_points:
            continue
        if point.startswith("port:") and any(fnmatch.fnmatchcase(point[5:], pattern) for pattern in args.inserted_ports):
            continue
        if frozen.shape(frozen_points[point]) == patched.shape(net):
            continue
        if frozen.value(frozen_points[point]) != patched.value(net):
            changed.append(point)
        elif any(key.split(":", 1)[1].split("/")[0] in added for key in patched.support(net)):
            changed.append(point)
        else:
            restructured.append(point)
    print(f"eco cones: {len(patched_points)} endpoints, {len(changed)} differ in value, "
          f"{len(restructured)} differ in shape only")
    for point in changed:
        print(f"eco cones: differs {point}")
    for point in restructured:
        print(f"eco cones: reshaped {point}")

    # Patch: the cones of every differing endpoint and of the new registers' inputs
    targets = list(changed)
    targets += sorted(p for p in patched_points
                      if p.split("/")[0] in added and p.rsplit("/", 1)[1] not in args.shared_pins)
    # Nets of the database that already carry a function of the patch are read, not rebuilt
    by_value = {}
    for net in sorted(frozen.driver):
        source = frozen.driver[net]
        if source[0] == "pin" and not frozen.is_stop(source[1]):
            by_value.setdefault(frozen.value(net), net)
    patch_cells = set()
    for point in targets:
        patched.cone(patched_points[point], patch_cells)
    # Each candidate is proved; behind a refuted one the cone grows, so repeat until no net
    # of the cone is left unchecked
    reused = {}
    checked = set()
    refuted = 0
    miter = Miter(args.solver)
    with tempfile.TemporaryDirectory() as folder:
        while True:
            patch_cells = set()
            for point in targets:
                patched.cone(patched_points[point], patch_cells, reused)
            fresh = []
            for name in sorted(patch_cells):
                master, pins = patched.instances[name]
                for pin, net in pins.items():
                    if direction(cells[master], pin) == "output" and net not in checked \
                            and patched.value(net) in by_value:
                        fresh.append(net)
            if not fresh:
                break
            for net in fresh:
                checked.add(net)
                if miter.equal(frozen, by_value[patched.value(net)], patched, net, f"{folder}/miter.cnf"):
                    reused[net] = by_value[patched.value(net)]
                else:
                    refuted += 1
    print(f"eco cones: {len(reused)} nets proved equal to nets of the database, "
          f"{refuted} alike in random values only")
    print(f"eco cones: {len(patch_cells)} cells in the patch after reading those nets")
    print(f"eco cones: {len(patch_cells)} cells in the patch's cones, {len(added)} new registers")

    # Describe the patch: each net is a stop point of the database or a new net
    def net_ref(net):
        if net in reused:
            return {"kind": "net", "name": reused[net]}
        source = patched.driver[net]
        if source[0] == "port":
            return {"kind": "port", "name": source[1]}
        if source[1] in patch_cells or source[1] in added:
            return {"kind": "new", "name": net}
        return {"kind": "pin", "inst": source[1], "pin": source[2]}

    description = {"cells": [], "registers": [], "endpoints": []}
    for name in sorted(patch_cells):
        master, pins = patched.instances[name]
        description["cells"].append({
            "name": name, "master": master,
            "pins": {pin: net_ref(net) for pin, net in sorted(pins.items())},
            "outputs": [pin for pin in pins if cells[master]["pins"].get(pin) == "output"]})
    # A new register takes its clock and reset from a register of its own module that shares
    # them in the patched netlist, so that it joins the database's clock tree and reset tree
    def like_ref(name, pin, net):
        module = name.rsplit(".", 1)[0]
        candidates = sorted(other for other, (master, pins) in patched.instances.items()
                            if other not in added and other.rsplit(".", 1)[0] == module
                            and pins.get(pin) == net)
        if not candidates:
            raise SystemExit(f"eco cones: no register of {module} shares {pin} with {name}")
        return {"kind": "like", "inst": candidates[0], "pin": pin}

    for name in added:
        master, pins = patched.instances[name]
        description["registers"].append({
            "name": name, "master": master,
            "pins": {pin: (like_ref(name, pin, net) if pin in args.shared_pins else net_ref(net))
                     for pin, net in sorted(pins.items())}})
    for point in targets:
        if point.split("/")[0] in added:
            continue
        net = patched_points[point]
        if point.startswith("port:"):
            description["endpoints"].append({"port": point[5:], "net": net_ref(net)})
        else:
            inst, pin = point.rsplit("/", 1)
            description["endpoints"].append({"inst": inst, "pin": pin, "net": net_ref(net)})
    description["summary"] = {"cells": len(patch_cells), "registers": len(added),
                              "endpoints": len(description["endpoints"]),
                              "differ": changed, "reshaped": restructured}
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=1, sort_keys=True)
    print(f"eco cones: patch written to {args.out}")
    if args.tcl:
        write_tcl(description, args.tcl)
        print(f"eco cones: Tcl lists written to {args.tcl}")
    if removed:
        raise SystemExit("eco cones: the patched netlist lacks registers of the frozen one")


if __name__ == "__main__":
    main()
