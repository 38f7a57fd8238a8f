#!/usr/bin/env python3
"""Compare two builds' flow results stage by stage.

Usage: stage_compare.py RESULTS_A RESULTS_B

Each argument is a flow results folder (build/orfs/results/asap7/REVISION/base).
Every file that either folder holds is compared by SHA-256, in the flow's stage
order (the file names start with the stage number). The table gives each file as
'same', 'differs', or 'only in A/B', and the last line names the first file that
differs. Exit status: 0 when every file in both is the same, 1 when any differs or
is missing from one side, 2 on a usage error or an unreadable folder.
SPEF files are compared without their *DATE line, and GDS files without the
dates of their BGNLIB and BGNSTR records: those are the only parts that change
from run to run when the parasitics or the layout are the same.
"""
import hashlib
import os
import sys


GDS_DATED = (0x01, 0x05)  # BGNLIB, BGNSTR: 12 two-byte date fields each


def gds_digest(f, h):
    # GDSII records: 2-byte length (header included), record type, data type.
    while True:
        head = f.read(4)
        if not head:
            return
        if len(head) < 4:
            raise ValueError("truncated GDS record header")
        length = int.from_bytes(head[:2], "big")
        if length < 4:
            raise ValueError(f"bad GDS record length {length}")
        body = f.read(length - 4)
        if len(body) != length - 4:
            raise ValueError("truncated GDS record")
        h.update(head)
        h.update(b"\0" * len(body) if head[2] in GDS_DATED else body)


def digest(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        if path.endswith(".gds"):
            gds_digest(f, h)
        elif path.endswith(".spef"):
            for line in f:
                if not line.startswith(b"*DATE"):
                    h.update(line)
        else:
            for block in iter(lambda: f.read(1 << 20), b""):
                h.update(block)
    return h.hexdigest()


def files(folder):
    out = {}
    for root, _dirs, names in os.walk(folder):
        for name in names:
            full = os.path.join(root, name)
            out[os.path.relpath(full, folder)] = full
    return out


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    a_dir, b_dir = argv[1], argv[2]
    for d in (a_dir, b_dir):
        if not os.path.isdir(d):
            print(f"stage_compare: not a folder: {d}", file=sys.stderr)
            return 2
    a, b = files(a_dir), files(b_dir)
    if not a or not b:
        print("stage_compare: an empty results folder", file=sys.stderr)
        return 2
    first = None
    status = 0
    for rel in sorted(set(a) | set(b)):
        if rel not in b:
            verdict = "only in A"
        elif rel not in a:
            verdict = "only in B"
        else:
            try:
                equal = digest(a[rel]) == digest(b[rel])
            except ValueError as err:
                print(f"stage_compare: {rel}: {err}", file=sys.stderr)
                return 2
            verdict = "same" if equal else "differs"
        if verdict != "same":
            status = 1
            if first is None:
                first = rel
        print(f"{verdict:10s} {rel}")
    print(f"first difference: {first}" if first else "first difference: none")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
