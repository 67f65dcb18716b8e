#!/usr/bin/env python3
# bse abstract view: M7 tracks and the M8 and M9 supply straps

import argparse
import re
import sys

SUPPLY_LAYERS = ("M8", "M9")

# The obstruction keeps one M8 and M9 pitch clear of each supply pin, so the pin is never covered.
SUPPLY_GAP = 0.080


# Read the reserved M7 track centres and the wire width from the flow's record
def read_reserved(path):
    width = None
    centres = []
    for line in open(path):
        match = re.search(r"wire width ([\d.]+) um", line)
        if match:
            width = float(match.group(1))
        elif line.strip() and not line.startswith("#"):
            centres.append(float(line))
    if width is None or len(centres) < 2:
        raise SystemExit("no reserved tracks or wire width in %s" % path)
    return width, centres


# Read the supply stripes of the layout, by net and layer, as rectangles in um
# A stripe ends flush with its last point, as the flow's supply pins on M9 show.
def read_stripes(path, layers):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise SystemExit("no SPECIALNETS in %s" % path)
    stripes = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            match = re.match(r"\s*(\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$",
                             segment)
            if not match or match.group(1) not in layers:
                continue
            layer, width, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) / 2
            if y1 == y2:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            elif x1 == x2:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                continue
            stripes.setdefault((net, layer), []).append(tuple(value / dbu for value in rect))
    return stripes


# Strips over the die's width that leave the given openings free
def strips(left, right, bottom, top, openings):
    rects = []
    position = left
    for start, end in sorted(openings):
        if start > position:
            rects.append((position, bottom, start, top))
        position = max(position, end)
    if position < right:
        rects.append((position, bottom, right, top))
    return rects


# Rectangles that cover the die less the given openings
# The die is cut into bands at every opening edge; each band is obstructed outside the openings that span it, and
# bands with the same pieces are joined.
def cover_around(die, openings):
    width, height = die
    cuts = sorted({0.0, height} | {min(max(edge, 0.0), height) for rect in openings for edge in (rect[1], rect[3])})
    rects = []
    open_pieces = {}
    for bottom, top in zip(cuts, cuts[1:]):
        spans = [(rect[0], rect[2]) for rect in openings if rect[1] <= bottom + 1e-9 and rect[3] >= top - 1e-9]
        pieces = {(rect[0], rect[2]) for rect in strips(0.0, width, bottom, top, spans)}
        for piece in list(open_pieces):
            if piece not in pieces:
                rects.append((piece[0], open_pieces.pop(piece), piece[1], bottom))
        for piece in pieces:
            open_pieces.setdefault(piece, bottom)
    for piece, bottom in open_pieces.items():
        rects.append((piece[0], bottom, piece[1], height))
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def rect_lines(rects, indent="     "):
    return ["%sRECT  %.3f %.3f %.3f %.3f ;\n" % (indent, *rect) for rect in rects]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract LEF written by the flow, every layer obstructed")
    parser.add_argument("--reserved", required=True, help="reserved M7 tracks written by the flow")
    parser.add_argument("--def", dest="layout", help="final DEF, for the M8 supply straps; without it M8 has no pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = open(args.lef).readlines()
    width, centres = read_reserved(args.reserved)
    pitch = (centres[1] - centres[0]) / 3

    # Find the die, the supply pins and the obstruction of each layer
    die = None
    supply = {}
    port_end = {}
    pin = use = layer = None
    obs_start = obs_layers = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            die = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use = words[1], None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if obs_start is not None:
                obs_layers.setdefault(layer, []).append(index)
        elif words[0] == "RECT" and pin and use in ("POWER", "GROUND") and layer in SUPPLY_LAYERS:
            supply.setdefault((pin, layer), []).append(tuple(float(value) for value in words[1:5]))
        elif words == ["END"] and pin and use in ("POWER", "GROUND") and pin not in port_end:
            port_end[pin] = index
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            obs_start, obs_layers = index, {}
    if die is None or obs_start is None:
        raise SystemExit("no SIZE or OBS in %s" % args.lef)
    for name in ("M7",) + SUPPLY_LAYERS:
        if name not in obs_layers:
            raise SystemExit("no %s obstruction in %s" % (name, args.lef))
    nets = sorted({net for net, layer in supply})
    if not nets or any((net, "M9") not in supply for net in nets):
        raise SystemExit("no supply pins on M9 in %s" % args.lef)

    # Add the M8 straps of each supply net to its pin
    added = {}
    if args.layout:
        stripes = read_stripes(args.layout, ("M8",))
        for net in nets:
            if (net, "M8") in supply:
                raise SystemExit("%s already has M8 pin shapes in %s" % (net, args.lef))
            added[net] = sorted(stripes.get((net, "M8"), []), key=lambda rect: (rect[1], rect[0]))
            if not added[net]:
                raise SystemExit("no M8 stripes of %s in %s" % (net, args.layout))
            supply[(net, "M8")] = added[net]

    # Leave each reserved M7 track open, with a wire's spacing on either side
    # A wire on a reserved track then keeps the layer's spacing (pitch less width) to the obstruction.
    half_opening = pitch - width / 2
    m7 = strips(0.0, die[0], 0.0, die[1], [(centre - half_opening, centre + half_opening) for centre in centres])

    # Obstruct M8 and M9 outside their supply pins
    replacements = {"M7": m7}
    for name in SUPPLY_LAYERS:
        openings = [(left - SUPPLY_GAP, bottom - SUPPLY_GAP, right + SUPPLY_GAP, top + SUPPLY_GAP)
                    for (net, layer), rects in supply.items() if layer == name for left, bottom, right, top in rects]
        replacements[name] = cover_around(die, openings) if openings else [(0.0, 0.0, die[0], die[1])]

    # Write the pins with their M8 shapes, and the obstructions of the three layers
    output = []
    skip = False
    for index, line in enumerate(lines):
        words = line.split()
        for net, end in port_end.items():
            if index == end and added.get(net):
                output.append("      LAYER M8 ;\n")
                output += rect_lines(added[net], "        ")
        if index > obs_start and words and words[0] == "LAYER":
            skip = words[1] in replacements
            output.append(line)
            if skip:
                output += rect_lines(replacements[words[1]])
            continue
        if skip and words and words[0] in ("RECT", "POLYGON"):
            continue
        if words and words[0] == "END":
            skip = False
        output.append(line)
    with open(args.out, "w") as lef:
        lef.writelines(output)
    print("abstract %s: M7 obstructed in %d strips around %d open reserved tracks" % (args.out, len(m7), len(centres)))
    for name in SUPPLY_LAYERS:
        counts = ", ".join("%s %d" % (net, len(supply.get((net, name), []))) for net in nets)
        print("abstract %s: %s supply pins %s, obstructed in %d rectangles around them" % (
            args.out, name, counts if any((net, name) in supply for net in nets) else "none (no DEF given)",
            len(replacements[name])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
