#!/usr/bin/env python3
import argparse
import re

# pins of rac_sram_tag that the cut turns into ports, with their direction and width
PINS = [("ce", "output", ""), ("we", "output", ""), ("addr", "output", "[SET_WIDTH-1:0]"),
        ("wdata", "output", "[38:0]"), ("rdata", "input", "[38:0]")]


def cut_way(text):
    instance = re.search(r"^\s*rac_sram_tag \w+ \((.*?)\);\n", text, flags=re.S | re.M)
    if not instance:
        raise SystemExit("no rac_sram_tag instance in the tag way")
    connections = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance.group(1)))
    lines = []
    for pin, direction, _ in PINS:
        if pin not in connections:
            raise SystemExit(f"the tag SRAM has no pin {pin} connected")
        if direction == "output":
            lines.append(f"  assign sram_{pin} = {connections[pin]};\n")
        else:
            lines.append(f"  assign {connections[pin]} = sram_{pin};\n")
    text = text[:instance.start()] + "\n" + "".join(lines) + text[instance.end():]

    ports = "".join(f"  {direction} logic {width} sram_{pin},\n" for pin, direction, width in PINS)
    header = re.search(r"^\(\n", text, flags=re.M)
    if not header:
        raise SystemExit("the tag way has no port list of the expected form")
    return text[:header.end()] + ports + text[header.end():]


def cut_pipe(text, way_module):
    ports = "".join(f"  {direction} logic [WAYS-1:0]{width} sram_{pin},\n" for pin, direction, width in PINS)
    header = re.search(r"^\(\n", text, flags=re.M)
    if not header:
        raise SystemExit("the tag pipeline has no port list of the expected form")
    text = text[:header.end()] + ports + text[header.end():]

    instance = re.compile(r"^(\s*)rac_tag_way (\w+) \(\n", flags=re.M)
    if len(instance.findall(text)) != 1:
        raise SystemExit("the tag pipeline must hold exactly one rac_tag_way instance")
    pins = "".join(f"      .sram_{pin}(sram_{pin}[w]),\n" for pin, _, _ in PINS)
    return instance.sub(lambda m: f"{m.group(1)}{way_module} {m.group(2)} (\n{pins}", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["way", "pipe"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--way-module", default="rac_tag_way", help="module that the pipeline instantiates per way")
    args = parser.parse_args()

    text = open(args.source).read()
    text = cut_way(text) if args.kind == "way" else cut_pipe(text, args.way_module)
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
