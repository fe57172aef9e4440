#!/usr/bin/env python3
"""Tables of the crosstalk estimate and of the extracted bound: slack in each reading, and
the nets whose delay each of them changes most, with their class, coupling share, layer and
driver.

A negative coupled reading fails unless signoff/pending lists it under the key
crosstalk-LEVEL-MODE-CORNER-CHECK (check setup or hold), a negative bound unless it is listed
under crosstalk-bound-LEVEL-MODE-CORNER-CHECK, and a row of such a key under which nothing
fails is an error too. A speed grade other than the released one puts its name after the
prefix (crosstalk-1125-..., crosstalk-bound-1125-...), and only its own rows count for it. The neutral readings must equal the plain one.

A net's delta is the change of its driver's arc into the net plus the change of its wire
delay, the largest over the driver's arcs and loads, late from the maximum delays and early
from the minimum delays of the two delay files.
"""
import argparse
import re
import sys
from pathlib import Path

READINGS = ("plain", "neutral", "coupled", "coupled_fitted", "bound_neutral", "bound")
VALUE = r"\(\s*([-0-9.]*)\s*:\s*[-0-9.]*\s*:\s*([-0-9.]*)\s*\)|\(\s*\)"
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
IOPATH = re.compile(r"^\s*\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+(.*)$")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*)\)\s*$")


def fail(message):
    print(f"crosstalk table: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def triples(text, where):
    values = []
    for match in re.finditer(VALUE, text):
        if match.group(0).replace(" ", "") == "()":
            continue
        early, late = match.group(1), match.group(2)
        if early == "" or late == "":
            fail(f"{where}: delay without early or late value: {text}")
        values.append((float(early), float(late)))
    if not values:
        fail(f"{where}: no delay in {text}")
    return values


def read_delays(path):
    """Arcs by driver pin, and wires by driver pin, each as (early, late) pairs."""
    if not path.is_file():
        fail(f"{path} is missing")
    arcs = {}
    wires = {}
    instance = None
    last = ""
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            where = f"{path}:{number}"
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                continue
            match = INTERCONNECT.match(line)
            if match:
                driver = unescape(match.group(1))
                load = unescape(match.group(2))
                wires.setdefault(driver, {})[load] = triples(match.group(3), where)
                continue
            match = IOPATH.match(line)
            if match:
                if instance is None:
                    fail(f"{where}: arc outside an instance")
                output = unescape(match.group(2))
                pin = f"{instance}/{output}" if instance else output
                arcs.setdefault(pin, []).append(triples(match.group(3), where))
                continue
            if "IOPATH" in line or "INTERCONNECT" in line:
                fail(f"{where}: line not understood: {line.strip()}")
            if line.strip():
                last = line.strip()
    if not wires or not arcs or last != ")":
        fail(f"{path} holds no delays or is cut short")
    return arcs, wires


def net_deltas(plain_path, coupled_path):
    plain_arcs, plain_wires = read_delays(plain_path)
    coupled_arcs, coupled_wires = read_delays(coupled_path)
    if plain_arcs.keys() != coupled_arcs.keys() or plain_wires.keys() != coupled_wires.keys():
        fail(f"{plain_path} and {coupled_path} hold different arcs or wires")
    deltas = {}
    # a driver without wires drives no load, so only drivers of wires count
    for driver in plain_wires:
        late = []
        early = []
        for before, after in zip(plain_arcs.get(driver, []), coupled_arcs.get(driver, [])):
            for (early_before, late_before), (early_after, late_after) in zip(before, after):
                late.append(late_after - late_before)
                early.append(early_after - early_before)
        arc_late = max(late, default=0.0)
        arc_early = min(early, default=0.0)
        wire_late = 0.0
        wire_early = 0.0
        for load, before in plain_wires.get(driver, {}).items():
            after = coupled_wires[driver].get(load)
            if after is None:
                fail(f"{coupled_path} has no wire from {driver} to {load}")
            for (early_before, late_before), (early_after, late_after) in zip(before, after):
                wire_late = max(wire_late, late_after - late_before)
                wire_early = min(wire_early, early_after - early_before)
        deltas[driver] = (arc_late + wire_late, arc_early + wire_early)
    return deltas


def read_classes(path):
    """Nets by driver pin, as (net, class, layer, wire length in um)."""
    if not path.is_file():
        fail(f"{path} is missing")
    classes = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number}: expected net, class, driver, layer and length: {line}")
        net, kind, driver, layer = unescape(fields[0]), fields[1], unescape(fields[2]), fields[3]
        try:
            length = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: length is not a number: {line}")
        if driver != "-":
            classes[driver] = (net, kind, layer, length)
    if not classes:
        fail(f"{path} lists no nets")
    return classes


def read_coupling_shares(path):
    """Share of each net's capacitance that couples to other nets, from a SPEF file."""
    if not path.is_file():
        fail(f"{path} is missing")
    names = {}
    shares = {}
    section = None
    net = None
    ground = coupling = 0.0
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword.startswith("*") and not keyword[1:].isdigit():
                if keyword == "*D_NET":
                    net = unescape(names.get(fields[1], fields[1]))
                    ground = coupling = 0.0
                    section = None
                elif keyword == "*END":
                    if net is None:
                        fail(f"{path}:{number}: *END outside a net")
                    total = ground + coupling
                    shares[net] = coupling / total if total > 0 else 0.0
                    net = None
                    section = None
                else:
                    section = keyword
                continue
            if section == "*NAME_MAP":
                names[fields[0]] = fields[1]
            elif section == "*CAP" and net is not None:
                try:
                    value = float(fields[-1])
                except ValueError:
                    fail(f"{path}:{number}: capacitance not understood: {line.strip()}")
                if len(fields) == 4:
                    coupling += value
                elif len(fields) == 3:
                    ground += value
                else:
                    fail(f"{path}:{number}: capacitance not understood: {line.strip()}")
    if not shares:
        fail(f"{path} holds no nets")
    return shares


def read_summary(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 9 or fields[3] != "setup" or fields[6] != "hold":
            fail(f"{path}:{number}: line not understood: {line}")
        mode, corner, reading = fields[:3]
        rows[reading] = (mode, corner, float(fields[4]), int(fields[5]), float(fields[7]), int(fields[8]))
    missing = [reading for reading in READINGS if reading not in rows]
    if missing:
        fail(f"{path} lacks the readings {', '.join(missing)}")
    return rows


def read_ports(path):
    """Worst setup and hold by bus of ports and reading, from a session's .ports file."""
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 7 or fields[2] not in ("plain", "coupled", "bound") or fields[4] not in ("input", "output"):
            fail(f"{path}:{number}: line not understood: {line}")
        for value in fields[5:]:
            if value != "-":
                try:
                    float(value)
                except ValueError:
                    fail(f"{path}:{number}: slack is not a number: {line}")
        rows[(fields[3], fields[4], fields[2])] = (fields[5], fields[6])
    if not rows:
        fail(f"{path} lists no ports")
    return rows


def read_pending(path, grade):
    """Rows of the grade's crosstalk keys in signoff/pending, with their reasons."""
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if not fields or not fields[0].startswith("crosstalk-"):
            continue
        match = re.match(r"crosstalk(?:-bound)?-(\d+)-", fields[0])
        if (match.group(1) if match else "") == grade:
            if len(fields) < 2:
                fail(f"{path}: {fields[0]} has no reason")
            rows[fields[0]] = fields[1].strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--nets", action="append", default=[], metavar="LEVEL=PLAIN,COUPLED,BOUND,CLASSES,SPEF")
    parser.add_argument("--ports", action="append", default=[], metavar="LEVEL=SLOW,FAST")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grade", default="", help="speed grade other than the released one")
    args = parser.parse_args()
    if not args.summary:
        fail("no summary given")

    lines = []
    negative = []
    lines.append("slack by reading (ps, failing endpoints)")
    lines.append(f"{'level':6} {'mode':6} {'corner':6} {'reading':15} {'setup':>9} {'fail':>5} {'hold':>8} {'fail':>5}")
    for item in args.summary:
        level, _, path = item.partition("=")
        rows = read_summary(Path(path))
        for reading in READINGS:
            mode, corner, setup, setup_fails, hold, hold_fails = rows[reading]
            lines.append(f"{level:6} {mode:6} {corner:6} {reading:15} {setup:9.1f} {setup_fails:5d} {hold:8.1f} {hold_fails:5d}")
        plain = rows["plain"]
        for name in ("neutral", "bound_neutral"):
            neutral = rows[name]
            if abs(neutral[2] - plain[2]) > 0.05 or abs(neutral[4] - plain[4]) > 0.05:
                negative.append((None, f"{level} {plain[0]} {plain[1]}: the {name} reading differs from the plain one"))
        for reading, prefix in (("coupled", "crosstalk"), ("bound", "crosstalk-bound")):
            mode, corner, setup, _, hold, _ = rows[reading]
            for check, value in (("setup", setup), ("hold", hold)):
                if value < 0:
                    grade = f"-{args.grade}" if args.grade else ""
                    negative.append((f"{prefix}{grade}-{level}-{mode}-{corner}-{check}",
                                     f"{level} {mode} {corner}: {reading} {check} {value:.1f} ps"))

    for item in args.nets:
        level, _, paths = item.partition("=")
        parts = paths.split(",")
        if len(parts) != 5:
            fail(f"--nets {item}: expected the plain, coupled and bound delays, the classes and the SPEF file")
        classes = read_classes(Path(parts[3]))
        shares = read_coupling_shares(Path(parts[4]))
        session = Path(parts[0]).name.split(".")[0]
        for reading, path in (("coupled", parts[1]), ("bound", parts[2])):
            deltas = net_deltas(Path(parts[0]), Path(path))
            rows = []
            for driver, (late, early) in deltas.items():
                net, kind, layer, length = classes.get(driver, (None, None, None, None))
                if net is None:
                    if "/" in driver:
                        fail(f"{level}: driver {driver} has no net in {parts[3]}")
                    net, kind, layer, length = driver, "input_port", "-", 0.0
                if net not in shares:
                    fail(f"{level}: net {net} has no parasitics in {parts[4]}")
                rows.append((net, kind, late, early, shares[net], layer, length, driver))
            for side, index, reverse in (("late", 2, True), ("early", 3, False)):
                lines.append("")
                lines.append(f"{level} {session} {reading}: {args.count} largest {side} deltas (ps; coupling share of the net's capacitance, main layer, wire um, driver)")
                for net, kind, late, early, share, layer, length, driver in sorted(rows, key=lambda row: row[index], reverse=reverse)[:args.count]:
                    lines.append(f"  {net:50} {kind:18} {late:+8.1f} {early:+8.1f} {share:5.0%} {layer:4} {length:7.1f} {driver}")
                totals = {}
                for row in rows:
                    value = row[index]
                    if (side == "late" and value >= 1.0) or (side == "early" and value <= -1.0):
                        totals[row[1]] = totals.get(row[1], 0) + 1
                lines.append(f"  nets over 1 ps by class: " + ", ".join(f"{kind} {count}" for kind, count in sorted(totals.items())))

    for item in args.ports:
        level, _, paths = item.partition("=")
        parts = paths.split(",")
        if len(parts) != 2:
            fail(f"--ports {item}: expected the slow and the fast session")
        slow = read_ports(Path(parts[0]))
        fast = read_ports(Path(parts[1]))
        lines.append("")
        lines.append(f"{level} ports, func: worst setup at SS / hold at FF (ps) by reading")
        lines.append(f"  {'ports':12} {'dir':6} {'plain':>15} {'estimate':>15} {'bound':>15}")
        for group, direction in sorted({(group, direction) for group, direction, _ in slow}):
            cells = []
            for reading in ("plain", "coupled", "bound"):
                if (group, direction, reading) not in slow or (group, direction, reading) not in fast:
                    fail(f"{level}: {group} lacks the {reading} reading")
                cells.append(f"{slow[(group, direction, reading)][0]:>7}/{fast[(group, direction, reading)][1]:>7}")
            lines.append(f"  {group:12} {direction:6} " + " ".join(cells))

    pending = read_pending(Path(args.pending), args.grade)
    failed = False
    lines.append("")
    for key, text in negative:
        if key in pending:
            lines.append(f"OPEN {text} ({key}: {pending[key]})")
        else:
            lines.append(f"NEGATIVE {text}")
            failed = True
    found = {key for key, _ in negative}
    for key in sorted(set(pending) - found):
        lines.append(f"STALE {key} is pending, but its reading is not negative")
        failed = True
    if not negative:
        lines.append("every coupled reading and bound is non-negative")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
