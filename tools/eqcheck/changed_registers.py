#!/usr/bin/env python3
"""List the registers of a patched netlist that are new or whose next state differs from the released netlist."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from netlist import Netlist, NetlistError, strip_name  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
POINT = re.compile(r"^(differs|open) (\S+):data$")
# synthesis appends the register's inferred type, which changes when the patch
# gives a register an enable
TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class FinderError(Exception):
    pass


def registers(netlist):
    return {name: master for name, (master, _) in netlist.cells.items() if REGISTER.match(master)}


def drivers(netlist):
    table = {}
    for name, (master, connections) in netlist.cells.items():
        for pin in ("Y", "GCLK"):
            if pin in connections:
                table[strip_name(connections[pin])] = name
    return table


def clock_source(netlist, driven_by, register):
    """the port or clock gate that clocks a register, through buffers and inverters"""
    net = strip_name(netlist.cells[register][1]["CLK"])
    for _ in range(64):
        if netlist.ports.get(net) == "input":
            return ("port", net)
        if net not in driven_by:
            raise FinderError(f"clock net {net} of {register} has no driver")
        name = driven_by[net]
        master, connections = netlist.cells[name]
        if CLOCK_GATE.match(master):
            return ("gate", name)
        if not PASS_THROUGH.match(master):
            raise FinderError(f"clock of {register} passes through {name} ({master})")
        net = strip_name(connections["A"])
    raise FinderError(f"clock of {register} is more than 64 cells deep")


def rtl_name(name):
    return TYPE_SUFFIX.sub("", name)


def renamed_pairs(old, new):
    """registers whose RTL name stays while the inferred type in their instance name changes"""
    old_by_rtl = {}
    for name in set(old) - set(new):
        old_by_rtl.setdefault(rtl_name(name), []).append(name)
    new_by_rtl = {}
    for name in set(new) - set(old):
        new_by_rtl.setdefault(rtl_name(name), []).append(name)
    pairs = {}
    for key, names in old_by_rtl.items():
        if len(names) == 1 and len(new_by_rtl.get(key, [])) == 1:
            pairs[names[0]] = new_by_rtl[key][0]
    return pairs


def stand_ins(path, target, source, names, out, renames):
    """a copy of target with a register for each name that only source has: D low, clock from the same port or gate"""
    text = open(path).read()
    for old_name, new_name in renames.items():
        escaped = "\\" + old_name + " "
        if text.count(escaped) != 1:
            raise FinderError(f"register {old_name} is not instantiated once in {path}")
        text = text.replace(escaped, "\\" + new_name + " ")
    source_drivers = drivers(source)
    lines = []
    for index, name in enumerate(sorted(names)):
        master = source.cells[name][0]
        kind, clock = clock_source(source, source_drivers, name)
        if kind == "gate":
            if clock not in target.cells:
                raise FinderError(f"clock gate {clock} of {name} is missing from {path}")
            clock = strip_name(target.cells[clock][1]["GCLK"])
        lines.append(f"  wire eco_stand_in_{index};")
        lines.append(f"  {master} \\{name}  (.QN(eco_stand_in_{index}), .CLK({clock}), .D(1'b0));")
    end = text.rindex("endmodule")
    with open(out, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + "\n" + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="working folder")
    parser.add_argument("--list", required=True, help="register list to write")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--wall", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        released = Netlist(arguments.released)
        patched = Netlist(arguments.patched)
        old = registers(released)
        new = registers(patched)
        renames = renamed_pairs(old, new)
        added = set(new) - set(old) - set(renames.values())
        removed = set(old) - set(new) - set(renames)
        if removed:
            raise FinderError(f"the patch removes registers, which the layout step does not handle: {sorted(removed)[:8]}")

        # eqcheck refuses paths through links and inputs in its own folder
        work = os.path.realpath(arguments.out)
        shutil.rmtree(work, ignore_errors=True)
        inputs = os.path.join(work, "in")
        os.makedirs(inputs)
        stand_ins(arguments.released, released, patched, added, os.path.join(inputs, "released.v"), renames)
        shutil.copy(arguments.patched, os.path.join(inputs, "patched.v"))
    except (NetlistError, FinderError, OSError, KeyError) as error:
        print(f"eco-registers: {error}", file=sys.stderr)
        return 1

    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in arguments.libs)
    job = "\n".join([
        "input_paths: ['in/released.v', 'in/patched.v']",
        f"verilog_design1_top: {arguments.top}",
        f"verilog_design2_top: {arguments.top}",
        f"liberty_files: [{libs}]",
        "registers: paired",
        "search: points",
        f"clock: [{', '.join(arguments.clocks)}]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]) + "\n"
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)
    with open(os.path.join(work, "run.log"), "w") as log:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode

    # a sweep of points ends in exit 2 with the points left as its only reason
    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
        reasons = report["reasons"]
        if code != 2 or [reason["code"] for reason in reasons] != ["points-left"]:
            raise FinderError(f"eqcheck exit {code}, reasons {[reason.get('code') for reason in reasons]}; see {work}/run.log")
        objects = reasons[0]["objects"]
        if len(objects) != reasons[0]["objects_count"]:
            raise FinderError("the report lists fewer points than it counts")
        # A point left undecided keeps the release's logic here. Its cone can
        # be wide (u_pending.freed_late[2] reads a sum over every entry), and
        # copied whole into the routed block it crowded the pending table's
        # area and missed setup by 197 ps. A register that sign-off's
        # equivalence check cannot decide in the release's logic is named in
        # eco/rebuild.txt instead, and the cone step copies only the part of
        # its cone up to the release's nets of the same value.
        differing = set()
        undecided = set()
        for item in objects:
            found = POINT.match(item)
            if not found:
                raise FinderError(f"point '{item}' is not a register whose data differs or is undecided")
            name = found.group(2)
            if name not in new:
                raise FinderError(f"point '{item}' names no register of the patched netlist")
            if found.group(1) == "open":
                undecided.add(name)
            else:
                differing.add(name)
    except (OSError, ValueError, KeyError, TypeError, FinderError) as error:
        print(f"eco-registers: {error}", file=sys.stderr)
        return 1

    missing = added - differing
    if missing:
        print(f"eco-registers: new registers not among the differing points: {sorted(missing)}", file=sys.stderr)
        return 1
    changed = differing - added
    with open(arguments.list, "w") as handle:
        handle.write("# kind register cell\n")
        for name in sorted(added):
            handle.write(f"new {name} {new[name]}\n")
        for name in sorted(changed):
            handle.write(f"changed {name} {new[name]}\n")
        for old_name, new_name in sorted(renames.items()):
            handle.write(f"renamed {new_name} {old_name}\n")
    print(f"eco-registers: {len(added)} new, {len(changed)} changed, {len(undecided)} undecided and "
          f"{len(renames)} renamed of {len(new)} registers, listed in {arguments.list}")
    for name in sorted(undecided):
        print(f"eco-registers: {name} undecided, left as the release has it unless eco/rebuild.txt names it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
