"""Empties the *DATE field in the header of a SPEF file, in place.

The extractor stamps each file with the time of the run, so two builds of one layout would
otherwise give the hand-off manifest different checksums. Only that header line changes.
A file without exactly one *DATE line in its header fails the run.
"""

import argparse
import re
import sys

HEADER_LINES = 40
DATE = re.compile(r'^\*DATE\s+"[^"]*"\s*$')


def clear_date(text):
    lines = text.split("\n")
    found = [i for i, line in enumerate(lines[:HEADER_LINES]) if line.startswith("*DATE")]
    if len(found) != 1:
        raise ValueError(f"expected one *DATE line in the first {HEADER_LINES} lines, found {len(found)}")
    if not DATE.match(lines[found[0]]):
        raise ValueError(f"unparsed *DATE line: {lines[found[0]]!r}")
    lines[found[0]] = '*DATE ""'
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", help="SPEF file, rewritten in place")
    args = parser.parse_args()
    with open(args.spef, encoding="ascii") as handle:
        text = handle.read()
    try:
        text = clear_date(text)
    except ValueError as error:
        print(f"{args.spef}: {error}", file=sys.stderr)
        return 1
    with open(args.spef, "w", encoding="ascii") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
