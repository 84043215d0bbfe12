#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    module = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not module:
        sys.exit(f"{source}: no module header")
    header = module.group(1)
    for port in ports:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"{source}: no port {port}")
        header = ",".join(f" {name}" for name in names if name != port)
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire \2", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
        print(f"netlist: {port} is no longer a port")
    text = text[:module.start(1)] + header + text[module.end(1):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
