#!/usr/bin/env python3
# ------------------------------------------------------------------------
# model_outputs.py  Clock-to-output arcs of a timing model, measured at the port
# ------------------------------------------------------------------------
"""Replace the clock-to-output tables of a model written by write_timing_model.

write_timing_model takes each output's arc from its driver's table at the
lumped load of wire and port, so the resistance of a long wire between the
driver and the port is lost. scripts/handoff_views.tcl measures instead,
flat with the block's SPEF, the latest arrival and the slew at each output
port for each launching clock and edge, at each external load of the
model's tables (ARC lines: port clock rise|fall load arrival slew, in the
model's units). This script writes those figures into the model. The
output pin keeps its capacitance (the wire's), so each table's index is
that capacitance plus the external load at which the row was measured: the
top level's lookup at pin capacitance plus its own load then lands on the
measured point.

Every clock-to-output arc of the model must be measured at every load, and
every measured arc must be in the model; anything else stops the script.
"""

import argparse
import re
import sys
from pathlib import Path

TABLES = {"cell_rise": ("rise", 0), "cell_fall": ("fall", 0),
          "rise_transition": ("rise", 1), "fall_transition": ("fall", 1)}


def fail(message):
    print(f"model_outputs: {message}")
    sys.exit(1)


def read_arcs(path):
    arcs = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7 or fields[0] != "ARC" or fields[3] not in ("rise", "fall"):
            fail(f"{path}:{number}: unreadable line: {line}")
        try:
            load, arrival, slew = (float(value) for value in fields[4:])
        except ValueError:
            fail(f"{path}:{number}: unreadable figures: {line}")
        key = (fields[1], fields[2], fields[3])
        if load in arcs.setdefault(key, {}):
            fail(f"{path}:{number}: {key} measured twice at {load}")
        arcs[key][load] = (arrival, slew)
    if not arcs:
        fail(f"{path}: no ARC line")
    return arcs


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail(f"unbalanced braces after offset {start}")


def numbers(text):
    return [float(value) for value in text.split(",")]


def rewrite(text, arcs):
    used = set()
    count = 0
    output = []
    position = 0
    for pin in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        if pin.start() < position:
            continue
        end = block_end(text, pin.start())
        body = text[pin.start():end]
        name = pin.group(1)
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        capacitance = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)\s*;", body)
        pin_cap = float(capacitance.group(1)) if capacitance else 0.0
        new_body = []
        cursor = 0
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            timing_end = block_end(body, timing.start())
            group = body[timing.start():timing_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', group)
            if not kind or kind.group(1) != "rising_edge":
                continue
            if not related:
                fail(f"{name}: clock-to-output arc without related_pin")
            clock = related.group(1)

            def table(match, clock=clock):
                kind_name, template, space_index, model_index, space_values, model_values = match.groups()
                edge, column = TABLES[kind_name]
                key = (name, clock, edge)
                if key not in arcs:
                    fail(f"{name}: no measurement for the {edge} arc from {clock}")
                used.add(key)
                measured = sorted(arcs[key])
                loads = []
                for model in numbers(model_index):
                    near = [load for load in measured if abs(model - load) <= 1e-3 * max(1.0, model)]
                    if len(near) != 1:
                        fail(f"{name}: {kind_name} load {model} of the model was not measured")
                    loads.append(near[0])
                if len(numbers(model_values)) != len(loads):
                    fail(f"{name}: {kind_name} has {len(numbers(model_values))} values for {len(loads)} loads")
                index = ",  ".join(f"{pin_cap + load:.5f}" for load in loads)
                values = ",".join(f"{arcs[key][load][column]:.5f}" for load in loads)
                return (f'{kind_name}({template}) {{{space_index}index_1("{index}");'
                        f'{space_values}values("{values}");')

            new_group, replaced = re.subn(
                r'(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)\s*\{(\s*)'
                r'index_1\("([^"]+)"\);(\s*)values\("([^"]+)"\);', table, group)
            if replaced != 4:
                fail(f"{name}: {replaced} of 4 clock-to-output tables from {clock} found")
            new_body.append(body[cursor:timing.start()])
            new_body.append(new_group)
            cursor = timing_end
            count += 1
        new_body.append(body[cursor:])
        output.append(text[position:pin.start()])
        output.append("".join(new_body))
        position = end
    output.append(text[position:])
    missing = sorted(set(arcs) - used)
    if missing:
        fail(f"measured arcs that the model does not have: {missing[:6]}")
    if count == 0:
        fail("no clock-to-output arc in the model")
    return "".join(output), count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", type=Path, required=True, help="model written by write_timing_model")
    parser.add_argument("--arcs", type=Path, required=True, help="ARC lines of scripts/handoff_views.tcl")
    args = parser.parse_args()
    for path in (args.lib, args.arcs):
        if not path.is_file():
            fail(f"{path} not found")
    text = args.lib.read_text()
    if "model_outputs.py" in text:
        fail(f"{args.lib} was already rewritten")
    arcs = read_arcs(args.arcs)
    loads = {tuple(sorted(found)) for found in arcs.values()}
    if len(loads) != 1:
        fail(f"arcs measured at different loads: {sorted(loads)[:3]}")
    new_text, count = rewrite(text, arcs)
    header = re.search(r"^library\s*\([^)]*\)\s*\{\n", new_text, re.M)
    if not header:
        fail(f"{args.lib}: no library group")
    note = ("  /* Clock-to-output arcs measured flat at the ports with the block's SPEF\n"
            "     by scripts/handoff_views.tcl and written by scripts/model_outputs.py;\n"
            "     index = output pin capacitance + external load. */\n")
    new_text = new_text[:header.end()] + note + new_text[header.end():]
    args.lib.write_text(new_text)
    print(f"model_outputs: {count} clock-to-output arcs of {args.lib.name} measured at the port, "
          f"{len(next(iter(loads)))} loads")


if __name__ == "__main__":
    main()
