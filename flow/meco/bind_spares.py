#!/usr/bin/env python3
"""Binds each gate of a cone mapped onto spare masters to the nearest free spare of its master."""

import argparse
import json
import re
import sys
from collections import Counter

from layout import Layout
from netlist import Netlist, read_liberty

SPARE = re.compile(r"^spare_\d+_\w+_\d+$")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout that holds the spares")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the spare masters")
    parser.add_argument("--cone", required=True, help="JSON of the cone's ports, as changed_cone.py writes it")
    parser.add_argument("--mapped", required=True, help="netlist of the cone on spare masters")
    parser.add_argument("--reach", type=float, default=26.0,
                        help="largest distance, x plus y in um, from a gate's place to its spare")
    parser.add_argument("--prefix", default="eco_", help="start of the names of new nets")
    parser.add_argument("--slack", help="setup slack of the layout's nets, a net and ps to a line")
    parser.add_argument("--avoid", help="spares to pass over, one a line")
    parser.add_argument("--short", help="file that takes the master that ran short, for a new mapping without it")
    parser.add_argument("--binding", required=True, help="list of pin connections for the layout edit")
    return parser.parse_args()


def free_spares(layout, cells):
    """Spares whose inputs are all on a tie cell's net and whose outputs are open."""
    pin_nets = {}
    instance_pins = {}
    tie_nets = set()
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            instance_pins.setdefault(inst, []).append((pin, net))
            master = layout.components.get(inst, ("",))[0]
            if master in cells and (cells[master].outputs.get(pin) or ("",))[0] == "const":
                tie_nets.add(net)
    free = {}
    for name, (master, x, y, orient) in layout.components.items():
        if not SPARE.match(name) or x is None or master not in cells:
            continue
        cell = cells[master]
        pins = dict(instance_pins.get(name, []))
        if all(pins.get(pin) in tie_nets for pin in cell.inputs if pin not in cell.clocks) \
                and not any(pin in pins for pin in cell.outputs):
            free.setdefault(master, []).append(name)
    return free, pin_nets


def short(options, master, message):
    """Stops for want of a master, with status 3 where a mapping without it may follow."""
    print(message, file=sys.stderr)
    if options.short:
        with open(options.short, "w") as stream:
            stream.write(master + "\n")
        sys.exit(3)
    sys.exit(1)


def main():
    options = arguments()
    layout = Layout(options.layout, options.lef)
    cone = json.load(open(options.cone))
    cells = read_liberty(options.liberty)
    mapped = Netlist(options.mapped, cone["module"])
    free, pin_nets = free_spares(layout, cells)
    if options.avoid:
        avoided = {line.strip() for line in open(options.avoid) if line.strip()}
        free = {master: [name for name in names if name not in avoided] for master, names in free.items()}
    counts_before = {master: len(names) for master, names in free.items()}
    unknown = sorted({cell for cell, _ in mapped.instances.values() if cell not in free})
    if unknown:
        short(options, unknown[0], f"error: the mapped cone uses {', '.join(unknown)}, of which no spare is free")
    mapped.link(cells)
    constants = sorted(name for name, (cell, pins) in mapped.instances.items()
                       if any(net.startswith("1'b") for net in pins.values()))
    if constants:
        sys.exit(f"error: gate {constants[0]} of the mapped cone has a constant input, which no spare can take")

    # nets of the cone
    # An input names its net of the layout, or the pin that drives it (instance/pin).
    base_nets = {}
    for entry in cone["inputs"]:
        if "driver" in entry:
            instance, pin = entry["driver"].rsplit("/", 1)
            entry["net"] = pin_nets.get((instance, pin))
        if entry["net"] not in layout.nets:
            sys.exit(f"error: net {entry['net']} of cone input {entry['port']} is not in {options.layout}")
        base_nets[entry["port"]] = entry["net"]
    targets = {entry["port"]: entry for entry in cone["outputs"]}
    for entry in targets.values():
        if entry["instance"] not in layout.components:
            sys.exit(f"error: register {entry['instance']} is not in {options.layout}")
        if "old_net" in entry and pin_nets.get((entry["instance"], entry["pin"])) != entry["old_net"]:
            sys.exit(f"error: {entry['instance']}/{entry['pin']} is not on net {entry['old_net']} in {options.layout}")
    new_nets = {}

    def layout_net(net):
        while net in dict(mapped.assigns):
            net = dict(mapped.assigns)[net]
        if net in base_nets:
            return base_nets[net]
        if net not in new_nets:
            new_nets[net] = f"{options.prefix}{len(new_nets)}"
        return new_nets[net]

    # gates from the cone's inputs to its outputs
    # Of the gates whose inputs are all placed, the one that reads the layout net with the
    # least slack goes first, so that the nearest spares load the tightest paths least.
    slacks = {}
    if options.slack:
        for line in open(options.slack):
            net, slack = line.split()
            slacks[net] = float(slack)

    def urgency(name):
        cell, pins = mapped.instances[name]
        tightest = min((slacks.get(base_nets[net], float("inf")) for net in pins.values() if net in base_nets),
                       default=float("inf"))
        return (tightest, name)

    order = []
    placed = set(base_nets)
    waiting = dict(mapped.instances)
    while waiting:
        ready = [name for name, (cell, pins) in waiting.items()
                 if all(pins.get(pin) in placed or pins.get(pin) is None for pin in cells[cell].inputs)]
        if not ready:
            sys.exit("error: the mapped cone has a loop")
        name = min(ready, key=urgency)
        cell, pins = waiting.pop(name)
        order.append(name)
        placed.update(pins[pin] for pin in cells[cell].outputs if pin in pins)
        placed.update(target for target, source in mapped.assigns if source in placed)

    # binding, in that order, to the nearest free spare
    places = {}
    lines = []
    rows = []
    for gate in order:
        cell, pins = mapped.instances[gate]
        points = []
        for pin, net in pins.items():
            if pin in cells[cell].inputs:
                driver = mapped.drivers.get(net)
                if net in base_nets:
                    connections = layout.nets[base_nets[net]]
                    spots = [layout.pin_place(inst, name) for inst, name in connections]
                    points.append((sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots)))
                elif driver and driver[0] in places:
                    points.append(places[driver[0]])
            elif net in targets:
                points.append(layout.centre(targets[net]["instance"]))
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)

        def distance(spare):
            spare_x, spare_y = layout.centre(spare)
            return abs(spare_x - x) + abs(spare_y - y)

        candidates = sorted(free.get(cell, []), key=lambda spare: (distance(spare), spare))
        if not candidates or distance(candidates[0]) > options.reach:
            nearest = "none is free"
            if candidates:
                nearest = f"the nearest free one is {candidates[0]} at {distance(candidates[0]):.1f} um"
            short(options, cell, f"error: no free {cell} spare within the reach of {options.reach:g} um of "
                  f"({x:.1f}, {y:.1f}) for gate {gate}; {nearest}")
        spare = candidates[0]
        free[cell].remove(spare)
        places[gate] = layout.centre(spare)
        rows.append((gate, cell, spare, distance(spare)))
        for pin, net in sorted(pins.items()):
            lines.append(["connect", spare, pin, layout_net(net)])

    # register inputs
    for port, entry in targets.items():
        lines.append(["connect", entry["instance"], entry["pin"], layout_net(port)])

    with open(options.binding, "w") as stream:
        for name in new_nets.values():
            stream.write(f"net {name}\n")
        for line in lines:
            stream.write(" ".join(line) + "\n")

    # report
    print(f"cone: {len(order)} gates, {len(base_nets)} nets of the layout in, {len(targets)} register inputs out, "
          f"{len(new_nets)} new nets")
    for gate, cell, spare, length in rows:
        print(f"  {gate:8} {cell:24} {spare:24} {length:5.1f} um")
    used = Counter(cell for _, cell, _, _ in rows)
    print(f"{'master':24} {'used':>5} {'left':>5} {'farthest um':>12}")
    for master in sorted(counts_before):
        lengths = [length for _, cell, _, length in rows if cell == master]
        farthest = f"{max(lengths):.1f}" if lengths else "-"
        print(f"{master:24} {used[master]:5} {len(free[master]):5} {farthest:>12}")


if __name__ == "__main__":
    main()
