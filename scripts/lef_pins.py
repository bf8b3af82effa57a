#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_pins.py  Pins and outline of an abstract against a reference
# ------------------------------------------------------------------
import argparse
import hashlib
import re
import sys
from decimal import Decimal

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")

# Statements that change no pin, outline or shape
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK", "MAXVIASTACK"}
LIBRARY_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
MACRO_STATEMENTS = {"CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "FIXEDMASK", "PROPERTY", "POWER"}
PIN_STATEMENTS = {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "PROPERTY"}

SUPPLY_USES = {"POWER", "GROUND"}


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "-"
        self.use = "-"
        self.ports = 0
        self.shapes = []

    def supply(self):
        return self.use in SUPPLY_USES


class Macro:
    def __init__(self, name):
        self.name = name
        self.foreign = None
        self.origin = None
        self.size = None
        self.pins = {}


# ==================================================================
# LEF reader
# ==================================================================

# Quoted property values can span lines and hold a '#'
def tokenize(text):
    tokens = []
    line = 1
    position = 0
    for match in re.finditer(r'"[^"]*"|#[^\n]*|[^\s;"]+|;|"', text):
        line += text.count("\n", position, match.start())
        position = match.start()
        word = match.group(0)
        if word == '"':
            raise ParseError(f"line {line}: a quote that is never closed")
        if not word.startswith("#"):
            tokens.append((word, line))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def line(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return self.tokens[-1][1] if self.tokens else 0

    def done(self):
        return self.position >= len(self.tokens)

    def next(self, inside):
        if self.done():
            raise ParseError(f"the file ends inside {inside}")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def statement(self, inside):
        words = []
        while True:
            word = self.next(inside)
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name, inside):
        while True:
            if self.next(inside) == "END" and self.next(inside) == name:
                return


def numbers(words, line, count=None):
    if count is not None and len(words) != count:
        raise ParseError(f"line {line}: {count} numbers expected, found '{' '.join(words)}'")
    for word in words:
        if not NUMBER.match(word):
            raise ParseError(f"line {line}: '{word}' is not a number")
    return words


def read_port(reader, pin):
    layer = None
    width = None
    pin.ports += 1
    port = pin.ports
    inside = f"PORT of PIN {pin.name}"
    while True:
        line = reader.line()
        word = reader.next(inside)
        if word == "END":
            return
        if word == "CLASS":
            reader.statement(inside)
            continue
        if word == "LAYER":
            words = reader.statement(inside)
            if not words:
                raise ParseError(f"line {line}: LAYER without a name")
            layer = words[0]
            continue
        if word == "WIDTH":
            width = numbers(reader.statement(inside), line, 1)[0]
            continue
        if word not in ("RECT", "POLYGON", "PATH", "VIA"):
            raise ParseError(f"line {line}: '{word}' in {inside}")

        words = reader.statement(inside)
        kind = word
        if words[:1] == ["MASK"]:
            kind = f"{word}/MASK{words[1] if len(words) > 1 else ''}"
            words = words[2:]
        if "ITERATE" in words:
            raise ParseError(f"line {line}: {word} ITERATE is not read, so the shapes of {pin.name} are unknown")
        if word == "VIA":
            if len(words) != 3:
                raise ParseError(f"line {line}: VIA needs a point and a via name")
            pin.shapes.append((port, "-", kind, tuple(numbers(words[:2], line) + words[2:])))
            continue
        if layer is None:
            raise ParseError(f"line {line}: {word} of {pin.name} before any LAYER")
        if word == "RECT":
            coordinates = numbers(words, line, 4)
        else:
            coordinates = numbers(words, line)
            if len(coordinates) < 4 or len(coordinates) % 2:
                raise ParseError(f"line {line}: {word} needs pairs of coordinates")
            if word == "PATH":
                if width is None:
                    raise ParseError(f"line {line}: PATH of {pin.name} without a WIDTH")
                coordinates = [width] + coordinates
        pin.shapes.append((port, layer, kind, tuple(coordinates)))


def read_pin(reader, macro):
    line = reader.line()
    name = reader.next(f"MACRO {macro.name}")
    if name in macro.pins:
        raise ParseError(f"line {line}: PIN {name} is written twice")
    pin = Pin(name)
    inside = f"PIN {name}"
    while True:
        line = reader.line()
        word = reader.next(inside)
        if word == "END":
            closing = reader.next(inside)
            if closing != name:
                raise ParseError(f"line {line}: PIN {name} closed by END {closing}")
            macro.pins[name] = pin
            return
        if word == "DIRECTION":
            pin.direction = "_".join(reader.statement(inside)) or "-"
        elif word == "USE":
            pin.use = "_".join(reader.statement(inside)) or "-"
        elif word == "PORT":
            read_port(reader, pin)
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            reader.statement(inside)
        else:
            raise ParseError(f"line {line}: '{word}' in {inside}")


def read_macro(reader):
    macro = Macro(reader.next("MACRO"))
    inside = f"MACRO {macro.name}"
    while True:
        line = reader.line()
        word = reader.next(inside)
        if word == "END":
            closing = reader.next(inside)
            if closing != macro.name:
                raise ParseError(f"line {line}: MACRO {macro.name} closed by END {closing}")
            return macro
        if word == "PIN":
            read_pin(reader, macro)
        elif word in ("OBS", "DENSITY"):
            while reader.next(f"{word} of {inside}") != "END":
                reader.position -= 1
                reader.statement(f"{word} of {inside}")
        elif word == "SIZE":
            words = reader.statement(inside)
            if len(words) != 3 or words[1] != "BY":
                raise ParseError(f"line {line}: SIZE is not 'width BY height'")
            macro.size = tuple(numbers([words[0], words[2]], line))
        elif word == "ORIGIN":
            macro.origin = tuple(numbers(reader.statement(inside), line, 2))
        elif word == "FOREIGN":
            words = reader.statement(inside)
            if not words or len(words) not in (1, 3, 4):
                raise ParseError(f"line {line}: FOREIGN is not 'name [x y [orientation]]'")
            numbers(words[1:3], line)
            macro.foreign = tuple(words)
        elif word in MACRO_STATEMENTS:
            reader.statement(inside)
        else:
            raise ParseError(f"line {line}: '{word}' in {inside}")


def read_lef(path):
    with open(path) as stream:
        reader = Reader(tokenize(stream.read()))
    macros = []
    ended = False
    while not reader.done():
        line = reader.line()
        word = reader.next("the library")
        if ended:
            raise ParseError(f"line {line}: '{word}' after END LIBRARY")
        if word == "MACRO":
            macros.append(read_macro(reader))
        elif word == "END":
            closing = reader.next("the library")
            if closing != "LIBRARY":
                raise ParseError(f"line {line}: END {closing} outside any block")
            ended = True
        elif word in LIBRARY_STATEMENTS:
            reader.statement("the library")
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            reader.skip_to_end(word, word)
        elif word in LIBRARY_BLOCKS:
            name = reader.next(word)
            reader.skip_to_end(name, f"{word} {name}")
        elif word == "BEGINEXT":
            while reader.next("BEGINEXT") != "ENDEXT":
                pass
        else:
            raise ParseError(f"line {line}: '{word}' outside any block")

    # END LIBRARY is optional in LEF, but it is required here, because
    # a file cut short just after its macro would otherwise read whole.
    if not ended:
        raise ParseError("no END LIBRARY, the file may be cut short")
    if len(macros) != 1:
        raise ParseError(f"{len(macros)} macros, one expected")
    macro = macros[0]
    if macro.size is None:
        raise ParseError(f"MACRO {macro.name} has no SIZE")
    return macro


# ==================================================================
# Reference table
# ==================================================================

def shape_text(shape):
    _, layer, kind, coordinates = shape
    return f"{layer} {kind} {' '.join(coordinates)}"


def write_reference(macro, path, source, digest):
    pins = list(macro.pins.values())
    name_width = max(len(pin.name) for pin in pins)
    lines = [f"# Generated by python3 scripts/lef_pins.py extract from {source}. Do not edit.",
             f"# LEF sha256 {digest}",
             f"macro    {macro.name}",
             f"size     {macro.size[0]} {macro.size[1]}"]
    if macro.foreign:
        lines.append(f"foreign  {' '.join(macro.foreign)}")
    if macro.origin:
        lines.append(f"origin   {macro.origin[0]} {macro.origin[1]}")
    for pin in pins:
        lines.append(f"pin      {pin.name:<{name_width}}  {pin.direction:<8} {pin.use:<8} {pin.ports}")
    for pin in pins:
        for shape in pin.shapes:
            lines.append(f"shape    {pin.name:<{name_width}}  {shape[0]:<3} {shape_text(shape)}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_reference(path):
    macro = None
    with open(path) as stream:
        rows = stream.read().splitlines()
    for number, row in enumerate(rows, 1):
        words = row.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "macro" and len(words) == 2 and macro is None:
            macro = Macro(words[1])
            continue
        if macro is None:
            raise ParseError(f"line {number}: '{kind}' before the macro line")
        if kind == "size" and len(words) == 3:
            macro.size = tuple(numbers(words[1:], number))
        elif kind == "foreign" and len(words) in (2, 4, 5):
            macro.foreign = tuple(words[1:])
        elif kind == "origin" and len(words) == 3:
            macro.origin = tuple(numbers(words[1:], number))
        elif kind == "pin" and len(words) == 5:
            if words[1] in macro.pins:
                raise ParseError(f"line {number}: pin {words[1]} listed twice")
            pin = Pin(words[1])
            pin.direction, pin.use = words[2], words[3]
            pin.ports = int(numbers(words[4:], number, 1)[0])
            macro.pins[pin.name] = pin
        elif kind == "shape" and len(words) >= 6:
            if words[1] not in macro.pins:
                raise ParseError(f"line {number}: shape of pin {words[1]}, which is not listed")
            coordinates = words[5:]
            numbers(coordinates[:-1] if words[4].startswith("VIA") else coordinates, number)
            macro.pins[words[1]].shapes.append((int(words[2]), words[3], words[4], tuple(coordinates)))
        else:
            raise ParseError(f"line {number}: cannot read '{row.strip()}'")
    if macro is None or macro.size is None:
        raise ParseError("no macro or size line")
    return macro


# ==================================================================
# Comparison
# ==================================================================

def value(coordinates):
    return tuple(Decimal(word) if NUMBER.match(word) else word for word in coordinates)


def key(shape):
    return (shape[1], shape[2], value(shape[3]))


def offset(old, new):
    if old[2] != new[2] or len(old[3]) != len(new[3]):
        return ""
    old_values = [word for word in value(old[3]) if isinstance(word, Decimal)]
    new_values = [word for word in value(new[3]) if isinstance(word, Decimal)]
    dx = {n - o for o, n in zip(old_values[0::2], new_values[0::2])}
    dy = {n - o for o, n in zip(old_values[1::2], new_values[1::2])}
    if len(dx) == 1 and len(dy) == 1:
        return f" by {dx.pop().normalize():+f} {dy.pop().normalize():+f}"
    return ""


def shape_differences(name, old_shapes, new_shapes):
    old_left = list(old_shapes)
    new_left = list(new_shapes)
    for shape in old_shapes:
        match = next((other for other in new_left if key(other) == key(shape)), None)
        if match:
            old_left.remove(shape)
            new_left.remove(match)
    lines = []

    # Same place on another layer
    for shape in list(old_left):
        match = next((other for other in new_left
                      if other[2] == shape[2] and value(other[3]) == value(shape[3])), None)
        if match:
            lines.append(f"layer changed: {name} {shape[1]} -> {match[1]} at {shape[2]} {' '.join(shape[3])}")
            old_left.remove(shape)
            new_left.remove(match)

    # Same layer, another place
    for layer in sorted({shape[1] for shape in old_left}):
        olds = sorted((shape for shape in old_left if shape[1] == layer), key=key)
        news = sorted((shape for shape in new_left if shape[1] == layer), key=key)
        for old, new in zip(olds, news):
            lines.append(f"shape moved: {name} {layer}{offset(old, new)}, "
                         f"{old[2]} {' '.join(old[3])} -> {new[2]} {' '.join(new[3])}")
            old_left.remove(old)
            new_left.remove(new)

    # Another layer and another place
    for old, new in zip(sorted(old_left, key=key), sorted(new_left, key=key)):
        lines.append(f"layer changed: {name} {old[1]} -> {new[1]}, {shape_text(old)} -> {shape_text(new)}")
    for shape in sorted(old_left, key=key)[len(new_left):]:
        lines.append(f"shape missing: {name} {shape_text(shape)}")
    for shape in sorted(new_left, key=key)[len(old_left):]:
        lines.append(f"shape added: {name} {shape_text(shape)}")
    return lines


def differences(reference, macro):
    lines = []
    if macro.name != reference.name:
        lines.append(f"macro changed: {reference.name} -> {macro.name}")
    if value(macro.size) != value(reference.size):
        lines.append(f"outline changed: SIZE {reference.size[0]} BY {reference.size[1]} -> "
                     f"{macro.size[0]} BY {macro.size[1]}")
    if value(macro.origin or ("0", "0")) != value(reference.origin or ("0", "0")):
        lines.append(f"origin changed: {' '.join(reference.origin or ('none',))} -> "
                     f"{' '.join(macro.origin or ('none',))}")
    if value(macro.foreign or ()) != value(reference.foreign or ()):
        lines.append(f"foreign changed: {' '.join(reference.foreign or ('none',))} -> "
                     f"{' '.join(macro.foreign or ('none',))}")

    for name, old in reference.pins.items():
        new = macro.pins.get(name)
        if new is None:
            lines.append(f"pin missing: {name} {old.direction} {old.use}")
            continue
        if new.direction != old.direction:
            lines.append(f"direction changed: {name} {old.direction} -> {new.direction}")
        if new.use != old.use:
            lines.append(f"use changed: {name} {old.use} -> {new.use}")
        if new.ports != old.ports:
            lines.append(f"ports changed: {name} {old.ports} -> {new.ports}")
        lines.extend(shape_differences(name, old.shapes, new.shapes))
    for name, new in macro.pins.items():
        if name not in reference.pins:
            lines.append(f"pin added: {name} {new.direction} {new.use}")
    return lines


# ==================================================================
# Modes
# ==================================================================

def fail(text):
    print(f"lef_pins: FAIL, {text}")
    sys.exit(1)


def load_lef(path):
    try:
        macro = read_lef(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ParseError as error:
        fail(f"cannot parse {path}: {error}")
    if not macro.pins:
        fail(f"no pins in {path}")
    return macro


def extract(arguments):
    macro = load_lef(arguments.lef)
    with open(arguments.lef, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    write_reference(macro, arguments.out, arguments.source or arguments.lef.split("/")[-1], digest)
    supply = sum(pin.supply() for pin in macro.pins.values())
    shapes = sum(len(pin.shapes) for pin in macro.pins.values())
    print(f"lef_pins: wrote {arguments.out}, {macro.name} {macro.size[0]} x {macro.size[1]}, "
          f"{len(macro.pins) - supply} signal and {supply} supply pins, {shapes} shapes")


def compare(arguments):
    try:
        reference = read_reference(arguments.reference)
    except OSError as error:
        fail(f"cannot read {arguments.reference}: {error.strerror}")
    except ParseError as error:
        fail(f"cannot parse {arguments.reference}: {error}")
    if not reference.pins:
        fail(f"no pins in {arguments.reference}")
    macro = load_lef(arguments.lef)

    lines = differences(reference, macro)
    for line in lines:
        print(line)
    supply = sum(pin.supply() for pin in reference.pins.values())
    signal = len(reference.pins) - supply
    shapes = sum(len(pin.shapes) for pin in reference.pins.values())
    counted = f"{signal} signal and {supply} supply pins ({shapes} shapes) compared"
    if lines:
        fail(f"{len(lines)} differences of {arguments.lef} from {arguments.reference}, {counted}")
    print(f"lef_pins: PASS, {arguments.lef} matches {arguments.reference}: "
          f"outline {reference.size[0]} x {reference.size[1]}, {counted}")


def main():
    parser = argparse.ArgumentParser(prog="lef_pins.py")
    modes = parser.add_subparsers(dest="mode", required=True)
    extract_mode = modes.add_parser("extract")
    extract_mode.add_argument("--source", help="what the LEF is, for the table's first line")
    extract_mode.add_argument("lef")
    extract_mode.add_argument("out")
    compare_mode = modes.add_parser("compare")
    compare_mode.add_argument("reference")
    compare_mode.add_argument("lef")
    arguments = parser.parse_args()
    if arguments.mode == "extract":
        extract(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
