"""Compares the hand-off's own timer sessions with the sign-off runs of the same databases.

Each line of the slack file gives one level, mode and corner. The sign-off report gives
setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns for each. A line that does not
parse, a missing figure or a difference beyond the tolerance fails.
"""

import argparse
import json
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LINE = re.compile(r"^hand-off timing (\S+) (\S+) (\S+): setup (-?[\d.]+) ps, hold (-?[\d.]+) ps$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slack")
    parser.add_argument("--report", action="append", required=True, help="LEVEL=report.json")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    figures = {}
    for entry in args.report:
        level, path = entry.split("=", 1)
        with open(path) as stream:
            report = json.load(stream)
        figures[level] = report["figures"]

    failures = []
    rows = 0
    print(f"{'level':9} {'mode':6} {'corner':8} {'setup':>8} {'sign-off':>9} {'hold':>8} {'sign-off':>9}   (ps)")
    with open(args.slack) as stream:
        for line in stream:
            line = line.rstrip("\n")
            match = LINE.match(line)
            if not match:
                failures.append(f"unparsed line: {line!r}")
                continue
            level, mode, corner, setup, hold = match.groups()
            if level not in figures or corner not in CORNERS:
                failures.append(f"no sign-off run for {level} {corner}")
                continue
            found = {}
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
                if key not in figures[level]:
                    failures.append(f"{level}: sign-off report has no {key}")
                    continue
                found[check] = figures[level][key] * 1000.0
            if len(found) != 2:
                continue
            rows += 1
            print(f"{level:9} {mode:6} {corner:8} {float(setup):8.1f} {found['setup']:9.1f} "
                  f"{float(hold):8.1f} {found['hold']:9.1f}")
            for check, own in (("setup", float(setup)), ("hold", float(hold))):
                difference = own - found[check]
                if abs(difference) > args.tolerance_ps:
                    failures.append(f"{level} {mode} {corner} {check}: {own:.1f} ps against "
                                    f"sign-off's {found[check]:.1f} ps ({difference:+.1f} ps)")

    expected = len(figures) * 2 * len(CORNERS)
    if rows != expected:
        failures.append(f"{rows} level, mode and corner rows compared, not {expected}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"hand-off timing agrees with sign-off within {args.tolerance_ps:g} ps in {rows} sessions")


if __name__ == "__main__":
    main()
