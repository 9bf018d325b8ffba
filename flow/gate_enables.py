#!/usr/bin/env python3
"""Logic depth of every clock-gate enable in a mapped netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
MAX_GATES = 2


def read_netlist(path):
    """{net: (instance, master, {pin: [nets]})} of each driver, and the ports."""
    text = Path(path).read_text()
    drivers, cells = {}, {}
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high:
            inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            inputs.add(name)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master == "module":
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", body, re.S):
            pins[pin] = [n.strip() for n in value.strip("{} ").split(",") if n.strip()]
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name
    return cells, drivers, inputs


def kind(master):
    if re.match(r"(DFF|SDF|DLL|DHL)", master):
        return "register"
    if master.startswith("fake"):
        return "macro"
    if master.startswith(("TIEHI", "TIELO")):
        return "constant"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("ICG"):
        return "clock gate"
    return "gate"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--list", type=int, default=20, help="deep enables to name")
    args = parser.parse_args()

    cells, drivers, inputs = read_netlist(args.netlist)
    sys.setrecursionlimit(100000)
    depth_of = {}

    def depth(net):
        """(gates on the longest path, sources) back to registers, macros and ports."""
        if net in depth_of:
            return depth_of[net]
        depth_of[net] = (0, frozenset({"loop"}))
        if net in inputs:
            result = (0, frozenset({"port"}))
        elif net not in drivers:
            result = (0, frozenset({"constant"}))
        else:
            master, pins = cells[drivers[net]]
            what = kind(master)
            if what in ("register", "macro", "constant", "clock gate"):
                result = (0, frozenset({what}))
            else:
                fanin = [depth(n) for pin, nets in pins.items() if pin not in OUTPUT_PINS for n in nets]
                gates = max((d for d, s in fanin), default=0) + (what == "gate")
                result = (gates, frozenset().union(*(s for d, s in fanin)))
        depth_of[net] = result
        return result

    rows = []
    for name, (master, pins) in cells.items():
        if kind(master) != "clock gate":
            continue
        gates, sources = depth(pins["ENA"][0])
        origin = "instantiated" if name.endswith(".u_icg") else "inferred"
        rows.append((name, origin, gates, sources))

    print(f"clock gates       {len(rows)}")
    for origin in ("instantiated", "inferred"):
        group = [r for r in rows if r[1] == origin]
        histogram = Counter(r[2] for r in group)
        deep = sum(1 for r in group if r[2] > MAX_GATES)
        from_ports = sum(1 for r in group if "port" in r[3])
        print(f"{origin:<17} {len(group)}, {deep} with more than {MAX_GATES} gates,"
              f" {from_ports} read an input port")
        print("  gates  " + "  ".join(f"{d}:{histogram[d]}" for d in sorted(histogram)))
    deep = sorted((r for r in rows if r[2] > MAX_GATES), key=lambda r: -r[2])
    if deep:
        print(f"deepest enables")
        for name, origin, gates, sources in deep[:args.list]:
            print(f"  {gates:3d}  {name}  ({origin}, from {', '.join(sorted(sources))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
