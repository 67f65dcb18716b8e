#!/usr/bin/env python3
# M7 overflow in the global route report

import argparse
import re
import sys

import built_files

ROW = re.compile(r"^(?P<head>(?P<layer>\S+)\s+\d+\s+\d+\s+[\d.]+%\s+)(?P<h>\d+)(?P<gap1>\s*/\s*)(?P<v>\d+)"
                 r"(?P<gap2>\s*/\s*)(?P<total>\d+)(?P<tail>\s*)$")


def main():
    parser = argparse.ArgumentParser(description="Add overflowed M7 gcells to the final congestion report of a "
                                                 "global route log.")
    parser.add_argument("log", help="route log in a copy of the project, relative path")
    parser.add_argument("--gcells", type=int, default=2, help="overflowed M7 gcells to add")
    args = parser.parse_args()

    # Find the last congestion table of the log
    text = built_files.read(args.log)
    table = text.rfind("Final congestion report:")
    if table < 0:
        sys.exit(f"fault: no final congestion report in {args.log}")

    # Raise the vertical and total overflow of M7 and of the total row
    edits = []
    changed = []
    position = table
    for line in text[table:].splitlines(keepends=True):
        match = ROW.match(line.rstrip("\n"))
        if match and match.group("layer") in ("M7", "Total"):
            vertical = max(int(match.group("v")), 1)
            total = int(match.group("total")) + args.gcells
            new = (match.group("head") + match.group("h") + match.group("gap1") + str(vertical) + match.group("gap2")
                   + str(total) + match.group("tail"))
            edits.append((position, position + len(line.rstrip("\n")), new))
            changed.append(f"{match.group('layer')} {match.group('total')} to {total}")
            if match.group("layer") == "Total":
                break
        position += len(line)
    if len(changed) != 2:
        sys.exit(f"fault: no M7 and Total rows in the last congestion report of {args.log}")
    built_files.write(args.log, built_files.edit(text, edits))
    print(f"fault: overflowed gcells raised by {args.gcells}: {', '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
