#!/usr/bin/env python3
# bse floorplan and scan check

import argparse
import gzip
import os
import re
import sys

ORIENT_PINS_EAST = {"N": False, "FS": False, "FN": True, "S": True}
EXPECTED_ORIENT = {"a0": "FN", "b0": "S", "b1": "FN", "a1": "S", "e0": "FN", "e1": "S", "s0": "N", "s1": "FS"}
EXPECTED_MASTER = {"a": "fakeram7_64x256", "b": "fakeram7_64x256", "e": "fakeram_256x128", "s": "fakeram_256x128"}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")


# Read the flow settings
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# Read cell sizes and pin directions from the LEF files
def read_lefs(paths):
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


# Split a DEF file into its sections of statements
def read_def(path):
    text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    design = {"sections": {}, "tracks": {}, "rows": []}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in match.groups())
    for match in re.finditer(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        axis, start, count, step, layer = match.groups()
        design["tracks"][(layer, axis)] = (int(start), int(count), int(step))
    for name in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        body = match.group(1) if match else ""
        design["sections"][name] = [statement.strip() for statement in body.split(";") if statement.strip()]
    return design


# Read components: master, place and orientation
def components(design):
    result = {}
    for statement in design["sections"]["COMPONENTS"]:
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        result[words[1]] = {"master": words[2], "place": (int(place.group(2)), int(place.group(3))) if place else None,
                            "orient": place.group(4) if place else None}
    return result


def footprint(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


# Read pins: net, layer and place
def pins(design):
    result = {}
    for statement in design["sections"]["PINS"]:
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        result[name] = {"layer": layer.group(1) if layer else None, "use": use.group(1) if use else "SIGNAL",
                        "direction": direction.group(1) if direction else None,
                        "place": (int(place.group(2)), int(place.group(3))) if place else None}
    return result


# Read nets as lists of (instance, pin), the port as instance PIN
def nets(design):
    result = {}
    for statement in design["sections"]["NETS"]:
        name = statement.split()[1]
        result[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    return result


# Read the supply shapes of one layer as rectangles
def supply_shapes(design, layer):
    vias = {}
    for statement in design["sections"]["VIAS"]:
        name = statement.split()[1]
        rects = [tuple(int(value) for value in match) for match in
                 re.findall(r"\+ RECT %s \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % layer, statement)]
        rule = re.search(r"CUTSIZE (\d+) (\d+) .*LAYERS (\S+) \S+ (\S+) .*CUTSPACING (\d+) (\d+) .*ENCLOSURE "
                         r"(\d+) (\d+) (\d+) (\d+)", statement)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty = rule.groups()
            rowcol = re.search(r"ROWCOL (\d+) (\d+)", statement)
            rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            width = cols * int(cut_x) + (cols - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            for metal, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                if metal == layer:
                    rects.append((-width // 2 - int(ex), -height // 2 - int(ey), width // 2 + int(ex),
                                  height // 2 + int(ey)))
        vias[name] = rects
    shapes = []
    for statement in design["sections"]["SPECIALNETS"]:
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = segment.split()
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment):
                last_x, last_y = points[-1] if points else (0, 0)
                points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
            via = words[-1] if words and not words[-1].endswith(")") else None
            if via in vias and points:
                x, y = points[-1]
                shapes += [(x + a, y + b, x + c, y + d) for a, b, c, d in vias[via]]
            elif words and words[0] == layer and len(points) == 2:
                half = int(words[1]) // 2
                (x1, y1), (x2, y2) = points
                shapes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return shapes


def stripe_layers(design):
    layers = set()
    for statement in design["sections"]["SPECIALNETS"]:
        layers.update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \(", statement))
    return layers


# Report and count results
class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print("check %s: %s, %s" % (name, "pass" if ok else "FAIL", detail), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def layer_number(name):
    return int(name[1:]) if re.match(r"^M\d+$", name or "") else 99


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--reserved", help="reserved M7 tracks written by the flow")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--chains-only", action="store_true",
                        help="judge the chain rules alone, as on the final layout after the tree stage's stitching")
    args = parser.parse_args()
    checks = Checks()

    settings = read_settings(args.settings)
    lef_dir = os.path.join(args.platform, "lef")
    sizes, directions = read_lefs([os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                                   if re.match(r"asap7sc7p5t_28_(R|L|SL)_1x|fakeram7_64x256|fakeram_256x128", name)])
    print("reading %s" % args.placed, flush=True)
    design = read_def(args.placed)
    dbu = design["dbu"]
    um = lambda value: value / dbu
    parts = components(design)
    ports = pins(design)
    connections = nets(design)
    if args.chains_only:
        check_chains(checks, settings, parts, ports, connections, directions)
        return finish(checks)

    # Check the outline
    x0, y0, x1, y1 = design["die"]
    width, height = um(x1 - x0), um(y1 - y0)
    ok = abs(width - float(settings["die_width"])) < 1e-3 and abs(height - float(settings["die_height"])) < 1e-3
    ok = ok and abs(height / width - float(settings["aspect_ratio"])) < 0.005
    checks.result("outline", ok, "die %.3f x %.3f um, height/width %.4f" % (width, height, height / width))
    margin = round(float(settings["core_margin"]) * dbu)
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])

    # Check utilization
    def utilization(parts_of):
        used = sum(sizes[part["master"]][0] * sizes[part["master"]][1] for part in parts_of.values())
        return used / core_area
    target = float(settings["target_utilization"])
    if args.floorplan:
        start = utilization(components(read_def(args.floorplan)))
        checks.result("starting utilization", abs(start - target) <= 0.005,
                      "%.2f%% at the floorplan, target %.0f%%" % (100 * start, 100 * target))
    placed = utilization(parts)
    ceiling = float(settings["max_placed_utilization"])
    checks.result("placed utilization", target - 0.005 <= placed <= ceiling,
                  "%.2f%% after placement, at most %.0f%%" % (100 * placed, 100 * ceiling))

    # Find the SRAMs
    srams = {}
    for name, part in parts.items():
        match = re.search(r"u_sram_([abes][01])\W", name + " ")
        if match and part["master"].startswith("fakeram"):
            srams[match.group(1)] = (name, part, footprint(part, sizes, dbu))
    checks.result("macros found", sorted(srams) == sorted(EXPECTED_ORIENT), "roles %s" % " ".join(sorted(srams)))
    if sorted(srams) != sorted(EXPECTED_ORIENT):
        return finish(checks)

    # Check macro masters, orientation and place
    tolerance = round(0.1 * dbu)
    # Stacked query SRAMs keep the spacing of wide M4 between them, and stand no further apart than the stack gap
    stack_low, stack_high = round(0.072 * dbu), round(float(settings["stack_gap"]) * dbu)
    box = {role: entry[2] for role, entry in srams.items()}
    for role, (name, part, (left, bottom, right, top)) in sorted(srams.items()):
        faces_east = ORIENT_PINS_EAST.get(part["orient"])
        wanted_east = role[0] != "s"
        ok = part["master"] == EXPECTED_MASTER[role[0]] and part["orient"] == EXPECTED_ORIENT[role]
        ok = ok and faces_east == wanted_east
        ok = ok and left >= core[0] and bottom >= core[1] and right <= core[2] and top <= core[3]
        checks.result("macro %s" % role, ok, "%s %s at (%.3f, %.3f) %s, pins facing %s" % (
            name, part["master"], um(left), um(bottom), part["orient"], "east" if faces_east else "west"))
    columns = [
        ("query column on the west edge", all(abs(box[r][0] - core[0]) <= tolerance for r in "a0 b0 b1 a1".split())),
        ("query stack", abs(box["a0"][3] - core[3]) <= tolerance and abs(box["a1"][1] - core[1]) <= tolerance
         and stack_low <= box["a0"][1] - box["b0"][3] <= stack_high
         and stack_low <= box["b1"][1] - box["a1"][3] <= stack_high),
        ("estimate column", abs((box["e0"][0] + box["e0"][2]) / 2 - core[0] - float(settings["estimate_column_x"])
                                * (core[2] - core[0])) <= tolerance and box["e0"][0] == box["e1"][0]
         and abs(box["e0"][3] - core[3]) <= tolerance and abs(box["e1"][1] - core[1]) <= tolerance),
        ("sorter column on the east edge", abs(box["s0"][2] - core[2]) <= tolerance
         and abs(box["s1"][2] - core[2]) <= tolerance and abs(box["s0"][3] - core[3]) <= tolerance
         and abs(box["s1"][1] - core[1]) <= tolerance),
    ]
    for name, ok in columns:
        checks.result(name, ok, "SRAM edges against the core (%.3f, %.3f) to (%.3f, %.3f)" % tuple(um(v) for v in core))
    overlaps = [(a, b) for a in box for b in box if a < b and box[a][0] < box[b][2] and box[b][0] < box[a][2]
                and box[a][1] < box[b][3] and box[b][1] < box[a][3]]
    checks.result("macro overlap", not overlaps, "%d overlapping pairs" % len(overlaps))

    # Check the keep-outs
    halo_x = round(float(settings["macro_halo"]) * dbu)
    halo_y = round(float(settings["macro_row_halo_y"]) * dbu)
    intruders = []
    for name, part in parts.items():
        if part["master"].startswith("fakeram") or part["place"] is None:
            continue
        left, bottom, right, top = footprint(part, sizes, dbu)
        for role, (l, b, r, t) in box.items():
            if left < r + halo_x and right > l - halo_x and bottom < t + halo_y and top > b - halo_y:
                intruders.append((name, role))
    unplaced = [name for name, part in parts.items() if part["place"] is None]
    checks.result("keep-outs", not intruders, "%d cells inside a macro halo of %.2f x %.2f um%s" % (
        len(intruders), um(halo_x), um(halo_y), (", first " + " in ".join(intruders[0])) if intruders else ""))
    checks.result("all placed", not unplaced, "%d unplaced components" % len(unplaced))

    # Check pin sides and layers
    def side(place):
        x, y = place
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)
    faults = []
    def expect(names, edge, layers, low=None, high=None):
        for name in names:
            pin = ports.get(name)
            if pin is None or pin["place"] is None:
                faults.append("%s missing" % name)
                continue
            coordinate = pin["place"][1] if edge in ("west", "east") else pin["place"][0]
            if side(pin["place"]) != edge or pin["layer"] not in layers:
                faults.append("%s on %s %s" % (name, side(pin["place"]), pin["layer"]))
            elif (low is not None and coordinate < low) or (high is not None and coordinate > high):
                faults.append("%s at %.3f outside %.3f to %.3f" % (name, um(coordinate), um(low), um(high)))
    bus = lambda name, first, last: ["%s[%d]" % (name, bit) for bit in range(first, last + 1)]
    expect(bus("key_data", 0, 255), "west", {"M6"}, box["b0"][1], box["a0"][3])
    expect(bus("key_data", 256, 511), "west", {"M6"}, box["a1"][1], box["b1"][3])
    for first, last in ((0, 255), (256, 511)):
        heights = [ports["key_data[%d]" % bit]["place"][1] for bit in range(first, last + 1)
                   if ports.get("key_data[%d]" % bit, {}).get("place")]
        if heights != sorted(heights, reverse=True):
            faults.append("key_data[%d:%d] not in order from the top" % (last, first))
    expect(bus("qry_data", 0, 127) + "clk rst_n key_valid key_ready qry_valid qry_ready".split(), "west",
           {"M4", "M6"}, box["b1"][3], box["b0"][1])
    expect(bus("idx_data", 0, 47) + ["idx_valid", "idx_ready"], "east", {"M4", "M6"}, box["s1"][3], box["s0"][1])
    core_chains = int(settings["core_chains"])
    expect(bus("scan_in", 0, core_chains - 1) + bus("scan_out", 0, core_chains - 1) + "ring_clk ring_rst_n ring_shift ring_update ring_in "
           "ring_out scan_en scan_ring_in scan_ring_out".split(), "south", {"M3", "M5", "M7"})
    signal_pins = [name for name, pin in ports.items() if pin["use"] not in ("POWER", "GROUND")]
    checks.result("pin sides", not faults and len(signal_pins) == 512 + 128 + 48 + 2 * core_chains + 17,
                  "%d signal pins, %d faults%s" % (len(signal_pins), len(faults),
                                                    (", first: " + faults[0]) if faults else ""))

    # Check the routing layers
    top_signal = layer_number(settings["top_signal_layer"])
    signal_low, signal_high = (layer_number(layer) for layer in settings["signal_layers"].split("-"))
    clock_low, clock_high = (layer_number(layer) for layer in settings["clock_layers"].split("-"))
    supply_pins = {pin["layer"] for pin in ports.values() if pin["use"] in ("POWER", "GROUND")}
    high_pins = [name for name in signal_pins if layer_number(ports[name]["layer"]) > top_signal]
    stripes = stripe_layers(design)
    ok = top_signal == 7 and 1 <= signal_low <= signal_high <= 7 and 1 <= clock_low <= clock_high <= 7
    ok = ok and not high_pins and supply_pins == {"M9"} and stripes <= {"M1", "M2", "M5", "M8", "M9"}
    checks.result("routing layers", ok, "signal %s, clock %s, supply pins %s, supply stripes %s, %d signal pins "
                  "above M7" % (settings["signal_layers"], settings["clock_layers"], " ".join(sorted(supply_pins)),
                                " ".join(sorted(stripes)), len(high_pins)))

    # Check the M7 reservation
    start, count, step = design["tracks"][("M7", "X")]
    period, phase = int(settings["m7_reserved_period"]), int(settings["m7_reserved_phase"])
    reserved = [start + index * step for index in range(count) if index % period == phase]
    blockages = set()
    for statement in design["sections"]["BLOCKAGES"]:
        match = re.search(r"- LAYER M7 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            left, bottom, right, top = (int(value) for value in match.groups())
            if bottom <= y0 and top >= y1:
                blockages.add((left + right) // 2)
    recorded = None
    if args.reserved:
        recorded = [round(float(line) * dbu) for line in open(args.reserved) if line.strip() and line[0] != "#"]
    ok = blockages == set(reserved) and len(reserved) == (count + period - 1 - phase) // period
    ok = ok and (recorded is None or recorded == reserved)
    checks.result("M7 reservation", ok, "%d of %d tracks reserved, %d die-high blockages on them%s" % (
        len(reserved), count, len(blockages & set(reserved)),
        "" if recorded is None else ", record of %d tracks %s" % (len(recorded),
                                                                 "agrees" if recorded == reserved else "differs")))
    keep = step - step // 4
    clashes = []
    for left, bottom, right, top in supply_shapes(design, "M7"):
        for x in reserved:
            if left < x + keep and right > x - keep:
                clashes.append((um(left), um(bottom)))
    checks.result("M7 supply off the reserved tracks", not clashes,
                  "%d supply shapes within %.3f um of a reserved track centre%s" % (
                      len(clashes), um(keep), (", first at (%.3f, %.3f)" % clashes[0]) if clashes else ""))

    check_chains(checks, settings, parts, ports, connections, directions)
    return finish(checks)


def check_chains(checks, settings, parts, ports, connections, directions):
    """The chain rules: every scan flop on one of the chains, the core chains equal in length within one
    flop and no longer than the settings allow, one clock domain per chain, no synchronizer flop at a
    chain's end, and SE from scan_en through buffers and inverter pairs."""
    # Trace the nets around each scan flop
    pin_net = {}
    net_loads = {}
    for net, members in connections.items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net
            net_loads.setdefault(net, []).append((instance, pin))
    def output_of(instance):
        master = parts[instance]["master"]
        for (name, pin), direction in directions.items():
            if name == master and direction == "OUTPUT" and (instance, pin) in pin_net:
                return pin_net[(instance, pin)]
        return None
    def driver(net):
        for instance, pin in net_loads.get(net, []):
            if instance == "PIN":
                if ports.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif directions.get((parts[instance]["master"], pin)) == "OUTPUT":
                return (instance, pin)
        return None
    def clock_root(net, inversions=None):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = parts[source[0]]["master"]
            if master.startswith("ICG"):
                net = pin_net.get((source[0], "CLK"))
            elif PASS_THROUGH.match(master):
                net = pin_net.get((source[0], "A"))
                if inversions is not None and INVERTING.match(master):
                    inversions.append(source[0])
            else:
                return None
        return None
    def reached(net, wanted_pin):
        found = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for instance, pin in net_loads.get(current, []):
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif pin == wanted_pin and parts[instance]["master"].startswith("SDFH"):
                    found.append((instance, pin))
                elif PASS_THROUGH.match(parts[instance]["master"]) and pin == "A":
                    frontier.append(output_of(instance))
        return found

    # Check the scan chains
    flops = {name for name, part in parts.items() if part["master"].startswith("SDFH")}
    chains = {}
    faults = []
    for entry, exit_port in [("scan_in[%d]" % index, "scan_out[%d]" % index) for index in range(int(settings["core_chains"]))] + \
            [("scan_ring_in", "scan_ring_out")]:
        chain = []
        net = pin_net.get(("PIN", entry))
        while net is not None and len(chain) <= len(flops):
            targets = [target for target in reached(net, "SI") if target[0] != "PIN" or target[1] == exit_port]
            if len(targets) != 1:
                faults.append("%s after %d flops reaches %d scan inputs or outputs" % (entry, len(chain), len(targets)))
                break
            if targets[0][0] == "PIN":
                break
            chain.append(targets[0][0])
            net = pin_net.get((targets[0][0], "QN"))
        chains[entry] = chain
    members = [flop for chain in chains.values() for flop in chain]
    lengths = [len(chains["scan_in[%d]" % index]) for index in range(int(settings["core_chains"]))]
    limit = int(settings["max_chain_length"])
    ok = not faults and sorted(members) == sorted(flops) and max(lengths) <= limit
    ok = ok and max(lengths) - min(lengths) <= 1
    checks.result("scan chains", ok, "%d core chains of %d to %d flops (at most %d), ring chain %d, %d of %d scan "
                  "flops stitched%s" % (len(lengths), min(lengths), max(lengths), limit, len(chains["scan_ring_in"]),
                                        len(set(members)), len(flops), (", " + faults[0]) if faults else ""))
    domain_faults = []
    for entry, chain in chains.items():
        wanted = "ring_clk" if entry == "scan_ring_in" else "clk"
        roots = {clock_root(pin_net.get((flop, "CLK"))) for flop in chain}
        if roots != {wanted}:
            domain_faults.append("%s clocked by %s" % (entry, " ".join(sorted(str(root) for root in roots))))
        if chain and re.search(r"_sync\.stage[12]", chain[-1]):
            domain_faults.append("%s ends on %s" % (entry, chain[-1]))
    checks.result("scan domains and ends", not domain_faults, "%d faults%s" % (
        len(domain_faults), (", first: " + domain_faults[0]) if domain_faults else ""))
    enable_faults = []
    for flop in flops:
        inversions = []
        if clock_root(pin_net.get((flop, "SE")), inversions) != "scan_en" or len(inversions) % 2:
            enable_faults.append(flop)
    tree = set()
    for flop in flops:
        net = pin_net.get((flop, "SE"))
        source = driver(net) if net else None
        if source and source[0] != "PIN":
            tree.add(source[0])
    checks.result("scan enable", not enable_faults and len(tree) > 0,
                  "%d scan flops whose SE is not scan_en through buffers and inverter pairs, %d cells drive SE pins" % (
                      len(enable_faults), len(tree)))


def finish(checks):
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
