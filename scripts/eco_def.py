"""DEF reading for the ECO stage's splice and comparison.

Splits a DEF into its header statements and its sections, each a list of statements kept as their text, and
reads a net's connections and the shapes of its routed wiring. It checks that every section ends and that
each section holds the number of statements that its count line gives, and fails otherwise. It does not
check the DEF against the LEF, nor expand vias into their shapes: a via is named by its cut layer and
placement.
"""

import re
import sys

SECTION_START = re.compile(r"^([A-Z]+)\s+(\d+)\s*;\s*$")
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS",
            "GROUPS", "SCANCHAINS", "STYLES", "COMPONENTMASKSHIFT", "PINPROPERTIES"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


class DefError(Exception):
    pass


class Def:
    """A DEF file as header statements and sections of statements."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.sections = {}
        self.order = []
        self._read()

    def _read(self):
        section = None
        statement = []
        with open(self.path) as stream:
            for number, line in enumerate(stream, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if section is None:
                    match = SECTION_START.match(stripped)
                    if match and match.group(1) in SECTIONS:
                        section = match.group(1)
                        if section in self.sections:
                            raise DefError("%s:%d: section %s twice" % (self.path, number, section))
                        self.sections[section] = {"count": int(match.group(2)), "statements": []}
                        self.order.append(section)
                        continue
                    if stripped == "END DESIGN":
                        self.header.append(stripped)
                        continue
                    statement.append(stripped)
                    if stripped.endswith(";"):
                        self.header.append(" ".join(statement))
                        statement = []
                    continue
                if stripped == "END " + section:
                    if statement:
                        raise DefError("%s:%d: statement left open at END %s" % (self.path, number, section))
                    section = None
                    continue
                if not statement and not stripped.startswith("-"):
                    raise DefError("%s:%d: unparsed line in %s: %s" % (self.path, number, section, stripped[:80]))
                statement.append(line.rstrip("\n"))
                if stripped.endswith(";"):
                    self.sections[section]["statements"].append("\n".join(statement))
                    statement = []
        if section is not None:
            raise DefError("%s: section %s does not end" % (self.path, section))
        if statement:
            raise DefError("%s: statement left open at the end of the file" % self.path)
        if "END DESIGN" not in self.header:
            raise DefError("%s: no END DESIGN" % self.path)
        for name in self.order:
            found = len(self.sections[name]["statements"])
            if found != self.sections[name]["count"]:
                raise DefError("%s: %s says %d statements, %d read" % (self.path, name, self.sections[name]["count"],
                                                                        found))

    def statements(self, section):
        if section not in self.sections:
            return []
        return self.sections[section]["statements"]

    def named(self, section):
        """Statements of a section by the name that follows their dash."""
        result = {}
        for text in self.statements(section):
            name = statement_name(text)
            if name in result:
                raise DefError("%s: %s %s twice" % (self.path, section, name))
            result[name] = text
        return result


def statement_name(text):
    tokens = text.split(None, 2)
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError("statement without a name: %s" % text[:80])
    return tokens[1]


def normal(text):
    """A statement's tokens, whitespace and line breaks aside."""
    return " ".join(text.split())


def split_net(text):
    """A net statement's connections (a sorted list of (instance, pin)), its wiring tokens and its other tokens.

    Regular wiring holds no '+', so a wiring statement runs from its keyword to the next '+' or the end.
    """
    tokens = text.split()
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(tuple(tokens[index + 1:close]))
        index = close + 1
    wiring = []
    other = []
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRE_KEYWORDS:
            end = index + 2
            while end < len(tokens) and tokens[end] not in ("+", ";"):
                end += 1
            wiring.extend(tokens[index + 1:end])
            index = end
        elif tokens[index] == ";":
            index += 1
        else:
            other.append(tokens[index])
            index += 1
    return sorted(connections), wiring, other


def cut_layer(layer, via):
    match = re.fullmatch(r"M(\d+)", layer or "")
    if match:
        return "V%s" % match.group(1)
    return "via:%s" % via


def wiring_shapes(wiring):
    """Shapes of regular wiring, each (layer, kind, geometry); a via counts on its cut layer."""
    shapes = []
    layer = None
    previous = None
    index = 0
    while index < len(wiring):
        token = wiring[index]
        if token in WIRE_KEYWORDS or token == "NEW":
            layer = wiring[index + 1]
            previous = None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            if previous is None or wiring[index + 1] != "(" or wiring[index + 6] != ")":
                raise DefError("unread RECT: %s" % " ".join(wiring[max(0, index - 6):index + 8]))
            x, y = previous[0], previous[1]
            low_x, low_y, high_x, high_y = (int(value) for value in wiring[index + 2:index + 6])
            shapes.append((layer, "rect", (x + low_x, y + low_y, x + high_x, y + high_y)))
            index += 7
        elif token in ("(", "VIRTUAL"):
            if token == "VIRTUAL":
                index += 1
            close = wiring.index(")", index)
            values = wiring[index + 1:close]
            if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
                raise DefError("unread point: %s" % " ".join(wiring[max(0, index - 6):close + 1]))
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            point = (x, y, values[2] if len(values) == 3 else None)
            if previous is not None and token == "(":
                shapes.append((layer, "wire", previous + point))
            previous = point
            index = close + 1
        else:
            # A name after a point is a via placed there
            if previous is None or layer is None:
                raise DefError("unread wiring token %s: %s" % (token, " ".join(wiring[max(0, index - 6):index + 6])))
            shapes.append((cut_layer(layer, token), "via", (token, previous[0], previous[1])))
            index += 1
    return shapes


def layer_changes(before, after):
    """Shapes removed and added on each layer, from two lists of shapes."""
    counts = {}
    remaining = {}
    for shape in before:
        remaining[shape] = remaining.get(shape, 0) + 1
    added = []
    for shape in after:
        if remaining.get(shape, 0) > 0:
            remaining[shape] -= 1
        else:
            added.append(shape)
    for shape, left in remaining.items():
        if left:
            counts.setdefault(shape[0], [0, 0])[0] += left
    for shape in added:
        counts.setdefault(shape[0], [0, 0])[1] += 1
    return counts


def layer_order(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if match:
        return (int(match.group(2)), match.group(1) == "V", name)
    return (99, True, name)


def read_or_exit(path):
    try:
        return Def(path)
    except (OSError, DefError) as error:
        sys.exit("FAIL: cannot read %s: %s" % (path, error))
