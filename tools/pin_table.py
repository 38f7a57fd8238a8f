#!/usr/bin/env python3
"""Write the pin table of a LEF abstract as reStructuredText.

    tools/pin_table.py build/views/izola_acl/izola_acl.lef doc/pins.rst --revision izola_acl
"""

import argparse
import os
import re
import sys
from decimal import Decimal

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "checks"))
from pin_compare import LefError, pin_edge, read_lef

EDGE_ORDER = ("west", "east", "south", "north", "inside")
REVISIONS = {"izola_acl": "base revision", "izola_acl_log": "rule-logging revision"}


def um(value, scale):
    return f"{Decimal(value) / scale:.3f}"


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def layer_text(layers):
    """One layer, or the layers by bit parity when the bits alternate between two."""
    if len(set(layers)) == 1:
        return layers[0]
    even, odd = set(layers[0::2]), set(layers[1::2])
    if len(even) == 1 and len(odd) == 1 and even != odd:
        return f"{even.pop()} even, {odd.pop()} odd"
    return ", ".join(sorted(set(layers)))


def span(values, scale):
    if min(values) == max(values):
        return um(values[0], scale)
    return f"{um(values[0], scale)} to {um(values[-1], scale)}"


def pitch_text(positions, scale):
    if len(positions) < 2:
        return ""
    steps = [b - a for a, b in zip(positions, positions[1:])]
    mean = Decimal(positions[-1] - positions[0]) / (len(positions) - 1)
    text = f"{mean / scale:.3f}"
    if min(steps) != max(steps):
        text += f" ({um(min(steps), scale)} to {um(max(steps), scale)})"
    return text


def size_text(rects, scale):
    sizes = {(rect[2] - rect[0], rect[3] - rect[1]) for rect in rects}
    if len(sizes) != 1:
        return "various"
    width, height = sizes.pop()
    return f"{um(width, scale)} x {um(height, scale)}"


def row(name, direction, layers, edge, rects, scale):
    """A table row for a set of shapes in bit or strap order."""
    xs = [centre(rect)[0] for rect in rects]
    ys = [centre(rect)[1] for rect in rects]
    along = ys if edge in ("west", "east") else xs
    return {"pin": name, "dir": direction, "layer": layer_text(layers), "edge": edge,
            "x": span(xs, scale), "y": span(ys, scale), "pitch": pitch_text(along, scale),
            "size": size_text(rects, scale), "order": (EDGE_ORDER.index(edge.split("+")[0]), min(along))}


def table_rows(macro):
    scale = macro.scale
    buses = {}
    rows = []
    for pin in macro.pins.values():
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin.name)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = pin
            continue
        direction = pin.direction.split()[0].lower()
        shapes = sorted(pin.shapes, key=lambda shape: centre(shape[1]))
        name = pin.name if len(shapes) == 1 else f"{pin.name} ({len(shapes)} straps)"
        rows.append(row(name, direction, [layer for layer, _ in shapes], pin_edge(pin, macro.size),
                        [rect for _, rect in shapes], scale))
    for bus, bits in buses.items():
        indices = sorted(bits)
        pins = [bits[index] for index in indices]
        if any(len(pin.shapes) != 1 for pin in pins):
            raise LefError(f"bus {bus} has a bit with more than one shape")
        directions = {pin.direction.split()[0].lower() for pin in pins}
        edges = {pin_edge(pin, macro.size) for pin in pins}
        if len(directions) != 1 or len(edges) != 1:
            raise LefError(f"bus {bus} mixes directions or edges")
        rows.append(row(f"{bus}[{indices[-1]}:{indices[0]}]", directions.pop(),
                        [pin.shapes[0][0] for pin in pins], edges.pop(), [pin.shapes[0][1] for pin in pins], scale))
    return sorted(rows, key=lambda r: r["order"])


def rst_table(rows, columns):
    widths = [max(len(title), *(len(r[key]) for r in rows)) for key, title in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for (_, title), width in zip(columns, widths)).rstrip(), rule]
    for r in rows:
        lines.append("  ".join(r[key].ljust(width) for (key, _), width in zip(columns, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--revision", required=True, help="the design nickname the LEF comes from")
    args = parser.parse_args()
    try:
        macro = read_lef(args.lef)
        rows = table_rows(macro)
    except (OSError, LefError) as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1
    scale = macro.scale
    width, height = (um(value, scale) for value in macro.size)
    revision = REVISIONS.get(args.revision, args.revision)
    columns = [("pin", "Pin"), ("dir", "Dir"), ("layer", "Layer"), ("edge", "Edge"), ("x", "x (um)"),
               ("y", "y (um)"), ("pitch", "Pitch (um)"), ("size", "Shape (um)")]
    lines = [
        f".. Generated by tools/pin_table.py from the LEF abstract of the {revision} ({args.revision}).",
        "",
        "Izola-ACL pins",
        "==============",
        "",
        f"The abstract of the {revision} is {width} by {height} um with {len(macro.pins)} pins. Positions are",
        "the centres of the pin shapes, measured from the lower left corner of the outline. The",
        "positions of a bus run from bit 0 to its highest bit. Bits sit on the tracks of their layer,",
        "so the spacing between neighbours varies, and the pitch column gives the mean with the range",
        "in parentheses. The supply pins are the straps of the mesh.",
        "",
    ]
    lines += rst_table(rows, columns)
    lines += ["", "The exact shapes are in the LEF abstract, which is delivered with the other views.", ""]
    with open(args.output, "w") as file:
        file.write("\n".join(lines))
    print(f"pin table: {len(rows)} rows for {len(macro.pins)} pins in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
