#!/usr/bin/env python3
# Scan chain flush of a stitched netlist

import argparse
import os
import re
import sys

from check_support import Netlist, NetlistError, map_to_models, simulate

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CHAIN_CLOCKS = {"scan_ring_out": "ring_clk"}
CORE_CLOCK = "clk"


# Follow a net back through buffers and inverters
# Returns the first other driver and the number of inversions on the way.
def through_buffers(netlist, net, through_gates=False):
    inversions = 0
    for _ in range(1000):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return driver, net, inversions
        cell, pins = netlist.instances[driver[0]]
        if BUFFER.match(cell) or cell == "assign":
            net = pins["A"][0]
        elif INVERTER.match(cell):
            inversions += 1
            net = pins["A"][0]
        elif through_gates and CLOCK_GATE.match(cell):
            net = pins["CLK"][0]
        else:
            return driver, net, inversions
    raise NetlistError(f"buffer path at {net} is too deep")


# Trace one chain from its scan output back to its scan input
def trace_chain(netlist, output_bit):
    flops = []
    inversions = 0
    net = output_bit
    visited = set()
    while True:
        driver, net, buffer_inversions = through_buffers(netlist, net)
        inversions += buffer_inversions
        if driver is None:
            return flops[::-1], inversions, None, f"net {net} has no driver, after {len(flops)} flops"
        if driver[0] == "port":
            return flops[::-1], inversions, net, None
        name, pin = driver
        cell, pins = netlist.instances[name]
        if not SCAN_FLOP.match(cell) or pin != "QN":
            return flops[::-1], inversions, None, f"net {net} is driven by {cell} {name}/{pin}, after {len(flops)} flops"
        if name in visited:
            return flops[::-1], inversions, None, f"the chain loops at {name}"
        visited.add(name)
        flops.append(name)
        inversions += 1
        if not pins.get("SI"):
            return flops[::-1], inversions, None, f"SI of {name} is not connected, after {len(flops)} flops"
        net = pins["SI"][0]


# Name the clock port that reaches a flop or gate
def clock_port(netlist, name):
    driver, net, inversions = through_buffers(netlist, netlist.instances[name][1]["CLK"][0], through_gates=True)
    if driver is None or driver[0] != "port" or inversions % 2:
        return None
    return net


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and shift patterns through it.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the run")
    parser.add_argument("--simulator", required=True, help="simulator command with {top} and {arguments}")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()
    failures = []

    # Read the netlist
    print(f"scan_flush: reading {args.netlist}", flush=True)
    try:
        netlist = Netlist(args.netlist)
    except (NetlistError, OSError) as error:
        print(f"scan_flush: FAIL: {error}")
        return 1
    flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    gates = [name for name, (cell, _) in netlist.instances.items() if CLOCK_GATE.match(cell)]
    print(f"scan_flush: {len(flops)} scan flops, {len(gates)} clock gates")
    if not flops:
        print("scan_flush: FAIL: no scan flops; the netlist is not stitched")
        return 1

    # Check that scan_en reaches every SE pin without inversion
    for name in flops + gates:
        pins = netlist.instances[name][1]
        if not pins.get("SE"):
            failures.append(f"SE of {name} is not connected")
            continue
        driver, net, inversions = through_buffers(netlist, pins["SE"][0])
        if driver != ("port", "scan_en") or inversions % 2:
            failures.append(f"SE of {name} comes from {net}, not scan_en")
    print(f"scan_flush: scan_en checked at {len(flops) + len(gates)} SE pins, {len(failures)} wrong")

    # Trace each chain back from its scan output
    outputs = [bit for bit in netlist.port_bits("output") if bit.startswith(("scan_out", "scan_ring_out"))]
    if not outputs:
        print("scan_flush: FAIL: no scan outputs")
        return 1
    chains = []
    on_chain = set()
    broken = False
    for output in outputs:
        expected_input = output.replace("_out", "_in", 1)
        chain_flops, inversions, start, error = trace_chain(netlist, output)
        if error:
            broken = True
            failures.append(f"{output}: {error}")
        elif start != expected_input:
            failures.append(f"{output}: chain starts at {start}, expected {expected_input}")
        expected_clock = CHAIN_CLOCKS.get(output, CORE_CLOCK)
        clocks = {clock_port(netlist, name) for name in chain_flops}
        if chain_flops and clocks != {expected_clock}:
            failures.append(f"{output}: flops clocked from {sorted(map(str, clocks))}, expected {expected_clock}")
        on_chain.update(chain_flops)
        parity = "inverting" if inversions % 2 else "non-inverting"
        print(f"scan_flush: {expected_input} -> {output}: {len(chain_flops)} flops, {parity}, "
              f"clock {expected_clock}{', BROKEN' if error else ''}")
        chains.append((output, expected_input, len(chain_flops), inversions % 2, expected_clock))
    missing = [name for name in flops if name not in on_chain]
    if missing and not broken:
        failures.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    print(f"scan_flush: {len(on_chain)} of {len(flops)} scan flops on traced chains")

    # Shift the patterns through every chain
    # A broken chain is shifted over the flops that were traced from its output, so the run also shows the break.
    netlist_copy = os.path.join(args.out, "netlist.v")
    mapped = map_to_models(args.netlist, netlist_copy)
    print(f"scan_flush: {mapped} cell names mapped to the RVT models in {netlist_copy}")
    plusargs = []
    for output, _, length, invert, _ in chains:
        match = re.match(r"scan_out\[(\d+)\]", output)
        label = f"core{match.group(1)}" if match else "ring"
        plusargs += [f"+{label}_length={length}", f"+{label}_invert={invert}"]
    core_chains = sum(1 for output in outputs if output.startswith("scan_out"))
    plusargs.append(f"+core_chains={core_chains}")
    passed, _, seconds = simulate(args.simulator, "scan_flush_tb", [args.bench, netlist_copy] + args.models,
                                  plusargs, args.out, "flush", "SCAN FLUSH PASS", args.timeout, "scan_flush")
    if not passed:
        failures.append("the shift simulation failed")

    # Judge
    for failure in failures:
        print(f"scan_flush: error: {failure}")
    if failures:
        print(f"scan_flush: FAIL: {len(failures)} errors")
        return 1
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_longest_chain_flops {max(length for _, _, length, _, _ in chains)}")
    print(f"scan_flush: PASS: {len(chains)} chains, {len(on_chain)} flops, simulated in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
