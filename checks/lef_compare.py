import collections
import re
import sys
from decimal import Decimal, InvalidOperation

MOST_LISTED = 20

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}
ANTENNA_STATEMENTS = {"ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                      "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
                      "ANTENNAMAXCUTCAR", "ANTENNAMODEL"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.header = {}
        self.pins = collections.OrderedDict()
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.antenna = []
        self.ports = []


# TOKENS
class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as file:
            for number, line in enumerate(file, 1):
                line = line.split("#", 1)[0]
                for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                    self.items.append((token, number))
        self.position = 0
        self.units = None

    def fail(self, message, line=None):
        if line is None:
            line = self.items[self.position - 1][1] if self.position else 0
        raise LefError("%s:%d: %s" % (self.path, line, message))

    def next(self):
        if self.position >= len(self.items):
            self.fail("the file ends inside a statement")
        token, line = self.items[self.position]
        self.position += 1
        return token, line

    def done(self):
        return self.position >= len(self.items)

    def statement(self):
        words = []
        while True:
            token, _ = self.next()
            if token == ";":
                return words
            words.append(token)

    def keywords(self, name):
        while True:
            keyword, line = self.next()
            if keyword != "END":
                yield keyword, line
                continue
            word, _ = self.next()
            if word != name:
                self.fail("expected END %s, found END %s" % (name, word), line)
            return

    def coordinate(self, token, line):
        try:
            value = Decimal(token)
        except InvalidOperation:
            self.fail("'%s' is not a number" % token, line)
        if self.units is not None and (value * self.units) % 1 != 0:
            self.fail("%s is off the %d per micron database grid" % (token, self.units), line)
        return value


# PARSER
def micron(value):
    return format(value.normalize(), "f")


def parse(path):
    tokens = Tokens(path)
    macros = []
    while not tokens.done():
        keyword, line = tokens.next()
        if keyword in HEADER_STATEMENTS:
            tokens.statement()
        elif keyword == "UNITS":
            parse_units(tokens)
        elif keyword == "MACRO":
            name, _ = tokens.next()
            macros.append(parse_macro(tokens, name))
        elif keyword == "END":
            word, _ = tokens.next()
            if word != "LIBRARY" or not tokens.done():
                tokens.fail("END %s outside any block" % word, line)
        else:
            tokens.fail("unparsed statement %s" % keyword, line)
    if len(macros) != 1:
        raise LefError("%s: %d macros, where the block abstract has exactly one" % (path, len(macros)))
    return tokens.units, macros[0]


def parse_units(tokens):
    for keyword, line in tokens.keywords("UNITS"):
        words = tokens.statement()
        if keyword == "DATABASE" and len(words) == 2 and words[0] == "MICRONS":
            tokens.units = int(words[1])
        elif keyword not in {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}:
            tokens.fail("unparsed statement %s in UNITS" % keyword, line)


def parse_macro(tokens, name):
    if tokens.units is None:
        tokens.fail("MACRO %s comes before the database units" % name)
    macro = Macro(name)
    for keyword, line in tokens.keywords(name):
        if keyword == "PIN":
            pin_name, _ = tokens.next()
            if pin_name in macro.pins:
                tokens.fail("pin %s is given twice" % pin_name, line)
            macro.pins[pin_name] = parse_pin(tokens, pin_name)
        elif keyword == "OBS":
            macro.obstructions.extend(parse_shapes(tokens, "OBS"))
        elif keyword in {"CLASS", "FOREIGN", "SYMMETRY", "SITE"}:
            words = tokens.statement()
            if keyword in macro.header or not words:
                tokens.fail("%s is given twice or empty" % keyword, line)
            if keyword == "FOREIGN" and len(words) >= 3:
                words = [words[0]] + [micron(tokens.coordinate(word, line)) for word in words[1:3]] + words[3:]
            macro.header[keyword] = " ".join(words)
        elif keyword == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                tokens.fail("ORIGIN takes two numbers", line)
            macro.header[keyword] = " ".join(micron(tokens.coordinate(word, line)) for word in words)
        elif keyword == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE takes a width BY a height", line)
            macro.header[keyword] = "%s BY %s" % (micron(tokens.coordinate(words[0], line)),
                                                  micron(tokens.coordinate(words[2], line)))
        else:
            tokens.fail("unparsed statement %s in MACRO %s" % (keyword, name), line)
    return macro


def parse_pin(tokens, name):
    pin = Pin(name)
    for keyword, line in tokens.keywords(name):
        if keyword == "PORT":
            pin.ports.append(parse_shapes(tokens, "PORT"))
        elif keyword in PIN_STATEMENTS:
            words = tokens.statement()
            if keyword in pin.attributes or not words:
                tokens.fail("%s of pin %s is given twice or empty" % (keyword, name), line)
            pin.attributes[keyword] = " ".join(words)
        elif keyword in ANTENNA_STATEMENTS:
            words = tokens.statement()
            valid = len(words) == 1 or (len(words) == 3 and words[1] == "LAYER")
            if keyword == "ANTENNAMODEL":
                valid = len(words) == 1
            if not valid:
                tokens.fail("%s of pin %s has an unknown form" % (keyword, name), line)
            pin.antenna.append((keyword, tuple(words)))
        else:
            tokens.fail("unparsed statement %s in PIN %s" % (keyword, name), line)
    return pin


# PORT AND OBS GEOMETRY
def parse_shapes(tokens, block):
    shapes = []
    layer = None
    while True:
        keyword, line = tokens.next()
        if keyword == "END":
            return shapes
        words = tokens.statement()
        if keyword == "LAYER":
            if len(words) != 1:
                tokens.fail("LAYER in %s has options that are not parsed" % block, line)
            layer = words[0]
            continue
        if layer is None:
            tokens.fail("%s in %s comes before any LAYER" % (keyword, block), line)
        if keyword not in {"RECT", "POLYGON"}:
            tokens.fail("unparsed statement %s in %s" % (keyword, block), line)
        if words[:1] == ["MASK"]:
            words = words[2:]
        points = [tokens.coordinate(word, line) for word in words]
        if keyword == "RECT" and len(points) == 4:
            left, right = sorted(points[0::2])
            bottom, top = sorted(points[1::2])
            shapes.append((layer, "RECT", (left, bottom, right, top)))
        elif keyword == "POLYGON" and len(points) >= 6 and len(points) % 2 == 0:
            shapes.append((layer, "POLYGON", tuple(points)))
        else:
            tokens.fail("%s in %s has a wrong count of coordinates" % (keyword, block), line)


# COMPARISON
def area(shape):
    kind, points = shape[1], shape[2]
    if kind == "RECT":
        return (points[2] - points[0]) * (points[3] - points[1])
    xs, ys = points[0::2], points[1::2]
    twice = sum(xs[index] * ys[index - 1] - xs[index - 1] * ys[index] for index in range(len(xs)))
    return abs(twice) / 2


def pins_differ(count):
    return "1 pin differs" if count == 1 else "%d pins differ" % count


def shape_text(shape):
    return "%s %s %s" % (shape[0], shape[1], " ".join(micron(value) for value in shape[2]))


def pin_shapes(pin):
    return sorted((shape for port in pin.ports for shape in port), key=shape_text)


class Report:
    def __init__(self):
        self.lines = []
        self.differences = []

    def row(self, item, block, reference, result):
        self.lines.append("%-16s %-26s %-26s %s" % (item, block, reference, result))

    def differ(self, text):
        self.differences.append(text)


def compare_header(report, block_units, block, reference_units, reference):
    status = "equal" if block_units == reference_units else "differ"
    report.row("units", "%d per micron" % block_units, "%d per micron" % reference_units, status)
    if status != "equal":
        report.differ("database units %d against %d" % (block_units, reference_units))

    status = "equal" if block.name == reference.name else "differ"
    report.row("macro", block.name, reference.name, status)
    if status != "equal":
        report.differ("macro %s against %s" % (block.name, reference.name))

    # An abstract without ORIGIN has its origin at 0 0.
    for keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        absent = "0 0" if keyword == "ORIGIN" else "none"
        ours = block.header.get(keyword, absent)
        theirs = reference.header.get(keyword, absent)
        status = "equal" if ours == theirs else "differ"
        report.row(keyword.lower(), ours, theirs, status)
        if status != "equal":
            report.differ("%s %s against %s" % (keyword.lower(), ours, theirs))


def compare_pins(report, block, reference):
    common = [name for name in block.pins if name in reference.pins]
    missing = [name for name in reference.pins if name not in block.pins]
    extra = [name for name in block.pins if name not in reference.pins]
    result = "equal" if not missing and not extra else "%d missing, %d extra" % (len(missing), len(extra))
    report.row("pins", len(block.pins), len(reference.pins), result)
    for name in missing:
        report.differ("pin %s is missing from the block" % name)
    for name in extra:
        report.differ("pin %s is not in the reference" % name)

    differing = 0
    for name in common:
        ours = block.pins[name].attributes
        theirs = reference.pins[name].attributes
        for keyword in sorted(PIN_STATEMENTS):
            if ours.get(keyword) != theirs.get(keyword):
                report.differ("pin %s %s %s against %s"
                              % (name, keyword.lower(), ours.get(keyword, "none"), theirs.get(keyword, "none")))
        if ours != theirs:
            differing += 1
    report.row("direction, use", "%d pins" % len(common), "%d pins" % len(common),
               "equal" if not differing else pins_differ(differing))

    differing = 0
    for name in common:
        ours = pin_shapes(block.pins[name])
        theirs = pin_shapes(reference.pins[name])
        ports = (len(block.pins[name].ports), len(reference.pins[name].ports))
        if ours == theirs and ports[0] == ports[1]:
            continue
        differing += 1
        if ports[0] != ports[1]:
            report.differ("pin %s has %d ports against %d" % (name, ports[0], ports[1]))
        for shape in [shape for shape in ours if shape not in theirs][:2]:
            report.differ("pin %s has %s, not in the reference" % (name, shape_text(shape)))
        for shape in [shape for shape in theirs if shape not in ours][:2]:
            report.differ("pin %s lacks %s of the reference" % (name, shape_text(shape)))
    shape_counts = [sum(len(pin_shapes(macro.pins[name])) for name in common) for macro in (block, reference)]
    report.row("port shapes", "%d shapes" % shape_counts[0], "%d shapes" % shape_counts[1],
               "equal" if not differing else pins_differ(differing))

    block_order = [name for name in block.pins if name in reference.pins]
    reference_order = [name for name in reference.pins if name in block.pins]
    moved = [index for index, (ours, theirs) in enumerate(zip(block_order, reference_order)) if ours != theirs]
    report.row("pin order", "%d pins" % len(block_order), "%d pins" % len(reference_order),
               "equal" if not moved else "%d out of place" % len(moved))
    if moved:
        index = moved[0]
        report.differ("pin order differs first at place %d: %s against %s"
                      % (index + 1, block_order[index], reference_order[index]))

    # Antenna figures follow the routing under the abstract, so they are counted and never fail the comparison.
    differing = sum(1 for name in common if block.pins[name].antenna != reference.pins[name].antenna)
    report.row("antenna", "%d pins" % sum(1 for pin in block.pins.values() if pin.antenna),
               "%d pins" % sum(1 for pin in reference.pins.values() if pin.antenna),
               pins_differ(differing) + ", allowed" if differing else "equal")


def compare_obstructions(report, block, reference):
    totals = {}
    for side, macro in enumerate((block, reference)):
        for shape in macro.obstructions:
            count_area = totals.setdefault(shape[0], [[0, Decimal(0)], [0, Decimal(0)]])[side]
            count_area[0] += 1
            count_area[1] += area(shape)
    for layer in sorted(totals):
        (count, total), (reference_count, reference_total) = totals[layer]
        change = "equal" if (count, total) == (reference_count, reference_total) else \
            "%+d, %+.3f um2, allowed" % (count - reference_count, total - reference_total)
        report.row("obs " + layer, "%d, %.3f um2" % (count, total),
                   "%d, %.3f um2" % (reference_count, reference_total), change)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_compare.py BLOCK_LEF REFERENCE_LEF")
    block_path, reference_path = sys.argv[1:]
    print("lef compare: %s against the reference %s" % (block_path, reference_path))

    try:
        block_units, block = parse(block_path)
        reference_units, reference = parse(reference_path)
    except (LefError, OSError, ValueError) as error:
        print("  %s" % error)
        print("lef compare: FAIL")
        return 1

    report = Report()
    report.row("item", "block", "reference", "result")
    compare_header(report, block_units, block, reference_units, reference)
    compare_pins(report, block, reference)
    compare_obstructions(report, block, reference)
    print("\n".join(report.lines))

    if not report.differences:
        print("lef compare: PASS")
        return 0
    print("differences: %d" % len(report.differences))
    for text in report.differences[:MOST_LISTED]:
        print("  " + text)
    if len(report.differences) > MOST_LISTED:
        print("  and %d more" % (len(report.differences) - MOST_LISTED))
    print("lef compare: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
