#!/usr/bin/env python3
# bse reserved M7 tracks in the final layout

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Checks, finish, read_def, supply_shapes  # noqa: E402


# Read the M7 shapes of each via that the technology LEF defines, relative to the via's origin
def lef_vias(path, dbu):
    vias = {}
    name = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) > 1:
            name, layer = words[1], None
            vias[name] = []
        elif words[0] == "LAYER" and name:
            layer = words[1]
        elif words[0] == "RECT" and name and layer == "M7":
            vias[name].append(tuple(round(float(value) * dbu) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return vias


# Collect the M7 shapes of the signal nets: wires and via pads
def signal_shapes(design, width, rule_widths, vias):
    shapes = []
    for statement in design["sections"]["NETS"]:
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        wire_width = rule_widths.get(rule.group(1), width) if rule else width
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            words = segment.split()
            if not words:
                continue
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment):
                last_x, last_y = points[-1] if points else (0, 0)
                points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
            via = words[-1] if not words[-1].endswith(")") else None
            if via in vias and points:
                x, y = points[-1]
                shapes += [(x + a, y + b, x + c, y + d) for a, b, c, d in vias[via]]
            if words[0] == "M7" and len(points) == 2 and "RECT" not in words:
                half = wire_width // 2
                (x1, y1), (x2, y2) = points
                shapes.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
            elif words[0] == "M7" and "RECT" in words and points:
                x, y = points[0]
                offsets = [int(value) for value in re.findall(r"-?\d+", segment.split("RECT", 1)[1])[:4]]
                shapes.append((x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--reserved", required=True, help="reserved M7 tracks written by the flow")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    args = parser.parse_args()
    checks = Checks()
    print("reading %s" % args.def_file, flush=True)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    reserved = [round(float(line) * dbu) for line in open(args.reserved) if line.strip() and line[0] != "#"]
    width = round(float(re.search(r"wire width ([\d.]+) um", open(args.reserved).read()).group(1)) * dbu)
    start, count, step = design["tracks"][("M7", "X")]
    checks.result("reserved tracks on the grid", bool(reserved) and all((x - start) % step == 0 for x in reserved),
                  "%d reserved tracks, M7 pitch %.3f um" % (len(reserved), step / dbu))

    # A shape clashes when it comes nearer a reserved track's centre than the edge of a wire on the next track
    keep = step - width // 2

    def clashes(shapes):
        found = []
        ordered = sorted(reserved)
        for left, bottom, right, top in shapes:
            for x in ordered:
                if x - keep >= right:
                    break
                if left < x + keep and right > x - keep:
                    found.append((left / dbu, bottom / dbu, x / dbu))
                    break
        return found

    # Check the supply straps and via pads
    supply = supply_shapes(design, "M7")
    found = clashes(supply)
    checks.result("M7 supply off the reserved tracks", not found,
                  "%d supply shapes on M7, %d within %.3f um of a reserved track%s" % (
                      len(supply), len(found), keep / dbu,
                      (", first at (%.3f, %.3f) by track %.3f" % found[0]) if found else ""))

    # Check the signal wires and via pads
    tech_lef = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    vias = lef_vias(tech_lef, dbu) if os.path.isfile(tech_lef) else {}
    if not vias:
        checks.result("technology vias", False, "no vias read from %s" % tech_lef)
        return finish(checks)
    for statement in design["sections"]["VIAS"]:
        name = statement.split()[1]
        vias[name] = [tuple(int(value) for value in match) for match in
                      re.findall(r"\+ RECT M7 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
    text = open(args.def_file).read() if not args.def_file.endswith(".gz") else ""
    rule_widths = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", text.split("NONDEFAULTRULES", 1)[1] if "NONDEFAULTRULES" in text
                             else "", re.S | re.M):
        layer = re.search(r"\+ LAYER M7 WIDTH (\d+)", match.group(2))
        if layer:
            rule_widths[match.group(1)] = int(layer.group(1))
    signal = signal_shapes(design, width, rule_widths, vias)
    found = clashes(signal)
    checks.result("M7 signal wires off the reserved tracks", not found,
                  "%d signal shapes on M7, %d within %.3f um of a reserved track%s" % (
                      len(signal), len(found), keep / dbu,
                      (", first at (%.3f, %.3f) by track %.3f" % found[0]) if found else ""))
    return finish(checks)


if __name__ == "__main__":
    sys.exit(main())
