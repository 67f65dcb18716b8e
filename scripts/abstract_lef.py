#!/usr/bin/env python3
# bse abstract view: M7 and M9 obstructions

import argparse
import re
import sys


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


def rect_lines(rects):
    return ["     RECT  %.3f %.3f %.3f %.3f ;\n" % rect for rect in rects]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract LEF written by the flow, every layer obstructed")
    parser.add_argument("--reserved", required=True, help="reserved M7 tracks written by the flow")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = open(args.lef).readlines()
    width, centres = read_reserved(args.reserved)
    pitch = (centres[1] - centres[0]) / 3

    # Find the die, the M9 supply pins and the obstruction of each layer
    die = None
    supply = []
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
        elif words[0] == "RECT" and pin and use in ("POWER", "GROUND") and layer == "M9":
            supply.append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            obs_start, obs_layers = index, {}
    if die is None or obs_start is None:
        raise SystemExit("no SIZE or OBS in %s" % args.lef)
    for name in ("M7", "M9"):
        if name not in obs_layers:
            raise SystemExit("no %s obstruction in %s" % (name, args.lef))
    if not supply:
        raise SystemExit("no supply pins on M9 in %s" % args.lef)

    # Leave each reserved M7 track open, with a wire's spacing on either side
    # A wire on a reserved track then keeps the layer's spacing (pitch less width) to the obstruction.
    half_opening = pitch - width / 2
    m7 = strips(0.0, die[0], 0.0, die[1], [(centre - half_opening, centre + half_opening) for centre in centres])

    # Leave the M9 supply pins clear, a strap's spacing from the obstruction
    gap = 2 * width
    m9 = strips(0.0, die[0], 0.0, die[1], [(left - gap, right + gap) for left, bottom, right, top in supply])

    # Replace the rectangles of the two layers
    replacements = {"M7": m7, "M9": m9}
    output = []
    skip = False
    for index, line in enumerate(lines):
        words = line.split()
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
    print("abstract %s: M7 obstructed in %d strips around %d open reserved tracks, M9 in %d strips around %d "
          "supply straps" % (args.out, len(m7), len(centres), len(m9), len(supply)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
