#!/usr/bin/env python3
# bse ECO wiring picture
#
# Draws the neighbourhood of a metal-only ECO from its patched, routed DEF: a window around the used spares and
# every pin of the touched nets, with the placed cells as outlines (the used spares and the cells on the
# touched nets filled, other spares in black) and the wires and vias of the touched nets, one colour a metal
# layer. Wires of other nets are left out. It reads the patched DEF, the lists of touched nets and used spares
# written by the ECO stage, and the kit's technology and cell LEFs, and prints the routed length of each touched
# net on each layer. It is a picture only and checks nothing: it stops only where it cannot draw what it was
# given (a touched net or used spare missing, a net of two or more pins without wires, or wiring it cannot read).

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import numpy

from layout_picture import draw_text, text_stamps, unescape, write_png

# Metal layers, lowest first, with their colours
LAYER_COLOURS = [
    ("M1", (31, 119, 180)),
    ("M2", (214, 39, 40)),
    ("M3", (44, 160, 44)),
    ("M4", (255, 127, 14)),
    ("M5", (148, 103, 189)),
    ("M6", (23, 190, 207)),
    ("M7", (227, 0, 140)),
]
VIA_COLOUR = (0, 0, 0)
USED_SPARE = ("used spare", (255, 214, 0))
TOUCHED_CELL = ("cell on a touched net", (190, 190, 190))
OTHER_SPARE = ("other spare", (0, 0, 0))
PLACED_CELL = ("placed cell", (205, 205, 205))
FILL_EDGE = (240, 240, 240)
CELL_EDGE = (120, 120, 120)
INSET_EDGE = (90, 90, 90)
FILL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE_NAME = re.compile(r"^spare_g\d+_")

# Picture geometry in pixels
MARGIN = 4
LEGEND_COLUMNS = 4
LEGEND_ROW = 13
SWATCH = 9
LEGEND_FONT = 0
WIRE_PIXELS = 2
VIA_PIXELS = 4
SCALE_STEPS = (0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 50)

# Margin of the close view around the used spares, um
INSET_MARGIN = 0.8

# DEF orientations as klayout rotations in quarter turns, after a mirror at the x axis where flagged
ORIENTATIONS = {"N": (0, False), "S": (2, False), "E": (1, False), "W": (3, False),
                "FN": (2, True), "FS": (0, True), "FE": (1, True), "FW": (3, True)}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "XTALK",
               "PROPERTY", "NONDEFAULTRULE"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print("eco_picture: FAIL: %s" % message, file=sys.stderr)
    sys.exit(1)


def lef_lines(path):
    """Words of each line of a LEF file, comments and quoted property text left out."""
    quoted = False
    for line in open(path):
        line = line.split("#", 1)[0]
        if quoted or '"' in line:
            inside = line.count('"') % 2 == 1
            if quoted:
                quoted = not inside
                continue
            quoted = inside
            line = line.split('"', 1)[0]
        words = line.split()
        if words:
            yield words


# Read the routing layers, their widths and the fixed vias of the technology LEF
def read_tech_lef(path, dbu):
    routing, widths, vias = [], {}, {}
    layer = via = None
    via_layer = None
    properties = False
    for words in lef_lines(path):
        if properties or words[0] == "PROPERTYDEFINITIONS":
            properties = words != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "LAYER" and len(words) == 2 and via is None and layer is None:
            layer = words[1]
        elif layer is not None:
            if words[0] == "TYPE" and words[1] == "ROUTING" and layer not in routing:
                routing.append(layer)
            elif words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
                widths[layer] = round(float(words[1]) * dbu)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
        elif words[0] == "VIA" and len(words) > 1:
            via, via_layer = words[1], None
            vias[via] = []
        elif via is not None:
            if words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                values = [round(float(value) * dbu) for value in words[1:5]]
                vias[via].append((via_layer, tuple(values)))
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return routing, {name: width for name, width in widths.items() if name in routing}, vias


# Read cell sizes and the shapes of every pin from the cell LEFs
def read_cell_lefs(paths, dbu):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        blocked = False
        for words in lef_lines(path):
            if words[0] == "MACRO":
                macro, pin, blocked = words[1], None, False
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                sizes[macro] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "PIN":
                pin = words[1]
                pins[(macro, pin)] = db.Box()
            elif words[0] == "OBS":
                blocked = True
            elif words[0] in ("RECT", "POLYGON") and pin and not blocked:
                values = [round(float(value) * dbu) for value in words[1:-1] if value != ";"]
                xs, ys = values[0::2], values[1::2]
                pins[(macro, pin)] += db.Box(min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    macro = None
                elif words[1] == pin:
                    pin = None
            elif words == ["END"] and blocked:
                blocked = False
    return sizes, pins


# Metal shapes of a via that the DEF defines, from its rectangles or from its via rule's cut array
def def_via(words):
    shapes = []
    if "VIARULE" in words:
        def pair(key, count=2):
            index = words.index(key) if key in words else None
            return [int(value) for value in words[index + 1:index + 1 + count]] if index is not None else None
        cut_x, cut_y = pair("CUTSIZE")
        space_x, space_y = pair("CUTSPACING")
        bottom_x, bottom_y, top_x, top_y = pair("ENCLOSURE", 4)
        rows, columns = pair("ROWCOL") or (1, 1)
        origin = pair("ORIGIN") or (0, 0)
        offsets = pair("OFFSET", 4) or (0, 0, 0, 0)
        layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (layers[0], (bottom_x, bottom_y), offsets[0:2]), (layers[2], (top_x, top_y), offsets[2:4])):
            x, y = origin[0] + shift_x, origin[1] + shift_y
            shapes.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y,
                                   x + half_x + enclose_x, y + half_y + enclose_y)))
        shapes.append((layers[1], (origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y)))
    else:
        for index, word in enumerate(words):
            if word == "RECT":
                layer = words[index + 1]
                values = [int(value) for value in words[index + 2:index + 10] if value not in ("(", ")")]
                shapes.append((layer, tuple(values[:4])))
            elif word == "POLYGON":
                fail("via %s: polygons are not read" % words[1])
    return shapes


# Read the die, vias, non-default rules, components, pins and the touched nets' statements of the DEF
def read_def(path, touched):
    design = {"vias": {}, "rules": {}, "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(value) for value in (words[2], words[3], words[6], words[7]))
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS"):
                section = words[0]
                statement = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "NETS":
            if words[0] == "-":
                name = unescape(words[1])
                statement = [] if name in touched else None
                if statement is not None:
                    design["nets"][name] = statement
            if statement is not None:
                statement += words
            continue
        statement += words
        if words[-1] != ";":
            continue
        if section == "VIAS":
            design["vias"][statement[1]] = def_via(statement)
        elif section == "NONDEFAULTRULES":
            widths = {}
            for index, word in enumerate(statement):
                if word == "LAYER" and statement[index + 2] == "WIDTH":
                    widths[statement[index + 1]] = int(statement[index + 3])
            design["rules"][statement[1]] = widths
        elif section == "COMPONENTS":
            place = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
            if place:
                index = place[0]
                design["components"][unescape(statement[1])] = (
                    statement[2], int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
        elif section == "PINS":
            shapes = db.Box()
            place = None
            for index, word in enumerate(statement):
                if word == "LAYER":
                    values = [int(value) for value in statement[index + 2:index + 10] if value not in ("(", ")")]
                    shapes += db.Box(*values[:4])
                elif word in ("PLACED", "FIXED", "COVER"):
                    place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            if place:
                transform = db.Trans(*ORIENTATIONS[place[2]], place[0], place[1])
                design["pins"][unescape(statement[1])] = transform * shapes if not shapes.empty() else \
                    db.Box(place[0], place[1], place[0], place[1])
        statement = []
    return design


# Split a net statement into its connections, its options and its routing statements
def split_net(name, words):
    if words[-1] != ";":
        fail("net %s: statement has no end" % name)
    words = words[2:-1]
    connections = []
    index = 0
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append((unescape(words[index + 1]), words[index + 2]))
        index = close + 1
    rule = None
    routes = []
    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            fail("net %s: unparsed text %s" % (name, " ".join(words[index:index + 8])))
        keyword = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        body = words[index + 2:end]
        if keyword in WIRE_KEYWORDS:
            statement = []
            for word in body:
                if word == "NEW":
                    routes.append(statement)
                    statement = []
                else:
                    statement.append(word)
            routes.append(statement)
        elif keyword == "NONDEFAULTRULE":
            rule = body[0]
        elif keyword not in NET_OPTIONS:
            fail("net %s: unparsed wiring statement + %s %s" % (name, keyword, " ".join(body[:8])))
        index = end
    return connections, rule, routes


# Shapes of one routing statement: wires (layer, box, length) and vias (name, x, y)
# Each point may carry an extension; '*' repeats the previous coordinate. After a via the statement goes on
# on the via's other metal layer.
def route_shapes(name, route, widths, via_metals):
    text = " ".join(route)
    if not route:
        fail("net %s: empty routing statement" % name)
    layer = route[0]
    if layer not in widths:
        fail("net %s: unknown layer in routing statement %s" % (name, text))
    wires, vias, patches = [], [], []
    previous = None
    index = 1
    while index < len(route):
        word = route[index]
        if word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "MASK"):
            index += 2
        elif word == "STYLE":
            fail("net %s: styled wiring is not read: %s" % (name, text))
        elif word == "RECT":
            if previous is None or route[index + 1] != "(" or route[index + 6] != ")":
                fail("net %s: unparsed wiring statement %s" % (name, text))
            low_x, low_y, high_x, high_y = (int(value) for value in route[index + 2:index + 6])
            patches.append((layer, db.Box(previous[0] + low_x, previous[1] + low_y,
                                          previous[0] + high_x, previous[1] + high_y)))
            index += 7
        elif word in ("(", "VIRTUAL"):
            virtual = word == "VIRTUAL"
            start = index + 1 if virtual else index
            if start >= len(route) or route[start] != "(" or ")" not in route[start:]:
                fail("net %s: unparsed wiring statement %s" % (name, text))
            close = route.index(")", start)
            values = route[start + 1:close]
            if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
                fail("net %s: unparsed wiring statement %s" % (name, text))
            try:
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else None
            except ValueError:
                fail("net %s: unparsed wiring statement %s" % (name, text))
            point = (x, y, extension)
            if previous is not None and not virtual:
                if previous[0] != x and previous[1] != y:
                    fail("net %s: diagonal wire in %s" % (name, text))
                half = widths[layer] // 2
                first = half if previous[2] is None else previous[2]
                last = half if extension is None else extension
                if previous[0] == x:
                    low, high = sorted([(previous[1], first), (y, last)])
                    box = db.Box(x - half, low[0] - low[1], x + half, high[0] + high[1])
                else:
                    low, high = sorted([(previous[0], first), (x, last)])
                    box = db.Box(low[0] - low[1], y - half, high[0] + high[1], y + half)
                wires.append((layer, box, abs(x - previous[0]) + abs(y - previous[1])))
            previous = point
            index = close + 1
        elif word in via_metals:
            if previous is None:
                fail("net %s: via without a point in %s" % (name, text))
            bottom, top = via_metals[word]
            if layer not in (bottom, top):
                fail("net %s: via %s does not touch %s in %s" % (name, word, layer, text))
            index += 1
            orient = "N"
            if index < len(route) and route[index] in ORIENTATIONS:
                orient = route[index]
                index += 1
            vias.append((word, previous[0], previous[1], orient))
            layer = top if layer == bottom else bottom
        else:
            fail("net %s: unparsed wiring statement %s" % (name, text))
    return wires, vias, patches


# Outline of a placed cell, and the placed shape of one of its pins
def cell_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def pin_box(component, pin_shape, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    rotated = db.Trans(*ORIENTATIONS[orient], 0, 0) * db.Box(0, 0, width, height)
    transform = db.Trans(*ORIENTATIONS[orient], x - rotated.left, y - rotated.bottom)
    return transform * pin_shape


def read_names(path, what):
    if not os.path.isfile(path):
        fail("no %s list %s" % (what, path))
    names = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(unescape(line))
    if not names:
        fail("the %s list %s is empty" % (what, path))
    return names


def box_um(box, dbu):
    return (box.left / float(dbu), box.bottom / float(dbu), box.right / float(dbu), box.top / float(dbu))


# Largest round length that takes at most a fifth of the width
def scale_step(um_per_pixel, width):
    fitting = [value for value in SCALE_STEPS if value / um_per_pixel <= width / 5.0]
    return max(fitting) if fitting else SCALE_STEPS[0]


# Pixel rows and columns of a box in a view, at least a given number of pixels across
def to_pixels(box, view, pitch, rows, columns, least=1):
    left = (box.left - view.left) / pitch
    right = (box.right - view.left) / pitch
    top = rows - (box.top - view.bottom) / pitch
    bottom = rows - (box.bottom - view.bottom) / pitch
    across = [int(numpy.floor(left)), int(numpy.ceil(right))]
    down = [int(numpy.floor(top)), int(numpy.ceil(bottom))]
    for span in (across, down):
        if span[1] - span[0] < least:
            centre = (span[0] + span[1]) / 2.0
            span[0] = int(round(centre - least / 2.0))
            span[1] = span[0] + least
    return max(down[0], 0), min(down[1], rows), max(across[0], 0), min(across[1], columns)


# Draw the cells, wires and vias inside a box at a given width, and return the picture and its pitch
# Cells go first: fill cells palest, logic outlines over them, the marked cells filled. Wires follow from M1
# up, so that a higher layer lies over a lower one, and the vias' cuts go on top. A wire or via narrower
# than a few pixels is drawn at that size.
def draw_view(view, width, cells, nets, vias, routing):
    pitch = view.width() / float(width)
    rows = int(round(view.height() / pitch))
    image = numpy.full((rows, width, 3), 255.0)

    def fill(box, colour, least=1):
        top, bottom, left, right = to_pixels(box, view, pitch, rows, width, least)
        image[top:bottom, left:right] = colour

    def outline(box, colour):
        top, bottom, left, right = to_pixels(box, view, pitch, rows, width)
        if bottom > top and right > left:
            image[top, left:right] = image[bottom - 1, left:right] = colour
            image[top:bottom, left] = image[top:bottom, right - 1] = colour

    colours = {USED_SPARE[0]: USED_SPARE[1], TOUCHED_CELL[0]: TOUCHED_CELL[1], OTHER_SPARE[0]: OTHER_SPARE[1]}
    for kind, edge in (("fill", FILL_EDGE), (PLACED_CELL[0], PLACED_CELL[1])):
        for cell_kind, box in cells:
            if cell_kind == kind and box.overlaps(view):
                outline(box, edge)
    for kind, box in cells:
        if kind in colours and box.overlaps(view):
            fill(box, colours[kind])
            outline(box, CELL_EDGE)

    for layer, colour in LAYER_COLOURS:
        for net in nets.values():
            for box in [box for wire_layer, box, length in net["wires"] if wire_layer == layer] + \
                    [box for patch_layer, box in net["patches"] if patch_layer == layer]:
                if box.overlaps(view):
                    fill(box, colour, WIRE_PIXELS)
    for net in nets.values():
        for via, x, y, orient in net["vias"]:
            for layer, cut in vias[via]:
                if layer in routing:
                    continue
                placed = db.Trans(*ORIENTATIONS[orient], x, y) * db.Box(*cut)
                if not placed.overlaps(view):
                    continue
                top, bottom, left, right = to_pixels(placed, view, pitch, rows, width, VIA_PIXELS)
                image[top:bottom, left:right] = (255, 255, 255)
                image[top + 1:bottom - 1, left + 1:right - 1] = VIA_COLOUR
    return image, pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="patched, routed DEF")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--used", required=True, help="used spares, one a line")
    parser.add_argument("--platform", required=True, help="kit platform folder")
    parser.add_argument("--out", required=True, help="PNG file to write")
    parser.add_argument("--margin", type=float, default=3.0, help="margin around the pins and spares, um")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    args = parser.parse_args()

    touched = read_names(args.touched, "touched net")
    used = read_names(args.used, "used spare")

    # Read the DEF first, since the LEF sizes are in its units
    if not os.path.isfile(args.def_file):
        fail("no DEF %s" % args.def_file)
    print("reading %s" % args.def_file, flush=True)
    design = read_def(args.def_file, set(touched))
    dbu = design["dbu"]
    components = design["components"]
    print("read %d placed instances and %d of %d touched nets" % (len(components), len(design["nets"]),
                                                                  len(touched)), flush=True)

    # Read the technology and the cell views
    lef_dir = os.path.join(args.platform, "lef")
    tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    cell_lefs += [os.path.join(lef_dir, name) for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef")]
    for path in [tech_lef] + cell_lefs:
        if not os.path.isfile(path):
            fail("missing LEF %s" % path)
    routing, widths, vias = read_tech_lef(tech_lef, dbu)
    vias.update(design["vias"])
    sizes, pin_shapes = read_cell_lefs(cell_lefs, dbu)
    missing = sorted({master for master, x, y, orient in components.values() if master not in sizes})
    if missing:
        fail("no LEF view of %s" % ", ".join(missing))
    via_metals = {}
    for via, shapes in vias.items():
        metals = sorted({layer for layer, box in shapes if layer in routing}, key=routing.index)
        if len(metals) == 2:
            via_metals[via] = tuple(metals)

    # Check the lists against the DEF
    missing = [name for name in touched if name not in design["nets"]]
    if missing:
        fail("touched nets missing from the DEF: %s" % ", ".join(missing))
    missing = [name for name in used if name not in components]
    if missing:
        fail("used spares missing from the DEF: %s" % ", ".join(missing))

    # Read each touched net's wiring and its pins
    window = db.Box()
    for name in used:
        window += cell_box(components[name], sizes)
    nets = {}
    touched_cells = set()
    for name in touched:
        connections, rule, routes = split_net(name, design["nets"][name])
        net_widths = dict(widths)
        if rule:
            if rule not in design["rules"]:
                fail("net %s: unknown non-default rule %s" % (name, rule))
            net_widths.update(design["rules"][rule])
        wires, placed_vias, patches, pins = [], [], [], []
        for route in routes:
            shapes = route_shapes(name, route, net_widths, via_metals)
            wires += shapes[0]
            placed_vias += shapes[1]
            patches += shapes[2]
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in design["pins"]:
                    fail("net %s: no placed port %s" % (name, pin))
                window += design["pins"][pin]
                pins.append(design["pins"][pin])
                continue
            if instance not in components:
                fail("net %s: no placed instance %s" % (name, instance))
            master = components[instance][0]
            if (master, pin) not in pin_shapes:
                fail("net %s: no LEF view of %s pin %s" % (name, master, pin))
            pins.append(pin_box(components[instance], pin_shapes[(master, pin)], sizes))
            window += pins[-1]
            touched_cells.add(instance)
        if not wires and not placed_vias and not patches:
            if len(connections) > 1:
                fail("net %s has %d pins and no wiring" % (name, len(connections)))
        nets[name] = {"pins": pins, "wires": wires, "vias": placed_vias, "patches": patches}

    # Report the routed length of each net on each layer, beside the half-perimeter of its pins' box
    total = 0.0
    for name in touched:
        net = nets[name]
        lengths = collections.Counter()
        for layer, box, length in net["wires"]:
            lengths[layer] += length / float(dbu)
        if not net["wires"] and not net["vias"]:
            print("net %s: %d pin, no wire" % (name, len(net["pins"])))
            continue
        net_total = sum(lengths.values())
        total += net_total
        span = db.Box()
        for box in net["pins"]:
            span += box.center()
        print("net %s: %d pins, %s, %d vias, %.3f um routed, %.3f um pin box half-perimeter" % (
            name, len(net["pins"]),
            " ".join("%s %.3f" % (layer, lengths[layer]) for layer in routing if lengths[layer]),
            len(net["vias"]), net_total, (span.width() + span.height()) / float(dbu)))
    for net in nets.values():
        for layer, box, length in net["wires"] + [(layer, box, 0) for layer, box in net["patches"]]:
            if layer not in dict(LAYER_COLOURS):
                fail("a touched net has wiring on %s, which the picture has no colour for" % layer)

    # Widen the window to every wire of the touched nets, then add the margin
    pins_window = db.Box(window)
    for net in nets.values():
        for layer, box, length in net["wires"]:
            window += box
        for layer, box in net["patches"]:
            window += box
    print("used spares and pins of the touched nets: (%.3f, %.3f)-(%.3f, %.3f) um" % box_um(pins_window, dbu))
    if window != pins_window:
        print("wiring of the touched nets: reaches (%.3f, %.3f)-(%.3f, %.3f) um" % box_um(window, dbu))
    margin = round(args.margin * dbu)
    window = window.enlarged(margin, margin) & db.Box(*design["die"])

    # Sort the placed cells in the window by how they are drawn
    cells = []
    counts = collections.Counter()
    for name, component in components.items():
        box = cell_box(component, sizes)
        if not box.overlaps(window):
            continue
        if name in used:
            kind = USED_SPARE[0]
        elif name in touched_cells:
            kind = TOUCHED_CELL[0]
        elif SPARE_NAME.match(name):
            kind = OTHER_SPARE[0]
        elif FILL_MASTER.match(component[0]):
            kind = "fill"
        else:
            kind = PLACED_CELL[0]
        cells.append((kind, box))
        counts[kind] += 1
    print("cells in the window: %s" % ", ".join("%s %d" % item for item in sorted(counts.items())), flush=True)

    # Draw the window, and a close view of the used spares
    area_width = args.width - 2 * MARGIN
    main_view, pitch = draw_view(window, area_width, cells, nets, vias, routing)
    spares = db.Box()
    for name in used:
        spares += cell_box(components[name], sizes)
    inset_margin = round(INSET_MARGIN * dbu)
    inset = spares.enlarged(inset_margin, inset_margin) & window
    inset_view, inset_pitch = draw_view(inset, area_width, cells, nets, vias, routing)
    print("picture: window %.4f um a pixel, used spares %.4f um a pixel" % (pitch / dbu, inset_pitch / dbu),
          flush=True)

    # Mark the close view's box in the window
    top, bottom, left, right = to_pixels(inset, window, pitch, main_view.shape[0], main_view.shape[1])
    main_view[top, left:right] = main_view[bottom - 1, left:right] = INSET_EDGE
    main_view[top:bottom, left] = main_view[top:bottom, right - 1] = INSET_EDGE

    # Lay the picture out: the window and its scale, the legend, the close view with its scale and labels
    entries = [(layer, colour, "fill") for layer, colour in LAYER_COLOURS]
    entries += [("via", VIA_COLOUR, "via"), (USED_SPARE[0], USED_SPARE[1], "fill"),
                (TOUCHED_CELL[0], TOUCHED_CELL[1], "fill"), (OTHER_SPARE[0], OTHER_SPARE[1], "fill"),
                (PLACED_CELL[0], PLACED_CELL[1], "edge")]
    legend_rows = -(-len(entries) // LEGEND_COLUMNS)
    main_top = MARGIN
    scale_top = main_top + main_view.shape[0] + 4
    legend_top = scale_top + LEGEND_ROW + 4
    inset_scale_top = legend_top + legend_rows * LEGEND_ROW + 8
    inset_top = inset_scale_top + LEGEND_ROW + 4
    labels_top = inset_top + inset_view.shape[0] + 4
    height = labels_top + 2 * LEGEND_ROW + MARGIN
    image = numpy.full((height, args.width, 3), 255.0)
    for view, top in ((main_view, main_top), (inset_view, inset_top)):
        rows, columns = view.shape[:2]
        image[top:top + rows, MARGIN:MARGIN + columns] = view
        image[top - 1, MARGIN - 1:MARGIN + columns + 1] = image[top + rows, MARGIN - 1:MARGIN + columns + 1] = 0
        image[top - 1:top + rows + 1, MARGIN - 1] = image[top - 1:top + rows + 1, MARGIN + columns] = 0

    # Prepare every text of the picture in the viewer's font
    window_um = box_um(window, dbu)
    window_text = "window (%.2f, %.2f)-(%.2f, %.2f) um" % window_um
    inset_text = "used spares, grey box above: (%.2f, %.2f)-(%.2f, %.2f) um" % box_um(inset, dbu)
    steps = [scale_step(pitch / dbu, area_width), scale_step(inset_pitch / dbu, area_width)]
    short = {name: SPARE_NAME.sub("", name) for name in used}
    strings = ["%g um" % step for step in steps] + [window_text, inset_text]
    strings += [name for name, colour, kind in entries] + list(short.values())
    stamps = text_stamps(sorted(set(strings)), LEGEND_FONT)

    # Draw the scale bars, with the box that each view shows at the right
    for step, view_pitch, row_top, text in ((steps[0], pitch, scale_top, window_text),
                                            (steps[1], inset_pitch, inset_scale_top, inset_text)):
        row_y = row_top + LEGEND_ROW // 2
        bar = int(round(step * dbu / view_pitch))
        image[row_y - 1:row_y + 2, MARGIN:MARGIN + bar] = 0
        image[row_y - 4:row_y + 5, MARGIN] = image[row_y - 4:row_y + 5, MARGIN + bar - 1] = 0
        draw_text(image, stamps["%g um" % step], MARGIN + bar + 6, row_y, (0, 0, 0), False)
        if MARGIN + bar + 6 + stamps["%g um" % step].shape[1] + 10 + stamps[text].shape[1] > args.width - MARGIN:
            fail("the scale row %r is wider than the picture" % text)
        draw_text(image, stamps[text], args.width - MARGIN - stamps[text].shape[1], row_y, (0, 0, 0), False)

    # Draw the legend in columns: a swatch and a name for each colour
    column_width = (args.width - 2 * MARGIN) // LEGEND_COLUMNS
    for index, (name, colour, kind) in enumerate(entries):
        left = MARGIN + column_width * (index // legend_rows)
        row_y = legend_top + LEGEND_ROW * (index % legend_rows) + LEGEND_ROW // 2
        top = row_y - SWATCH // 2
        if kind == "fill":
            image[top:top + SWATCH, left:left + SWATCH] = colour
        elif kind == "via":
            image[top + 2:top + SWATCH - 2, left + 2:left + SWATCH - 2] = colour
        image[top, left:left + SWATCH] = image[top + SWATCH - 1, left:left + SWATCH] = CELL_EDGE
        image[top:top + SWATCH, left] = image[top:top + SWATCH, left + SWATCH - 1] = CELL_EDGE
        if SWATCH + 4 + stamps[name].shape[1] > column_width:
            fail("legend name %r is wider than its column" % name)
        draw_text(image, stamps[name], left + SWATCH + 4, row_y, (0, 0, 0), False)

    # Name each used spare under the close view, with a tick at its centre; a name that would touch the one
    # before it goes to the second row
    ends = [-1, -1]
    for name in sorted(used, key=lambda name: cell_box(components[name], sizes).center().x):
        centre = cell_box(components[name], sizes).center()
        column = MARGIN + (centre.x - inset.left) / inset_pitch
        stamp = stamps[short[name]]
        left = int(round(column - stamp.shape[1] / 2.0))
        row = 0 if left > ends[0] + 6 else 1
        if left <= ends[row] + 6:
            fail("the names of the used spares overlap under the close view")
        ends[row] = left + stamp.shape[1]
        tick_bottom = labels_top + LEGEND_ROW * row + 2
        image[inset_top + inset_view.shape[0]:tick_bottom, int(column)] = 0
        draw_text(image, stamp, column, labels_top + LEGEND_ROW * row + LEGEND_ROW // 2 + 2, (0, 0, 0), True)

    out_dir = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(out_dir, exist_ok=True)
    write_png(args.out, image)
    print("eco_picture: wrote %s, window (%.2f, %.2f)-(%.2f, %.2f) um, %d nets, %.3f um of wire" % (
        (args.out,) + window_um + (len(touched), total)))


if __name__ == "__main__":
    main()
