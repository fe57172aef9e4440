#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The kit ships cell models for RVT only. LVT and SLVT cells have the same function, so
# each model is written once a threshold voltage, and each shared primitive once.
SUFFIXES = ("R", "L", "SL")


def main():
    folder, output = Path(sys.argv[1]), Path(sys.argv[2])
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"{folder}: no RVT cell models")

    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text()
        for body, name in re.findall(r"^(primitive\s+(\w+).*?^endprimitive)", text, re.S | re.M):
            primitives.setdefault(name, body)
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)

    lines = ["// Written at run time from the kit's RVT cell models by flow/scripts/cell_models.py", "`timescale 1ns/10ps"]
    lines += primitives.values()
    for suffix in SUFFIXES:
        lines += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module) for module in modules]
    output.write_text("\n\n".join(lines) + "\n")
    print(f"{len(modules)} cells in {len(SUFFIXES)} threshold voltages, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
