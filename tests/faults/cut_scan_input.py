#!/usr/bin/env python3
# Cut scan input of one chain

import argparse
import re
import sys

import built_files

BUFFER = re.compile(r"^(BUF|HB)")
SCAN_FLOP = re.compile(r"^SDFH")


def main():
    parser = argparse.ArgumentParser(description="Disconnect the SI pin of the first flop of one scan chain.")
    parser.add_argument("netlist", help="stitched netlist in a copy of the project, relative path")
    parser.add_argument("--chain", type=int, default=5, help="core chain, by its scan_in bit")
    args = parser.parse_args()
    port = f"scan_in[{args.chain}]"

    # Index the loads of every net
    text = built_files.read(args.netlist)
    loads = {}
    for instance in built_files.instances(text):
        for pin, (net, _, _) in instance["pins"].items():
            loads.setdefault(net, []).append((instance, pin))

    # Follow the scan input through its buffers to the first flop
    net = port
    first = None
    for _ in range(100):
        targets = loads.get(net, [])
        flops = [(instance, pin) for instance, pin in targets if SCAN_FLOP.match(instance["cell"]) and pin == "SI"]
        buffers = [instance for instance, pin in targets if BUFFER.match(instance["cell"]) and pin == "A"]
        if flops:
            first = flops[0][0]
            break
        if len(buffers) != 1 or "Y" not in buffers[0]["pins"]:
            sys.exit(f"fault: {port} reaches {len(targets)} pins at net {net}, none of them a scan input")
        net = buffers[0]["pins"]["Y"][0]
    if first is None:
        sys.exit(f"fault: no scan flop found behind {port}")

    # Leave its SI pin unconnected
    _, start, end = first["pins"]["SI"]
    built_files.write(args.netlist, built_files.edit(text, [(start, end, "")]))
    print(f"fault: SI of {first['name']}, the first flop of the chain from {port}, cut from net {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
