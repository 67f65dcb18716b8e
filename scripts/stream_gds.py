#!/usr/bin/env python3
# bse GDS stream from the final DEF

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--platform", required=True, help="kit platform folder")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--out", required=True, help="GDS file to write")
    parser.add_argument("--black-boxes", default=r"fakeram.*", help="cells that have no layout in the kit")
    args = parser.parse_args()

    # Take the layer map and reader options of the kit's technology
    # The technology names its LEF files relative to the DEF's folder, so they are given here in full; a
    # missing LEF would drop the vias with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(args.platform, "lef")
    lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lef_files += [os.path.join(lef_dir, name) for name in ("fakeram7_64x256.lef", "fakeram_256x128.lef")]
    for path in lef_files:
        if not os.path.isfile(path):
            sys.exit("missing LEF %s" % path)
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    # Placement blockages and regions guide the placer and are no mask: the kit's layer map has no layer for them, so they
    # are not streamed (scripts/check_gds_layers.py holds the GDS to the map)
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    # Read the DEF: wires, vias, pins and cell placements
    print("reading %s with %d LEF files" % (args.def_file, len(lef_files)), flush=True)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("no top cell %s in %s" % (args.top, args.def_file))

    # Empty the cells, keeping the vias, so that the kit's layouts take their place
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the kit's cell layouts into the same cells
    cell_gds = [os.path.join(args.platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("L", "R", "SL")]
    for path in cell_gds:
        if not os.path.isfile(path):
            sys.exit("missing cell layout %s" % path)
        print("merging %s" % path, flush=True)
        layout.read(path)

    # Keep the top cell's tree alone
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    # Check that every cell has a layout, black boxes aside
    black_box = re.compile(args.black_boxes)
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != args.top]
    missing = [name for name in empty if not black_box.fullmatch(name)]
    boxes = [name for name in empty if black_box.fullmatch(name)]
    print("black boxes: %s" % (" ".join(sorted(boxes)) or "none"))
    if missing:
        sys.exit("cells without a layout: %s" % " ".join(sorted(missing)))
    orphans = [cell.name for cell in result.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        sys.exit("cells placed nowhere: %s" % " ".join(sorted(orphans)))

    # Write
    result.write(args.out)
    print("wrote %s: %d cells, top %s" % (args.out, result.cells(), args.top))
    return 0


if __name__ == "__main__":
    sys.exit(main())
