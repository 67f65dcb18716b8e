#!/usr/bin/env python3
"""Supply points of a layout for its sign-off configuration

Reads the feed points that the flow's final stage wrote for each rail (NET.vsrc: x, y, weight, volts per
line) and writes the [power] table of a sign-off file. With --check it compares that table with the
committed file and fails on any difference.
"""

import argparse
import sys


# Read one rail's feed points
def read_points(path):
    points = []
    for number, line in enumerate(open(path), 1):
        words = [word.strip() for word in line.split(",")]
        if not line.strip():
            continue
        if len(words) != 4:
            raise SystemExit("supply_points: %s line %d: expected x, y, weight, volts" % (path, number))
        points.append((float(words[0]), float(words[1])))
    if not points:
        raise SystemExit("supply_points: %s has no points" % path)
    return points


# Write the table, five points to a line
def table(rails, title):
    lines = ["# %s" % title,
             "# Written by scripts/supply_points.py from the feed points of the flow's final stage; do not edit.",
             "[power]"]
    for net, points in rails:
        words = ['["M9", %.3f, %.3f]' % point for point in points]
        rows = [", ".join(words[index:index + 5]) for index in range(0, len(words), 5)]
        lines.append("sources.%s = [" % net)
        lines.append(",\n".join("    " + row for row in rows))
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rail", action="append", required=True, metavar="NET=FILE", help="a rail's feed point file")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with OUT instead of writing it")
    args = parser.parse_args()
    rails = []
    for item in args.rail:
        net, _, path = item.partition("=")
        rails.append((net, read_points(path)))
        print("supply_points: %s %d points from %s" % (net, len(rails[-1][1]), path))
    text = table(rails, args.title)
    if args.check:
        try:
            committed = open(args.out).read()
        except OSError as error:
            print("supply_points: FAIL: %s" % error)
            return 1
        if committed != text:
            print("supply_points: FAIL: %s differs from the flow's feed points" % args.out)
            return 1
        print("supply_points: pass, %s equals the flow's feed points" % args.out)
        return 0
    open(args.out, "w").write(text)
    print("supply_points: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
