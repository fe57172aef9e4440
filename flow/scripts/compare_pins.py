#!/usr/bin/env python3
"""Compares the outline and every pin shape of two abstracts of one macro."""
import argparse
import re
import sys


def read_abstract(path):
    macro = {"size": None, "pins": {}}
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (words[1], words[3])
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
            pin["shapes"].append((layer, tuple(float(n) for n in numbers)))
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin["shapes"].sort()
            pin = None
    if macro["size"] is None or not macro["pins"]:
        sys.exit(f"{path}: no SIZE or no PIN read")
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first = read_abstract(args.first)
    second = read_abstract(args.second)

    differences = []
    if first["size"] != second["size"]:
        differences.append(f"size {first['size']} against {second['size']}")
    for name in sorted(set(first["pins"]) | set(second["pins"])):
        if name not in first["pins"] or name not in second["pins"]:
            differences.append(f"pin {name} in one abstract only")
        elif first["pins"][name] != second["pins"][name]:
            differences.append(f"pin {name} differs")

    shapes = sum(len(pin["shapes"]) for pin in first["pins"].values())
    print(f"{len(first['pins'])} pins, {shapes} shapes, size {' x '.join(first['size'])} um: "
          f"{len(differences)} differences")
    for line in differences[:20]:
        print("  " + line)
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
