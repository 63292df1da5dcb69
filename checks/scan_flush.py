#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import Netlist, NetlistError, simulation_copy, strip_name

CHAINS = 8
PATTERN = "0011"
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")


SPARE = re.compile(r"^spare_\d+_")


class CheckError(Exception):
    pass


def is_scan_flop(master, connections):
    return {"SI", "SE", "CLK"} <= connections.keys()


def endpoints(netlist, loads, net):
    """scan inputs and scan outputs that a net reaches through buffers and inverters"""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for alias, source in netlist.assigns:
            if source == net:
                stack.append((alias, inversions))
        for name, pin in loads.get(net, []):
            master, connections = netlist.cells[name]
            if pin == "SI" and is_scan_flop(master, connections):
                found.append(("flop", name, inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                step = 1 if INVERTER.match(master) else 0
                stack.append((strip_name(connections["Y"]), inversions + step))
    return found


def trace(netlist):
    loads = netlist.loads()
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        inversions = 0
        while True:
            found = endpoints(netlist, loads, net)
            if len(found) != 1:
                where = f"after {members[-1]}" if members else f"at {net}"
                reached = ", ".join(name for _, name, _ in found) or "nothing"
                raise CheckError(f"chain {chain} breaks {where}: {len(members)} flops traced, reaches {reached}")
            kind, name, steps = found[0]
            inversions += steps
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends at {name}")
                break
            if name in on_chain:
                raise CheckError(f"chain {chain} meets {name} a second time")
            on_chain.add(name)
            members.append(name)
            master, connections = netlist.cells[name]
            if "QN" in connections:
                inversions += 1
                net = strip_name(connections["QN"])
            elif "Q" in connections:
                net = strip_name(connections["Q"])
            else:
                raise CheckError(f"chain {chain}: {name} ({master}) has no Q or QN")
        chains.append({"chain": chain, "members": members, "inversions": inversions})

    # spare flops wait, clock tied off, for a metal-only fix to stitch them
    scan_flops = [name for name, (master, conn) in netlist.cells.items()
                  if is_scan_flop(master, conn) and not SPARE.match(name)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    plain = [name for name, (master, _) in netlist.cells.items() if PLAIN_FLOP.match(master)]
    if off_chain:
        raise CheckError(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if plain:
        raise CheckError(f"{len(plain)} flops without scan, first {plain[0]}")
    return chains


def write_chains(chains, path):
    with open(path, "w") as out:
        for chain in chains:
            out.write(f"chain {chain['chain']} length {len(chain['members'])} inversions {chain['inversions']}\n")
            for name in chain["members"]:
                out.write(f"  {name}\n")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"chain": int(words[1]), "length": int(words[3]), "inversions": int(words[5])})
    if len(chains) != CHAINS:
        raise CheckError(f"{path} lists {len(chains)} chains")
    return chains


def prepare(netlist_path, edit_path, out_path):
    text = Path(netlist_path).read_text()
    edits = Path(edit_path).read_text().splitlines() if edit_path else []
    chains = trace(Netlist(netlist_path)) if edits else []
    for line in edits:
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 7 or words[0] != "chain" or words[2] != "flop" or words[4] != "pin":
            raise CheckError(f"{edit_path}: cannot read '{line}'")
        name = chains[int(words[1])]["members"][int(words[3])]
        pin, net = words[5], words[6]
        escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
        start = text.index(escaped + " (") if (escaped + " (") in text else text.index(escaped + "(")
        end = text.index(";", start)
        block, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
        if count != 1:
            raise CheckError(f"{name} has no pin {pin}")
        text = text[:start] + block + text[end:]
    Path(out_path).write_text(simulation_copy(text))


def judge(chains, log_path):
    cycles = {}
    for line in Path(log_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["scan_out"]:
            if len(words) != 3 or not re.fullmatch(r"[01]{8}", words[2]):
                raise CheckError(f"unreadable line in {log_path}: {line}")
            cycles[int(words[1])] = words[2]
    if not cycles or sorted(cycles) != list(range(len(cycles))):
        raise CheckError(f"{log_path} holds no complete scan_out record")
    total = len(cycles)
    longest = max(chain["length"] for chain in chains)
    if total < 2 * longest:
        raise CheckError(f"{total} shift cycles, fewer than twice the longest chain ({longest})")

    compared = 0
    for chain in chains:
        length, inversions = chain["length"], chain["inversions"]
        for cycle in range(length, total):
            # scan_out is read before each edge, so after this many edges it shows the bit shifted in length edges ago
            expected = int(PATTERN[(cycle - length) % len(PATTERN)]) ^ (inversions & 1)
            seen = int(cycles[cycle][7 - chain["chain"]])
            if seen != expected:
                raise CheckError(f"chain {chain['chain']} mismatch at shift cycle {cycle}: "
                                 f"scan_out {seen}, expected {expected}")
            compared += 1
    return total, compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["trace", "prepare", "judge"])
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--edit")
    parser.add_argument("--out")
    parser.add_argument("--log")
    args = parser.parse_args()
    try:
        if args.step == "trace":
            chains = trace(Netlist(args.netlist))
            write_chains(chains, args.out)
            for chain in chains:
                print(f"chain {chain['chain']}: {len(chain['members'])} flops, {chain['inversions']} inversions")
            print(f"traced {sum(len(c['members']) for c in chains)} flops on {len(chains)} chains")
        elif args.step == "prepare":
            prepare(args.netlist, args.edit, args.out)
        else:
            chains = read_chains(args.chains)
            total, compared = judge(chains, args.log)
            lengths = "/".join(str(chain["length"]) for chain in chains)
            print(f"CHECK scan-flush: PASS {len(chains)} chains ({lengths} flops), "
                  f"{total} shift cycles, {compared} bits compared")
    except (CheckError, NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"CHECK scan-flush: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
