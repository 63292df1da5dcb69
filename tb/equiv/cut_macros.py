#!/usr/bin/env python3
import argparse
import re


def ports_of(wrapper):
    text = open(wrapper).read()
    name = re.search(r"^module (\w+)", text, flags=re.M).group(1)
    header = text[text.index("(") + 1:text.index(");")]
    ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header)
    if not ports:
        raise SystemExit(f"{wrapper}: no ports found")
    return name, ports


def connections(body):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        depth = 1
        position = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[position], 0)
            position += 1
        pins[match.group(1)] = body[match.end():position - 1].strip()
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--macro", action="append", required=True, help="wrapper of a macro, cut out at every instance")
    args = parser.parse_args()

    text = open(args.source).read()
    declarations = []

    # Each instance becomes ports of the module: the pins it drove come in and
    # the pins it read go out, so that a miter can share the one and compare the other.
    for wrapper in args.macro:
        name, ports = ports_of(wrapper)
        instance = re.compile(rf"^[ \t]*{name}\s+(\w+)\s*\((.*?)\);\n", flags=re.S | re.M)
        if not instance.search(text):
            raise SystemExit(f"{args.source}: no instance of {name}")

        def cut(match):
            label = match.group(1)
            pins = connections(match.group(2))
            lines = []
            for direction, width, port in ports:
                if not pins.get(port):
                    raise SystemExit(f"{args.source}: {label}.{port} is not connected")
                signal = f"{label}_{port}"
                if direction == "input":
                    declarations.append(f"  output logic {width} {signal}")
                    lines.append(f"  assign {signal} = {pins[port]};")
                else:
                    declarations.append(f"  input  logic {width} {signal}")
                    lines.append(f"  assign {pins[port]} = {signal};")
            return "\n".join(lines) + "\n"

        text = instance.sub(cut, text)

    end = re.search(r"\n\s*\);", text)
    text = text[:end.start()] + ",\n" + ",\n".join(declarations) + text[end.start():]
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
