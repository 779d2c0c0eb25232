#!/usr/bin/env python3
# ------------------------------------------------------------------------
# eco_picture.py  Cells that an ECO added, removed and resized, on the layout
# ------------------------------------------------------------------------

# Run with the Python that has the klayout module, on two dumps of
# scripts/layout_dump.tcl (the ECO's start and its result):
#   $PYTHON_EXE scripts/eco_picture.py START.tsv FINAL.tsv PNG [--width N]
# Unchanged cells are grey; added flops, leaf buffers and other added cells,
# removed cells and cells with a new master have colours of their own.

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import HATCHED, HOLLOW, Canvas, fail, read_table  # noqa: E402

TOOL = "eco_picture"
COLUMNS = {"die": 5, "blockage": 5, "inst": 8, "net": 3}
KINDS = [
    ("unchanged", 0xd5d8dc),
    ("added flop", 0xe74c3c),
    ("added leaf buffer", 0x27ae60),
    ("added gate", 0xf39c12),
    ("removed", 0x2e86c1),
    ("new master", 0x8e44ad),
]


def cells(path):
    rows = read_table(TOOL, path, COLUMNS)
    dies = [row for row in rows if row[0] == "die"]
    if len(dies) != 1:
        fail(TOOL, f"{len(dies)} die records in {path}")
    found = {}
    for row in rows:
        if row[0] == "inst" and row[3] not in ("CORE_WELLTAP", "CORE_SPACER"):
            found[row[1]] = (row[2], row[3], [float(value) for value in row[4:]])
    if not found:
        fail(TOOL, f"no cells in {path}")
    return [float(value) for value in dies[0][1:]], found, rows


def main():
    parser = argparse.ArgumentParser(description="write a picture of an ECO's changed cells")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1100)
    parser.add_argument("--title", default="ECO: changed cells")
    arguments = parser.parse_args()

    die, before, _ = cells(arguments.start)
    die_after, after, rows = cells(arguments.final)
    if die != die_after:
        fail(TOOL, "the two layouts have different dies")

    canvas = Canvas(die)
    for kind, fill in KINDS:
        canvas.layer(kind, fill, fill)
    canvas.layer("SRAM", 0xe5e8e8, 0x424949)
    canvas.layer("PLL", 0xfad7a0, 0x784212)
    canvas.layer("keep-out", 0xc0392b, 0xc0392b, HATCHED, 2)
    canvas.layer("die", 0x404040, 0x404040, HOLLOW, 2)

    counts = collections.Counter()
    changed = []
    for name, (master, kind, box) in after.items():
        if kind == "BLOCK":
            canvas.box("SRAM" if master.startswith("fakeram") else "PLL", *box)
            continue
        if name not in before:
            if master.startswith("SDF") or master.startswith("DFF"):
                label = "added flop"
            elif name.startswith("clkbuf_env_floor"):
                label = "added leaf buffer"
            else:
                label = "added gate"
        elif before[name][0] != master:
            label = "new master"
        else:
            label = "unchanged"
        counts[label] += 1
        if label == "unchanged":
            canvas.box(label, *box)
        else:
            changed.append((label, box))
    for name, (master, kind, box) in before.items():
        if name not in after:
            counts["removed"] += 1
            changed.append(("removed", box))
    # Changed cells are drawn last and at least 1.5 um wide, so they show
    for label, box in changed:
        x0, y0, x1, y1 = box
        grow = max(0.0, (1.5 - (x1 - x0)) / 2)
        canvas.box(label, x0 - grow, y0 - grow, x1 + grow, y1 + grow)
    for row in rows:
        if row[0] == "blockage":
            canvas.box("keep-out", *[float(value) for value in row[1:]])
    canvas.box("die", *die)

    size = (die[3] - die[1]) / 30
    entries = [(kind, f"{kind} ({counts[kind]:,})") for kind, _ in KINDS]
    entries += [("SRAM", "SRAM"), ("PLL", "PLL"), ("keep-out", "PLL keep-out")]
    canvas.legend(arguments.title, entries, die[2] + size * 2, die[3] - size, size)
    canvas.save(TOOL, arguments.png, arguments.width)
    print(f"{TOOL}: " + ", ".join(f"{kind} {counts[kind]}" for kind, _ in KINDS))


if __name__ == "__main__":
    main()
