#!/usr/bin/env python3
# ------------------------------------------------------------------------
# check_views.py  QA of the block's hand-off views
# ------------------------------------------------------------------------

import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
DESIGN    = "erne_pbr"
CORNERS   = ["slow", "typical", "fast"]
TIMEOUT_S = 1800

# Model against flat timing of the same port at the same corner, and the
# share of the block's own OCV that the model leaves to the top level
TOLERANCE_PS  = 5.0
# Output slew at the port, model against flat: 5% of flat or 2 ps
SLEW_TOLERANCE = 0.05
SLEW_FLOOR_PS = 2.0
SDC_TOLERANCE_PS = 0.1
OCV_ALLOWANCE = {"slow": 30.0, "typical": 25.0, "fast": 20.0}

SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}
SUPPLY_LAYER  = "M9"
SUPPLIES      = {"VDD": "POWER", "VSS": "GROUND", "VDDA": "POWER", "VSSA": "GROUND"}
BLOCKED       = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
OPEN_ABOVE    = "Pad"

# Edge and clock of every port, as the interface gives them
SIDES = [
    (r"fe_.*", "west"),
    (r"env_.*|clk|rst_n", "north"),
    (r"apb_.*|pclk|presetn", "east"),
    (r"scan_.*|test_mode|pll_ref|pll_rf", "south"),
]
PCLK_PORTS = r"apb_.*|scan_in\[15\]|scan_out\[15\]"
CLK_PORTS  = r"fe_.*|env_.*|scan_in\[\d+\]|scan_out\[\d+\]"
UNTIMED    = r"clk|pclk|scan_en|test_mode|pll_ref|pll_rf"

# ------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------

failures = []
passes = []


def check(name, condition, detail=""):
    if condition:
        passes.append(name)
        print(f"ok   {name}")
    else:
        failures.append(name)
        print(f"FAIL {name}: {detail}")
    return condition


def nm(text):
    return int(round(float(text) * 1000))


# ------------------------------------------------------------------------
# LEF and DEF readers
# ------------------------------------------------------------------------

def read_lef(path):
    tokens = re.sub(r"#.*", "", path.read_text()).replace(";", " ; ").split()
    macros = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "MACRO":
            position += 1
            continue
        name = tokens[position + 1]
        position += 2
        macro = {"pins": {}, "obs": {}, "attrs": {}}
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            word = tokens[position]
            if word == "PIN":
                pin_name = tokens[position + 1]
                position += 2
                pin = {"direction": None, "use": None, "shapes": []}
                layer = None
                while not (tokens[position] == "END" and tokens[position + 1] == pin_name):
                    word = tokens[position]
                    if word in ("DIRECTION", "USE"):
                        pin[word.lower()] = tokens[position + 1]
                        position += 3
                    elif word == "LAYER":
                        layer = tokens[position + 1]
                        position += 3
                    elif word == "RECT":
                        pin["shapes"].append((layer, tuple(nm(v) for v in tokens[position + 1:position + 5])))
                        position += 6
                    else:
                        position += 1
                position += 2
                macro["pins"][pin_name] = pin
            elif word == "OBS":
                position += 1
                layer = None
                while tokens[position] != "END":
                    if tokens[position] == "LAYER":
                        layer = tokens[position + 1]
                        macro["obs"].setdefault(layer, [])
                        position += 3
                    elif tokens[position] == "RECT":
                        macro["obs"][layer].append(tuple(nm(v) for v in tokens[position + 1:position + 5]))
                        position += 6
                    else:
                        position += 1
                position += 1
            elif word in ("CLASS", "SIZE", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                end = tokens.index(";", position)
                macro["attrs"][word] = tokens[position + 1:end]
                position = end + 1
            else:
                position += 1
        macros[name] = macro
        position += 2
    return macros


def transform(rect, orient):
    x0, y0, x1, y1 = rect
    turns = {
        "N":  lambda x, y: (x, y),    "S":  lambda x, y: (-x, -y),
        "W":  lambda x, y: (-y, x),   "E":  lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),   "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x),  "FE": lambda x, y: (y, x),
    }
    if orient not in turns:
        raise ValueError(f"pin orientation {orient}")
    a = turns[orient](x0, y0)
    b = turns[orient](x1, y1)
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))


def read_def(path):
    die = None
    units = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if die is None and line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                die = tuple(values[:4])
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if inside:
                lines.append(line)
    if die is None or units is None or not lines:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    die = tuple(v * 1000 // units for v in die)
    pins = {}
    for statement in " ".join(lines).split(" ;"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        pin = {"direction": None, "use": None, "special": "SPECIAL" in tokens, "shapes": []}
        ports = []
        current = None
        position = 2
        while position < len(tokens):
            word = tokens[position]
            if word == "PORT" or (word == "LAYER" and current is None):
                current = {"shapes": [], "origin": (0, 0), "orient": "N"}
                ports.append(current)
                if word == "PORT":
                    position += 1
                    continue
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = tokens[position + 1]
                position += 2
            elif word == "LAYER":
                values = [int(v) for v in tokens[position + 2:position + 11] if re.fullmatch(r"-?\d+", v)]
                current["shapes"].append((tokens[position + 1], tuple(values[:4])))
                position += 10
            elif word in ("PLACED", "FIXED", "COVER"):
                current["origin"] = (int(tokens[position + 2]), int(tokens[position + 3]))
                current["orient"] = tokens[position + 5]
                position += 6
            else:
                position += 1
        for port in ports:
            for layer, rect in port["shapes"]:
                box = transform(rect, port["orient"])
                ox, oy = port["origin"]
                pin["shapes"].append((layer, tuple(v * 1000 // units for v in
                                                   (box[0] + ox, box[1] + oy, box[2] + ox, box[3] + oy))))
        pins[tokens[1]] = pin
    return die, pins


def read_tracks(path):
    tracks = {}
    for match in re.finditer(r"make_tracks\s+(\S+)\s+-x_offset\s+([\d.]+)\s+-x_pitch\s+([\d.]+)"
                             r"\s+-y_offset\s+([\d.]+)\s+-y_pitch\s+([\d.]+)", path.read_text()):
        tracks.setdefault(match.group(1), tuple(nm(v) for v in match.groups()[1:]))
    return tracks


def read_directions(path):
    text = re.sub(r"#.*", "", path.read_text())
    return {m.group(1): m.group(2) for m in
            re.finditer(r"LAYER\s+(\S+)\s+TYPE\s+ROUTING\s*;.*?DIRECTION\s+(\w+)", text, re.S)}


# ------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------

def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def side(rect, width, height):
    found = []
    if rect[0] == 0:
        found.append("west")
    if rect[2] == width:
        found.append("east")
    if rect[1] == 0:
        found.append("south")
    if rect[3] == height:
        found.append("north")
    return found


def expected_side(name):
    for pattern, edge in SIDES:
        if re.fullmatch(pattern, name):
            return edge
    return None


# ------------------------------------------------------------------------
# Abstract against the routed DEF
# ------------------------------------------------------------------------

def check_abstract(handoff, platform):
    lef = read_lef(handoff / f"{DESIGN}.lef")
    die, def_pins = read_def(handoff / f"{DESIGN}.def")
    tracks = read_tracks(platform / "openRoad" / "make_tracks.tcl")
    directions = read_directions(platform / "lef" / "asap7_tech_1x_201209.lef")

    if not check("lef one macro erne_pbr", list(lef) == [DESIGN], f"macros {list(lef)}"):
        return
    macro = lef[DESIGN]
    width, height = die[2] - die[0], die[3] - die[1]
    check("lef class block", macro["attrs"].get("CLASS") == ["BLOCK"], f"CLASS {macro['attrs'].get('CLASS')}")
    size = macro["attrs"].get("SIZE", [])
    check("lef size equals the DEF die", len(size) == 3 and (nm(size[0]), nm(size[2])) == (width, height),
          f"SIZE {' '.join(size)} against {width} x {height} nm")
    check("lef origin at the die corner", macro["attrs"].get("ORIGIN", ["0", "0"]) in (["0", "0"], ["0.0", "0.0"])
          and die[:2] == (0, 0), f"ORIGIN {macro['attrs'].get('ORIGIN')}, DIEAREA from {die[:2]}")

    # Signal pins
    lef_signal = {n: p for n, p in macro["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    def_signal = {n: p for n, p in def_pins.items() if not p["special"] and p["use"] not in ("POWER", "GROUND")}
    check("signal pins: same names in LEF and DEF", set(lef_signal) == set(def_signal),
          f"only in LEF {sorted(set(lef_signal) - set(def_signal))[:8]}, "
          f"only in DEF {sorted(set(def_signal) - set(lef_signal))[:8]}")
    wrong = {"direction": [], "shape": [], "layer": [], "side": [], "track": []}
    for name in sorted(set(lef_signal) & set(def_signal)):
        pin, reference = lef_signal[name], def_signal[name]
        if pin["direction"] != reference["direction"]:
            wrong["direction"].append(f"{name} {pin['direction']}/{reference['direction']}")
        if sorted(pin["shapes"]) != sorted(reference["shapes"]):
            wrong["shape"].append(f"{name} LEF {pin['shapes']} DEF {reference['shapes']}")
        for layer, rect in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                wrong["layer"].append(f"{name} on {layer}")
                continue
            edges = side(rect, width, height)
            if edges != [expected_side(name)]:
                wrong["side"].append(f"{name} on {edges or 'no edge'}, expected {expected_side(name)}")
            x_offset, x_pitch, y_offset, y_pitch = tracks[layer]
            if directions[layer] == "VERTICAL":
                centre, offset, pitch = (rect[0] + rect[2]) // 2, x_offset, x_pitch
            else:
                centre, offset, pitch = (rect[1] + rect[3]) // 2, y_offset, y_pitch
            if (centre - offset) % pitch:
                wrong["track"].append(f"{name} centre {centre} nm off the {layer} tracks")
    check("signal pins: directions", not wrong["direction"], "; ".join(wrong["direction"][:6]))
    check("signal pins: shapes and positions equal the DEF", not wrong["shape"], "; ".join(wrong["shape"][:4]))
    check("signal pins: layers M4 to M7", not wrong["layer"], "; ".join(wrong["layer"][:6]))
    check("signal pins: sides of the interface", not wrong["side"], "; ".join(wrong["side"][:6]))
    check("signal pins: on the routing tracks", not wrong["track"], "; ".join(wrong["track"][:6]))

    # Supply pins
    lef_supply = {n: p for n, p in macro["pins"].items() if p["use"] in ("POWER", "GROUND")}
    check("supply pins: VDD, VSS, VDDA and VSSA", set(lef_supply) == set(SUPPLIES),
          f"supply pins {sorted(lef_supply)}")
    straps = []
    for name, use in SUPPLIES.items():
        pin = lef_supply.get(name)
        reference = def_pins.get(name)
        if pin is None or reference is None:
            check(f"supply pin {name} in LEF and DEF", False, f"LEF {pin is not None}, DEF {reference is not None}")
            continue
        check(f"supply pin {name} use {use}", pin["use"] == use, f"USE {pin['use']}")
        layers = {layer for layer, _ in pin["shapes"]}
        check(f"supply pin {name} on {SUPPLY_LAYER}", layers == {SUPPLY_LAYER}, f"layers {sorted(layers)}")
        top = sorted(s for s in reference["shapes"] if s[0] == SUPPLY_LAYER)
        check(f"supply pin {name} equals the DEF's {SUPPLY_LAYER} straps", sorted(pin["shapes"]) == top,
              f"{len(pin['shapes'])} shapes in LEF, {len(top)} in DEF")
        straps += [rect for _, rect in pin["shapes"]]
    touching = [(a, b) for a in lef_supply.get("VDDA", {"shapes": []})["shapes"]
                for b in lef_supply.get("VDD", {"shapes": []})["shapes"] + lef_supply.get("VSS", {"shapes": []})["shapes"]
                if overlap(a[1], b[1])]
    check("supply pins: VDDA apart from the digital straps", not touching, f"{len(touching)} overlaps")

    # Obstructions
    block = (0, 0, width, height)
    for layer in BLOCKED:
        rects = macro["obs"].get(layer, [])
        check(f"obstruction {layer} covers the block", block in rects, f"{len(rects)} rectangles, none the whole block")
    rects = macro["obs"].get(SUPPLY_LAYER, [])
    on_straps = sum(overlap(r, s) for r in rects for s in straps)
    check(f"obstruction {SUPPLY_LAYER} leaves the supply straps open", rects and on_straps == 0,
          f"{len(rects)} rectangles, {on_straps / 1e6:.1f} um2 over the straps")
    crossed = sum(overlap(a, b) for i, a in enumerate(rects) for b in rects[i + 1:])
    covered = sum(area(r) for r in rects) - crossed + sum(area(s) for s in straps)
    check(f"obstruction {SUPPLY_LAYER} and the straps cover the block", crossed == 0 and covered == area(block),
          f"{covered / 1e6:.1f} of {area(block) / 1e6:.1f} um2, {crossed / 1e6:.1f} um2 counted twice")
    check(f"{OPEN_ABOVE} left open for the bumps", OPEN_ABOVE not in macro["obs"], f"{OPEN_ABOVE} is obstructed")

    # Origins that keep every pin on its track, by orientation
    layers = sorted({layer for p in lef_signal.values() for layer, _ in p["shapes"]})
    for orient, flip_x, flip_y in (("R0", False, False), ("MY", True, False), ("MX", False, True),
                                   ("R180", True, True)):
        words = []
        for axis, flip, extent in (("x", flip_x, width), ("y", flip_y, height)):
            rules = []
            for layer in layers:
                vertical = directions[layer] == "VERTICAL"
                if vertical != (axis == "x"):
                    continue
                offset, pitch = (tracks[layer][0], tracks[layer][1]) if vertical else (tracks[layer][2], tracks[layer][3])
                rules.append((pitch, (2 * offset - extent) % pitch if flip else 0))
            period = 1
            for pitch, _ in rules:
                period = period * pitch // math.gcd(period, pitch)
            origin = next((o for o in range(period) if all(o % p == s for p, s in rules)), None)
            words.append(f"{axis} = {origin} nm modulo {period}" if origin is not None else f"no {axis} origin")
        print(f"info pins on track in {orient}: {', '.join(words)}")


# ------------------------------------------------------------------------
# Timing models against flat timing
# ------------------------------------------------------------------------

def netlist_ports(path):
    ports = []
    with open(path) as handle:
        header = False
        for line in handle:
            if re.match(rf"\s*module\s+{DESIGN}\b", line):
                header = True
                continue
            if not header:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                ports.append((direction, name, (int(high), int(low)) if high else None))
            elif re.match(r"\s*(wire|\w+_ASAP7\w*|fakeram\w*|pm_pll)\b", line) and ports:
                break
    return ports


def wrapper(ports):
    names = ", ".join(name for _, name, _ in ports)
    lines = [f"module views_top ({names});"]
    for direction, name, bits in ports:
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for _, name, _ in ports)
    lines += [f"  {DESIGN} u_block ({connections});", "endmodule", ""]
    return "\n".join(lines)


def port_delays(ports):
    lines = []
    for direction, name, bits in ports:
        names = [f"{name}[{i}]" for i in range(min(bits), max(bits) + 1)] if bits else [name]
        for bit in names:
            if re.fullmatch(UNTIMED + r"|rst_n|presetn", bit):
                continue
            clock = "pclk" if re.fullmatch(PCLK_PORTS, bit) else "clk" if re.fullmatch(CLK_PORTS, bit) else None
            if clock is None:
                raise ValueError(f"port {bit} has no clock in the interface")
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            lines.append(f"{command} 0 -clock {clock} [get_ports {{{bit}}}]")
    return lines


REPORT = """puts "BEGIN {tag}"
foreach port [concat [all_inputs] [all_outputs]] {{
  puts "SLACK [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}}
foreach port [all_outputs] {{
  puts "SLEW [get_full_name $port] [get_property $port slew_max]"
}}
puts "END {tag}"
"""

# Inputs that no cell reads have no path, and OpenSTA gives them a slack of 0
LOADS = """foreach port [all_inputs] {
  set net [get_nets -quiet [get_full_name $port]]
  set count [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
  puts "LOADS [get_full_name $port] $count"
}
"""


def run(command, cwd, log):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        return None, f"{command[0]} not found"
    except subprocess.TimeoutExpired:
        return None, f"{command[0]} timed out after {TIMEOUT_S} s"
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def slacks(output, tag):
    block = re.search(rf"^BEGIN {tag}\n(.*?)^END {tag}", output, re.S | re.M)
    if not block:
        return None
    found = {}
    for line in block.group(1).splitlines():
        match = re.fullmatch(r"SLACK (\S+) (\S+) (\S+)", line.strip())
        if not match:
            continue
        values = []
        for text in match.groups()[1:]:
            try:
                value = float(text)
            except ValueError:
                value = None
            values.append(value if value is not None and abs(value) < 1e20 else None)
        found[match.group(1)] = tuple(values)
    return found


def slews(output, tag):
    block = re.search(rf"^BEGIN {tag}\n(.*?)^END {tag}", output, re.S | re.M)
    if not block:
        return None
    found = {}
    for line in block.group(1).splitlines():
        match = re.fullmatch(r"SLEW (\S+) (\S+)", line.strip())
        if match:
            try:
                found[match.group(1)] = float(match.group(2))
            except ValueError:
                found[match.group(1)] = None
    return found


def derates(sdc):
    lines = [line.strip() for line in sdc.read_text().splitlines() if line.strip().startswith("set_timing_derate")]
    if not lines:
        raise ValueError(f"{sdc}: no set_timing_derate")
    return lines


def timing_corner(corner, handoff, libs_dir, work):
    libs = (libs_dir / f"libs_{corner}.txt").read_text().split()
    model_sdc = handoff / f"{DESIGN}_model_{corner}.sdc"
    model_lib = handoff / f"{DESIGN}_{corner}.lib"
    missing = [str(p) for p in [model_sdc, model_lib, handoff / f"{DESIGN}.v", handoff / f"{DESIGN}.spef",
                                handoff / f"{DESIGN}_func_{corner}.sdc"] + [Path(l) for l in libs] if not p.exists()]
    if missing:
        return {"error": f"missing {missing[:4]}"}
    ports = netlist_ports(handoff / f"{DESIGN}.v")
    if not ports:
        return {"error": "no ports found in the netlist"}
    delays = port_delays(ports)
    ocv = derates(handoff / f"{DESIGN}_func_{corner}.sdc")
    (work / "views_top.v").write_text(wrapper(ports))

    flat = work / f"flat_{corner}.tcl"
    flat.write_text("\n".join([f"read_liberty {lib}" for lib in libs] + [
        f"read_verilog {handoff / f'{DESIGN}.v'}",
        f"link_design {DESIGN}",
        f"read_spef {handoff / f'{DESIGN}.spef'}",
        "set ::clock_tree_built 1",
        f"read_sdc {model_sdc}",
        "set_propagated_clock [all_clocks]"] + delays + [LOADS, REPORT.format(tag="nominal")] + ocv +
        [REPORT.format(tag="derated")]) + "\n")
    # The kit's libraries are read as well, so that the model's constraints
    # find any cell they name
    model = work / f"model_{corner}.tcl"
    model.write_text("\n".join([f"read_liberty {lib}" for lib in libs] + [
        f"read_liberty {model_lib}",
        f"read_verilog {work / 'views_top.v'}",
        "link_design views_top",
        "set ::clock_tree_built 1",
        f"read_sdc {model_sdc}",
        "set_propagated_clock [all_clocks]"] + delays + [REPORT.format(tag="nominal"),
        "set_timing_derate -early -cell_delay 0.95",
        "set_timing_derate -late  -cell_delay 1.05",
        REPORT.format(tag="derated")]) + "\n")

    result = {}
    for name, script in (("flat", flat), ("model", model)):
        code, output = run(["sta", "-no_init", "-no_splash", "-exit", str(script)], work, work / f"{name}_{corner}.log")
        if code != 0:
            return {"error": f"sta {name} exit {code}: {output[-600:]}"}
        for tag in ("nominal", "derated"):
            found = slacks(output, tag)
            if not found:
                return {"error": f"sta {name}: no {tag} slack report"}
            result[(name, tag)] = found
        found = slews(output, "nominal")
        if not found:
            return {"error": f"sta {name}: no output slew report"}
        result[(name, "slew")] = found
        if name == "flat":
            result["unread"] = {m.group(1) for m in re.finditer(r"^LOADS (\S+) 0$", output, re.M)}
            if not re.search(r"^LOADS ", output, re.M):
                return {"error": "sta flat: no load count"}
    return result


# The stand-alone SDC read with the hand-off's netlist and SPEF in sta,
# against the committed SDC read as sign-off reads it, in openroad on the
# final database with the helper sourced
def sdc_corner(mode, corner, handoff, libs_dir, odb, work):
    libs = (libs_dir / f"libs_{corner}.txt").read_text().split()
    committed = ROOT / "constraints" / f"{DESIGN}_{mode}.sdc"
    alone = handoff / f"{DESIGN}_{mode}_{corner}.sdc"
    missing = [str(p) for p in (committed, alone, odb) if not p.exists()]
    if missing:
        return {"error": f"missing {missing}"}
    text = alone.read_text()
    if re.search(r"^\s*source\s", text, re.M) or "at_mean_arrival" in text:
        return {"error": f"{alone.name} still sources a file or calls the helper"}
    head = [f"read_liberty {lib}" for lib in libs]
    sessions = {
        "committed": (["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"], head + [
            f"read_db {odb}", f"read_spef {handoff / f'{DESIGN}.spef'}", "set ::clock_tree_built 1",
            f"read_sdc {committed}"]),
        "alone": (["sta", "-no_init", "-no_splash", "-exit"], head + [
            f"read_verilog {handoff / f'{DESIGN}.v'}", f"link_design {DESIGN}",
            f"read_spef {handoff / f'{DESIGN}.spef'}", "set ::clock_tree_built 1", f"read_sdc {alone}"]),
    }
    result = {}
    for name, (tool, lines) in sessions.items():
        script = work / f"sdc_{mode}_{name}_{corner}.tcl"
        script.write_text("\n".join(lines + [
            "set_propagated_clock [all_clocks]",
            'puts "WORST [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]"',
            REPORT.format(tag="ports")]) + "\n")
        code, output = run(tool + [str(script)], work, work / f"sdc_{mode}_{name}_{corner}.log")
        worst = re.search(r"^WORST (\S+) (\S+)$", output, re.M)
        found = slacks(output, "ports")
        if code != 0 or not worst or not found:
            return {"error": f"{tool[0]} {name} exit {code}: {output[-600:]}"}
        result[name] = (float(worst.group(1)), float(worst.group(2)), found)
    return result


def compare_sdc(mode, corner, result):
    if not check(f"sdc {mode} {corner} ran", "error" not in result, result.get("error", "")):
        return None
    setup, hold, committed = result["committed"]
    setup_alone, hold_alone, alone = result["alone"]
    differ = []
    for name in sorted(set(committed) | set(alone)):
        for index in (0, 1):
            a = committed.get(name, (None, None))[index]
            b = alone.get(name, (None, None))[index]
            if (a is None) != (b is None) or (a is not None and abs(a - b) > SDC_TOLERANCE_PS):
                differ.append(f"{name} {'max' if index == 0 else 'min'} {a} against {b}")
    check(f"sdc {mode} {corner} stand-alone copy times every port as the committed SDC", not differ,
          "; ".join(differ[:6]))
    check(f"sdc {mode} {corner} same worst slacks",
          abs(setup - setup_alone) <= SDC_TOLERANCE_PS and abs(hold - hold_alone) <= SDC_TOLERANCE_PS,
          f"setup {setup} against {setup_alone}, hold {hold} against {hold_alone} ps")
    return (setup_alone, hold_alone)


def compare_corner(corner, result):
    if not check(f"timing {corner} ran", "error" not in result, result.get("error", "")):
        return None
    flat, model = result[("flat", "nominal")], result[("model", "nominal")]
    flat_ocv, model_ocv = result[("flat", "derated")], result[("model", "derated")]
    figures = {"ports": 0, "setup": 0.0, "hold": 0.0, "out_max": 0.0, "out_min": 0.0,
               "ocv_setup": 0.0, "ocv_hold": 0.0, "ocv_out": 0.0, "unread": 0, "slew": 0.0}
    unread = result["unread"]
    armed = [name for name in sorted(unread) if name in model and model[name] != (None, None)]
    check(f"timing {corner} unread inputs have no arc in the model", not armed, f"arcs on {armed[:6]}")
    outputs = {name for name in flat if name in model and re.fullmatch(r"env_.*|fe_ready|apb_pr.*|apb_pslverr|scan_out.*", name)}
    missing = sorted(set(flat) ^ set(model))
    check(f"timing {corner} same ports flat and model", not missing, f"only in one: {missing[:6]}")
    mismatch = []
    unconstrained = []
    for name in sorted(set(flat) & set(model)):
        if re.fullmatch(UNTIMED, name):
            continue
        if name in unread:
            figures["unread"] += 1
            continue
        figures["ports"] += 1
        is_output = name in outputs
        for index, key in ((0, "out_max" if is_output else "setup"), (1, "out_min" if is_output else "hold")):
            a, b = flat[name][index], model[name][index]
            if a is None and b is None:
                continue
            if a is None or b is None:
                unconstrained.append(f"{name} {key} flat {a} model {b}")
                continue
            figures[key] = max(figures[key], abs(a - b))
            if key == "out_min":
                continue
            if abs(a - b) > TOLERANCE_PS:
                mismatch.append(f"{name} {key} flat {a:.1f} model {b:.1f} ps")
            ocv = flat[name][index] - flat_ocv[name][index] if flat_ocv[name][index] is not None else None
            if ocv is None:
                continue
            if is_output:
                if index == 1:
                    continue
                derated = model_ocv[name][index]
                if derated is None or abs(flat_ocv[name][index] - derated) > TOLERANCE_PS:
                    mismatch.append(f"{name} {key} derated flat {flat_ocv[name][index]:.1f} model {derated} ps")
                figures["ocv_out"] = max(figures["ocv_out"], abs(flat_ocv[name][index] - (derated or 0)))
            else:
                figures["ocv_setup" if index == 0 else "ocv_hold"] = max(
                    figures["ocv_setup" if index == 0 else "ocv_hold"], ocv)
    slew_misses = []
    flat_slew, model_slew = result[("flat", "slew")], result[("model", "slew")]
    # Constant outputs (tie cells) have no arc in either and are left out
    for name in sorted(outputs):
        if flat[name][0] is None and model[name][0] is None:
            continue
        a, b = flat_slew.get(name), model_slew.get(name)
        if a is None or b is None:
            slew_misses.append(f"{name} slew flat {a} model {b}")
            continue
        figures["slew"] = max(figures["slew"], abs(a - b))
        if abs(a - b) > max(SLEW_FLOOR_PS, SLEW_TOLERANCE * a):
            slew_misses.append(f"{name} slew flat {a:.1f} model {b:.1f} ps")
    check(f"timing {corner} model output slew within {SLEW_TOLERANCE:.0%} or {SLEW_FLOOR_PS} ps of flat",
          not slew_misses, "; ".join(slew_misses[:6]))
    inputs = figures["ports"] - len(outputs - unread)
    check(f"timing {corner} inputs and outputs compared", inputs > 0 and len(outputs) > 0,
          f"{inputs} inputs, {len(outputs)} outputs")
    check(f"timing {corner} every port constrained in both", not unconstrained, "; ".join(unconstrained[:6]))
    check(f"timing {corner} model within {TOLERANCE_PS} ps of flat", not mismatch, "; ".join(mismatch[:6]))
    check(f"timing {corner} block OCV at the inputs within {OCV_ALLOWANCE[corner]} ps",
          max(figures["ocv_setup"], figures["ocv_hold"]) <= OCV_ALLOWANCE[corner],
          f"setup {figures['ocv_setup']:.1f} ps, hold {figures['ocv_hold']:.1f} ps")
    return figures


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--libs", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--skip-timing", action="store_true")
    arguments = parser.parse_args()
    for name in ("handoff", "libs", "work", "odb"):
        setattr(arguments, name, getattr(arguments, name).resolve())

    flow = os.environ.get("FLOW_HOME")
    if not flow or not (Path(flow) / "platforms" / "asap7").is_dir():
        print("FAIL FLOW_HOME does not name the flow, the kit's tracks can't be read")
        return 1
    platform = Path(flow) / "platforms" / "asap7"
    for name in [f"{DESIGN}.lef", f"{DESIGN}.def"]:
        if not check(f"{name} present", (arguments.handoff / name).is_file(), "run make views"):
            return 1
    check_abstract(arguments.handoff, platform)

    if arguments.skip_timing:
        print("timing skipped on request")
        failures.append("timing skipped")
    else:
        arguments.work.mkdir(parents=True, exist_ok=True)
        workers = max(1, min(arguments.threads, len(CORNERS)))
        folders = {c: arguments.work / c for c in CORNERS}
        for folder in folders.values():
            folder.mkdir(exist_ok=True)
        with ThreadPoolExecutor(max_workers=workers) as pool:
            jobs = {c: pool.submit(timing_corner, c, arguments.handoff, arguments.libs, folders[c]) for c in CORNERS}
            sdc_jobs = {(m, c): pool.submit(sdc_corner, m, c, arguments.handoff, arguments.libs, arguments.odb,
                                            folders[c]) for m in ("func", "shift") for c in CORNERS}
            results = {c: job.result() for c, job in jobs.items()}
            sdc_results = {key: job.result() for key, job in sdc_jobs.items()}
        worst = {}
        for (mode, corner), result in sdc_results.items():
            slack = compare_sdc(mode, corner, result)
            if slack:
                worst[(mode, corner)] = slack
        table = []
        for corner in CORNERS:
            figures = compare_corner(corner, results[corner])
            if figures:
                table.append((corner, figures))
        # Largest difference between model and flat in ps, by kind of check;
        # out min is the earliest output change, which the model does not hold
        print(f"figure {'corner':8} {'ports':>5} {'unread':>6} {'setup':>6} {'hold':>6} {'out max':>8} "
              f"{'out min':>8} {'OCV setup':>10} {'OCV hold':>9} {'OCV out':>8} {'out slew':>8}")
        for corner, f in table:
            print(f"figure {corner:8} {f['ports']:5d} {f['unread']:6d} {f['setup']:6.2f} {f['hold']:6.2f} "
                  f"{f['out_max']:8.2f} {f['out_min']:8.2f} {f['ocv_setup']:10.1f} {f['ocv_hold']:9.1f} "
                  f"{f['ocv_out']:8.2f} {f['slew']:8.2f}")

        for (mode, corner), (setup, hold) in sorted(worst.items()):
            print(f"figure worst slack, stand-alone SDC, {mode} {corner}: setup {setup:.1f} ps, hold {hold:.1f} ps")

    print(f"check_views: {len(passes) + len(failures)} checks, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
