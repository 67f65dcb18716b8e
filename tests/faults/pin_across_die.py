#!/usr/bin/env python3
# Pin moved to the opposite edge

import argparse
import re
import sys

import built_files


def main():
    parser = argparse.ArgumentParser(description="Mirror one pin of a DEF across the die's vertical centre line, "
                                                 "so that it stands on the opposite edge.")
    parser.add_argument("def_file", help="DEF in a copy of the project, relative path")
    parser.add_argument("--pin", default="idx_valid")
    args = parser.parse_args()

    # Find the die and the pin's place
    text = built_files.read(args.def_file)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"fault: no DIEAREA in {args.def_file}")
    left, right = int(die.group(1)), int(die.group(3))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    statement = re.search(r"^\s*- %s \+ NET .*?;" % re.escape(args.pin), pins.group(1) if pins else "", re.S | re.M)
    if not statement:
        sys.exit(f"fault: no pin {args.pin} in {args.def_file}")
    start = pins.start(1) + statement.start()
    place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)").search(text, start, pins.start(1) + statement.end())
    if not place:
        sys.exit(f"fault: pin {args.pin} has no place")

    # Mirror its x, keeping its distance from the edge
    x, y = int(place.group(2)), int(place.group(3))
    mirrored = left + right - x
    new = f"+ {place.group(1)} ( {mirrored} {y} )"
    built_files.write(args.def_file, built_files.edit(text, [(place.start(), place.end(), new)]))
    print(f"fault: pin {args.pin} moved from ({x / units:.3f}, {y / units:.3f}) to ({mirrored / units:.3f}, "
          f"{y / units:.3f}) um, to the opposite edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
