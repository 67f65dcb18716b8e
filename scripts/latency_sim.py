#!/usr/bin/env python3
# Estimate and selection latency of the RTL and a gate netlist

import argparse
import os
import re
import sys

from check_support import design_files, map_to_models, simulate

FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$")
CASE = re.compile(r"^CASE row (\d+) blocks (\d+) threshold ([0-9a-fA-F]{4}) indices (\d+) estimate_low (\d+) "
                  r"estimate_high (\d+) selection (\d+) cycles_per_estimate (\d+)$")
ZERO_DELAY = ("zero-delay simulation: the simulator runs the netlist without SDF and with the cells' timing off, "
              "so the figures are clock cycles; static timing covers the delays")
FULL_ROW = 1024
FIGURES = ("estimate_latency_cycles", "selection_latency_cycles", "cycles_per_estimate", "cases")


# Read the bench's case lines and figures
def read_results(lines):
    cases = []
    figures = {}
    for line in lines:
        text = line.strip()
        match = CASE.match(text)
        if match:
            row, blocks, threshold, indices, low, high, selection, rate = match.groups()
            cases.append({"row": int(row), "blocks": int(blocks), "threshold": int(threshold, 16),
                          "indices": int(indices), "estimate_low": int(low), "estimate_high": int(high),
                          "selection": int(selection), "cycles_per_estimate": int(rate)})
            continue
        if text.startswith("CASE"):
            raise ValueError(f"case line not understood: {text!r}")
        match = FIGURE.match(text)
        if match:
            figures[match.group(1)] = int(match.group(2))
    return cases, figures


# Judge every case against the bounds, and the set of cases against what the check must show
def judge(name, cases, figures, args):
    failures = []
    expected_rate = FULL_ROW // args.lanes
    failures += [f"{name}: no figure {figure}" for figure in FIGURES if figure not in figures]
    if figures.get("cases") != len(cases) or not cases:
        failures.append(f"{name}: {len(cases)} case lines, the bench announces {figures.get('cases')}")
    for case in cases:
        verdict = []
        if case["estimate_high"] > args.estimate_bound:
            verdict.append(f"estimate latency {case['estimate_high']} over the bound of {args.estimate_bound}")
        if args.estimate_expected is not None and \
                (case["estimate_low"], case["estimate_high"]) != (args.estimate_expected, args.estimate_expected):
            verdict.append(f"estimate latency {case['estimate_low']} to {case['estimate_high']}, "
                           f"the specification states {args.estimate_expected}")
        if case["selection"] > args.selection_bound:
            verdict.append(f"selection latency {case['selection']} over the bound of {args.selection_bound}")
        if case["cycles_per_estimate"] != expected_rate:
            verdict.append(f"{case['cycles_per_estimate']} cycles per estimate, {expected_rate} expected at "
                           f"{args.lanes} lanes")
        print(f"latency_sim: {name}: row_len {case['blocks']}, threshold 0x{case['threshold']:04X}, "
              f"indices {case['indices']}: estimate latency {case['estimate_low']} to {case['estimate_high']} "
              f"cycles (bound {args.estimate_bound}), selection latency {case['selection']} cycles "
              f"(bound {args.selection_bound}), {case['cycles_per_estimate']} cycles per estimate: "
              f"{'FAIL' if verdict else 'pass'}")
        failures += [f"{name}: row {case['row']} (row_len {case['blocks']}): {item}" for item in verdict]

    # The cases must hold a full row, a short row, and a row that keeps every index
    kinds = {
        "a full row of 1,024 blocks": any(case["blocks"] == FULL_ROW for case in cases),
        "a short row": any(case["blocks"] < FULL_ROW for case in cases),
        "a full row that keeps every index": any(case["blocks"] == FULL_ROW and case["indices"] == FULL_ROW
                                                  for case in cases),
        "a short row that keeps every index": any(1 < case["blocks"] < FULL_ROW and case["indices"] == case["blocks"]
                                                   for case in cases),
    }
    failures += [f"{name}: no case with {kind}" for kind, present in kinds.items() if not present]
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Measure both latency bounds in simulation of the RTL and a gate netlist, one line a row. "
                    "This is a " + ZERO_DELAY + ".")
    parser.add_argument("netlist")
    parser.add_argument("--root", default=".", help="repository, for design.json")
    parser.add_argument("--design", help="design file whose RTL to simulate (default: design.json of --root)")
    parser.add_argument("--out", required=True, help="folder for the runs")
    parser.add_argument("--simulator", required=True, help="simulator command with {top} and {arguments}")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, packages first")
    parser.add_argument("--rtl-models", nargs="+", required=True, help="models of the cells and SRAMs that the RTL names")
    parser.add_argument("--cell-models", nargs="+", required=True, help="models of the netlist's cells and SRAMs")
    parser.add_argument("--lanes", type=int, choices=(32, 64), default=64,
                        help="lane count of the netlist; the RTL run is set to it, and every row must take "
                             "1,024/lanes cycles per estimate")
    parser.add_argument("--estimate-bound", type=int, required=True, help="cycles, last key beat to estimate write")
    parser.add_argument("--estimate-expected", type=int,
                        help="cycles that the specification states for every estimate; any other figure fails")
    parser.add_argument("--selection-bound", type=int, required=True, help="cycles, last estimate to last index")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    args = parser.parse_args()
    print(f"latency_sim: {ZERO_DELAY}")

    # Run the RTL at the netlist's lane count, then the netlist
    rtl_files, _ = design_files(args.root, args.design)
    netlist_copy = os.path.join(args.out, "netlist", "netlist.v")
    mapped = map_to_models(args.netlist, netlist_copy)
    print(f"latency_sim: {args.netlist}: {mapped} cell names mapped to the RVT models, {args.lanes} lanes")
    rtl_options = ["+define+RTL_HIERARCHY", f"+define+BSE_LANES={args.lanes}"]
    runs = [("rtl", rtl_files + args.rtl_models, rtl_options),
            ("netlist", [netlist_copy] + args.cell_models, [])]
    failures = []
    results = {}
    for name, sources, options in runs:
        passed, lines, seconds = simulate(args.simulator, "latency_tb", args.bench + sources, options,
                                          os.path.join(args.out, name), name, "LATENCY PASS", args.timeout,
                                          "latency_sim")
        if not passed:
            failures.append(f"{name}: the simulation failed")
            continue
        try:
            cases, figures = read_results(lines)
        except ValueError as error:
            failures.append(f"{name}: {error}")
            continue
        print(f"latency_sim: {name}: {len(cases)} rows in {seconds:.0f} s, zero-delay")
        failures += judge(name, cases, figures, args)
        results[name] = (cases, figures)

    # The netlist must give the RTL's cycle counts
    if len(results) == 2 and results["rtl"][0] != results["netlist"][0]:
        for rtl_case, netlist_case in zip(*(results[name][0] for name in ("rtl", "netlist"))):
            if rtl_case != netlist_case:
                failures.append(f"row {rtl_case['row']}: the netlist gives {netlist_case}, the RTL {rtl_case}")

    # Judge
    for failure in failures:
        print(f"latency_sim: error: {failure}")
    if failures:
        print(f"latency_sim: FAIL: {len(failures)} errors ({args.netlist}, zero-delay)")
        return 1
    cases, figures = results["netlist"]
    for figure in FIGURES[:3]:
        print(f"FIGURE {figure} {figures[figure]}")
    print(f"latency_sim: PASS: {args.netlist} at {args.lanes} lanes, {len(cases)} rows: estimates within "
          f"{figures['estimate_latency_cycles']} cycles (bound {args.estimate_bound}), last index within "
          f"{figures['selection_latency_cycles']} cycles (bound {args.selection_bound}), zero-delay")
    return 0


if __name__ == "__main__":
    sys.exit(main())
