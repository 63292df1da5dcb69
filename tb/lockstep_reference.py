#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess

RELEASE_DIR = "tests/cases/release-1.2"
SUFFIX = "_release_1_2"
MODULES = ["rac_slice", "rac_pending", "rac_defer", "rac_tag_pipe", "rac_tag_way", "rac_dfi_bridge", "rac_async_fifo"]
FIXES = os.path.join(RELEASE_DIR, "fixes.patch")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--files", default="tb/files.f", help="file list of the bench and the slice under test")
    parser.add_argument("--top", default="tests/cases/bench/lockstep_release_1_2.sv")
    args = parser.parse_args()

    # release 1.2 with the fixes of release 1.3.1
    sources = os.path.join(args.out, "release")
    shutil.rmtree(sources, ignore_errors=True)
    os.makedirs(sources)
    for module in MODULES:
        shutil.copy(os.path.join(RELEASE_DIR, module + ".sv"), sources)
    with open(FIXES) as fixes:
        subprocess.run(["patch", "-s", "-d", sources, "-p1"], stdin=fixes, check=True)

    # the copies under their own module names, beside the modules they share
    name = re.compile(r"\b(" + "|".join(MODULES) + r")\b")
    copies = []
    for module in MODULES:
        source = os.path.join(sources, module + ".sv")
        text = open(source).read()
        if not re.search(r"^module " + module + r"\b", text, re.M):
            raise SystemExit(f"{source}: no module {module}")
        copy = os.path.join(args.out, module + SUFFIX + ".sv")
        open(copy, "w").write(name.sub(r"\1" + SUFFIX, text))
        copies.append(copy)

    files = [line.strip() for line in open(args.files) if line.strip()]
    if not files:
        raise SystemExit(f"{args.files}: empty file list")
    open(os.path.join(args.out, "files.f"), "w").write("\n".join(files + copies + [args.top]) + "\n")


if __name__ == "__main__":
    main()
