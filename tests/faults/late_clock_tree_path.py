#!/usr/bin/env python3
# A timing view whose clock insertion ends later than the block's registers

import argparse
import re
import sys

import built_files


def main():
    parser = argparse.ArgumentParser(description="Add a delay to the max_clock_tree_path of a clock pin in a "
                                                 "timing view, so that the view's latest clock pin stands later "
                                                 "than the sign-off's latest register.")
    parser.add_argument("lib", help="timing view in a copy of the project, relative path")
    parser.add_argument("--pin", default="clk", help="clock pin of the view")
    parser.add_argument("--ps", type=float, default=30.0, help="delay added to every table value, ps")
    args = parser.parse_args()

    text = built_files.read(args.lib)
    pin = text.find('pin("%s")' % args.pin)
    if pin < 0:
        sys.exit(f"fault: no pin {args.pin} in {args.lib}")
    start = text.find("timing_type : max_clock_tree_path;", pin)
    if start < 0:
        sys.exit(f"fault: no max_clock_tree_path on {args.pin}")
    end = text.find("}", text.find("cell_fall", start))
    later = lambda match: 'values("%s")' % ",".join("%.2f" % (float(value) + args.ps)
                                                   for value in match.group(1).split(","))
    text = text[:start] + re.sub(r'values\("([^"]+)"\)', later, text[start:end]) + text[end:]
    open(args.lib, "w").write(text)
    print(f"fault: max_clock_tree_path of {args.pin} in {args.lib} later by {args.ps:.1f} ps")


if __name__ == "__main__":
    main()
