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
    parser.add_argument("--spare-prefix", default="spare_", help="instance name prefix of spare cells")
    args = parser.parse_args()

    # Every instance of a kit cell counts. The netlist holds no tap, fill or decap cells.
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(args.netlist).read(), flags=re.S)
    cells = re.findall(r"^\s*\w+_ASAP7_75t_(SL|R|L)\s+(\S+)\s*\(", text, re.M)
    counts = Counter(FLAVOURS[suffix] for suffix, _ in cells)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{args.netlist}: no kit cells")

    # spare cells count in the limits, and are reported apart as well
    spares = Counter(FLAVOURS[suffix] for suffix, name in cells if name.lstrip("\\").startswith(args.spare_prefix))
    if spares:
        function = total - sum(spares.values())
        print(f"{function} function cells and {sum(spares.values())} spare cells: "
              + ", ".join(f"{flavour} {counts[flavour] - spares[flavour]} + {spares[flavour]}" for flavour in ("SLVT", "LVT", "RVT")))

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
