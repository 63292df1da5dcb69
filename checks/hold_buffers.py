#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import Netlist, NetlistError, strip_name

HOLD_CELL = re.compile(r"^hold")
MACRO = re.compile(r"^fake(ram|regfile)")
FLOP = re.compile(r"^(DFF|SDF)")


class CheckError(Exception):
    pass


def string_end(netlist, loads, ports, name):
    """what a string of hold cells ends at: SI, D, macro, logic or port"""
    ends = set()
    pending = [name]
    seen = set()
    while pending:
        cell = pending.pop()
        if cell in seen:
            raise CheckError(f"hold cells loop through {cell}")
        seen.add(cell)
        master, connections = netlist.cells[cell]
        if "Y" not in connections:
            raise CheckError(f"{cell} ({master}) has no output Y")
        net = strip_name(connections["Y"])
        if ports.get(net) == "output":
            ends.add("port")
        for load, pin in loads.get(net, []):
            load_master, _ = netlist.cells[load]
            if load == cell:
                continue
            if HOLD_CELL.match(load):
                pending.append(load)
            elif MACRO.match(load_master):
                ends.add("macro")
            elif FLOP.match(load_master) and pin in ("SI", "D"):
                ends.add(pin)
            else:
                ends.add("logic")
    if not ends:
        raise CheckError(f"the string from {name} drives nothing")
    return ends.pop() if len(ends) == 1 else "mixed"


def bus_loads(netlist):
    """loads by net, bus connections (macro pins) split into their nets"""
    table = defaultdict(list)
    for name, (_, connections) in netlist.cells.items():
        for pin, net in connections.items():
            nets = net.strip("{}").split(",") if net.startswith("{") else [net]
            for member in nets:
                if member.strip():
                    table[strip_name(member)].append((name, pin))
    return table


def count(path):
    netlist = Netlist(path)
    loads = bus_loads(netlist)
    causes = Counter()
    masters = Counter()
    for name, (master, _) in netlist.cells.items():
        if HOLD_CELL.match(name):
            causes[string_end(netlist, loads, netlist.ports, name)] += 1
            masters[master] += 1
    return causes, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()
    try:
        causes, masters = count(args.netlist)
    except (CheckError, NetlistError, OSError, KeyError) as error:
        print(f"CHECK hold-buffers: FAIL {error}")
        return 1

    total = sum(causes.values())
    for cause, number in sorted(causes.items()):
        print(f"ends at {cause}: {number}")
    for master, number in sorted(masters.items()):
        print(f"{master}: {number}")
    if total > args.limit:
        print(f"CHECK hold-buffers: FAIL {total} hold cells, above {args.limit}")
        return 1
    print(f"CHECK hold-buffers: PASS {total} hold cells, at most {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
