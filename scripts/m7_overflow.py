#!/usr/bin/env python3
# bse global-route overflow check

import argparse
import re
import struct
import sys
import zlib

LAYERS = ["M%d" % number for number in range(1, 8)]
VERTICAL = {"M1", "M3", "M5", "M7"}


# Read the final congestion table and the M7 track count of the route log
def read_log(path):
    text = open(path).read()
    tracks = re.search(r"groute: M7 has (\d+) tracks, (\d+) blocked, (\d+) kept", text)
    table = text.split("Final congestion report:")
    if len(table) < 2:
        raise SystemExit("no final congestion report in %s" % path)
    rows = {}
    for line in table[-1].splitlines()[1:]:
        if not line.strip() or line.startswith("Layer") or line.startswith("---"):
            continue
        match = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
        if not match:
            raise SystemExit("unparsed line in the congestion report: %s" % line)
        name = match.group(1)
        rows[name] = {"resource": int(match.group(2)), "demand": int(match.group(3)),
                      "usage": float(match.group(4)), "overflow": int(match.group(7))}
        if name == "Total":
            break
    return rows, tracks


# Count each layer's tracks in every gcell column or row of the DEF
def track_positions(def_path, reserved):
    text = open(def_path).read()
    positions = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        if layer in LAYERS and (axis == "X") == (layer in VERTICAL):
            values = [int(start) + index * int(step) for index in range(int(count))]
            positions.setdefault(layer, set()).update(values)
    positions["M7"] -= reserved
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return positions, die


# Add up route guides into usage per gcell and layer
def guide_usage(guide_path, size):
    usage = {}
    with open(guide_path) as guides:
        seen = set()
        for line in guides:
            words = line.split()
            if len(words) == 1:
                seen = set()
                continue
            if len(words) != 5 or words[4] not in LAYERS:
                continue
            x1, y1, x2, y2 = (int(value) // size for value in words[:4])
            for column in range(x1, max(x1 + 1, x2)):
                for row in range(y1, max(y1 + 1, y2)):
                    key = (column, row, words[4])
                    if key not in seen:
                        seen.add(key)
                        usage[key] = usage.get(key, 0) + 1
    return usage


# Write an RGB picture as PNG
def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Draw the congestion map: the fullest layer of each gcell, from dark blue through green to red at full
def congestion_map(args, reserved_path):
    dbu = 1000
    reserved = {round(float(line) * dbu) for line in open(reserved_path) if line.strip() and line[0] != "#"}
    positions, die = track_positions(args.def_file, reserved)
    size = round(args.gcell * dbu)
    usage = guide_usage(args.guide, size)
    columns, rows = (die[2] - die[0]) // size + 1, (die[3] - die[1]) // size + 1
    capacity = {}
    for layer, values in positions.items():
        for value in values:
            capacity[(layer, value // size)] = capacity.get((layer, value // size), 0) + 1
    scale = args.scale
    pixels = bytearray(columns * scale * rows * scale * 3)
    worst = {}
    for (column, row, layer), count in usage.items():
        tracks = capacity.get((layer, column if layer in VERTICAL else row), 0)
        ratio = count / tracks if tracks else 0.0
        if ratio > worst.get((column, row), (0.0, ""))[0]:
            worst[(column, row)] = (ratio, layer)
    full = {}
    for (column, row), (ratio, layer) in worst.items():
        shade = min(ratio, 1.0)
        colour = (int(255 * max(0.0, 2 * shade - 1)), int(255 * (1 - abs(2 * shade - 1))),
                  int(255 * max(0.0, 1 - 2 * shade)) // 2 + 40)
        if ratio >= 0.9:
            full[layer] = full.get(layer, 0) + 1
        for dy in range(scale):
            for dx in range(scale):
                offset = (((rows - 1 - row) * scale + dy) * columns * scale + column * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(args.map, columns * scale, rows * scale, pixels)
    print("congestion map %s: %d x %d gcells of %.2f um, %d gcells at 90%% or more of a layer's tracks (%s)" % (
        args.map, columns, rows, args.gcell, sum(full.values()),
        ", ".join("%s %d" % item for item in sorted(full.items())) or "none"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the global route stage")
    parser.add_argument("--guide", help="route guides, for the congestion map")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the tracks of the congestion map")
    parser.add_argument("--reserved", help="reserved M7 tracks written by the flow")
    parser.add_argument("--map", help="PNG file for the congestion map")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--all-layers", action="store_true", help="fail on overflow on any layer, not only M7")
    args = parser.parse_args()

    rows, tracks = read_log(args.log)
    missing = [layer for layer in LAYERS + ["Total"] if layer not in rows]
    if missing:
        raise SystemExit("congestion report lacks %s" % " ".join(missing))
    print("%-6s %10s %10s %8s %9s" % ("layer", "resource", "demand", "usage", "overflow"))
    for layer in LAYERS + ["Total"]:
        row = rows[layer]
        print("%-6s %10d %10d %7.2f%% %9d" % (layer, row["resource"], row["demand"], row["usage"], row["overflow"]))

    # The M7 figure counts the kept tracks only when every third track was blocked before routing
    if not tracks:
        raise SystemExit("the route log does not give the M7 track count")
    total, blocked, kept = (int(value) for value in tracks.groups())
    if abs(blocked - total / 3) > 1 or kept != total - blocked:
        raise SystemExit("M7 has %d of %d tracks blocked, not every third" % (blocked, total))
    print("M7: %d of %d tracks kept, resource %d, overflow %d" % (kept, total, rows["M7"]["resource"],
                                                                   rows["M7"]["overflow"]))
    if args.map:
        if not (args.guide and args.def_file and args.reserved):
            raise SystemExit("the congestion map needs --guide, --def and --reserved")
        congestion_map(args, args.reserved)
    results = [("M7 overflow", rows["M7"]["overflow"])]
    if args.all_layers:
        results.append(("total overflow", rows["Total"]["overflow"]))
    for name, overflow in results:
        print("check %s: %s, %d" % (name, "pass" if overflow == 0 else "FAIL", overflow))
    failed = sum(1 for name, overflow in results if overflow)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
