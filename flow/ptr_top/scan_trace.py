#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from scan_chains import BUFFER, INVERTER, SCAN_FLOP, read_netlist, trace  # noqa: E402

TILE = "ptr_tile"
TILE_CHAINS = 4


def bits(connection):
    """The nets of a pin connection, least significant bit first."""
    connection = connection.strip()
    if connection.startswith("{"):
        return [net.strip() for net in reversed(connection[1:-1].split(","))]
    return [connection]


def ends(net, cells, loads, aliases, tile_inputs, port):
    """Scan inputs, tile chain inputs and the scan output reached from a net through buffers and inverters."""
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append(("port", None, inverted))
        found += [("tile", entry, inverted) for entry in tile_inputs.get(net, [])]
        for alias, source in aliases.items():
            if source == net:
                todo.append((alias, inverted))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                todo.append((pins["Y"], inverted ^ bool(INVERTER.match(master))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("tile")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    # tile chains
    tile_cells, tile_loads, tile_aliases = read_netlist(args.tile)
    tile_chains = [trace(chain, tile_cells, tile_loads, tile_aliases) for chain in range(TILE_CHAINS)]
    tile_flops = sum(1 for master, _ in tile_cells.values() if SCAN_FLOP.match(master))
    if sum(len(flops) for flops, _ in tile_chains) != tile_flops:
        sys.exit(f"{args.tile}: {tile_flops} scan flops, not all on the {TILE_CHAINS} chains")

    # tile chain ends, by the nets on their pins
    cells, loads, aliases = read_netlist(args.top)
    tile_inputs = {}
    tile_outputs = {}
    tiles = [name for name, (master, _) in cells.items() if master == TILE]
    for name in tiles:
        pins = cells[name][1]
        for index, net in enumerate(bits(pins["scan_in"])):
            tile_inputs[net] = tile_inputs.get(net, []) + [(name, index)]
        tile_outputs[name] = bits(pins["scan_out"])

    plusargs = []
    stitched = set()
    total = 0
    for chain in range(args.chains):
        net = f"scan_in[{chain}]"
        port = f"scan_out[{chain}]"
        length = 0
        inverted = 0
        where = net
        while True:
            reached = ends(net, cells, loads, aliases, tile_inputs, port)
            if len(reached) != 1:
                what = ", ".join(str(entry[1]) for entry in reached[:4]) or "nothing"
                sys.exit(f"chain {chain} is broken after {where}: it reaches {what}")
            kind, entry, through = reached[0]
            inverted ^= through
            if kind == "port":
                break
            if kind == "flop":
                if entry in stitched:
                    sys.exit(f"chain {chain} meets {entry} again")
                stitched.add(entry)
                length += 1
                inverted ^= 1
                net = cells[entry][1].get("QN", "")
                where = entry
            else:
                tile, index = entry
                if (tile, index) in stitched:
                    sys.exit(f"chain {chain} passes {tile} chain {index} again")
                stitched.add((tile, index))
                flops, tile_inverted = tile_chains[index]
                length += len(flops)
                inverted ^= tile_inverted
                net = tile_outputs[tile][index]
                where = f"{tile} chain {index}"
        if length > args.max_length:
            sys.exit(f"chain {chain} holds {length} flops, over {args.max_length}")
        total += length
        plusargs += [f"+length_{chain}={length}", f"+inverted_{chain}={inverted}"]
        print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")

    # every scan flop and every tile chain on exactly one chain
    top_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    if missing := top_flops - stitched:
        sys.exit(f"{len(missing)} scan flops of the top are on no chain, among them {sorted(missing)[0]}")
    unused = [(tile, index) for tile in tiles for index in range(TILE_CHAINS) if (tile, index) not in stitched]
    if unused:
        sys.exit(f"{len(unused)} tile chains are on no top chain, among them {unused[0]}")
    open(args.plusargs, "w").write("\n".join(plusargs) + "\n")
    print(f"{total} scan flops on {args.chains} chains: {len(top_flops)} of the top, {len(tiles)} tiles of {tile_flops}")


if __name__ == "__main__":
    main()
