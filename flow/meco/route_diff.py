#!/usr/bin/env python3
"""Compares the cells and the wiring of two DEFs of one layout, and fails where a cell
changed or a net outside the given list has other pins or wires."""

import argparse
import re
import sys
from collections import Counter

from layout import Layout

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--changed", required=True, help="names of the nets that may change, one a line")
    return parser.parse_args()


def wire_elements(routing):
    """Each wire or via of a net's routing, as a layer and its text."""
    match = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)\s*;?\s*$", routing)
    if not match:
        return []
    elements = []
    for part in re.split(r"\s+NEW\s+", match.group(1)):
        part = re.split(r"\s+\+\s+", part)[0].strip()
        if part:
            elements.append((part.split()[0], part))
    return elements


def length(element, units):
    """Length of a wire element in um; a lone point with a via name counts as a via."""
    text = re.sub(r"RECT\s*\([^)]*\)", "", element)
    points = POINT.findall(text)
    total = 0.0
    previous = None
    for x, y in points:
        if previous is None:
            previous = (int(x), int(y))
            continue
        current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
        total += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
        previous = current
    return total / units


def main():
    options = arguments()
    before = Layout(options.before)
    after = Layout(options.after)
    allowed = {line.strip() for line in open(options.changed) if line.strip()}
    failures = []

    # cells
    added = sorted(set(after.components) - set(before.components))
    removed = sorted(set(before.components) - set(after.components))
    moved = sorted(name for name in set(before.components) & set(after.components)
                   if before.components[name] != after.components[name])
    print(f"cells: {len(added)} added, {len(removed)} removed, {len(moved)} moved or changed")
    for kind, names in (("added", added), ("removed", removed), ("moved or changed", moved)):
        if names:
            failures.append(f"{len(names)} cells {kind}, such as {names[0]}")

    # supply nets
    if before.special != after.special:
        failures.append("the supply nets differ")
    print(f"supply nets: {'the same' if before.special == after.special else 'changed'}")

    # nets
    rerouted = []
    reconnected = []
    outside = []
    new_wires = Counter()
    old_wires = Counter()
    new_vias = Counter()
    patches = 0
    for net in sorted(set(before.nets) | set(after.nets)):
        pins_before = sorted(before.nets.get(net, []))
        pins_after = sorted(after.nets.get(net, []))
        wires_before = Counter(text for _, text in wire_elements(before.routing.get(net, "")))
        wires_after = Counter(text for _, text in wire_elements(after.routing.get(net, "")))
        if pins_before == pins_after and wires_before == wires_after:
            continue
        if pins_before != pins_after:
            reconnected.append(net)
        if wires_before != wires_after:
            rerouted.append(net)
        if net not in allowed:
            outside.append(net)
        for text, count in (wires_after - wires_before).items():
            if "RECT" in text:
                patches += count
            elif length(text, after.units) > 0:
                new_wires[text.split()[0]] += length(text, after.units) * count
            else:
                new_vias[text.split()[-1]] += count
        for text, count in (wires_before - wires_after).items():
            old_wires[text.split()[0]] += length(text, before.units) * count
    print(f"nets: {len(reconnected)} with other pins, {len(rerouted)} rerouted, "
          f"{len(outside)} of them outside the {len(allowed)} changed nets")
    if outside:
        failures.append(f"{len(outside)} nets outside the change have other pins or wires, "
                        f"such as {', '.join(outside[:5])}")
    print(f"{'layer':6} {'new um':>9} {'removed um':>11}")
    for layer in sorted(set(new_wires) | set(old_wires)):
        print(f"{layer:6} {new_wires[layer]:9.1f} {old_wires[layer]:11.1f}")
    vias = ", ".join(f"{name} {count}" for name, count in sorted(new_vias.items()))
    print(f"new vias: {vias}; {patches} patches")
    if failures:
        for failure in failures:
            print(f"error: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
