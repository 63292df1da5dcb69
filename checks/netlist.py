import re
from collections import defaultdict
from pathlib import Path

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class NetlistError(Exception):
    pass


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        if text.count("endmodule") != 1:
            raise NetlistError(f"{path}: expected one flat module, found {text.count('endmodule')}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]

        self.ports = {}
        for match in DECLARATION.finditer(body):
            direction, _, high, low, name = match.groups()
            name = strip_name(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

        self.cells = {}
        for match in STATEMENT.finditer(body):
            master, name, pins = match.groups()
            if master in KEYWORDS:
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                connections[pin] = net
            self.cells[strip_name(name)] = (master, connections)

        self.assigns = [(strip_name(a), strip_name(b)) for a, b in ASSIGN.findall(body)]
        if not self.cells:
            raise NetlistError(f"{path}: no cell instances")

    def loads(self):
        table = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if net.startswith("{"):
                    continue
                table[strip_name(net)].append((name, pin))
        return table


def simulation_copy(text):
    """the netlist without physical cells (taps, fill), which have no pins and no model"""
    return re.sub(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$\n?", "", text, flags=re.M)


if __name__ == "__main__":
    import argparse
    import sys

    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        Path(args.out).write_text(simulation_copy(Path(args.netlist).read_text()))
    except OSError as error:
        print(f"cannot copy the netlist: {error}")
        sys.exit(1)
