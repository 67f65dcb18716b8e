#!/usr/bin/env python3
# Estimate and selection latency of the RTL and a gate netlist

import argparse
import os
import re
import sys

from check_support import design_files, map_to_models, simulate

FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$")


def main():
    parser = argparse.ArgumentParser(description="Measure both latency bounds in simulation.")
    parser.add_argument("netlist")
    parser.add_argument("--root", default=".", help="repository, for design.json")
    parser.add_argument("--out", required=True, help="folder for the runs")
    parser.add_argument("--simulator", required=True, help="simulator command with {top} and {arguments}")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, packages first")
    parser.add_argument("--rtl-models", nargs="+", required=True, help="models of the cells and SRAMs that the RTL names")
    parser.add_argument("--cell-models", nargs="+", required=True, help="models of the netlist's cells and SRAMs")
    parser.add_argument("--estimate-bound", type=int, required=True, help="cycles, last key beat to estimate write")
    parser.add_argument("--selection-bound", type=int, required=True, help="cycles, last estimate to last index")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    args = parser.parse_args()
    bounds = {"estimate_latency_cycles": args.estimate_bound, "selection_latency_cycles": args.selection_bound}

    # Run the RTL for reference, then the netlist
    rtl_files, _ = design_files(args.root)
    netlist_copy = os.path.join(args.out, "netlist", "netlist.v")
    mapped = map_to_models(args.netlist, netlist_copy)
    print(f"latency_sim: {args.netlist}: {mapped} cell names mapped to the RVT models")
    runs = [("rtl", rtl_files + args.rtl_models, ["+define+RTL_HIERARCHY"]),
            ("netlist", [netlist_copy] + args.cell_models, [])]
    failures = []
    figures = {}
    for name, sources, options in runs:
        passed, lines, seconds = simulate(args.simulator, "latency_tb", args.bench + sources, options,
                                          os.path.join(args.out, name), name, "LATENCY PASS", args.timeout,
                                          "latency_sim")
        if not passed:
            failures.append(f"{name}: the simulation failed")
            continue

        # Read and judge the figures
        found = {}
        for line in lines:
            match = FIGURE.match(line.strip())
            if match:
                found[match.group(1)] = int(match.group(2))
        for figure, bound in bounds.items():
            if figure not in found:
                failures.append(f"{name}: no figure {figure}")
            elif found[figure] > bound:
                failures.append(f"{name}: {figure} {found[figure]}, over the bound of {bound}")
        figures[name] = found
        print(f"latency_sim: {name}: " + ", ".join(f"{key} {value}" for key, value in sorted(found.items())) +
              f" ({seconds:.0f} s, zero-delay)")

    # Judge
    for failure in failures:
        print(f"latency_sim: error: {failure}")
    if failures:
        print(f"latency_sim: FAIL: {len(failures)} errors")
        return 1
    for figure, value in sorted(figures["netlist"].items()):
        print(f"FIGURE {figure} {value}")
    print(f"latency_sim: PASS: {args.netlist}, within {bounds['estimate_latency_cycles']} and "
          f"{bounds['selection_latency_cycles']} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
