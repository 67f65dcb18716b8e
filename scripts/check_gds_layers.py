#!/usr/bin/env python3
"""List the layers of a GDS and fail on any that the kit's layer map does not name.

The kit's layer map is its KLayout layer properties (platform/KLayout/*.lyp), read as the mask comparison reads
it (scripts/compare_masks.py, class LayerMap). Each layer of the GDS is printed with its name in the map and
its shape count over the whole cell tree; a layer that the map does not list fails the check. A GDS that cannot
be read, or one with no layer at all, fails as well.

  check_gds_layers.py --gds FILE --top CELL --platform DIR
"""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_masks import LayerMap  # noqa: E402


def say(text):
    print(f"check_gds_layers: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="GDS file to check")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--platform", required=True, help="kit platform folder, with KLayout/*.lyp and *.lyt")
    args = parser.parse_args()

    layer_map = LayerMap(args.platform)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        say(f"FAIL: no top cell {args.top} in {args.gds}")
        return 1

    # Count each layer's shapes over the cell tree
    rows = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        rows.append((key, layer_map.names.get(key), count))
    rows.sort()
    if not rows:
        say(f"FAIL: {args.gds} has no layer")
        return 1

    unknown = [row for row in rows if row[1] is None]
    for key, name, count in rows:
        say("layer %d/%d %s: %d shapes" % (key[0], key[1], name or "NOT IN THE KIT'S LAYER MAP", count))
    say(f"{len(rows)} layers in {args.gds}; layer map {layer_map.properties_path}, {len(layer_map.entries)} entries")
    if unknown:
        say("FAIL: %d layers not in the kit's layer map: %s"
            % (len(unknown), " ".join("%d/%d" % row[0] for row in unknown)))
        return 1
    say(f"PASS: all {len(rows)} layers are in the kit's layer map")
    return 0


if __name__ == "__main__":
    sys.exit(main())
