#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of cells")
    parser.add_argument("--rvt-min", type=float, required=True, help="percent of cells")
    args = parser.parse_args()

    # Every instance of a kit cell counts. The netlist holds no tap, fill or decap cells.
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(args.netlist).read(), flags=re.S)
    counts = Counter(FLAVOURS[suffix] for suffix in re.findall(r"^\s*\w+_ASAP7_75t_(SL|R|L)\s+\S+\s*\(", text, re.M))
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{args.netlist}: no kit cells")

    share = {flavour: 100.0 * counts[flavour] / total for flavour in FLAVOURS.values()}
    print(f"{total} cells: " + ", ".join(f"{flavour} {counts[flavour]} ({share[flavour]:.1f}%)" for flavour in ("SLVT", "LVT", "RVT")))
    failures = []
    if share["SLVT"] > args.slvt_max:
        failures.append(f"SLVT {share['SLVT']:.1f}% is over {args.slvt_max:g}%")
    if share["RVT"] < args.rvt_min:
        failures.append(f"RVT {share['RVT']:.1f}% is under {args.rvt_min:g}%")
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
