#!/usr/bin/env python3
"""Setup slack of the same endpoints in two sign-off runs, and the spare cells near the ones that lost most.

Reads the 'slack max' rows (setup; 'slack min', hold, with --hold) of two endpoint tables (OUT/timing/MODE/CORNER/sta.tsv of two sign-off runs) and
the second run's DEF. For every endpoint below a threshold in the second run (or, with --changed, every endpoint whose
slack moved by at least that much) it gives its slack in both, and
the distance (um, Manhattan, centre to centre) from its cell to the nearest spare cell (spare_*), so that a
loss can be set against a spare group standing in its path. Only endpoints present in both tables are
compared; the count of the others is printed. A table without slack rows, or a DEF without components,
stops the script with an error.
"""

import argparse
import re
import sys


def slacks(path, kind="max"):
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or len(words) < 2 or words[1] != kind:
                continue
            if len(words) < 7:
                raise SystemExit("%s:%d: a slack row with %d fields" % (path, number, len(words)))
            found[words[-2]] = (float(words[-3]) * 1000.0, words[-1])
    if not found:
        raise SystemExit("%s: no %s slack rows" % (path, kind))
    return found


def places(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("%s: no COMPONENTS" % def_path)
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
        cells[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not cells:
        raise SystemExit("%s: no placed components" % def_path)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before", help="sta.tsv of the earlier run")
    parser.add_argument("after", help="sta.tsv of the later run")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the later run")
    parser.add_argument("--under", type=float, default=40.0, help="endpoints under this slack (ps) in the later run")
    parser.add_argument("--changed", type=float, help="list instead the endpoints whose slack changed by this much (ps)")
    parser.add_argument("--hold", action="store_true", help="read the hold rows ('slack min') in place of setup")
    args = parser.parse_args()
    kind = "min" if args.hold else "max"
    before, after = slacks(args.before, kind), slacks(args.after, kind)
    cells = places(args.def_path)
    spares = [place for name, place in cells.items() if name.startswith("spare_")]
    if not spares:
        raise SystemExit("%s: no spare cells" % args.def_path)
    common = [pin for pin in after if pin in before]
    print("slack_delta: %d endpoints in both, %d only before, %d only after" %
          (len(common), len(before) - len(common), len(after) - len(common)))
    if args.changed is not None:
        rows = sorted((after[pin][0], pin) for pin in common if abs(after[pin][0] - before[pin][0]) >= args.changed)
    else:
        rows = sorted((after[pin][0], pin) for pin in common if after[pin][0] < args.under)
    print("%9s %9s %8s %9s  %s <- %s" % ("after_ps", "before_ps", "delta", "spare_um", "endpoint", "startpoint"))
    for slack, pin in rows:
        cell = pin.rsplit("/", 1)[0].replace("\\", "")
        if cell in cells:
            x, y = cells[cell]
            near = "%9.1f" % min(abs(x - sx) + abs(y - sy) for sx, sy in spares)
        else:
            near = "%9s" % "-"
        print("%9.1f %9.1f %+8.1f %s  %s <- %s" % (slack, before[pin][0], slack - before[pin][0], near, pin, after[pin][1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
