#!/usr/bin/env python3
"""Prove a netlist of rac_slice equal to its RTL with eqcheck; exit 0 only on a proof."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCAN_OUTPUT = "scan_out"
UNKNOWN_KINDS = ("x", "undriven", "full_case", "parallel_case")


def drop_output(text, top, port):
    """Turn an output port of the top module into an inner wire."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise SystemExit(f"eq: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(2).split(",")]
    if any(re.search(r"\b(input|output|inout)\b", name) for name in names):
        raise SystemExit("eq: ANSI port lists are not handled; the netlist writer gives plain ones")
    if port not in names:
        raise SystemExit(f"eq: {top} has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(r"\boutput\b(\s*(wire\s*)?(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
    if not declaration.search(body):
        raise SystemExit(f"eq: no output declaration of {port}")
    body = declaration.sub(lambda found: f"wire {found.group(3) or ''} {port};", body, count=1)
    return text[:header.start(2)] + kept + text[header.end(2):body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="folder under --out for this proof")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="file that lists the RTL sources")
    parser.add_argument("--stages", required=True, help="the stages folder of synthesis")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--libs", nargs="+", required=True)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.files, arguments.stages] + arguments.libs:
        if not os.path.exists(path):
            print(f"eq: {path} is missing", file=sys.stderr)
            return 5
    with open(arguments.files) as handle:
        sources = [os.path.realpath(line.strip()) for line in handle if line.strip()]
    libs = [os.path.realpath(path) for path in arguments.libs]

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.join(os.path.realpath(arguments.out), arguments.name)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    shutil.copytree(os.path.realpath(arguments.stages), os.path.join(inputs, "stages"))

    with open(arguments.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(drop_output(netlist, arguments.top, SCAN_OUTPUT))

    reference = ["gatesyn", "ref", "--top", arguments.top, "--remove-port", SCAN_OUTPUT,
                 "--findings", os.path.join(inputs, "ref.findings"), "-o", os.path.join(inputs, "ref.v")]
    for lib in libs:
        reference += ["--lib", lib]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(reference + sources, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"eq: the reference was not written, see {work}/ref.log", file=sys.stderr)
            return 4

    with open(os.path.join(inputs, "ref.findings")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    unknowns = sorted(kinds.intersection(UNKNOWN_KINDS))
    if "stop" in kinds:
        print("eq: the reference findings hold 'stop'", file=sys.stderr)
        return 4

    with open(os.path.join(HERE, "job.yaml.in")) as handle:
        job = handle.read()
    values = {
        "TOP": arguments.top,
        "LIBS": ", ".join(f"'{lib}'" for lib in libs),
        # an x of the RTL may then take any value, which the findings list
        "GOLDEN_X": "dont_care" if unknowns else "free",
        "THREADS": str(arguments.threads),
        "WALL": str(arguments.wall),
    }
    for key, value in values.items():
        job = job.replace(f"@{key}@", value)
    if "@" in job:
        print("eq: job template has an unfilled field", file=sys.stderr)
        return 4
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)
    if unknowns:
        print(f"eq: reference findings {', '.join(unknowns)}, so golden_x is dont_care")

    with open(os.path.join(work, "run.log"), "w") as log:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(os.path.join(work, "run.log")) as handle:
        tail = handle.read().splitlines()[-8:]
    print("\n".join(tail))
    if code != 0:
        print(f"eq: {arguments.name} not proved (eqcheck exit {code}), see {work}", file=sys.stderr)
        return code

    stamp = os.path.join(work, "proved.sha256")
    digest = subprocess.run(["sha256sum", os.path.realpath(arguments.netlist)], capture_output=True, text=True, check=True).stdout
    with open(stamp, "w") as handle:
        handle.write(digest)
    print(f"eq: {arguments.name} proved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
