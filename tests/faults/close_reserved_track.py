#!/usr/bin/env python3
# Reserved M7 track closed in the abstract

import argparse
import re
import sys

import built_files


def main():
    parser = argparse.ArgumentParser(description="Add an M7 obstruction over the reserved track nearest the die "
                                                 "centre to an abstract LEF.")
    parser.add_argument("lef", help="abstract LEF in a copy of the project, relative path")
    parser.add_argument("--reserved", default="build/pnr/m7_reserved_tracks.txt", help="reserved M7 tracks of the flow")
    args = parser.parse_args()

    # Find the die and the reserved track nearest its centre
    text = built_files.read(args.lef)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"fault: no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    tracks = [float(line) for line in open(built_files.inside(args.reserved)) if line.strip() and not line.startswith("#")]
    wire = re.search(r"wire width ([\d.]+) um", open(args.reserved).read())
    if not tracks or not wire:
        sys.exit(f"fault: no reserved tracks or wire width in {args.reserved}")
    x = min(tracks, key=lambda track: abs(track - width / 2))
    wire_width = float(wire.group(1))

    # Add a rectangle of one wire's width over it to the M7 obstruction
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", text, re.S | re.M)
    layer = re.search(r"^\s*LAYER M7 ;\n", obstruction.group(1) if obstruction else "", re.M)
    if not layer:
        sys.exit(f"fault: no M7 obstruction in {args.lef}")
    position = obstruction.start(1) + layer.end()
    rect = "     RECT  %.3f %.3f %.3f %.3f ;\n" % (x - wire_width / 2, 0.0, x + wire_width / 2, height)
    built_files.write(args.lef, built_files.edit(text, [(position, position, rect)]))
    print(f"fault: M7 obstruction one wire wide ({wire_width:.3f} um) and die-high on the reserved track at x = {x:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
