#!/usr/bin/env python3
# bse layout picture

import argparse
import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

# Units in the order of the data flow, as the legend lists them, with their colours
UNITS = [
    ("query buffer", (23, 190, 207)),
    ("lanes", (31, 119, 180)),
    ("reduction tree", (214, 39, 40)),
    ("accumulator", (255, 127, 14)),
    ("scorer control", (140, 86, 75)),
    ("estimate store", (44, 160, 44)),
    ("softmax", (148, 103, 189)),
    ("sorter", (230, 194, 0)),
    ("threshold", (227, 119, 194)),
    ("ring", (110, 110, 0)),
    ("spare cells", (0, 0, 0)),
]
INSERTED = ("inserted cells", (190, 190, 190))
SRAM_COLOUR = (70, 70, 70)
SRAM_EDGE = (200, 200, 200)
SRAM_NAMES = ["a, b query SRAM", "e estimate SRAM", "s sorter SRAM"]

# Instance name patterns of each unit, tried in this order
# The cluster's carry-save registers and their gate belong to the reduction tree; its combinational part
# has no instance names of its own in the flat netlist.
UNIT_PATTERNS = [
    (r"u_scorer\.gen_cluster\[\d+\]\.u_cluster\.(gen_lane|u_icg_key|u_icg_product|u_icg_aligned)", "lanes"),
    (r"u_scorer\.(u_tree_center|gen_cluster\[\d+\]\.u_cluster)\.", "reduction tree"),
    (r"u_scorer\.u_acc\.", "accumulator"),
    (r"u_scorer\.", "scorer control"),
    (r"u_qbuf\.", "query buffer"),
    (r"u_estore\.", "estimate store"),
    (r"u_softmax\.", "softmax"),
    (r"u_sorter\.", "sorter"),
    (r"u_thresh\.", "threshold"),
    (r"u_(ring|cfg|ring_rst_sync)\.", "ring"),
    (r"spare_g\d+_", "spare cells"),
]
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
SKIPPED_PINS = {"SE", "SI", "clk"}

# Picture geometry in pixels, and the fonts of the viewer by number
MARGIN = 4
LEGEND_COLUMNS = 2
LEGEND_ROW = 13
SWATCH = 9
LEGEND_FONT = 0
SRAM_FONT = 2

# Cells that cover this fraction of a pixel or more give it their full colour
# Each pixel averages the areas of the pixels around it, out to this many, so that a unit reads as a region
# rather than as single cells.
FULL_DENSITY = 0.35
SMOOTHING = 1


# Read cell sizes, classes and pin directions from the LEF files
def read_lefs(paths):
    sizes, classes, directions, clock_pins = {}, {}, {}, set()
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "USE" and pin and words[1] == "CLOCK":
                clock_pins.add((macro, pin))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes, directions, clock_pins


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Read the die, the placed components and the connections of every net, skipping the wires
def read_def(path):
    design = {"components": {}, "nets": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(value) for value in (words[2], words[3], words[6], words[7]))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            statement += words
            if words[-1] != ";":
                continue
            place = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
            if place:
                index = place[0]
                design["components"][unescape(statement[1])] = (
                    statement[2], int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            statement = []
        else:
            # Connections come before the first option of a net
            if words[0] == "-":
                statement = [unescape(words[1]), [], True]
                design["nets"].append(statement)
                words = words[2:]
            if statement and statement[2]:
                if "+" in words:
                    words = words[:words.index("+")]
                    statement[2] = False
                for index in range(len(words) - 3):
                    if words[index] == "(" and words[index + 3] == ")" and words[index + 1] != "PIN":
                        statement[1].append((unescape(words[index + 1]), words[index + 2]))
                if words and words[-1] == ";":
                    statement[2] = False
    for net in design["nets"]:
        del net[2]
    return design


# Name the unit of each instance from its name, or mark it for the search through its connections
def classify(components, classes):
    patterns = [(re.compile(pattern), unit) for pattern, unit in UNIT_PATTERNS]
    kinds, srams = {}, {}
    for name, (master, x, y, orient) in components.items():
        unit = next((unit for pattern, unit in patterns if pattern.match(name)), None)
        if classes.get(master) == "BLOCK":
            match = re.search(r"u_sram_(\w+)\.", name)
            srams[name] = match.group(1) if match else name
        if unit:
            kinds[name] = ("unit", unit)
        elif SYNTHESIS_NAME.match(name):
            kinds[name] = ("synthesis", None)
        elif FILL_MASTER.match(master):
            kinds[name] = ("fill", None)
        else:
            kinds[name] = ("flow", None)
    return kinds, srams


# Give each synthesis cell without a unit name the unit of the cells that its outputs drive
# The search runs backwards from the named cells, level by level, through cells of either kind, and a cell
# takes the unit of most of the pins that reach it at the first level that reaches it. Cells that drive
# only ports take the unit of most of their drivers. Clock and scan pins are not followed.
def propagate(design, kinds, directions, clock_pins):
    components = design["components"]
    driver_of_net, inputs_of = {}, collections.defaultdict(list)
    for index, (name, connections) in enumerate(design["nets"]):
        for instance, pin in connections:
            if instance not in components:
                continue
            master = components[instance][0]
            direction = directions.get((master, pin))
            if direction == "OUTPUT":
                driver_of_net[index] = instance
            elif direction == "INPUT" and pin not in SKIPPED_PINS and (master, pin) not in clock_pins:
                inputs_of[instance].append(index)
    drivers_of = {instance: [driver_of_net[index] for index in nets if index in driver_of_net]
                  for instance, nets in inputs_of.items()}
    labels = {name: kind[1] for name, kind in kinds.items() if kind[0] == "unit"}
    order = {unit: position for position, (unit, colour) in enumerate(UNITS)}

    def majority(votes):
        return min(votes.items(), key=lambda item: (-item[1], order[item[0]]))[0]

    frontier = list(labels)
    levels = 0
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for instance in frontier:
            for driver in drivers_of.get(instance, []):
                if driver not in labels and kinds[driver][0] in ("synthesis", "flow"):
                    votes[driver][labels[instance]] += 1
        for driver, counter in votes.items():
            labels[driver] = majority(counter)
        frontier = list(votes)
        levels += 1 if frontier else 0
    backward = sum(1 for name in labels if kinds[name][0] == "synthesis")

    # Label what is left from its drivers
    changed = True
    while changed:
        changed = False
        for instance, drivers in drivers_of.items():
            if instance in labels or kinds[instance][0] != "synthesis":
                continue
            counter = collections.Counter(labels[driver] for driver in drivers if driver in labels)
            if counter:
                labels[instance] = majority(counter)
                changed = True
    forward = sum(1 for name in labels if kinds[name][0] == "synthesis") - backward
    return labels, levels, backward, forward


# Average each pixel with its neighbours in a square
def smooth(areas):
    size = 2 * SMOOTHING + 1
    padded = numpy.pad(areas, [(0, 0)] * (areas.ndim - 2) + [(SMOOTHING, SMOOTHING)] * 2, mode="edge")
    rows, columns = areas.shape[-2:]
    total = sum(padded[..., dy:dy + rows, dx:dx + columns] for dy in range(size) for dx in range(size))
    return total / float(size * size)


# Render each string in the viewer's own screen font and crop its ink, 1 where a pixel is drawn
# The viewer marks the origin of a text with a dot two pixels left of the first glyph, which is cleared.
def text_stamps(strings, font):
    band = 40
    width, height = 12 + 16 * max(len(string) for string in strings), band * len(strings)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TEXT")
    layer = layout.layer(1, 0)
    for index, string in enumerate(strings):
        text = db.DText(string, db.DTrans(db.DPoint(4, height - band * index - band / 2)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer).insert(text)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-font-size", str(font))
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    properties = view.begin_layers().current()
    properties.frame_color = 0x000000
    properties.fill_color = 0x000000
    view.set_layer_properties(view.begin_layers(), properties)
    pixels = view.get_pixels_with_options(width, height, 0, 1, 0.0, db.DBox(0, 0, width, height))
    ink = numpy.array([[pixels.pixel(column, row) & 0xFFFFFF != 0xFFFFFF for column in range(width)]
                       for row in range(height)], dtype=float)
    ink[:, :6] = 0
    # Crop every string to the same rows, so that all share one baseline
    parts = [ink[band * index:band * (index + 1)] for index in range(len(strings))]
    rows = numpy.nonzero(sum(parts).sum(axis=1))[0]
    stamps = {}
    for string, part in zip(strings, parts):
        columns = numpy.nonzero(part.sum(axis=0))[0]
        if not len(columns):
            sys.exit("the viewer drew no text for %r" % string)
        stamps[string] = part[rows.min():rows.max() + 1, columns.min():columns.max() + 1]
    return stamps


# Draw a stamp into the picture in one colour, at its left edge or centred, and centred in height
def draw_text(image, stamp, x, y, colour, centred):
    height, width = stamp.shape
    left = int(round(x - width / 2.0)) if centred else int(x)
    top = int(round(y - height / 2.0))
    target = image[top:top + height, left:left + width]
    if target.shape[:2] != stamp.shape:
        sys.exit("text at %d, %d runs off the picture" % (left, top))
    target += stamp[:, :, None] * (numpy.array(colour, dtype=float) - target)


# Write an RGB picture as PNG
def write_png(path, image):
    data = numpy.clip(image + 0.5, 0, 255).astype(numpy.uint8)
    height, width = data.shape[:2]
    raw = b"".join(b"\x00" + data[row].tobytes() for row in range(height))
    chunk = lambda kind, body: struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--platform", required=True, help="kit platform folder")
    parser.add_argument("--out", required=True, help="PNG file to write")
    parser.add_argument("--width", type=int, default=300, help="picture width in pixels")
    args = parser.parse_args()

    # Read the cell views of the kit and the SRAMs
    lef_dir = os.path.join(args.platform, "lef")
    lef_files = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lef_files += [os.path.join(lef_dir, name) for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef")]
    for path in lef_files:
        if not os.path.isfile(path):
            sys.exit("missing LEF %s" % path)
    sizes, classes, directions, clock_pins = read_lefs(lef_files)

    # Read the layout
    print("reading %s" % args.def_file, flush=True)
    design = read_def(args.def_file)
    components = design["components"]
    missing = sorted({master for master, x, y, orient in components.values() if master not in sizes})
    if missing:
        sys.exit("no LEF view of %s" % ", ".join(missing))
    kinds, srams = classify(components, classes)
    if len(srams) != 8:
        sys.exit("found %d SRAMs, expected 8" % len(srams))
    print("read %d placed instances and %d nets" % (len(components), len(design["nets"])), flush=True)

    # Find the unit of every synthesis cell
    labels, levels, backward, forward = propagate(design, kinds, directions, clock_pins)
    synthesis = sum(1 for kind in kinds.values() if kind[0] == "synthesis")
    print("synthesis cells without a unit name: %d, %d placed by the cells they drive (%d levels), %d by their "
          "drivers, %d left in the inserted colour" % (synthesis, backward, levels, forward,
                                                    synthesis - backward - forward), flush=True)

    # Size the picture: the die across the width, the legend below it
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    die_width = args.width - 2 * MARGIN
    pitch = -(-(x1 - x0) // die_width)
    die_width = -(-(x1 - x0) // pitch)
    die_height = -(-(y1 - y0) // pitch)
    colours = UNITS + [INSERTED]
    entries = [(name, colour) for name, colour in colours] + [(name, SRAM_COLOUR) for name in SRAM_NAMES]
    legend_rows = -(-len(entries) // LEGEND_COLUMNS)
    legend_top = 2 * MARGIN + die_height + 2
    width, height = args.width, legend_top + legend_rows * LEGEND_ROW + MARGIN
    print("picture %d x %d pixels, %.3f um a pixel" % (width, height, pitch / dbu), flush=True)

    # Collect the cell outlines of each colour
    regions = collections.defaultdict(db.Region)
    counts = collections.Counter()
    for name, (master, x, y, orient) in components.items():
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = db.Box(x, y, x + round(cell_width * dbu), y + round(cell_height * dbu))
        kind = kinds[name][0]
        if name in srams:
            colour = "sram"
        elif kind == "fill":
            colour = "fill"
        elif kind == "unit" or (kind == "synthesis" and name in labels):
            colour = labels[name]
        else:
            colour = INSERTED[0]
        regions[colour].insert(box)
        counts[colour] += 1
    print("cells by colour: %s" % ", ".join("%s %d" % (colour, counts[colour]) for colour in
                                             [unit for unit, rgb in colours] + ["fill", "sram"]))

    # Measure the area of each colour in every pixel, as a fraction of the pixel
    def coverage(region):
        values = region.rasterize(db.Point(x0, y0), db.Vector(pitch, pitch), die_width, die_height)
        return numpy.array(values)[::-1] / float(pitch * pitch)

    areas = numpy.stack([coverage(regions[name]) for name, rgb in colours])
    areas = smooth(areas)
    rgb = numpy.array([rgb for name, rgb in colours], dtype=float)

    # Mix the colours in each pixel by area, fading towards the background where few cells stand
    # Fill cells of a final layout take the inserted colour below every other cell, so that they show only
    # where the logic is sparse.
    total = areas.sum(axis=0)
    mix = numpy.einsum("kyx,kc->yxc", areas, rgb) / numpy.maximum(total, 1e-9)[:, :, None]
    strength = numpy.minimum(1.0, total / FULL_DENSITY)[:, :, None]
    fill = numpy.minimum(1.0, smooth(coverage(regions["fill"])) / FULL_DENSITY)[:, :, None]
    ground = 255.0 + fill * (numpy.array(INSERTED[1], dtype=float) - 255.0)
    die = ground + strength * (mix - ground)
    sram = coverage(regions["sram"])[:, :, None]
    die = die + sram * (numpy.array(SRAM_COLOUR, dtype=float) - die)

    # Place the die and its outline
    image = numpy.full((height, width, 3), 255.0)
    image[MARGIN:MARGIN + die_height, MARGIN:MARGIN + die_width] = die
    image[MARGIN - 1, MARGIN - 1:MARGIN + die_width + 1] = 0
    image[MARGIN + die_height, MARGIN - 1:MARGIN + die_width + 1] = 0
    image[MARGIN - 1:MARGIN + die_height + 1, MARGIN - 1] = 0
    image[MARGIN - 1:MARGIN + die_height + 1, MARGIN + die_width] = 0

    # Outline each SRAM, since stacked ones abut, and label it at its centre
    stamps = text_stamps(sorted(set(srams.values())), SRAM_FONT)
    for name, label in sorted(srams.items()):
        master, x, y, orient = components[name]
        cell_width, cell_height = sizes[master]
        left = MARGIN + int(round((x - x0) / pitch))
        right = MARGIN + int(round((x - x0 + cell_width * dbu) / pitch)) - 1
        top = MARGIN + die_height - int(round((y - y0 + cell_height * dbu) / pitch))
        bottom = MARGIN + die_height - int(round((y - y0) / pitch)) - 1
        image[top, left:right + 1] = image[bottom, left:right + 1] = SRAM_EDGE
        image[top:bottom + 1, left] = image[top:bottom + 1, right] = SRAM_EDGE
        draw_text(image, stamps[label], (left + right + 1) / 2.0, (top + bottom + 1) / 2.0, (255, 255, 255), True)

    # Draw the legend in columns: a swatch and a name for each colour
    stamps = text_stamps([name for name, colour in entries], LEGEND_FONT)
    column_width = (width - 2 * MARGIN) // LEGEND_COLUMNS
    for index, (name, colour) in enumerate(entries):
        left = MARGIN + column_width * (index // legend_rows)
        row_y = legend_top + LEGEND_ROW * (index % legend_rows) + LEGEND_ROW // 2
        image[row_y - SWATCH // 2:row_y - SWATCH // 2 + SWATCH, left:left + SWATCH] = colour
        if left + SWATCH + 4 + stamps[name].shape[1] > left + column_width:
            sys.exit("legend name %r is wider than its column" % name)
        draw_text(image, stamps[name], left + SWATCH + 4, row_y, (0, 0, 0), False)

    write_png(args.out, image)
    print("wrote %s" % args.out)


if __name__ == "__main__":
    main()
