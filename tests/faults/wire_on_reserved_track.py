#!/usr/bin/env python3
# Signal wire on a reserved M7 track

import argparse
import re
import sys

import built_files

WIRE_LENGTH_UM = 5.0


def main():
    parser = argparse.ArgumentParser(description="Add an M7 wire along the reserved track nearest the die centre "
                                                 "to one signal net of a DEF.")
    parser.add_argument("def_file", help="DEF in a copy of the project, relative path")
    parser.add_argument("--reserved", default="build/pnr/m7_reserved_tracks.txt", help="reserved M7 tracks of the flow")
    parser.add_argument("--net", default="idx_valid", help="signal net that gets the wire")
    args = parser.parse_args()

    # Find the die and the reserved track nearest its centre
    text = built_files.read(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = [round(float(line) * units) for line in open(built_files.inside(args.reserved))
              if line.strip() and not line.startswith("#")]
    if not tracks:
        sys.exit(f"fault: no reserved tracks in {args.reserved}")
    centre_x, centre_y = (die[0] + die[2]) // 2, (die[1] + die[3]) // 2
    x = min(tracks, key=lambda track: abs(track - centre_x))
    half = round(WIRE_LENGTH_UM * units / 2)

    # Add the wire to the net, after its own wiring
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    statement = re.search(r"^\s*- %s\s.*?;" % re.escape(args.net), nets.group(1) if nets else "", re.S | re.M)
    if not statement:
        sys.exit(f"fault: no net {args.net} in {args.def_file}")
    end = nets.start(1) + statement.end() - 1
    start = len(text[:end].rstrip())
    wire = f"\n      + ROUTED M7 ( {x} {centre_y - half} ) ( {x} {centre_y + half} ) "
    built_files.write(args.def_file, built_files.edit(text, [(start, end, wire)]))
    print(f"fault: net {args.net} has an M7 wire of {WIRE_LENGTH_UM:g} um on the reserved track at x = "
          f"{x / units:.3f} um, y = {(centre_y - half) / units:.3f} to {(centre_y + half) / units:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
