#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist import Netlist, NetlistError, strip_name

MACRO = re.compile(r"^fake(ram|regfile)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
# spare groups for metal-only fixes, placed by flow/spare_cells.tcl
SPARE = re.compile(r"^spare_\d+_")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLASSES = [
    ("delay cell", re.compile(r"^HB\d")),
    ("inverter", re.compile(r"^(INV|CKINV)")),
    ("buffer", re.compile(r"^(BUF|CKBUF)")),
    ("flop", re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")),
    ("clock gate", re.compile(r"^ICG")),
    ("tie", re.compile(r"^TIE(HI|LO)")),
]
CLASS_ORDER = ["inverter", "buffer", "logic", "flop", "clock gate", "tie", "delay cell", "spare"]
REPEATERS = ("inverter", "buffer", "delay cell")
TEST_PORTS = ("scan_en", "test_mode")
NUMBERED = re.compile(r"^(rebuffer|load_slew|hold|remap|split|input|output|port_buffer)(\d+)$")
# the resize step names a buffer behind a tie cell or an SRAM pin after that instance
PIN_BUFFER = re.compile(r"\.u_\w+_\d+$")
CAUSE_ORDER = [
    "synthesis",
    "tie cells",
    "floorplan repair",
    "port buffers",
    "placement buffering",
    "scan-enable trees",
    "pin buffers",
    "slew repair after placement",
    "clock tree",
    "setup repair after the tree",
    "setup repair, rebuilt logic",
    "setup repair, split loads",
    "hold",
    "slew repair after the tree",
    "ECO",
    "spare cells",
]
GROUP_ORDER = [
    "clock network",
    "registers",
    "combinational logic",
    "tie cells",
    "ECO",
    "placement buffering",
    "floorplan repair",
    "slew repair after placement",
    "pin buffers",
    "setup repair after the tree",
    "setup repair, rebuilt logic",
    "setup repair, split loads",
    "slew repair after the tree",
    "hold",
    "port buffers",
    "scan-enable trees",
    "spare cells",
]
HOLD_ENDS = ["SI pin", "D pin", "SRAM input", "other"]
LIMITS = [
    ("cells", "standard cells"),
    ("hold", "hold buffers"),
    ("leakage_mw", "leakage at SS (mW)"),
]


class CensusError(Exception):
    pass


def read_liberty(paths):
    """area and mean state leakage (pW) of every cell in the given files"""
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise CensusError(f"Liberty file {path} is missing")
        name = None
        group = None
        for line in open(path, errors="replace"):
            text = line.strip()
            if text.startswith("cell (") or text.startswith("cell("):
                name = text[text.index("(") + 1:text.index(")")].strip().strip('"')
                cells[name] = {"area": None, "states": defaultdict(list), "plain": {}}
                group = None
            elif name is None:
                continue
            elif text.startswith("area :") or text.startswith("area:"):
                if cells[name]["area"] is None:
                    cells[name]["area"] = float(text.split(":")[1].strip(" ;"))
            elif text.startswith("leakage_power"):
                group = {"value": None, "when": None, "pg": ""}
            elif group is not None:
                if text.startswith("value"):
                    group["value"] = float(text.split(":")[1].strip(' ;"'))
                elif text.startswith("when"):
                    group["when"] = text.split(":", 1)[1].strip(' ;"')
                elif text.startswith("related_pg_pin"):
                    group["pg"] = text.split(":")[1].strip(' ;"')
                elif text.startswith("}"):
                    if group["value"] is None:
                        raise CensusError(f"{path}: leakage group of {name} has no value")
                    if group["when"] is None:
                        cells[name]["plain"][group["pg"]] = group["value"]
                    else:
                        cells[name]["states"][group["pg"]].append(group["value"])
                    group = None
    table = {}
    for name, cell in cells.items():
        leakage = 0.0
        for pg in set(cell["states"]) | set(cell["plain"]):
            states = cell["states"].get(pg)
            leakage += sum(states) / len(states) if states else cell["plain"][pg]
        table[name] = (cell["area"] or 0.0, leakage)
    return table


def cell_class(master):
    for name, pattern in CLASSES:
        if pattern.match(master):
            return name
    return "logic"


def test_tree(netlist, loads, classes):
    """repeaters driven from the scan enable and test mode ports"""
    found = set()
    queue = list(TEST_PORTS)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if classes.get(name) in REPEATERS and pin == "A":
                found.add(name)
                queue.append(strip_name(netlist.cells[name][1]["Y"]))
    return found


def numbers(netlist, prefix):
    found = []
    for name in netlist.cells:
        match = NUMBERED.match(name)
        if match and match.group(1) == prefix:
            found.append(int(match.group(2)))
    return found


def causes(netlist, classes, tree):
    # the flow numbers every cell it inserts from one counter, so a number
    # gives the order of insertion: placement's rebuffer cells lie above the
    # first port buffer and below the first load_slew cell of the resize step
    ports = numbers(netlist, "input") + numbers(netlist, "output")
    first_port = min(ports) if ports else 0
    slews = numbers(netlist, "load_slew")
    first_slew = min(slews) if slews else None
    later = numbers(netlist, "hold") + numbers(netlist, "remap")
    after_tree = min(later) if later else None
    if numbers(netlist, "rebuffer") and first_slew is None:
        raise CensusError("no load_slew cell, so placement's rebuffer cells cannot be told from the setup repair's")

    result = {}
    for name, cell_kind in classes.items():
        match = NUMBERED.match(name)
        prefix, number = (match.group(1), int(match.group(2))) if match else (None, None)
        if cell_kind == "spare":
            cause = "spare cells"
        elif name in tree:
            cause = "scan-enable trees"
        elif name.startswith("eco_"):
            cause = "ECO"
        elif name.startswith("clkbuf_") or name.startswith("clkload"):
            cause = "clock tree"
        elif cell_kind == "tie":
            cause = "tie cells"
        elif prefix == "hold":
            cause = "hold"
        elif prefix in ("input", "output", "port_buffer"):
            cause = "port buffers"
        elif prefix == "remap":
            cause = "setup repair, rebuilt logic"
        elif prefix == "split":
            cause = "setup repair, split loads"
        elif prefix == "rebuffer":
            if number < first_port:
                cause = "floorplan repair"
            elif number < first_slew:
                cause = "placement buffering"
            else:
                cause = "setup repair after the tree"
        elif prefix == "load_slew":
            cause = "slew repair after the tree" if after_tree is not None and number > after_tree else "slew repair after placement"
        elif cell_kind in REPEATERS and PIN_BUFFER.search(name):
            cause = "pin buffers"
        else:
            cause = "synthesis"
        result[name] = cause
    return result, (first_port, first_slew, after_tree)


def power_group(kind, cause):
    if kind == "spare":
        return "spare cells"
    if kind == "clock gate" or cause == "clock tree":
        return "clock network"
    if kind == "flop":
        return "registers"
    if cause == "synthesis":
        return "combinational logic"
    return cause


def hold_ends(netlist, loads, classes, cause_of, macros):
    """what each string of hold buffers ends at"""
    result = {}
    for name, cause in cause_of.items():
        if cause != "hold":
            continue
        ends = set()
        queue = [strip_name(netlist.cells[name][1]["Y"])]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if cause_of.get(load) == "hold":
                    queue.append(strip_name(netlist.cells[load][1]["Y"]))
                elif load in macros:
                    ends.add("SRAM input")
                elif classes.get(load) == "flop" and pin == "SI":
                    ends.add("SI pin")
                elif classes.get(load) == "flop" and pin == "D":
                    ends.add("D pin")
                else:
                    ends.add("other")
        result[name] = ends.pop() if len(ends) == 1 else "other"
    return result


def table(title, rows, columns):
    widths = [max(len(str(row[i])) for row in rows + [columns]) for i in range(len(columns))]
    lines = [title]
    lines.append("  ".join(str(c).rjust(w) if i else str(c).ljust(w) for i, (c, w) in enumerate(zip(columns, widths))))
    for row in rows:
        lines.append("  ".join(str(c).rjust(w) if i else str(c).ljust(w) for i, (c, w) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def grouped(title, keys, order, cells, area, leakage):
    count = Counter()
    area_sum = Counter()
    leak_sum = Counter()
    for name, key in keys.items():
        count[key] += 1
        area_sum[key] += area[name]
        leak_sum[key] += leakage[name]
    rows = [(key, count[key], f"{area_sum[key]:.1f}", f"{leak_sum[key] / 1e6:.1f}") for key in order if count[key]]
    rows.append(("all", sum(count.values()), f"{sum(area_sum.values()):.1f}", f"{sum(leak_sum.values()) / 1e6:.1f}"))
    return table(title, rows, ("", "cells", "area (um2)", "leakage SS (uW)"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty at SS 100 C")
    parser.add_argument("--max-cells", type=int)
    parser.add_argument("--max-hold", type=int)
    parser.add_argument("--max-leakage-mw", type=float)
    parser.add_argument("--report", help="summary tables")
    parser.add_argument("--table", help="one line for each standard cell")
    args = parser.parse_args()

    try:
        if not Path(args.netlist).is_file():
            raise CensusError(f"netlist {args.netlist} is missing")
        netlist = Netlist(args.netlist)
        library = read_liberty(args.liberty)
        if not library:
            raise CensusError("no cell in the Liberty files")

        classes = {}
        macros = set()
        left_out = Counter()
        for name, (master, connections) in netlist.cells.items():
            if MACRO.match(master):
                macros.add(name)
                left_out["macros"] += 1
            elif PHYSICAL.match(master) or not connections:
                left_out["physical"] += 1
            else:
                classes[name] = "spare" if SPARE.match(name) else cell_class(master)
        if not classes:
            raise CensusError(f"{args.netlist} has no standard cells")
        missing = sorted({netlist.cells[name][0] for name in classes if netlist.cells[name][0] not in library})
        if missing:
            raise CensusError(f"{len(missing)} cells have no Liberty entry, the first {missing[0]}")
        unknown = sorted({netlist.cells[name][0] for name in classes if not VT_SUFFIX.search(netlist.cells[name][0])})
        if unknown:
            raise CensusError(f"{unknown[0]} has no threshold voltage in its name")

        area = {name: library[netlist.cells[name][0]][0] for name in classes}
        leakage = {name: library[netlist.cells[name][0]][1] for name in classes}
        vt = {name: VT_NAMES[VT_SUFFIX.search(netlist.cells[name][0]).group(1)] for name in classes}
        loads = netlist.loads()
        tree = test_tree(netlist, loads, classes)
        cause_of, markers = causes(netlist, classes, tree)
        ends = hold_ends(netlist, loads, classes, cause_of, macros)
    except (CensusError, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"CHECK census: FAIL {error}")
        return 1

    cells = len(classes)
    total_area = sum(area.values())
    total_leakage_mw = sum(leakage.values()) / 1e9
    hold_count = len(ends)

    report = [f"netlist {args.netlist}\n"]
    report.append(f"{cells} standard cells, {total_area:.1f} um2, leakage at SS {total_leakage_mw:.3f} mW; "
                  f"left out {left_out['macros']} macros and {left_out['physical']} physical cells\n")
    report.append(f"order of insertion: first port buffer {markers[0]}, first load_slew {markers[1]}, "
                  f"first hold or remap {markers[2]}\n")
    report.append(grouped("by class", classes, CLASS_ORDER, classes, area, leakage))
    report.append(grouped("by cause", cause_of, CAUSE_ORDER, classes, area, leakage))
    groups = {name: power_group(classes[name], cause_of[name]) for name in classes}
    report.append(grouped("by group", groups, GROUP_ORDER, classes, area, leakage))
    report.append(grouped("hold buffers by end", ends, HOLD_ENDS, classes, area, leakage))
    report.append(grouped("by threshold voltage", vt, ["LVT", "RVT", "SLVT"], classes, area, leakage))
    cross = {name: f"{cause_of[name]} / {vt[name]}" for name in classes}
    cross_order = [f"{cause} / {flavor}" for cause in CAUSE_ORDER for flavor in ("LVT", "RVT", "SLVT")]
    report.append(grouped("by cause and threshold voltage", cross, cross_order, classes, area, leakage))
    cross = {name: f"{groups[name]} / {vt[name]}" for name in classes}
    cross_order = [f"{group} / {flavor}" for group in GROUP_ORDER for flavor in ("LVT", "RVT", "SLVT")]
    report.append(grouped("by group and threshold voltage", cross, cross_order, classes, area, leakage))
    text = "\n".join(report)
    print(text)
    if args.report:
        Path(args.report).write_text(text)
    if args.table:
        with open(args.table, "w") as out:
            out.write("instance\tcell\tclass\tcause\tgroup\thold_end\tvt\tarea_um2\tleakage_ss_pw\n")
            for name in sorted(classes):
                out.write(f"{name}\t{netlist.cells[name][0]}\t{classes[name]}\t{cause_of[name]}\t{groups[name]}\t{ends.get(name, '')}\t"
                          f"{vt[name]}\t{area[name]:.5f}\t{leakage[name]:.2f}\n")

    figures = {"cells": cells, "hold": hold_count, "leakage_mw": total_leakage_mw}
    bounds = {"cells": args.max_cells, "hold": args.max_hold, "leakage_mw": args.max_leakage_mw}
    over = []
    for key, label in LIMITS:
        if bounds[key] is not None and figures[key] > bounds[key]:
            over.append(f"{label} {figures[key]:g} over {bounds[key]:g}")
    spares = sum(1 for kind in classes.values() if kind == "spare")
    summary = f"{cells} standard cells ({spares} spare), {hold_count} hold buffers, leakage {total_leakage_mw:.3f} mW at SS"
    if over:
        print(f"CHECK census: FAIL {'; '.join(over)} ({summary})")
        return 1
    print(f"CHECK census: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
