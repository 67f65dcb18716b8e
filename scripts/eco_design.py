#!/usr/bin/env python3
"""Design file of an ECO's patched copy.

An ECO that changes function keeps the frozen design's RTL, bench, model and cases as they are; its source
patch is applied to a copy under build/ (make eco-src). The copy's design file is the level's design file with
the RTL, the bench files, the model and the cases taken from the copy, and the bench's run of the cases told
where they are (+cases=FOLDER, which the patched bench reads). Clocks, resets, macros, runs and the
specification stay the level's.

  eco_design.py BASE COPY OUT            write OUT from the level's design file BASE and the copy's folder COPY
  eco_design.py BASE COPY OUT --check    fail unless OUT equals what the command would write

The ECO's design files in eco/ are written by this script and checked by make eco-src.
"""

import argparse
import json
import sys

CASES_RUN = "+test=cases"
CASES_FOLDER = "tests/cases"


def in_copy(copy, path):
    return copy.rstrip("/") + "/" + path


def design_text(base_path, copy):
    with open(base_path) as handle:
        design = json.load(handle)
    design["files"] = [in_copy(copy, path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [in_copy(copy, path) for path in bench["files"]]
    if bench["data"] != [CASES_FOLDER]:
        raise SystemExit("eco_design: %s reads %s, not %s alone" % (base_path, bench["data"], CASES_FOLDER))
    cases = in_copy(copy, CASES_FOLDER)
    bench["data"] = [cases]
    runs = [index for index, words in enumerate(bench["plusargs"]) if words.split()[0] == CASES_RUN]
    if len(runs) != 1:
        raise SystemExit("eco_design: %s has %d runs of the cases" % (base_path, len(runs)))
    bench["plusargs"][runs[0]] += " +cases=" + cases
    design["model"] = in_copy(copy, design["model"])
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base", help="the level's design file")
    parser.add_argument("copy", help="the patched copy's folder, relative to the project's root")
    parser.add_argument("out")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    text = design_text(args.base, args.copy)
    if args.check:
        try:
            with open(args.out) as handle:
                committed = handle.read()
        except OSError as error:
            print("eco_design: FAIL: %s cannot be read: %s" % (args.out, error))
            return 1
        if committed != text:
            print("eco_design: FAIL: %s differs from the one written from %s" % (args.out, args.base))
            return 1
        print("eco_design: %s equals the one written from %s" % (args.out, args.base))
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    print("eco_design: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
