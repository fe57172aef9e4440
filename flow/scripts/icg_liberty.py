"""Writes a run-time copy of a sequential cell library whose clock-gate arcs are unconditional.

The kit's integrated clock gates give their CLK to GCLK arcs a 'when' condition on ENA and
SE. With scan_en held at 1 by case analysis, the timer then passes no rising edge through
the gate, and every register behind it goes untimed in shift mode. The copy drops the
conditions of the arcs of an enabled gate and changes nothing else. A library without
such an arc fails.
"""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
CONDITION = re.compile(r"^\s*when\s*:")
ENABLED = re.compile(r"(?<!!)\b(ENA|SE)\b")


def drop_gate_conditions(lines):
    """Drops 'when' from the GCLK arcs of every ICG cell that hold for an enabled gate.

    The arcs of a gate that is held off (ENA and SE both low) keep their condition.
    """
    groups = []
    dropped = 0
    kept = []
    for line in lines:
        match = GROUP.match(line)
        if match:
            groups.append((match.group(1), match.group(2)))
        elif (CONDITION.match(line) and ENABLED.search(line) and len(groups) >= 3 and groups[-1][0] == "timing"
                and groups[-2] == ("pin", "GCLK") and groups[-3][0] == "cell"
                and groups[-3][1].startswith("ICG")):
            dropped += 1
            continue
        kept.append(line)
        depth_change = line.count("{") - line.count("}") - (1 if match else 0)
        while depth_change < 0 and groups:
            groups.pop()
            depth_change += 1
        while depth_change > 0:
            groups.append(("", ""))
            depth_change -= 1
    if groups:
        raise ValueError(f"{len(groups)} groups left open at the end")
    return kept, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    opener = gzip.open if args.source.endswith(".gz") else open
    with opener(args.source, "rt") as stream:
        lines = stream.readlines()

    try:
        kept, dropped = drop_gate_conditions(lines)
    except ValueError as error:
        sys.exit(f"{args.source}: {error}")

    if dropped == 0:
        sys.exit(f"{args.source}: no conditional clock-gate arc found")
    with open(args.copy, "w") as stream:
        stream.writelines(kept)
    print(f"{args.copy}: {dropped} clock-gate arc conditions dropped")


if __name__ == "__main__":
    main()
