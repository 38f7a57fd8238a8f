#!/usr/bin/env python3
"""Pin moves from one release's abstract to another's, grouped by edge and offset.

    tools/pin_moves.py OLD.lef NEW.lef
"""

import argparse
import os
import sys
from collections import defaultdict
from decimal import Decimal

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))
from pin_compare import LefError, pin_edge, read_lef


def origin(pin):
    return (min(rect[0] for _, rect in pin.shapes), min(rect[1] for _, rect in pin.shapes))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    try:
        old = read_lef(args.old)
        new = read_lef(args.new)
    except (OSError, LefError) as error:
        print(f"PIN MOVES FAIL: {error}")
        return 2

    def um(value):
        return f"{Decimal(value) / old.scale:f}"

    print(f"outline {um(old.size[0])} x {um(old.size[1])} um to {um(new.size[0])} x {um(new.size[1])} um")
    only = sorted(set(old.pins) ^ set(new.pins))
    for name in only:
        print(f"{name}: in one abstract only")

    # Group by edges and offset
    groups = defaultdict(list)
    changed = []
    for name in sorted(set(old.pins) & set(new.pins)):
        a, b = old.pins[name], new.pins[name]
        if a.layers() != b.layers() or a.direction != b.direction:
            changed.append(name)
        (x1, y1), (x2, y2) = origin(a), origin(b)
        edges = f"{pin_edge(a, old.size)} to {pin_edge(b, new.size)}"
        groups[(edges, x2 - x1, y2 - y1)].append(name)

    print("| Edge | Pins | Moved in x (um) | Moved in y (um) |")
    print("| --- | --- | --- | --- |")
    for (edges, dx, dy), names in sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1]))):
        print(f"| {edges} | {len(names)} | {um(dx)} | {um(dy)} |")
    for name in changed:
        print(f"{name}: layer or direction changed")
    return 1 if only or changed else 0


if __name__ == "__main__":
    sys.exit(main())
