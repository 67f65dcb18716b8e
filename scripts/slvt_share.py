#!/usr/bin/env python3
# SLVT share of a netlist

import argparse
import re
import sys

from check_support import Netlist, NetlistError

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
THRESHOLD_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells of a netlist by threshold voltage.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Read the netlist
    print(f"slvt_share: reading {args.netlist}", flush=True)
    try:
        netlist = Netlist(args.netlist)
    except (NetlistError, OSError) as error:
        print(f"slvt_share: FAIL: {error}")
        return 1

    # Sort the cells by threshold voltage
    by_threshold = {name: 0 for name in THRESHOLD_NAMES.values()}
    physical = macros = 0
    for cell, _ in netlist.instances.values():
        if MACRO.match(cell):
            macros += 1
            continue
        match = STANDARD_CELL.search(cell)
        if not match:
            print(f"slvt_share: FAIL: cell {cell} is neither a standard cell nor a macro")
            return 1
        if PHYSICAL_ONLY.match(cell):
            physical += 1
            continue
        by_threshold[THRESHOLD_NAMES[match.group(1)]] += 1

    # Report the share and judge it
    total = sum(by_threshold.values())
    if total == 0:
        print("slvt_share: FAIL: no standard cells found")
        return 1
    print(f"slvt_share: {macros} macros and {physical} tap, fill and decap cells left out")
    for name, count in by_threshold.items():
        print(f"slvt_share: {name:5s} {count:7d} cells  {100.0 * count / total:5.1f}%")
    share = 100.0 * by_threshold["SLVT"] / total
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.limit:
        print(f"slvt_share: FAIL: SLVT is {share:.2f}% of {total} cells, above {args.limit:g}%")
        return 1
    print(f"slvt_share: PASS: SLVT is {share:.2f}% of {total} cells, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
