#!/usr/bin/env python3
"""Tighten a copy of the ASAP7 kit for the long-life grade, and check it against the kit."""

import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\((.*?)\)\s*\{')
SIMPLE_ATTRIBUTE = re.compile(r'^(\s*)(\w+)\s*:\s*"?([^";]*?)"?\s*;')
MARKS = ("{", "}", "transition", "clock", "direction", "time_unit", "/*", "*/")
TIME_UNITS_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().split("\n")


def strip_comment(line, in_comment):
    # block comments may span lines; strings in Liberty hold no comment marks
    text = ""
    position = 0
    while position < len(line):
        if in_comment:
            end = line.find("*/", position)
            if end < 0:
                return text, True
            position = end + 2
            in_comment = False
        else:
            start = line.find("/*", position)
            if start < 0:
                text += line[position:]
                break
            text += line[position:start]
            position = start + 2
            in_comment = True
    return text, in_comment


class Pin:
    def __init__(self, cell, name, kind, line, parent):
        self.cell = cell
        self.name = name
        self.kind = kind
        self.line = line
        self.parent = parent
        self.clock = False
        self.direction = None
        self.limit = None
        self.limit_line = None


class Library:
    """Line-level view of a Liberty file: units, default limit and pins."""

    def __init__(self, lines, path):
        self.lines = lines
        self.path = path
        self.name = None
        self.time_unit = None
        self.time_unit_line = None
        self.default = None
        self.default_line = None
        self.pins = []
        self.parse()

    def parse(self):
        stack = []
        in_comment = False
        for number, raw in enumerate(self.lines):
            if not in_comment and not any(mark in raw for mark in MARKS):
                continue
            line, in_comment = strip_comment(raw, in_comment)
            opened = GROUP_OPEN.match(line)
            rest = line
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                cell = next((entry[2] for entry in reversed(stack) if entry[2] is not None), None)
                parent = next((entry[3] for entry in reversed(stack) if entry[3] is not None), None)
                pin = None
                if kind in ("pin", "bus") and cell is not None:
                    pin = Pin(cell, name, kind, number, parent)
                    self.pins.append(pin)
                if kind == "library":
                    self.name = name
                if kind == "cell":
                    cell = name
                stack.append((kind, name, cell, pin))
                rest = line[opened.end():]
            else:
                attribute = SIMPLE_ATTRIBUTE.match(line)
                if attribute:
                    self.attribute(stack, number, attribute.group(2), attribute.group(3).strip())
                    rest = line[attribute.end():]
            for mark in re.sub(r'"[^"]*"', '""', rest):
                if mark == "{":
                    stack.append(("{", "", stack[-1][2] if stack else None, None))
                elif mark == "}":
                    if not stack:
                        raise ValueError(f"{self.path}:{number + 1}: unbalanced braces")
                    stack.pop()
        if stack or in_comment:
            raise ValueError(f"{self.path}: {len(stack)} groups or a comment left open")
        if self.name is None or self.time_unit not in TIME_UNITS_PS:
            raise ValueError(f"{self.path}: no library group or unknown time_unit {self.time_unit!r}")

    def attribute(self, stack, number, key, value):
        owner = stack[-1][3] if stack else None
        depth = len(stack)
        if key == "time_unit" and depth == 1:
            self.time_unit, self.time_unit_line = value, number
        elif key == "default_max_transition" and depth == 1:
            self.default, self.default_line = float(value), number
        elif owner is not None and key == "max_transition":
            owner.limit, owner.limit_line = float(value), number
        elif owner is not None and key == "clock":
            owner.clock = value.lower() == "true"
        elif owner is not None and key == "direction":
            owner.direction = value

    @property
    def scale(self):
        return TIME_UNITS_PS[self.time_unit]

    def effective(self, pin):
        """Limit in ps that holds at a pin: its own, its bus's, else the default."""
        while pin is not None:
            if pin.limit is not None:
                return pin.limit * self.scale
            pin = pin.parent
        return None if self.default is None else self.default * self.scale

    def is_clock(self, pin):
        while pin is not None:
            if pin.clock:
                return True
            pin = pin.parent
        return False

    def key(self, pin):
        return (pin.cell, pin.kind, pin.name, pin.parent.name if pin.parent else "")


def format_value(value_ps, scale):
    return f"{value_ps / scale:g}"


def tighten(kit_path, out_path, data_ps, clock_ps):
    lines = read_text(kit_path)
    library = Library(lines, kit_path)
    scale = library.scale
    inserts = {}

    kit_default = library.default * scale if library.default is not None else None
    new_default = data_ps if kit_default is None else min(kit_default, data_ps)
    default_text = f"default_max_transition : {format_value(new_default, scale)};"
    if library.default_line is not None:
        indent = SIMPLE_ATTRIBUTE.match(lines[library.default_line]).group(1)
        lines[library.default_line] = indent + default_text
    else:
        indent = SIMPLE_ATTRIBUTE.match(lines[library.time_unit_line]).group(1)
        inserts.setdefault(library.time_unit_line, []).append(indent + default_text)

    for pin in library.pins:
        target = clock_ps if library.is_clock(pin) else data_ps
        if pin.limit is not None:
            new_ps = min(pin.limit * scale, target)
            indent = SIMPLE_ATTRIBUTE.match(lines[pin.limit_line]).group(1)
            lines[pin.limit_line] = f"{indent}max_transition : {format_value(new_ps, scale)};"
        elif pin.clock:
            kit_ps = library.effective(pin)
            new_ps = target if kit_ps is None else min(kit_ps, target)
            indent = re.match(r"^(\s*)", lines[pin.line]).group(1) + "  "
            inserts.setdefault(pin.line, []).append(f"{indent}max_transition : {format_value(new_ps, scale)};")

    os.makedirs(os.path.dirname(out_path), exist_ok=True)
    temporary = out_path + ".part"
    with open(temporary, "w") as handle:
        for number, line in enumerate(lines):
            handle.write(line)
            handle.write("\n" if number < len(lines) - 1 else "")
            for extra in inserts.get(number, []):
                handle.write(extra + "\n")
    os.replace(temporary, out_path)


def compare(kit_path, new_path, data_ps, clock_ps):
    """Rows of (scope, kit ps, new ps, bound ps, verdict) and a list of faults."""
    kit = Library(read_text(kit_path), kit_path)
    new = Library(read_text(new_path), new_path)
    rows = []
    faults = []

    def judge(scope, kit_ps, new_ps, bound):
        if new_ps is None:
            verdict = "missing"
        elif new_ps > bound + 1e-9 or (kit_ps is not None and new_ps > kit_ps + 1e-9):
            verdict = "LOOSER"
        elif kit_ps is not None and abs(new_ps - kit_ps) < 1e-9:
            verdict = "kept"
        else:
            verdict = "tightened"
        rows.append((scope, kit_ps, new_ps, bound, verdict))
        if verdict in ("LOOSER", "missing"):
            faults.append(f"{os.path.basename(new_path)}: {scope}: kit {kit_ps} ps, generated {new_ps} ps, bound {bound} ps")

    judge("default_max_transition", None if kit.default is None else kit.default * kit.scale,
          None if new.default is None else new.default * new.scale, data_ps)

    new_pins = {new.key(pin): pin for pin in new.pins}
    for pin in kit.pins:
        key = kit.key(pin)
        scope = "/".join(part for part in (pin.cell, key[3], pin.name) if part)
        if key not in new_pins:
            faults.append(f"{os.path.basename(new_path)}: {scope}: pin missing in the generated copy")
            continue
        clock = kit.is_clock(pin)
        bound = clock_ps if clock else data_ps
        judge(f"{scope} ({'clock' if clock else pin.direction or 'pin'})",
              kit.effective(pin), new.effective(new_pins[key]), bound)
    if len(new.pins) != len(kit.pins):
        faults.append(f"{os.path.basename(new_path)}: {len(new.pins)} pins against the kit's {len(kit.pins)}")
    return rows, faults


def layer_order(tech_lef):
    names = []
    current = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("LAYER ") and len(words) >= 2:
                current = words[1]
            elif line.startswith("END ") or line.startswith("VIA"):
                current = None
            elif current and words[:2] == ["TYPE", "ROUTING"]:
                names.append(current)
    return names


def kit_clock_layers(config_mk):
    values = {}
    with open(config_mk) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(MIN_CLK_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)", line)
            if found:
                values[found.group(1)] = found.group(2)
    if set(values) != {"MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER"}:
        raise ValueError(f"{config_mk}: clock routing layers not found")
    return values["MIN_CLK_ROUTING_LAYER"], values["MAX_ROUTING_LAYER"]


def kit_name(path):
    """the path from $FLOW_HOME, so that reports name no folder of the build machine"""
    home = os.environ.get("FLOW_HOME")
    path = os.path.abspath(path)
    if home and os.path.commonpath([path, os.path.abspath(home)]) == os.path.abspath(home):
        return os.path.join("$FLOW_HOME", os.path.relpath(path, home))
    return path


def output_name(out_dir, kit_path):
    name = os.path.basename(kit_path)
    return os.path.join(out_dir, "lib", name[:-3] if name.endswith(".gz") else name)


def build_one(job):
    kit_path, out_path, data_ps, clock_ps = job
    tighten(kit_path, out_path, data_ps, clock_ps)
    rows, faults = compare(kit_path, out_path, data_ps, clock_ps)
    return kit_path, out_path, rows, faults


def build(arguments):
    out_dir = arguments.out
    jobs = [(path, output_name(out_dir, path), arguments.data_slew, arguments.clock_slew) for path in arguments.libs]
    if len({job[1] for job in jobs}) != len(jobs):
        raise SystemExit("two kit files map to one generated name")
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(build_one, jobs))

    layers = layer_order(arguments.tech_lef)
    kit_low, kit_high = kit_clock_layers(arguments.kit_config)
    low, high = arguments.clock_layers.split("-")
    for name in (low, high, kit_low, kit_high):
        if name not in layers:
            raise SystemExit(f"{name} is no routing layer of {arguments.tech_lef}")
    layer_faults = []
    if layers.index(low) < layers.index(kit_low) or layers.index(high) > layers.index(kit_high) or layers.index(low) > layers.index(high):
        layer_faults.append(f"clock trunk layers {low}-{high} are not inside the kit's {kit_low}-{kit_high}")

    with open(os.path.join(out_dir, "clock_routing.tcl"), "w") as handle:
        handle.write("# generated by tech/tighten_kit.py\n")
        handle.write("# clock nets that reach no register or macro clock pin (the trunks)\n")
        handle.write(f"set_routing_layers -clock {low}-{high}\n")

    faults = [fault for result in results for fault in result[3]] + layer_faults
    report = os.path.join(out_dir, "report.txt")
    with open(report, "w") as handle:
        handle.write("Technology change report (generated by tech/tighten_kit.py)\n\n")
        handle.write(f"Kit: {kit_name(os.path.dirname(arguments.kit_config))}\n")
        handle.write(f"Limits: max transition {arguments.data_slew:g} ps on data pins, {arguments.clock_slew:g} ps on clock pins; "
                     f"clock trunks on {low}-{high}\n")
        handle.write(f"Verdict: {'FAIL' if faults else 'PASS'} ({len(faults)} looser or missing)\n\n")
        handle.write(f"{'library':58} {'limits':>7} {'tightened':>9} {'kept':>6} {'looser':>6} {'kit default':>11} {'new default':>11}\n")
        for kit_path, out_path, rows, _ in results:
            counts = {verdict: sum(1 for row in rows if row[4] == verdict) for verdict in ("tightened", "kept", "LOOSER", "missing")}
            default = rows[0]
            handle.write(f"{os.path.basename(out_path):58} {len(rows):7} {counts['tightened']:9} {counts['kept']:6} "
                         f"{counts['LOOSER'] + counts['missing']:6} {default[1]:9.0f}ps {default[2]:9.0f}ps\n")
        handle.write("\nclock trunk layers\n")
        handle.write(f"  kit {kit_low}-{kit_high} (MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER), generated {low}-{high}: "
                     f"{'LOOSER' if layer_faults else 'tightened' if (low, high) != (kit_low, kit_high) else 'kept'}\n")
        if faults:
            handle.write("\nfaults\n")
            for fault in faults:
                handle.write(f"  {fault}\n")
        handle.write("\nevery limit, in ps (scope, kit, generated, bound, verdict)\n")
        summary_end = handle.tell()
        for kit_path, out_path, rows, _ in results:
            handle.write(f"\n{os.path.basename(out_path)} from {kit_name(kit_path)}\n")
            for scope, kit_ps, new_ps, bound, verdict in rows:
                kit_text = "-" if kit_ps is None else f"{kit_ps:g}"
                new_text = "-" if new_ps is None else f"{new_ps:g}"
                handle.write(f"  {scope:56} {kit_text:>6} {new_text:>6} {bound:>6g} {verdict}\n")

    # a short excerpt for the repository: the summary, then a flop, a clock gate and a macro
    with open(report) as handle:
        summary = handle.read(summary_end)
    with open(os.path.join(out_dir, "report_excerpt.txt"), "w") as handle:
        handle.write(summary.replace("every limit, in ps", "limits of one flop, one clock gate and one macro, in ps"))
        for cell in ("DFFHQNx1_ASAP7_75t_L", "ICGx1_ASAP7_75t_L", "fakeram7_2048x39"):
            for kit_path, out_path, rows, _ in results:
                chosen = [row for row in rows if row[0].startswith(cell + "/")]
                if chosen:
                    handle.write(f"\n{os.path.basename(out_path)}\n")
                    for scope, kit_ps, new_ps, bound, verdict in chosen:
                        handle.write(f"  {scope:56} {kit_ps:>6g} {new_ps:>6g} {bound:>6g} {verdict}\n")
                    break

    for fault in faults[:20]:
        print(f"tech: {fault}", file=sys.stderr)
    print(f"tech: {len(results)} libraries, {sum(len(result[2]) for result in results)} limits compared, "
          f"{len(faults)} looser or missing; report in {report}")
    return 1 if faults else 0


def check(arguments):
    rows, faults = compare(arguments.kit_lib, arguments.new_lib, arguments.data_slew, arguments.clock_slew)
    for fault in faults:
        print(f"tech: {fault}", file=sys.stderr)
    print(f"tech: {len(rows)} limits compared, {len(faults)} looser or missing")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--data-slew", type=float, default=100.0, help="max transition on data pins, ps")
    parser.add_argument("--clock-slew", type=float, default=60.0, help="max transition on clock pins, ps")
    commands = parser.add_subparsers(dest="command", required=True)
    build_parser = commands.add_parser("build")
    build_parser.add_argument("--out", required=True)
    build_parser.add_argument("--tech-lef", required=True)
    build_parser.add_argument("--kit-config", required=True)
    build_parser.add_argument("--clock-layers", required=True, help="lowest-highest, such as M5-M7")
    build_parser.add_argument("--jobs", type=int, default=1)
    build_parser.add_argument("libs", nargs="+")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("kit_lib")
    check_parser.add_argument("new_lib")
    arguments = parser.parse_args()
    try:
        return build(arguments) if arguments.command == "build" else check(arguments)
    except (OSError, ValueError) as error:
        print(f"tech: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
