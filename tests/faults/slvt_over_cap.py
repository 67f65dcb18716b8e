#!/usr/bin/env python3
# SLVT cells past the cap

import argparse
import math
import re
import sys

import built_files

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Swap LVT and RVT cells of a netlist to SLVT until the share is "
                                                 "one cell over the cap.")
    parser.add_argument("netlist", help="netlist in a copy of the project, relative path")
    parser.add_argument("--checks", default="scripts/checks.mk", help="make include that sets SLVT_LIMIT_PCT")
    args = parser.parse_args()

    # Read the cap that the check applies
    match = re.search(r"^SLVT_LIMIT_PCT\s*=\s*([\d.]+)\s*$", open(args.checks).read(), re.M)
    if not match:
        sys.exit(f"fault: no SLVT_LIMIT_PCT in {args.checks}")
    limit = float(match.group(1))

    # Count the standard cells by threshold voltage
    text = built_files.read(args.netlist)
    cells = []
    slvt = 0
    for instance in built_files.instances(text):
        suffix = STANDARD_CELL.search(instance["cell"])
        if not suffix or PHYSICAL_ONLY.match(instance["cell"]):
            continue
        if suffix.group(1) == "SL":
            slvt += 1
        else:
            cells.append(instance)
    total = slvt + len(cells)
    wanted = math.floor(limit * total / 100) + 1
    if total == 0 or wanted - slvt > len(cells):
        sys.exit(f"fault: {total} standard cells, {slvt} SLVT; cannot reach {wanted}")
    print(f"fault: {total} standard cells, {slvt} SLVT ({100.0 * slvt / total:.2f}%), cap {limit:g}%")

    # Swap the first cells in the file to SLVT
    edits = []
    for instance in cells[:max(0, wanted - slvt)]:
        start, end = instance["cell_span"]
        edits.append((start, end, STANDARD_CELL.sub("_ASAP7_75t_SL", instance["cell"])))
    built_files.write(args.netlist, built_files.edit(text, edits))
    print(f"fault: {len(edits)} cells swapped to SLVT: {wanted} of {total} cells, {100.0 * wanted / total:.4f}%, "
          f"one cell over the cap")
    return 0


if __name__ == "__main__":
    sys.exit(main())
