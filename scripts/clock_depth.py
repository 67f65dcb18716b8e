#!/usr/bin/env python3
"""Depth of a clock tree in a flat netlist, and the spread of the arrival at each depth.

Walks a written netlist from a clock port through buffers, inverters and clock gates (each one level) to the
clock pins of flops and SRAMs, and prints how many sinks sit at each depth. With --arrivals (a sign-off
run's OUT/timing/MODE/CORNER/sta.tsv, whose 'sink' rows give each register clock pin's arrival in ns) it
adds the least, mean and greatest arrival of the registers at each depth, in ps.

A netlist in which the port is missing, or in which no sink is found, stops the script with an error.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
STAGE = re.compile(r"^(BUF|INV|CKINV|ICG)")
SINK_PINS = {"CLK", "clk"}


def read_netlist(path):
    text = open(path).read()
    loads = collections.defaultdict(list)
    outputs = {}
    for cell, name, pins in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        connections = dict(PIN.findall(pins))
        for pin, net in connections.items():
            if pin in ("Y", "GCLK", "QN", "Q", "rd_out"):
                continue
            loads[net].append((cell, name, pin))
        if STAGE.match(cell):
            outputs[name] = connections.get("Y") or connections.get("GCLK")
    return loads, outputs


def walk(loads, outputs, port):
    if port not in loads:
        raise SystemExit("clock_depth: no load on %s" % port)
    depths = {}
    gates = {}
    frontier = [(port, 0, 0)]
    while frontier:
        net, depth, gated = frontier.pop()
        for cell, name, pin in loads[net]:
            if STAGE.match(cell) and pin in ("A", "CLK") and outputs.get(name):
                is_gate = cell.startswith("ICG")
                frontier.append((outputs[name], depth + 1, gated + (1 if is_gate else 0)))
            elif pin in SINK_PINS:
                depths["%s/%s" % (name.replace("\\", ""), pin)] = depth
                gates["%s/%s" % (name.replace("\\", ""), pin)] = gated
    if not depths:
        raise SystemExit("clock_depth: no sink under %s" % port)
    return depths, gates


def read_arrivals(path, clock):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "sink" and words[1] == clock:
                arrivals[words[2]] = float(words[3]) * 1000.0
    if not arrivals:
        raise SystemExit("clock_depth: no sink rows of %s in %s" % (clock, path))
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--port", default="clk")
    parser.add_argument("--arrivals", help="sta.tsv of a sign-off run, for the arrival at each depth")
    args = parser.parse_args()
    loads, outputs = read_netlist(args.netlist)
    depths, gates = walk(loads, outputs, args.port)
    arrivals = read_arrivals(args.arrivals, args.port) if args.arrivals else {}
    print("clock_depth: %s, %d sinks, depth %d to %d" % (args.port, len(depths), min(depths.values()),
                                                          max(depths.values())))
    print("clock_depth: depth gated  sinks  min_ps  mean_ps  max_ps")
    table = collections.defaultdict(list)
    for sink, depth in depths.items():
        table[(depth, gates[sink])].append(sink)
    for (depth, gated), sinks in sorted(table.items()):
        times = [arrivals[sink] for sink in sinks if sink in arrivals]
        if times:
            print("clock_depth: %5d %5d %6d %7.1f %8.1f %7.1f" % (depth, gated, len(sinks), min(times),
                                                                   sum(times) / len(times), max(times)))
        else:
            print("clock_depth: %5d %5d %6d %7s %8s %7s" % (depth, gated, len(sinks), "-", "-", "-"))
    if arrivals:
        matched = [arrivals[sink] for sink in depths if sink in arrivals]
        print("clock_depth: %d of %d register sinks have an arrival; mean %.1f ps, spread %.1f ps" % (
            len(matched), len(arrivals), sum(matched) / len(matched), max(matched) - min(matched)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
