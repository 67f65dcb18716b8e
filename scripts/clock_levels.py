#!/usr/bin/env python3
"""Tables of the clock tree by level, the SRAM clock pins, the port registers' deviation and the port offset.

Reads the tab-separated tables that flow/clock_levels.tcl writes, one set a corner, and writes two
reStructuredText files: the tree by level with the SRAM clock pins and the port registers' deviation from the
mean arrival (--levels), and the clock offset that the key_data and qry_data capture registers would need to meet
hold without their hold-repair cells (--offset). Times are in ps, lengths in um.

A register's latency is the sign-off's: the midpoint of the early and late arrival of the rising edge. The mean is
the sign-off's clocks check's: over the rising-edge registers of the clock, SRAMs and clock gates left out.
"""

import argparse
import csv
import math
import pathlib
import statistics
import sys
import textwrap

CORNERS = ("SS", "TT", "FF")
LEVELS = ("port", "root", "trunk", "gate", "gate tree", "leaf", "sram buffer")
LEVEL_TEXT = {
    "port": "port to root buffer",
    "root": "root buffer",
    "trunk": "trunk",
    "gate": "clock gates",
    "gate tree": "buffers behind a gate",
    "leaf": "leaf buffers",
    "sram buffer": "SRAM clock buffers",
}
CLASS_TEXT = {
    "key_data": "key_data capture",
    "qry_data": "qry_data capture",
    "handshake": "handshake",
    "other": "other port registers",
}
# The sign-off's clocks check on ASAP7: each register on a port path within 5% of the period, or 30 ps, of the mean
PORT_SKEW_SHARE = 0.05
PORT_SKEW_LEAST = 30.0


class Fail(Exception):
    pass


def read(path):
    if not path.exists():
        raise Fail(f"missing table {path}")
    with path.open() as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise Fail(f"empty table {path}")
    return rows


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Fail(f"{what}: not a number: {text!r}") from None


def mid(row, early="early", late="late"):
    return (number(row[early], early) + number(row[late], late)) / 2


def quantile(values, share):
    """Nearest-rank quantile of a non-empty list."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def spread(values):
    return min(values), statistics.mean(values), max(values)


def f1(value):
    return f"{value:.1f}"


def rst_table(header, rows):
    """A simple reStructuredText table."""
    cells = [[str(item) for item in header]] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


class Corner:
    """The tables of one corner."""

    def __init__(self, folder, corner):
        self.name = corner
        self.settings = {row["key"]: row["value"] for row in read(folder / f"settings_{corner}.tsv")}
        if self.settings.get("corner") != corner:
            raise Fail(f"settings_{corner}.tsv names corner {self.settings.get('corner')}")
        self.cells = {}
        for row in read(folder / f"cells_{corner}.tsv"):
            self.cells[(row["clock"], row["cell"])] = row
        self.loads = read(folder / f"loads_{corner}.tsv")
        self.sinks = read(folder / f"sinks_{corner}.tsv")
        self.ports = read(folder / f"ports_{corner}.tsv")
        self.paths = read(folder / f"paths_{corner}.tsv")
        self.srams = read(folder / f"srams_{corner}.tsv")
        self.sram_paths = read(folder / f"sram_paths_{corner}.tsv")
        self.sram_names = {row["sram"] for row in self.srams}
        self.sram_pins = {f"{name}/clk" for name in self.sram_names}
        if len(self.sram_names) != 8:
            raise Fail(f"{corner}: {len(self.sram_names)} SRAMs, not 8")
        self.latency = {}
        self.reference = {}
        for row in self.sinks:
            self.latency.setdefault(row["clock"], {})[row["pin"]] = number(row["latency"], "latency")
            if row["reference"] == "1":
                self.reference[row["clock"]] = row["pin"]
        # The sign-off leaves the SRAMs out of the mean; /opt/signoff/sdc.tcl in laypnr keeps them in.
        self.registers = {clock: {pin: time for pin, time in pins.items() if pin not in self.sram_pins}
                          for clock, pins in self.latency.items()}
        self.mean = {clock: statistics.mean(pins.values()) for clock, pins in self.registers.items()}
        self.laypnr_mean = {clock: statistics.mean(pins.values()) for clock, pins in self.latency.items()}
        self.trace()

    def trace(self):
        """Sort the traced cells into levels and walk each sink's path from the port."""
        loads_of = {}
        self.pin_arrival = {}
        for row in self.loads:
            loads_of.setdefault((row["clock"], row["driver"]), []).append(row)
            self.pin_arrival[(row["clock"], row["load_pin"])] = mid(row)
        self.loads_of = loads_of
        self.parent = {}
        for (clock, name), row in self.cells.items():
            self.parent[(clock, name)] = row["parent"]
        # A cell's reach: which kinds of sink lie below it
        reach = {}

        def below(clock, name):
            key = (clock, name)
            if key in reach:
                return reach[key]
            kinds = set()
            for load in loads_of.get(key, []):
                if load["kind"] in ("buffer", "gate"):
                    kinds |= below(clock, load["load_pin"].rsplit("/", 1)[0])
                else:
                    kinds.add(load["kind"])
            reach[key] = kinds
            return kinds

        sys.setrecursionlimit(10000)
        self.level = {}
        for (clock, name), row in self.cells.items():
            if row["master"] == "port":
                self.level[(clock, name)] = "port"
                continue
            gated = False
            up = row["parent"]
            while up != clock:
                if self.cells[(clock, up)]["master"].startswith("ICG"):
                    gated = True
                up = self.parent[(clock, up)]
            direct = {load["kind"] for load in loads_of.get((clock, name), [])}
            if row["master"].startswith("ICG"):
                level = "gate"
            elif row["parent"] == clock:
                level = "root"
            elif below(clock, name) == {"sram"}:
                level = "sram buffer"
            elif "register" in direct:
                level = "leaf"
            elif gated:
                level = "gate tree"
            else:
                level = "trunk"
            self.level[(clock, name)] = level
        # Each sink's path: the cells from the root down, and the arrival at each cell's input
        self.sink_paths = {}
        for (clock, name), rows in loads_of.items():
            for load in rows:
                if load["kind"] not in ("register", "sram", "other"):
                    continue
                chain = []
                up = name
                while up != clock:
                    chain.append(up)
                    up = self.parent[(clock, up)]
                chain.reverse()
                self.sink_paths[(clock, load["load_pin"])] = (chain, mid(load), load["kind"])

    def cell_input(self, clock, name):
        row = self.cells[(clock, name)]
        return (number(row["in_early"], "in_early") + number(row["in_late"], "in_late")) / 2

    def decompose(self, clock, pin):
        """{level: delay} on the path to a sink, each cell with the wire to the next; and {level: arrival at its end}."""
        chain, arrival, kind = self.sink_paths[(clock, pin)]
        parts = {}
        ends = {}
        parts["port"] = self.cell_input(clock, chain[0])
        ends["port"] = parts["port"]
        for i, name in enumerate(chain):
            after = self.cell_input(clock, chain[i + 1]) if i + 1 < len(chain) else arrival
            level = self.level[(clock, name)]
            parts[level] = parts.get(level, 0.0) + after - self.cell_input(clock, name)
            ends[level] = after
        return parts, ends, chain


def load_corners(folder):
    return {corner: Corner(folder, corner) for corner in CORNERS}


def level_table(data, clock):
    """Rows of the tree by level, over the register clock pins of the mean (SRAM pins in their own rows)."""
    rows = []
    for corner in CORNERS:
        one = data[corner]
        pins = one.registers[clock]
        parts_of = {pin: one.decompose(clock, pin) for pin in pins}
        mean = one.mean[clock]
        for level in LEVELS:
            if level == "sram buffer":
                continue
            on = [pin for pin in pins if level in parts_of[pin][0]]
            if not on:
                continue
            delays = [parts_of[pin][0][level] for pin in on]
            ends = [parts_of[pin][1][level] for pin in on]
            cells = {(clock, name) for pin in on for name in parts_of[pin][2] if one.level[(clock, name)] == level}
            per_path = [sum(1 for name in parts_of[pin][2] if one.level[(clock, name)] == level) for pin in on]
            share = sum(delays) / len(pins) / mean
            count = "-" if level == "port" else len(cells)
            depth = "-" if level == "port" else f"{min(per_path)}-{max(per_path)}" if min(per_path) != max(per_path) else str(min(per_path))
            lo, avg, hi = spread(delays)
            elo, eavg, ehi = spread(ends)
            rows.append([corner, LEVEL_TEXT[level], count, depth, len(on), f"{f1(lo)}-{f1(hi)}", f1(avg),
                         f"{share * 100:.0f}%", f"{f1(elo)} / {f1(eavg)} / {f1(ehi)}"])
        lats = list(pins.values())
        rows.append([corner, "**registers**", "-", "-", len(lats), "-", "-", "100%",
                     f"{f1(min(lats))} / {f1(mean)} / {f1(max(lats))}"])
    return rows


def geometry_rows(one, clock):
    """Placement figures of each level: loads per cell, routed wire of its output net, farthest load."""
    rows = []
    port = one.cells[(clock, clock)]
    for level in LEVELS:
        names = [name for (owner, name), kind in one.level.items() if owner == clock and kind == level]
        if not names:
            continue
        masters = {}
        fanouts, wires, far = [], [], []
        for name in names:
            row = one.cells[(clock, name)]
            masters[row["master"]] = masters.get(row["master"], 0) + 1
            if row["routed_um"] != "-":
                wires.append(number(row["routed_um"], "routed_um"))
            loads = one.loads_of.get((clock, name), [])
            if loads:
                fanouts.append(len(loads))
                x, y = number(row["x"], "x"), number(row["y"], "y")
                far.append(max(abs(number(load["x"], "x") - x) + abs(number(load["y"], "y") - y) for load in loads))
        kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()) if master != "port") or "-"
        fan = f"{min(fanouts)} / {statistics.mean(fanouts):.1f} / {max(fanouts)}" if fanouts else "-"
        wire = f"{f1(min(wires))} / {f1(statistics.mean(wires))} / {f1(max(wires))} ({sum(wires):.0f})" if wires else "-"
        reach = f"{f1(max(far))}" if far else "-"
        rows.append([LEVEL_TEXT[level], len(names), kinds, fan, wire, reach])
    return rows


def series_pairs(one, clock):
    """Tree buffers whose output net drives one tree buffer over less than 2 um: two cells where one would serve."""
    found = []
    for (owner, name), row in one.cells.items():
        if owner != clock or row["master"] == "port" or row["master"].startswith("ICG"):
            continue
        loads = one.loads_of.get((clock, name), [])
        if len(loads) == 1 and loads[0]["kind"] == "buffer" and row["routed_um"] != "-" and number(row["routed_um"], "r") < 2:
            found.append((name, row["master"], loads[0]["load_pin"].rsplit("/", 1)[0], one.level[(clock, name)]))
    return found


def gate_rows(one):
    """Each clock gate's registers and their spread, widest first."""
    below = {}
    for (clock, pin), (chain, arrival, kind) in one.sink_paths.items():
        if clock != "clk" or kind != "register":
            continue
        gates = [name for name in chain if one.level[(clock, name)] == "gate"]
        if gates:
            below.setdefault(gates[-1], []).append(pin)
    place = {row["load_pin"]: (number(row["x"], "x"), number(row["y"], "y")) for row in one.loads if row["clock"] == "clk"}
    rows = []
    for gate, pins in below.items():
        xs = [place[pin][0] for pin in pins]
        ys = [place[pin][1] for pin in pins]
        cell = one.cells[("clk", gate)]
        cx, cy = statistics.mean(xs), statistics.mean(ys)
        dist = abs(number(cell["x"], "x") - cx) + abs(number(cell["y"], "y") - cy)
        lats = [one.latency["clk"][pin] for pin in pins if pin in one.latency["clk"]]
        width, height = max(xs) - min(xs), max(ys) - min(ys)
        rows.append((width + height, [short(gate), len(pins), f"{width:.1f} x {height:.1f}", f1(dist), f"{f1(min(lats))} / {f1(max(lats))}"]))
    rows.sort(key=lambda item: -item[0])
    return [row for _, row in rows]


def gates_summary(rows):
    counts = [row[1] for row in rows]
    perimeters = [sum(float(v) for v in row[2].split(" x ")) for row in rows]
    dists = [float(row[3]) for row in rows]
    return (f"Over the {len(rows)} gates: registers per gate {min(counts)} / {statistics.median(counts):.0f} / {max(counts)} "
            f"(min / median / max); box width plus height {min(perimeters):.1f} / {statistics.median(perimeters):.1f} / "
            f"{max(perimeters):.1f} um; gate to centroid {min(dists):.1f} / {statistics.median(dists):.1f} / {max(dists):.1f} um.")


def structure_rows(one, clock):
    pads = {name for name, _, _, _ in series_pairs(one, clock)}
    groups = {}
    for pin, latency in one.registers[clock].items():
        parts, _, chain = one.decompose(clock, pin)
        key = ("yes" if "gate" in parts else "no", sum(1 for name in chain if one.level[(clock, name)] == "trunk"),
               "yes" if pads & set(chain) else "no")
        groups.setdefault(key, []).append((parts, latency))
    rows = []
    for key in sorted(groups, key=lambda k: (k[0], k[1], k[2])):
        items = groups[key]
        rows.append(list(key) + [len(items), f1(statistics.mean(item[1] for item in items))] +
                    [f1(statistics.mean(item[0].get(level, 0.0) for item in items)) for level in LEVELS[:-1]])
    return rows


def sram_rows(data):
    rows = []
    buffer_rows = []
    for corner in CORNERS:
        one = data[corner]
        mean = one.mean["clk"]
        by_sram = {}
        for row in one.srams:
            by_sram.setdefault(row["sram"], []).append(row)
        for sram in sorted(by_sram):
            items = by_sram[sram]
            pin = next(row for row in items if row["row"] == "clock_pin")
            pin_at = mid(pin)
            launch = {}
            for row in items:
                if row["row"].startswith("launch:"):
                    launch[row["pin"]] = mid(row)
            others = [row for row in items if row["row"].startswith("launch_") and not row["row"].startswith("launch:")]
            if not launch:
                raise Fail(f"{corner}: {sram} has no launching register")
            lo, avg, hi = spread(list(launch.values()))
            kinds = {}
            for row in others:
                kinds[row["row"].split(":", 1)[0]] = kinds.get(row["row"].split(":", 1)[0], 0) + 1
            text = {"launch_sram": "SRAM clock pins", "launch_port": "ports", "launch_other": "other starts"}
            note = "".join(f" (+{count} {text[kind]})" for kind, count in sorted(kinds.items()))
            rows.append([corner, sram.replace(".u_ram", ""), f"{len(launch)}{note}", f"{f1(lo)} / {f1(avg)} / {f1(hi)}",
                         f1(pin_at), f1(number(pin["late"], "late")), f"{pin_at - mean:+.1f}", f"{pin_at - lo:+.1f}", f"{pin_at - avg:+.1f}"])
            # The buffers from the register tree to the pin: every cell whose reach is this SRAM only
            chain, _, _ = one.sink_paths[("clk", pin["pin"])]
            own = [name for name in chain if one.level[("clk", name)] == "sram buffer"]
            parts = []
            for i, name in enumerate(own):
                row = one.cells[("clk", name)]
                cell = (number(row["out_early"], "o") + number(row["out_late"], "o")) / 2 - one.cell_input("clk", name)
                after = one.cell_input("clk", own[i + 1]) if i + 1 < len(own) else pin_at
                wire = after - (number(row["out_early"], "o") + number(row["out_late"], "o")) / 2
                parts.append((name, row["master"], cell, wire, row["routed_um"]))
            feed = one.cell_input("clk", own[0])
            buffer_rows.append([corner, sram.replace(".u_ram", ""), f1(feed),
                                " + ".join(f"{p[1].split('_')[0]} {f1(p[2])}" for p in parts),
                                " + ".join(f"{f1(p[3])} ({p[4]} um)" for p in parts),
                                f1(pin_at - feed)])
    return rows, buffer_rows


def sram_bus_rows(one):
    """Launching registers by input bus, at one corner."""
    rows = []
    by_sram = {}
    for row in one.srams:
        by_sram.setdefault(row["sram"], []).append(row)
    for sram in sorted(by_sram):
        items = by_sram[sram]
        pin_at = mid(next(row for row in items if row["row"] == "clock_pin"))
        buses = {}
        for row in items:
            if row["row"].startswith("launch:"):
                buses.setdefault(row["row"].split(":", 1)[1], []).append(mid(row))
        for bus in sorted(buses):
            lo, avg, hi = spread(buses[bus])
            rows.append([sram.replace(".u_ram", ""), bus, len(buses[bus]), f"{f1(lo)} / {f1(avg)} / {f1(hi)}", f"{pin_at - lo:+.1f}"])
    return rows


def sram_hold_rows(data, margin, per_bus_corner):
    """Hold at the SRAM inputs: as built, without the hold cells, and the clock pin advance that would do without them."""
    rows, bus_rows = [], []
    total = {}
    for corner in CORNERS:
        capture = {row["pin"].rsplit("/", 1)[0] for row in data[corner].ports if row["class"] == "qry_data"}
        by = {}
        for row in data[corner].sram_paths:
            bus = row["pin"].rsplit("/", 1)[1].split("[", 1)[0]
            slack = number(row["slack"], "slack")
            bare = slack - number(row["hold_delay"], "hold_delay")
            start = row["start"].rsplit("/", 1)[0]
            item = (slack, bare, max(0.0, margin - bare), int(row["hold_cells"]), start in capture,
                    set() if row["hold_names"] == "-" else set(row["hold_names"].split(",")))
            by.setdefault(row["sram"], {}).setdefault(bus, []).append(item)
        for sram in sorted(by):
            items = [item for bus in by[sram].values() for item in bus]
            advance = [item[2] for item in items]
            cells = set().union(*(item[5] for item in items))
            total.setdefault(corner, set()).update(cells)
            rows.append([corner, sram.replace(".u_ram", ""), len(items), sum(1 for item in items if item[3]), len(cells),
                         f1(min(item[0] for item in items)), f1(min(item[1] for item in items)),
                         f1(statistics.median(advance)), f1(quantile(advance, 0.9)), f1(max(advance))])
            if corner == per_bus_corner:
                for bus in sorted(by[sram]):
                    group = by[sram][bus]
                    advance = [item[2] for item in group]
                    rows_q = sum(1 for item in group if item[4])
                    bus_rows.append([sram.replace(".u_ram", ""), bus, len(group), sum(1 for item in group if item[3]),
                                     f1(min(item[0] for item in group)), f1(min(item[1] for item in group)),
                                     f1(statistics.median(advance)), f1(max(advance)), rows_q])
    return rows, bus_rows, {corner: len(cells) for corner, cells in total.items()}


def port_classes(one):
    """{register clock pin: class} for the registers on port paths, each in the first class that holds it."""
    found = {}
    order = {"key_data": 0, "qry_data": 1, "handshake_in": 2, "handshake_out": 2, "skid_or_gate": 2, "other_in": 3, "other_out": 3}
    names = {0: "key_data", 1: "qry_data", 2: "handshake", 3: "other"}
    overlap = {}
    for row in one.ports:
        rank = order.get(row["class"])
        if rank is None:
            raise Fail(f"{one.name}: unknown port class {row['class']}")
        pin = row["pin"]
        if pin in found and found[pin] != rank:
            overlap.setdefault((min(found[pin], rank), max(found[pin], rank)), set()).add(pin)
        found[pin] = min(found.get(pin, rank), rank)
    return {pin: names[rank] for pin, rank in found.items()}, {(names[a], names[b]): len(p) for (a, b), p in overlap.items()}


def deviation_rows(data):
    rows = []
    extra = []
    for corner in CORNERS:
        one = data[corner]
        classes, _ = port_classes(one)
        for clock in ("clk", "ring_clk"):
            mean = one.mean[clock]
            pins = one.registers[clock]
            for cls in ("key_data", "qry_data", "handshake", "other"):
                on = [(pins[pin] - mean, pin) for pin, kind in classes.items() if kind == cls and pin in pins]
                if not on:
                    continue
                early, late = min(on), max(on)
                rows.append([corner, clock, CLASS_TEXT[cls], len(on), f"{early[0]:+.1f}", short(early[1]),
                             f"{late[0]:+.1f}", short(late[1])])
        gate = [row for row in one.ports if row["class"] == "skid_or_gate" and "u_gate_index" in row["pin"]]
        for row in gate:
            early, late = (number(x, "gate") for x in row["end"].split("/"))
            extra.append([corner, short(row["pin"]), f1((early + late) / 2), f"{(early + late) / 2 - one.mean['clk']:+.1f}"])
    return rows, extra


def short(pin):
    return pin.replace("\\", "").replace("u_scorer.gen_cluster", "u_scorer.c").replace(".u_cluster.gen_lane", ".l").replace("$_DFF_P_", "") \
        .replace("$_DFFE_PP_", "").replace("$_SDFF_PP0_", "")


def offsets(one, hold_margin):
    """{bus: {register clock pin: (needed offset, bare slack, slack, hold delay, paths)}} from the early port paths."""
    found = {"key_data": {}, "qry_data": {}}
    for row in one.paths:
        if row["side"] != "min":
            continue
        bus = row["port"].split("[", 1)[0]
        if bus not in found:
            raise Fail(f"{one.name}: path from {row['port']}")
        if not row["end"].endswith("/D"):
            raise Fail(f"{one.name}: {row['port']} ends on {row['end']}, not a register D pin")
        slack = number(row["slack"], "slack")
        delay = number(row["hold_delay"], "hold_delay")
        bare = slack - delay
        need = max(0.0, hold_margin - bare)
        pin = row["clock_pin"]
        old = found[bus].get(pin)
        paths = (old[4] if old else 0) + 1
        if old is None or need > old[0] or (need == old[0] and bare < old[1]):
            found[bus][pin] = (need, bare, slack, delay, paths)
        else:
            found[bus][pin] = old[:4] + (paths,)
    return found


def setup_rows(one):
    """Setup of the same port paths: as built, and without the hold cells' late delay."""
    rows = []
    for bus in ("key_data", "qry_data"):
        paths = [row for row in one.paths if row["side"] == "max" and row["port"].startswith(bus + "[")]
        if not paths:
            raise Fail(f"{one.name}: no late path from {bus}")
        slack = [number(row["slack"], "slack") for row in paths]
        bare = [number(row["slack"], "slack") + number(row["hold_delay"], "d") for row in paths]
        worst = min(paths, key=lambda row: number(row["slack"], "slack"))
        rows.append((bus, len(paths), min(slack), quantile(slack, 0.5), min(bare), short(worst["end"])))
    return rows


def limit_of(period):
    return max(PORT_SKEW_SHARE * period, PORT_SKEW_LEAST)


def write_levels(data, path, source, period, sram_margin, label):
    out = []
    title = "Clock tree of %s by level, SRAM clock pins and port registers" % label
    out.append(title + "\n" + "=" * len(title) + "\n\n")
    out.append(textwrap.fill(source, 110) + "\n\n" if source else "")
    out.append("Levels\n------\n\n"
               "Each level's cells are found by tracing the netlist from the clock port: each net's input pins are\n"
               "read, and a BUF* or ICG* cell on it is followed through its output. The *root buffer* is the cell on\n"
               "the port's net; *clock gates* are the ICG cells; *leaf buffers* drive register clock pins directly\n"
               "(above or behind a gate); *trunk* buffers stand above the gates and drive no register; *buffers\n"
               "behind a gate* drive no register; *SRAM clock buffers* are the buffers whose fan-out holds SRAM clock\n"
               "pins only. A level's delay on a register's path is the sum, over the level's cells on that path, of\n"
               "the cell's delay plus its output wire to the next cell, so the levels' means add up to the insertion;\n"
               "*share* is the level's mean delay over all registers of the mean (a level that a path does not cross\n"
               "counts 0) divided by the insertion. *arrival at end* is the arrival at the next level's input, or at\n"
               "the register clock pin for the last level, over the registers whose path crosses the level.\n"
               "Arrivals are the midpoint of early and late (derates in), the sign-off's latency of a register.\n\n")
    for clock in ("clk", "ring_clk"):
        out.append(f"``{clock}``\n" + "~" * (len(clock) + 4) + "\n\n")
        out.append(rst_table(["corner", "level", "cells", "cells on a path", "registers", "delay range",
                              "delay mean", "share", "arrival at end min / mean / max"], level_table(data, clock)))
        out.append("\n")
    out.append("Insertion and skew\n------------------\n\n"
               "Insertion is the mean latency over the registers of the mean, skew the latest minus the earliest of\n"
               "them (midpoint latencies). *late* gives the same from late arrivals alone.\n\n")
    rows = []
    for corner in CORNERS:
        one = data[corner]
        for clock in ("clk", "ring_clk"):
            pins = one.registers[clock]
            lats = list(pins.values())
            late = [number(row["late"], "late") for row in one.sinks if row["clock"] == clock and row["pin"] in pins]
            ref = one.reference.get(clock)
            refgap = f"{one.latency[clock][ref] - one.mean[clock]:+.2f}" if ref else "-"
            rows.append([corner, clock, len(lats), f1(one.mean[clock]), f1(min(lats)), f1(max(lats)),
                         f1(max(lats) - min(lats)), f"{f1(statistics.mean(late))} / {f1(max(late) - min(late))}",
                         f"{one.laypnr_mean[clock]:.2f}", refgap])
    out.append(rst_table(["corner", "clock", "registers", "insertion", "earliest", "latest", "skew",
                          "late: mean / skew", "laypnr's mean", "reference - mean"], rows))
    ss, ff = data["SS"].mean["clk"], data["FF"].mean["clk"]
    tt = data["TT"].mean["clk"]
    out.append(f"\nRatio of insertions (``clk``): SS over FF {ss / ff:.3f}, TT over FF {tt / ff:.3f}, SS over TT {ss / tt:.3f}.\n"
               "*laypnr's mean* is the mean that ``mean_clock_arrival`` (/opt/signoff/sdc.tcl) gives in laypnr, which keeps the eight SRAM\n"
               "clock pins among its registers; *reference - mean* is the latency of the register that the port\n"
               "budgets count from, less the mean.\n\n")
    out.append("Placement of the levels\n-----------------------\n\n"
               "Read from the final database (the same at every corner). *loads* counts the pins on a cell's output\n"
               "net (min / mean / max over the level's cells); *wire* is the routed length of that net\n"
               "(min / mean / max, and the level's total in brackets); *reach* is the largest Manhattan distance from\n"
               "a cell's output pin to one of its loads.\n\n")
    one = data["SS"]
    for clock in ("clk", "ring_clk"):
        port = one.cells[(clock, clock)]
        root = next(name for (owner, name), level in one.level.items() if owner == clock and level == "root")
        r = one.cells[(clock, root)]
        dist = abs(number(r["x"], "x") - number(port["x"], "x")) + abs(number(r["y"], "y") - number(port["y"], "y"))
        out.append(f"``{clock}``: port at ({port['x']}, {port['y']}) um, root buffer {root} ({r['master']}) at "
                   f"({r['x']}, {r['y']}) um, {dist:.1f} um apart (Manhattan); the port's net is routed over "
                   f"{port['routed_um']} um.\n\n")
        out.append(rst_table(["level", "cells", "masters", "loads", "wire um", "reach um"], geometry_rows(one, clock)))
        out.append("\n")
        pairs = series_pairs(one, clock)
        if pairs:
            out.append(f"Tree buffers of ``{clock}`` that drive a single tree buffer over less than 2 um of wire "
                       f"({len(pairs)}):\n\n")
            out.append(rst_table(["cell", "master", "drives", "level"], sorted(pairs)))
            out.append("\n")
    out.append("Clock gates of ``clk`` and their registers: for each gate, the registers below it, the box that holds\n"
               "their clock pins (width x height), and the Manhattan distance from the gate's output pin to their\n"
               "centroid; the five widest boxes, then the spread over all gates.\n\n")
    gates = gate_rows(one)
    out.append(rst_table(["gate", "registers", "box um", "gate to centroid um", "latency at SS min / max"], gates[:5]))
    out.append("\n" + gates_summary(gates) + "\n\n")
    out.append("Register paths of ``clk`` at SS by their structure: behind a gate or not, the number of trunk cells,\n"
               "and whether the path passes one of the buffers above that drive a single buffer (*padded*); the count,\n"
               "the mean latency and the mean delay of each level (0 where the path does not cross it).\n\n")
    out.append(rst_table(["gated", "trunk cells", "padded", "registers", "latency"] + [LEVEL_TEXT[level] for level in LEVELS[:-1]],
                         structure_rows(one, "clk")))
    out.append("\n")
    out.append("Per-cell delay of the trunk at SS\n---------------------------------\n\n"
               "Each trunk and root cell of ``clk`` at SS: its depth, master, delay from its input to its output and\n"
               "the longest wire delay from its output to a load (midpoint arrivals), loads and routed wire.\n\n")
    rows = []
    for (owner, name), level in sorted(one.level.items(), key=lambda item: (int(one.cells[item[0]]["depth"]), item[0][1])):
        if owner != "clk" or level not in ("root", "trunk"):
            continue
        row = one.cells[(owner, name)]
        cell_in = one.cell_input(owner, name)
        out_at = (number(row["out_early"], "o") + number(row["out_late"], "o")) / 2
        loads = one.loads_of.get((owner, name), [])
        wire = max(mid(load) for load in loads) - out_at if loads else 0.0
        rows.append([row["depth"], name, row["master"].split("_")[0], f1(out_at - cell_in), f1(wire), len(loads),
                     row["routed_um"], f1(out_at)])
    out.append(rst_table(["depth", "cell", "master", "cell ps", "wire ps", "loads", "wire um", "output arrival"], rows))
    out.append("\n")
    sram, buffers = sram_rows(data)
    out.append("SRAM clock pins against their launching registers\n"
               "-------------------------------------------------\n\n"
               "The launching registers of an SRAM are the register clock pins at the start of the fan-in of its inputs\n"
               "(``get_fanin -to`` the SRAM's input pins ``-startpoints_only``, the clock pin aside); other SRAMs'\n"
               "clock pins and ports among the starts are counted apart. *pin - earliest* is how much earlier the\n"
               "SRAM clock pin would have to arrive to be no later than every one of its launching registers;\n"
               "*pin - mean* to be no later than their mean. The hold checks at the SRAM inputs take clock\n"
               "reconvergence pessimism off (7.8 ps at FF on ``u_qbuf.u_sram_a0.u_ram/wd_in[0]``, read in a session of\n"
               "its own), so midpoints are compared here.\n\n")
    out.append(rst_table(["corner", "SRAM", "launching registers", "their latency min / mean / max", "SRAM clk pin",
                          "pin late", "pin - clk mean", "pin - earliest", "pin - mean"], sram))
    out.append("\n*pin late* is the late arrival alone at the SRAM clock pin, the figure that a comparison of late\n"
               "arrivals with the registers' mean reads; the other columns compare midpoints with midpoints.\n")
    out.append("\nThe SRAM's own buffers: the arrival at the first buffer whose fan-out is this SRAM alone (*feed*),\n"
               "each buffer's delay from input to output, each output wire's delay to the next pin (with its routed\n"
               "length), and the total from the feed to the SRAM clock pin.\n\n")
    out.append(rst_table(["corner", "SRAM", "feed", "buffer delays", "wire delays", "feed to pin"], buffers))
    for corner in ("FF", "SS"):
        out.append(f"\nLaunching registers by input bus at {corner}, with how much earlier the pin would have to arrive to be\n"
                   "no later than the earliest of them.\n\n")
        out.append(rst_table(["SRAM", "bus", "registers", "latency min / mean / max", "pin - earliest"], sram_bus_rows(data[corner])))
    hold_rows, hold_bus, hold_total = sram_hold_rows(data, sram_margin, "FF")
    out.append("\nHold at the SRAM inputs\n~~~~~~~~~~~~~~~~~~~~~~~\n\n"
               "The worst early path to each SRAM input pin: *slack* as the constraints give it, *bare* without its\n"
               "hold-repair cells (their delay read as on the port paths), and the *advance* that the SRAM clock pin\n"
               f"would need to meet the flow's hold requirement on it with no hold cell: max(0, {sram_margin:g} - bare), where\n"
               f"{sram_margin:g} ps is the flow's hold margin plus the SRAM inputs' own (flow/route_settings.tcl). *cells* counts\n"
               "the distinct hold-repair cells on these paths.\n\n")
    out.append(rst_table(["corner", "SRAM", "pins", "pins with hold cells", "cells", "worst slack", "worst bare",
                          "advance median", "90th pct", "max"], hold_rows))
    out.append("\nDistinct hold-repair cells on these paths over all eight SRAMs: " +
               ", ".join(f"{corner} {count}" for corner, count in hold_total.items()) +
               " (a cell on the paths to two SRAMs counts once here, and once for each of them above).\n")
    out.append("\nBy input bus at FF; *from qry_data capture* counts the pins whose worst path starts at a register\n"
               "that captures ``qry_data``.\n\n")
    out.append(rst_table(["SRAM", "bus", "pins", "with hold cells", "worst slack", "worst bare", "advance median", "max",
                          "from qry_data capture"], hold_bus))
    rows, gate = deviation_rows(data)
    out.append("\nPort registers against the mean arrival\n"
               "---------------------------------------\n\n"
               "Registers on port paths as the sign-off's clocks check finds them: the capture registers of every\n"
               "input's late paths (``clk``, ``ring_clk``, ``rst_n`` and ``ring_rst_n`` aside: the resets' paths end on a\n"
               "delay bound, which the check leaves out) and the launch registers of every output. Each register\n"
               "takes the first class that holds it: key_data capture, qry_data capture, handshake (capture of\n"
               "``key_valid``, ``qry_valid``, ``idx_ready``; launch of ``key_ready``, ``qry_ready``, ``idx_valid``; the\n"
               "index skid registers ``u_thresh.skid_*``), other. ``scan_en`` reaches the SE pin of every scan flop,\n"
               "so *other* holds nearly every register. Deviation is the latency less the mean (negative: earlier);\n"
               f"the check's limit is {PORT_SKEW_SHARE * 100:.0f}% of the period or {PORT_SKEW_LEAST:.0f} ps, {limit_of(period):.0f} ps at {period:.0f} ps.\n\n")
    out.append(rst_table(["corner", "clock", "class", "registers", "earliest", "register", "latest", "register"], rows))
    out.append("\nThe index clock gate ``u_thresh.u_gate_index`` is no sink of the mean (clock gates are left out) and is\n"
               "not judged by the check; its clock pin's midpoint arrival:\n\n")
    out.append(rst_table(["corner", "pin", "arrival", "less the mean"], gate))
    overlaps = port_classes(data["SS"])[1]
    if overlaps:
        out.append("\nRegisters in more than one class at SS (kept in the first): " +
                   ", ".join(f"{a} and {b}: {n}" for (a, b), n in sorted(overlaps.items())) + ".\n")
    path.write_text("".join(out))


def write_offset(data, path, source, hold_margin, period, label):
    out = []
    title = "Port clock offset for key_data and qry_data on %s" % label
    out.append(title + "\n" + "=" * len(title) + "\n\n")
    out.append(textwrap.fill(source, 110) + "\n\n" if source else "")
    out.append("Each early (hold) path from a ``key_data`` or ``qry_data`` bit to a register D pin, the worst path to each\n"
               "register from each bit. *slack* is the hold slack as built (the constraint's 8 ps hold uncertainty in);\n"
               "*hold delay* is the delay of the hold-repair cells on the path (instances named ``hold*``: each cell's\n"
               "arc plus its output wire to the next pin, read as arrival differences on the path); *bare slack* =\n"
               f"slack - hold delay. The offset a register needs is max(0, {hold_margin:g} - bare slack) over the paths into it:\n"
               f"how much earlier its clock would have to arrive to meet hold with the flow's {hold_margin:g} ps hold margin on\n"
               "top of the constraint's, with no hold cell. It reads the wire of the input buffer as it is, loaded\n"
               "by the hold cell, and leaves out that the mean (and with it the port's reference) moves with the\n"
               "offset registers; both are taken up below.\n\n")
    ratio = {corner: data[corner].mean["clk"] / data["FF"].mean["clk"] for corner in CORNERS}
    buses = ("key_data", "qry_data")
    rows = []
    need = {}
    for corner in CORNERS:
        one = data[corner]
        need[corner] = offsets(one, hold_margin)
        for bus in buses:
            regs = need[corner][bus]
            values = [item[0] for item in regs.values()]
            bare = [item[1] for item in regs.values()]
            slack = [item[2] for item in regs.values()]
            with_cells = sum(1 for item in regs.values() if item[3] > 0)
            npaths = sum(item[4] for item in regs.values())
            rows.append([corner, bus, len(regs), npaths, with_cells, f1(min(slack)), f1(min(bare)),
                         f1(min(values)), f1(statistics.median(values)), f1(quantile(values, 0.9)), f1(max(values)),
                         sum(1 for v in values if v > 0)])
    out.append("Needed offset by register\n-------------------------\n\n")
    out.append(rst_table(["corner", "bus", "registers", "paths", "with hold cells", "worst slack", "worst bare slack",
                          "offset min", "median", "90th pct", "max", "registers > 0"], rows))
    cells = {}
    for row in data["FF"].paths:
        if row["hold_names"] != "-":
            for name in row["hold_names"].split(","):
                cells.setdefault(row["port"].split("[", 1)[0], set()).add(name)
    out.append(f"\nHold-repair cells on these paths (early and late, FF): {len(cells.get('key_data', ()))} on key_data, "
               f"{len(cells.get('qry_data', ()))} on qry_data, {len(cells.get('key_data', set()) | cells.get('qry_data', set()))} in all.\n")
    # The corner that binds, once the tree scales the offset from FF
    out.append("\nA tree offset built at FF grows at the other corners by about the ratio of insertions, so the need at a\n"
               "corner, divided by that corner's ratio to FF, is the offset it asks for at FF. *FF-equivalent need* is,\n"
               "register by register, the largest of the three:\n\n")
    rows = []
    equivalent = {}
    deficit = {}
    for bus in buses:
        values = []
        binds = {corner: 0 for corner in CORNERS}
        for pin in need["FF"][bus]:
            # Signed: the hold that the register lacks (positive) or has in hand (negative), in FF terms
            per = {corner: (hold_margin - need[corner][bus][pin][1]) / ratio[corner] for corner in CORNERS
                   if pin in need[corner][bus]}
            top = max(per.values())
            deficit[pin] = top
            values.append(max(0.0, top))
            equivalent.setdefault(bus, {})[pin] = max(0.0, top)
            if top > 0:
                binds[max(per, key=per.get)] += 1
        rows.append([bus, f1(min(values)), f1(statistics.median(values)), f1(quantile(values, 0.9)), f1(max(values)),
                     ", ".join(f"{corner} {count}" for corner, count in binds.items())])
    out.append(rst_table(["bus", "min", "median", "90th pct", "max", "registers bound by corner"], rows))
    # Capture registers' own deviation from the mean, and where they would have to arrive
    out.append("\nThe capture registers' latency against the mean, and the arrival that the needed offset asks for\n"
               "(latency - offset - mean, negative: ahead of the mean), over the registers of each bus:\n\n")
    rows = []
    for corner in CORNERS:
        one = data[corner]
        mean = one.mean["clk"]
        for bus in buses:
            regs = need[corner][bus]
            dev = [one.registers["clk"][pin] - mean for pin in regs]
            target = [one.registers["clk"][pin] - item[0] - mean for pin, item in regs.items()]
            rows.append([corner, bus, f"{f1(min(dev))} / {f1(statistics.mean(dev))} / {f1(max(dev))}",
                         f"{f1(min(target))} / {f1(statistics.median(target))} / {f1(max(target))}"])
    out.append(rst_table(["corner", "bus", "deviation min / mean / max", "needed arrival less the mean min / median / max"], rows))
    # The limit
    classes = {corner: port_classes(data[corner])[0] for corner in CORNERS}
    limit = limit_of(period)
    other_dev = {}
    for corner in CORNERS:
        one = data[corner]
        devs = [one.registers["clk"][pin] - one.mean["clk"] for pin, kind in classes[corner].items()
                if kind in ("other", "handshake") and pin in one.registers["clk"]]
        other_dev[corner] = (min(devs), max(devs))
    sinks = len(data["FF"].registers["clk"])
    moved = len(need["FF"]["key_data"]) + len(need["FF"]["qry_data"])
    share = moved / sinks
    out.append("\nAgainst the port-skew limit\n---------------------------\n\n"
               f"The sign-off's clocks check holds every register on a port path within {limit:.0f} ps of the mean at every\n"
               "corner. A tree offset scales with the tree from FF to the other corners by about the ratio of the\n"
               "insertions, measured here on %s (mean latency over the registers of the mean):\n\n" % label)
    out.append(rst_table(["corner", "insertion", "ratio to FF", "other and handshake registers: earliest / latest deviation"],
                         [[c, f1(data[c].mean["clk"]), f"{ratio[c]:.3f}", f"{other_dev[c][0]:+.1f} / {other_dev[c][1]:+.1f}"]
                          for c in CORNERS]))
    out.append("\nThe registers that would be clocked early are "
               f"{moved} of the mean's {sinks} ({share * 100:.1f}%). An offset X on all of them moves the mean by\n"
               f"{share:.3f} X, and the port's reference (the register nearest the mean) with it, so a capture register\n"
               f"gains {1 - share:.3f} X of hold, and every other register's deviation grows by {share:.3f} X.\n\n")
    both = {**equivalent["key_data"], **equivalent["qry_data"]}

    def covered(x_ff):
        gain = x_ff * (1 - share)
        return {bus: sum(1 for v in equivalent[bus].values() if v <= gain + 1e-9) for bus in buses}

    rows = []
    for label, pick in (("median", statistics.median), ("90th pct", lambda v: quantile(v, 0.9)), ("max", max)):
        for bus in ("key_data", "qry_data", "both"):
            values = list((both if bus == "both" else equivalent[bus]).values())
            x_need = pick(values)
            tree_ff = x_need / (1 - share)
            row = [label, bus, f1(x_need), f1(tree_ff)]
            fits = []
            for corner in CORNERS:
                x = tree_ff * ratio[corner]
                simple = x + abs(other_dev[corner][0])
                row.append(f"{f1(x)} / {f1(simple)}")
                fits.append(simple <= limit)
            row.append("yes" if all(fits) else "no")
            rows.append(row)
    out.append("Offsets taken from the FF-equivalent need (over the registers of the bus), as the tree would build\n"
               f"them: *tree offset at FF* = need / {1 - share:.3f}, so that the register gains the need after the mean\n"
               "moves. At each corner: the offset scaled by the ratio of insertions, and that offset plus the\n"
               "earliest deviation that the other and handshake port registers already show at that corner (the\n"
               "tree's present spread about its target); *fits* when the sum is within "
               f"{limit:.0f} ps at all three corners.\n\n")
    out.append(rst_table(["FF need", "bus", "need at FF", "tree offset at FF", "SS: offset / + spread", "TT: offset / + spread",
                          "FF: offset / + spread", "fits"], rows))
    best = min((limit - abs(other_dev[c][0])) / ratio[c] for c in CORNERS)
    bind = min(CORNERS, key=lambda c: (limit - abs(other_dev[c][0])) / ratio[c])
    cover = covered(best)
    out.append(f"\nLargest tree offset that fits by this rule: {best:.1f} ps at FF ({best * ratio['TT']:.1f} ps at TT, "
               f"{best * ratio['SS']:.1f} ps at SS), bound at {bind}; it gains {best * (1 - share):.1f} ps of hold at FF\n"
               f"and covers the FF-equivalent need of {cover['key_data']} of {len(equivalent['key_data'])} key_data and "
               f"{cover['qry_data']} of {len(equivalent['qry_data'])} qry_data capture registers.\n")
    # Per-register check: the capture registers move from where they are
    out.append("\nThe same read register by register: every capture register moves from its present latency by X\n"
               f"(scaled by the ratio at each corner), the mean by {share:.3f} X; the largest X at FF that keeps every\n"
               f"capture register and every other port register within {limit:.0f} ps of the mean at all three corners:\n\n")
    lo, hi = 0.0, 200.0
    for _ in range(60):
        x = (lo + hi) / 2
        ok = True
        for corner in CORNERS:
            one = data[corner]
            mean = one.mean["clk"]
            xc = x * ratio[corner]
            for bus in buses:
                for pin in need[corner][bus]:
                    if abs(one.registers["clk"][pin] - xc - (mean - share * xc)) > limit:
                        ok = False
            if other_dev[corner][1] + share * xc > limit or abs(other_dev[corner][0] + share * xc) > limit:
                ok = False
        lo, hi = (x, hi) if ok else (lo, x)
    cover = covered(lo)
    out.append(rst_table(["largest X at FF", "at TT", "at SS", "hold gained at FF", "key_data registers covered",
                          "qry_data registers covered"],
                         [[f1(lo), f1(lo * ratio["TT"]), f1(lo * ratio["SS"]), f1(lo * (1 - share)),
                           f"{cover['key_data']} of {len(equivalent['key_data'])}", f"{cover['qry_data']} of {len(equivalent['qry_data'])}"]]))
    # Per-register offsets, each capped
    out.append("\nEach capture register moved by its own FF-equivalent need instead, capped at C (at FF; scaled by the\n"
               "ratio at each corner), with the mean and the reference moving by the offsets' sum over the mean's\n"
               "registers (solved for the shift at FF); registers that need nothing stay. For each cap: the largest\n"
               "deviation from the moved mean at each corner, over all port registers, and the capture registers whose\n"
               "need the capped offset still meets.\n\n")

    def spread_with(cap):
        shift = 0.0
        for _ in range(50):
            moves = {pin: min(max(0.0, deficit[pin] + shift), cap) for pin in both}
            shift = sum(moves.values()) / sinks
        worst = {}
        for corner in CORNERS:
            one = data[corner]
            mean = one.mean["clk"]
            r = ratio[corner]
            devs = [one.registers["clk"][pin] - mean - moves[pin] * r + shift * r for pin in both]
            devs += [other_dev[corner][0] + shift * r, other_dev[corner][1] + shift * r]
            worst[corner] = (min(devs), max(devs))
        met = {bus: sum(1 for pin in equivalent[bus] if moves[pin] - shift >= deficit[pin] - 1e-6) for bus in buses}
        return shift, worst, met

    rows = []
    lo, hi = 0.0, 100.0
    for _ in range(50):
        cap = (lo + hi) / 2
        _, worst, _ = spread_with(cap)
        ok = all(abs(worst[c][0]) <= limit and abs(worst[c][1]) <= limit for c in CORNERS)
        lo, hi = (cap, hi) if ok else (lo, cap)
    fitting_cap = lo
    full = max(both.values()) + spread_with(200.0)[0]
    caps = sorted({10.0, 15.0, 20.0, 25.0, round(lo, 1)} - {round(full, 1)}) + [full]
    for cap in caps:
        shift, worst, met = spread_with(cap)
        label = f1(cap) + (" (largest that fits)" if abs(cap - round(lo, 1)) < 1e-9 else " (no cap)" if cap == full else "")
        rows.append([label, f1(shift)]
                    + [f"{worst[c][0]:+.1f}" for c in CORNERS]
                    + [f"{met['key_data']} of {len(equivalent['key_data'])}", f"{met['qry_data']} of {len(equivalent['qry_data'])}"])
    out.append(rst_table(["cap C at FF", "mean shift at FF", "earliest SS", "earliest TT", "earliest FF",
                          "key_data met", "qry_data met"], rows))
    # Setup cost
    out.append("\nSetup of the same port paths\n----------------------------\n\n"
               "The late path from each bit to each register: the worst and median setup slack as built, and the\n"
               "worst with the hold cells' late delay taken out. An earlier capture clock costs setup by the hold it\n"
               f"gains ({1 - share:.3f} X at the corner). *first rule* takes the largest offset that fits by the first rule,\n"
               f"{best:.1f} ps at FF scaled to the corner, less the mean's shift; *cap* takes the per-register cap that fits,\n"
               f"{fitting_cap:.1f} ps at FF scaled to the corner, as if the worst setup path's register had it all. Both keep\n"
               "the hold cells.\n\n")
    rows = []
    for corner in CORNERS:
        for bus, count, worst, median, bare, end in setup_rows(data[corner]):
            x_fit = best * ratio[corner] * (1 - share)
            rows.append([corner, bus, count, f1(worst), f1(median), f1(bare), f1(worst - x_fit),
                         f1(worst - fitting_cap * ratio[corner]), short(end)])
    out.append(rst_table(["corner", "bus", "paths", "worst", "median", "worst without hold cells",
                          "worst, first rule", "worst, cap", "worst path's register"], rows))
    path.write_text("".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--data", required=True, type=pathlib.Path, help="folder of flow/clock_levels.tcl's tables")
    parser.add_argument("--levels", required=True, type=pathlib.Path, help="reStructuredText of the tree by level")
    parser.add_argument("--offset", required=True, type=pathlib.Path, help="reStructuredText of the port offset")
    parser.add_argument("--period", type=float, help="the clk period that the port-skew limit takes, ps; default the one the tables were timed at")
    parser.add_argument("--source", default="", help="a paragraph on the tables' source, put at the head of each file")
    parser.add_argument("--label", default="the layout", help="the layout's name, for the titles")
    args = parser.parse_args()
    try:
        data = load_corners(args.data)
        settings = {}
        for corner, one in data.items():
            for key in ("db", "sdc", "period", "hold_margin", "sram_hold_margin"):
                if key not in one.settings:
                    raise Fail(f"settings_{corner}.tsv has no {key}")
                settings.setdefault(key, one.settings[key])
                if settings[key] != one.settings[key]:
                    raise Fail(f"{key} differs between corners: {settings[key]} and {one.settings[key]} at {corner}")
        period = args.period or number(settings["period"], "period")
        hold_margin = number(settings["hold_margin"], "hold_margin")
        sram_margin = hold_margin + number(settings["sram_hold_margin"], "sram_hold_margin")
        write_levels(data, args.levels, args.source, period, sram_margin, args.label)
        write_offset(data, args.offset, args.source, hold_margin, period, args.label)
    except Fail as error:
        print(f"clock_levels: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"clock_levels: wrote {args.levels} and {args.offset}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
