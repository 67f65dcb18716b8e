#!/usr/bin/env python3
"""Worst setup slack by path class, from the endpoint table of a sign-off run.

Reads OUT/timing/MODE/CORNER/sta.tsv of one or more sign-off runs (its 'slack' rows: check, slack in ns,
endpoint pin, startpoint) and prints, for each class of path, the number of endpoints, the worst slack and
its endpoint, and the endpoints under a threshold. The classes are those of the 1.25 GHz closure plan:

  G-1  core port paths: from key_*, qry_* or idx_ready, or to an output port
  G-2  estimate SRAM read (u_estore.u_sram_e*) to the softmax unit
  G-3  ends in the reduction tree's centre (u_scorer.u_tree_center)
  G-5  from scan_en
  SRAM other SRAM reads
  reg  every other register path

A row without the expected fields stops the script with an error.
"""

import argparse
import re
import sys

CLASSES = ("G-1", "G-2", "G-3", "G-5", "SRAM", "reg")
PORT_INPUT = re.compile(r"^(key_|qry_|idx_ready)")
OUTPUT = re.compile(r"^(key_ready|qry_ready|idx_valid|idx_data\[\d+\])$")


def classify(end, start):
    if start == "scan_en":
        return "G-5"
    if PORT_INPUT.match(start) or OUTPUT.match(end):
        return "G-1"
    if start.startswith("u_estore.u_sram_e") and end.startswith("u_softmax."):
        return "G-2"
    if "u_tree_center." in end:
        return "G-3"
    if "u_sram_" in start:
        return "SRAM"
    return "reg"


def read(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or words[1] != "max":
                continue
            if len(words) < 7:
                raise SystemExit("%s:%d: a slack row with %d fields" % (path, number, len(words)))
            slack_ns = float(words[-3])
            rows.append((classify(words[-2].split("/")[0] if "/" in words[-2] else words[-2], words[-1]),
                         slack_ns * 1000.0, words[-2], words[-1]))
    if not rows:
        raise SystemExit("%s: no setup slack rows" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tables", nargs="+", help="LABEL=PATH of each sta.tsv")
    parser.add_argument("--under", type=float, default=33.0, help="count endpoints under this slack (ps)")
    args = parser.parse_args()
    for table in args.tables:
        label, _, path = table.partition("=")
        rows = read(path)
        print("%s (%s)" % (label, path))
        print("  %-5s %9s %10s %9s  %s" % ("class", "endpoints", "worst_ps", "under_%g" % args.under, "worst endpoint <- startpoint"))
        for name in CLASSES:
            members = [row for row in rows if row[0] == name]
            if not members:
                print("  %-5s %9d %10s %9s" % (name, 0, "-", "-"))
                continue
            worst = min(members, key=lambda row: row[1])
            under = sum(1 for row in members if row[1] < args.under)
            print("  %-5s %9d %10.1f %9d  %s <- %s" % (name, len(members), worst[1], under, worst[2], worst[3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
