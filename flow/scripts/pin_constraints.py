"""Setup and hold that a timing model asks of each input bus at its pins, against clk.

Reads a Liberty timing model and prints, for every input bus or pin, the smallest and the
largest setup_rising and hold_rising value over its bits, taken at the first point of each
table (the fastest data and clock edges) and over the whole table, in the model's time unit.
A pin with a setup or hold arc that has no values fails the run.
"""

import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
KIND = re.compile(r'timing_type\s*:\s*(setup_rising|hold_rising)\s*;')
VALUES = re.compile(r'values\s*\(([^;]*)\)\s*;', re.S)


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def parse(text):
    """{pin: {kind: [(first, largest), ...]}} for every constraint table in the file."""
    found = defaultdict(lambda: defaultdict(list))
    pin = None
    depth = 0
    kind = None
    position = 0
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            kind = None
        match = KIND.search(line)
        if match and pin is not None:
            kind = match.group(1)
        if "values" in line and pin is not None and kind is not None:
            chunk = line
            while ";" not in chunk:
                index += 1
                chunk += lines[index]
            body = VALUES.search(chunk)
            if body is None:
                raise ValueError(f"unparsed values of {pin}: {chunk[:80]!r}")
            numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", body.group(1))]
            if not numbers:
                raise ValueError(f"empty table for {kind} of {pin}")
            found[pin][kind].append((numbers[0], max(numbers)))
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty")
    args = parser.parse_args()
    with open(args.liberty) as handle:
        tables = parse(handle.read())
    if not tables:
        print(f"{args.liberty}: no setup or hold arcs found", file=sys.stderr)
        return 1
    buses = defaultdict(lambda: defaultdict(list))
    for pin, kinds in tables.items():
        for kind, pairs in kinds.items():
            buses[bus_of(pin)][kind].extend(pairs)
    print(f"{'input':<12} {'bits':>5} {'setup first':>18} {'setup table max':>16} {'hold first':>18} {'hold table max':>15}")
    for bus in sorted(buses):
        kinds = buses[bus]
        bits = len([p for p in tables if bus_of(p) == bus])
        cells = []
        for kind in ("setup_rising", "hold_rising"):
            pairs = kinds.get(kind, [])
            if not pairs:
                cells += ["-", "-"]
                continue
            firsts = [first for first, _ in pairs]
            cells.append(f"{min(firsts):.1f} to {max(firsts):.1f}")
            cells.append(f"{max(largest for _, largest in pairs):.1f}")
        print(f"{bus:<12} {bits:>5} {cells[0]:>18} {cells[1]:>16} {cells[2]:>18} {cells[3]:>15}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
