#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, deque

from netlist import Netlist, NetlistError, strip_name

SLVT_SHARE = 25.0
CLOCK_PORTS = ("clk", "dfi_clk", "pclk")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# logic cells are every standard cell with a logic function: gates, flops,
# clock gates, and the buffers and inverters of repair and of the clock tree.
# Left out are macros, which have no threshold voltage, physical cells (taps,
# fill and decap, which have no signal pins) and tie cells, which only hold a
# constant
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
MACRO = re.compile(r"^fake(ram|regfile)")
TIE = re.compile(r"^TIE(HI|LO)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SHOWN = 5


class CheckError(Exception):
    pass


def clock_cells(netlist):
    """buffers, inverters and clock gates between the clock ports and the sinks"""
    loads = netlist.loads()
    found = {}
    queue = deque(CLOCK_PORTS)
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, connections = netlist.cells[name]
            if BUFFER.match(master) and pin == "A":
                found[name] = master
                queue.append(strip_name(connections["Y"]))
            elif CLOCK_GATE.match(master) and pin == "CLK":
                found[name] = master
                queue.append(strip_name(connections["GCLK"]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        counts = Counter()
        left_out = Counter()
        wrong = []
        for name, (master, connections) in netlist.cells.items():
            if MACRO.match(master):
                left_out["macros"] += 1
                continue
            if PHYSICAL.match(master) or not connections:
                left_out["physical"] += 1
                continue
            if TIE.match(master):
                left_out["ties"] += 1
                continue
            match = VT_SUFFIX.search(master)
            if not match:
                raise CheckError(f"{master} ({name}) has no threshold voltage in its name")
            vt = VT_NAMES[match.group(1)]
            counts[vt] += 1
            if FLOP.match(master) and vt != "LVT":
                wrong.append(f"flop {name} is {master}")
        clock = clock_cells(netlist)
        for name, master in sorted(clock.items()):
            if VT_NAMES[VT_SUFFIX.search(master).group(1)] == "RVT":
                wrong.append(f"clock cell {name} is {master}")
    except (CheckError, NetlistError, OSError, KeyError) as error:
        print(f"CHECK vt-mix: FAIL {error}")
        return 1

    total = sum(counts.values())
    if total == 0:
        print(f"CHECK vt-mix: FAIL {args.netlist} has no logic cells")
        return 1
    shares = {vt: 100.0 * counts[vt] / total for vt in ("LVT", "RVT", "SLVT")}
    figures = ", ".join(f"{vt} {counts[vt]} ({shares[vt]:.1f}%)" for vt in shares)
    print(f"{total} logic cells: {figures}")
    print(f"left out: {left_out['macros']} macros, {left_out['physical']} taps, fill and decap, {left_out['ties']} tie cells")
    print(f"SLVT share: {counts['SLVT']} / {total} = {shares['SLVT']:.2f}%, at most {SLVT_SHARE:.0f}%")
    print(f"{len(clock)} clock buffers, inverters and clock gates")
    for line in wrong[:SHOWN]:
        print(line)

    failures = []
    if shares["SLVT"] > SLVT_SHARE:
        failures.append(f"SLVT {counts['SLVT']} of {total} logic cells, {shares['SLVT']:.1f}%, above {SLVT_SHARE:.0f}%")
    flops = sum(1 for line in wrong if line.startswith("flop"))
    if flops:
        failures.append(f"{flops} flops not LVT")
    if len(wrong) > flops:
        failures.append(f"{len(wrong) - flops} clock cells in RVT")
    if failures:
        print(f"CHECK vt-mix: FAIL {'; '.join(failures)} ({figures})")
        return 1
    print(f"CHECK vt-mix: PASS SLVT {counts['SLVT']} of {total} logic cells ({shares['SLVT']:.1f}%); {figures}; flops LVT, {len(clock)} clock cells LVT or SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
