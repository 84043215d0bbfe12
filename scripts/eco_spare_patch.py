#!/usr/bin/env python3
"""Spare-cell patch on a released netlist, resolved and checked against a synthesis of the patched RTL."""

import argparse
import json
import re
import sys
import tempfile

import eco_cones
from eco_cones import MASK, Miter, Netlist, direction, read_liberty, stop_value

INVERTERS = re.compile(r"sg13g2_inv_\d+$")


# Output of each register by the RTL's name, with its stop key
def registers(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.is_stop(name) or not netlist.cells[master]["functions"]:
            continue
        for pin, net in pins.items():
            if direction(netlist.cells[master], pin) == "output":
                found[name.split("$")[0]] = (name, net, netlist.stop_key(("pin", name, pin)))
    return found


def address(value, width=16):
    return "(" + " & ".join(("" if value >> bit & 1 else "~") + f"u_ctrl.acc_addr[{bit}]"
                            for bit in range(width)) + ")"


# Random value of an expression over registers of a netlist
def evaluate(expression, found):
    expression = re.sub(r"address\((0x[0-9a-fA-F]+|\d+)\)", lambda m: address(int(m.group(1), 0)), expression)
    names = sorted(set(re.findall(r"[A-Za-z_][\w.]*(?:\[\d+\])?", expression)), key=len, reverse=True)
    values = {}
    for index, name in enumerate(names):
        if name not in found:
            raise SystemExit(f"eco spares: no register {name}")
        values[f"s{index}"] = stop_value(found[name][2])
        expression = re.sub(r"(?<![\w.\[])" + re.escape(name) + r"(?![\w\[])", f"s{index}", expression)
    return eval(expression, {}, values) & MASK


def fanout(netlist):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if direction(netlist.cells[master], pin) == "input":
                loads.setdefault(net, []).append((name, pin))
    return loads


def read_patch(path):
    patch = {"find": [], "registers": [], "gates": [], "endpoints": [], "pins": [], "order": []}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] in ("register", "gate"):
            patch["order"].append(words[2])
        if words[0] == "find":
            name, expression = line[4:].split("=", 1)
            patch["find"].append((name.strip(), expression.strip()))
        elif words[0] == "register":
            pins = dict(w.split("=", 1) for w in words[3:])
            near = pins.pop("near", "loads")
            if near not in ("loads", "inputs", "middle"):
                raise SystemExit(f"eco spares: {path}:{number}: near={near}")
            patch["registers"].append((words[1], words[2], pins, near))
        elif words[0] == "gate":
            pins = dict(w.split("=", 1) for w in words[3:])
            near = pins.pop("near", "loads")
            if near not in ("loads", "inputs", "middle"):
                raise SystemExit(f"eco spares: {path}:{number}: near={near}")
            patch["gates"].append((words[2], words[1], pins, near))
        elif words[0] == "endpoint":
            pin, net = words[2].split("=", 1)
            patch["endpoints"].append((words[1], pin, net))
        elif words[0] == "pin":
            pin, net = words[1].split("=", 1)
            patch["pins"].append((*pin.rsplit("/", 1), net))
        else:
            raise SystemExit(f"eco spares: {path}:{number}: unparsed line: {line}")
    return patch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="the released top's netlist")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--patch", required=True, help="the patch in the spare cells' types")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--spare-types", nargs="+", required=True, help="masters of the spare cells")
    parser.add_argument("--inserted-ports", nargs="*", default=[])
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--out", required=True, help="resolved patch (JSON)")
    parser.add_argument("--tcl", required=True, help="the same as Tcl lists, for the layout session")
    args = parser.parse_args()
    sys.setrecursionlimit(200000)

    cells = read_liberty(args.lib)
    frozen = Netlist(args.frozen, cells)
    patched = Netlist(args.patched, cells)
    patch = read_patch(args.patch)
    print(f"eco spares: frozen {len(frozen.instances)} cells, patched {len(patched.instances)} cells")
    print(f"eco spares: {len(patch['gates'])} gates and {len(patch['registers'])} registers in the patch")
    for name, master, _, _ in patch["gates"]:
        if master not in args.spare_types:
            raise SystemExit(f"eco spares: gate {name} is a {master}, of no spare type")

    # The new registers take the patched netlist's stop keys, so both netlists read them alike
    frozen_found = registers(frozen)
    patched_found = registers(patched)
    values = {}
    refs = {}
    for rtl_name, name, pins, _ in patch["registers"]:
        if rtl_name in frozen_found or rtl_name not in patched_found:
            raise SystemExit(f"eco spares: {rtl_name} is not a new register of the patched netlist")
        values[name] = stop_value(patched_found[rtl_name][2])
        refs[name] = {"kind": "new", "name": name}
    scope = dict(frozen_found)
    scope.update({rtl_name: patched_found[rtl_name] for rtl_name, _, _, _ in patch["registers"]})

    # Each function is read from a net of the database, proved equal by a SAT solver
    by_value = {}
    for net in sorted(frozen.driver):
        if frozen.driver[net][0] == "pin":
            by_value.setdefault(frozen.value(net), []).append(net)
    loads = fanout(frozen)
    miter = Miter(args.solver)
    with tempfile.TemporaryDirectory() as folder:
        for name, expression in patch["find"]:
            target = evaluate(expression, frozen_found)
            if target not in by_value:
                raise SystemExit(f"eco spares: no net of the database carries {name} = {expression}")
            reference = Netlist.__new__(Netlist)
            reference.cells = cells
            reference.ports = {"input": [], "output": []}
            reference.instances = {}
            reference.driver = {}
            reference.values = {}
            reference.shapes = {}
            # a reference netlist of the expression alone, for the proof
            text = re.sub(r"address\((0x[0-9a-fA-F]+|\d+)\)", lambda m: address(int(m.group(1), 0)), expression)
            counter = [0]

            def build(node):
                counter[0] += 1
                out = f"n{counter[0]}"
                if isinstance(node, str):
                    reference.driver[out] = ("port", "ref:" + node)
                    return out
                kind, operands = node
                inputs = [build(operand) for operand in operands]
                master = {"and": "sg13g2_and2_1", "or": "sg13g2_or2_1", "not": "sg13g2_inv_1"}[kind]
                pins = dict(zip(("A", "B") if kind != "not" else ("A",), inputs))
                pins["X" if kind != "not" else "Y"] = out
                reference.instances[out] = (master, pins)
                reference.driver[out] = ("pin", out, "X" if kind != "not" else "Y")
                return out

            top = build(parse(text))
            # the reference's leaves are the database's stop points
            for key, source in list(reference.driver.items()):
                if source[0] == "port":
                    register = source[1][4:]
                    inst, _, stop = frozen_found[register]
                    pin = stop.rsplit("/", 1)[1]
                    reference.driver[key] = ("pin", inst, pin)
                    reference.instances[inst] = frozen.instances[inst]
            proved = [net for net in by_value[target] if miter.equal(frozen, net, reference, top, f"{folder}/miter.cnf")]
            if not proved:
                raise SystemExit(f"eco spares: {by_value[target]} match {name} in random values only")
            # the least loaded of the equal nets, which has the most room under the fanout limit
            net = min(proved, key=lambda candidate: (len(loads.get(candidate, [])), candidate))
            values[name] = target
            refs[name] = {"kind": "net", "name": net}
            print(f"eco spares: {name} is the database's net {net}, proved")

    # Values of the patch's gates
    def operand(text):
        if text in values:
            return values[text], refs[text]
        match = re.fullmatch(r"old(_n)?\((.+)/(\w+)\)", text)
        if match:
            inst = [n for n in frozen.instances if n.split("$")[0] == match.group(2)]
            if len(inst) != 1:
                raise SystemExit(f"eco spares: no single register {match.group(2)}")
            net = frozen.instances[inst[0]][1][match.group(3)]
            if match.group(1):
                # the complement is the input of the inverter that drives the pin
                source = frozen.driver[net]
                if source[0] != "pin" or not INVERTERS.match(frozen.instances[source[1]][0]):
                    raise SystemExit(f"eco spares: {text}: {net} is not driven by an inverter")
                net = frozen.instances[source[1]][1]["A"]
            return frozen.value(net), {"kind": "net", "name": net}
        match = re.fullmatch(r"pin\((.+)/(\w+)\)", text)
        if match:
            net = frozen.instances[match.group(1)][1][match.group(2)]
            return frozen.value(net), {"kind": "net", "name": net}
        if text in frozen_found:
            inst, net, _ = frozen_found[text]
            return frozen.value(net), {"kind": "net", "name": net}
        raise SystemExit(f"eco spares: unknown signal {text}")

    # Every gate's net is known by name first, since a gate may read one defined below it
    for name, _, _, _ in patch["gates"]:
        values[name] = 0
        refs[name] = {"kind": "new", "name": name}
    gates = []
    for name, master, pins, near in patch["gates"]:
        cell = cells[master]
        pin_refs = {}
        for pin, text in pins.items():
            pin_refs[pin] = operand(text)[1]
        output = [p for p, d in cell["pins"].items() if d == "output"][0]
        pin_refs[output] = refs[name]
        gates.append({"name": name, "master": master, "pins": pin_refs, "near": near})

    # Apply the patch to the released netlist: moved gate inputs and register inputs read the
    # patch's nets. A moved input can change a net that the patch reads, so the values are
    # worked out again until they settle.
    patched_points = eco_cones.endpoints(patched)
    frozen_points = eco_cones.endpoints(frozen)
    loads_before = fanout(frozen)
    by_net = {}
    for point, net in frozen_points.items():
        by_net.setdefault(net, []).append(point)
    moves = []
    for inst, pin, signal in patch["pins"]:
        if inst not in frozen.instances or pin not in frozen.instances[inst][1]:
            raise SystemExit(f"eco spares: no pin {inst}/{pin} in the database")
        ref = refs[signal] if signal in refs else operand(signal)[1]
        moves.append({"inst": inst, "pin": pin, "net": ref, "signal": signal, "from": frozen.instances[inst][1][pin]})
    for inst, pin, net in patch["endpoints"]:
        register = frozen_found[inst][0]
        moves.append({"inst": register, "pin": pin, "net": refs[net], "signal": net,
                      "from": frozen.instances[register][1][pin], "endpoint": True})

    # Endpoints behind each moved input
    behind = set()
    for move in moves:
        if frozen.is_stop(move["inst"]):
            behind.add(f"{move['inst']}/{move['pin']}")
            continue
        work = [move["inst"]]
        seen = set()
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            master, pins = frozen.instances[current]
            for out_pin, out_net in pins.items():
                if direction(cells[master], out_pin) != "output":
                    continue
                behind.update(by_net.get(out_net, []))
                for load, load_pin in loads_before.get(out_net, []):
                    if frozen.is_stop(load):
                        behind.add(f"{load}/{load_pin}")
                    else:
                        work.append(load)

    def signal_value(move):
        if move["signal"] in values:
            return values[move["signal"]]
        return frozen.value(move["net"]["name"])

    for index, move in enumerate(moves):
        frozen.instances[move["inst"]][1][move["pin"]] = f"eco_moved_{index}"
    for _ in range(len(gates) + 2):
        settled = [values[name] for name, _, _, _ in patch["gates"]]
        seeds = {f"eco_moved_{index}": 0 for index in range(len(moves))}
        frozen.values = dict(seeds)
        for index, move in enumerate(moves):
            seeds[f"eco_moved_{index}"] = signal_value(move)
        frozen.values = dict(seeds)
        for gate in gates:
            cell = cells[gate["master"]]
            inputs = {}
            for pin, ref in gate["pins"].items():
                if direction(cell, pin) != "input":
                    continue
                inputs[pin] = values[ref["name"]] if ref["kind"] == "new" else frozen.value(ref["name"])
            output = [p for p, d in cell["pins"].items() if d == "output"][0]
            values[gate["name"]] = eval(eco_cones.compiled(cell["functions"][output]), {"MASK": MASK, "v": inputs}) & MASK
        if settled == [values[name] for name, _, _, _ in patch["gates"]]:
            break
    else:
        raise SystemExit("eco spares: the patch's values do not settle")
    frozen.values = {}
    for index, move in enumerate(moves):
        frozen.values[f"eco_moved_{index}"] = signal_value(move)

    # Every endpoint behind a moved input, and each new register's inputs, take the patched
    # netlist's value
    failed = 0
    for rtl, _, pins, _ in patch["registers"]:
        for pin, net in pins.items():
            point = f"{patched_found[rtl][0]}/{pin}"
            same = values[net] == patched.value(patched_points[point])
            failed += not same
            print(f"eco spares: {point} {'takes' if same else 'MISSES'} the patched netlist's value")
    def net_now(point):
        if point.startswith("port:"):
            return point[5:]
        inst, pin = point.rsplit("/", 1)
        return frozen.instances[inst][1][pin]

    checked = sorted(point for point in behind if point in patched_points)
    misses = [point for point in checked if frozen.value(net_now(point)) != patched.value(patched_points[point])]
    print(f"eco spares: {len(moves)} inputs moved, {len(misses)} of the {len(checked)} endpoints behind them "
          "miss the patched netlist's value")
    for point in misses[:10]:
        print(f"eco spares: {point} MISSES the patched netlist's value")
    failed += len(misses)
    for move in moves:
        frozen.instances[move["inst"]][1][move["pin"]] = move["from"]
    frozen.values = {}

    # No net of the database may go over the fanout limit with the patch's inputs
    added = {}
    for gate in gates:
        for pin, ref in gate["pins"].items():
            if ref["kind"] == "net" and direction(cells[gate["master"]], pin) == "input":
                added.setdefault(ref["name"], set()).add(gate["name"])
    for move in moves:
        if move["net"]["kind"] == "net":
            added.setdefault(move["net"]["name"], set()).add(move["inst"])
    for net, readers in sorted(added.items()):
        total = len(loads.get(net, [])) + len(readers)
        if total > args.max_fanout:
            print(f"eco spares: {net} would drive {total} pins, over the limit of {args.max_fanout}")
            failed += 1

    if failed:
        raise SystemExit(f"eco spares: {failed} endpoints miss the patched netlist's value")

    description = {"gates": gates,
                   "moves": [{key: move[key] for key in ("inst", "pin", "net", "from")} for move in moves
                             if "endpoint" not in move],
                   "registers": [{"rtl": rtl, "name": name, "near": near,
                                  "pins": {pin: refs[net] if net in refs else operand(net)[1] for pin, net in pins.items()}}
                                 for rtl, name, pins, near in patch["registers"]],
                   "endpoints": [{"inst": frozen_found[inst][0], "pin": pin, "net": refs[net]}
                                 for inst, pin, net in patch["endpoints"]]}
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=1, sort_keys=True)

    def ref_text(ref):
        return "{%s {%s}}" % (ref["kind"], ref["name"])

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_spare_patch.py from eco/error_halt/patch.txt and the released netlist\n")
        handle.write("set eco_gates {\n")
        for gate in gates:
            pins = " ".join(f"{pin} {ref_text(ref)}" for pin, ref in sorted(gate["pins"].items()))
            handle.write("    {%s %s {%s} %s}\n" % (gate["name"], gate["master"], pins, gate["near"]))
        handle.write("}\nset eco_registers {\n")
        for register in description["registers"]:
            pins = " ".join(f"{pin} {ref_text(ref)}" for pin, ref in sorted(register["pins"].items()))
            handle.write("    {{%s} %s {%s} %s}\n" % (register["rtl"], register["name"], pins, register["near"]))
        handle.write("}\nset eco_order {%s}\nset eco_endpoints {\n" % " ".join(patch["order"]))
        for point in description["endpoints"] + description["moves"]:
            handle.write("    {{%s} %s %s}\n" % (point["inst"], point["pin"], ref_text(point["net"])))
        handle.write("}\n")
    print(f"eco spares: patch written to {args.out} and {args.tcl}")


# Expression parser: names, ~, &, |, ^ and parentheses
def parse(text):
    tokens = re.findall(r"[A-Za-z_][\w.]*(?:\[\d+\])?|[~&|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def or_expr():
        node = and_expr()
        while peek() == "|":
            take()
            node = ("or", [node, and_expr()])
        return node

    def and_expr():
        node = unary()
        while peek() == "&":
            take()
            node = ("and", [node, unary()])
        return node

    def unary():
        if peek() == "~":
            take()
            return ("not", [unary()])
        token = take()
        if token == "(":
            node = or_expr()
            if take() != ")":
                raise SystemExit(f"eco spares: unbalanced expression {text}")
            return node
        return token

    node = or_expr()
    if position[0] != len(tokens):
        raise SystemExit(f"eco spares: unparsed expression {text}")
    return node


if __name__ == "__main__":
    main()
