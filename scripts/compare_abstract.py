#!/usr/bin/env python3
"""Compare a block's abstract with a reference abstract: outline, pins and blockages.

Each abstract's macro is read for its class, size and foreign origin; each pin for its direction, use and
the rectangles of its ports on each layer; the obstructions (OBS) for their rectangles on each layer. Every
pin and layer of either file must be in the other with the same values. The check prints what it compared
and every difference, and fails on any difference, on a file without exactly one macro, or on a line in a
MACRO that it does not read.

  compare_abstract.py --ref OLD.lef --new NEW.lef
"""

import argparse
import re
import sys


def say(text):
    print(f"compare_abstract: {text}", flush=True)


def read_macro(path):
    """Return {class, size, foreign, pins: {name: {direction, use, shapes}}, obs: {layer: sorted rects}}."""
    macros = []
    macro = None
    pin = None
    in_port = False
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if macro is None:
                if words[0] == "MACRO":
                    macro = {"name": words[1], "pins": {}, "obs": {}}
                continue
            if pin is not None:
                if in_port:
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        pin["shapes"].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
                    elif words[0] == "END":
                        in_port = False
                    else:
                        raise ValueError(f"{path}:{number}: unread line in a port: {line}")
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    pin.setdefault("other", []).append(" ".join(words))
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "END":
                    pin = None
                else:
                    raise ValueError(f"{path}:{number}: unread line in a pin: {line}")
                continue
            if in_obs:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    macro["obs"].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END":
                    in_obs = False
                else:
                    raise ValueError(f"{path}:{number}: unread line in OBS: {line}")
                continue
            if words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": {}}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] in ("CLASS", "SIZE", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                macro[words[0].lower()] = " ".join(words[1:])
            elif words[0] == "END":
                macros.append(macro)
                macro = None
            else:
                raise ValueError(f"{path}:{number}: unread line in the macro: {line}")
    if len(macros) != 1:
        raise ValueError(f"{path}: {len(macros)} macros, where one is read")
    found = macros[0]
    for pin in found["pins"].values():
        pin["shapes"] = {layer: sorted(rects) for layer, rects in pin["shapes"].items()}
    found["obs"] = {layer: sorted(rects) for layer, rects in found["obs"].items()}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ref", required=True, help="reference abstract (LEF)")
    parser.add_argument("--new", required=True, help="abstract to compare (LEF)")
    args = parser.parse_args()
    try:
        ref = read_macro(args.ref)
        new = read_macro(args.new)
    except (OSError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1

    faults = []
    for key in ("name", "class", "size", "foreign", "origin"):
        if ref.get(key) != new.get(key):
            faults.append(f"macro {key}: {ref.get(key)} in the reference, {new.get(key)} in the new abstract")
    for name in sorted(set(ref["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            faults.append(f"pin {name}: missing in the new abstract")
            continue
        if name not in ref["pins"]:
            faults.append(f"pin {name}: not in the reference")
            continue
        old_pin, new_pin = ref["pins"][name], new["pins"][name]
        for key in ("direction", "use", "other"):
            if old_pin.get(key) != new_pin.get(key):
                faults.append(f"pin {name} {key}: {old_pin.get(key)} -> {new_pin.get(key)}")
        if old_pin["shapes"] != new_pin["shapes"]:
            faults.append(f"pin {name} shapes: {old_pin['shapes']} -> {new_pin['shapes']}")
    for layer in sorted(set(ref["obs"]) | set(new["obs"])):
        old_rects, new_rects = ref["obs"].get(layer, []), new["obs"].get(layer, [])
        if old_rects != new_rects:
            faults.append(f"blockages on {layer}: {len(old_rects)} rectangles in the reference, {len(new_rects)} in the "
                          f"new abstract, {len(set(old_rects) ^ set(new_rects))} differ")

    pin_shapes = sum(len(rects) for pin in new["pins"].values() for rects in pin["shapes"].values())
    pin_layers = sorted({layer for pin in new["pins"].values() for layer in pin["shapes"]})
    obs_rects = sum(len(rects) for rects in new["obs"].values())
    say(f"reference {args.ref}: macro {ref['name']}, size {ref.get('size')}, {len(ref['pins'])} pins")
    say(f"new {args.new}: macro {new['name']}, size {new.get('size')}, {len(new['pins'])} pins, {pin_shapes} pin "
        f"rectangles on {' '.join(pin_layers)}, {obs_rects} blockage rectangles on {len(new['obs'])} layers")
    for fault in faults[:40]:
        say(f"difference: {fault}")
    if faults:
        say(f"FAIL: {len(faults)} differences")
        return 1
    say("PASS: outline, pin names, directions, layers and positions, and blockages equal the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
