#!/usr/bin/env python3
"""Hold-repair cells of a final netlist, by the pins that their chains end on and by what launches them.

Reads a flat structural Verilog netlist (--netlist), the kit's cell and SRAM LEF files for pin directions,
sizes and pin shapes (--platform, default $PLATFORM_DIR or $FLOW_HOME/platforms/asap7), and optionally the
final DEF (--def) for placements.

Netlist. Every statement is read: the module header, input, output, inout and wire declarations, assign
statements, instances with named port connections, and endmodule. Bus connections written as
concatenations, bit selects and part selects are split into single bits, and escaped identifiers are
kept as written. Any other statement, a positional connection, a pin that the cell's LEF does not have or
a bus connection whose width differs from the pin's fails with the netlist line. Pin directions come from
the LEF files only. A cell without a LEF is kept with pins of unknown direction. An SRAM bus pin of width W
is taken as [W-1:0], so the first bit of its concatenation is bit W-1.

Hold cells are the instances named holdNNNN. A chain starts at a hold cell whose input net is driven by
anything but a hold cell, and takes in every hold cell reached from there through hold-cell inputs. Its
end pins are all non-hold load pins and output ports on the output nets of its cells, also where a cell
drives further hold cells. A hold cell has one input net, so every hold cell is in exactly one chain.

Classes of an end pin:
  SRAM input (pin kind)      an input of a fakeram instance, split by pin name (wd_in, addr_in, ce_in, ...)
  scan link (SI)             the SI pin of an SDFH flop
  port-fed register D (bus)  the D pin of an SDFH flop whose chain's launch source is an input port
  other register D           the D pin of an SDFH flop launched by a register, an SRAM or logic
  clock gate enable          the ENA or SE pin of an ICG cell
  output port                an output port of the module
  logic                      an input of any other standard cell of the LEF files
Further rows appear only when a chain ends on them: another pin of an SDFH flop or a clock gate. An end
pin on a plain buffer or inverter that is not a hold cell (rebuffer, max_length, load_slew, ...) takes the
classes of the pins that the buffer feeds, traced forward through further buffers and inverters; the
column "via buffers" counts such end pins. An end pin of a cell without a LEF fails.

Counting. A chain whose end pins all fall in one class is counted once in that class, with all its cells.
A chain whose end pins fall in several classes of one group (SRAM pin kinds, or launching ports) is counted
once in that group's row "several". A chain whose end pins fall in several groups is counted once in the
row "mixed", with all its cells, and the combinations in the mixed row are listed below the table. So
every hold cell is counted exactly once, and the cells of the rows add up to the number of hold cells in
the netlist (the check line). The class group table also gives each mixed chain to the first of its
groups in the order of the rows (SRAM input, scan link, port-fed D, other D, clock gate enable, other
register or clock gate pins, output port, logic); logic comes last because a logic pin is no timing
endpoint, so the hold repair was made for a pin further on.

Launch. The net at the chain's first input is traced back through plain buffers and inverters (BUF, HB,
INV, CKINV) to the first other driver, the launch source: an input port, a register (SDFH QN), an SRAM
output, a clock gate, a tie cell or another logic cell. The launch kind says whether the first input is
driven by the source itself or through buffers and inverters. For the SRAM rows the launch source is
also given by unit, the first part of its instance name (u_qbuf, u_sorter, ...); a logic source is named
with the units and kinds of the sources of its own inputs, one cell back.

Distance (with --def). For each hold cell, the Manhattan distance in um from its output pin to the
nearest load pin of its output net (hold or not), with pin centres from the LEF pin shapes and the DEF
placement and orientation; port pins from the DEF's PINS. Each class row gives the largest and the mean
over its cells.
"""

import argparse
import collections
import os
import re
import sys

PROGRAM = "hold_classes"
HOLD_CELL = re.compile(r"^hold\d+$")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTER_CELL = re.compile(r"^SDFH")
CLOCK_GATE_CELL = re.compile(r"^ICG")
SRAM_CELL = re.compile(r"^fakeram")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
SRAM_LEFS = ["fakeram7_64x256.lef", "fakeram_256x128.lef"]
SRAM_PIN_KINDS = {"wd_in": "write data", "addr_in": "address", "ce_in": "chip enable", "we_in": "write enable",
                  "w_mask_in": "write mask", "clk": "clock"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "always", "initial",
            "parameter", "localparam", "integer", "supply0", "supply1", "tri", "wand", "wor", "function",
            "task", "generate", "endgenerate", "defparam", "specify", "primitive", "begin", "end", "genvar"}


class Failure(Exception):
    pass


# Read the cells of LEF files: size, pin directions and pin centres in um
def read_lef(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing LEF file {path}")
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                cell = {"size": (0.0, 0.0), "pins": {}}
                cells[words[1]] = cell
                pin = None
            elif cell is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                cell["pins"][pin] = {"direction": None, "use": "SIGNAL", "box": None}
            elif pin is not None and words[0] == "DIRECTION":
                cell["pins"][pin]["direction"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "USE":
                cell["pins"][pin]["use"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]] if words[1] != "MASK" else \
                    [float(word) for word in words[3:7]]
                box = cell["pins"][pin]["box"]
                if box is None:
                    cell["pins"][pin]["box"] = numbers
                else:
                    cell["pins"][pin]["box"] = [min(box[0], numbers[0]), min(box[1], numbers[1]),
                                                max(box[2], numbers[2]), max(box[3], numbers[3])]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    for name, cell in cells.items():
        buses = collections.defaultdict(list)
        for pin in cell["pins"]:
            match = re.match(r"^(.*)\[(\d+)\]$", pin)
            if match:
                buses[match.group(1)].append(int(match.group(2)))
        cell["buses"] = {bus: max(indices) + 1 for bus, indices in buses.items()}
    return cells


def kit_lefs(platform):
    if not platform:
        flow_home = os.environ.get("FLOW_HOME", "")
        platform = os.path.join(flow_home, "platforms", "asap7") if flow_home else ""
    if not platform or not os.path.isdir(platform):
        raise Failure("no kit folder: give --platform or set PLATFORM_DIR or FLOW_HOME")
    return [os.path.join(platform, "lef", name) for name in CELL_LEFS + SRAM_LEFS]


TOKEN = re.compile(r"""
    (?P<newline>\n)
  | (?P<space>[ \t\r\f]+)
  | (?P<comment>//[^\n]*)
  | (?P<block>/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.S)


# Split the netlist into tokens (kind, value, line)
def tokenize(text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            shown = text[position:position + 40].split("\n")[0]
            raise Failure(f"line {line}: text not understood: {shown!r}")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "escaped":
            tokens.append(("escaped", value[1:], line))
        elif kind in ("name", "number", "symbol", "constant"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


# Constant bits, most significant first
def constant_bits(text, line):
    match = re.match(r"^(\d*)\s*'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)$", text)
    if not match or not match.group(1):
        raise Failure(f"line {line}: constant {text!r} without a width")
    width = int(match.group(1))
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise Failure(f"line {line}: constant {text!r} has unknown bits")
    value = int(digits, base)
    return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]


class Netlist:
    """One flat module: ports, nets, instances, and the driver and loads of every net bit."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.module = None
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.names = set()
        self.instances = {}
        self.assigns = []
        self.unknown_cells = collections.Counter()
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        self.parse(tokenize(text))
        self.resolve()
        self.connect()

    # Group tokens into statements and read each one
    def parse(self, tokens):
        statement = []
        ended = False
        for token in tokens:
            if ended:
                raise Failure(f"line {token[2]}: text after endmodule: {token[1]!r}")
            if not statement and token[0] == "name" and token[1] == "endmodule":
                if self.module is None:
                    raise Failure(f"line {token[2]}: endmodule without module")
                ended = True
                continue
            statement.append(token)
            if token[0] == "symbol" and token[1] == ";":
                self.statement(statement)
                statement = []
        if statement:
            raise Failure(f"line {statement[0][2]}: statement without ';': {self.show(statement)}")
        if self.module is None:
            raise Failure("no module in the netlist")
        if not ended:
            raise Failure("no endmodule at the end of the netlist")

    @staticmethod
    def show(statement):
        text = " ".join(value for _, value, _ in statement[:12])
        return text + (" ..." if len(statement) > 12 else "")

    def statement(self, statement):
        line = statement[0][2]
        kind, word, _ = statement[0]
        position = [1]

        def peek():
            return statement[position[0]] if position[0] < len(statement) else ("end", "", line)

        def take(value=None, kinds=None):
            token = peek()
            if token[0] == "end" or (value is not None and token[1] != value) or \
                    (kinds is not None and token[0] not in kinds):
                wanted = repr(value) if value is not None else "a name"
                raise Failure(f"line {token[2]}: expected {wanted}, found {token[1]!r} in: {self.show(statement)}")
            position[0] += 1
            return token

        def identifier():
            token = take(kinds=("name", "escaped"))
            if token[0] == "name" and token[1] in KEYWORDS:
                raise Failure(f"line {token[2]}: keyword {token[1]!r} where a name belongs: {self.show(statement)}")
            return token[1] if token[0] == "name" or re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", token[1]) \
                else "\\" + token[1]

        def span():
            if peek()[1] != "[":
                return None
            take("[")
            high = int(take(kinds=("number",))[1])
            take(":")
            low = int(take(kinds=("number",))[1])
            take("]")
            return (high, low)

        # Expression: a list of references (name, selection) and constant bits, resolved later
        def expression():
            token = peek()
            if token[1] == "{":
                take("{")
                if peek()[0] == "number" and position[0] + 1 < len(statement) and \
                        statement[position[0] + 1][1] == "{":
                    count = int(take(kinds=("number",))[1])
                    inner = expression()
                    take("}")
                    return inner * count
                parts = expression()
                while peek()[1] == ",":
                    take(",")
                    parts = parts + expression()
                take("}")
                return parts
            if token[0] == "constant":
                take()
                return [("constant", bit, None, token[2]) for bit in constant_bits(token[1], token[2])]
            name = identifier()
            if peek()[1] == "[":
                take("[")
                high = int(take(kinds=("number",))[1])
                if peek()[1] == ":":
                    take(":")
                    low = int(take(kinds=("number",))[1])
                    take("]")
                    return [("range", name, (high, low), token[2])]
                take("]")
                return [("bit", name, high, token[2])]
            return [("whole", name, None, token[2])]

        if kind == "name" and word == "module":
            if self.module is not None:
                raise Failure(f"line {line}: a second module; the netlist must be one flat module")
            self.module = identifier()
            if peek()[1] == "(":
                take("(")
                while peek()[1] != ")":
                    self.port_order.append(identifier())
                    if peek()[1] == ",":
                        take(",")
                take(")")
            take(";")
            return
        if self.module is None:
            raise Failure(f"line {line}: statement before module: {self.show(statement)}")
        if kind == "name" and word in ("input", "output", "inout", "wire"):
            bits = span()
            while True:
                name = identifier()
                self.names.add(name)
                if bits is not None:
                    if name in self.ranges and self.ranges[name] != bits:
                        raise Failure(f"line {line}: {name} declared with two ranges")
                    self.ranges[name] = bits
                if word != "wire":
                    self.ports[name] = word
                if peek()[1] == ";":
                    break
                take(",")
            take(";")
            return
        if kind == "name" and word == "assign":
            while True:
                left = expression()
                take("=")
                right = expression()
                self.assigns.append((left, right, line))
                if peek()[1] == ";":
                    break
                take(",")
            take(";")
            return
        if kind == "name" and word in KEYWORDS:
            raise Failure(f"line {line}: statement not supported: {self.show(statement)}")
        if kind not in ("name", "escaped"):
            raise Failure(f"line {line}: statement not understood: {self.show(statement)}")

        # Instance with named connections
        position[0] = 0
        cell = identifier().lstrip("\\")
        name = identifier().lstrip("\\")
        take("(")
        pins = []
        while peek()[1] != ")":
            if peek()[1] != ".":
                raise Failure(f"line {peek()[2]}: instance {name}: only named port connections are read: "
                              f"{self.show(statement)}")
            take(".")
            pin = identifier().lstrip("\\")
            take("(")
            connection = [] if peek()[1] == ")" else expression()
            take(")")
            pins.append((pin, connection))
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        if position[0] != len(statement):
            raise Failure(f"line {line}: text after instance {name}")
        if name in self.instances:
            raise Failure(f"line {line}: instance {name} appears twice")
        self.instances[name] = {"cell": cell, "line": line, "raw": pins}

    # Name every bit of a reference, most significant first
    def bits_of(self, references):
        bits = []
        for reference in references:
            kind, name, selection, line = reference
            if kind == "constant":
                bits.append(name)
                continue
            if name not in self.names:
                raise Failure(f"line {line}: net {name} is not declared")
            if kind == "whole":
                if name in self.ranges:
                    high, low = self.ranges[name]
                    step = -1 if high >= low else 1
                    bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
                else:
                    bits.append(name)
                continue
            if name not in self.ranges:
                raise Failure(f"line {line}: bit select of scalar net {name}")
            high, low = self.ranges[name]
            indices = [selection] if kind == "bit" else \
                list(range(selection[0], selection[1] + (-1 if selection[0] >= selection[1] else 1),
                           -1 if selection[0] >= selection[1] else 1))
            for index in indices:
                if not min(high, low) <= index <= max(high, low):
                    raise Failure(f"line {line}: {name}[{index}] is outside [{high}:{low}]")
                bits.append(f"{name}[{index}]")
        return bits

    # Resolve connections to bits and pins, with each pin's direction from the LEF
    def resolve(self):
        for port in self.port_order:
            if port not in self.ports:
                raise Failure(f"port {port} of the module header has no direction")
        self.alias = {}
        for left, right, line in self.assigns:
            left_bits, right_bits = self.bits_of(left), self.bits_of(right)
            if len(left_bits) != len(right_bits):
                raise Failure(f"line {line}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                if target.startswith("1'b"):
                    raise Failure(f"line {line}: assign to a constant")
                self.join(target, source)
        for name, instance in self.instances.items():
            cell = self.cells.get(instance["cell"])
            line = instance["line"]
            instance["pins"] = []
            if cell is None:
                self.unknown_cells[instance["cell"]] += 1
            for pin, connection in instance.pop("raw"):
                bits = self.bits_of(connection)
                if cell is None:
                    pin_bits = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))] \
                        if len(bits) > 1 else [pin]
                    directions = ["UNKNOWN"] * len(bits)
                elif pin in cell["buses"]:
                    width = cell["buses"][pin]
                    if bits and len(bits) != width:
                        raise Failure(f"line {line}: {name}/{pin} has {len(bits)} bits, its LEF pin {width}")
                    pin_bits = [f"{pin}[{width - 1 - index}]" for index in range(len(bits))]
                    directions = [cell["pins"][bit]["direction"] for bit in pin_bits]
                elif pin in cell["pins"]:
                    if len(bits) > 1:
                        raise Failure(f"line {line}: {name}/{pin} is one bit, connected to {len(bits)}")
                    pin_bits = [pin] * len(bits)
                    directions = [cell["pins"][pin]["direction"]] * len(bits)
                    if cell["pins"][pin]["use"] in ("POWER", "GROUND"):
                        continue
                else:
                    raise Failure(f"line {line}: cell {instance['cell']} has no pin {pin} in its LEF")
                for pin_bit, bit, direction in zip(pin_bits, bits, directions):
                    instance["pins"].append((pin_bit, self.find(bit), direction))

    # Nets joined by assign statements share one representative, a port bit where there is one
    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, target, source):
        first, second = self.find(target), self.find(source)
        if first == second:
            return
        if second.startswith("1'b") or self.is_port_bit(second):
            self.alias[first] = second
        else:
            self.alias[second] = first

    def is_port_bit(self, bit):
        return bit.split("[")[0] in self.ports

    def port_bits(self, port):
        if port in self.ranges:
            high, low = self.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{index}]" for index in range(high, low + step, step)]
        return [port]

    # Find the driver and the loads of every net bit
    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.unknown = collections.defaultdict(list)

        def drive(net, source):
            if net in self.driver:
                raise Failure(f"net {net} has two drivers: {'/'.join(self.driver[net])} and {'/'.join(source)}")
            self.driver[net] = source

        for port, direction in self.ports.items():
            for bit in self.port_bits(port):
                net = self.find(bit)
                if direction in ("input", "inout"):
                    drive(net, ("port", bit))
                if direction in ("output", "inout"):
                    self.loads[net].append(("port", bit))
        for name, instance in self.instances.items():
            for pin, net, direction in instance["pins"]:
                if net.startswith("1'b") and direction == "OUTPUT":
                    raise Failure(f"line {instance['line']}: output {name}/{pin} tied to a constant")
                if direction == "OUTPUT":
                    drive(net, (name, pin))
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))
                elif direction == "INOUT":
                    self.loads[net].append((name, pin))
                else:
                    self.unknown[net].append((name, pin))
        for net in list(self.loads):
            if net.startswith("1'b"):
                drive(net, ("constant", net))

    def output_net(self, name):
        nets = [net for pin, net, direction in self.instances[name]["pins"] if direction == "OUTPUT"]
        return nets[0] if len(nets) == 1 else None

    def input_net(self, name):
        nets = [net for pin, net, direction in self.instances[name]["pins"] if direction == "INPUT"]
        return nets[0] if len(nets) == 1 else None


# Read placements and port pin positions of a DEF, in um
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             section.group(1)):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for block in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s*NET", block)
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if name and place:
                pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    if not places:
        raise Failure(f"{path}: no placed components")
    return places, pins


class Placement:
    """Pin centres of placed instances and ports, in um."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.places, self.pins = read_def(path)

    def pin(self, instance, pin):
        if instance == "port":
            if pin not in self.pins:
                raise Failure(f"port {pin} has no placed pin in {self.path}")
            return self.pins[pin]
        if instance not in self.places:
            raise Failure(f"instance {instance} is not placed in {self.path}")
        master, x, y, orientation = self.places[instance]
        cell = self.cells.get(master)
        if cell is None or pin not in cell["pins"] or cell["pins"][pin]["box"] is None:
            raise Failure(f"no LEF shape for pin {pin} of {master}")
        box = cell["pins"][pin]["box"]
        width, height = cell["size"]
        px, py = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        if orientation == "N":
            return (x + px, y + py)
        if orientation == "S":
            return (x + width - px, y + height - py)
        if orientation == "FN":
            return (x + width - px, y + py)
        if orientation == "FS":
            return (x + px, y + height - py)
        raise Failure(f"instance {instance} has orientation {orientation}, which is not read")


# Classify an end pin; None when its class is not known
def end_class(netlist, load, launch_port):
    instance, pin = load
    if instance == "port":
        return ("output port", pin.split("[")[0])
    cell = netlist.instances[instance]["cell"]
    base = pin.split("[")[0]
    if cell not in netlist.cells:
        return None
    if SRAM_CELL.match(cell):
        return ("SRAM input", base)
    if REGISTER_CELL.match(cell):
        if pin == "SI":
            return ("scan link (SI)", "")
        if pin == "D":
            if launch_port is not None:
                bus = launch_port.split("[")[0]
                return ("port-fed register D", bus if bus in ("key_data", "qry_data") else "other ports")
            return ("other register D", "")
        return ("register, other pin", pin)
    if CLOCK_GATE_CELL.match(cell):
        if pin in ("ENA", "SE"):
            return ("clock gate enable", "")
        return ("clock gate, other pin", pin)
    return ("logic", "")


# Classes of an end pin, traced forward through plain buffers and inverters to the pins that they feed
def sinks_of(netlist, load, launch_port):
    found = []
    seen = set()
    frontier = [(load, 0)]
    while frontier:
        (instance, pin), steps = frontier.pop()
        if instance != "port":
            cell = netlist.instances[instance]["cell"]
            if cell in netlist.cells and BUFFER_CELL.match(cell) and netlist.output_net(instance) is not None \
                    and netlist.input_net(instance) is not None:
                if instance in seen:
                    continue
                seen.add(instance)
                net = netlist.output_net(instance)
                if net in netlist.unknown:
                    other, other_pin = netlist.unknown[net][0]
                    raise Failure(f"end pin {other}/{other_pin} of no known class "
                                  f"(cell {netlist.instances[other]['cell']} has no LEF)")
                if not netlist.loads.get(net):
                    raise Failure(f"buffer {instance} after a hold chain drives no load (net {net})")
                frontier += [(next_load, steps + 1) for next_load in netlist.loads[net]]
                continue
        key = end_class(netlist, (instance, pin), launch_port)
        if key is None:
            raise Failure(f"end pin {instance}/{pin} of no known class")
        found.append((key, steps))
    return found


# Trace a net back through plain buffers and inverters to its launch source
def launch_of(netlist, net):
    steps = 0
    seen = set()
    while True:
        if net in netlist.unknown:
            instance, pin = netlist.unknown[net][0]
            raise Failure(f"launch net {net} touches pin {instance}/{pin} of a cell without a LEF")
        source = netlist.driver.get(net)
        if source is None:
            raise Failure(f"launch net {net} has no driver")
        instance, pin = source
        if instance == "port":
            return {"kind": "port", "name": pin, "steps": steps, "unit": "port"}
        if instance == "constant":
            return {"kind": "constant", "name": pin, "steps": steps, "unit": "constant"}
        cell = netlist.instances[instance]["cell"]
        unit = instance.split(".")[0] if "." in instance else "top"
        if REGISTER_CELL.match(cell):
            return {"kind": "register", "name": instance, "steps": steps, "unit": unit}
        if SRAM_CELL.match(cell):
            return {"kind": "SRAM", "name": instance, "steps": steps, "unit": unit}
        if CLOCK_GATE_CELL.match(cell):
            return {"kind": "clock gate", "name": instance, "steps": steps, "unit": unit}
        if TIE_CELL.match(cell):
            return {"kind": "tie cell", "name": instance, "steps": steps, "unit": unit}
        if BUFFER_CELL.match(cell) and netlist.input_net(instance) is not None and instance not in seen:
            seen.add(instance)
            net = netlist.input_net(instance)
            steps += 1
            continue
        return {"kind": "logic", "name": instance, "steps": steps, "unit": unit}


def launch_kind(launch):
    names = {"port": "input port", "register": "register (QN)", "SRAM": "SRAM output (rd_out)",
             "clock gate": "clock gate output", "tie cell": "tie cell", "constant": "constant",
             "logic": "logic cell"}
    if launch["steps"] == 0 or launch["kind"] == "logic":
        return names[launch["kind"]]
    return f"buffers/inverters from {names[launch['kind']]}"


CLASS_ORDER = ["SRAM input", "scan link (SI)", "port-fed register D", "other register D", "clock gate enable",
               "register, other pin", "clock gate, other pin", "output port", "logic", "mixed"]
ALWAYS_SHOWN = {"SRAM input", "scan link (SI)", "port-fed register D", "other register D", "clock gate enable",
                "logic", "output port", "mixed"}


def class_label(key):
    group, detail = key
    if not detail:
        return group
    if detail == "several":
        things = "pin kinds" if group == "SRAM input" else "ports" if group.startswith("port") else "pins"
        return f"{group}: several {things}"
    if group == "SRAM input":
        return f"SRAM input: {SRAM_PIN_KINDS.get(detail, detail)} ({detail})"
    if group in ("port-fed register D", "register, other pin", "clock gate, other pin", "output port") and detail:
        return f"{group}: {detail}"
    return group


# Find the chains, classify their ends and launches
def classify(netlist):
    holds = sorted(name for name in netlist.instances if HOLD_CELL.match(name))
    if not holds:
        raise Failure("no hold cells (holdNNNN) in the netlist")
    hold_set = set(holds)
    for name in holds:
        cell = netlist.instances[name]["cell"]
        if cell not in netlist.cells:
            raise Failure(f"hold cell {name} is a {cell}, which has no LEF")
        if netlist.input_net(name) is None or netlist.output_net(name) is None:
            raise Failure(f"hold cell {name} ({cell}) is not a cell of one input and one output")
    chains = []
    for name in holds:
        driver = netlist.driver.get(netlist.input_net(name))
        if driver is not None and driver[0] in hold_set:
            continue
        launch = launch_of(netlist, netlist.input_net(name))
        if launch["kind"] == "logic":
            sources = set()
            for pin, net, direction in netlist.instances[launch["name"]]["pins"]:
                if direction == "INPUT":
                    source = launch_of(netlist, net)
                    sources.add(f"{source['unit']} {source['kind']}" if source["kind"] not in ("port", "constant")
                                else f"{source['kind']} {source['name'].split('[')[0]}")
            launch["fed_by"] = sorted(sources)
        launch_port = launch["name"] if launch["kind"] == "port" and launch["name"].split("[")[0] in \
            [port for port, direction in netlist.ports.items() if direction in ("input", "inout")] else None
        members, ends = [], []
        frontier = [name]
        while frontier:
            cell = frontier.pop()
            members.append(cell)
            net = netlist.output_net(cell)
            if net in netlist.unknown:
                instance, pin = netlist.unknown[net][0]
                raise Failure(f"end pin {instance}/{pin} of no known class "
                              f"(cell {netlist.instances[instance]['cell']} has no LEF; chain from {name})")
            if not netlist.loads.get(net):
                raise Failure(f"hold cell {cell} drives no load (net {net})")
            for load in netlist.loads[net]:
                if load[0] in hold_set:
                    frontier.append(load[0])
                    continue
                ends.append((load, sinks_of(netlist, load, launch_port)))
        keys = sorted(set(key for _, found in ends for key, _ in found),
                      key=lambda key: (CLASS_ORDER.index(key[0]), key[1]))
        if len(keys) == 1:
            key = keys[0]
        elif len(set(group for group, _ in keys)) == 1:
            key = (keys[0][0], "several")
        else:
            key = ("mixed", "")
        chains.append({"start": name, "members": members, "ends": ends, "keys": keys, "launch": launch, "key": key})
    return holds, chains


# Distance from each hold cell's output pin to the nearest load pin of its net
def distances(netlist, placement, chains):
    result = {}
    for chain in chains:
        for name in chain["members"]:
            out_pin = [pin for pin, net, direction in netlist.instances[name]["pins"] if direction == "OUTPUT"][0]
            x, y = placement.pin(name, out_pin)
            nearest = None
            for instance, pin in netlist.loads[netlist.output_net(name)]:
                px, py = placement.pin(instance, pin)
                distance = abs(px - x) + abs(py - y)
                nearest = distance if nearest is None or distance < nearest else nearest
            result[name] = nearest
    return result


# Plain and reStructuredText tables
def table_lines(headers, rows, rst):
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]

    def line(row):
        cells = [str(value).ljust(widths[index]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        return "  ".join(cells).rstrip()

    if not rst:
        rule = "  ".join("-" * width for width in widths)
        return [line(headers), rule] + [line(row) for row in rows]
    rule = "  ".join("=" * width for width in widths)
    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


# End pins of a chain that are plain buffers or inverters, classified by the pins that they feed
def buffered(chain):
    return sum(1 for _, found in chain["ends"] if any(steps > 0 for _, steps in found))


def report(netlist, holds, chains, placement_distances, label, rst):
    lines = []
    total_cells = len(holds)

    def emit(text=""):
        lines.append(text)

    def section(title):
        if rst:
            emit(title)
            emit("-" * len(title))
            emit()
        else:
            emit(title)

    # Rows by end class
    by_key = collections.OrderedDict()
    for group in CLASS_ORDER:
        keys = sorted(set(chain["key"] for chain in chains if chain["key"][0] == group),
                      key=lambda key: (key[1] == "several", key[1]))
        if not keys and group in ALWAYS_SHOWN:
            keys = [(group, "")]
        for key in keys:
            by_key[key] = [chain for chain in chains if chain["key"] == key]
    headers = ["end class", "chains", "cells", "end pins", "via buffers"]
    if placement_distances is not None:
        headers += ["max um", "mean um"]
    rows = []
    for key, members in by_key.items():
        cells = [cell for chain in members for cell in chain["members"]]
        row = [class_label(key), len(members), len(cells), sum(len(chain["ends"]) for chain in members),
               sum(buffered(chain) for chain in members)]
        if placement_distances is not None:
            values = [placement_distances[cell] for cell in cells]
            row += [f"{max(values):.1f}" if values else "-", f"{sum(values) / len(values):.1f}" if values else "-"]
        rows.append(row)
    row = ["total", len(chains), sum(len(chain["members"]) for chain in chains),
           sum(len(chain["ends"]) for chain in chains), sum(buffered(chain) for chain in chains)]
    if placement_distances is not None:
        values = list(placement_distances.values())
        row += [f"{max(values):.1f}", f"{sum(values) / len(values):.1f}"]
    rows.append(row)
    section(f"Hold cells of {label} by end class")
    notes = [f"Netlist {netlist.path}: {total_cells} hold cells in {len(chains)} chains.",
             "A chain whose end pins fall in one class is counted once there, with all its cells.",
             "A chain whose end pins fall in several classes of one group is counted once in its row several.",
             "A chain whose end pins fall in several groups is counted once in the row mixed.",
             "End pins are the non-hold load pins on the output nets of a chain's cells.",
             "An end pin on a buffer or inverter (column via buffers) takes the classes of the pins that it feeds."]
    if placement_distances is not None:
        notes.append("Distances are Manhattan, from each hold cell's output pin to the nearest load pin of its net, "
                     "by the DEF placement.")
    if rst:
        emit(" ".join(notes))
        emit()
    else:
        lines.extend(f"  {note}" for note in notes)
    lines.extend(table_lines(headers, rows, rst))
    emit()

    # Group totals, and the mixed chains given to their first class by priority
    groups = collections.OrderedDict((group, [0, 0, 0, 0]) for group in CLASS_ORDER)
    for chain in chains:
        group = chain["key"][0]
        groups[group][0] += 1
        groups[group][1] += len(chain["members"])
        first = chain["keys"][0][0]
        groups[first][2] += 1
        groups[first][3] += len(chain["members"])
    rows = [[group] + values for group, values in groups.items() if group in ALWAYS_SHOWN or any(values)]
    rows.append(["total"] + [sum(values[index] for values in groups.values()) for index in range(4)])
    section(f"Hold cells of {label} by class group")
    if rst:
        emit("The last two columns give each mixed chain to the first of its classes in the order of the rows.")
        emit()
    lines.extend(table_lines(["class group", "chains", "cells", "chains by priority", "cells by priority"],
                             rows, rst))
    if not rst:
        emit("(by priority: a mixed chain counts in the first of its classes, in the order of the rows)")
    emit()

    # Mixed chains, by combination of classes
    mixed = collections.Counter()
    mixed_cells = collections.Counter()
    for chain in chains:
        if chain["key"][0] == "mixed":
            combination = " + ".join(class_label(key) for key in chain["keys"])
            mixed[combination] += 1
            mixed_cells[combination] += len(chain["members"])
    if mixed:
        section(f"Mixed chains of {label}, by the classes of their end pins")
        lines.extend(table_lines(["classes", "chains", "cells"],
                                 [[name, mixed[name], mixed_cells[name]] for name in sorted(mixed)], rst))
        emit()

    # Rows by launch kind
    by_launch = collections.Counter()
    by_launch_cells = collections.Counter()
    for chain in chains:
        by_launch[launch_kind(chain["launch"])] += 1
        by_launch_cells[launch_kind(chain["launch"])] += len(chain["members"])
    section(f"Hold cells of {label} by launch")
    rows = [[name, by_launch[name], by_launch_cells[name]] for name in sorted(by_launch)]
    rows.append(["total", sum(by_launch.values()), sum(by_launch_cells.values())])
    lines.extend(table_lines(["launch", "chains", "cells"], rows, rst))
    emit()

    # Launch of the port-fed register rows, by port
    ported = [chain for chain in chains if chain["key"][0] == "port-fed register D"]
    if ported:
        ports = collections.Counter()
        ports_cells = collections.Counter()
        for chain in ported:
            name = chain["launch"]["name"].split("[")[0]
            ports[name] += 1
            ports_cells[name] += len(chain["members"])
        section(f"Port-fed register D chains of {label}, by launching port")
        lines.extend(table_lines(["port", "chains", "cells"],
                                 [[name, ports[name], ports_cells[name]] for name in sorted(ports)], rst))
        emit()

    # Launch of the SRAM rows, by unit and kind of source
    sram = [chain for chain in chains if chain["key"][0] == "SRAM input"]
    if sram:
        units = collections.Counter()
        units_cells = collections.Counter()
        for chain in sram:
            launch = chain["launch"]
            name = f"{launch['unit']} {launch['kind']}" if launch["kind"] not in ("port", "constant") else \
                f"{launch['kind']} {launch['name'].split('[')[0]}"
            if launch["kind"] == "logic":
                name += " fed by " + ", ".join(launch["fed_by"])
            units[name] += 1
            units_cells[name] += len(chain["members"])
        section(f"SRAM input chains of {label}, by launch source")
        if rst:
            emit("A logic source is named with the units and kinds of the sources of its inputs, one cell back.")
            emit()
        rows = [[name, units[name], units_cells[name]] for name in sorted(units)]
        rows.append(["total", sum(units.values()), sum(units_cells.values())])
        lines.extend(table_lines(["launch source", "chains", "cells"], rows, rst))
        emit()

    counted = sum(len(chain["members"]) for chain in chains)
    emit(f"Check: {counted} cells in chains, {total_cells} hold cells in the netlist.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="final netlist (flat structural Verilog)")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the distance from hold cell to load")
    parser.add_argument("--label", default="", help="name of the layout in the output")
    parser.add_argument("--rst", help="also write the tables as reStructuredText to this file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""), help="kit folder with lef/")
    args = parser.parse_args()
    label = args.label or os.path.basename(args.netlist)

    try:
        # Read the LEF files and the netlist
        lefs = kit_lefs(args.platform)
        print(f"{PROGRAM}: reading {len(lefs)} LEF files", flush=True)
        cells = read_lef(lefs)
        print(f"{PROGRAM}: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist, cells)
        print(f"{PROGRAM}: {len(netlist.instances)} instances, {len(netlist.ports)} ports, "
              f"{len(netlist.driver)} driven nets", flush=True)
        if netlist.unknown_cells:
            print(f"{PROGRAM}: note: cells without a LEF, pins of unknown direction: " +
                  ", ".join(f"{cell} x{count}" for cell, count in sorted(netlist.unknown_cells.items())))

        # Find and classify the chains
        holds, chains = classify(netlist)
        print(f"{PROGRAM}: {len(holds)} hold cells in {len(chains)} chains", flush=True)

        # Measure the distance to the load
        placement_distances = None
        if args.def_file:
            print(f"{PROGRAM}: reading {args.def_file}", flush=True)
            placement = Placement(args.def_file, cells)
            placement_distances = distances(netlist, placement, chains)
    except Failure as error:
        print(f"{PROGRAM}: FAIL: {error}")
        return 1

    # Print the tables and check the sums
    for line in report(netlist, holds, chains, placement_distances, label, rst=False):
        print(line)
    counted = sum(len(chain["members"]) for chain in chains)
    if counted != len(holds) or len(set(cell for chain in chains for cell in chain["members"])) != counted:
        print(f"{PROGRAM}: FAIL: chains hold {counted} cells, the netlist {len(holds)} hold cells")
        return 1
    print(f"{PROGRAM}: check: {counted} cells in chains = {len(holds)} hold cells in the netlist")
    if args.rst:
        with open(args.rst, "w") as output:
            output.write("\n".join(report(netlist, holds, chains, placement_distances, label, rst=True)))
        print(f"{PROGRAM}: wrote {args.rst}")
    print(f"{PROGRAM}: PASS: {len(holds)} hold cells of {label} classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
