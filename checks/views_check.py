#!/usr/bin/env python3
"""Consistency of the hand-off views.

    checks/views_check.py ports build/views/izola_acl [build/views/izola_acl_log]
    checks/views_check.py model build/views/izola_acl --corners ss_100c ff_0c

ports: every revision's LEF, Liberty models and netlists carry the same ports with the same
directions, and so do the revisions among themselves. model: the timing model's arcs beside the
block's own figures, written to model_check.txt. Both exit non-zero when a view can't be read.
"""

import argparse
import bisect
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_compare import LefError, read_lef

SUPPLY_USES = ("POWER", "GROUND")


class ViewError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|//[^\n]*|\\\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[{}();:,])
  | (?P<word>[^\s{}();:,"]+)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    """The library group of a Liberty file, with attributes and nested groups."""
    with open(path) as file:
        text = file.read()
    tokens = []
    offset = 0
    while offset < len(text):
        match = LIBERTY_TOKEN.match(text, offset)
        if not match:
            raise ViewError(f"{path}:{text.count(chr(10), 0, offset) + 1}: unreadable character")
        if match.lastgroup != "space":
            tokens.append((match.group(), offset))
        offset = match.end()
    position = 0

    def fail(message):
        where = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise ViewError(f"{path}:{text.count(chr(10), 0, where) + 1}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position][0]
        if expected is not None and token != expected:
            fail(f"expected '{expected}', found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                group.attributes[name] = unquote(take())
                if peek() == ";":
                    take(";")
            elif peek() == "(":
                take("(")
                args = []
                while peek() != ")":
                    token = take()
                    if token != ",":
                        args.append(unquote(token))
                take(")")
                if peek() == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        take(";")
                    group.attributes.setdefault(name, args)
            else:
                fail(f"unexpected '{peek()}' after {name}")

    kind = take()
    if kind != "library":
        fail("the file does not start with a library group")
    take("(")
    args = [unquote(take())]
    take(")")
    take("{")
    library = Group(kind, args)
    body(library)
    take("}")
    return library


def liberty_cell(path, design):
    library = read_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.args == [design]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {design}")
    return cells[0]


def liberty_pins(cell):
    """Signal pins by bit and pg_pins of a cell, as {name: direction}."""
    signals = {}
    for pin in cell.find("pin"):
        signals[pin.args[0]] = pin.attributes.get("direction")
    for bus in cell.find("bus"):
        bits = bus.find("pin")
        if not bits:
            raise ViewError(f"bus {bus.args[0]} of {cell.args[0]} lists no bits")
        for pin in bits:
            signals[pin.args[0]] = pin.attributes.get("direction", bus.attributes.get("direction"))
    supplies = {pin.args[0]: "inout" for pin in cell.find("pg_pin")}
    return signals, supplies


# Netlist

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


def netlist_ports(path, design):
    with open(path) as file:
        text = file.read()
    if not re.search(rf"^module\s+{re.escape(design)}\b", text, re.M):
        raise ViewError(f"{path}: no module {design}")
    ports = {}
    for direction, high, low, names in DECLARATION.findall(text):
        for name in (name.strip() for name in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for index in range(int(low), int(high) + step, step):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ViewError(f"{path}: no port declarations")
    return ports


def lef_ports(path):
    macro = read_lef(path)
    signals, supplies = {}, {}
    for pin in macro.pins.values():
        direction = pin.direction.split()[0].lower()
        (supplies if pin.use in SUPPLY_USES else signals)[pin.name] = direction
    return signals, supplies


# Ports

def differences(label, reference, label_other, other):
    found = []
    for name in sorted(set(reference) - set(other)):
        found.append(f"{name}: in {label}, not in {label_other}")
    for name in sorted(set(other) - set(reference)):
        found.append(f"{name}: in {label_other}, not in {label}")
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            found.append(f"{name}: {reference[name]} in {label}, {other[name]} in {label_other}")
    return found


def view_ports(folder, design, corners):
    """{view label: (signals, supplies)} of one revision's folder."""
    views = {}
    lef = os.path.join(folder, f"{design}.lef")
    views[lef] = lef_ports(lef)
    for corner in corners:
        lib = os.path.join(folder, f"{design}_{corner}.lib")
        views[lib] = liberty_pins(liberty_cell(lib, design))
    plain = os.path.join(folder, f"{design}.v")
    views[plain] = (netlist_ports(plain, design), {})
    powered = os.path.join(folder, f"{design}_pg.v")
    ports = netlist_ports(powered, design)
    supply_names = set(views[lef][1])
    views[powered] = ({name: d for name, d in ports.items() if name not in supply_names},
                      {name: d for name, d in ports.items() if name in supply_names})
    return views


def check_ports(args):
    found = []
    first_lef = None
    for folder in args.folders:
        views = view_ports(folder, args.design, args.corners)
        labels = list(views)
        lef = labels[0]
        for label in labels[1:]:
            found += differences(lef, views[lef][0], label, views[label][0])
            if not label.endswith(f"{args.design}.v"):
                found += differences(lef, views[lef][1], label, views[label][1])
        signals, supplies = views[lef]
        print(f"{folder}: {len(signals)} signal ports and {len(supplies)} supplies in {len(views)} views")
        if first_lef is None:
            first_lef = (lef, views[lef])
        else:
            found += differences(first_lef[0], first_lef[1][0], lef, signals)
            found += differences(first_lef[0], first_lef[1][1], lef, supplies)
    for line in found:
        print(f"  {line}")
    if found:
        print(f"VIEWS CHECK FAIL: {len(found)} port differences")
        return 1
    count = len(args.folders)
    print(f"views check: ports alike in every view of {count} revision{'' if count == 1 else 's'}")
    return 0


# Model against the block

def interpolate(axis, values, x):
    """Linear in a 1-D table, extended linearly past its ends as STA does."""
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[i - 1], axis[i]
    return values[i - 1] + (values[i] - values[i - 1]) * (x - x0) / (x1 - x0)


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def model_pins(cell):
    pins = {pin.args[0]: pin for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        pins.update({pin.args[0]: pin for pin in bus.find("pin")})
    return pins


def model_figure(pins, port, edge, check, load):
    if port not in pins:
        raise ViewError(f"no pin {port} in the model")
    pin = pins[port]
    kind = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}[check]
    arcs = [timing for timing in pin.find("timing")
            if timing.attributes.get("related_pin") == "clk_core" and timing.attributes.get("timing_type") == kind]
    if len(arcs) != 1:
        raise ViewError(f"{port}: {len(arcs)} {kind} arcs to clk_core in the model")
    if check == "clock_to_output":
        tables = arcs[0].find(f"cell_{edge}")
        if len(tables) != 1:
            raise ViewError(f"{port}: no cell_{edge} table")
        table = tables[0]
        values = numbers(table.attributes["values"][0])
        if table.args[0] == "scalar":
            return values[0]
        axis = numbers(table.attributes["index_1"][0])
        if len(axis) != len(values):
            raise ViewError(f"{port}: cell_{edge} is not a table over load alone")
        # STA adds a model output's own pin capacitance to the load it sees.
        return interpolate(axis, values, float(pin.attributes["capacitance"]) + load)
    tables = arcs[0].find(f"{edge}_constraint")
    if len(tables) != 1:
        raise ViewError(f"{port}: no {edge}_constraint in its {kind} arc")
    return numbers(tables[0].attributes["values"][0])[0]


def block_rows(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        raise ViewError(f"{path}: no figures")
    for row in rows:
        for column in ("block", "block_derated"):
            if row.get(column) in (None, "", "none"):
                raise ViewError(f"{path}: no {column} figure for {row.get('check')} of {row.get('port')}")
            row[column] = float(row[column])
    return rows


def check_model(args):
    folder = args.folders[0]
    revision = os.path.basename(os.path.normpath(folder))
    lines = [f"Timing models of {revision} against its routed block, by checks/views_check.py", ""]
    lines.append("Block figures are from the routed database with the same SPEF, in the model's")
    lines.append("conditions: an ideal input edge, no uncertainty, 4 fF on the outputs, no derates.")
    lines.append("The last two columns apply the functional SDC's OCV derates to the block. Times in ps.")
    worst = []
    for corner in args.corners:
        lib = os.path.join(folder, f"{args.design}_{corner}.lib")
        pins = model_pins(liberty_cell(lib, args.design))
        rows = block_rows(os.path.join(folder, "log", f"model_block_{corner}.tsv"))
        lines += ["", f"{corner}: {os.path.basename(lib)}", ""]
        lines.append(f"{'Arc':<44}{'Edge':<6}{'Model':>8}{'Block':>8}{'Diff':>7}{'Derated':>9}{'Diff':>7}")
        largest = [0.0, 0.0]
        for row in rows:
            load = float(row.get("load") or 0)
            model = model_figure(pins, row["port"], row["edge"], row["check"], load)
            check = row["check"].replace("_", " ")
            arc = f"{check} {row['port']} to clk_core" if row["check"] != "clock_to_output" \
                else f"clk_core to {row['port']}"
            diff, derated_diff = model - row["block"], model - row["block_derated"]
            largest = [max(largest[0], abs(diff)), max(largest[1], abs(derated_diff))]
            lines.append(f"{arc:<44}{row['edge']:<6}{model:8.1f}{row['block']:8.1f}{diff:7.1f}"
                         f"{row['block_derated']:9.1f}{derated_diff:7.1f}")
        lines += ["", f"Largest difference at {corner}: {largest[0]:.1f} ps against the block, "
                      f"{largest[1]:.1f} ps against the derated block"]
        worst.append(f"{corner} {largest[0]:.1f} ps ({largest[1]:.1f} ps derated)")
    with open(os.path.join(folder, "model_check.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"model check: {os.path.join(folder, 'model_check.txt')}, largest difference {', '.join(worst)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("what", choices=("ports", "model"))
    parser.add_argument("folders", nargs="+", help="a revision's views, build/views/<revision>")
    parser.add_argument("--design", default="izola_acl")
    parser.add_argument("--corners", nargs="+", default=["ss_100c", "ff_0c"])
    args = parser.parse_args()
    if args.what == "model" and len(args.folders) != 1:
        parser.error("model takes one revision")
    try:
        return check_ports(args) if args.what == "ports" else check_model(args)
    except (OSError, LefError, ViewError, KeyError, ValueError) as error:
        print(f"VIEWS CHECK FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
