#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts by name, direction, use, layer, edge, position and size.

    checks/pin_compare.py build/views/izola_acl/izola_acl.lef build/views/izola_acl_log/izola_acl.lef

Exits 1 on any difference, listing them, and 2 when a file can't be read.
"""

import argparse
import re
import sys
from decimal import Decimal


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}


def tokenize(path):
    with open(path) as file:
        text = file.read()
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for token in re.findall(r'"[^"]*"|[^\s"]+', line.split("#", 1)[0]):
            tokens.append((token, number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0
        self.scale = Decimal(1000)

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def expect(self, value):
        token = self.next()
        if token != value:
            self.fail(f"expected '{value}', found '{token}'")

    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def coordinate(self, text):
        try:
            value = Decimal(text) * self.scale
        except ArithmeticError:
            self.fail(f"'{text}' is not a number")
        if value != value.to_integral_value():
            self.fail(f"{text} is off the {self.scale} database grid")
        return int(value)

    def read(self):
        macros = {}
        while self.position < len(self.tokens):
            token = self.next()
            if token == "MACRO":
                macro = self.macro(self.next())
                macros[macro.name] = macro
            elif token == "UNITS":
                self.units()
            elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif token == "END":
                self.expect("LIBRARY")
                break
            else:
                self.fail(f"{token} is not expected in an abstract")
        if not macros:
            raise LefError(f"{self.path}: no MACRO")
        return macros

    def units(self):
        while True:
            token = self.next()
            if token == "END":
                self.expect("UNITS")
                return
            words = [token] + self.statement()
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.scale = Decimal(words[2])

    def macro(self, name):
        macro = Macro(name)
        while True:
            token = self.next()
            if token == "PIN":
                pin = self.pin(self.next())
                macro.pins[pin.name] = pin
            elif token == "OBS":
                self.skip_block_end()
            elif token == "END":
                self.expect(name)
                break
            else:
                words = [token] + self.statement()
                if words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        self.fail(f"unreadable SIZE of {name}")
                    macro.size = (self.coordinate(words[1]), self.coordinate(words[3]))
        if macro.size is None:
            raise LefError(f"{self.path}: MACRO {name} has no SIZE")
        return macro

    def skip_block_end(self):
        while self.next() != "END":
            pass

    def pin(self, name):
        pin = Pin(name)
        while True:
            token = self.next()
            if token == "PORT":
                self.port(pin)
            elif token == "END":
                self.expect(name)
                break
            else:
                words = [token] + self.statement()
                if words[0] == "DIRECTION":
                    pin.direction = " ".join(words[1:])
                elif words[0] == "USE":
                    pin.use = words[1]
        if pin.direction is None:
            raise LefError(f"{self.path}: PIN {name} has no DIRECTION")
        if not pin.shapes:
            raise LefError(f"{self.path}: PIN {name} has no shape")
        return pin

    def port(self, pin):
        layer = None
        while True:
            token = self.next()
            if token == "END":
                return
            words = [token] + self.statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    self.fail(f"unreadable RECT of {pin.name}")
                x1, y1, x2, y2 = (self.coordinate(value) for value in values)
                pin.shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] == "CLASS":
                continue
            else:
                self.fail(f"{words[0]} in a PORT of {pin.name} is not supported")


def read_lef(path):
    """The one MACRO of an abstract, with its pins; coordinates in database units."""
    reader = Reader(path)
    macros = reader.read()
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected one")
    macro = next(iter(macros.values()))
    macro.scale = reader.scale
    return macro


def pin_edge(pin, size):
    """The outline edges that a pin's shapes touch, or 'inside'."""
    width, height = size
    x1 = min(rect[0] for _, rect in pin.shapes)
    y1 = min(rect[1] for _, rect in pin.shapes)
    x2 = max(rect[2] for _, rect in pin.shapes)
    y2 = max(rect[3] for _, rect in pin.shapes)
    edges = [edge for edge, touches in (("west", x1 <= 0), ("east", x2 >= width),
                                         ("south", y1 <= 0), ("north", y2 >= height)) if touches]
    return "+".join(edges) or "inside"


def microns(value, scale):
    return f"{Decimal(value) / scale:f}"


def describe(shapes, scale):
    return ", ".join(f"{layer} ({' '.join(microns(v, scale) for v in rect)})" for layer, rect in shapes)


def compare(first, second):
    differences = []
    if first.size != second.size:
        differences.append(f"outline: {' x '.join(microns(v, first.scale) for v in first.size)} um against "
                           f"{' x '.join(microns(v, second.scale) for v in second.size)} um")
    for name in sorted(set(first.pins) - set(second.pins)):
        differences.append(f"{name}: only in the first abstract")
    for name in sorted(set(second.pins) - set(first.pins)):
        differences.append(f"{name}: only in the second abstract")
    for name in sorted(set(first.pins) & set(second.pins)):
        a, b = first.pins[name], second.pins[name]
        if a.direction != b.direction:
            differences.append(f"{name}: direction {a.direction} against {b.direction}")
        if a.use != b.use:
            differences.append(f"{name}: use {a.use} against {b.use}")
        if a.layers() != b.layers():
            differences.append(f"{name}: layer {' '.join(a.layers())} against {' '.join(b.layers())}")
        edge_a, edge_b = pin_edge(a, first.size), pin_edge(b, second.size)
        if edge_a != edge_b:
            differences.append(f"{name}: edge {edge_a} against {edge_b}")
        shapes_a, shapes_b = sorted(a.shapes), sorted(b.shapes)
        if shapes_a != shapes_b:
            if len(shapes_a) == 1 and len(shapes_b) == 1:
                differences.append(f"{name}: shape {describe(shapes_a, first.scale)} against "
                                   f"{describe(shapes_b, second.scale)}")
            else:
                moved = len(set(shapes_a) ^ set(shapes_b))
                differences.append(f"{name}: {len(shapes_a)} shapes against {len(shapes_b)}, "
                                   f"{moved} not in both")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        first = read_lef(args.first)
        second = read_lef(args.second)
    except (OSError, LefError) as error:
        print(f"PIN COMPARE FAIL: {error}")
        return 2
    differences = compare(first, second)
    for line in differences:
        print(f"  {line}")
    if differences:
        print(f"PIN COMPARE FAIL: {len(differences)} differences between {args.first} and {args.second}")
        return 1
    print(f"pin compare: {len(first.pins)} pins alike in {args.first} and {args.second}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
