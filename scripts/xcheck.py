#!/usr/bin/env python3
# Four-state reset check of the RTL and a netlist

import argparse
import os
import sys

from check_support import design_files, map_to_models, simulate


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after the resets.")
    parser.add_argument("--root", default=".", help="repository, for design.json")
    parser.add_argument("--design", help="design file whose RTL to simulate (default: design.json of --root)")
    parser.add_argument("--out", required=True, help="folder for the runs")
    parser.add_argument("--simulator", required=True, help="simulator command with {top} and {arguments}")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--rtl-models", nargs="+", required=True, help="models of the cells and SRAMs that the RTL names")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist, repeatable")
    parser.add_argument("--cell-models", nargs="+", required=True, help="models of the netlist's cells and SRAMs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    args = parser.parse_args()

    # List the runs: the RTL, then each netlist with its cells mapped to the models
    runs = []
    rtl_files, _ = design_files(args.root, args.design)
    runs.append(("rtl", rtl_files + args.rtl_models))
    for netlist in args.netlist:
        folder, file_name = os.path.split(os.path.abspath(netlist))
        name = f"{os.path.basename(folder)}_{os.path.splitext(file_name)[0]}"
        copy = os.path.join(args.out, name, "netlist.v")
        mapped = map_to_models(netlist, copy)
        print(f"xcheck: {netlist}: {mapped} cell names mapped to the RVT models")
        runs.append((name, [copy] + args.cell_models))

    # Run each from an unknown state
    failed = []
    for name, sources in runs:
        passed, _, _ = simulate(args.simulator, "xcheck_tb", [args.bench] + sources, [],
                                os.path.join(args.out, name), name, "XCHECK PASS", args.timeout, "xcheck")
        if not passed:
            failed.append(name)

    if failed:
        print(f"xcheck: FAIL: {', '.join(failed)}")
        return 1
    print(f"xcheck: PASS: {', '.join(name for name, _ in runs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
