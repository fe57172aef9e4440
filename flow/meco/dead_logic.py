#!/usr/bin/env python3
"""Finds the gates that an edit leaves without a path to any register or port, and moves
their input pins from live nets to the nearest spare tie-low net."""

import argparse
import re
import sys
from collections import Counter

from layout import Layout
from netlist import read_liberty

SPARE_TIE = re.compile(r"^spare_\d+_")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout before the edit")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell of the layout")
    parser.add_argument("--binding", required=True, help="pin connections of the edit, as bind_spares.py writes them")
    parser.add_argument("--out", required=True, help="pin connections that free the live nets")
    return parser.parse_args()


def live_gates(layout, cells, nets):
    """Logic gates with a path to a register, clock gate, macro or port, and the nets on such paths.

    A pin of a cell without a Liberty view, and every port, counts as a load that is kept."""
    drivers = {}
    kept = []
    for net, connections in nets.items():
        for inst, pin in connections:
            cell = cells.get(layout.components.get(inst, ("",))[0])
            if inst == "PIN" or cell is None:
                kept.append(net)
            elif pin in cell.outputs:
                drivers.setdefault(net, []).append(inst)
            elif cell.kind != "logic":
                kept.append(net)
    pins_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins_of.setdefault(inst, []).append((pin, net))
    live = set()
    live_nets = set()
    stack = list(kept)
    while stack:
        net = stack.pop()
        if net in live_nets:
            continue
        live_nets.add(net)
        for inst in drivers.get(net, []):
            cell = cells[layout.components[inst][0]]
            if cell.kind != "logic" or inst in live:
                continue
            live.add(inst)
            stack.extend(other for pin, other in pins_of[inst] if pin in cell.inputs)
    return live, live_nets


def main():
    options = arguments()
    layout = Layout(options.layout, options.lef)
    cells = read_liberty(options.liberty)

    # connectivity after the edit
    after = {net: list(connections) for net, connections in layout.nets.items()}
    where = {(inst, pin): net for net, connections in after.items() for inst, pin in connections}
    loaded = set()
    for line in open(options.binding):
        words = line.split()
        if words and words[0] == "net":
            after[words[1]] = []
        elif words and words[0] == "connect":
            inst, pin, net = words[1:]
            old = where.pop((inst, pin), None)
            if old is not None:
                after[old].remove((inst, pin))
            after[net].append((inst, pin))
            where[(inst, pin)] = net
            if net in layout.nets:
                loaded.add(net)

    # tie-low nets of the spare clusters
    ties = []
    for name, (master, x, y, orient) in layout.components.items():
        cell = cells.get(master)
        if SPARE_TIE.match(name) and cell and cell.outputs \
                and all(function == ("const", 0) for function in cell.outputs.values()):
            for pin in cell.outputs:
                if (name, pin) in where:
                    ties.append((layout.centre(name), where[(name, pin)]))
    if not ties:
        sys.exit(f"error: no spare tie-low cell in {options.layout}")
    tie_nets = {net for _, net in ties}
    loaded -= tie_nets

    # gates that the edit leaves dead
    live_before, _ = live_gates(layout, cells, layout.nets)
    live_after, live_nets = live_gates(layout, cells, after)
    dead = sorted(live_before - live_after)

    # their inputs on live nets, to the nearest tie-low net
    moves = []
    for gate in dead:
        master = layout.components[gate][0]
        x, y = layout.centre(gate)
        tie = min(ties, key=lambda entry: (abs(entry[0][0] - x) + abs(entry[0][1] - y), entry[1]))[1]
        for pin in cells[master].inputs:
            net = where.get((gate, pin))
            if net in live_nets:
                moves.append((gate, pin, net, tie, cells[master].capacitance.get(pin, 0.0)))
    with open(options.out, "w") as stream:
        for gate, pin, net, tie, load in moves:
            stream.write(f"connect {gate} {pin} {tie}\n")

    # report
    freed = Counter()
    for gate, pin, net, tie, load in moves:
        freed[net] += load
    print(f"dead logic: {len(dead)} gates, {len(moves)} input pins moved to {len({move[3] for move in moves})} "
          f"tie-low nets, {sum(freed.values()):.2f} fF given back on {len(freed)} live nets, "
          f"{len(set(freed) & loaded)} of them loaded by the edit "
          f"({sum(load for net, load in freed.items() if net in loaded):.2f} fF)")
    print(f"  gates: {', '.join(f'{name} {count}' for name, count in sorted(Counter(layout.components[gate][0] for gate in dead).items()))}")
    for net in sorted(freed, key=lambda net: (net not in loaded, net)):
        pins = [f"{gate}/{pin}" for gate, pin, moved, _, _ in moves if moved == net]
        print(f"  {net:24} {freed[net]:5.2f} fF {'edit load ' if net in loaded else ''}{' '.join(pins)}")


if __name__ == "__main__":
    main()
