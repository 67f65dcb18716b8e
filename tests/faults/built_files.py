# Built files for the planted faults

import os
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


# Refuse a path that leaves the working folder
# A fault is planted in a copy of the project. The build folder of the project itself is a link, and a path
# through it would damage the main build, so only relative paths that stay inside the copy are taken.
def inside(path):
    root = os.path.realpath(os.getcwd())
    real = os.path.realpath(path)
    if os.path.isabs(path):
        sys.exit(f"fault: {path} is an absolute path; give one relative to the copy of the project")
    if not real.startswith(root + os.sep):
        sys.exit(f"fault: {path} leads to {real}, outside {root}; plant faults only in a copy of the project")
    if not os.path.isfile(real):
        sys.exit(f"fault: missing built file {path}")
    return path


def read(path):
    print(f"fault: reading {inside(path)}", flush=True)
    return open(path).read()


# Replace the file, so that a file linked from elsewhere keeps its content
def write(path, text):
    inside(path)
    temporary = f"{path}.fault"
    with open(temporary, "w") as output:
        output.write(text)
    os.replace(temporary, path)
    print(f"fault: wrote {path}", flush=True)


# Read the cell instances of a flat netlist: cell, name, span of the statement and pins with their spans
def instances(text):
    found = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        start = match.start(3)
        pins = {pin.group(1): (pin.group(2), start + pin.start(2), start + pin.end(2)) for pin in PIN.finditer(body)}
        found.append({"cell": cell, "name": name, "span": match.span(), "cell_span": match.span(1), "pins": pins})
    return found


# Apply edits (start, end, new text) to a text
def edit(text, edits):
    pieces = []
    position = 0
    for start, end, new in sorted(edits):
        pieces += [text[position:start], new]
        position = end
    pieces.append(text[position:])
    return "".join(pieces)
