#!/usr/bin/env python3
# bse reserved M7 tracks in the abstract

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Checks, finish  # noqa: E402

RESERVED_PERIOD = 3


# Read the pitch, width and spacing of one layer from the technology LEF
def layer_rules(path, name):
    rules = {}
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif layer == name and words[0] in ("PITCH", "WIDTH", "SPACING") and words[0] not in rules:
            rules[words[0]] = float(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return rules


# Read the die and the shapes of one layer in the abstract: obstructions and pins apart
def abstract_shapes(path, name):
    die = None
    obstructions, pins = [], []
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            die = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == name:
            (obstructions if in_obs else pins).append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
    return die, obstructions, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--reserved", required=True, help="reserved M7 tracks written by the flow")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    args = parser.parse_args()
    checks = Checks()
    print("reading %s" % args.lef, flush=True)
    rules = layer_rules(os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef"), "M7")
    if not {"PITCH", "WIDTH", "SPACING"} <= set(rules):
        checks.result("M7 rules", False, "no pitch, width or spacing of M7 in the technology LEF")
        return finish(checks)
    pitch, width, spacing = rules["PITCH"], rules["WIDTH"], rules["SPACING"]
    reserved = [float(line) for line in open(args.reserved) if line.strip() and not line.startswith("#")]
    die, obstructions, pins = abstract_shapes(args.lef, "M7")
    if die is None or not reserved:
        checks.result("abstract and reservation", False, "no SIZE in the abstract or no reserved tracks")
        return finish(checks)

    # Every third track from the first one
    # A track counts only where its wire fits inside the die, as in the flow's track grid.
    first = reserved[0]
    tracks = [first + index * pitch for index in range(int((die[0] - width / 2 - first) / pitch + 1e-6) + 1)]
    expected = tracks[::RESERVED_PERIOD]
    checks.result("reserved tracks every third", len(expected) == len(reserved) and
                  all(abs(a - b) < 1e-4 for a, b in zip(expected, reserved)),
                  "%d of %d tracks reserved, first at x = %.3f um, pitch %.3f um" % (
                      len(reserved), len(tracks), first, pitch))

    # A reserved track is open when no M7 shape comes within the layer's spacing of a wire on it
    def overlaps(shape, left, right):
        return shape[0] < right - 1e-6 and shape[2] > left + 1e-6

    blocked = [x for x in reserved
               if any(overlaps(shape, x - width / 2 - spacing, x + width / 2 + spacing) for shape in obstructions + pins)]
    checks.result("reserved tracks open", not blocked, "%d reserved tracks, %d blocked%s" % (
        len(reserved), len(blocked), (", first at x = %.3f um" % blocked[0]) if blocked else ""))

    # Every other track is obstructed over the whole height of the die
    def covered(x):
        return any(shape[0] <= x - width / 2 + 1e-6 and shape[2] >= x + width / 2 - 1e-6 and
                   shape[1] <= 1e-6 and shape[3] >= die[1] - 1e-6 for shape in obstructions)

    used = [x for index, x in enumerate(tracks) if index % RESERVED_PERIOD]
    open_tracks = [x for x in used if not covered(x)]
    checks.result("used tracks obstructed", not open_tracks, "%d tracks of the block, %d left open%s" % (
        len(used), len(open_tracks), (", first at x = %.3f um" % open_tracks[0]) if open_tracks else ""))
    return finish(checks)


if __name__ == "__main__":
    sys.exit(main())
