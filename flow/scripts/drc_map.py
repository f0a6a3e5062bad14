#!/usr/bin/env python3
"""Where the detailed router's violations lie.

Reads one violation report of the router (detailed_route -output_drc, or one iteration's report
from -drc_report_iter_step) and prints the count by type and layer, and the tiles of the die
with the most violations. A report with a line that this reader does not know stops it, so
that a change of the router's format is not read as fewer violations.

    python3 flow/scripts/drc_map.py REPORT [--tile UM] [--top N]
"""

import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type:\s*(.+?)\s*$")
BOX = re.compile(
    r"^\s*bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)\s*$"
)
KNOWN = re.compile(r"^\s*(srcs:.*|comment:.*|)$")


def read(path):
    violations = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = BOX.match(line)
            if match:
                if kind is None:
                    sys.exit(f"{path}:{number}: a box before any violation type")
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                violations.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            if not KNOWN.match(line):
                sys.exit(f"{path}:{number}: unread line: {line.rstrip()}")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    violations = read(args.report)
    print(f"{args.report}: {len(violations)} violations")
    by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in violations)
    for (kind, layer), count in by_kind.most_common():
        print(f"  {count:7d}  {kind} on {layer}")

    tiles = collections.Counter(
        (int(x // args.tile), int(y // args.tile)) for _, _, x, y in violations
    )
    rows = collections.Counter(int(y // args.tile) for _, _, _, y in violations)
    print(f"Tiles of {args.tile:g} um with the most violations (lower left corner in um):")
    for (i, j), count in tiles.most_common(args.top):
        print(f"  {count:7d}  ({i * args.tile:g}, {j * args.tile:g})")
    print(f"Rows of {args.tile:g} um, from the bottom of the die:")
    for j in sorted(rows):
        print(f"  y {j * args.tile:6g} to {(j + 1) * args.tile:6g}: {rows[j]:7d}")


if __name__ == "__main__":
    main()
