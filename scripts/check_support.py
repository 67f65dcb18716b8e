# Netlist reader and simulation runner for the checks

import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)\b")


class NetlistError(Exception):
    pass


# Split a netlist into tokens; a character that fits no token is an error
def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: text not understood: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(0)
            tokens.append(value[1:] if kind == "escaped" else value)
        position = match.end()
    return tokens


# One flat module: ports, bus widths, instances and their pin connections
class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        tokens = tokenize(open(path).read(), path)
        self.parse(tokens)
        self.connect()

    def fail(self, message):
        raise NetlistError(f"{self.path}: {message}")

    # Read the statements of the module
    def parse(self, tokens):
        position = 0
        modules = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                self.fail(f"expected {value!r}, found {tokens[position]!r} near token {position}")
            position += 1

        def read_range():
            nonlocal position
            if tokens[position] != "[":
                return None
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            expect("[")
            position += 1
            expect(":")
            position += 1
            expect("]")
            return (high, low)

        def read_bits():
            nonlocal position
            if tokens[position] == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    bits += read_bits()
                    if tokens[position] == ",":
                        position += 1
                position += 1
                return bits
            token = tokens[position]
            position += 1
            if "'" in token:
                return [token]
            if tokens[position] == "[":
                index = int(tokens[position + 1])
                position += 3
                return [f"{token}[{index}]"]
            return self.expand(token)

        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                modules += 1
                self.name = tokens[position + 1]
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                position += 1
                span = read_range()
                while True:
                    name = tokens[position]
                    position += 1
                    if span:
                        self.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        self.ports[name] = word
                    if tokens[position] == ";":
                        break
                    expect(",")
                position += 1
            elif word == "assign":
                position += 1
                left = read_bits()
                expect("=")
                right = read_bits()
                expect(";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.instances[f"assign {target}"] = ("assign", {"Y": [target], "A": [source]})
            else:
                cell, name = word, tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else read_bits()
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    self.fail(f"instance {name} appears twice")
                self.instances[name] = (cell, pins)
        if modules != 1:
            self.fail(f"holds {modules} modules, expected one flat module")

    # Name every bit of a net or bus
    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # Find the driver and loads of every net
    def connect(self):
        for port, direction in self.ports.items():
            for bit in self.expand(port):
                if direction == "input":
                    self.drivers[bit] = ("port", port)
                else:
                    self.loads.setdefault(bit, []).append(("port", port))
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in OUTPUT_PINS:
                        if bit in self.drivers:
                            self.fail(f"net {bit} has two drivers: {self.drivers[bit]} and {name}/{pin}")
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))

    def port_bits(self, direction):
        bits = []
        for port, port_direction in self.ports.items():
            if port_direction == direction:
                bits += self.expand(port)
        return bits


# RTL files of the design, from design.json
def design_files(root, design_file=None):
    """RTL files and top of a design file; its paths are relative to the project's root."""
    design = json.load(open(design_file or os.path.join(root, "design.json")))
    return [os.path.join(root, path) for path in design["files"]], design["top"]


# Copy a netlist with every cell mapped to its RVT model
# The kit's simulation models cover RVT only; the three threshold voltages share one function.
def map_to_models(source, destination):
    if not os.path.isfile(source):
        sys.exit(f"missing netlist: {source}")
    text = open(source).read()
    text, mapped = THRESHOLD_SUFFIX.subn("_ASAP7_75t_R", text)
    os.makedirs(os.path.dirname(destination), exist_ok=True)
    with open(destination, "w") as output:
        output.write(text)
    return mapped


# Run one simulation and echo its output
# The command comes from the make include of the tools, with {top} and {arguments} in it. The run passes when
# the simulator exits 0 and the bench's last line is its pass line; a time-out, a crash or a missing line fails.
def simulate(command, top, sources, plusargs, folder, name, pass_line, timeout_s, prefix):
    for source in sources:
        if not os.path.isfile(source):
            sys.exit(f"{prefix}: missing source: {source}")
    os.makedirs(folder, exist_ok=True)
    arguments = os.path.join(folder, f"{name}.f")
    with open(arguments, "w") as output:
        output.write("\n".join(list(sources) + list(plusargs)) + "\n")
    words = [word.replace("{top}", top).replace("{arguments}", arguments) for word in shlex.split(command)]
    log_path = os.path.join(folder, f"{name}.log")
    print(f"{prefix}: {name}: {' '.join(words)}", flush=True)
    start = time.time()
    lines = []
    stopped = []

    def stop():
        stopped.append(True)
        process.kill()

    with open(log_path, "w") as log:
        process = subprocess.Popen(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout_s, stop)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            print(f"{prefix}: {name}: | {line.rstrip()}", flush=True)
        process.wait()
        timer.cancel()
    seconds = time.time() - start
    if stopped:
        print(f"{prefix}: {name}: FAIL: stopped after {seconds:.0f} s, limit {timeout_s} s (log {log_path})")
        return False, lines, seconds
    last = next((line for line in reversed(lines) if line.strip()), "")
    if process.returncode != 0 or last.strip() != pass_line:
        print(f"{prefix}: {name}: FAIL: exit {process.returncode}, last line {last!r} (log {log_path})")
        return False, lines, seconds
    print(f"{prefix}: {name}: passed in {seconds:.1f} s (log {log_path})", flush=True)
    return True, lines, seconds
