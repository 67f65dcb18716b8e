#!/usr/bin/env python3
# Register that keeps an unknown value through reset

import argparse
import re
import sys

import built_files

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFFHQN|SDFH)")


def main():
    parser = argparse.ArgumentParser(description="Feed the register behind an output port from its own output, "
                                                 "so that its reset logic no longer reaches it.")
    parser.add_argument("netlist", help="netlist in a copy of the project, relative path")
    parser.add_argument("--port", default="idx_valid", help="output port whose register loses its reset")
    args = parser.parse_args()

    # Index the driver of every net
    text = built_files.read(args.netlist)
    drivers = {}
    for instance in built_files.instances(text):
        for pin in ("Y", "QN"):
            if pin in instance["pins"]:
                drivers[instance["pins"][pin][0]] = instance

    # Follow the port back through buffers and inverters to its register
    net = args.port
    flop = None
    for _ in range(100):
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"fault: net {net} on the way from {args.port} has no cell driver")
        if FLOP.match(driver["cell"]):
            flop = driver
            break
        if not (BUFFER.match(driver["cell"]) or INVERTER.match(driver["cell"])):
            sys.exit(f"fault: {args.port} is driven through {driver['cell']} {driver['name']}, not from a register")
        net = driver["pins"]["A"][0]
    if flop is None or "D" not in flop["pins"]:
        sys.exit(f"fault: no register found behind {args.port}")

    # Take its D input from its own output instead of the reset and load logic
    old, start, end = flop["pins"]["D"]
    output = flop["pins"]["QN"][0]
    built_files.write(args.netlist, built_files.edit(text, [(start, end, output)]))
    print(f"fault: D of {flop['name']} ({flop['cell']}), the register behind {args.port}, moved from net {old} "
          f"to its own output {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
