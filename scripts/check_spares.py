#!/usr/bin/env python3
"""Spare cell check

Reads the final DEF and the final netlist and holds the spare cells to the specification's spare cell plan.
Spares are the instances named spare_gNNN_ROLE; NNN gives the group.

Checked:
- each group's cells by kind against the bar of the plan, and no SLVT spare;
- the same spares in the DEF and the netlist, with the same masters and the same pin-to-net connections;
- every unused spare gate: each input on its own group's tie net of the planned level, no load on its output;
- every unused spare flop: D on its group's low tie net, CLK from port clk through buffers and inverter pairs
  and never through a clock gate, SE from port scan_en through buffers and inverter pairs, and a place on a core
  scan chain, traced from scan_in[k] through buffers, inverters and hold cells to scan_out[k];
- the tie nets of each group: named after the group and loading only spares of that group;
- the used spares of the list given: each a spare, reported as logic with its connections, and its group no
  longer complete;
- every spare FIXED, clear of each SRAM grown by the halo and of every placement blockage (hard, soft and
  partial);
- the spare share of the standard cells of the final netlist (taps, fill and decaps not counted);
- the largest distance from a placed standard cell to the farthest member of its nearest complete group,
  Manhattan, centre to centre; for information the same to the second-nearest complete group, and the cells
  that have only one complete group within the bar.

Not checked: the timing, drive and function of the spares, the routing of their nets, any net of the design
outside the spares, and the scan order. A missing file, a statement that is not understood in the sections
read (COMPONENTS, BLOCKAGES, NETS), a crash or a time-out fails.
"""

import argparse
import glob
import os
import re
import signal
import sys
import time
import traceback

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_support import OUTPUT_PINS, Netlist, NetlistError  # noqa: E402

PREFIX = "check_spares"
SPARE = re.compile(r"^spare_g(\d{3})_(\w+)$")
ROLE = re.compile(r"^(?:(nand2|nor2|inv|aoi22|aoi21|xor2|xnor2|buf|flop)_\d+|(tiehi|tielo))$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")

# Kinds of the bar, with the least count per group and the tie level of their inputs
KINDS = ["NAND2", "NOR2", "INV", "AOI22/AOI21", "XOR2/XNOR2", "BUF", "SDFH", "TIEHI", "TIELO"]
BAR = {"NAND2": 2, "NOR2": 2, "INV": 2, "AOI22/AOI21": 2, "XOR2/XNOR2": 1, "BUF": 1, "SDFH": 1, "TIEHI": 1,
       "TIELO": 1}
TIE_LEVEL = {"NAND2": "lo", "AOI22/AOI21": "lo", "SDFH": "lo", "NOR2": "hi", "INV": "hi", "XOR2/XNOR2": "hi",
             "BUF": "hi"}
ROLE_KIND = {"nand2": "NAND2", "nor2": "NOR2", "inv": "INV", "aoi22": "AOI22/AOI21", "aoi21": "AOI22/AOI21",
             "xor2": "XOR2/XNOR2", "xnor2": "XOR2/XNOR2", "buf": "BUF", "flop": "SDFH", "tiehi": "TIEHI",
             "tielo": "TIELO"}
LISTED = 10


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def kind_of(master):
    name = STANDARD_CELL.sub("", master)
    for pattern, kind in ((r"NAND2x", "NAND2"), (r"NOR2x", "NOR2"), (r"INVx", "INV"), (r"AOI2[12]x", "AOI22/AOI21"),
                          (r"XN?OR2x", "XOR2/XNOR2"), (r"SDFH", "SDFH"), (r"TIEHI", "TIEHI"), (r"TIELO", "TIELO")):
        if re.match(pattern, name):
            return kind
    drive = re.match(r"BUFx(\d+)", name)
    if drive:
        return "BUF" if int(drive.group(1)) >= 4 else "BUF below x4"
    return "other"


class CheckError(Exception):
    pass


# Failures by category, each with its items
class Failures:
    def __init__(self):
        self.items = {}

    # The first word of the detail names the spare, net or chain, unless named is false
    def add(self, category, detail, named=True):
        items = self.items.setdefault(category, [])
        if len(items) < LISTED:
            say(f"FAIL: {category}: {detail}")
        elif len(items) == LISTED:
            say(f"FAIL: {category}: more than {LISTED}, the rest not listed")
        items.append(detail.split()[0].rstrip(":") if named else None)

    def summary(self):
        reasons = []
        for category, items in self.items.items():
            first = f", first {items[0]}" if items[0] else ""
            reasons.append(f"{category} ({len(items)}{first})")
        return "; ".join(reasons)


# Netlist that keeps a second driver of a net as a finding instead of stopping, and names ports by bit
class LayoutNetlist(Netlist):
    def connect(self):
        self.conflicts = []
        for port, direction in self.ports.items():
            for bit in self.expand(port):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in OUTPUT_PINS:
                        if bit in self.drivers:
                            self.conflicts.append((bit, self.drivers[bit], (name, pin)))
                        else:
                            self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))


# Read cell sizes, classes and pin directions of the masters that the layout uses
def read_lefs(platform, masters):
    lef_dir = os.path.join(platform, "lef")
    if not os.path.isdir(lef_dir):
        raise CheckError(f"no LEF folder {lef_dir} (set --platform or PLATFORM_DIR)")
    paths = []
    for threshold in sorted({match.group(1) for match in map(STANDARD_CELL.search, masters) if match}):
        found = sorted(glob.glob(os.path.join(lef_dir, f"asap7sc7p5t_28_{threshold}_1x_*.lef")))
        if not found:
            raise CheckError(f"no standard cell LEF of threshold {threshold} in {lef_dir}")
        paths.append(found[0])
    paths += [os.path.join(lef_dir, f"{master}.lef") for master in sorted(masters)
              if not STANDARD_CELL.search(master) and os.path.isfile(os.path.join(lef_dir, f"{master}.lef"))]
    cells = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                cells[macro] = {"size": None, "class": None, "inputs": [], "outputs": []}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                cells[macro]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] in ("INPUT", "OUTPUT"):
                cells[macro]["inputs" if words[1] == "INPUT" else "outputs"].append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    missing = sorted(master for master in masters if master not in cells or cells[master]["size"] is None)
    if missing:
        raise CheckError(f"no LEF size for {len(missing)} masters, first {missing[0]}")
    return cells


# DEF statements
NUMBER = r"-?\d+"
POINT = r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)"
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?"
                       r"(?:\s+\+\s+(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)"
                       r"|\s+\+\s+UNPLACED)?(?:\s+\+\s+WEIGHT\s+\d+)?"
                       r"(?:\s+\+\s+HALO(?:\s+SOFT)?(?:\s+\d+){4})?(?:\s+\+\s+ROUTEHALO\s+\d+\s+\S+\s+\S+)?"
                       r"(?:\s+\+\s+REGION\s+\S+)?(?:\s+\+\s+PROPERTY\s+\S+\s+\S+)*\s*", re.S)
NET_HEAD = re.compile(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)(.*)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
ROUTE_ELEMENT = (rf"(?:{POINT}|RECT\s*\(\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*\)|VIRTUAL\s*{POINT}|MASK\s+\d+"
                 rf"|(?!NEW\b)[A-Za-z_][\w\[\]./-]*)")
ROUTE = rf"\S+(?:\s+(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+))*(?:\s+{ROUTE_ELEMENT})+"
NET_OPTIONS = re.compile(rf"(?:\s+\+\s+(?:USE\s+\w+|NONDEFAULTRULE\s+\S+|SOURCE\s+\w+|WEIGHT\s+\d+|PATTERN\s+\w+"
                         rf"|FIXEDBUMP|(?:ROUTED|FIXED|COVER|NOSHIELD)\s+{ROUTE}(?:\s+NEW\s+{ROUTE})*))*\s*", re.S)
SHAPES = (rf"(?:\s+(?:RECT\s*\(\s*{NUMBER}\s+{NUMBER}\s*\)\s*\(\s*{NUMBER}\s+{NUMBER}\s*\)"
          rf"|POLYGON(?:\s*\(\s*{NUMBER}\s+{NUMBER}\s*\)){{3,}}))+")
LAYER_BLOCKAGE = re.compile(rf"-\s+LAYER\s+\S+(?:\s+\+\s+(?:SPACING\s+\d+|DESIGNRULEWIDTH\s+\d+|MASK\s+\d+|COMPONENT"
                            rf"\s+\S+|SLOTS|FILLS|PUSHDOWN|EXCEPTPGNET))*{SHAPES}\s*", re.S)
PLACEMENT_BLOCKAGE = re.compile(rf"-\s+PLACEMENT(?P<options>(?:\s+\+\s+(?:SOFT|PARTIAL\s+[\d.]+|COMPONENT\s+\S+"
                                rf"|PUSHDOWN))*)(?P<shapes>{SHAPES})\s*", re.S)
SHAPE = re.compile(rf"(RECT|POLYGON)((?:\s*\(\s*{NUMBER}\s+{NUMBER}\s*\))+)")
CORNER = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# Split a DEF section into statements, each with its first line
def section(text, name, required):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    if not start:
        if required:
            raise CheckError(f"no {name} section")
        return [], 0
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise CheckError(f"{name} section has no end")
    body = text[start.end():end]
    statements = []
    line = text.count("\n", 0, start.end()) + 1
    for piece in body.split(";"):
        stripped = piece.strip()
        if stripped:
            statements.append((line + piece[:len(piece) - len(piece.lstrip())].count("\n"), stripped))
        line += piece.count("\n")
    if statements and statements[-1][1] and not body.rstrip().endswith(";"):
        raise CheckError(f"{name} section ends in an unterminated statement near line {statements[-1][0]}")
    if len(statements) != int(start.group(1)):
        raise CheckError(f"{name} section declares {start.group(1)} statements and holds {len(statements)}")
    return statements, int(start.group(1))


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    layout = {"dbu": int(units.group(1)), "components": {}, "nets": {}, "pin_net": {}, "blockages": []}

    # Components: master, status, place and orientation
    statements, _ = section(text, "COMPONENTS", True)
    for line, statement in statements:
        match = COMPONENT.fullmatch(statement)
        if not match:
            raise CheckError(f"{path}:{line}: component not understood: {statement[:80]!r}")
        name, master, status, x, y, orient = match.groups()
        layout["components"][unescape(name)] = {
            "master": master, "status": status or "UNPLACED",
            "place": (int(x), int(y)) if status else None, "orient": orient}

    # Nets: connections, the port as PIN
    statements, _ = section(text, "NETS", True)
    for line, statement in statements:
        match = NET_HEAD.fullmatch(statement)
        if not match or not NET_OPTIONS.fullmatch(match.group(3)):
            raise CheckError(f"{path}:{line}: net not understood: {statement[:80]!r}")
        net = unescape(match.group(1))
        members = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(match.group(2))]
        layout["nets"][net] = members
        for member in members:
            layout["pin_net"][member] = net

    # Placement blockages; routing blockages are read and left aside
    statements, _ = section(text, "BLOCKAGES", False)
    for line, statement in statements:
        placement = PLACEMENT_BLOCKAGE.fullmatch(statement)
        if placement:
            options = placement.group("options")
            kind = "partial" if "PARTIAL" in options else "soft" if "SOFT" in options else "hard"
            for shape, corners in SHAPE.findall(placement.group("shapes")):
                points = [(int(x), int(y)) for x, y in CORNER.findall(corners)]
                layout["blockages"].append({"kind": kind, "shape": shape, "points": points, "line": line})
        elif not LAYER_BLOCKAGE.fullmatch(statement):
            raise CheckError(f"{path}:{line}: blockage not understood: {statement[:80]!r}")
    return layout


# Whether a box and a blockage shape share area
def box_overlaps(box, blockage):
    left, bottom, right, top = box
    points = blockage["points"]
    if blockage["shape"] == "RECT":
        (x1, y1), (x2, y2) = points
        return left < max(x1, x2) and min(x1, x2) < right and bottom < max(y1, y2) and min(y1, y2) < top
    # A polygon overlaps when one of its edges crosses the box's inside or the box centre lies inside it
    centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
    inside = False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > centre_y) != (y2 > centre_y) and centre_x < x1 + (centre_y - y1) * (x2 - x1) / (y2 - y1):
            inside = not inside
        low, high = 0.0, 1.0
        crossed = True
        for p, q in ((x1 - x2, x1 - left), (x2 - x1, right - x1), (y1 - y2, y1 - bottom), (y2 - y1, top - y1)):
            if p == 0:
                if q <= 0:
                    crossed = False
                    break
            elif p < 0:
                low = max(low, q / p)
            else:
                high = min(high, q / p)
        if crossed and low < high:
            return True
    return inside


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of the final layout against the plan.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--used", default="", help="used spares, one a line; absent or empty means none")
    parser.add_argument("--halo", type=float, default=3.0, help="SRAM halo (um)")
    parser.add_argument("--bar-um", type=float, default=25.0, help="distance bar to a complete group (um)")
    parser.add_argument("--share-min-pct", type=float, default=1.0)
    parser.add_argument("--share-max-pct", type=float, default=3.0)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""), help="kit folder with lef/")
    parser.add_argument("--timeout", type=int, default=300, help="seconds before the check stops and fails")
    args = parser.parse_args()
    start = time.time()

    # Stop and fail past the time limit
    def stop(signum, frame):
        say(f"FAIL: stopped after {time.time() - start:.0f} s, limit {args.timeout} s")
        os._exit(1)
    signal.signal(signal.SIGALRM, stop)
    signal.alarm(args.timeout)

    try:
        failures = run(args, start)
    except (CheckError, NetlistError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    except Exception:
        traceback.print_exc()
        say(f"FAIL: crash: {sys.exc_info()[1]!r}")
        return 1
    say(f"done in {time.time() - start:.1f} s")
    if failures.items:
        say(f"FAIL: {failures.summary()}")
        return 1
    say("PASS")
    return 0


def run(args, start):
    failures = Failures()
    for path in (args.def_file, args.netlist) + ((args.used,) if args.used else ()):
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")

    # Read the layout, the netlist and the cells they use
    say(f"reading {args.def_file}")
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    parts = layout["components"]
    say(f"{len(parts)} components, {len(layout['nets'])} nets, {len(layout['blockages'])} placement blockage "
        f"shapes ({time.time() - start:.1f} s)")
    say(f"reading {args.netlist}")
    netlist = LayoutNetlist(args.netlist)
    instances = netlist.instances
    say(f"{len(instances)} instances, {len(netlist.drivers)} driven nets ({time.time() - start:.1f} s)")
    cells = read_lefs(args.platform, {part["master"] for part in parts.values()}
                      | {cell for cell, _ in instances.values() if cell != "assign"})

    def centre(part):
        width, height = cells[part["master"]]["size"]
        if part["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = part["place"]
        return x / dbu + width / 2, y / dbu + height / 2

    def box(part, grow=0.0):
        width, height = cells[part["master"]]["size"]
        if part["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = part["place"]
        margin = round(grow * dbu)
        return (x - margin, y - margin, x + round(width * dbu) + margin, y + round(height * dbu) + margin)

    # Find the spares and their groups
    spares_def = {name for name in parts if name.startswith("spare_")}
    spares_netlist = {name for name in instances if name.startswith("spare_")}
    spares = sorted(spares_def | spares_netlist)
    groups = {}
    for name in spares:
        match = SPARE.match(name)
        role = ROLE.match(match.group(2)) if match else None
        if not role:
            failures.add("spare name outside the plan", f"{name}")
            continue
        groups.setdefault(match.group(1), []).append(name)
    say(f"{len(spares)} spares ({len(spares_def)} in the DEF, {len(spares_netlist)} in the netlist) in {len(groups)} "
        f"groups")
    if not groups:
        failures.add("no spare groups", f"no instance named spare_gNNN_ROLE in {args.def_file} or {args.netlist}",
                     named=False)
        return failures

    # Read the used spares
    used = []
    if args.used:
        for number, line in enumerate(open(args.used), 1):
            name = line.split("#", 1)[0].strip()
            if not name:
                continue
            if len(name.split()) != 1:
                raise CheckError(f"{args.used}:{number}: line not understood: {line.rstrip()!r}")
            used.append(name)
    for name in used:
        if name not in spares or not SPARE.match(name):
            failures.add("used name that is not a spare", f"{name} (in {args.used})")
    used = {name for name in used if name in spares}
    say(f"{len(used)} used spares{' from ' + args.used if args.used else ''}")

    # Compare the DEF and the netlist
    differences = 0
    for name in spares:
        if name not in parts or name not in instances:
            failures.add("spare in only one file", f"{name} only in the {'DEF' if name in parts else 'netlist'}")
            differences += 1
            continue
        master = parts[name]["master"]
        if instances[name][0] != master:
            failures.add("spare master differs", f"{name} {master} in the DEF, {instances[name][0]} in the netlist")
            differences += 1
        lef = cells.get(master, {"inputs": [], "outputs": []})
        for pin in sorted(set(lef["inputs"] + lef["outputs"]) | set(instances[name][1])):
            bits = instances[name][1].get(pin, [])
            in_netlist = bits[0] if len(bits) == 1 else None if not bits else " ".join(bits)
            in_def = layout["pin_net"].get((name, pin))
            if in_netlist != in_def:
                failures.add("spare connection differs", f"{name} {pin} on {in_def} in the DEF, {in_netlist} in the "
                                                         f"netlist")
                differences += 1
    say(f"DEF and netlist spares compared: {differences} differences")

    # Count kinds per group against the bar
    kinds = {}
    complete = []
    say("group    " + " ".join(f"{kind:>11}" for kind in KINDS) + "  used  state")
    totals = {kind: 0 for kind in KINDS}
    for group, members in sorted(groups.items()):
        counts = {kind: 0 for kind in KINDS}
        for name in members:
            master = (parts.get(name) or {"master": instances[name][0] if name in instances else "?"})["master"]
            kind = kind_of(master)
            kinds[name] = kind
            role = ROLE.match(SPARE.match(name).group(2))
            if ROLE_KIND[role.group(1) or role.group(2)] != kind:
                failures.add("spare of another kind than its role", f"{name} is {master}")
            if kind in counts:
                counts[kind] += 1
                totals[kind] += 1
            else:
                failures.add("spare of a kind outside the plan", f"{name} is {master}")
            if master.endswith("_SL"):
                failures.add("SLVT spare", f"{name} is {master}")
        short = [f"{kind} {counts[kind]} of {BAR[kind]}" for kind in KINDS if counts[kind] < BAR[kind]]
        used_here = sum(name in used for name in members)
        state = "below the bar" if short else "incomplete" if used_here else "complete"
        if short:
            failures.add("group below the bar", f"g{group}: {', '.join(short)}")
        elif not used_here:
            complete.append(group)
        say(f"g{group}     " + " ".join(f"{counts[kind]:>11}" for kind in KINDS) + f"  {used_here:>4}  {state}")
    say("total    " + " ".join(f"{totals[kind]:>11}" for kind in KINDS) + f"  {len(used):>4}  "
        f"{len(complete)} of {len(groups)} groups complete")

    # Report the used spares as logic
    for name in sorted(used):
        cell, pins = instances.get(name, ("?", {}))
        lef = cells.get(cell, {"inputs": [], "outputs": []})
        connections = " ".join(f"{pin}={' '.join(pins.get(pin, [])) or '-'}"
                               for pin in sorted(set(lef["inputs"] + lef["outputs"]) | set(pins)))
        say(f"used {name} {kinds.get(name, '?')}: {connections}")

    # Place: FIXED, off the SRAMs and their halo, off the placement blockages
    srams = [(name, box(part, args.halo)) for name, part in parts.items()
             if cells[part["master"]]["class"] == "BLOCK" and part["place"]]
    placed_wrong = 0
    for name in spares:
        part = parts.get(name)
        if part is None:
            continue
        if part["status"] != "FIXED" or part["place"] is None:
            failures.add("spare not FIXED", f"{name} is {part['status']}")
            placed_wrong += 1
            continue
        cell_box = box(part)
        for sram, grown in srams:
            if cell_box[0] < grown[2] and grown[0] < cell_box[2] and cell_box[1] < grown[3] and grown[1] < cell_box[3]:
                failures.add("spare inside an SRAM halo", f"{name} at ({part['place'][0] / dbu:.3f}, "
                                                          f"{part['place'][1] / dbu:.3f}) within {args.halo:g} um of "
                                                          f"{sram}")
                placed_wrong += 1
        for blockage in layout["blockages"]:
            if box_overlaps(cell_box, blockage):
                failures.add("spare inside a placement blockage",
                             f"{name} at ({part['place'][0] / dbu:.3f}, {part['place'][1] / dbu:.3f}) in the "
                             f"{blockage['kind']} blockage of DEF line {blockage['line']}")
                placed_wrong += 1
    say(f"{len(srams)} SRAMs with a {args.halo:g} um halo, {len(layout['blockages'])} placement blockage shapes: "
        f"{placed_wrong} spares placed against the plan")

    # Check the tie nets of each group
    drivers, loads = netlist.drivers, netlist.loads
    ties = {}
    for group, members in groups.items():
        for name in members:
            kind = kinds.get(name)
            if kind not in ("TIEHI", "TIELO") or name not in instances:
                continue
            level = "hi" if kind == "TIEHI" else "lo"
            bits = instances[name][1].get("H" if level == "hi" else "L", [])
            if len(bits) != 1:
                if name not in used:
                    failures.add("spare tie cell without a net", f"{name}")
                continue
            ties.setdefault(group, {}).setdefault(level, set()).add(bits[0])
            if name in used:
                continue
            if bits[0] != f"spare_g{group}_{level}":
                failures.add("spare tie net named outside the plan",
                             f"{name} drives {bits[0]}, not spare_g{group}_{level}")
            strangers = [load for load in loads.get(bits[0], []) if not (load[0].startswith(f"spare_g{group}_"))]
            if strangers:
                failures.add("spare tie net loads a cell outside its group",
                             f"{bits[0]} reaches {strangers[0][0]} {strangers[0][1]} and {len(strangers) - 1} more")

    # Follow a net forward through buffers and inverters to the scan inputs and output ports it reaches;
    # any other load is returned too
    def scan_targets(net):
        found, others = [], []
        frontier, seen = [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "port":
                    found.append(("port", pin))
                    continue
                cell = instances[instance][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((instance, pin))
                elif (PASS_THROUGH.match(cell) or cell == "assign") and pin == "A":
                    output = instances[instance][1].get("Y", [])
                    if len(output) == 1:
                        frontier.append(output[0])
                else:
                    others.append((instance, pin))
        return found, others

    # Follow a net back through buffers and inverters to a port
    def source_port(net, allow):
        inversions = 0
        path = []
        for _ in range(200):
            driver = drivers.get(net)
            if driver is None:
                return None, inversions, path + [f"{net} undriven"]
            if driver[0] == "port":
                return driver[1], inversions, path
            cell = instances[driver[0]][0]
            path.append(f"{driver[0]} {cell}")
            if not (allow.match(cell) or cell == "assign"):
                return None, inversions, path
            inversions += bool(INVERTING.match(cell))
            source = instances[driver[0]][1].get("A", [])
            if len(source) != 1:
                return None, inversions, path
            net = source[0]
        return None, inversions, path

    # Trace the scan chains
    scan_ins = sorted((bit for bit in netlist.port_bits("input") if re.fullmatch(r"scan_in\[\d+\]", bit)),
                      key=lambda bit: int(bit[8:-1]))
    chain_of = {}
    lengths = []
    for entry in scan_ins + (["scan_ring_in"] if "scan_ring_in" in netlist.ports else []):
        exit_port = "scan_ring_out" if entry == "scan_ring_in" else entry.replace("scan_in", "scan_out")
        net, count = entry, 0
        while True:
            targets = [target for target in scan_targets(net)[0] if target[0] != "port" or target[1] == exit_port]
            if len(targets) != 1:
                failures.add("scan chain broken", f"{entry} after {count} flops reaches {len(targets)} scan inputs "
                                                  f"or {exit_port}")
                break
            if targets[0][0] == "port":
                break
            flop = targets[0][0]
            if flop in chain_of:
                failures.add("scan chain broken", f"{entry} returns to {flop} after {count} flops")
                break
            chain_of[flop] = entry
            count += 1
            qn = instances[flop][1].get("QN", [])
            if len(qn) != 1:
                failures.add("scan chain broken", f"{entry} ends at {flop}, whose QN has no net")
                break
            net = qn[0]
        if entry != "scan_ring_in":
            lengths.append(count)
    if not scan_ins:
        failures.add("scan chain broken", "no scan_in port in the netlist", named=False)
    say(f"{len(lengths)} core scan chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
        f"{len(chain_of)} flops on the chains")

    # Check each unused spare's connections
    unused = [name for name in spares if name not in used and name in instances and name in kinds]
    two_drivers = {}
    for bit, first, second in netlist.conflicts:
        two_drivers.setdefault(bit, []).extend([first, second])
    spare_flops = 0
    for name in unused:
        kind = kinds[name]
        group = SPARE.match(name).group(1)
        cell, pins = instances[name]
        lef = cells[cell]
        if kind in ("TIEHI", "TIELO"):
            continue
        level = TIE_LEVEL.get(kind)
        own = ties.get(group, {})
        wanted = [] if level is None else ["D"] if kind == "SDFH" else lef["inputs"]
        for pin in wanted:
            bits = pins.get(pin, [])
            net = bits[0] if len(bits) == 1 else None
            if net in own.get(level, set()):
                continue
            other = "hi" if level == "lo" else "lo"
            where = f"the group's {other} tie net" if net in own.get(other, set()) else net or "no net"
            failures.add("unused spare input not tied", f"{name} {pin} on {where}, not spare_g{group}_{level}")

        # Outputs: no load, and no other driver
        for pin in lef["outputs"]:
            bits = pins.get(pin, [])
            if not bits:
                continue
            net = bits[0]
            if kind == "SDFH":
                targets, others = scan_targets(net)
                if others or len(targets) > 1:
                    failures.add("unused spare output loaded", f"{name} {pin} on net {net} reaches "
                                                               f"{len(others)} loads off the scan chain and "
                                                               f"{len(targets)} scan inputs")
                continue
            members = [member for member in layout["nets"].get(net, []) if member != (name, pin)]
            other_driver = [driver for driver in two_drivers.get(net, []) if driver != (name, pin)]
            if loads.get(net) or members or other_driver:
                count = len(loads.get(net, []))
                detail = f"{name} {pin} on net {net}, which has {count} load{'' if count == 1 else 's'}"
                if other_driver:
                    detail += f" and another driver {other_driver[0][0]} {other_driver[0][1]}"
                failures.add("unused spare output loaded", detail + f" ({len(members)} other pins in the DEF)")

        # The flop: clock, scan enable and chain
        if kind == "SDFH":
            spare_flops += 1
            clock, inversions, path = source_port((pins.get("CLK") or [None])[0], PASS_THROUGH)
            if clock != "clk" or inversions % 2:
                gate = next((step for step in path if CLOCK_GATE.match(step.split()[-1])), None)
                failures.add("unused spare flop off the core clock",
                             f"{name} CLK from {clock or (gate and 'clock gate ' + gate) or path[-1:]} with "
                             f"{inversions} inversions")
            enable, inversions, path = source_port((pins.get("SE") or [None])[0], PASS_THROUGH)
            if enable != "scan_en" or inversions % 2:
                failures.add("unused spare flop off scan_en", f"{name} SE from {enable or path[-1:]} with "
                                                              f"{inversions} inversions")
            chain = chain_of.get(name)
            if chain is None or chain == "scan_ring_in":
                failures.add("unused spare flop off the core scan chains", f"{name} on {chain or 'no chain'}")
    say(f"{len(unused)} unused spares checked, {spare_flops} of them flops, "
        f"{sum(1 for name in unused if chain_of.get(name, 'scan_ring_in') != 'scan_ring_in')} flops on core chains")

    # Report the other nets with two drivers, used spares' among them; the tracing reads only the first driver
    unused_pins = {(name, pin) for name in unused for pin in instances[name][1]}
    for bit, found in two_drivers.items():
        if not any(driver in unused_pins for driver in found):
            failures.add("net with two drivers", f"{bit} from {found[0][0]} and {found[1][0]}")

    # Spare share of the standard cells
    standard = [name for name, (cell, _) in instances.items()
                if STANDARD_CELL.search(cell) and not PHYSICAL_ONLY.match(cell)]
    spare_count = sum(1 for name in standard if name.startswith("spare_"))
    share = 100.0 * spare_count / len(standard) if standard else 0.0
    say(f"spare share: {spare_count} spares of {len(standard)} standard cells, {share:.2f}% "
        f"(from {args.share_min_pct:g}% to {args.share_max_pct:g}%)")
    if not args.share_min_pct <= share <= args.share_max_pct:
        failures.add("spare share outside its range", f"{share:.2f}% ({spare_count} of {len(standard)})",
                     named=False)

    # Distance from every placed standard cell to its nearest complete groups
    names, points = [], []
    unplaced = 0
    for name, part in parts.items():
        master = part["master"]
        if name.startswith("spare_") or PHYSICAL_ONLY.match(master) or cells[master]["class"] != "CORE":
            continue
        if part["place"] is None:
            unplaced += 1
            continue
        names.append(name)
        points.append(centre(part))
    reach = []
    for group in complete:
        members = numpy.array([centre(parts[name]) for name in groups[group] if name in parts and parts[name]["place"]])
        # The farthest member by the four corner terms of the Manhattan distance
        reach.append([(-members[:, 0] - members[:, 1]).max(), (-members[:, 0] + members[:, 1]).max(),
                      (members[:, 0] - members[:, 1]).max(), (members[:, 0] + members[:, 1]).max()])
    say(f"{len(names)} placed standard cells (spares, taps, fill and decaps left out), {unplaced} unplaced; "
        f"{len(complete)} complete groups")
    if not names or not complete:
        failures.add("distance not measured", f"{len(names)} placed cells, {len(complete)} complete groups",
                     named=False)
        return failures
    xy = numpy.array(points)
    terms = numpy.array(reach)
    x, y = xy[:, 0:1], xy[:, 1:2]
    distance = numpy.maximum.reduce([x + y + terms[:, 0], x - y + terms[:, 1], -x + y + terms[:, 2],
                                     -x - y + terms[:, 3]])
    nearest = distance.argmin(axis=1)
    first = distance[numpy.arange(len(names)), nearest]
    worst = int(first.argmax())
    say(f"largest distance to the nearest complete group: {first[worst]:.2f} um, from {names[worst]} to "
        f"g{complete[nearest[worst]]} (bar {args.bar_um:g} um)")
    if first[worst] > args.bar_um:
        far = int((first > args.bar_um).sum())
        failures.add("cell beyond the distance bar",
                     f"{names[worst]} {first[worst]:.2f} um from g{complete[nearest[worst]]}, {far} cells over "
                     f"{args.bar_um:g} um")
    if len(complete) > 1:
        second = numpy.partition(distance, 1, axis=1)[:, 1]
        worst_second = int(second.argmax())
        say(f"for information: largest distance to the second-nearest complete group: {second[worst_second]:.2f} um, "
            f"from {names[worst_second]}")
    within = (distance <= args.bar_um).sum(axis=1)
    say(f"for information: {int((within == 1).sum())} cells have only one complete group within {args.bar_um:g} um, "
        f"{int((within == 0).sum())} none")
    return failures


if __name__ == "__main__":
    sys.exit(main())
