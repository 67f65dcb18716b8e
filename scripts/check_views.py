#!/usr/bin/env python3
# bse timing views in the static timer

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Checks, finish  # noqa: E402

CLOCKS = ("clk", "ring_clk")

# The resets have no hold check, since the constraints take it off at their synchronizers
RESETS = ("rst_n", "ring_rst_n")
PERIOD_PS = 833.0
INPUT_SLEW_PS = 20.0

# Loads of the specification's port budgets, in fF
LOADS = {"key_ready": 4.0, "qry_ready": 4.0}
DEFAULT_LOAD = 10.0

# Timer script: read the view, list the arcs of each port, then time a wrapper around the cell
# The clock is propagated, as at a top with its tree built, so the arcs count the block's own insertion delay.
TIMER_SCRIPT = """\
read_liberty {lib}
set cell [lindex [get_lib_cells */bse] 0]
if {{$cell eq ""}} {{ puts "view: no cell bse"; exit 1 }}
foreach arc_set [$cell timing_arc_sets] {{
    set from [$arc_set from]
    set to [$arc_set to]
    if {{$from eq "NULL"}} {{ set from $to }}
    puts "arc: [$from name] [$to name] [$arc_set role]"
}}
read_verilog {wrapper}
link_design bse_view_top
create_clock -name clk -period {period} [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition {slew} [all_inputs]
{loads}
set_input_delay 0 -clock clk [get_ports key_data*]
set_output_delay 0 -clock clk [get_ports idx_valid]
foreach {{kind delay}} {{setup max hold min}} {{
    set path [lindex [find_timing_paths -from [get_ports key_data*] -path_delay $delay -sort_by_slack] 0]
    puts "timed: key_data $kind slack [get_property $path slack] at [get_full_name [get_property $path endpoint]]"
    set path [lindex [find_timing_paths -to [get_ports idx_valid] -path_delay $delay -sort_by_slack] 0]
    puts "timed: idx_valid $kind slack [get_property $path slack]"
}}
"""


# Read the signal pins of the abstract with their directions
def lef_pins(path):
    pins = {}
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = {}
        elif pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0]] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return {name: fields["DIRECTION"] for name, fields in pins.items() if fields.get("USE") == "SIGNAL"}


# Write a top module that wires every port of the cell, or bus, to a port of its own
def write_wrapper(path, pins):
    ports = {}
    for name, direction in pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, [direction, []])[1] += [] if bit is None else [bit]
    with open(path, "w") as verilog:
        verilog.write("module bse_view_top (%s);\n" % ", ".join(sorted(ports)))
        for base, (direction, bits) in sorted(ports.items()):
            width = "[%d:0] " % max(bits) if bits else ""
            verilog.write("  %s %s%s;\n" % ("input" if direction == "INPUT" else "output", width, base))
        verilog.write("  bse u_bse (%s);\n" % ", ".join(".%s(%s)" % (base, base) for base in sorted(ports)))
        verilog.write("endmodule\n")


def check_view(checks, lib, pins, work):
    corner = re.sub(r"\.lib$", "", os.path.basename(lib))
    wrapper = os.path.join(work, corner + "_wrapper.v")
    script = os.path.join(work, corner + "_check.tcl")
    log = os.path.join(work, corner + "_check.log")
    write_wrapper(wrapper, pins)
    outputs = sorted(name for name, direction in pins.items() if direction == "OUTPUT")
    loads = "\n".join("set_load %s [get_ports {%s}]" % (LOADS.get(name, DEFAULT_LOAD), name) for name in outputs)
    with open(script, "w") as tcl:
        tcl.write(TIMER_SCRIPT.format(lib=os.path.abspath(lib), wrapper=os.path.abspath(wrapper), period=PERIOD_PS,
                                      slew=INPUT_SLEW_PS, loads=loads))
    print("timing %s" % lib, flush=True)
    result = subprocess.run(["sta", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=600)
    text = result.stdout + result.stderr
    open(log, "w").write(text)
    faults = [line for line in text.splitlines() if re.match(r"(Warning|Error)", line)]
    checks.result("%s read clean" % corner, result.returncode == 0 and not faults,
                  "exit %d, %d warnings or errors%s" % (result.returncode, len(faults),
                                                         (", first: " + faults[0]) if faults else ""))

    # Sort the arcs by the port they constrain or drive
    roles = {}
    for source, sink, role in re.findall(r"^arc: (\S+) (\S+) (.+)$", text, re.M):
        roles.setdefault(sink, set()).add((source, role.strip()))
    missing = []
    for name, direction in sorted(pins.items()):
        found = roles.get(name, set())
        kinds = {role for source, role in found if source in CLOCKS}
        if name in CLOCKS:
            wanted = {"width", "period"}
        elif name in RESETS:
            wanted = {"setup"}
        elif direction == "INPUT":
            wanted = {"setup", "hold"}
        else:
            wanted = {"Reg Clk to Q"}
        if not wanted <= kinds:
            missing.append("%s (%s)" % (name, ", ".join(sorted(wanted - kinds))))
    checks.result("%s ports with arcs" % corner, not missing,
                  "%d ports, %d without their arcs%s" % (len(pins), len(missing),
                                                         (", first: " + missing[0]) if missing else ""))

    # Report the key arcs
    timed = dict(((name, kind), float(slack)) for name, kind, slack in
                 re.findall(r"^timed: (\S+) (setup|hold) slack (\S+)", text, re.M))
    if len(timed) != 4:
        checks.result("%s key arcs" % corner, False, "timed %d of 4 key arcs" % len(timed))
        return
    print("%s: clk to idx_valid %.1f ps (max), %.1f ps (min); key_data setup %.1f ps, hold %.1f ps "
          "(input slew %.0f ps, idx_valid load %.0f fF)" % (
              corner, PERIOD_PS - timed[("idx_valid", "setup")], timed[("idx_valid", "hold")],
              PERIOD_PS - timed[("key_data", "setup")], -timed[("key_data", "hold")], INPUT_SLEW_PS, DEFAULT_LOAD))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block, for the list of ports")
    parser.add_argument("--work", required=True, help="folder for the timer's scripts and logs")
    parser.add_argument("libs", nargs="+", help="timing views")
    args = parser.parse_args()
    checks = Checks()
    pins = lef_pins(args.lef)
    checks.result("abstract ports", bool(pins), "%d signal pins in %s" % (len(pins), args.lef))
    os.makedirs(args.work, exist_ok=True)
    for lib in args.libs:
        if not os.path.isfile(lib):
            checks.result("%s present" % lib, False, "missing")
            continue
        check_view(checks, lib, pins, args.work)
    return finish(checks)


if __name__ == "__main__":
    sys.exit(main())
