#!/usr/bin/env python3
"""Cut points for the registers that the ECO rebuilds from the patched netlist.

A register named in eco/rebuild.txt gets its fan-in cone from the patched
netlist, as a changed register does, but the cone stops at nets that the
released layout already computes. A net of the patched cone is a cut point
when a net of the release has the same value on every one of 4,096 random
start states (registers and input ports matched by name), both nets read at
most 64 registers and ports, and the release's net lies at most one logic
level deeper than the patched one (buffers and inverters not counted), so
that synthesis's adder tree does not get a late input where it expects an
early one. The random match only chooses the cuts: sign-off's equivalence
check judges the result.

Output: one line per rebuilt register ("register NAME") and one per cut
("cut PATCHED_NET RELEASE_NET"), names without Verilog escapes.
"""

import argparse
import random
import re
import sys
import threading
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from netlist import Netlist, NetlistError, strip_name  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
MAX_SUPPORT = 64
MIN_EACH_VALUE = 64  # a cut must be 0 and 1 on at least this many states
DEPTH_SLACK = 1  # logic levels that a cut's release net may lie deeper than the patched net
SEED = 20261221
LEAF_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
REGISTER_MASTER = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|INV|HB)")  # not counted in a net's depth


class CutError(Exception):
    pass


def read_functions(paths):
    """Output functions of the library's combinational cells, by master name."""
    functions = {}
    for path in paths:
        text = Path(path).read_text()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            if "ff (" in body or "latch (" in body or "clock_gating" in body:
                continue
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                found = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if found and re.search(r"direction\s*:\s*output", pin.group(2)):
                    pins[pin.group(1)] = found.group(1)
            if pins:
                functions[name] = pins
    if not functions:
        raise CutError("no cell functions in the libraries")
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()~&|^]*", expression):
        raise CutError(f"cannot read cell function '{text}'")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval(f"lambda v: ({expression}) & {MASK}")  # noqa: S307 - library text, checked above


def matches(name, pattern):
    """* is the only wildcard, as in sign-off's names."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def register_name(instance):
    """The RTL name of a register: the instance name without the inferred type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Values:
    """Random values of every net of a netlist, with leaves keyed by name."""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.driver = {}
        for name, (master, connections) in netlist.cells.items():
            for pin, net in connections.items():
                if not net or net.startswith("{"):
                    continue
                if pin in functions.get(master, {}) or (LEAF_MASTER.match(master) and pin in ("QN", "Q", "GCLK")):
                    self.driver[strip_name(net)] = (name, pin)
        for a, b in netlist.assigns:
            self.driver.setdefault(a, ("=", b))
        self.value = {}
        self.support = {}
        self.depth = {}
        self.compiled = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(WIDTH)
        return self.leaves[key]

    def get(self, net):
        if net in self.value:
            return self.value[net]
        depth = 0
        if net in ("1'b0", "1'h0"):
            result, support = 0, frozenset()
        elif net in ("1'b1", "1'h1"):
            result, support = MASK, frozenset()
        elif net not in self.driver:
            # an input port, or a net that a macro drives: only ports are shared
            key = ("port", net) if self.netlist.ports.get(net) == "input" else ("undriven", id(self), net)
            result, support = self.leaf(key), frozenset([key])
        else:
            cell, pin = self.driver[net]
            if cell == "=":
                result = self.get(strip_name(pin))
                support = self.support[strip_name(pin)]
                depth = self.depth[strip_name(pin)]
            else:
                master, connections = self.netlist.cells[cell]
                if REGISTER_MASTER.match(master):
                    key = ("register", register_name(cell), pin)
                    result, support = self.leaf(key), frozenset([key])
                elif LEAF_MASTER.match(master) or master not in self.functions:
                    key = ("cell", cell, pin)
                    result, support = self.leaf(key), frozenset([key])
                else:
                    inputs = {}
                    support = frozenset()
                    for other, other_net in connections.items():
                        if other in self.functions[master] or not other_net:
                            continue
                        other_net = strip_name(other_net)
                        inputs[other] = self.get(other_net)
                        depth = max(depth, self.depth[other_net] + (0 if BUFFER.match(master) else 1))
                        if len(support) <= MAX_SUPPORT:
                            support = support | self.support[other_net]
                    code = (master, pin)
                    if code not in self.compiled:
                        self.compiled[code] = compile_function(self.functions[master][pin])
                    result = self.compiled[code](inputs)
        self.value[net] = result
        self.support[net] = support
        self.depth[net] = depth
        return result


def cone_nets(values, start):
    """Nets of the fan-in cone of a net, through combinational cells only."""
    seen = set()
    work = [start]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        cell, _ = values.driver.get(net, (None, None))
        if cell is None or cell == "=":
            continue
        master, connections = values.netlist.cells[cell]
        if LEAF_MASTER.match(master) or master not in values.functions:
            continue
        for pin, net_in in connections.items():
            if pin not in values.functions[master] and net_in:
                work.append(strip_name(net_in))
    return seen


def main():
    global MAX_SUPPORT, DEPTH_SLACK
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--release", required=True, help="final netlist of the released layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--rebuild", required=True, help="list of register patterns to rebuild")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-support", type=int, default=MAX_SUPPORT)
    parser.add_argument("--depth-slack", type=int, default=DEPTH_SLACK)
    arguments = parser.parse_args()
    MAX_SUPPORT = arguments.max_support
    DEPTH_SLACK = arguments.depth_slack

    try:
        patterns = []
        for line in Path(arguments.rebuild).read_text().splitlines():
            line = line.split("#", 1)[0].strip()
            if line:
                patterns.append(line)
        if not patterns:
            raise CutError(f"{arguments.rebuild} names no register")
        functions = read_functions(arguments.libs)
        release = Netlist(arguments.release)
        patched = Netlist(arguments.patched)
        random.seed(SEED)
        leaves = {}
        old = Values(release, functions, leaves)
        new = Values(patched, functions, leaves)

        registers = {}
        for name, (master, connections) in sorted(patched.cells.items()):
            if REGISTER_MASTER.match(master) and any(matches(register_name(name), p) for p in patterns):
                registers[name] = strip_name(connections["D"])
        for pattern in patterns:
            if not any(matches(register_name(name), pattern) for name in registers):
                raise CutError(f"pattern {pattern} matches no register of the patched netlist")

        # every net of the release, by value; of equal nets the one with the
        # fewest cells behind it, then the first in name order
        by_value = {}
        for net in sorted(old.driver):
            value = old.get(net)
            if len(old.support[net]) <= MAX_SUPPORT:
                if value not in by_value or old.depth[net] < old.depth[by_value[value]]:
                    by_value[value] = net

        cuts = {}
        for name, data in registers.items():
            new.get(data)
            for net in sorted(cone_nets(new, data)):
                if net == data or net in cuts:
                    continue
                cell, _ = new.driver.get(net, (None, None))
                if cell is None or cell == "=" or LEAF_MASTER.match(patched.cells[cell][0]):
                    continue
                value = new.get(net)
                support = new.support[net]
                ones = bin(value).count("1")
                if len(support) > MAX_SUPPORT or min(ones, WIDTH - ones) < MIN_EACH_VALUE:
                    continue
                if any(key[0] != "register" and key[0] != "port" for key in support):
                    continue
                match = by_value.get(value)
                # a cut whose release net lies deeper than the patched net would
                # put a late input on a tree that synthesis built for an early one
                if match is not None and old.depth[match] <= new.depth[net] + DEPTH_SLACK:
                    cuts[net] = match
    except (OSError, KeyError, NetlistError, CutError) as error:
        print(f"eco-cuts: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("# generated by eco/cut_points.py: registers rebuilt from the patched netlist, and cut points\n")
        for name in registers:
            handle.write(f"register {name}\n")
        for net, match in sorted(cuts.items()):
            handle.write(f"cut {net} {match}\n")
    print(f"eco-cuts: {len(registers)} registers to rebuild, {len(cuts)} cut points, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(1 << 29)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
