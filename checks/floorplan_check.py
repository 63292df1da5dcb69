#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_\d+_")

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
KEEP_OUT = 1.0
EDGE_REACH = 1.0
SHOWN = 20
TOP_SIGNAL_LAYER = 7
SUPPLY_NETS = {"VDD", "VSS"}

TAG_MASTER = "fakeram7_2048x39"
PAIRED_MASTERS = ("fakeram7_128x64", "fakeregfile_128x64")
WAY_PATTERN = re.compile(r"way(?:\\?\[|_)?([0-7])")
CHAIN_CLOCKS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "clk", 5: "clk", 6: "dfi_clk", 7: "pclk"}

SIDES = [
    ("west", re.compile(r"ha_")),
    ("east", re.compile(r"ll_")),
    ("south", re.compile(r"(dc_|dfi_clk$|dfi_rst_n$|scan_in\[6\]$|scan_out\[6\]$)")),
    ("north", re.compile(r"(apb_|clk$|rst_n$|pclk$|presetn$|scan_en$|test_mode$|scan_in\[[0-57]\]$|scan_out\[[0-57]\]$)")),
]

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


class CheckError(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "class": None}
            elif name and words[0] == "CLASS" and pin is None and macros[name]["class"] is None:
                macros[name]["class"] = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = None
            elif pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1].rstrip(";")
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r"^\s*END\s+(\w+)\s*$", r"END \1 ;", text, flags=re.M)
    return [s.strip() for s in text.split(";")]


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": {}}
    section = None
    for statement in statements(Path(path).read_text()):
        if not statement:
            continue
        words = statement.split()
        if section is None:
            head = words[0]
            if head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "TRACKS", "GCELLGRID", "END"):
                if head == "UNITS":
                    design["dbu"] = int(words[3])
                if head == "END" and words[1:] == ["DESIGN"]:
                    break
                continue
            if head == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", statement)]
                design["die"] = numbers[:2] + numbers[2:4]
                continue
            if head == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]) * int(words[11]) if words[6] == "DO" else 0))
                continue
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS"):
                section = head
                continue
            raise CheckError(f"unparsed DEF statement: {statement[:80]}")
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, flags=re.S)
            if not match:
                raise CheckError(f"unparsed component: {statement[:80]}")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            design["components"][match.group(1)] = {
                "master": match.group(2),
                "location": (int(place.group(2)), int(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            name = re.match(r"-\s+(\S+)", statement).group(1)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
            design["pins"][name] = {"location": (int(place.group(2)), int(place.group(3))) if place else None, "layers": layers}
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)(.*)", statement, flags=re.S)
            if not match:
                raise CheckError(f"unparsed net: {statement[:80]}")
            body = match.group(2).split("+")[0]
            design["nets"][match.group(1)] = {
                "pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body),
                "layers": re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)),
            }
        elif section == "SPECIALNETS":
            match = re.match(r"-\s+(\S+)(.*)", statement, flags=re.S)
            design["special_layers"][match.group(1)] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)))
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words:
                numbers = [int(n) for n in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) for n in n]
                if len(numbers) != 4:
                    raise CheckError(f"unparsed blockage: {statement[:80]}")
                design["blockages"].append(tuple(numbers))
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"DEF has no {key}")
    if not design["rows"] or not design["components"] or not design["pins"] or not design["nets"]:
        raise CheckError("DEF lacks rows, components, pins or nets")
    return design


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_netlist_area(path, lef):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cells = macros = 0.0
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, flags=re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if master not in lef:
            raise CheckError(f"netlist cell {master} has no LEF view")
        width, height = lef[master]["size"]
        if lef[master]["class"] == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    if cells == 0:
        raise CheckError("netlist holds no standard cells")
    return cells, macros


def check(args):
    lef = read_lef(args.lef)
    design = read_def(args.defn)
    settings = read_make_settings(args.config)
    dbu = design["dbu"]
    failures = []

    # outline
    rows = design["rows"]
    core_x1 = min(r[0] for r in rows)
    core_y1 = min(r[1] for r in rows)
    core_x2 = max(r[0] + r[2] for r in rows)
    core_y2 = max(r[1] for r in rows) + round(0.27 * dbu)
    core_width = (core_x2 - core_x1) / dbu
    core_height = (core_y2 - core_y1) / dbu
    cells, macros = read_netlist_area(args.netlist, lef)
    utilization = 100 * (cells + macros) / (core_width * core_height)
    aspect = core_height / core_width
    print(f"core {core_width:.3f} x {core_height:.3f} um, starting utilization {utilization:.2f}%, aspect {aspect:.3f}")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"starting utilization {utilization:.2f}% is not {UTILIZATION} +- {UTILIZATION_TOLERANCE}%")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"aspect {aspect:.3f} is not {ASPECT} +- {ASPECT_TOLERANCE}")

    # macros, keep-outs and orientations
    blocks = {n: c for n, c in design["components"].items() if lef.get(c["master"], {}).get("class") == "BLOCK"}
    if len(blocks) != 12:
        failures.append(f"{len(blocks)} macros placed, 12 expected")
    grow = round(KEEP_OUT * dbu)
    for name, component in blocks.items():
        if component["location"] is None:
            failures.append(f"macro {name} is not placed")
            continue
        width, height = (round(v * dbu) for v in lef[component["master"]]["size"])
        x, y = component["location"]
        ring = (x - grow, y - grow, x + width + grow, y + height + grow)
        if not any(b[0] <= ring[0] and b[1] <= ring[1] and b[2] >= ring[2] and b[3] >= ring[3] for b in design["blockages"]):
            failures.append(f"macro {name} has no keep-out of {KEEP_OUT} um")
    ways = {}
    for name, component in blocks.items():
        if component["master"] == TAG_MASTER:
            found = WAY_PATTERN.findall(name)
            if len(found) != 1:
                failures.append(f"no way index in {name}")
                continue
            ways[int(found[0])] = component
    if sorted(ways) != list(range(8)):
        failures.append(f"tag SRAM ways {sorted(ways)}")
    else:
        for way, component in ways.items():
            wanted = "MY" if way % 2 == 0 else "R0"
            if ORIENT.get(component["orient"]) != wanted:
                failures.append(f"way {way} is {ORIENT.get(component['orient'], component['orient'])}, not {wanted}")
        order = sorted(ways, key=lambda w: ways[w]["location"][0])
        if order != list(range(8)):
            failures.append(f"ways run {order} from west to east")
    for master in PAIRED_MASTERS:
        orients = sorted(ORIENT.get(c["orient"], c["orient"]) for c in blocks.values() if c["master"] == master)
        if orients != ["MY", "R0"]:
            failures.append(f"{master} orientations {orients}, not one MY and one R0")

    # pin sides
    die = design["die"]
    for name, pin in design["pins"].items():
        if name in SUPPLY_NETS:
            continue
        if pin["location"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if distances[side] > EDGE_REACH * dbu:
            side = "inside"
        wanted = [s for s, pattern in SIDES if pattern.match(name)]
        if not wanted:
            failures.append(f"pin {name} has no planned side")
        elif side != wanted[0]:
            failures.append(f"pin {name} is on the {side} edge, planned {wanted[0]}")

    # scan chains
    pin_use = {}
    for net, body in design["nets"].items():
        for instance, pin in body["pins"]:
            pin_use[(instance, pin)] = net

    def master_of(instance):
        return design["components"][instance]["master"]

    def driver(net):
        for instance, pin in design["nets"][net]["pins"]:
            if instance == "PIN":
                if pin in design["pins"] and not pin.startswith("scan_out"):
                    return ("PIN", pin)
                continue
            if lef[master_of(instance)]["pins"].get(pin) == "OUTPUT":
                return (instance, pin)
        raise CheckError(f"net {net} has no driver")

    def clock_of(instance):
        net = pin_use.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                raise CheckError(f"{instance} has an open clock pin")
            source, pin = driver(net)
            if source == "PIN":
                return pin
            master = master_of(source)
            if master.startswith("ICG"):
                net = pin_use.get((source, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pin_use.get((source, "A"))
            else:
                raise CheckError(f"clock of {instance} passes {source} ({master})")
        raise CheckError(f"clock of {instance} does not reach a port")

    def successors(net, chain):
        # scan inputs and the scan output reached through buffers and inverters
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"][current]["pins"]:
                if instance == "PIN":
                    if pin == f"scan_out[{chain}]":
                        found.append("END")
                    continue
                if pin == "SI" and instance in scan_flops:
                    found.append(instance)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master_of(instance)):
                    output = pin_use.get((instance, "Y"))
                    if output is not None:
                        pending.append(output)
        return found

    # spare flops (flow/spare_cells.tcl) wait with their clock tied off for a
    # metal-only fix to stitch them, so no chain holds them
    scan_flops = {n for n, c in design["components"].items()
                  if c["master"].startswith("SDFH") and not SPARE.match(n)}
    chained = set()
    for chain, clock in CHAIN_CLOCKS.items():
        start = f"scan_in[{chain}]"
        if start not in design["pins"]:
            failures.append(f"no port {start}")
            continue
        net = next((n for n, b in design["nets"].items() if ("PIN", start) in b["pins"]), None)
        members = []
        while net is not None:
            reached = successors(net, chain)
            if len(reached) != 1:
                failures.append(f"chain {chain} splits or stops at net {net}")
                members = None
                break
            if reached[0] == "END":
                break
            members.append(reached[0])
            net = pin_use.get((reached[0], "QN"))
            if len(members) > len(scan_flops):
                raise CheckError(f"chain {chain} loops")
        if not members:
            if members is not None:
                failures.append(f"chain {chain} is empty or does not reach scan_out[{chain}]")
            continue
        clocks = {clock_of(m) for m in members}
        print(f"chain {chain}: {len(members)} registers on {' '.join(sorted(clocks))}")
        if clocks != {clock}:
            failures.append(f"chain {chain} is clocked by {sorted(clocks)}, planned {clock}")
        chained.update(members)
    if chained != scan_flops:
        failures.append(f"{len(scan_flops - chained)} scan registers are on no chain")
    plain = [n for n, c in design["components"].items() if re.match(r"(DFF|ASYNC|DHL)", c["master"])]
    if plain:
        failures.append(f"{len(plain)} registers are not scan registers")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    if not re.fullmatch(r"M\d+", top):
        failures.append(f"MAX_ROUTING_LAYER is {top or 'unset'}")
    elif int(top[1:]) > TOP_SIGNAL_LAYER:
        failures.append(f"signals may route up to {top}")
    for net, body in design["nets"].items():
        high = [layer for layer in body["layers"] if int(layer[1:]) > TOP_SIGNAL_LAYER]
        if high:
            failures.append(f"signal net {net} uses {high[0]}")
    for name, pin in design["pins"].items():
        if name not in SUPPLY_NETS and any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in pin["layers"]):
            failures.append(f"pin {name} is above M{TOP_SIGNAL_LAYER}")
    for net, layers in design["special_layers"].items():
        if net not in SUPPLY_NETS and any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in layers):
            failures.append(f"special net {net} uses {sorted(layers)}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defn", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        failures = check(args)
    except (CheckError, OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL floorplan check could not run: {error}")
        return 1
    for failure in failures[:SHOWN]:
        print(f"FAIL {failure}")
    if len(failures) > SHOWN:
        print(f"FAIL and {len(failures) - SHOWN} more")
    print("PASS floorplan" if not failures else f"FAIL floorplan: {len(failures)} findings")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
