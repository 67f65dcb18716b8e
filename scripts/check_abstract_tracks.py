#!/usr/bin/env python3
# bse abstract: reserved M7 tracks, pins and supply straps

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from abstract_lef import SUPPLY_GAP, SUPPLY_LAYERS, read_stripes  # noqa: E402
from check_floorplan import Checks, finish, read_def  # noqa: E402

RESERVED_PERIOD = 3

# Pin edges of each interface, from the specification's floorplan
EDGES = (("west", r"^(key_|qry_|clk$|rst_n$)"), ("east", r"^idx_"), ("south", r"^(ring_|scan_)"))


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



# Read every pin of the abstract: use, and its shapes by layer
def abstract_pins(path):
    pins = {}
    pin = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(round(float(value), 3) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return pins


# Read the signal pins of the layout as shapes in um, placed by their orientation
def layout_pins(design):
    dbu = design["dbu"]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    pins = {}
    for statement in design["sections"]["PINS"]:
        if "+ SPECIAL" in statement:
            continue
        name = statement.split()[1]
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not shape or not place:
            pins[name] = None
            continue
        x, y = int(place.group(1)), int(place.group(2))
        corners = [turn[place.group(3)](int(shape.group(2 + 2 * i)), int(shape.group(3 + 2 * i))) for i in (0, 1)]
        xs, ys = [x + a for a, b in corners], [y + b for a, b in corners]
        pins[name] = (shape.group(1), tuple(round(value / dbu, 3) for value in (min(xs), min(ys), max(xs), max(ys))))
    return pins


# Area of the union of rectangles, by bands between their edges
def union_area(rects):
    cuts = sorted({edge for rect in rects for edge in (rect[1], rect[3])})
    area = 0.0
    for bottom, top in zip(cuts, cuts[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= bottom + 1e-9 and rect[3] >= top - 1e-9)
        covered, reach = 0.0, None
        for left, right in spans:
            if reach is None or left > reach:
                covered += right - left
                reach = right
            elif right > reach:
                covered += right - reach
                reach = right
        area += covered * (top - bottom)
    return area


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--reserved", required=True, help="reserved M7 tracks written by the flow")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the pins and supply straps")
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

    # Signal pins: those of the layout, on their layers, each on the edge of its interface
    print("reading %s" % args.layout, flush=True)
    design = read_def(args.layout)
    placed = layout_pins(design)
    pins = abstract_pins(args.lef)
    signals = {name: pin["shapes"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    faults = []
    for name in sorted(set(placed) | set(signals)):
        if placed.get(name) is None or name not in signals:
            faults.append("%s only in the %s" % (name, "abstract" if name in signals else "layout"))
        elif signals[name] != [placed[name]]:
            faults.append("%s at %s in the abstract, %s in the layout" % (name, signals[name], placed[name]))
    checks.result("signal pins as laid out", not faults, "%d pins in the abstract, %d in the layout, %d differ%s" % (
        len(signals), len(placed), len(faults), (", first: " + faults[0]) if faults else ""))

    touching = {"west": lambda rect: rect[0] <= 1e-6, "east": lambda rect: rect[2] >= die[0] - 1e-6,
                "south": lambda rect: rect[1] <= 1e-6}
    faults = []
    counts = {}
    for name, shapes in sorted(signals.items()):
        edge = next((edge for edge, pattern in EDGES if re.search(pattern, name)), None)
        counts[edge] = counts.get(edge, 0) + 1
        if edge is None:
            faults.append("%s belongs to no interface" % name)
        elif not shapes or not all(touching[edge](rect) for layer, rect in shapes):
            faults.append("%s not on the %s edge" % (name, edge))
    checks.result("signal pin edges", not faults, "%s%s" % (
        ", ".join("%d %s" % (count, edge) for edge, count in sorted(counts.items(), key=str)),
        (", %d faults, first: %s" % (len(faults), faults[0])) if faults else ""))

    # Supply pins: every M8 and M9 strap of the layout, clear of the obstruction, and nothing else open
    stripes = read_stripes(args.layout, SUPPLY_LAYERS)
    supply = {name: pin["shapes"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for layer in SUPPLY_LAYERS:
        faults = []
        summary = []
        for net in sorted(supply):
            have = sorted(rect for shape_layer, rect in supply[net] if shape_layer == layer)
            want = sorted(tuple(round(value, 3) for value in rect) for rect in stripes.get((net, layer), []))
            summary.append("%s %d of %d" % (net, len(have), len(want)))
            if not want or have != want:
                faults.append("%s: %d pin shapes for %d straps" % (net, len(have), len(want)))
        checks.result("%s supply straps as pins" % layer, bool(supply) and not faults, "%s%s" % (
            ", ".join(summary) or "no supply pins", (", first fault: " + faults[0]) if faults else ""))

        _, obstructions, _ = abstract_shapes(args.lef, layer)
        shapes = [rect for net in supply for shape_layer, rect in supply[net] if shape_layer == layer]
        covered = [(net, rect) for net in supply for shape_layer, rect in supply[net] if shape_layer == layer
                   if any(overlap(rect, obstruction) for obstruction in obstructions)]
        gaps = sum(2 * SUPPLY_GAP * (rect[2] - rect[0] + rect[3] - rect[1]) + 4 * SUPPLY_GAP ** 2 for rect in shapes)
        open_area = die[0] * die[1] - union_area(obstructions + shapes)
        ok = bool(shapes) and not covered and open_area <= gaps + 1e-3
        checks.result("%s pins open, rest obstructed" % layer, ok,
                      "%d pin shapes, %d under an obstruction, %.1f um2 neither pin nor obstruction (the %.3f um "
                      "clearance around the pins allows %.1f um2)" % (len(shapes), len(covered), open_area,
                                                                       SUPPLY_GAP, gaps))
    return finish(checks)


if __name__ == "__main__":
    sys.exit(main())
