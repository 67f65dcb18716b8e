#!/usr/bin/env python3
"""Compare the masks of a patched layout with its base, layer by layer.

Both GDS files are read whole and compared in the hierarchy, exactly and by content, not by bytes, so the
date fields, library name and record layout of the files do not count. Compared: the database unit; the
top cell's name (one top cell in each file, the one named by --top); the set of cell names; every child
cell's shapes on every layer and its instances, as multisets (a library cell that changes is a front-end
change); the top cell's instances by cell name, transformation and array; and the top cell's shapes on
every layer as multisets of exact geometry (type, points, widths, path ends, text strings). Properties (net
and instance names) are not compared. The set of layers that hold shapes must be the same in both files.

The shape differences are counted on each layer as the flattened design has them: an instance added or
removed counts every shape of its cell on that layer, so a via added between M2 and M3 counts on M2, V2 and
M3. The base count minus the removed plus the added must give the patched count. Where every difference of
a layer lies in the top cell, the area of the XOR of the two layers is measured in windows around the
differing shapes; outside those windows the two layers are the same by construction.

A layer differs when its geometry differs (the XOR is not empty, or cannot be measured) or its texts do. A
layer whose shapes differ while its geometry is the same (a via pad that lies inside a cell's pin) keeps
its mask and is named as such. Every layer is classed from the kit's layer map: on a front-end layer, a
supply layer (V7 and above) or a layer that is not in the map, any shape that differs fails; a layer of
the signal stack from M1 up to M7 that differs is a mask that the revision needs. A layer that is not in
the map and identical in both files is named and does not fail.
"""

import argparse
import glob
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

TOP_SIGNAL_LAYER = "M7"
CONDUCTOR_START = "M1"
CLASSES = {"front end": "fails", "signal": "revision mask", "supply": "fails", "not in the map": "fails"}
SHAPE_KINDS = ("box", "path", "polygon", "text")


def say(text):
    print(f"compare_masks: {text}", flush=True)


class LayerMap:
    """Names and classes of the kit's layers, in the order of the kit's layer properties."""

    def __init__(self, platform):
        # Find the kit's layer properties and technology
        properties = sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyp")))
        technologies = sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyt")))
        if len(properties) != 1 or len(technologies) != 1:
            raise ValueError(f"need one .lyp and one .lyt in {platform}/KLayout, found {len(properties)} and "
                             f"{len(technologies)}")
        self.properties_path, self.technology_path = properties[0], technologies[0]
        technology = ElementTree.parse(self.technology_path).getroot()

        # Read the names that the LEF/DEF reader gives to unnamed entries (the die area)
        reader_names = {}
        lefdef_map = technology.findtext("reader-options/lefdef/layer-map") or ""
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef_map):
            reader_names.setdefault((int(layer), int(datatype)), name)

        # Read the entries in file order: GDS layer/datatype, layer name, purpose
        self.entries = []
        for element in ElementTree.parse(self.properties_path).getroot().iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", element.findtext("source") or "")
            if not source:
                continue
            key = (int(source.group(1)), int(source.group(2)))
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", element.findtext("name") or "").split()
            if label:
                name = label[0]
                purpose = "_".join(label[1:]).lower()
                if purpose and purpose != "drawing":
                    name = f"{name}.{purpose}"
            else:
                name = reader_names.get(key, "%d/%d" % key)
            self.entries.append((key, name))
        self.names = dict(reversed(self.entries))

        # Follow the conductor stack from M1 up through the technology's connectivity
        connectivity = technology.find("connectivity")
        symbols = {}
        links = {}
        for element in connectivity.findall("symbols") if connectivity is not None else []:
            symbol = re.match(r"\s*(\w+)\s*=\s*'(\d+)/(\d+)'\s*$", element.text or "")
            if symbol:
                symbols[symbol.group(1)] = int(symbol.group(2))
        for element in connectivity.findall("connection") if connectivity is not None else []:
            parts = [part.strip() for part in (element.text or "").split(",")]
            if len(parts) == 3:
                links[parts[0]] = (parts[1], parts[2])
        self.stack = []
        conductor = CONDUCTOR_START
        while conductor in symbols and conductor not in self.stack:
            self.stack.append(conductor)
            via, conductor = links.get(conductor, (None, None))
            if via not in symbols:
                break
            self.stack.append(via)
        if CONDUCTOR_START not in self.stack or TOP_SIGNAL_LAYER not in self.stack:
            raise ValueError(f"no conductor stack from {CONDUCTOR_START} to {TOP_SIGNAL_LAYER} in the "
                             f"connectivity of {self.technology_path}")
        stack_layers = {symbols[name]: position for position, name in enumerate(self.stack)}
        top_signal = self.stack.index(TOP_SIGNAL_LAYER)

        # Class each entry
        # The map lists the layers from the well up to V0 before M1, and those are the front end. It
        # lists the threshold-voltage implants (SLVT, LVT, SRAMVT), the trench layer SDT, the substrate
        # pin and the cell and die markers after V9, out of physical order, so every entry off the
        # conductor stack from M1 up counts as front end too. On the stack, V7 and above carry the supply.
        self.classes = {}
        first_conductor = next((index for index, (key, _) in enumerate(self.entries)
                                if stack_layers.get(key[0]) == 0), None)
        if first_conductor is None:
            raise ValueError(f"no {CONDUCTOR_START} entry in {self.properties_path}")
        for index, (key, _) in enumerate(self.entries):
            position = stack_layers.get(key[0])
            if position is None:
                self.classes.setdefault(key, "front end")
            elif index < first_conductor:
                raise ValueError(f"{self.names[key]} of the conductor stack is listed before {CONDUCTOR_START}")
            else:
                self.classes.setdefault(key, "signal" if position <= top_signal else "supply")
        self.front_end_before = [name for key, name in self.entries[:first_conductor]]
        self.positions = {key: index for index, (key, _) in reversed(list(enumerate(self.entries)))}

    def name(self, key):
        return self.names.get(key, "%d/%d" % key)

    def klass(self, key):
        return self.classes.get(key, "not in the map")

    def order(self, key):
        return self.positions.get(key, len(self.positions)), key


def read_layout(path, label):
    if not os.path.isfile(path):
        raise ValueError(f"{label} {path} is not a readable file")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"cannot read {label} {path}: {error}")
    say(f"read {label} {path} ({os.path.getsize(path)} bytes) in {time.time() - start:.1f} s: "
        f"{layout.cells()} cells, {len(layout.layer_indexes())} layers")
    return layout


def used_layers(layout):
    """Layer/datatype of every layer that holds a shape in some cell."""
    used = {}
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def hierarchy_counts(layout, top, layers):
    """Placements of each cell in the flattened top, and each cell's flattened shape count per layer."""
    children = {}
    for cell in layout.each_cell():
        counts = Counter()
        for instance in cell.each_inst():
            counts[instance.cell_index] += instance.size()
        children[cell.cell_index()] = counts
    placements = defaultdict(int)
    placements[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        for child, count in children[index].items():
            placements[child] += placements[index] * count
    flat = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = {key: cell.shapes(layer).size() for key, layer in layers.items()}
        for child, count in children[index].items():
            for key, value in flat[child].items():
                own[key] += count * value
        flat[index] = own
    return placements, flat


class Differences(db.LayoutDiff):
    """Shape and instance differences per cell and layer, from the hierarchical comparison."""

    def __init__(self):
        super().__init__()
        self.cell = None
        self.layer = None
        self.shapes = defaultdict(Counter)
        self.instances = defaultdict(lambda: {"a": [], "b": []})
        self.windows = defaultdict(list)
        self.texts = set()
        self.on_begin_cell = self.begin_cell
        self.on_begin_layer = self.begin_layer
        self.on_instance_in_a_only = lambda instance, properties: self.instance("a", instance)
        self.on_instance_in_b_only = lambda instance, properties: self.instance("b", instance)
        for kind in SHAPE_KINDS:
            for side in ("a", "b"):
                setattr(self, f"on_{kind}_in_{side}_only",
                        lambda shape, properties, kind=kind, side=side: self.shape(kind, side, shape))

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, kind, side, shape):
        self.shapes[(self.cell, self.layer)][side] += 1
        if kind == "text":
            self.texts.add(self.layer)
        else:
            self.windows[(self.cell, self.layer)].append(shape.bbox())

    def instance(self, side, instance):
        self.instances[self.cell][side].append(instance.dup())


def xor_area(base, patched, key, boxes):
    """Area in dbu^2 of the XOR of one layer of the two top cells inside the windows given."""
    windows = db.Region()
    for box in boxes:
        windows.insert(box)
    windows.merge()
    regions = []
    for layout in (base, patched):
        index = layout.find_layer(key[0], key[1])
        if index is None:
            regions.append(db.Region())
            continue
        shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), index, windows, True)
        regions.append(db.Region(shapes) & windows)
    return (regions[0] ^ regions[1]).area()


def compare(args, layer_map, faults):
    # Read both files
    base = read_layout(args.base, "base")
    patched = read_layout(args.patched, "patched")
    if base.dbu != patched.dbu:
        faults.append(f"database units differ: {base.dbu:g} um in the base, {patched.dbu:g} um patched")
        return None

    # Check the top cells and the cell definitions
    for label, layout in (("base", base), ("patched", patched)):
        tops = sorted(cell.name for cell in layout.top_cells())
        if tops != [args.top]:
            faults.append(f"top cells of the {label} are {' '.join(tops) or 'none'}, not {args.top} alone")
    base_cells = {cell.name for cell in base.each_cell()}
    patched_cells = {cell.name for cell in patched.each_cell()}
    for label, names in (("base only", base_cells - patched_cells), ("patched only", patched_cells - base_cells)):
        if names:
            shown = " ".join(sorted(names)[:10]) + (" ..." if len(names) > 10 else "")
            faults.append(f"cell definitions in the {label}: {len(names)} ({shown})")
    if faults:
        return None
    say(f"top cell {args.top} in both; the same {len(base_cells)} cell definitions")

    # Check the layers that hold shapes
    base_layers = used_layers(base)
    patched_layers = used_layers(patched)
    for label, keys in (("base", set(base_layers) - set(patched_layers)),
                        ("patched", set(patched_layers) - set(base_layers))):
        for key in sorted(keys):
            faults.append(f"layer {layer_map.name(key)} ({key[0]}/{key[1]}) holds shapes in the {label} only")
    keys = sorted(set(base_layers) | set(patched_layers), key=layer_map.order)
    unmapped = [key for key in keys if layer_map.klass(key) == "not in the map"]
    for key in unmapped:
        say(f"layer {key[0]}/{key[1]} is not in the kit's layer map")

    # Compare the hierarchy
    start = time.time()
    differences = Differences()
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.DontSummarizeMissingLayers)
    identical = differences.compare(base, patched, flags)
    say(f"compared the hierarchy in {time.time() - start:.1f} s: "
        f"{'identical' if identical else 'differences found'}")

    # Fail on every child cell that changed
    changed_cells = sorted({cell for cell, _ in differences.shapes if cell != args.top}
                           | {cell for cell in differences.instances if cell != args.top})
    for cell in changed_cells:
        layers = sorted({key for name, key in differences.shapes if name == cell}, key=layer_map.order)
        moved = sum(len(side) for side in differences.instances.get(cell, {}).values())
        parts = [f"shapes on {' '.join(layer_map.name(key) for key in layers)}"] if layers else []
        parts += [f"{moved} instances"] if moved else []
        faults.append(f"cell {cell} differs in content: {', '.join(parts)}")

    # Count shapes per layer in the flattened top
    start = time.time()
    base_places, base_flat = hierarchy_counts(base, base.top_cell(),
                                              {key: base.find_layer(*key) for key in base_layers})
    patched_places, patched_flat = hierarchy_counts(patched, patched.top_cell(),
                                                    {key: patched.find_layer(*key) for key in patched_layers})
    base_total = base_flat[base.top_cell().cell_index()]
    patched_total = patched_flat[patched.top_cell().cell_index()]
    say(f"counted the flattened shapes in {time.time() - start:.1f} s")

    # Attribute the differences to layers: shapes, then instances with their cells' shapes
    removed, added = Counter(), Counter()
    nested = set()
    for (cell, key), sides in differences.shapes.items():
        removed[key] += sides["a"] * base_places[base.cell_by_name(cell)] if cell in base_cells else 0
        added[key] += sides["b"] * patched_places[patched.cell_by_name(cell)] if cell in patched_cells else 0
        if cell != args.top:
            nested.add(key)
    for cell, sides in differences.instances.items():
        for side, layout, places, flat, counter in (("a", base, base_places, base_flat, removed),
                                                    ("b", patched, patched_places, patched_flat, added)):
            parent = places[layout.cell_by_name(cell)]
            for instance in sides[side]:
                for key, count in flat[instance.cell_index].items():
                    if count:
                        counter[key] += parent * instance.size() * count
                        if cell == args.top:
                            index = layout.find_layer(*key)
                            differences.windows[(cell, key)].append(instance.bbox_per_layer(layout, index))
                        else:
                            nested.add(key)

    # Tabulate every layer
    rows = []
    start = time.time()
    for key in keys:
        row = {"layer": layer_map.name(key), "gds": "%d/%d" % key, "class": layer_map.klass(key),
               "base_shapes": base_total.get(key, 0), "patched_shapes": patched_total.get(key, 0),
               "removed": removed[key], "added": added[key], "xor_area_um2": None}
        row["shapes_differ"] = bool(row["removed"] or row["added"])
        row["texts_differ"] = key in differences.texts
        if row["base_shapes"] - row["removed"] + row["added"] != row["patched_shapes"]:
            faults.append(f"layer {row['layer']}: {row['base_shapes']} - {row['removed']} + {row['added']} shapes "
                          f"is not the patched count {row['patched_shapes']}")
        if row["shapes_differ"] and key not in nested:
            boxes = differences.windows.get((args.top, key), [])
            row["xor_area_um2"] = xor_area(base, patched, key, boxes) * base.dbu * base.dbu if boxes else 0.0
        row["mask_differs"] = row["shapes_differ"] and (row["xor_area_um2"] != 0.0 or row["texts_differ"])
        rows.append(row)
    say(f"measured the XOR areas in {time.time() - start:.1f} s")
    return rows


def report(rows, faults, elapsed, args):
    # Print the layers whose shapes differ
    changed = [row for row in rows if row["shapes_differ"]]
    if changed:
        print("%-14s %-8s %-15s %10s %10s %8s %8s %12s" % ("layer", "gds", "class", "base", "patched",
                                                             "removed", "added", "xor um2"))
        for row in changed:
            area = "-" if row["xor_area_um2"] is None else "%.4f" % row["xor_area_um2"]
            print("%-14s %-8s %-15s %10d %10d %8d %8d %12s" % (row["layer"], row["gds"], row["class"],
                                                                row["base_shapes"], row["patched_shapes"],
                                                                row["removed"], row["added"], area))
    if rows:
        say(f"{len(rows) - len(changed)} layers identical, {len(changed)} with shapes that differ")
    for row in rows:
        if row["class"] == "not in the map" and not row["shapes_differ"]:
            say(f"layer {row['gds']}, not in the map, is identical in both files ({row['base_shapes']} shapes)")

    # Judge each layer by its class
    # A layer whose shapes differ while its XOR is empty (a via pad inside a cell's pin, say) keeps its mask.
    # On a layer that must not change, any shape that differs fails all the same.
    for row in changed:
        if CLASSES[row["class"]] == "fails":
            layer = f"layer {row['gds']}, not in the map," if row["class"] == "not in the map" else \
                f"{row['class']} layer {row['layer']} ({row['gds']})"
            faults.append(f"{layer} differs: shapes removed {row['removed']}, added {row['added']}")
        elif not row["mask_differs"]:
            say(f"layer {row['layer']}: {row['removed']} shapes removed and {row['added']} added, the same "
                f"geometry, so the same mask")
    differing = [row["layer"] for row in rows if row["mask_differs"]]
    listed = ": " + " ".join(differing) if differing else ""

    # Write the records
    result = "FAIL" if faults else "PASS"
    if args.json:
        # Write the record even for a failed comparison
        record = {"base": args.base, "patched": args.patched, "top": args.top, "result": result,
                  "faults": faults, "differing": differing, "identical_layers": len(rows) - len(changed),
                  "seconds": round(elapsed, 1), "layers": rows}
        with open(args.json, "w") as output:
            json.dump(record, output, indent=1)
        say(f"wrote {args.json}")
    for fault in faults:
        say(f"fault: {fault}")
    say(f"ran in {elapsed:.1f} s")
    if faults:
        more = f"; {len(faults) - 3} more faults" if len(faults) > 3 else ""
        compared = f"; {len(differing)} layers differ{listed}" if rows else ""
        say(f"FAIL: {'; '.join(faults[:3])}{more}{compared}")
        return 1
    say(f"PASS: {len(differing)} layers differ{listed}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare a patched layout's GDS with its base's, layer by layer.")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--patched", required=True, help="GDS of the patched layout")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--platform", required=True, help="kit platform folder, with KLayout/*.lyp and *.lyt")
    parser.add_argument("--json", help="file for the per-layer figures")
    args = parser.parse_args()
    start = time.time()
    faults = []
    try:
        layer_map = LayerMap(args.platform)
        say(f"layer map {layer_map.properties_path}: {len(layer_map.entries)} entries; front end listed before "
            f"{CONDUCTOR_START}: {' '.join(layer_map.front_end_before)}; conductor stack {' '.join(layer_map.stack)}; "
            f"supply above {TOP_SIGNAL_LAYER}")
        rows = compare(args, layer_map, faults)
    except Exception as error:
        faults.append(f"{type(error).__name__}: {error}" if not isinstance(error, ValueError) else str(error))
        rows = None
    return report(rows or [], faults, time.time() - start, args)


if __name__ == "__main__":
    sys.exit(main())
