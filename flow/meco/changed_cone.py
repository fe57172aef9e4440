#!/usr/bin/env python3
"""Finds the registers whose next state a patched netlist changes against a layout's netlist,
and writes the patched logic that feeds them, cut at nets that the layout already has."""

import argparse
import fnmatch
import json
import sys

from layout import Layout
from netlist import Netlist, Simulation, evaluate, read_liberty, verilog_expression


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell in both netlists")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the layout that the change goes into")
    parser.add_argument("--top", help="module of both netlists, if they hold several")
    parser.add_argument("--def", dest="layout", help="DEF of the layout, to take the nearest of equal nets")
    parser.add_argument("--slack", help="setup slack of the layout's nets, a net and ps to a line")
    parser.add_argument("--cut-slack", type=float, default=100.0,
                        help="least setup slack, in ps, of a layout net that the cone may load")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held at a value")
    parser.add_argument("--ignore", nargs="*", default=[], help="points left out, as patterns (port scan_out*)")
    parser.add_argument("--patterns", type=int, default=8192, help="random patterns of each simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check", action="store_true", help="compare only, and fail where a point differs")
    parser.add_argument("--module", default="eco_cone", help="name of the cone module")
    parser.add_argument("--cone", help="Verilog of the cone")
    parser.add_argument("--map", help="JSON with the base nets behind the cone's ports")
    options = parser.parse_args()
    if not options.check and not (options.cone and options.map):
        parser.error("--cone and --map are needed unless --check is given")
    return options


def compare(patched, base, ignore):
    """Names of the points in both netlists, and of those that differ."""
    patched_points = patched.points()
    base_points = base.points()
    kept = [name for name in patched_points if not any(fnmatch.fnmatchcase(name, pattern) for pattern in ignore)]
    missing = [name for name in kept if name not in base_points]
    if missing:
        sys.exit(f"error: the base layout lacks {len(missing)} points of the patched netlist, such as {missing[0]}")
    return kept, [name for name in kept if patched_points[name] != base_points[name]]


def data_pin(simulation, point):
    """The instance and pin that take a changed point's next state."""
    if point.startswith("register "):
        return point[len("register "):], "D"
    if point.startswith("clock gate "):
        name = point[len("clock gate "):]
        cell = simulation.clock_gates[name][0]
        return name, [pin for pin in cell.gate_enables if pin not in cell.gate_tests][0]
    sys.exit(f"error: {point} changed without a register behind it")


def signatures(netlist, simulation):
    """Nets of the layout by their simulated values, less clocks and constants."""
    clocks = set()
    for cell_name, pins in netlist.instances.values():
        cell = netlist.cells[cell_name]
        for pin, net in pins.items():
            if pin in cell.clocks or (cell.kind == "clock_gate" and pin in cell.outputs):
                clocks.add(net)
    table = {}
    for net, value in simulation.values.items():
        if net not in clocks and value not in (0, simulation.mask) and not net.startswith("1'b"):
            table.setdefault(value, []).append(net)
    return table


def trace(patched, roots, cut):
    """Gates of the patched netlist between the roots and their cut points, drivers first."""
    inputs = {}
    gates = []
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        found = cut(net)
        if found:
            inputs[net] = found
            continue
        driver = patched.drivers.get(net)
        if driver is None or driver[0] in ("port", "assign") \
                or patched.cells[patched.instances[driver[0]][0]].kind != "logic":
            sys.exit(f"error: the cone reaches {net}, which no net of the base layout equals")
        gates.append(driver[0])
        cell_name, pins = patched.instances[driver[0]]
        stack.extend(pins[pin] for pin in patched.cells[cell_name].inputs if pin in pins)
    return topological(patched, gates, inputs), inputs


def gate_outputs(netlist, gate):
    cell_name, pins = netlist.instances[gate]
    return [pins[pin] for pin in netlist.cells[cell_name].outputs if pin in pins]


def topological(netlist, gates, inputs):
    inside = set(gates)
    drivers = {net: gate for gate in gates for net in gate_outputs(netlist, gate)}
    order = []
    done = set()

    def visit(gate):
        if gate in done:
            return
        done.add(gate)
        cell_name, pins = netlist.instances[gate]
        for pin in netlist.cells[cell_name].inputs:
            net = pins.get(pin)
            if net in drivers and net not in inputs and drivers[net] in inside:
                visit(drivers[net])
        order.append(gate)

    for gate in gates:
        visit(gate)
    return order


def main():
    options = arguments()
    held = {port: int(value) for port, value in (word.split("=") for word in options.hold)}
    cells = read_liberty(options.liberty)
    patched = Netlist(options.patched, options.top)
    base = Netlist(options.base, options.top)
    patched.link(cells)
    base.link(cells)

    # changed points
    width = options.patterns
    patched_run = Simulation(patched, width, options.seed, held)
    base_run = Simulation(base, width, options.seed, held)
    points, changed = compare(patched_run, base_run, options.ignore)
    extra = len(base_run.points()) - len(points)
    print(f"points compared {len(points)} over {width} patterns, {len(changed)} differ; "
          f"{extra} points of the base layout are not in the patched netlist or are left out")
    for name in changed:
        print(f"  changed: {name}")
    if options.check:
        sys.exit(1 if changed else 0)
    if not changed:
        sys.exit("error: no next-state point differs, so there is nothing to change")

    # cut points
    # A net of the patched cone whose values equal those of a layout net, or their
    # complement, is taken from the layout. Of several, the one driven nearest the changed
    # registers is taken. A layout net with less setup slack than the cut slack is not
    # loaded. An equal net with enough slack is taken in its place, and failing one the cone
    # goes on towards the registers, unless the patched net is a register output or a port,
    # where the equal net with the most slack is taken.
    mask = patched_run.mask
    slacks = {}
    if options.slack:
        for line in open(options.slack):
            name, value = line.split()
            slacks[name] = float(value)
    refused = {}
    replaced = {}
    table = signatures(base, base_run)
    targets = [data_pin(patched_run, name) for name in changed]
    layout = Layout(options.layout) if options.layout else None
    places = [layout.centre(name) for name, _ in targets] if layout else []

    def distance(net):
        driver = base.drivers.get(net)
        if layout is None or driver is None or driver[0] == "assign":
            return 0.0
        x, y = layout.pin_place("PIN", net) if driver[0] == "port" else layout.centre(driver[0])
        return min(abs(x - place_x) + abs(y - place_y) for place_x, place_y in places)

    def cut(net):
        value = patched_run.values.get(net, 0)
        if value in (0, mask):
            return None
        candidates = [(other, inverted) for inverted, group in ((False, table.get(value)), (True, table.get(value ^ mask)))
                      for other in group or []]
        if not candidates:
            return None
        nearest = min(candidates, key=lambda entry: (entry[1], distance(entry[0]), entry[0]))
        roomy = [entry for entry in candidates if slacks.get(entry[0], float("inf")) >= options.cut_slack]
        if roomy:
            chosen = min(roomy, key=lambda entry: (entry[1], distance(entry[0]), entry[0]))
            if chosen != nearest:
                replaced[nearest[0]] = chosen[0]
            return chosen
        driver = patched.drivers.get(net)
        source = driver is None or driver[0] in ("port", "assign") \
            or patched.cells[patched.instances[driver[0]][0]].kind != "logic"
        best = min(candidates, key=lambda entry: (-slacks.get(entry[0], float("inf")), entry[1], distance(entry[0]), entry[0]))
        if not source:
            refused[best[0]] = slacks[best[0]]
            return None
        return best

    roots = [patched.instances[name][1][pin] for name, pin in targets]
    gates, inputs = trace(patched, roots, cut)
    needed = set(roots)
    for gate in gates:
        cell_name, pins = patched.instances[gate]
        needed.update(pins[pin] for pin in cells[cell_name].inputs if pin in pins)

    # check on fresh patterns
    # The layout with the cone in place must give the patched next state at every point.
    check_seed = options.seed + 1
    patched_check = Simulation(patched, width, check_seed, held)
    base_check = Simulation(base, width, check_seed, held)
    ports = {base_net: f"in_{index}" for index, base_net in enumerate(sorted({net for net, _ in inputs.values()}))}
    names = {}
    values = {}
    for net, (base_net, inverted) in inputs.items():
        names[net] = ("~" if inverted else "") + ports[base_net]
        values[net] = base_check.value(base_net) ^ (mask if inverted else 0)
    for index, net in enumerate(roots):
        names.setdefault(net, f"next_{index}")
    for gate in gates:
        cell_name, pins = patched.instances[gate]
        cell = cells[cell_name]
        operands = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
        for pin, function in cell.outputs.items():
            if pins.get(pin) in needed:
                values[pins[pin]] = evaluate(function, operands, mask)
                names.setdefault(pins[pin], f"w_{len(names)}")
    failures = []
    for (name, pin), point, root in zip(targets, changed, roots):
        if point.startswith("register "):
            expected, rebuilt = patched_check.next_state(name), base_check.next_state(name, values[root])
        else:
            expected, rebuilt = patched_check.gate_enable(name), base_check.gate_enable(name, values[root])
        if expected != rebuilt:
            failures.append(point)
    patched_points = patched_check.points()
    base_points = base_check.points()
    failures += [name for name in points if name not in changed and patched_points[name] != base_points[name]]
    if failures:
        sys.exit(f"error: with seed {check_seed} the cone does not give the patched next state of "
                 f"{', '.join(failures[:5])}; a cut point matched by chance, so give more --patterns")
    print(f"cone checked over {width} fresh patterns (seed {check_seed})")

    # cone module
    outputs = [f"next_{index}" for index in range(len(roots))]
    lines = [f"module {options.module} ({', '.join(list(ports.values()) + outputs)});"]
    lines += [f"  input {port};" for port in ports.values()]
    lines += [f"  output {port};" for port in outputs]
    internal = [names[net] for gate in gates for net in gate_outputs(patched, gate) if net in needed]
    lines += [f"  wire {name};" for name in internal if name not in outputs]
    for gate in gates:
        cell_name, pins = patched.instances[gate]
        cell = cells[cell_name]
        operands = {pin: names.get(pins.get(pin), "1'b0") for pin in cell.inputs}
        for pin, function in cell.outputs.items():
            if pins.get(pin) in needed:
                lines.append(f"  assign {names[pins[pin]]} = {verilog_expression(function, operands)};")
    for index, net in enumerate(roots):
        if net in inputs:
            lines.append(f"  assign next_{index} = {names[net]};")
    lines.append("endmodule")
    with open(options.cone, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # port map
    record = {
        "module": options.module,
        "patterns": width,
        "seed": options.seed,
        "changed": changed,
        "gates": len(gates),
        "inputs": [{"port": port, "net": base_net} for base_net, port in ports.items()],
        "outputs": [{"port": f"next_{index}", "instance": name, "pin": pin, "old_net": base.instances[name][1].get(pin)}
                    for index, (name, pin) in enumerate(targets)],
    }
    with open(options.map, "w") as stream:
        json.dump(record, stream, indent=2)
    print(f"cone of {len(gates)} gates from {len(ports)} nets of the base layout to {len(roots)} register inputs")
    if options.slack:
        tight = sorted(base_net for base_net in ports if slacks.get(base_net, float("inf")) < options.cut_slack)
        print(f"cut slack {options.cut_slack:g} ps: {len(replaced)} cut points moved to an equal net with more "
              f"slack, {len(refused)} refused, {len(tight)} register outputs or ports under it taken")
        for name, other in sorted(replaced.items()):
            print(f"  moved: {name} {slacks[name]:+.1f} ps to {other} {slacks.get(other, float('inf')):+.1f} ps")
        for name, value in sorted(refused.items(), key=lambda item: item[1]):
            print(f"  refused: {name} {value:+.1f} ps")
        for name in tight:
            print(f"  taken: {name} {slacks[name]:+.1f} ps")
    for net, (base_net, inverted) in sorted(inputs.items(), key=lambda item: item[1]):
        print(f"  cut: {base_net}{' inverted' if inverted else ''} for {net}")


if __name__ == "__main__":
    main()
