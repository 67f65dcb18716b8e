#!/usr/bin/env python3
"""Speed grades of bse: the constraint variables and the design file of each level.

Each level's sign-off configuration (signoff/LEVEL.toml) sets the core period and the core ports' budgets as
variables of every mode. The constraints read them, and the flow exports them from the same configuration, so
that the flow and the sign-off time one grade with one set of numbers.

  grade.py vars CONFIG            print the variables as NAME=VALUE words, for make
  grade.py design CONFIG OUT      write the level's design file: design.json with the core clock of the grade
  grade.py design CONFIG OUT --check
                                  fail unless OUT equals what the command would write

design.json stays the one list of RTL files, bench files and bench runs; a grade's design file is written from
it and differs in the core clock's period and target alone.
"""

import argparse
import json
import sys
import tomllib

NAMES = ("BSE_PERIOD_PS", "BSE_CORE_BUDGET_PS", "BSE_GATHER_BUDGET_PS")
BASE_DESIGN = "design.json"
CORE_CLOCK = "clk"


def grade_vars(config_path):
    """The variables of the configuration's modes, which every mode must give alike."""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    modes = config.get("mode", [])
    if not modes:
        raise SystemExit("grade: %s has no [[mode]]" % config_path)
    found = None
    for mode in modes:
        values = {name: mode.get("vars", {}).get(name) for name in NAMES}
        missing = [name for name, value in values.items() if value is None]
        if missing:
            raise SystemExit("grade: mode %s of %s lacks %s" % (mode.get("name"), config_path, ", ".join(missing)))
        for name, value in values.items():
            if not str(value).isdigit():
                raise SystemExit("grade: %s = %r in %s is not a whole number of ps" % (name, value, config_path))
        if found is not None and values != found:
            raise SystemExit("grade: the modes of %s give different variables" % config_path)
        found = values
    return found


def design_text(config_path):
    """design.json with the core clock at the grade's period, in the same layout as design.json."""
    period_ns = int(grade_vars(config_path)["BSE_PERIOD_PS"]) / 1000.0
    with open(BASE_DESIGN) as handle:
        lines = handle.read().split("\n")
    clocks = [index for index, line in enumerate(lines) if '"port": "%s"' % CORE_CLOCK in line]
    if len(clocks) != 1:
        raise SystemExit("grade: %s has %d lines for clock %s" % (BASE_DESIGN, len(clocks), CORE_CLOCK))
    entry = json.loads(lines[clocks[0]].strip().rstrip(","))
    entry["period_ns"] = period_ns
    entry["target_ns"] = period_ns
    indent = lines[clocks[0]][:len(lines[clocks[0]]) - len(lines[clocks[0]].lstrip())]
    comma = "," if lines[clocks[0]].rstrip().endswith(",") else ""
    lines[clocks[0]] = indent + json.dumps(entry) + comma
    text = "\n".join(lines)
    json.loads(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=("vars", "design"))
    parser.add_argument("config")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    if args.action == "vars":
        print(" ".join("%s=%s" % item for item in grade_vars(args.config).items()))
        return 0
    if not args.out:
        parser.error("design needs OUT")
    text = design_text(args.config)
    if args.check:
        try:
            with open(args.out) as handle:
                current = handle.read()
        except OSError as error:
            print("check grade design: FAIL: %s" % error)
            return 1
        if current != text:
            print("check grade design: FAIL: %s differs from design.json with the clock of %s" % (args.out, args.config))
            return 1
        print("check grade design: PASS: %s is design.json with the clock of %s" % (args.out, args.config))
        return 0
    with open(args.out, "w") as handle:
        handle.write(text)
    print("wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
