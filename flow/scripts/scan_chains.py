#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    cells = {}
    loads = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    return cells, loads, aliases


def ends(net, cells, loads, aliases, chain):
    """Scan inputs and the scan output reached from a net through buffers and inverters, each with its inversions."""
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]":
            found.append(("scan_out", inverted))
        for port, source in aliases.items():
            if source == net:
                todo.append((port, inverted))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((name, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                todo.append((pins["Y"], inverted ^ bool(INVERTER.match(master))))
    return found


def trace(chain, cells, loads, aliases):
    """The chain's flops in order and its total inversions from scan_in to scan_out."""
    flops = []
    inverted = 0
    net = f"scan_in[{chain}]"
    while True:
        reached = ends(net, cells, loads, aliases, chain)
        if len(reached) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            what = "nothing" if not reached else ", ".join(name for name, _ in reached[:4])
            raise SystemExit(f"chain {chain} is broken after {where}: it reaches {what}")
        name, through = reached[0]
        inverted ^= through
        if name == "scan_out":
            return flops, inverted
        if name in flops:
            raise SystemExit(f"chain {chain} loops at {name}")
        flops.append(name)
        inverted ^= 1
        net = cells[name][1].get("QN", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    cells, loads, aliases = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    stitched = set()
    plusargs = []
    for chain in range(args.chains):
        flops, inverted = trace(chain, cells, loads, aliases)
        if len(flops) > args.max_length:
            sys.exit(f"chain {chain} holds {len(flops)} flops, over {args.max_length}")
        stitched |= set(flops)
        plusargs += [f"+length_{chain}={len(flops)}", f"+inverted_{chain}={inverted}"]
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}")

    if missing := scan_flops - stitched:
        sys.exit(f"{len(missing)} scan flops are on no chain, among them {sorted(missing)[0]}")
    open(args.plusargs, "w").write("\n".join(plusargs) + "\n")
    print(f"{len(stitched)} scan flops on {args.chains} chains")


if __name__ == "__main__":
    main()
