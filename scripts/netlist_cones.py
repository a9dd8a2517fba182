#!/usr/bin/env python3
"""Fan-in cones and loads of nets in a flat structural netlist, as an ECO's patch table is read from."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL")
CELL = re.compile(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path, top):
    with open(path) as file:
        text = file.read()
    module = re.search(rf"module\s+{re.escape(top)}\b(.*?)endmodule", text, re.S)
    if module is None:
        raise ValueError(f"{path}: no module {top}")
    cells = {}
    for match in CELL.finditer(module.group(1)):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)})
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def cone(cells, drivers, loads, net, depth, indent=0, seen=None):
    """The net's driver and, below it, the cones of its inputs down to registers or depth."""
    seen = set() if seen is None else seen
    if net not in drivers:
        print(" " * indent + f"{net} <- port or undriven")
        return
    name, _ = drivers[net]
    master, pins = cells[name]
    inputs = {pin: other for pin, other in pins.items() if pin not in OUTPUT_PINS}
    listed = " ".join(f"{pin}={other}" for pin, other in inputs.items())
    print(" " * indent + f"{net} <- {name} {master} {listed} (fanout {len(loads.get(net, []))})")
    if depth == 0 or name in seen or any(kind in master for kind in SEQUENTIAL):
        return
    seen.add(name)
    for other in inputs.values():
        cone(cells, drivers, loads, other, depth - 1, indent + 2, seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat structural Verilog, such as a level's final.v")
    parser.add_argument("--top", default="hzc_top")
    parser.add_argument("--depth", type=int, default=3, help="gate levels to follow back")
    parser.add_argument("--loads", action="store_true", help="also list each net's loads")
    parser.add_argument("nets", nargs="+")
    args = parser.parse_args()
    try:
        cells, drivers, loads = read_netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        print(f"netlist cones: input not read: {error}")
        return 1
    for net in args.nets:
        cone(cells, drivers, loads, net, args.depth)
        if args.loads:
            for name, pin in loads.get(net, []):
                print(f"  load {name}/{pin} {cells[name][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
