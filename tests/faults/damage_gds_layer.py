#!/usr/bin/env python3
# Rectangle added to one mask layer of a GDS

import argparse
import os
import sys

import built_files

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import compare_masks  # noqa: E402
import klayout.db as db  # noqa: E402

SIDE_UM = 0.2
STEP_UM = 1.0
RINGS = 150


def main():
    parser = argparse.ArgumentParser(description="Add one small rectangle on a named layer of the kit's layer map "
                                                 "to the top cell of a GDS, where that layer is empty.")
    parser.add_argument("gds", help="GDS in a copy of the project, relative path")
    parser.add_argument("--layer", default="Gate", help="layer name in the kit's layer map")
    parser.add_argument("--top", default="bse", help="top cell name")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"), help="kit platform folder")
    args = parser.parse_args()

    # Resolve the layer from the kit's layer map
    layer_map = compare_masks.LayerMap(args.platform)
    keys = [key for key, name in layer_map.entries if name == args.layer]
    if not keys:
        sys.exit(f"fault: no layer {args.layer} in {layer_map.properties_path}")
    key = keys[0]

    # Read the layout
    path = built_files.inside(args.gds)
    print(f"fault: reading {path}", flush=True)
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fault: no top cell {args.top} in {path}")
    index = layout.layer(key[0], key[1])

    # Find a free spot on that layer, walking out from the die centre
    side = round(SIDE_UM / layout.dbu)
    step = round(STEP_UM / layout.dbu)
    centre = top.bbox().center()
    spot = None
    for ring in range(RINGS):
        steps = range(-ring, ring + 1)
        for dx, dy in [(dx, dy) for dx in steps for dy in steps if max(abs(dx), abs(dy)) == ring]:
            box = db.Box(0, 0, side, side).moved(centre.x + dx * step, centre.y + dy * step)
            if not top.bbox().contains(box.p1) or not top.bbox().contains(box.p2):
                continue
            if db.RecursiveShapeIterator(layout, top, index, box, False).at_end():
                spot = box
                break
        if spot:
            break
    if spot is None:
        sys.exit(f"fault: no free {SIDE_UM} um square on {args.layer} near the centre of {args.top}")

    # Add the rectangle and replace the file
    top.shapes(index).insert(spot)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    temporary = f"{path}.fault"
    layout.write(temporary, options)
    os.replace(temporary, built_files.inside(path))
    print(f"fault: wrote {path}")
    print(f"fault: {SIDE_UM} um square on {args.layer} ({key[0]}/{key[1]}) in {args.top} at "
          f"({spot.left * layout.dbu:.3f}, {spot.bottom * layout.dbu:.3f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
