#!/usr/bin/env python3
"""gumweed_me's footprint in a new LEF against a reference LEF: outline, signal pins and supply taps."""

import argparse
import decimal
import re
import sys

MACRO = "gumweed_me"
TAP_LAYER = "TopMetal1"
SHOWN = 20

# Statements that never hold one of these words after their first
BLOCK_WORDS = {"END", "PIN", "PORT", "OBS", "MACRO", "LAYER", "RECT", "POLYGON", "PATH", "VIA",
               "DIRECTION", "USE", "SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY", "PROPERTY"}

HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                     "NOWIREEXTENSIONATPIN", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
                     "USEMINSPACING", "FIXEDMASK"}
UNITS_STATEMENTS = {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE",
                    "DATABASE", "FREQUENCY"}
PROPERTY_OBJECTS = {"LIBRARY", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "PIN"}
SITE_STATEMENTS = {"CLASS", "SYMMETRY", "ROWPATTERN", "SIZE"}
MACRO_KEPT = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
MACRO_OTHER = {"SOURCE", "EEQ", "LEQ", "POWER", "FIXEDMASK", "PROPERTY"}
PIN_OTHER = {"TAPERRULE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
             "GROUNDSENSITIVITY", "PROPERTY"}
DIRECTIONS = {("INPUT",), ("OUTPUT",), ("OUTPUT", "TRISTATE"), ("INOUT",), ("FEEDTHRU",)}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
SUPPLY_USES = {"POWER", "GROUND"}


class LefError(Exception):
    pass


class Token(str):
    def __new__(cls, text, line, quoted=False):
        token = super().__new__(cls, text)
        token.line = line
        token.quoted = quoted
        return token


def tokenize(text):
    tokens = []
    line = 1
    last = 0
    for match in re.finditer(r'"[^"]*"|#[^\n]*|[^\s"]+|"', text):
        line += text.count("\n", last, match.start())
        last = match.start()
        word = match.group()
        if word.startswith("#"):
            continue
        if word == '"':
            raise LefError(f"line {line}: unclosed quote")
        if word.startswith('"'):
            tokens.append(Token(word, line, quoted=True))
            continue

        # A semicolon glued to a word still ends the statement
        if word.endswith(";") and word != ";":
            tokens.append(Token(word[:-1], line))
            tokens.append(Token(";", line))
        else:
            tokens.append(Token(word, line))
    return tokens


def number(token):
    try:
        value = decimal.Decimal(token)
    except decimal.InvalidOperation:
        raise LefError(f"line {token.line}: '{token}' is not a number") from None
    if not value.is_finite():
        raise LefError(f"line {token.line}: '{token}' is not a number")
    return value


def text_of(value):
    if isinstance(value, decimal.Decimal):
        value = value.normalize()
        return format(value, "f") if value != 0 else "0"
    return str(value)


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def line(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position].line
        return self.tokens[-1].line if self.tokens else 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise LefError(f"line {self.line()}: file ends inside a statement or section")
        return self.tokens[self.position]

    def keyword(self):
        token = self.peek()
        return token.upper() if not token.quoted else ""

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def at_end(self):
        return self.position >= len(self.tokens)

    def statement(self):
        """The next statement's words up to its semicolon."""
        first = self.take()
        words = [first]

        # Antenna figures may name their layer
        allowed = {"LAYER"} if first.upper().startswith("ANTENNA") else set()
        while True:
            token = self.take()
            if token == ";" and not token.quoted:
                return words
            if not token.quoted and token.upper() in BLOCK_WORDS - allowed:
                raise LefError(f"line {token.line}: '{token}' inside the {first} statement "
                               f"of line {first.line}, a semicolon is missing")
            words.append(token)

    def end(self, name):
        """END NAME of a named section."""
        end = self.take()
        if end.upper() != "END":
            raise LefError(f"line {end.line}: expected END {name}, found '{end}'")
        closing = self.take()
        if closing != name:
            raise LefError(f"line {closing.line}: END {closing} closes {name}")


def geometry(reader, where):
    """Shapes of a PORT or OBS up to its END, as (layer, shape) pairs."""
    shapes = []
    layer = None
    width = None
    while True:
        word = reader.keyword()
        line = reader.line()
        if word == "END":
            reader.take()
            return shapes
        words = reader.statement()
        head = word
        rest = words[1:]
        mask = ()
        if head in ("RECT", "POLYGON", "PATH", "VIA") and rest and rest[0].upper() == "MASK":
            if len(rest) < 2:
                raise LefError(f"line {line}: {head} MASK without a number")
            mask = ("MASK", int(number(rest[1])))
            rest = rest[2:]
        if any(token.upper() == "ITERATE" for token in rest):
            raise LefError(f"line {line}: {head} ITERATE in {where} is not read by this check")

        if head == "CLASS" and where == "PORT" and len(rest) == 1:
            continue
        if head == "LAYER":
            if not rest:
                raise LefError(f"line {line}: LAYER without a name")
            layer = " ".join(rest)
            width = None
        elif head == "WIDTH":
            if len(rest) != 1:
                raise LefError(f"line {line}: WIDTH takes one number")
            width = number(rest[0])
        elif head == "RECT":
            if layer is None or len(rest) != 4:
                raise LefError(f"line {line}: RECT needs a LAYER before it and four numbers")
            x0, y0, x1, y1 = map(number, rest)
            shapes.append((layer, ("RECT",) + mask + (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif head == "POLYGON":
            if layer is None or len(rest) < 6 or len(rest) % 2:
                raise LefError(f"line {line}: POLYGON needs a LAYER before it and three or more points")
            points = list(zip(*[iter(map(number, rest))] * 2))
            shapes.append((layer, ("POLYGON",) + mask + polygon(points)))
        elif head == "PATH":
            if layer is None or width is None or len(rest) < 2 or len(rest) % 2:
                raise LefError(f"line {line}: PATH needs a LAYER and WIDTH before it and whole points")
            points = tuple(zip(*[iter(map(number, rest))] * 2))
            points = min(points, points[::-1])
            shapes.append((layer, ("PATH",) + mask + (width,) + points))
        elif head == "VIA":
            if len(rest) != 3:
                raise LefError(f"line {line}: VIA takes a point and a via name")
            shapes.append(("(via)", ("VIA",) + mask + (number(rest[0]), number(rest[1]), str(rest[2]))))
        else:
            raise LefError(f"line {line}: '{words[0]}' is not read inside {where}")


def polygon(points):
    """A polygon's points from its lowest point on, in the smaller of both directions."""
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    candidates = []
    for ordered in (points, points[::-1]):
        start = ordered.index(min(ordered))
        candidates.append(tuple(ordered[start:] + ordered[:start]))
    return min(candidates)


def pin(reader, name):
    entry = {"direction": None, "use": None, "ports": []}
    while True:
        word = reader.keyword()
        line = reader.line()
        if word == "END":
            reader.end(name)
            return entry
        if word == "PORT":
            reader.take()
            entry["ports"].append(frozenset(geometry(reader, "PORT")))
            continue
        words = reader.statement()
        rest = tuple(token.upper() for token in words[1:])
        if word == "DIRECTION":
            if rest not in DIRECTIONS:
                raise LefError(f"line {line}: DIRECTION {' '.join(words[1:])} of {name}")
            entry["direction"] = " ".join(rest)
        elif word == "USE":
            if len(rest) != 1 or rest[0] not in USES:
                raise LefError(f"line {line}: USE {' '.join(words[1:])} of {name}")
            entry["use"] = rest[0]
        elif word in PIN_OTHER or word.startswith("ANTENNA"):
            pass
        else:
            raise LefError(f"line {line}: '{words[0]}' is not read inside PIN {name}")


def macro(reader, name):
    entry = {"statements": {}, "pins": {}}
    while True:
        word = reader.keyword()
        line = reader.line()
        if word == "END":
            reader.end(name)
            return entry
        if word == "PIN":
            reader.take()
            pin_name = reader.take()
            if pin_name in entry["pins"]:
                raise LefError(f"line {line}: PIN {pin_name} given twice")
            entry["pins"][str(pin_name)] = pin(reader, pin_name)
            continue
        if word == "OBS":
            reader.take()
            geometry(reader, "OBS")
            continue
        if word == "DENSITY":
            # Density layers are read and left out like obstructions
            reader.take()
            while reader.keyword() != "END":
                density = reader.statement()
                if density[0].upper() not in ("LAYER", "RECT"):
                    raise LefError(f"line {density[0].line}: '{density[0]}' is not read inside DENSITY")
            reader.take()
            continue
        words = reader.statement()
        if word in MACRO_KEPT:
            if word in entry["statements"]:
                raise LefError(f"line {line}: {word} given twice in MACRO {name}")
            entry["statements"][word] = macro_statement(words, line)
        elif word not in MACRO_OTHER:
            raise LefError(f"line {line}: '{words[0]}' is not read inside MACRO {name}")


def macro_statement(words, line):
    word = words[0].upper()
    rest = words[1:]
    if word == "SIZE":
        if len(rest) != 3 or rest[1].upper() != "BY":
            raise LefError(f"line {line}: SIZE needs WIDTH BY HEIGHT")
        return (number(rest[0]), number(rest[2]))
    if word == "ORIGIN":
        if len(rest) != 2:
            raise LefError(f"line {line}: ORIGIN needs two numbers")
        return (number(rest[0]), number(rest[1]))
    if word == "SYMMETRY":
        if not rest or any(token.upper() not in ("X", "Y", "R90") for token in rest):
            raise LefError(f"line {line}: SYMMETRY {' '.join(rest)}")
        return tuple(sorted(token.upper() for token in rest))
    if word == "FOREIGN":
        if len(rest) not in (1, 3, 4):
            raise LefError(f"line {line}: FOREIGN needs a name and at most a point and orientation")
        return (str(rest[0]),) + tuple(number(token) for token in rest[1:3]) + tuple(str(token) for token in rest[3:])
    if not rest:
        raise LefError(f"line {line}: {word} without a value")
    return tuple(token.upper() if word == "CLASS" else str(token) for token in rest)


def read_lef(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise LefError(f"cannot open: {error.strerror}") from None
    except UnicodeDecodeError:
        raise LefError("not a text file") from None

    reader = Reader(tokenize(text))
    macros = {}
    ended = False
    while not reader.at_end():
        if ended:
            raise LefError(f"line {reader.line()}: '{reader.peek()}' after END LIBRARY")
        word = reader.keyword()
        line = reader.line()
        if word == "END":
            reader.end("LIBRARY")
            ended = True
        elif word == "MACRO":
            reader.take()
            name = reader.take()
            if name in macros:
                raise LefError(f"line {line}: MACRO {name} given twice")
            macros[str(name)] = macro(reader, name)
        elif word in HEADER_STATEMENTS:
            reader.statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SITE"):
            allowed = {"UNITS": UNITS_STATEMENTS, "PROPERTYDEFINITIONS": PROPERTY_OBJECTS,
                       "SITE": SITE_STATEMENTS}[word]
            reader.take()
            name = reader.take() if word == "SITE" else word
            while reader.keyword() != "END":
                inner = reader.statement()
                if inner[0].upper() not in allowed:
                    raise LefError(f"line {inner[0].line}: '{inner[0]}' is not read inside {word}")
            reader.end(name)
        else:
            raise LefError(f"line {line}: '{reader.peek()}' is not read at the top level")
    if not ended:
        raise LefError("no END LIBRARY, the file may be cut short")
    if MACRO not in macros:
        raise LefError(f"no MACRO {MACRO}")
    return macros[MACRO]


def is_supply(entry):
    return entry["use"] in SUPPLY_USES


def shape_text(layer, shape):
    words = []
    for value in shape:
        words.extend(value if isinstance(value, tuple) else [value])
    return f"{layer} {' '.join(text_of(word) for word in words)}"


def statement_text(word, value):
    if value is None:
        return "none"
    if word == "SIZE":
        return f"{text_of(value[0])} BY {text_of(value[1])}"
    return " ".join(text_of(item) for item in value)


def count(amount, noun):
    return f"{amount} {noun}" if amount == 1 else f"{amount} {noun}s"


def compare(reference, new):
    differences = []
    for word in sorted(set(reference["statements"]) | set(new["statements"])):
        old_value = reference["statements"].get(word)
        new_value = new["statements"].get(word)
        if old_value != new_value:
            differences.append(f"{word}: {statement_text(word, old_value)} in the reference, "
                               f"{statement_text(word, new_value)} in the new LEF")

    reference_pins = reference["pins"]
    new_pins = new["pins"]
    for name in sorted(set(reference_pins) - set(new_pins)):
        differences.append(f"pin {name}: in the reference only")
    for name in sorted(set(new_pins) - set(reference_pins)):
        differences.append(f"pin {name}: in the new LEF only")

    for name in sorted(set(reference_pins) & set(new_pins)):
        old_pin = reference_pins[name]
        new_pin = new_pins[name]
        for field in ("use", "direction"):
            if old_pin[field] != new_pin[field]:
                differences.append(f"pin {name}: {field.upper()} {old_pin[field] or 'none'} in the reference, "
                                   f"{new_pin[field] or 'none'} in the new LEF")

        old_shapes = set().union(*old_pin["ports"])
        new_shapes = set().union(*new_pin["ports"])
        if is_supply(old_pin):
            old_shapes = {shape for shape in old_shapes if shape[0] == TAP_LAYER}
            new_shapes = {shape for shape in new_shapes if shape[0] == TAP_LAYER}
        for layer, shape in sorted(old_shapes - new_shapes, key=str):
            differences.append(f"pin {name}: {shape_text(layer, shape)} in the reference only")
        for layer, shape in sorted(new_shapes - old_shapes, key=str):
            differences.append(f"pin {name}: {shape_text(layer, shape)} in the new LEF only")
        if not is_supply(old_pin) and old_shapes == new_shapes and set(old_pin["ports"]) != set(new_pin["ports"]):
            differences.append(f"pin {name}: the same shapes in {len(old_pin['ports'])} ports in the reference "
                               f"and {len(new_pin['ports'])} in the new LEF")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("new")
    arguments = parser.parse_args()

    views = {}
    for role, path in (("reference", arguments.reference), ("new LEF", arguments.new)):
        try:
            views[role] = read_lef(path)
        except LefError as error:
            print(f"footprint FAIL: the {role} {path} cannot be read, {error}")
            return 2
    reference = views["reference"]
    new = views["new LEF"]

    if "SIZE" not in reference["statements"]:
        print(f"footprint FAIL: the reference {arguments.reference} has no SIZE")
        return 2
    supply = [name for name, entry in reference["pins"].items() if is_supply(entry)]
    signal = [name for name in reference["pins"] if name not in supply]
    taps = sum(1 for name in supply for port in reference["pins"][name]["ports"]
               for layer, _ in port if layer == TAP_LAYER)
    other = [sum(1 for name, entry in view["pins"].items() if is_supply(entry)
                 for port in entry["ports"] for layer, _ in port if layer != TAP_LAYER)
             for view in (reference, new)]
    shapes = sum(len(port) for name in signal for port in reference["pins"][name]["ports"])
    if not taps:
        print(f"footprint FAIL: no supply pin of the reference {arguments.reference} has a {TAP_LAYER} shape")
        return 2

    width, height = reference["statements"]["SIZE"]
    figures = (f"SIZE {text_of(width)} BY {text_of(height)}, {count(len(signal), 'signal pin')} with "
               f"{count(shapes, 'shape')}, {count(len(supply), 'supply pin')} ({', '.join(sorted(supply))}) "
               f"with {count(taps, TAP_LAYER + ' tap')}")
    if any(other):
        figures += (f", supply shapes on other layers not compared ({other[0]} in the reference, "
                    f"{other[1]} in the new LEF)")

    differences = compare(reference, new)
    if differences:
        for line in differences[:SHOWN]:
            print(f"  {line}")
        if len(differences) > SHOWN:
            print(f"  and {len(differences) - SHOWN} more")
        print(f"footprint FAIL: {count(len(differences), 'difference')} of {MACRO} in {arguments.new} "
              f"from {arguments.reference} ({figures})")
        return 1
    print(f"footprint PASS: {MACRO} in {arguments.new} has the footprint of {arguments.reference} ({figures})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
