#!/usr/bin/env python3
# Unused spare gate driving a net of the design

import argparse
import re
import sys

import built_files

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
SKIPPED_PINS = {"CLK", "SE", "SI"}
OTHER_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO|fakeram)")
PLAIN_NET = re.compile(r"^[A-Za-z_]\w*$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)


def main():
    parser = argparse.ArgumentParser(description="Connect the output of an unused spare gate to an input net of "
                                                 "its nearest cell, in both the DEF and the netlist.")
    parser.add_argument("def_file", help="final DEF in a copy of the project, relative path")
    parser.add_argument("netlist", help="final netlist in a copy of the project, relative path")
    parser.add_argument("--spare", default="spare_g001_nand2_0", help="unused spare gate")
    parser.add_argument("--pin", default="Y", help="its output pin")
    args = parser.parse_args()

    # Find the spare and the placed cells around it
    layout = built_files.read(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
    places = {}
    for match in COMPONENT.finditer(layout, layout.find("\nCOMPONENTS "), layout.find("\nEND COMPONENTS")):
        name, master, x, y = match.groups()
        places[name.replace("\\", "")] = (master, int(x), int(y))
    if args.spare not in places:
        sys.exit(f"fault: no placed {args.spare} in {args.def_file}")
    _, spare_x, spare_y = places[args.spare]

    # Index the drivers and loads of the netlist
    text = built_files.read(args.netlist)
    cells = {}
    drivers, loads = {}, {}
    for instance in built_files.instances(text):
        cells[instance["name"].lstrip("\\")] = instance
        for pin, (net, _, _) in instance["pins"].items():
            (drivers if pin in OUTPUT_PINS else loads).setdefault(net, []).append(instance["name"])
    spare = cells.get(args.spare)
    if spare is None:
        sys.exit(f"fault: no {args.spare} in {args.netlist}")

    # Take the nearest cell with an input net that has a cell driver and loads
    neighbours = sorted((abs(x - spare_x) + abs(y - spare_y), name) for name, (master, x, y) in places.items()
                        if not name.startswith("spare_") and not OTHER_CELL.match(master) and name in cells)
    target = None
    for distance, name in neighbours[:200]:
        for pin, (net, _, _) in sorted(cells[name]["pins"].items()):
            if pin in OUTPUT_PINS or pin in SKIPPED_PINS or not PLAIN_NET.match(net):
                continue
            if len(drivers.get(net, [])) == 1 and loads.get(net) and drivers[net][0] in cells:
                target = (name, pin, net, distance)
                break
        if target:
            break
    if target is None:
        sys.exit(f"fault: no input net with a driver and loads near {args.spare}")
    neighbour, neighbour_pin, net, distance = target

    # Move the spare's output onto that net in the netlist
    if args.pin in spare["pins"]:
        old, start, end = spare["pins"][args.pin]
        netlist_edits = [(start, end, net)]
    else:
        old = None
        close = text.rfind(")", spare["span"][0], spare["span"][1])
        netlist_edits = [(close, close, f",\n    .{args.pin}({net})")]

    # And in the DEF: off its own net, if it has one, onto the neighbour's
    nets_start = layout.find("\nNETS ")
    nets_end = layout.find("\nEND NETS", nets_start)
    member = re.compile(r" \( %s %s \)" % (re.escape(args.spare), re.escape(args.pin)))
    def_edits = [(match.start(), match.end(), "") for match in member.finditer(layout, nets_start, nets_end)]
    statement = re.compile(r"^\s*- %s(?= )" % re.escape(net), re.M).search(layout, nets_start, nets_end)
    if not statement:
        sys.exit(f"fault: no net {net} in {args.def_file}")
    def_edits.append((statement.end(), statement.end(), f" ( {args.spare} {args.pin} )"))

    built_files.write(args.netlist, built_files.edit(text, netlist_edits))
    built_files.write(args.def_file, built_files.edit(layout, def_edits))
    print(f"fault: {args.spare} {args.pin} moved from {old or 'no net'} to net {net}, driven by {drivers[net][0]} "
          f"with {len(loads[net])} loads, the {neighbour_pin} net of {neighbour} {distance / units:.3f} um away")
    return 0


if __name__ == "__main__":
    sys.exit(main())
