#!/usr/bin/env python3
# ------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation of every chain
# ------------------------------------------------------------------------

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR   = FLOW_HOME / "platforms/asap7/lib/NLDM"
ICG_MODEL = ROOT / "tests/unit/ICGx1_ASAP7_75t_R.sv"

STD_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS   = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACRO_LIBS = [LIB_DIR / "fakeram7_256x32.lib", ROOT / "views/pm_pll_tt.lib"]

PERIOD_NS   = 10
EXTRA_BITS  = 100
TAIL_CYCLES = 16
ERROR_LINES = 12

# Statetable of the ASAP7 clock gates, which the behavioural model follows
ICG_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


class Failure(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


# ------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def net_name(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE_NAME.match(name) else "\\" + name
    return token


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", token)
    if not match:
        value = int(token)
        return [f"'{(value >> i) & 1}" for i in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if any(c in "xz?" for c in digits):
        return [f"'{digits[-1]}"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"'{(value >> i) & 1}" for i in reversed(range(width))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.module = None
        text = path.read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        del self.tokens

    def peek(self):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise Failure(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            self.take("module")
            modules += 1
            if modules > 1:
                raise Failure(f"{self.path}: more than one module, a flat netlist is expected")
            self.module = net_name(self.take())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    self.ports.append(net_name(token))
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if self.module is None:
            raise Failure(f"{self.path}: no module found")

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def statement(self):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            bits = self.range()
            while True:
                name = net_name(self.take())
                if bits is not None:
                    self.ranges[name] = bits
                if keyword != "wire":
                    self.direction[name] = keyword
                if self.take() == ";":
                    break
        elif keyword == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                raise Failure(f"{self.path}: assign of {len(right)} bits to {len(left)} bits")
            self.assigns.extend(zip(left, right))
        else:
            cell = net_name(self.take())
            if self.peek() == "#":
                raise Failure(f"{self.path}: parameterised instance of {cell} is not supported")
            name = net_name(self.take())
            pins = {}
            self.take("(")
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                if self.take() != ".":
                    raise Failure(f"{self.path}: instance {name} connects by position, not by name")
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.take(")")
            self.take(")")
            self.take(";")
            if name in self.instances:
                raise Failure(f"{self.path}: instance {name} appears twice")
            self.instances[name] = (cell, pins)

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        name = net_name(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return [f"{name}[{i}]" for i in span(msb, lsb)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in self.ranges:
            return [f"{name}[{i}]" for i in span(*self.ranges[name])]
        return [name]

    def port_bits(self, name):
        if name in self.ranges:
            return [f"{name}[{i}]" for i in span(*self.ranges[name])]
        return [name]


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


# ------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------

def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return match.group(1) if match else None


def standard_libraries(flavours):
    libraries = []
    for flavour in sorted(flavours):
        if flavour not in FLAVOURS:
            raise Failure(f"no Liberty flavour for cells ending in _{flavour}")
        for group in STD_GROUPS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise Failure(f"expected one {group} {FLAVOURS[flavour]} TT Liberty in {LIB_DIR}, found {len(found)}")
            libraries.append(found[0])
    return libraries


def liberty_cells(path, names):
    """Raw text of the named cells of a Liberty file"""
    cells = {}
    current = None
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                current = match.group(1) if match.group(1) in names else None
                if current:
                    cells[current] = []
            if current:
                cells[current].append(line)
    return {name: "".join(lines) for name, lines in cells.items()}


def check_clock_gate(name, text):
    table = re.search(r'statetable\s*\(\s*"CLK ENA SE"\s*,\s*"IQ"\s*\)\s*\{\s*\\?\s*table\s*:\s*"(.*?)"', text, re.S)
    function = re.search(r'state_function\s*:\s*"([^"]*)"', text)
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*(\w+)", text)
    if not (table and function and kind):
        raise Failure(f"Liberty of {name} lacks the clock-gate statetable, state function or type")
    rows = " ".join(table.group(1).replace("\\", " ").replace(",", " , ").split())
    if rows != ICG_TABLE or function.group(1).split() != ["CLK", "&", "IQ"] or kind.group(1) != "latch_posedge_precontrol":
        raise Failure(f"Liberty of {name} differs from the clock-gate model {ICG_MODEL.relative_to(ROOT)}")


def clocked_on(name, text):
    groups = re.findall(r'\bff\s*\(.*?clocked_on\s*:\s*"([^"]*)"', text, re.S)
    if len(groups) != 1 or groups[0].replace(" ", "") not in ("CLK", "!CLK"):
        raise Failure(f"Liberty of scan cell {name} has no single ff clocked on CLK or !CLK")
    return "neg" if groups[0].startswith("!") else "pos"


def run_tool(command, log, timeout, work):
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env={**os.environ, "TMPDIR": "/tmp"})
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-ERROR_LINES:]
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}\n    " + "\n    ".join(tail))
    return time.monotonic() - started


class Models:
    def __init__(self, netlist, work, timeout):
        used = sorted({cell for cell, _ in netlist.instances.values()})
        flavours = {flavour_of(cell) for cell in used if flavour_of(cell)}
        libraries = standard_libraries(flavours)
        macros = list(MACRO_LIBS)
        for path in libraries + macros + [ICG_MODEL]:
            if not path.is_file():
                raise Failure(f"missing file {path}")

        # Liberty of the sequential cells
        sequential = {}
        for path in libraries:
            if "_SEQ_" in path.name:
                sequential.update(liberty_cells(path, set(used)))
        self.gates = {cell for cell in used if cell in sequential and "clock_gating_integrated_cell" in sequential[cell]}
        for cell in self.gates:
            check_clock_gate(cell, sequential[cell])

        # Models from Liberty by yosys, macros as black boxes
        script = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
        script += [f"read_liberty -lib {path}" for path in macros]
        script.append("select " + " ".join(f"={cell}" for cell in used if cell not in self.gates))
        script.append("write_verilog -selected -noattr cells.v")
        script.append("write_verilog -selected -noattr -blackboxes macros.v")
        (work / "cells.ys").write_text("\n".join(script) + "\n")
        self.yosys_s = run_tool(["yosys", "-q", "-l", "yosys.log", "cells.ys"], work / "yosys_stdout.log", timeout, work)

        # A rising edge to an unknown clock level loads an unknown value, so a
        # clock gate with an unknown enable can't pass for an open one.
        cells = (work / "cells.v").read_text()
        guarded = {}

        def guard(match):
            module = cells.rfind("module ", 0, match.start())
            name = cells[module:].split(None, 2)[1].split("(")[0]
            guarded[name] = guarded.get(name, 0) + 1
            return f"{match.group(1)}{match.group(3)} <= {match.group(2)} === 1'b1 ? {match.group(4)} : 1'bx;"

        cells = re.sub(r"(always @\(posedge (\w+)\)\n\s+)(\w+) <= (\w+);", guard, cells)
        (work / "cells.v").write_text(cells)
        self.guarded = guarded

        # Clock gates other than the x1 R cell share its model
        wrappers = []
        for cell in sorted(self.gates - {"ICGx1_ASAP7_75t_R"}):
            wrappers.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                            f"  ICGx1_ASAP7_75t_R u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                            f"endmodule\n")
        (work / "gates.v").write_text("\n".join(wrappers))
        self.files = [work / "cells.v", work / "macros.v", ICG_MODEL, work / "gates.v"]

        # Ports and kinds
        self.inputs = {}
        self.outputs = {}
        self.kind = {}
        for path in (work / "cells.v", work / "macros.v"):
            self.read_ports(path.read_text())
        for cell in self.gates:
            self.inputs[cell] = {"CLK", "ENA", "SE"}
            self.outputs[cell] = {"GCLK"}
            self.kind[cell] = "gate"
        # Physical-only cells such as tap cells have no Liberty and no pins
        connected = {cell for cell, pins in netlist.instances.values() if pins}
        self.physical = [cell for cell in used if cell not in self.inputs and cell not in connected]
        for cell in self.physical:
            self.inputs[cell] = set()
            self.outputs[cell] = set()
        (work / "physical.v").write_text("".join(f"module {cell};\nendmodule\n" for cell in self.physical))
        self.files.append(work / "physical.v")
        missing = [cell for cell in used if cell not in self.inputs]
        if missing:
            raise Failure(f"no model for cell types {', '.join(missing[:ERROR_LINES])}")

        self.edge = {}
        for cell in used:
            if self.kind.get(cell) is None and {"SI", "SE", "CLK"} <= self.inputs[cell]:
                if cell not in sequential:
                    raise Failure(f"scan cell {cell} not found in the SEQ Liberty")
                self.kind[cell] = "scan"
                self.edge[cell] = clocked_on(cell, sequential[cell])
                if not self.guarded.get(cell):
                    raise Failure(f"model of scan cell {cell} has no plain clocked process to guard against unknown clocks")
        self.plain = {cell for cell in used if cell in sequential and cell not in self.gates
                      and self.kind.get(cell) != "scan" and re.search(r"\b(ff|latch)\s*\(", sequential[cell])}
        self.used = used

    def read_ports(self, text):
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
            cell, body = match.group(1), match.group(2)
            self.inputs[cell] = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))
            self.outputs[cell] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M))
            if len(self.inputs[cell]) == 1 and len(self.outputs[cell]) == 1:
                source = next(iter(self.inputs[cell]))
                target = next(iter(self.outputs[cell]))
                assigns = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*(~?\s*\w+)\s*;", body, re.M))
                if len(assigns) == len(re.findall(r"^\s*assign\b", body, re.M)) and "always" not in body:
                    signal, inverted = target, False
                    for _ in range(len(assigns) + 1):
                        if signal not in assigns:
                            break
                        signal = assigns[signal].replace(" ", "")
                        if signal.startswith("~"):
                            signal, inverted = signal[1:], not inverted
                    if signal == source:
                        self.kind[cell] = "inverter" if inverted else "buffer"


# ------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, models):
        self.parent = {}
        for left, right in netlist.assigns:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                if pin in models.inputs[cell]:
                    table = self.loads
                elif pin in models.outputs[cell]:
                    table = self.drivers
                else:
                    raise Failure(f"instance {name} of {cell} has no pin {pin}")
                if len(bits) == 1:
                    net = self.find(bits[0])
                    self.pin_net[(name, pin)] = net
                    table.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for port in netlist.ports:
            for bit in netlist.port_bits(port):
                net = self.find(bit)
                if netlist.direction.get(port) == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.port_of.setdefault(net, []).append(bit)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent.get(key, key)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("'"):
                left, right = right, left
            self.parent[left] = right


class Tracer:
    def __init__(self, netlist, models, graph):
        self.netlist = netlist
        self.models = models
        self.graph = graph
        self.cells = {name: cell for name, (cell, _) in netlist.instances.items()}
        self.roots = {}

    def net(self, instance, pin):
        return self.graph.pin_net.get((instance, pin))

    def output(self, instance):
        outputs = self.models.outputs[self.cells[instance]]
        (pin,) = outputs
        return self.net(instance, pin)

    def reach(self, net, inverted):
        """Scan inputs and scan_out bits reached through buffers and inverters"""
        found = []
        queue = [(net, inverted)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for bit in self.graph.port_of.get(net, []):
                if bit.startswith("scan_out["):
                    found.append(("port", bit, inverted))
            for instance, pin in self.graph.loads.get(net, []):
                kind = self.models.kind.get(self.cells[instance])
                if kind == "buffer":
                    queue.append((self.output(instance), inverted))
                elif kind == "inverter":
                    queue.append((self.output(instance), not inverted))
                elif kind == "scan" and pin == "SI":
                    found.append(("flop", instance, inverted))
        return found

    def root(self, net):
        """Input port behind a net through buffers, inverters and clock gates"""
        inverted = False
        path = []
        for _ in range(256):
            if net in self.roots:
                port, flip = self.roots[net]
                result = (port, inverted ^ flip)
                break
            path.append((net, inverted))
            if net is None or net.startswith("'"):
                result = (f"<constant {net[1:] if net else 'open'}>", inverted)
                break
            drivers = self.graph.drivers.get(net, [])
            if len(drivers) != 1:
                result = (f"<{len(drivers)} drivers>", inverted)
                break
            instance, pin = drivers[0]
            if instance == "port":
                result = (pin, inverted)
                break
            cell = self.cells[instance]
            kind = self.models.kind.get(cell)
            if kind == "buffer":
                net = self.net(instance, next(iter(self.models.inputs[cell])))
            elif kind == "inverter":
                net = self.net(instance, next(iter(self.models.inputs[cell])))
                inverted = not inverted
            elif kind == "gate":
                net = self.net(instance, "CLK")
            else:
                result = (f"<{cell} {instance}>", inverted)
                break
        else:
            result = ("<too deep>", inverted)
        for node, flip in path:
            self.roots[node] = (result[0], result[1] ^ flip)
        return result


def trace_chains(netlist, models, chains, domains):
    graph = Graph(netlist, models)
    tracer = Tracer(netlist, models, graph)
    scan = sorted(name for name, cell in tracer.cells.items() if models.kind.get(cell) == "scan")
    plain = sorted(name for name, cell in tracer.cells.items() if cell in models.plain)
    errors = []
    traced = {}
    owner = {}

    for index in range(chains):
        start = f"scan_in[{index}]"
        flops = []
        inverted = False
        found = tracer.reach(graph.find(start), False)
        source = start
        while True:
            if len(found) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4]) or "nothing"
                errors.append(f"chain {index}: {source} feeds {len(found)} scan inputs or scan outputs ({what})")
                break
            kind, name, inverted = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    errors.append(f"chain {index}: ends at {name}, not at scan_out[{index}]")
                    break
                traced[index] = (flops, inverted)
                break
            if name in owner:
                errors.append(f"chain {index}: reaches {name} a second time (already in chain {owner[name]})")
                break
            owner[name] = index
            flops.append(name)
            outputs = models.outputs[tracer.cells[name]]
            if outputs not in ({"QN"}, {"Q"}):
                raise Failure(f"scan cell {tracer.cells[name]} has outputs {sorted(outputs)}, not QN or Q")
            flip = outputs == {"QN"}
            found = tracer.reach(tracer.output(name), inverted ^ flip)
            source = name

    # Scan flops outside every chain
    orphans = [name for name in scan if name not in owner]
    if orphans:
        errors.append(f"{len(orphans)} of {len(scan)} scan flops are on no chain, e.g. " + ", ".join(orphans[:4]))

    # Clock domain and scan enable of each flop
    latency = {}
    for index, (flops, inverted) in traced.items():
        time_now = 0.1
        for name in flops:
            port, clock_inverted = tracer.root(tracer.net(name, "CLK"))
            if port != domains[index]:
                errors.append(f"chain {index}: {name} is clocked from {port}, not from {domains[index]}")
            enable, enable_inverted = tracer.root(tracer.net(name, "SE"))
            if enable != "scan_en" or enable_inverted:
                source = f"inverted {enable}" if enable_inverted else enable
                errors.append(f"chain {index}: SE of {name} is driven from {source}, not from scan_en")
            rising = (models.edge[tracer.cells[name]] == "pos") != clock_inverted
            time_now = next_edge(time_now, rising)
        # scan_out is sampled 0.4 of a period into each cycle
        latency[index] = (int(time_now - 0.4) + 1 if flops else 0, inverted)
    return traced, latency, errors, len(scan), plain


def next_edge(time_now, rising):
    """Rising edges at k + 0.5, falling edges at k + 1"""
    if rising:
        return int(time_now - 0.5) + 1.5 if time_now >= 0.5 else 0.5
    return float(int(time_now) + 1)


# ------------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------------

def read_report(path):
    lines = path.read_text().splitlines()
    if not lines:
        raise Failure(f"{path}: empty")
    header = re.match(r"chains (\d+), scan flops (\d+), excluded flops (\d+)$", lines[0])
    if not header:
        raise Failure(f"{path}:1: unparsed header '{lines[0]}'")
    chains = {}
    excluded = []
    current = None
    for number, line in enumerate(lines[1:], 2):
        chain = re.match(r"chain (\d+)  scan_in\[(\d+)\] -> scan_out\[(\d+)\]  (\w+)  (\d+) flops$", line)
        if number == 2 and line.startswith("every scan flop takes SI from"):
            continue
        if chain:
            index = int(chain.group(1))
            if chain.group(2) != chain.group(1) or chain.group(3) != chain.group(1) or index in chains:
                raise Failure(f"{path}:{number}: chain line '{line}' does not match its ports or repeats")
            current = chains[index] = {"clock": chain.group(4), "count": int(chain.group(5)), "flops": []}
        elif line == "excluded reset synchronizer flops":
            current = {"flops": excluded}
        elif line.startswith("  ") and current is not None and line.strip():
            current["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["count"]:
            raise Failure(f"{path}: chain {index} lists {len(chain['flops'])} flops but states {chain['count']}")
    if len(excluded) != int(header.group(3)):
        raise Failure(f"{path}: {len(excluded)} excluded flops listed but {header.group(3)} stated")
    return int(header.group(1)), int(header.group(2)), chains, excluded


def compare_report(path, traced, scan_count, plain, chains, domains):
    count, flops, listed, excluded = read_report(path)
    errors = []
    plain = sorted(name.replace("\\", "") for name in plain)
    if plain != sorted(excluded):
        errors.append(f"report: excluded flops {len(excluded)}, netlist has {len(plain)} flops without scan "
                      f"({', '.join(sorted(set(plain) ^ set(excluded))[:4])})")
    if count != chains or sorted(listed) != list(range(chains)):
        errors.append(f"report: {count} chains ({sorted(listed)}), netlist needs {chains}")
    if flops != scan_count:
        errors.append(f"report: {flops} scan flops, netlist has {scan_count}")
    for index in range(chains):
        if index not in listed or index not in traced:
            continue
        names = [name.replace("\\", "") for name in traced[index][0]]
        if listed[index]["clock"] != domains[index]:
            errors.append(f"report: chain {index} on {listed[index]['clock']}, expected {domains[index]}")
        if names != listed[index]["flops"]:
            where = next((i for i, pair in enumerate(zip(names, listed[index]["flops"])) if pair[0] != pair[1]),
                         min(len(names), len(listed[index]["flops"])))
            errors.append(f"report: chain {index} has {len(listed[index]['flops'])} flops in the report and "
                          f"{len(names)} in the netlist, first difference at position {where}")
    return errors


# ------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------

DRIVEN = {"clk": "clock", "pclk": "clock", "rst_n": "1'b1", "presetn": "1'b1", "scan_en": "1'b1", "test_mode": "1'b1"}


def testbench(netlist, chains, cycles, reset):
    for port in list(DRIVEN) + ["scan_in", "scan_out"]:
        if port not in netlist.direction:
            raise Failure(f"netlist has no port {port}")
    for port in ("scan_in", "scan_out"):
        bits = netlist.port_bits(port)
        if len(bits) != chains or set(bits) != {f"{port}[{i}]" for i in range(chains)}:
            raise Failure(f"port {port} has {len(bits)} bits, the interface has {chains}")
    connections = []
    for port in netlist.ports:
        width = len(netlist.port_bits(port))
        if port in DRIVEN:
            connections.append(f"    .{port}({'clock' if DRIVEN[port] == 'clock' else port})")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif netlist.direction[port] == "input":
            connections.append(f"    .{port}({width}'b0)")
        else:
            connections.append(f"    .{port}()")

    levels = {**DRIVEN, "rst_n": reset, "presetn": reset}
    controls = "\n".join(f"  reg {port} = {value};" for port, value in levels.items() if value != "clock")
    ports = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
{controls}
  reg  [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  reg  [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  {netlist.module} dut (
{ports}
  );

  initial begin
    $readmemb("pattern.txt", pattern);
    log = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1 scan_in = pattern[cycle];
      #3 $fdisplay(log, "%b", scan_out);
      #1 clock = 1'b1;
      #{PERIOD_NS // 2} clock = 1'b0;
    end
    $fdisplay(log, "done");
    $fclose(log);
    $finish;
  end
endmodule
"""


# ------------------------------------------------------------------------
# Checks of the shifted data
# ------------------------------------------------------------------------

def match_at(observed, pattern, offset, inverted, length):
    for cycle in range(length):
        want = pattern[cycle] ^ inverted
        if observed[cycle + offset] != str(want):
            return cycle
    return None


def judge(index, observed, pattern, bits, expected):
    if expected is None:
        message = f"chain {index}: not traced, so no length to check"
    else:
        length, inverted = expected
        polarity = "inverting" if inverted else "non-inverting"
        miss = match_at(observed, pattern, length, inverted, bits)
        if miss is None:
            return None
        message = (f"chain {index}: pattern bit {miss} not back at scan_out[{index}] after {length} cycles "
                   f"({polarity}), got {observed[miss + length]} in cycle {miss + length}")
    for offset in range(len(observed) - bits + 1):
        for flip in (0, 1):
            if match_at(observed, pattern, offset, flip, bits) is None:
                return message + f"; the pattern returns after {offset} cycles, {'inverting' if flip else 'non-inverting'}"
    unknown = sum(1 for value in observed if value not in "01")
    return message + f"; it returns at no offset ({unknown} of {len(observed)} samples unknown)"


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a gate-level netlist")
    parser.add_argument("netlist", type=Path, help="gate-level Verilog, or an OpenROAD database to write it from")
    parser.add_argument("--report", type=Path, help="chain report of scan_stitch.tcl to compare with")
    parser.add_argument("--work", type=Path, help="work folder, build/scan_shift/NETLIST if not given")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--pclk-chains", default="15", help="comma-separated chains of the pclk domain")
    parser.add_argument("--resets", choices=["released", "held"], default="released",
                        help="level of rst_n and presetn during the shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.monotonic()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found on PATH")
    if not args.netlist.is_file():
        raise Failure(f"netlist {args.netlist} not found")
    if args.netlist.suffix == ".odb" and shutil.which("openroad") is None:
        raise Failure("openroad not found on PATH")
    if args.report is not None and not args.report.is_file():
        raise Failure(f"chain report {args.report} not found")
    pclk = {int(text) for text in args.pclk_chains.split(",") if text}
    domains = {index: "pclk" if index in pclk else "clk" for index in range(args.chains)}
    work = args.work or ROOT / "build/scan_shift" / args.netlist.name.split(".")[0]
    work.mkdir(parents=True, exist_ok=True)
    work = work.resolve()
    for stale in ("scan_out.txt", "pattern.txt", "sim.vvp"):
        (work / stale).unlink(missing_ok=True)
    say(f"netlist {args.netlist}, work folder {work}")

    # Netlist of a database
    if args.netlist.suffix == ".odb":
        written = work / (args.netlist.stem + ".v")
        written.unlink(missing_ok=True)
        (work / "netlist.tcl").write_text(f"read_db {args.netlist.resolve()}\nwrite_verilog {written}\n")
        run_tool(["openroad", "-no_init", "-exit", "-threads", "1", "netlist.tcl"], work / "openroad.log",
                 args.timeout, work)
        if not written.is_file():
            raise Failure(f"openroad wrote no {written}, see {work / 'openroad.log'}")
        args.netlist = written

    # Structure
    netlist = Netlist(args.netlist)
    say(f"read {len(netlist.instances)} instances of module {netlist.module}")
    models = Models(netlist, work, args.timeout)
    say(f"models of {len(models.used)} cell types, {len(models.gates)} clock gate types, physical-only "
        f"{' '.join(models.physical) or 'none'}, yosys {models.yosys_s:.1f} s")
    traced, latency, errors, scan_count, plain = trace_chains(netlist, models, args.chains, domains)
    if args.report is not None:
        errors += compare_report(args.report, traced, scan_count, plain, args.chains, domains)
    for index in range(args.chains):
        if index in traced:
            length, inverted = latency[index]
            say(f"chain {index:2}  {domains[index]:4}  {len(traced[index][0]):4} flops  shift {length:4} cycles  "
                f"{'inverting' if inverted else 'non-inverting'}")
    if not traced:
        raise Failure("no chain could be traced, nothing to simulate\n  " + "\n  ".join(errors[:ERROR_LINES]))

    # Stimulus
    longest = max(length for length, _ in latency.values())
    bits = longest + EXTRA_BITS
    cycles = bits + longest + TAIL_CYCLES
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) if cycle < bits else 0 for cycle in range(cycles)]
                for _ in range(args.chains)]
    words = ["".join(str(patterns[index][cycle]) for index in reversed(range(args.chains))) for cycle in range(cycles)]
    (work / "pattern.txt").write_text("\n".join(words) + "\n")
    reset = "1'b0" if args.resets == "held" else "1'b1"
    (work / "scan_shift_tb.v").write_text(testbench(netlist, args.chains, cycles, reset))

    # Simulation
    sources = [str(path) for path in models.files] + [str(args.netlist.resolve()), "scan_shift_tb.v"]
    compile_s = run_tool(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "sim.vvp"] + sources,
                         work / "iverilog.log", args.timeout, work)
    simulate_s = run_tool(["vvp", "-n", "sim.vvp"], work / "vvp.log", args.timeout, work)
    say(f"{bits} pattern bits, {cycles} cycles of {PERIOD_NS} ns, resets {args.resets}, "
        f"iverilog {compile_s:.1f} s, vvp {simulate_s:.1f} s")
    for log in ("iverilog.log", "vvp.log"):
        lines = [line for line in (work / log).read_text(errors="replace").splitlines()
                 if re.search(r"warning|error|sorry", line, re.I)]
        if lines:
            raise Failure(f"{log} reports {len(lines)} problems:\n    " + "\n    ".join(lines[:ERROR_LINES]))
    output = work / "scan_out.txt"
    if not output.is_file():
        raise Failure(f"simulation wrote no {output}")
    lines = output.read_text().split()
    if len(lines) != cycles + 1 or lines[-1] != "done":
        raise Failure(f"{output} holds {len(lines)} lines, not {cycles} samples and 'done'")
    if any(len(line) != args.chains for line in lines[:-1]):
        raise Failure(f"{output} has lines of the wrong width")
    for index in range(args.chains):
        observed = [line[args.chains - 1 - index] for line in lines[:-1]]
        problem = judge(index, observed, patterns[index], bits, latency.get(index))
        if problem:
            errors.append(problem)

    elapsed = time.monotonic() - started
    if errors:
        for error in errors:
            print(f"  {error}")
        raise Failure(f"{len(errors)} errors, {len(traced)} of {args.chains} chains traced, {elapsed:.0f} s")
    say(f"PASS: {args.chains} chains, {scan_count} scan flops, every scan_out returns its pattern after "
        f"its chain's length, {elapsed:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        say(f"FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        say(f"FAIL: internal error {type(error).__name__}: {error}")
        sys.exit(1)
