#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

from cell_census import GROUP_ORDER, MACRO, PHYSICAL, SPARE, CensusError, causes, cell_class, hold_ends, power_group, test_tree
from netlist import Netlist, NetlistError, strip_name

# largest distance from the sign-off run's own total that still counts as a reproduction
TOLERANCE_PCT = 2.0
# least share of annotated pins for a figure to stand
ANNOTATED_PCT = 95.0


class SplitError(Exception):
    pass


def gated_flops(netlist, loads, classes):
    """flops whose clock passes a clock gate"""
    found = set()
    for name, kind in classes.items():
        if kind != "clock gate":
            continue
        queue = [strip_name(netlist.cells[name][1]["GCLK"])]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if classes.get(load) in ("buffer", "inverter") and pin == "A":
                    queue.append(strip_name(netlist.cells[load][1]["Y"]))
                elif classes.get(load) == "flop" and pin == "CLK":
                    found.add(load)
    return found


def read_table(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        raise SplitError(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise SplitError(f"{path}: cannot read '{line}'")
        name, cell = fields[:2]
        rows[name] = (cell, None if fields[2] == "-" else [float(value) * 1e3 for value in fields[2:]])
    return rows


def read_log(path):
    for line in Path(path).read_text().splitlines():
        match = re.match(r"POWER pins (\d+) unannotated (\d+)$", line)
        if match and int(match.group(1)) == 0:
            raise SplitError(f"{path} counts no pins")
        if match:
            return int(match.group(1)), int(match.group(2))
    raise SplitError(f"{path} has no pin count, so the power run did not finish")


def register_group(name):
    """a flop's register group: its name without bit indices and the mapper's
    suffix, with the index of each generate scope replaced by *"""
    name = re.sub(r"\$_.*$", "", name)
    parts = name.split(".")
    scopes = [re.sub(r"\[\d+\]", "[*]", part) for part in parts[:-1]]
    return ".".join(scopes + [re.sub(r"\[\d+\]", "", parts[-1])])


def write_groups(path, classes, gated, power):
    table = {}
    for name, kind in classes.items():
        if kind == "flop" and not SPARE.match(name):
            row = table.setdefault(register_group(name), [0, 0.0, 0, 0.0])
            column = 0 if name in gated else 2
            row[column] += 1
            row[column + 1] += power[name][1][3] * 1e3
    lines = ["group\tgated_flops\tgated_uw\tfree_flops\tfree_uw"]
    for group in sorted(table, key=lambda key: (-(table[key][1] + table[key][3]), key)):
        gated_count, gated_uw, free_count, free_uw = table[group]
        lines.append(f"{group}\t{gated_count}\t{gated_uw:.1f}\t{free_count}\t{free_uw:.1f}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True, help="power of each instance, written by power_split.tcl")
    parser.add_argument("--log", required=True)
    parser.add_argument("--limits", required=True, help="the configuration that gives each macro's own power")
    parser.add_argument("--report-json", help="the sign-off run's figures, to compare totals")
    parser.add_argument("--out")
    parser.add_argument("--check", default="power-split", help="name on the closing line")
    parser.add_argument("--label", help="first line of the report, naming the run and test")
    parser.add_argument("--groups", help="write the flops' power by register group, gated and free, to this file")
    args = parser.parse_args()

    try:
        pins, unannotated = read_log(args.log)
        power = read_table(args.table)
        macro_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})
        netlist = Netlist(args.netlist)

        classes = {}
        macros = set()
        for name, (master, connections) in netlist.cells.items():
            if MACRO.match(master):
                macros.add(name)
            elif not PHYSICAL.match(master) and connections:
                classes[name] = "spare" if SPARE.match(name) else cell_class(master)
        loads = netlist.loads()
        cause_of, _ = causes(netlist, classes, test_tree(netlist, loads, classes))
        ends = hold_ends(netlist, loads, classes, cause_of, macros)
        gated = gated_flops(netlist, loads, classes)

        missing = [name for name in list(classes) + sorted(macros) if name not in power or power[name][1] is None]
        if missing:
            raise SplitError(f"{len(missing)} cells have no power figure, the first {missing[0]}")
        extra = [name for name, (cell, figures) in power.items()
                 if name not in classes and name not in macros and figures and any(figures)]
        if extra:
            raise SplitError(f"{len(extra)} instances outside the netlist draw power, the first {extra[0]}")
        unknown = sorted({netlist.cells[name][0] for name in macros} - set(macro_mw))
        if unknown:
            raise SplitError(f"no own macro power is configured for {unknown[0]}")
    except (SplitError, CensusError, NetlistError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"CHECK {args.check}: FAIL {error}")
        return 1

    count = Counter()
    sums = {}
    for name, kind in classes.items():
        group = power_group(kind, cause_of[name])
        count[group] += 1
        sums[group] = [a + b for a, b in zip(sums.get(group, [0.0] * 4), power[name][1])]
    hold_sums = {}
    for name, end in ends.items():
        hold_sums[end] = [a + b for a, b in zip(hold_sums.get(end, [0.0] * 4), power[name][1])]
    clocking = {}
    for name, kind in classes.items():
        if kind == "flop":
            key = "registers, gated clock" if name in gated else "registers, free clock"
            clocking[key] = [a + b for a, b in zip(clocking.get(key, [0.0] * 4), power[name][1])]
    liberty_macro = [0.0] * 4
    for name in macros:
        liberty_macro = [a + b for a, b in zip(liberty_macro, power[name][1])]
    configured = sum(macro_mw[netlist.cells[name][0]] for name in macros)
    cells_total = [sum(values[i] for values in sums.values()) for i in range(4)]
    macro_total = liberty_macro[3] + configured
    total = cells_total[3] + macro_total

    lines = [args.label] if args.label else []
    lines.append(f"pins annotated: {pins - unannotated} of {pins} ({100.0 * (pins - unannotated) / pins:.2f}%)")
    lines.append(f"{'group':30s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
    for group in GROUP_ORDER:
        if count[group]:
            values = sums[group]
            lines.append(f"{group:30s} {count[group]:6d} " + " ".join(f"{v:9.4f}" for v in values)
                         + f" {100 * values[3] / cells_total[3]:5.1f}%")
    lines.append(f"{'standard cells':30s} {len(classes):6d} " + " ".join(f"{v:9.4f}" for v in cells_total) + " 100.0%")
    for end in ("SI pin", "D pin", "SRAM input", "other"):
        if end in hold_sums:
            lines.append(f"{'  hold, ' + end:30s} {sum(1 for e in ends.values() if e == end):6d} "
                         + " ".join(f"{v:9.4f}" for v in hold_sums[end]))
    for key in ("registers, gated clock", "registers, free clock"):
        if key in clocking:
            flops = sum(1 for name, kind in classes.items() if kind == "flop" and (name in gated) == key.endswith("gated clock"))
            lines.append(f"{'  ' + key:30s} {flops:6d} " + " ".join(f"{v:9.4f}" for v in clocking[key]))
    units = Counter()
    unit_power = Counter()
    for name, kind in classes.items():
        if kind == "flop" and name not in gated:
            unit = name.split(".")[0] if "." in name else "top"
            units[unit] += 1
            unit_power[unit] += power[name][1][3]
    for unit in sorted(units, key=lambda key: (-unit_power[key], key)):
        lines.append(f"{'    free clock, ' + unit:30s} {units[unit]:6d} {'':9s} {'':9s} {'':9s} {unit_power[unit]:9.4f}")
    if args.groups:
        write_groups(args.groups, classes, gated, power)
    lines.append(f"{'macros, Liberty':30s} {len(macros):6d} " + " ".join(f"{v:9.4f}" for v in liberty_macro))
    lines.append(f"{'macros, configured':30s} {len(macros):6d} {'':9s} {'':9s} {'':9s} {configured:9.4f}")
    lines.append(f"total {total:.3f} mW: standard cells {cells_total[3]:.3f}, macros {macro_total:.3f} (mW)")

    failures = []
    if 100.0 * (pins - unannotated) / pins < ANNOTATED_PCT:
        failures.append(f"only {pins - unannotated} of {pins} pins are annotated, below {ANNOTATED_PCT:.0f}%")
    if args.report_json:
        try:
            figures = json.loads(Path(args.report_json).read_text())["figures"]
            signed = figures["power_mw"]
            signed_macro = figures["macro_power_mw"]
        except (OSError, KeyError, ValueError) as error:
            print(f"CHECK {args.check}: FAIL cannot read the sign-off figures: {error}")
            return 1
        lines.append(f"sign-off run: total {signed:.3f} mW, macros {signed_macro:.3f}, standard cells {signed - signed_macro:.3f}")
        gap = 100.0 * (total - signed) / signed
        lines.append(f"difference from the sign-off run's total: {gap:+.2f}%")
        lines.append("difference from the sign-off run's standard cells: "
                     f"{100.0 * (cells_total[3] - signed + signed_macro) / (signed - signed_macro):+.2f}%")
        if abs(gap) > TOLERANCE_PCT:
            failures.append(f"total {total:.3f} mW is {gap:+.2f}% from the sign-off run's {signed:.3f} mW")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    if failures:
        print(f"CHECK {args.check}: FAIL {'; '.join(failures)}")
        return 1
    print(f"CHECK {args.check}: PASS standard cells {cells_total[3]:.3f} mW, macros {macro_total:.3f} mW, total {total:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
