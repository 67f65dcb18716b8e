#!/usr/bin/env python3
# bse timing views in a small top, against the sign-off

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Checks, finish  # noqa: E402

CLOCKS = ("clk", "ring_clk")

# The resets have no hold check, since the constraints take it off at their synchronizers
RESETS = ("rst_n", "ring_rst_n")

# Drivers and loads of the specification's port budgets, in fF
# The top drives every input and clock of the block and loads each output as the sign-off does. A driving cell
# adds only its delay beyond that at no load, as in the sign-off's constraints.
DRIVER = "BUFx4_ASAP7_75t_R"
DRIVER_LIB = "lib/NLDM/asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib.gz"
LOADS = {"key_ready": 4.0, "qry_ready": 4.0}
DEFAULT_LOAD = 10.0

# Clock periods of the top (ps) and the derate on every cell and net, as in the functional constraints
# The core period is the grade's (--period). The comparison itself takes periods, uncertainties, budgets and
# reference registers from the sign-off's record.
CLOCK_PERIODS = {"clk": None, "ring_clk": 10000.0}
DERATE = 0.05
MODE = "func"

# Interfaces compared with the sign-off: ports and clock
INTERFACES = (
    ("key", r"^key_(valid|ready|data\[\d+\])$", "clk"),
    ("query", r"^qry_(valid|ready|data\[\d+\])$", "clk"),
    ("index", r"^idx_(valid|ready|data\[\d+\])$", "clk"),
    ("ring", r"^ring_(shift|update|in|out)$", "ring_clk"),
)

# Tolerance of every compared figure: 2% of the core period, as the sign-off's record allows a slack to move
# The view comes from the flow's extraction and the sign-off extracts its own: timed on each, one query input of the
# final layout moved by 10 ps at SS. Ring figures are held to the same tolerance, not to 2% of their period.
TOLERANCE_SHARE = 0.02

# Timer script: read the view, list the arcs of each port, then time the top
# The clocks are propagated, as at a top with its tree built. The view holds its delay arcs without the block's
# derates and its setup and hold arcs with them, so the top derates the block's delays as it does its own cells.
TIMER_SCRIPT = """\
read_liberty {driver_lib}
read_liberty {lib}
set cell [lindex [get_lib_cells */bse] 0]
if {{$cell eq ""}} {{ puts "view: no cell bse"; exit 1 }}
foreach arc_set [$cell timing_arc_sets] {{
    set from [$arc_set from]
    set to [$arc_set to]
    if {{$from eq "NULL"}} {{ set from $to }}
    puts "arc: [$from name] [$to name] [$arc_set role]"
}}
read_verilog {top}
link_design bse_top
create_clock -name clk -period {clk_period} [get_ports clk]
create_clock -name ring_clk -period {ring_period} [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_timing_derate -early {early}
set_timing_derate -late {late}
set_driving_cell -lib_cell {driver} -pin Y [all_inputs]
{loads}
{delays}
foreach {{port kind}} {{{ports}}} {{
    foreach {{side delay}} {{max max min min}} {{
        set paths [find_timing_paths -$kind [get_ports $port] -path_delay $delay]
        if {{[llength $paths]}} {{
            puts "timed: $port $side [get_property [lindex $paths 0] slack]"
        }} else {{
            puts "timed: $port $side none"
        }}
    }}
}}
foreach clock {{clk ring_clk}} {{
    puts "latency: $clock"
    report_clock_latency -include_internal_latency -clocks $clock -digits 3
}}
puts "pulse:"
report_check_types -min_pulse_width -min_period -violators -digits 3
puts "pulse: end"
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


def interface_of(name):
    return next((interface for interface in INTERFACES if re.match(interface[1], name)), None)


# Write the top: each port of the block, bus or bit, on a port of the top of the same name
def write_top(path, pins):
    ports = {}
    for name, direction in pins.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, [direction, []])[1] += [] if bit is None else [bit]
    with open(path, "w") as verilog:
        verilog.write("// bse in a top of its own, written by scripts/check_views.py\n")
        verilog.write("module bse_top (%s);\n" % ", ".join(sorted(ports)))
        for base, (direction, bits) in sorted(ports.items()):
            width = "[%d:0] " % max(bits) if bits else ""
            verilog.write("  %s %s%s;\n" % ("input" if direction == "INPUT" else "output", width, base))
        verilog.write("  bse u_bse (%s);\n" % ", ".join(".%s(%s)" % (base, base) for base in sorted(ports)))
        verilog.write("endmodule\n")


# Read the clock latency report of one clock: rising edge, least and most, in ps
def latency_range(text, clock):
    block = re.search(r"^latency: %s\n(.*?)(?=^latency: |^pulse:)" % clock, text, re.S | re.M)
    if not block:
        return None
    rise = re.search(r"rise -> rise.*?^-+\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency", block.group(1), re.S | re.M)
    return (float(rise.group(1)), float(rise.group(2))) if rise else None


# Time the top with one view, and check its arcs
def time_view(checks, lib, corner, pins, work, platform):
    top = os.path.join(work, corner + "_top.v")
    script = os.path.join(work, corner + "_top.tcl")
    log = os.path.join(work, corner + "_top.log")
    write_top(top, pins)
    driver_lib = os.path.join(platform, DRIVER_LIB % corner)
    if not os.path.isfile(driver_lib):
        checks.result("%s driver library" % corner, False, "missing %s" % driver_lib)
        return None
    outputs = sorted(name for name, direction in pins.items() if direction == "OUTPUT")
    loads = "\n".join("set_load %s [get_ports {%s}]" % (LOADS.get(name, DEFAULT_LOAD), name) for name in outputs)
    delays = []
    compared = []
    for name, direction in sorted(pins.items()):
        interface = interface_of(name)
        if interface is None:
            continue
        delays.append("set_%s_delay 0 -clock %s [get_ports {%s}]" % (
            "input" if direction == "INPUT" else "output", interface[2], name))
        compared.append("{%s} %s" % (name, "from" if direction == "INPUT" else "to"))
    with open(script, "w") as tcl:
        tcl.write(TIMER_SCRIPT.format(driver_lib=driver_lib, lib=os.path.abspath(lib), top=os.path.abspath(top),
                                      clk_period=CLOCK_PERIODS["clk"], ring_period=CLOCK_PERIODS["ring_clk"],
                                      early=1 - DERATE, late=1 + DERATE, driver=DRIVER, loads=loads,
                                      delays="\n".join(delays), ports=" ".join(compared)))
    print("timing %s in %s" % (lib, top), flush=True)
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        checks.result("%s read clean" % corner, False, "the timer did not run: %s" % error)
        return None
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
            wanted = {"width", "period", "min clock tree path", "max clock tree path"}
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

    # Clock pulse width and period as the top reads them
    pulse = re.search(r"^pulse:\n(.*?)^pulse: end", text, re.S | re.M)
    violated = re.findall(r"^(\S+.*?)\s+-?[\d.]+\s+-?[\d.]+\s+(-[\d.]+) \(VIOLATED\)", pulse.group(1),
                          re.M) if pulse else []
    checks.result("%s clock pulse width and period" % corner, pulse is not None and not violated,
                  "%d violations%s" % (len(violated), (", first: %s %s ps" % violated[0]) if violated else "")
                  if pulse else "no report")

    # Port figures at the block's pins against the top's clock port, in ps
    # An input's setup requirement is the period less its setup slack with no delay outside, its hold
    # requirement the negated hold slack; an output's latest and earliest delays come from its slacks alike.
    timed = {}
    for name, side, slack in re.findall(r"^timed: (\S+) (max|min) (\S+)$", text, re.M):
        timed[(name, side)] = None if slack == "none" else float(slack)
    figures = {}
    for name, direction in pins.items():
        interface = interface_of(name)
        if interface is None:
            continue
        period = CLOCK_PERIODS[interface[2]]
        setup, hold = timed.get((name, "max")), timed.get((name, "min"))
        if setup is None or hold is None:
            figures[name] = None
        elif direction == "INPUT":
            figures[name] = {"setup": period - setup, "hold": -hold}
        else:
            figures[name] = {"max": period - setup, "min": hold}
    latencies = {clock: latency_range(text, clock) for clock in CLOCKS}
    return figures, latencies


# Read the sign-off's figures and each corner's endpoint slacks
def read_signoff(folder, corner):
    report_path = os.path.join(folder, "report.json")
    rows_path = os.path.join(folder, "timing", MODE, corner, "sta.tsv")
    for path in (report_path, rows_path):
        if not os.path.isfile(path):
            return None, "missing %s" % path
    try:
        report = json.load(open(report_path))
    except ValueError as error:
        return None, "cannot read %s: %s" % (report_path, error)
    figures = report.get("figures") if isinstance(report, dict) else None
    if isinstance(figures, list):
        figures = {entry.get("name"): entry.get("value") for entry in figures if isinstance(entry, dict)}
    if not isinstance(figures, dict):
        return None, "no figures in %s" % report_path
    figures = {name: value.get("value") if isinstance(value, dict) else value for name, value in figures.items()}
    arrivals = {}
    for clock in CLOCKS:
        key = "clock_arrival_%s_%s_%s_ns" % (clock, MODE, corner)
        if not isinstance(figures.get(key), (int, float)):
            return None, "no figure %s in %s" % (key, report_path)
        arrivals[clock] = 1000.0 * figures[key]

    # Read the endpoint slacks, register arrivals and the constraints as the sign-off read them, in ps and fF
    signoff = {"arrivals": arrivals, "slacks": {}, "sinks": {clock: [] for clock in CLOCKS}, "latency": {},
               "periods": {}, "uncertainty": {}, "delays": {}, "loads": {}}
    ended = False
    for line in open(rows_path):
        fields = line.rstrip("\n").split("\t")
        kind, words = fields[0], fields[1:]
        if kind == "slack" and len(words) == 6:
            side, role, at_port, value, end, start = words
            if role in ("setup", "hold", "output setup", "output hold"):
                key = (end if at_port == "1" else start, side)
                signoff["slacks"][key] = min(signoff["slacks"].get(key, float("inf")), 1000.0 * float(value))
        elif kind in ("sink", "reference") and len(words) == 3:
            signoff["latency"][words[1]] = 1000.0 * float(words[2])
            if kind == "sink" and words[0] in CLOCKS:
                signoff["sinks"][words[0]].append(1000.0 * float(words[2]))
        elif kind == "clock" and len(words) >= 2:
            signoff["periods"][words[0]] = 1000.0 * float(words[1])
        elif kind == "sdc" and words[0] == "set_clock_uncertainty" and len(words) == 4:
            signoff["uncertainty"][(words[3], words[1][1:])] = 1000.0 * float(words[2])
        elif kind == "sdc" and words[0] in ("set_input_delay", "set_output_delay"):
            options = dict(zip(words[2::1], words[3::1]))
            port = words[-1].partition("ports:")[2]
            clock = options.get("-clock", "").partition("clocks:")[2]
            reference = options.get("-reference_pin", "").partition("pins:")[2]
            for side in ("max", "min"):
                if "-" + side in words or not ({"-max", "-min"} & set(words)):
                    signoff["delays"][(port, side)] = (1000.0 * float(words[1]), clock, reference)
        elif kind == "sdc" and words[0] == "set_load" and words[-1].startswith("ports:"):
            signoff["loads"][words[-1][6:]] = float(words[-2])
        elif kind == "end":
            ended = True
    if not ended or not signoff["slacks"]:
        return None, "%s is cut off or has no endpoint slacks" % rows_path
    missing = [clock for clock in CLOCKS if clock not in signoff["periods"] or
               (clock, "setup") not in signoff["uncertainty"] or (clock, "hold") not in signoff["uncertainty"]]
    if missing:
        return None, "%s gives no period or uncertainty of %s" % (rows_path, ", ".join(missing))
    return signoff, None


# The constraints of one port as the sign-off read them: clock, delay outside and reference arrival for each side
def port_constraints(signoff, name):
    found = {}
    for side in ("max", "min"):
        delay = signoff["delays"].get((name, side))
        if delay is None or delay[2] not in signoff["latency"]:
            return None
        found[side] = delay
    clocks = {delay[1] for delay in found.values()}
    references = {delay[2] for delay in found.values()}
    if len(clocks) != 1 or len(references) != 1:
        return None
    return clocks.pop(), references.pop(), found["max"][0], found["min"][0]


# The sign-off's port figures in the top's terms
# The sign-off counts each budget from the clock's arrival at its reference register: the late arrival on setup
# paths and the early one on hold paths, at inputs and outputs alike. It records that register's arrival midway
# between the two, which fixes the middle of each port's window exactly; the spread between early and late widens
# every output's window and narrows every input's by the same amount.
def signoff_figures(signoff, pins, spreads):
    figures = {}
    for name, direction in pins.items():
        if interface_of(name) is None:
            continue
        constraints = port_constraints(signoff, name)
        if constraints is None:
            figures[name] = None
            continue
        clock, reference, outside_max, outside_min = constraints
        period = signoff["periods"][clock]
        setup_uncertainty = signoff["uncertainty"][(clock, "setup")]
        hold_uncertainty = signoff["uncertainty"][(clock, "hold")]
        middle = signoff["latency"][reference]
        late, early = middle + spreads.get(clock, 0.0) / 2, middle - spreads.get(clock, 0.0) / 2
        setup = signoff["slacks"].get((name, "max"))
        hold = signoff["slacks"].get((name, "min"))
        if direction == "INPUT":
            figures[name] = {
                "setup": None if setup is None else period - setup_uncertainty - outside_max - late - setup,
                "hold": None if hold is None else outside_min + early - hold - hold_uncertainty}
        else:
            figures[name] = {
                "max": None if setup is None else period - setup_uncertainty + late - outside_max - setup,
                "min": None if hold is None else hold + hold_uncertainty + early - outside_min}
    return figures


# Find the reference register's spread between early and late arrival, which the sign-off does not record
# Each output is an endpoint of its own, so the sign-off reports its worst paths, and the difference between the
# widths of its window in the view and in the sign-off (with no spread) is the spread. The median over a clock's
# outputs is taken; an output whose arc is wrong then stands out against the others.
def fit_spreads(top, signoff, pins):
    flat = signoff_figures(signoff, pins, {clock: 0.0 for clock in CLOCKS})
    spreads = {}
    for clock in CLOCKS:
        samples = sorted((top[name]["max"] - top[name]["min"]) - (flat[name]["max"] - flat[name]["min"])
                         for name, direction in pins.items()
                         if direction == "OUTPUT" and interface_of(name) and interface_of(name)[2] == clock
                         and top.get(name) and flat.get(name) and None not in flat[name].values())
        if samples:
            middle = len(samples) // 2
            spreads[clock] = samples[middle] if len(samples) % 2 else (samples[middle - 1] + samples[middle]) / 2
            spreads[clock, "count"] = len(samples)
    return spreads


def bus_of(name):
    match = re.match(r"^(\w+)\[\d+\]$", name)
    return match.group(1) if match else None


# Compare the view with the sign-off, port by port and bus by bus
# The sign-off gives each endpoint its worst path only, so an input's own worst path is missing where a path from
# another bit of its bus or from inside the block ends on the same register. Each input must therefore demand at
# least what every path that the sign-off reports from it needs; each data bus, whose worst bit has only its own bus
# and registers to compete with, must agree within the tolerance; and each output, an endpoint of its own, must agree.
def compare(checks, corner, pins, top, latencies, signoff):
    spreads = fit_spreads(top, signoff, pins)
    for clock in CLOCKS:
        names = [name for name in pins if interface_of(name) and interface_of(name)[2] == clock]
        constraints = {name: port_constraints(signoff, name) for name in names}
        unread = [name for name, found in constraints.items() if found is None or found[0] != clock]
        references = sorted({found[1] for found in constraints.values() if found})
        found = spreads.get(clock)
        middle = signoff["latency"][references[0]] if len(references) == 1 else None
        least = 2 * DERATE * middle if middle is not None else 0.0
        ok = not unread and middle is not None and found is not None and least <= found <= 3 * least
        checks.result("%s %s reference" % (corner, clock), ok, (
            "%d ports, %d without delays on %s and a reference register; " % (len(names), len(unread), clock)) + (
            ("the budgets count from %s at %.1f ps midway; early to late %s, which must lie between the %.1f ps "
             "that the %.0f%% derate alone gives and three times that" % (
                 references[0], middle, ("%.1f ps from %d outputs" % (found, spreads[clock, "count"]))
                 if found is not None else "unknown, no output of this clock with both figures", least,
                 100 * DERATE)) if middle is not None else "%d reference registers" % len(references)))
        if not ok:
            return
    expected = signoff_figures(signoff, pins, spreads)
    for label, pattern, clock in INTERFACES:
        names = sorted(name for name in pins if re.match(pattern, name))
        unread = [name for name in names if top.get(name) is None]
        faults, notes, summary, above = [], [], [], []
        compared = unreported = 0
        largest = lowest = None
        for name in names:
            if top.get(name) is None:
                continue
            for figure, value in sorted(top[name].items()):
                other = expected[name][figure]
                if other is None:
                    unreported += 1
                    if pins[name] == "OUTPUT":
                        faults.append("%s %s: no path in the sign-off" % (name, figure))
                    continue
                compared += 1
                difference = value - other
                if pins[name] == "OUTPUT":
                    if largest is None or abs(difference) > abs(largest[0]):
                        largest = (difference, name, figure)
                    if abs(difference) > TOLERANCE_PS:
                        faults.append("%s %s %.1f ps, sign-off %.1f ps" % (name, figure, value, other))
                    continue
                if lowest is None or difference < lowest[0]:
                    lowest = (difference, name, figure)
                if difference < -TOLERANCE_PS:
                    faults.append("%s %s %.1f ps, below the sign-off's %.1f ps" % (name, figure, value, other))
                elif difference > TOLERANCE_PS:
                    above.append(name)

        # Compare the worst bit of each bus, and list the single ports
        groups = {}
        for name in names:
            groups.setdefault(bus_of(name) or name, []).append(name)
        for group, members in sorted(groups.items()):
            for figure in ("setup", "hold", "max", "min"):
                views = [(top[name][figure], name) for name in members if top.get(name) and figure in top[name]]
                if not views:
                    continue
                reported = [(expected[name][figure], name) for name in members
                            if expected[name].get(figure) is not None]
                view = max(views)
                if not reported:
                    notes.append("%s %s (view %.1f ps)" % (group, figure, view[0]))
                    if len(members) > 1:
                        faults.append("%s %s: no path of the bus in the sign-off" % (group, figure))
                    continue
                other = max(reported)
                summary.append("%s %s %.1f (%.1f)" % (group, figure, view[0], other[0]))
                if len(members) > 1 and abs(view[0] - other[0]) > TOLERANCE_PS:
                    faults.append("%s %s worst %.1f ps at %s, sign-off %.1f ps at %s" % (
                        group, figure, view[0], view[1], other[0], other[1]))
        ok = bool(names) and not unread and compared > 0 and not faults
        checks.result("%s %s port timing" % (corner, label), ok,
                      "%d ports, %d figures compared, tolerance %.1f ps; outputs differ by %s; inputs lie at least "
                      "%s; worst of each port or bus, view (sign-off) in ps: %s; %d input figures lie more than the "
                      "tolerance above the sign-off's, which reports only the worst path into each register%s%s%s" % (
                          len(names), compared, TOLERANCE_PS,
                          "at most %+.1f ps (%s %s)" % largest if largest else "nothing (no output)",
                          "%+.1f ps from it (%s %s)" % lowest if lowest else "nothing (no input)",
                          ", ".join(summary) or "none", len(above),
                          ("; %d figures with no path in the sign-off, whole ports among them: %s" % (
                              unreported, ", ".join(notes) or "none")) if unreported else "",
                          ("; %d ports not timed in the top" % len(unread)) if unread else "",
                          ("; %d faults, first: %s" % (len(faults), faults[0])) if faults else ""))

    # Compare the clock insertion with the sign-off's register arrivals
    # The view's range runs from its earliest to its latest clock pin; the sign-off gives each register's arrival
    # midway between early and late, and their mean, which the port budgets count from. The view's pins include
    # the SRAM clock pins, which the tree stage brings before the registers that launch into them (18.8 to 50.9 ps
    # before the earliest at SS on base-3), while the sign-off's list holds registers only; so the view's earliest
    # pin may stand below the registers' earliest, and the range must hold every register and end within the
    # tolerance of the latest one. The middle of the range against the mean is reported; on base-3 it read
    # -18.1 ps at SS, off by the SRAM pins (signoff-16's views).
    for clock in CLOCKS:
        span = latencies.get(clock)
        sinks = signoff["sinks"][clock]
        mean = signoff["arrivals"][clock]
        if span is None or not sinks:
            checks.result("%s %s insertion" % (corner, clock), False, "no clock latency in the top's report"
                          if span is None else "no register arrivals in the sign-off")
            continue
        middle = (span[0] + span[1]) / 2
        inside = span[0] - TOLERANCE_PS <= min(sinks) and max(sinks) <= span[1] + TOLERANCE_PS
        late = abs(span[1] - max(sinks)) <= TOLERANCE_PS
        checks.result("%s %s insertion" % (corner, clock), inside and late,
                      "the view gives %.1f to %.1f ps, middle %.1f; the sign-off's %d registers arrive at %.1f to "
                      "%.1f ps, mean %.1f; latest less latest %+.1f ps, middle less mean %+.1f ps, tolerance "
                      "%.1f ps" % (span[0], span[1], middle, len(sinks), min(sinks), max(sinks), mean,
                                   span[1] - max(sinks), middle - mean, TOLERANCE_PS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block, for the list of ports")
    parser.add_argument("--work", required=True, help="folder for the top, the timer's scripts and logs")
    parser.add_argument("--signoff", required=True, help="output folder of the whole sign-off run of this layout")
    parser.add_argument("--layout", required=True, help="final DEF that the views come from")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--period", required=True, type=float, help="core clock period of the grade (ps)")
    parser.add_argument("libs", nargs="+", help="timing views, named bse_CORNER.lib")
    args = parser.parse_args()
    global TOLERANCE_PS
    CLOCK_PERIODS["clk"] = args.period
    TOLERANCE_PS = TOLERANCE_SHARE * args.period
    checks = Checks()
    pins = lef_pins(args.lef)
    checks.result("abstract ports", bool(pins), "%d signal pins in %s" % (len(pins), args.lef))
    os.makedirs(args.work, exist_ok=True)

    # Check that the sign-off judged this layout
    # The sign-off keeps the hash of each file it read; a layout rebuilt after it is not the one it judged.
    judged = {}
    try:
        judged = {name: value for name, value in json.load(open(os.path.join(args.signoff, "report.json")))
                  .get("inputs", {}).items() if name.endswith(".def")}
    except (OSError, ValueError, AttributeError):
        pass
    digest = hashlib.sha256(open(args.layout, "rb").read()).hexdigest() if os.path.isfile(args.layout) else None
    checks.result("sign-off of this layout", digest is not None and digest in judged.values(),
                  "%s has sha256 %s; the sign-off read %s" % (
                      args.layout, digest[:12] if digest else "none (missing)",
                      ", ".join("%s at %s" % (name, value[:12]) for name, value in judged.items()) or "no DEF"))
    for lib in args.libs:
        match = re.match(r"^bse_(\w+)\.lib$", os.path.basename(lib))
        if not os.path.isfile(lib) or not match:
            checks.result("%s present" % lib, False, "missing or not named bse_CORNER.lib")
            continue
        corner = match.group(1)
        timed = time_view(checks, lib, corner, pins, args.work, args.platform)
        signoff, fault = read_signoff(args.signoff, corner)
        outputs = sorted(name for name, direction in pins.items() if direction == "OUTPUT")
        if signoff is not None:
            differ = [name for name in outputs if signoff["loads"].get(name) != LOADS.get(name, DEFAULT_LOAD)]
            fault = ("the top's loads differ from the sign-off's on %d outputs, first %s" % (len(differ), differ[0])
                     if differ else None)
        checks.result("%s sign-off figures" % corner, signoff is not None and fault is None, fault or
                      "%s, mode %s, loads as the top's on all %d outputs" % (args.signoff, MODE, len(outputs)))
        if timed is None or signoff is None or fault:
            continue

        compare(checks, corner, pins, timed[0], timed[1], signoff)
    return finish(checks)


if __name__ == "__main__":
    sys.exit(main())
