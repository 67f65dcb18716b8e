#!/usr/bin/env python3
"""Power of a sign-off power report by kind of cell, and leakage outside the SRAMs by threshold voltage.

Reads a sign-off run's power report (--power: the run's folder or its power/ subfolder): power/instances.tsv,
one row per instance, with its columns found by name from the header (instance, cell, and power columns
named internal, switching, leakage and total with a unit suffix _w, _mw or _uw), and the run's
report.json (total, internal, switching and leakage power). The report's total holds the power that the
sign-off configuration adds to each SRAM instance ([power] macro_mw), which the table does not. That
figure is read from the configuration (--config, default signoff/NAME.toml of the project, NAME from the
report, with its included files) and added to each SRAM instance as the column "added".

Reads the final netlist (--netlist) with the kit's LEF files for pin directions (the netlist reader of
hold_classes.py), and, where the report holds instances that the netlist lacks, the final DEF (--def):
such an instance must be placed in the DEF as a tap, filler or decap cell of the same master.

Kinds, each instance in exactly one, in this order:
  SRAM           fakeram instances
  registers      sequential cells (SDF, DFF, DHL, DLL, ASYNC_DFF masters)
  clock tree     every cell on the clock network: traced from the ports clk and ring_clk through
                 buffers, inverters (BUF, HB, INV, CKINV) and clock gates (ICG, CLK to GCLK) to the clock pins
                 that end it; this takes in the tree's buffers, the SRAM clock buffers and the clock gates
  hold cells     instances named holdNNNN
  wire buffers   instances named max_lengthNNNN (buffers of the 60 um wire cut)
  logic          every other cell, listed below the table by name: rebuffer, remap, input and output port
                 buffers, load_slew, spares, tie cells, synthesized cells, taps and fillers

Leakage outside the SRAMs is given by the threshold voltage of the master's suffix (_ASAP7_75t_R, _L,
_SL: RVT, LVT, SLVT), with the cell count of each; taps and fillers are counted apart. The checks table
prints the report's total, internal, switching and leakage power beside the sums, and the report's macro,
sequential and clock groups beside the SRAM, register and clock tree kinds.

Fails (exit 1) on a row of instances.tsv that cannot be read, an instance of the report missing from the
netlist (and the DEF), an instance of the netlist missing from the report, a master that differs, a row
whose parts do not add up to its total, a clock gate, SRAM clock buffer (NAME_clock_buffer) or tree
buffer (clkbuf_NAME) that the trace does not reach, a part or a sum of the kinds that differs from the
report's figure by more than 0.1%.
"""

import argparse
import collections
import json
import os
import re
import sys
import tomllib

from hold_classes import Failure, Netlist, kit_lefs, read_def, read_lef

PROGRAM = "power_kinds"
SRAM_CELL = re.compile(r"^fakeram")
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
STAGE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CLOCK_PORTS = ["clk", "ring_clk"]
KINDS = ["SRAM", "registers", "clock tree", "hold cells", "wire buffers", "logic"]
PARTS = ["internal", "switching", "leakage"]
CLOCK_GROUPS = ["tree buffers (clkbuf)", "SRAM clock buffers", "clock gates", "other buffers and inverters"]
UNITS = {"w": 1e3, "mw": 1.0, "uw": 1e-3}
LOGIC_GROUPS = [("rebuffer", r"^rebuffer\d+$"), ("remap", r"^remap\d+$"), ("input port buffers", r"^input\d+$"),
                ("output port buffers", r"^output\d+$"), ("load_slew", r"^load_slew\d+$"),
                ("spare cells", r"^spare_"), ("taps", None), ("fillers and decaps", None), ("tie cells", None),
                ("synthesized cells", None)]


# Find the report's files
def report_files(folder):
    if os.path.isfile(os.path.join(folder, "power", "instances.tsv")):
        return os.path.join(folder, "power", "instances.tsv"), os.path.join(folder, "report.json")
    if os.path.isfile(os.path.join(folder, "instances.tsv")):
        return os.path.join(folder, "instances.tsv"), os.path.join(os.path.dirname(os.path.abspath(folder)),
                                                                     "report.json")
    raise Failure(f"no instances.tsv in {folder} or {os.path.join(folder, 'power')}")


# Read instances.tsv: power per instance in mW, columns found by the header
def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = {}
        for index, name in enumerate(header):
            match = re.match(r"^(internal|switching|leakage|total)_(w|mw|uw)$", name)
            if match:
                columns[match.group(1)] = (index, UNITS[match.group(2)])
            elif name in ("instance", "cell"):
                columns[name] = (index, None)
        for needed in ("instance", "cell", "total"):
            if needed not in columns:
                raise Failure(f"{path}: no column {needed!r} in the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}: {line.strip()!r}")
            row = {"cell": fields[columns["cell"][0]]}
            name = fields[columns["instance"][0]]
            if not name or not row["cell"]:
                raise Failure(f"{path}:{number}: empty instance or cell name")
            for part in PARTS + ["total"]:
                if part not in columns:
                    continue
                index, scale = columns[part]
                try:
                    value = float(fields[index])
                except ValueError:
                    raise Failure(f"{path}:{number}: {header[index]} is not a number: {fields[index]!r}")
                if value != value or value < 0.0 or value == float("inf"):
                    raise Failure(f"{path}:{number}: {header[index]} is {fields[index]!r}")
                row[part] = value * scale
            if all(part in row for part in PARTS):
                parts = sum(row[part] for part in PARTS)
                if abs(parts - row["total"]) > 1e-9 + 1e-6 * abs(row["total"]):
                    raise Failure(f"{path}:{number}: parts add up to {parts:.9g} mW, total {row['total']:.9g} mW")
            if name in rows:
                raise Failure(f"{path}:{number}: instance {name} appears twice")
            rows[name] = row
    if not rows:
        raise Failure(f"{path}: no instance rows")
    return rows, [part for part in PARTS if part in columns]


# Power added to each macro by the sign-off configuration and its included files
def macro_added(config, root):
    added = {}
    seen = set()

    def read(path):
        full = path if os.path.isabs(path) else os.path.join(root, path)
        if full in seen:
            return
        seen.add(full)
        try:
            with open(full, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Failure(f"cannot read configuration {full}: {error}")
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            read(include)
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            if cell in added and added[cell] != value:
                raise Failure(f"macro_mw of {cell} given twice: {added[cell]} and {value}")
            added[cell] = float(value)

    read(config)
    return added


# Every cell on the clock network, traced from the clock ports
def clock_network(netlist):
    cells = set()
    sinks = collections.Counter()
    others = collections.Counter()
    frontier = []
    for port in CLOCK_PORTS:
        if port not in netlist.ports:
            raise Failure(f"no clock port {port} in the netlist")
        frontier.append(netlist.find(port))
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.unknown:
            instance, pin = netlist.unknown[net][0]
            raise Failure(f"clock net {net} reaches {instance}/{pin}, a cell without a LEF")
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                others["output port"] += 1
                continue
            cell = netlist.instances[instance]["cell"]
            if (STAGE_CELL.match(cell) and pin == "A") or (CLOCK_GATE_CELL.match(cell) and pin == "CLK"):
                cells.add(instance)
                output = netlist.output_net(instance)
                if output is None:
                    raise Failure(f"clock cell {instance} ({cell}) has no single output")
                frontier.append(output)
            elif (SEQUENTIAL_CELL.match(cell) and pin == "CLK") or (SRAM_CELL.match(cell) and pin == "clk"):
                sinks["register clock pins" if SEQUENTIAL_CELL.match(cell) else "SRAM clock pins"] += 1
            else:
                others[f"{re.sub(THRESHOLD, '', cell)}/{pin}"] += 1
    return cells, sinks, others


def kind_of(name, cell, clock_cells):
    if SRAM_CELL.match(cell):
        return "SRAM"
    if SEQUENTIAL_CELL.match(cell):
        return "registers"
    if name in clock_cells:
        return "clock tree"
    if re.match(r"^hold\d+$", name):
        return "hold cells"
    if re.match(r"^max_length\d+$", name):
        return "wire buffers"
    return "logic"


def clock_group(name, cell):
    if CLOCK_GATE_CELL.match(cell):
        return "clock gates"
    if name.endswith("_clock_buffer"):
        return "SRAM clock buffers"
    if name.startswith("clkbuf_"):
        return "tree buffers (clkbuf)"
    return "other buffers and inverters"


def logic_group(name, cell):
    if cell.startswith("TAPCELL"):
        return "taps"
    if PHYSICAL_CELL.match(cell):
        return "fillers and decaps"
    for group, pattern in LOGIC_GROUPS:
        if pattern and re.match(pattern, name):
            return group
    if cell.startswith("TIE"):
        return "tie cells"
    return "synthesized cells"


# Plain and reStructuredText tables
def table_lines(headers, rows, rst):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]

    def line(row):
        return "  ".join(str(value).ljust(widths[index]) if index == 0 else str(value).rjust(widths[index])
                         for index, value in enumerate(row)).rstrip()

    rule = "  ".join(("=" if rst else "-") * width for width in widths)
    if rst:
        return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]
    return [line(headers), rule] + [line(row) for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--power", required=True, help="sign-off run folder, or its power/ subfolder")
    parser.add_argument("--netlist", required=True, help="final netlist (flat structural Verilog)")
    parser.add_argument("--def", dest="def_file", help="final DEF, for taps and fillers that the netlist lacks")
    parser.add_argument("--config", help="sign-off configuration of the run (default signoff/NAME.toml)")
    parser.add_argument("--label", default="", help="name of the layout and level in the output")
    parser.add_argument("--rst", help="also write the tables as reStructuredText to this file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""), help="kit folder with lef/")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    try:
        # Read the report
        table_path, report_path = report_files(args.power)
        print(f"{PROGRAM}: reading {table_path}", flush=True)
        rows, parts = read_instances(table_path)
        print(f"{PROGRAM}: {len(rows)} instance rows, parts {', '.join(parts) or 'none'}", flush=True)
        try:
            report = json.load(open(report_path))
            figures = report["figures"]
            report_total = float(figures["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Failure(f"cannot read the total power from {report_path}: {error!r}")
        config = args.config or os.path.join("signoff", f"{report.get('name', '')}.toml")
        added = macro_added(config, root)
        print(f"{PROGRAM}: {config}: macro_mw " +
              (", ".join(f"{cell} {value:g}" for cell, value in sorted(added.items())) or "none"), flush=True)
        label = args.label or report.get("name", "")

        # Read the netlist and trace the clock network
        cells = read_lef(kit_lefs(args.platform))
        print(f"{PROGRAM}: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist, cells)
        clock_cells, sinks, others = clock_network(netlist)
        gates = sorted(name for name, instance in netlist.instances.items()
                       if CLOCK_GATE_CELL.match(instance["cell"]))
        sram_buffers = sorted(name for name in netlist.instances if name.endswith("_clock_buffer"))
        tree_buffers = sorted(name for name in netlist.instances if name.startswith("clkbuf_"))
        for name in gates + sram_buffers + tree_buffers:
            if name not in clock_cells:
                raise Failure(f"{name} ({netlist.instances[name]['cell']}) is not on the clock network "
                              f"traced from {', '.join(CLOCK_PORTS)}")
        print(f"{PROGRAM}: clock network: {len(clock_cells)} cells ({len(gates)} clock gates, "
              f"{len(sram_buffers)} SRAM clock buffers), " +
              ", ".join(f"{count} {name}" for name, count in sorted(sinks.items())), flush=True)
        if others:
            print(f"{PROGRAM}: note: the clock network also reaches " +
                  ", ".join(f"{name} x{count}" for name, count in sorted(others.items())))

        # Match the report's instances with the netlist and the DEF
        placed = None
        for name, row in rows.items():
            instance = netlist.instances.get(name)
            if instance is not None:
                if instance["cell"] != row["cell"]:
                    raise Failure(f"instance {name} is a {row['cell']} in the report, a {instance['cell']} "
                                  f"in the netlist")
                continue
            if not PHYSICAL_CELL.match(row["cell"]):
                raise Failure(f"instance {name} ({row['cell']}) of the report is missing from the netlist")
            if args.def_file is None:
                raise Failure(f"instance {name} ({row['cell']}) of the report is missing from the netlist "
                              f"(give --def for taps and fillers)")
            if placed is None:
                print(f"{PROGRAM}: reading {args.def_file} for taps and fillers", flush=True)
                placed, _ = read_def(args.def_file)
            if name not in placed or placed[name][0] != row["cell"]:
                raise Failure(f"instance {name} ({row['cell']}) of the report is in neither the netlist "
                              f"nor the DEF")
        for name, instance in netlist.instances.items():
            if name not in rows:
                raise Failure(f"instance {name} ({instance['cell']}) of the netlist is missing from the report")
    except Failure as error:
        print(f"{PROGRAM}: FAIL: {error}")
        return 1

    # Sum by kind
    sums = {kind: collections.Counter() for kind in KINDS}
    logic = collections.defaultdict(collections.Counter)
    clock = collections.defaultdict(collections.Counter)
    threshold = collections.defaultdict(collections.Counter)
    for name, row in rows.items():
        cell = row["cell"]
        kind = kind_of(name, cell, clock_cells)
        extra = added.get(cell, 0.0) if kind == "SRAM" else 0.0
        values = {part: row.get(part, 0.0) for part in parts}
        values.update({"added": extra, "total": row["total"] + extra, "cells": 1})
        sums[kind].update(values)
        if kind == "logic":
            logic[logic_group(name, cell)].update(values)
        if kind == "clock tree":
            clock[clock_group(name, cell)].update(values)
        if kind != "SRAM":
            match = THRESHOLD.search(cell)
            group = "taps, fillers" if PHYSICAL_CELL.match(cell) else \
                (THRESHOLD_NAMES[match.group(1)] if match else "other")
            threshold[group].update({"cells": 1, "leakage": row.get("leakage", 0.0)})
    missing = [cell for cell in added if not any(SRAM_CELL.match(row["cell"]) and row["cell"] == cell
                                                 for row in rows.values())]
    total = sum(sums[kind]["total"] for kind in KINDS)

    def mw(value):
        return f"{value:.3f}"

    lines = []

    def section(title, rst):
        out = [title]
        if rst:
            out += ["-" * len(title), ""]
        return out

    def tables(rst):
        out = []
        headers = ["kind", "cells"] + [f"{part} mW" for part in parts] + ["added mW", "total mW", "share %"]
        table = []
        for kind in KINDS:
            values = sums[kind]
            table.append([kind, int(values["cells"])] + [mw(values[part]) for part in parts] +
                         [mw(values["added"]), mw(values["total"]), f"{100.0 * values['total'] / total:.1f}"])
        table.append(["sum", sum(int(sums[kind]["cells"]) for kind in KINDS)] +
                     [mw(sum(sums[kind][part] for kind in KINDS)) for part in parts] +
                     [mw(sum(sums[kind]["added"] for kind in KINDS)), mw(total), "100.0"])
        out += section(f"Power of {label} by kind", rst)
        notes = [f"Report {table_path} and the netlist {args.netlist}.",
                 "Column added is the sign-off configuration's macro_mw per SRAM, which the report's total holds "
                 "and its instance table does not.",
                 "The clock tree is every buffer, inverter and clock gate on the network traced from "
                 f"{' and '.join(CLOCK_PORTS)}; register and SRAM clock pins count with their cells."]
        out += [" ".join(notes), ""] if rst else [f"  {note}" for note in notes]
        out += table_lines(headers, table, rst) + [""]

        headers = ["clock tree, by cell", "cells"] + [f"{part} mW" for part in parts] + ["total mW"]
        table = [[group, int(clock[group]["cells"])] + [mw(clock[group][part]) for part in parts] +
                 [mw(clock[group]["total"])] for group in CLOCK_GROUPS if clock[group]["cells"]]
        out += section(f"Clock tree of {label}, by cell", rst)
        out += table_lines(headers, table, rst) + [""]

        headers = ["logic, by name", "cells"] + [f"{part} mW" for part in parts] + ["total mW"]
        table = [[group, int(logic[group]["cells"])] + [mw(logic[group][part]) for part in parts] +
                 [mw(logic[group]["total"])] for group, _ in LOGIC_GROUPS if logic[group]["cells"]]
        out += section(f"Logic of {label}, by instance name", rst)
        out += table_lines(headers, table, rst) + [""]

        order = ["SLVT", "LVT", "RVT", "other", "taps, fillers"]
        table = [[group, int(threshold[group]["cells"]), mw(threshold[group]["leakage"])]
                 for group in order if threshold[group]["cells"]]
        table.append(["sum", sum(int(value["cells"]) for value in threshold.values()),
                      mw(sum(value["leakage"] for value in threshold.values()))])
        out += section(f"Leakage of {label} outside the SRAMs, by threshold voltage", rst)
        out += table_lines(["threshold", "cells", "leakage mW"], table, rst) + [""]

        out += section(f"Checks of {label}", rst)
        checks = [["total, sum of kinds", mw(total)], ["total, report", mw(report_total)]]
        for part in parts:
            key = f"{part}_power_mw"
            if key in figures:
                checks.append([f"{part}, report", mw(float(figures[key]))])
                checks.append([f"{part}, sum of instances", mw(sum(sums[kind][part] for kind in KINDS))])
        for kind, key in (("SRAM", "macro_power_mw"), ("registers", "sequential_power_mw"),
                          ("clock tree", "clock_power_mw")):
            if key in figures:
                checks.append([f"{kind}, report's {key}", mw(float(figures[key]))])
        out += table_lines(["figure", "mW"], checks, rst) + [""]
        return out

    for line in tables(False):
        print(line)
    if args.rst:
        with open(args.rst, "w") as output:
            output.write("\n".join(tables(True)))
        print(f"{PROGRAM}: wrote {args.rst}")

    # Judge the sums
    failed = False
    if missing:
        print(f"{PROGRAM}: FAIL: macro_mw names {', '.join(missing)}, which the report does not hold")
        failed = True
    for part in parts:
        key = f"{part}_power_mw"
        if key in figures:
            mine = sum(sums[kind][part] for kind in KINDS)
            theirs = float(figures[key])
            if abs(mine - theirs) > 0.001 * max(abs(theirs), 1e-9):
                print(f"{PROGRAM}: FAIL: {part} power of the instances {mine:.4f} mW, report {theirs:.4f} mW")
                failed = True
    difference = abs(total - report_total) / report_total if report_total else float("inf")
    if difference > 0.001:
        print(f"{PROGRAM}: FAIL: sum of kinds {total:.4f} mW, report total {report_total:.4f} mW "
              f"({100.0 * difference:.3f}% apart, more than 0.1%)")
        failed = True
    if failed:
        return 1
    print(f"{PROGRAM}: PASS: sum of kinds {total:.4f} mW, report total {report_total:.4f} mW "
          f"({100.0 * difference:.4f}% apart)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
