#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

from floorplan_check import read_lef

CLOCK_PORTS = ("clk", "dfi_clk", "pclk")
TRUNK_LAYERS = ("M5", "M6", "M7")
LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
# a lower-layer segment counts as pin access when both of its ends lie within
# this distance of the cell that it serves; the via stack from M5 to an M1 pin
# may jog a few tracks on M2 to M4 around blocked access points, while a trunk
# segment runs for tens of microns
STUB_UM = 1.0
VERDICTS = ("tightened", "kept")
LIMIT = re.compile(r"^  (.+?)\s+(-|\d+(?:\.\d+)?)\s+(-|\d+(?:\.\d+)?)\s+(\d+(?:\.\d+)?)\s+(\S+)$")
LIBRARY = re.compile(r"^(\S+) from (\S+)$")
LAYER_RULE = re.compile(r"^  kit M(\d)-M(\d) \(.*\), generated M(\d)-M(\d): (\S+)$")


class CheckError(Exception):
    pass


def sections(path):
    """statements of the DEF sections that the check reads, split at semicolons"""
    wanted = {"COMPONENTS", "PINS", "NETS"}
    found = {}
    units = None
    current = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in wanted:
                    current = words[0]
                    buffer = []
            elif words[:2] == ["END", current]:
                found[current] = " ".join(buffer).split(";")
                current = None
            else:
                buffer.append(line.strip())
    if units is None or set(found) != wanted:
        raise CheckError(f"{path}: no UNITS or no {', '.join(sorted(wanted - set(found)))} section")
    return units, found


def cell_boxes(statements, units, macros):
    boxes = {}
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"cannot read component '{statement[:80]}'")
        name, master = words[1], words[2]
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                x, y, orient = float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5]
                break
        else:
            boxes[name] = (master, None)
            continue
        if master not in macros or macros[master]["size"] is None:
            raise CheckError(f"{master} is not in the LEF files")
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, (x, y, x + width, y + height))
    return boxes


def pin_points(statements, units):
    points = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            points[words[1]] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
    return points


def read_net(statement, units):
    words = statement.split()
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append((words[index + 1], words[index + 2]))
        index = close + 1

    segments = []
    vias = 0
    layer = None
    last = None
    routing = False
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                layer, last = words[index + 2], None
                index += 3
            else:
                index += 2
            continue
        if not routing:
            index += 1
            continue
        if word == "NEW":
            layer, last = words[index + 1], None
            index += 2
        elif word in ("TAPER",):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "RECT":
            index += 6
        elif word == "VIRTUAL":
            last = None
            index += 5
        elif word == "(":
            close = words.index(")", index)
            x = words[index + 1]
            y = words[index + 2]
            point = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
            if last is not None:
                if last[2]:
                    raise CheckError(f"net {name}: wire continues after a via on {layer}")
                segments.append((layer, last[:2], point))
            last = (point[0], point[1], False)
            index = close + 1
        else:
            if last is None:
                raise CheckError(f"net {name}: cannot read '{word}' in its routing")
            vias += 1
            last = (last[0], last[1], True)
            index += 1
    return name, connections, segments, vias


def within(point, box, margin):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def trunk_nets(nets, boxes, macros):
    """nets between a clock port and the last buffer level, with their clock"""
    on_pin = defaultdict(list)
    for name, (connections, _, _) in nets.items():
        for instance, pin in connections:
            on_pin[(instance, pin)].append(name)
    trunks = {}
    queue = deque()
    for name, (connections, _, _) in nets.items():
        for instance, pin in connections:
            if instance == "PIN" and pin in CLOCK_PORTS:
                queue.append((name, pin))
    seen = set()
    while queue:
        net, clock = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        loads = 0
        tree_loads = 0
        for instance, pin in nets[net][0]:
            if instance == "PIN":
                continue
            master = boxes[instance][0]
            direction = macros.get(master, {"pins": {}})["pins"].get(pin)
            if direction is None:
                raise CheckError(f"{master} has no pin {pin} in the LEF files")
            if direction != "INPUT":
                continue
            loads += 1
            output = None
            if BUFFER.match(master) and pin == "A":
                output = "Y"
            elif CLOCK_GATE.match(master) and pin == "CLK":
                output = "GCLK"
            if output:
                tree_loads += 1
                queue.extend((name, clock) for name in on_pin[(instance, output)])
        if loads and loads == tree_loads:
            trunks[net] = (clock, loads)
    return trunks


def read_limits(path):
    lines = Path(path).read_text().splitlines()
    rule = [LAYER_RULE.match(line) for line in lines if LAYER_RULE.match(line)]
    if len(rule) != 1:
        raise CheckError(f"{path}: no clock trunk layer line")
    kit_low, kit_high, low, high = (int(value) for value in rule[0].groups()[:4])
    layer_rule = (f"clock trunk layers: kit M{kit_low}-M{kit_high}, generated M{low}-M{high}", rule[0].group(5))
    faults = []
    if low < kit_low or high > kit_high or rule[0].group(5) not in VERDICTS:
        faults.append(f"clock trunk layers M{low}-M{high} are looser than the kit's M{kit_low}-M{kit_high}")

    try:
        start = lines.index("every limit, in ps (scope, kit, generated, bound, verdict)")
    except ValueError:
        raise CheckError(f"{path}: no list of every limit")
    library = None
    rows = []
    for number, line in enumerate(lines[start + 1:], start=start + 2):
        if not line.strip():
            continue
        header = LIBRARY.match(line)
        limit = LIMIT.match(line)
        if header:
            library = header.group(1)
        elif limit and library:
            scope, kit, generated, bound, verdict = limit.groups()
            rows.append((library, scope, kit, generated, verdict))
            looser = generated == "-" or (kit != "-" and float(generated) > float(kit)) or float(generated) > float(bound)
            if looser or verdict not in VERDICTS:
                faults.append(f"{library} {scope}: kit {kit} ps, generated {generated} ps ({verdict})")
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if not rows:
        raise CheckError(f"{path}: the list of limits is empty")
    return layer_rule, rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defn", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech-report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        units, found = sections(args.defn)
        boxes = cell_boxes(found["COMPONENTS"], units, macros)
        ports = pin_points(found["PINS"], units)
        nets = {}
        for statement in found["NETS"]:
            if statement.strip():
                name, connections, segments, vias = read_net(statement, units)
                nets[name] = (connections, segments, vias)
        trunks = trunk_nets(nets, boxes, macros)
        if not trunks:
            raise CheckError(f"{args.defn}: no clock net drives a buffer or clock gate")
        layer_rule, limits, limit_faults = read_limits(args.tech_report)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"CHECK clock-layers: FAIL {error}")
        return 1

    faults = []
    table = []
    totals = defaultdict(float)
    for net in sorted(trunks):
        connections, segments, vias = nets[net]
        if not segments and not vias:
            faults.append(f"{net} has no routing")
        areas = [boxes[instance][1] for instance, _ in connections if instance != "PIN" and boxes[instance][1]]
        areas += [(x, y, x, y) for instance, pin in connections if instance == "PIN" for x, y in [ports[pin]]]
        lengths = defaultdict(float)
        stray = defaultdict(float)
        for layer, start, end in segments:
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            lengths[layer] += length
            totals[layer] += length
            if layer in TRUNK_LAYERS:
                continue
            stub = any(within(start, box, STUB_UM) and within(end, box, STUB_UM) for box in areas)
            if not stub or layer not in LAYERS[:4]:
                stray[layer] += length
        for layer, length in stray.items():
            faults.append(f"{net} has {length:.2f} um on {layer} outside pin access")
        clock, loads = trunks[net]
        table.append((net, clock, loads, lengths, vias, sum(stray.values())))

    with open(args.out, "w") as report:
        report.write(f"Clock trunk nets and generated limits of {args.defn}, written by checks/clock_layers.py\n\n")
        report.write("Every net of clk, dfi_clk and pclk whose loads are only buffers, inverters and clock gates, "
                     "with its wire length per layer in um. Wiring on M1 to M4 counts as pin access when both ends "
                     f"lie within {STUB_UM} um of a cell on the net.\n\n")
        report.write(f"{'net':60} {'clock':8} {'loads':>5} " + " ".join(f"{layer:>8}" for layer in LAYERS[:7])
                     + f" {'vias':>5} {'outside':>8}\n")
        for net, clock, loads, lengths, vias, outside in table:
            report.write(f"{net:60} {clock:8} {loads:5d} " + " ".join(f"{lengths[layer]:8.2f}" for layer in LAYERS[:7])
                         + f" {vias:5d} {outside:8.2f}\n")
        report.write(f"{'total':60} {'':8} {'':5} " + " ".join(f"{totals[layer]:8.2f}" for layer in LAYERS[:7]) + "\n")
        report.write(f"\nGenerated limits against the kit's, from {args.tech_report}\n\n")
        report.write(f"{layer_rule[0]}: {layer_rule[1]}\n\n")
        report.write(f"{'library':46} {'limit':56} {'kit ps':>6} {'new ps':>6} verdict\n")
        for library, scope, kit, generated, verdict in limits:
            report.write(f"{library:46} {scope:56} {kit:>6} {generated:>6} {verdict}\n")

    faults += limit_faults
    trunk_length = sum(totals[layer] for layer in TRUNK_LAYERS)
    lower = sum(totals[layer] for layer in LAYERS if layer not in TRUNK_LAYERS)
    figures = (f"{len(trunks)} trunk nets, {trunk_length:.1f} um on M5-M7, {lower:.1f} um of pin access below, "
               f"{len(limits)} generated limits no looser than the kit's")
    for fault in faults[:10]:
        print(fault)
    if faults:
        print(f"CHECK clock-layers: FAIL {len(faults)} findings, first: {faults[0]} (report {args.out})")
        return 1
    print(f"CHECK clock-layers: PASS {figures} (report {args.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
