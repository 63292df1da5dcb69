#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

PHYSICAL_CLASSES = {("CORE", "SPACER"), ("CORE", "WELLTAP"), ("ENDCAP", None), ("CORE", "ENDCAP")}
SUPPLY_USES = {"POWER", "GROUND"}
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}
TOLERANCE_UM = 0.001
INSERTION_TOLERANCE_PS = 1.0


class CheckError(Exception):
    pass


def bits(name, msb=None, lsb=None):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def widths(ports):
    found = defaultdict(int)
    for name in ports:
        found[re.sub(r"\[\d+\]$", "", name)] += 1
    return found


# lef

def read_lef(path):
    """macros of a LEF file: class, size, origin, and pins with direction, use and shapes"""
    macros = {}
    macro = pin = layer = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        head = words[0]
        if head == "MACRO":
            macro = {"class": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
            macros[words[1]] = macro
            name = words[1]
        elif macro is None:
            continue
        elif head == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = layer = None
        elif head == "END" and len(words) > 1 and words[1] == name:
            macro = None
        elif head == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][words[1]] = pin
        elif head == "OBS":
            section = "obs"
        elif head == "END" and section == "obs":
            section = None
        elif section == "obs":
            continue
        elif head == "CLASS" and pin is None:
            macro["class"] = (words[1], words[2] if len(words) > 2 and words[2] != ";" else None)
        elif head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif pin is not None and head == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and head == "USE":
            pin["use"] = words[1]
        elif pin is not None and head == "LAYER":
            layer = words[1]
        elif pin is not None and head == "RECT":
            if layer is None:
                raise CheckError(f"{path}:{number}: RECT outside a LAYER")
            values = [float(value) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
            if len(values) != 4:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            pin["shapes"].add((layer, *rounded(values)))
    return macros


def rounded(values):
    return tuple(round(value / TOLERANCE_UM) for value in values)


# def

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """design name, die area and pins, read up to the end of PINS"""
    design = {"name": None, "units": None, "die": None, "pins": {}}
    text = []
    skipped = None
    with open(path) as handle:
        for line in handle:
            if skipped:
                if line.startswith(f"END {skipped}"):
                    skipped = None
                continue
            if line.startswith("END PINS"):
                break
            words = line.split()
            if words and words[0].isupper() and words[0] != "PINS" and len(words) == 3 and words[2] == ";" \
                    and words[1].isdigit():
                skipped = words[0]
                continue
            if line.startswith(("ROW ", "TRACKS ", "GCELLGRID ")):
                continue
            text.append(line)
        else:
            raise CheckError(f"{path}: no PINS section")
    statements = re.sub(r"#[^\n]*", "", "".join(text)).split(";")
    in_pins = False
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if not in_pins:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise CheckError(f"{path}: DIEAREA is no rectangle")
                design["die"] = values
            elif words[0] == "PINS":
                in_pins = True
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: cannot read pin '{statement.strip()[:80]}'")
        design["pins"][words[1]] = def_pin(words, path)
    if None in (design["name"], design["units"], design["die"]):
        raise CheckError(f"{path}: no DESIGN, UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]
    for pin in design["pins"].values():
        pin["shapes"] = {(layer, *rounded([value / scale for value in box])) for layer, box in pin["shapes"]}
    return design


def def_pin(words, path):
    if words.count("PORT") > 1:
        raise CheckError(f"{path}: pin {words[1]} has more than one PORT")
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    boxes = []
    place = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1].lower()
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = [float(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
            if len(numbers) != 4:
                raise CheckError(f"{path}: pin {words[1]}: cannot read its LAYER shape")
            boxes.append((layer, numbers))
        elif word in ("PLACED", "FIXED", "COVER"):
            place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        index += 1
    if place is None:
        raise CheckError(f"{path}: pin {words[1]} is not placed")
    x, y, orient = place
    if orient not in ORIENT:
        raise CheckError(f"{path}: pin {words[1]} has orientation {orient}")
    for layer, (x1, y1, x2, y2) in boxes:
        corners = [ORIENT[orient](x1, y1), ORIENT[orient](x2, y2)]
        xs = sorted(point[0] + x for point in corners)
        ys = sorted(point[1] + y for point in corners)
        pin["shapes"].add((layer, (xs[0], ys[0], xs[1], ys[1])))
    return pin


# liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,]', re.S)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        found.append(word)
    return found


def parse_group(words, index, path):
    """statements from index to the closing brace: (kind, name, attributes, children)"""
    attributes = {}
    children = []
    while index < len(words):
        word = words[index]
        if word == "}":
            return attributes, children, index + 1
        if index + 1 >= len(words):
            break
        following = words[index + 1]
        if following == ":":
            end = words.index(";", index)
            attributes[word] = " ".join(words[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            close = words.index(")", index)
            arguments = [value.strip('"') for value in words[index + 2:close] if value != ","]
            index = close + 1
            if index < len(words) and words[index] == "{":
                group_attributes, group_children, index = parse_group(words, index + 1, path)
                children.append((word, arguments[0] if arguments else "", group_attributes, group_children))
            else:
                if index < len(words) and words[index] == ";":
                    index += 1
                attributes.setdefault(word, arguments)
        else:
            raise CheckError(f"{path}: cannot read Liberty statement at '{word} {following}'")
    raise CheckError(f"{path}: a group is left open")


def read_liberty(path):
    words = tokens(Path(path).read_text(), path)
    if words[:2] != ["library", "("]:
        raise CheckError(f"{path}: no library group")
    close = words.index(")")
    if words[close + 1] != "{":
        raise CheckError(f"{path}: no library group")
    attributes, children, index = parse_group(words, close + 2, path)
    if index != len(words):
        raise CheckError(f"{path}: text after the library group")
    types = {name: group for kind, name, group, _ in children if kind == "type"}
    templates = {name: group for kind, name, group, _ in children if kind == "lu_table_template"}
    cells = [(name, cell_children) for kind, name, _, cell_children in children if kind == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, not one")
    cell, cell_children = cells[0]
    ports = {}
    timing = {}
    for kind, name, group, members in cell_children:
        if kind == "pin":
            ports[name] = group.get("direction")
            timing[name] = (group, members)
        elif kind == "bus":
            bus_type = types.get(group.get("bus_type"))
            if bus_type is None:
                raise CheckError(f"{path}: bus {name} has no type")
            inner = {member: (member_group, member_children)
                     for member_kind, member, member_group, member_children in members if member_kind == "pin"}
            for bit in bits(name, int(bus_type["bit_from"]), int(bus_type["bit_to"])):
                member_group, member_children = inner.get(bit, (group, members))
                ports[bit] = member_group.get("direction", group.get("direction"))
                timing[bit] = (member_group, member_children)
    return cell, ports, timing, templates


def clock_tree_paths(timing, name):
    group, members = timing[name]
    kinds = {member_group.get("timing_type") for kind, _, member_group, _ in members if kind == "timing"}
    return {"min_clock_tree_path", "max_clock_tree_path"} <= kinds


def ideal_edge(timing, templates, name, path, kind, edge="cell_rise"):
    """value of a clock tree table at its least transition, which must be an ideal edge"""
    group, members = timing[name]
    for member_kind, _, member_group, tables in members:
        if member_kind != "timing" or member_group.get("timing_type") != kind:
            continue
        for table_kind, template, table_group, _ in tables:
            if table_kind != edge:
                continue
            values = [float(value) for value in ",".join(table_group.get("values", [])).split(",") if value.strip()]
            if template == "scalar":
                index = [0.0]
            elif template in templates:
                index = [float(value) for value in ",".join(templates[template].get("index_1", [])).split(",")]
            else:
                raise CheckError(f"{path}: {name} {kind} names no known template {template}")
            if not values or len(values) != len(index):
                raise CheckError(f"{path}: {name} {kind} has {len(values)} values for {len(index)} transitions")
            if index[0] != 0.0:
                raise CheckError(f"{path}: {name} {kind} starts at a transition of {index[0]}, not at an ideal edge")
            return values[0]
    raise CheckError(f"{path}: {name} has no {kind} {edge} table")


# clock figures of the model session

def read_clocks(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("clock figures of ") or not lines[0].endswith("units ps"):
        raise CheckError(f"{path}: no clock figures header")
    if lines[-1] != "end":
        raise CheckError(f"{path} is cut short (no end line)")
    clocks = {}
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split()
        if len(words) != 13 or [words[0], words[2], words[4], words[6], words[9], words[11]] \
                != ["clock", "earliest", "latest", "driven", "mean", "registers"]:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        try:
            clocks[words[1]] = {"earliest": float(words[3]), "latest": float(words[5]), "mean": float(words[10]),
                                "registers": int(words[12])}
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        if clocks[words[1]]["registers"] <= 0:
            raise CheckError(f"{path}:{number}: no registers on {words[1]}")
    if not clocks:
        raise CheckError(f"{path} gives no clock")
    return clocks


def read_signoff(path):
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise CheckError(f"{path}: no figures")
    return figures


def arcs(timing, name):
    group, members = timing[name]
    return sum(1 for kind, _, _, _ in members if kind == "timing")


# verilog

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def read_verilog(path):
    """module name, ports by bit with direction, and instances with their master and pin nets"""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(rf"\bmodule\s+({IDENTIFIER})\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, not one")
    name, _, body = modules[0]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)", statement, re.S)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            if kind == "wire":
                continue
            for port in re.split(r"\s*,\s*", names.strip()):
                for bit in bits(unescape(port), *(int(msb), int(lsb)) if msb else (None, None)):
                    ports[bit] = kind
            continue
        instance = re.fullmatch(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)", statement, re.S)
        if not instance:
            raise CheckError(f"{path}: cannot read '{statement[:80]}'")
        master, instance_name, connections = instance.groups()
        pins = {}
        for pin, nets in re.findall(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            nets = re.sub(r"\d*'[bhdoBHDO][0-9a-fA-FxzXZ_]+", "", nets.strip())
            if nets.startswith("{"):
                nets = nets[1:-1]
            pins[pin] = [unescape(net) for net in re.findall(rf"{IDENTIFIER}(?:\s*\[\d+\])?", nets) if net]
        instances[unescape(instance_name)] = (master, pins)
    return name, ports, instances


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


# spef

def spef_nets(path):
    names = {}
    annotated = set()
    with open(path, errors="replace") as handle:
        header = handle.readline()
        if not header.startswith("*SPEF"):
            raise CheckError(f"{path}: no *SPEF header")
        in_map = False
        for line in handle:
            if not line.startswith("*"):
                continue
            words = line.split()
            mapped = re.fullmatch(r"\*\d+", words[0])
            if words[0] == "*NAME_MAP":
                in_map = True
            elif in_map and mapped and len(words) == 2:
                names[words[0]] = words[1]
            elif not mapped:
                in_map = False
            if words[0] in ("*D_NET", "*R_NET") and len(words) >= 2:
                net = names.get(words[1], words[1])
                annotated.add(net.replace("\\", ""))
    if not annotated:
        raise CheckError(f"{path}: no net is annotated")
    return annotated


# gds

def gds_top(path):
    try:
        import klayout.db as db
    except ImportError:
        try:
            import gdstk
        except ImportError:
            raise CheckError("neither the klayout module nor gdstk can be imported to read the GDS")
        library = gdstk.read_gds(path)
        tops = library.top_level()
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top cells")
        (x1, y1), (x2, y2) = tops[0].bounding_box()
        return tops[0].name, [x1, y1, x2, y2]
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top cells")
    box = tops[0].dbbox()
    return tops[0].name, [box.left, box.bottom, box.right, box.top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF of every cell and macro in the netlists")
    parser.add_argument("--model", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "LIB", "CLOCKS"),
                        help="timing model of a mode and corner, with the clock figures of its session")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--netlist", required=True, help="netlist without physical-only cells")
    parser.add_argument("--physical-netlist", required=True, help="netlist with them")
    parser.add_argument("--def", dest="defn", required=True)
    parser.add_argument("--spef", nargs="+", required=True, help="parasitics at each corner")
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    faults = []
    try:
        design = read_def(args.defn)
        top = design["name"]
        abstract = read_lef(args.lef)
        if top not in abstract:
            raise CheckError(f"{args.lef}: no macro {top}")
        block = abstract[top]
        cells = {}
        for path in args.cell_lef:
            cells.update(read_lef(path))

        # ports of every view
        views = {}
        views[args.lef] = {pin: entry["direction"] for pin, entry in block["pins"].items()
                           if entry["use"] not in SUPPLY_USES}
        models = {}
        tables = {}
        for _, _, path, _ in args.model:
            cell, ports, timing, templates = read_liberty(path)
            if cell != top:
                faults.append(f"{path}: cell {cell}, not {top}")
            views[path] = ports
            models[path] = timing
            tables[path] = templates
        netlists = {}
        for path in (args.netlist, args.physical_netlist):
            module, ports, instances = read_verilog(path)
            if module != top:
                faults.append(f"{path}: module {module}, not {top}")
            views[path] = ports
            netlists[path] = instances
        reference_path = args.netlist
        reference = views[reference_path]
        for path, ports in views.items():
            if path == reference_path:
                continue
            missing = sorted(set(reference) - set(ports))
            extra = sorted(set(ports) - set(reference))
            turned = sorted(port for port in set(reference) & set(ports) if ports[port] != reference[port])
            width_of = widths(ports)
            for bus, width in sorted(widths(reference).items()):
                if width_of.get(bus, 0) != width:
                    faults.append(f"ports differ: {bus} is {width} bits in {reference_path}, {width_of.get(bus, 0)} in {path}")
            if missing or extra:
                faults.append(f"ports differ: {path} lacks {missing[:4]} and adds {extra[:4]} "
                              f"({len(missing)} and {len(extra)} bits) against {reference_path}")
            for port in turned[:4]:
                faults.append(f"ports differ: {port} is {reference[port]} in {reference_path}, {ports[port]} in {path}")

        # clock pins with their insertion delays, and how many ports carry arcs
        clocks = [name for name, (group, _) in next(iter(models.values())).items() if group.get("clock") == "true"]
        if not clocks:
            faults.append(f"{args.model[0][2]}: no clock pin")
        timed = {}
        for path, timing in models.items():
            for clock in clocks:
                if clock not in timing or not clock_tree_paths(timing, clock):
                    faults.append(f"{path}: clock pin {clock} has no insertion delay")
            timed[path] = sum(1 for name in timing if arcs(timing, name) > 0)

        # insertion of each clock against the model session's sinks, and that
        # session's mean arrival against sign-off's
        signoff = read_signoff(args.signoff)
        insertions = []
        for mode, corner, path, figures_path in args.model:
            figures = read_clocks(figures_path)
            for clock in clocks:
                if clock not in figures:
                    faults.append(f"{figures_path}: no figures of clock {clock}")
                    continue
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if not isinstance(signoff.get(key), (int, float)):
                    faults.append(f"{args.signoff}: no figure {key}")
                    continue
                latest = ideal_edge(models[path], tables[path], clock, path, "max_clock_tree_path")
                earliest = ideal_edge(models[path], tables[path], clock, path, "min_clock_tree_path")
                mean = signoff[key] * 1000.0
                for name, found, wanted, source in (
                        ("latest", latest, figures[clock]["latest"], figures_path),
                        ("earliest", earliest, figures[clock]["earliest"], figures_path),
                        ("mean", figures[clock]["mean"], mean, f"sign-off's {key}")):
                    if abs(found - wanted) > INSERTION_TOLERANCE_PS:
                        faults.append(f"insertion differs: {clock} {name} {mode} {corner} is {found:.2f} ps in "
                                      f"{path if name != 'mean' else figures_path}, {wanted:.2f} ps in {source}")
                insertions.append(f"{clock} {mode} {corner} {earliest:.1f} to {latest:.1f} ps, mean {mean:.1f} ps")

        # abstract against the layout
        die = design["die"]
        width, height = block["size"] or (None, None)
        if block["origin"] != (0.0, 0.0) or die[0] != 0 or die[1] != 0 \
                or abs(die[2] - width) > TOLERANCE_UM or abs(die[3] - height) > TOLERANCE_UM:
            faults.append(f"outline differs: LEF {width} x {height} at {block['origin']}, DEF die {die}")
        for name, pin in sorted(design["pins"].items()):
            entry = block["pins"].get(name)
            if entry is None:
                faults.append(f"pin {name} of the DEF is not in {args.lef}")
            elif entry["shapes"] != pin["shapes"]:
                faults.append(f"pin {name}: LEF shapes {sorted(entry['shapes'])[:2]} differ from the DEF's {sorted(pin['shapes'])[:2]}")
            elif entry["use"] != pin["use"]:
                faults.append(f"pin {name}: USE {entry['use']} in the LEF, {pin['use']} in the DEF")
        for name in sorted(set(block["pins"]) - set(design["pins"])):
            faults.append(f"pin {name} of {args.lef} is not in the DEF")

        # the physical netlist adds only physical-only cells
        logic = netlists[args.netlist]
        physical = netlists[args.physical_netlist]
        for name in sorted(set(logic) - set(physical))[:4]:
            faults.append(f"{args.physical_netlist} lacks instance {name}")
        for name in sorted(set(physical) - set(logic)):
            master = physical[name][0]
            if master not in cells:
                raise CheckError(f"{master} is not in the cell LEF files")
            if cells[master]["class"] not in PHYSICAL_CLASSES:
                faults.append(f"{args.physical_netlist} adds {name} ({master}), which is no physical-only cell")
                break
        added = len(physical) - len(logic)

        # nets with a driver and a load
        drivers = defaultdict(int)
        loads = defaultdict(int)
        for port, direction in reference.items():
            (drivers if direction == "input" else loads)[port] += 1
        for name, (master, pins) in logic.items():
            if master not in cells:
                raise CheckError(f"{master} is not in the cell LEF files")
            directions = {}
            for pin, entry in cells[master]["pins"].items():
                directions[re.sub(r"\[\d+\]$", "", pin)] = entry["direction"]
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f"{master} has no pin {pin} in the cell LEF files")
                for net in nets:
                    if direction in ("output", "inout"):
                        drivers[net] += 1
                    if direction in ("input", "inout"):
                        loads[net] += 1
        wanted = {net for net in drivers if loads.get(net)}
        for path in args.spef:
            annotated = spef_nets(path)
            missing = sorted(wanted - annotated)
            if missing:
                faults.append(f"{path}: {len(missing)} of {len(wanted)} nets with a driver and a load are not annotated, "
                              f"such as {missing[0]}")

        # the GDS
        name, box = gds_top(args.gds)
        if name != top:
            faults.append(f"{args.gds}: top cell {name}, not {top}")
        if any(abs(a - b) > TOLERANCE_UM for a, b in zip(box, die)):
            faults.append(f"{args.gds}: outline {box} differs from the DEF die {die}")
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"CHECK handoff-views: FAIL {error}")
        return 1

    for fault in faults[:10]:
        print(fault)
    if faults:
        print(f"CHECK handoff-views: FAIL {len(faults)} findings, first: {faults[0]}")
        return 1
    for line in insertions:
        print(f"insertion {line}")
    print(f"CHECK handoff-views: PASS {len(reference)} port bits alike in the LEF, {len(args.model)} Liberty models "
          f"({', '.join(str(count) for count in timed.values())} ports with arcs; insertion on {', '.join(clocks)} "
          f"within {INSERTION_TOLERANCE_PS:.0f} ps of the sinks and sign-off's mean arrival) "
          f"and both netlists ({added} physical-only cells); {len(design['pins'])} LEF pins match the DEF; "
          f"{len(wanted)} nets annotated in each of {len(args.spef)} SPEF files; GDS top cell {top} on the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
