#!/usr/bin/env python3
# ------------------------------------------------------------------------
# env_floor_plan.py  Functional patch of the envelope floor ECO
# ------------------------------------------------------------------------
"""Find what the envelope floor changes, and write the patch of the database.

Reads release 1.0's synthesised netlist (OLD) and the patched copy's, made
with the same settings (NEW). Both are flat netlists of kit cells in which
flip-flops keep their register names; gate and net names differ. Each
register, output port, macro input and clock-gate enable of NEW is paired
with its namesake in OLD, and the two next-state functions are simulated
over the same random values of every register, input port and macro
output (bit-parallel, PATTERNS patterns). A point whose values differ has
changed; a register without a namesake is new.

The patch copies NEW's fan-in cone of every changed or new point, cut at
registers, ports, macros and clock gates, and names each cut by the object
that drives it, so that the database script can find it there. Agreement
of the simulation is taken as no change for the choice of cones; whether
the patched database equals NEW is proved afterwards by the sign-off's
equivalence check, not here.

    env_floor_plan.py --old OLD.v --new NEW.v --libdir DIR --plan PLAN.json
                      --tcl PLAN.tcl --db-nets NAMES [--skip REGISTER] [--patterns N]

--skip leaves the cone of one changed register out of the patch: a bad
input for the sign-off's equivalence check. The report goes to stdout.
"""

import argparse
import glob
import gzip
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram|pm_pll)")
FLOP = re.compile(r"^(DFF|SDF)")
TIE = {"TIEHIx1_ASAP7_75t_L": ("H", 1), "TIELOx1_ASAP7_75t_L": ("L", 0)}


def fail(message):
    sys.exit(f"env_floor_plan.py: FAIL {message}")


# ------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------

def split_expression(text):
    """Net names of a connection: one net, or a concatenation, MSB first."""
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unread concatenation {text[:80]}")
        text = text[1:-1]
    names = []
    position = 0
    while position < len(text):
        char = text[position]
        if char in " ,\t":
            position += 1
            continue
        if char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            names.append(text[position + 1:end])
            position = end
            continue
        end = position
        while end < len(text) and text[end] not in " ,\t":
            end += 1
        token = text[position:end]
        if "'" in token:
            fail(f"constant {token} in a connection is not read")
        names.append(token)
        position = end
    return names


def read_netlist(path):
    """Ports (name -> direction, bit-blasted) and cells (name -> master, pins)."""
    ports = {}
    cells = {}
    current = None
    instance_start = re.compile(r"^  (\S+)\s+(\\\S+|\S+)\s*\($")
    pin_line = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    port_line = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);")
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if current is not None:
                if line.strip() == ");":
                    current = None
                    continue
                match = pin_line.match(line)
                if not match:
                    fail(f"{path}: unread line in cell {current}: {line.strip()[:80]}")
                bits = split_expression(match.group(2))
                cells[current]["pins"][match.group(1)] = bits
                continue
            match = port_line.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if direction == "inout":
                    fail(f"{path}: inout port {name}")
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = instance_start.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                master, name = match.groups()
                name = name[1:] if name.startswith("\\") else name
                cells[name] = {"master": master, "pins": {}}
                current = name
                continue
            if line.lstrip().startswith("assign "):
                fail(f"{path}: assign statements are not read")
    if not cells:
        fail(f"{path}: no cells")
    return ports, cells


def register_name(instance):
    """A flip-flop's register: its instance name without Yosys's cell suffix."""
    return instance.split("$", 1)[0]


# ------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------

def read_functions(libdir, masters):
    """Output pins and their functions, and input pins, of the masters used."""
    wanted = set(masters)
    found = {}
    paths = sorted(glob.glob(f"{libdir}/*_TT_*.lib*"))
    if not paths:
        fail(f"no typical libraries in {libdir}")
    cell_line = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    pin_line = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            cell = None
            pin = None
            for line in handle:
                match = cell_line.match(line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    if cell:
                        found.setdefault(cell, {"outputs": {}, "inputs": []})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_line.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if pin is None:
                    continue
                stripped = line.strip()
                if stripped.startswith("direction"):
                    if "input" in stripped and pin not in found[cell]["inputs"]:
                        found[cell]["inputs"].append(pin)
                elif stripped.startswith("function"):
                    function = stripped.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
                    found[cell]["outputs"][pin] = function
    missing = [m for m in wanted if m not in found]
    if missing:
        fail(f"no Liberty function for {sorted(missing)[:10]}")
    return found


def compile_function(text):
    """A Liberty function as a Python function of a pin dict and a mask."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^']|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        left = parse_xor()
        while peek() == "+":
            take()
            left = ("|", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("^", left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            left = ("&", left, parse_unary())
        return left

    def parse_unary():
        token = take()
        if token == "!":
            node = ("~", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"unread function {text}")
        while peek() == "'":
            take()
            node = ("~", node)
        return node

    tree = parse_or()
    if peek() is not None:
        fail(f"unread function {text}")

    def evaluate(node, pins, mask):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "~":
            return evaluate(node[1], pins, mask) ^ mask
        left = evaluate(node[1], pins, mask)
        right = evaluate(node[2], pins, mask)
        if kind == "&":
            return left & right
        if kind == "|":
            return left | right
        return left ^ right

    return lambda pins, mask: evaluate(tree, pins, mask)


# ------------------------------------------------------------------------
# One netlist as drivers, cuts and sinks
# ------------------------------------------------------------------------

class Design:
    """Drivers of every net, the cut sources and the compared points."""

    def __init__(self, label, ports, cells, functions):
        self.label = label
        self.ports = ports
        self.cells = cells
        self.driver = {}      # net -> ("cell", name, pin) or ("cut", key)
        self.sinks = {}       # key -> net
        self.flops = {}       # register -> instance
        self.clock_of = {}    # register -> clock net
        for name, direction in ports.items():
            if direction == "input":
                self.drive(name, ("cut", ("port", name)))
            else:
                self.sinks[("port", name)] = name
        for name, cell in cells.items():
            master = cell["master"]
            pins = cell["pins"]
            if FLOP.match(master):
                register = register_name(name)
                if register in self.flops:
                    fail(f"{label}: two flops of register {register}")
                self.flops[register] = name
                self.drive(single(pins, "QN", name), ("cut", ("reg", register)))
                self.sinks[("reg", register)] = single(pins, "D", name)
                self.clock_of[register] = single(pins, "CLK", name)
                if "SI" in pins:
                    fail(f"{label}: scan flop {name} in a synthesised netlist")
                # Asynchronous set and reset are compared as macro inputs are
                for pin in ("RESETN", "SETN"):
                    if pin in pins:
                        self.sinks[("macro", name, pin)] = single(pins, pin, name)
            elif master.startswith("ICG"):
                self.drive(single(pins, "GCLK", name), ("cut", ("gate", name)))
                self.sinks[("gate", name)] = single(pins, "ENA", name)
            elif SEQUENTIAL.match(master):
                info = functions.get(master)
                for pin, bits in pins.items():
                    width = len(bits)
                    for index, net in enumerate(bits):
                        bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                        if info is not None and pin in info["outputs"] or pin in ("rd_out", "lock", "rf_out"):
                            self.drive(net, ("cut", ("macro", name, bit)))
                        else:
                            self.sinks[("macro", name, bit)] = net
            elif master in TIE:
                pin, value = TIE[master]
                self.drive(single(pins, pin, name), ("tie", value, name))
            else:
                info = functions[master]
                for pin in info["outputs"]:
                    if pin in pins:
                        self.drive(single(pins, pin, name), ("cell", name, pin))

    def drive(self, net, source):
        if net in self.driver:
            fail(f"{self.label}: net {net} has two drivers")
        self.driver[net] = source


def single(pins, pin, cell):
    bits = pins.get(pin)
    if bits is None or len(bits) != 1:
        fail(f"cell {cell} has no single net on pin {pin}")
    return bits[0]


class Simulator:
    """Bit-parallel values of a design's nets over shared cut values."""

    def __init__(self, design, functions, compiled, cut_values, mask, register_value):
        self.design = design
        self.functions = functions
        self.compiled = compiled
        self.cut_values = cut_values
        self.mask = mask
        self.register_value = register_value
        self.values = {}

    def cut(self, key):
        if key[0] == "reg":
            return self.register_value(self.design.label, key[1])
        if key not in self.cut_values:
            self.cut_values[key] = random.getrandbits(self.mask.bit_length())
        return self.cut_values[key]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.design.driver.get(current)
            if source is None:
                fail(f"{self.design.label}: net {current} has no driver")
            if source[0] == "cut":
                key = source[1]
                value = self.cut(key)
                # A flip-flop drives QN: the complement of its state
                self.values[current] = value ^ self.mask if key[0] == "reg" else value
                stack.pop()
                continue
            if source[0] == "tie":
                self.values[current] = self.mask if source[1] else 0
                stack.pop()
                continue
            _, name, pin = source
            cell = self.design.cells[name]
            inputs = {}
            pending = []
            for input_pin in self.functions[cell["master"]]["inputs"]:
                input_net = single(cell["pins"], input_pin, name)
                if input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    pending.append(input_net)
            if pending:
                if len(stack) > 200000:
                    fail(f"{self.design.label}: combinational loop near {name}")
                stack.extend(pending)
                continue
            function = self.compiled[(cell["master"], pin)]
            self.values[current] = function(inputs, self.mask)
            stack.pop()
        return self.values[net]


# ------------------------------------------------------------------------
# Pairing of registers
# ------------------------------------------------------------------------

def pair_registers(old, new, functions, compiled, patterns):
    """Registers of the two netlists that hold the same state.

    Registers of one name in both are paired. The others (Yosys's numbered
    flops, and flops that one synthesis found constant) are paired by
    function: they start in one class, and each round splits the classes by
    the values of the members' next state, with the pairs sharing values
    and a class whose next state is constant taking that constant, until
    no class splits. A class of one old and one new register is a pair;
    a larger one is paired in name order. A register left alone in a
    constant class holds that constant after the first clock.
    """
    pairs = [(r, r) for r in sorted(old.flops) if r in new.flops]
    paired_old = {o for o, _ in pairs}
    paired_new = {n for _, n in pairs}
    loose = [("old", r) for r in sorted(old.flops) if r not in paired_old]
    loose += [("new", r) for r in sorted(new.flops) if r not in paired_new]
    mask = (1 << patterns) - 1
    classes = {item: 0 for item in loose}
    constant_of = {}
    for _ in range(200):
        class_values = {}
        for item in loose:
            label = classes[item]
            if label not in class_values:
                if label in constant_of:
                    class_values[label] = mask if constant_of[label] else 0
                else:
                    class_values[label] = random.getrandbits(patterns)
        pair_values = {}

        def register_value(label, register):
            item = (label, register)
            if item in classes:
                return class_values[classes[item]]
            if register not in pair_values:
                pair_values[register] = random.getrandbits(patterns)
            return pair_values[register]

        cut_values = {}
        simulators = {
            "old": Simulator(old, functions, compiled, cut_values, mask, register_value),
            "new": Simulator(new, functions, compiled, cut_values, mask, register_value),
        }
        signatures = {}
        for item in loose:
            label, register = item
            design = old if label == "old" else new
            signatures[item] = simulators[label].net(design.sinks[("reg", register)])
        refined = {}
        new_constant = {}
        for item in loose:
            key = (classes[item], signatures[item])
            if key not in refined:
                refined[key] = len(refined)
                if signatures[item] in (0, mask):
                    new_constant[refined[key]] = 1 if signatures[item] else 0
            classes[item] = refined[key]
        stable = len(refined) == len(set(class_values)) and new_constant == constant_of
        constant_of = new_constant
        if stable:
            break
    else:
        fail("the pairing of registers did not settle in 200 rounds")

    members = {}
    for item in loose:
        members.setdefault(classes[item], []).append(item)
    renamed = []
    constants = {}
    for label, items in members.items():
        olds = sorted(r for side, r in items if side == "old")
        news = sorted(r for side, r in items if side == "new")
        for o, n in zip(olds, news):
            pairs.append((o, n))
            renamed.append((o, n))
        if label in constant_of:
            for r in olds[len(news):]:
                constants[("old", r)] = constant_of[label]
            for r in news[len(olds):]:
                constants[("new", r)] = constant_of[label]
    return pairs, constants, renamed


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

def tcl_reference(ref):
    """A cut or net reference as a Tcl list."""
    kind = ref["kind"]
    if kind == "net":
        return f"{{net {{{ref['name']}}}}}"
    if kind in ("register", "new_register"):
        return f"{{{kind} {{{ref['register']}}}}}"
    if kind == "port":
        return f"{{port {{{ref['name']}}}}}"
    if kind == "macro":
        return f"{{macro {{{ref['inst']}}} {{{ref['pin']}}}}}"
    if kind == "existing":
        return f"{{existing {{{ref['name']}}}}}"
    return f"{{gate {{{ref['inst']}}}}}"


def write_tcl(path, plan):
    """The plan as Tcl lists for the database script."""
    lines = ["# Generated by scripts/env_floor_plan.py from the two synthesised netlists; do not edit.", ""]
    lines.append("set env_floor_cells {")
    for cell in plan["cells"]:
        pins = " ".join(f"{pin} {tcl_reference(ref)}" for pin, ref in sorted(cell["pins"].items()))
        lines.append(f"  {{{cell['name']} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set env_floor_flops {")
    for flop in plan["flops"]:
        clock = f"{{{flop['clock']['kind']} {{{flop['clock']['name']}}}}}"
        lines.append(f"  {{{{{flop['register']}}} {{{flop['instance']}}} {flop['master']} "
                     f"{tcl_reference(flop['D'])} {clock}}}")
    lines.append("}")
    lines.append("set env_floor_sinks {")
    for sink in plan["sinks"]:
        if sink["kind"] == "reg":
            target = f"reg {{{sink['register']}}}"
        elif sink["kind"] == "port":
            target = f"port {{{sink['name']}}}"
        elif sink["kind"] == "macro":
            target = f"macro {{{sink['inst']}}} {{{sink['pin']}}}"
        else:
            target = f"gate {{{sink['inst']}}}"
        lines.append(f"  {{{{{target}}} {tcl_reference(sink['net'])}}}")
    lines.append("}")
    names = [c["name"] for c in plan["cells"]]
    names += [f["register"] for f in plan["flops"]] + [f["instance"] for f in plan["flops"]]
    for cut in plan["cuts"]:
        names += [value for key, value in json.loads(cut).items() if key != "kind"]
    for name in names:
        if any(char in name for char in "{} \t") or name.endswith("\\"):
            fail(f"a name with a brace or space, or ending in a backslash, cannot go into the Tcl plan: {name[:80]}")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--libdir", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--skip", default="")
    parser.add_argument("--patterns", type=int, default=1 << 14)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--refine-patterns", type=int, default=1024)
    parser.add_argument("--db-nets", required=True)
    args = parser.parse_args()
    random.seed(args.seed)

    old_ports, old_cells = read_netlist(args.old)
    new_ports, new_cells = read_netlist(args.new)
    if old_ports != new_ports:
        fail("the two netlists have different ports")
    masters = {c["master"] for c in list(old_cells.values()) + list(new_cells.values())}
    combinational = {m for m in masters if not SEQUENTIAL.match(m) and m not in TIE}
    functions = read_functions(args.libdir, combinational | {m for m in masters if m.startswith("ICG")})
    compiled = {}
    for master in combinational:
        for pin, text in functions[master]["outputs"].items():
            compiled[(master, pin)] = compile_function(text)

    old = Design("old", old_ports, old_cells, functions)
    new = Design("new", new_ports, new_cells, functions)
    pairs, constants, renamed = pair_registers(old, new, functions, compiled, args.refine_patterns)
    old_to_new = dict(pairs)
    new_to_old = {n: o for o, n in pairs}

    # The comparison: a pair shares one random value, a register that the
    # pairing found constant takes its constant, any other its own value.
    mask = (1 << args.patterns) - 1
    cut_values = {}
    register_values = {}

    def register_value(label, register):
        side = (label, register)
        if side in constants:
            return mask if constants[side] else 0
        if label == "new" and register in new_to_old:
            side = ("old", new_to_old[register])
        if side not in register_values:
            register_values[side] = random.getrandbits(args.patterns)
        return register_values[side]

    old_sim = Simulator(old, functions, compiled, cut_values, mask, register_value)
    new_sim = Simulator(new, functions, compiled, cut_values, mask, register_value)

    changed = []
    added = []
    for key in sorted(new.sinks):
        if key[0] == "reg":
            old_key = ("reg", new_to_old[key[1]]) if key[1] in new_to_old else None
        else:
            old_key = key if key in old.sinks else None
        if old_key is None:
            if key[0] != "reg":
                fail(f"new point {key} that is not a register")
            if ("new", key[1]) in constants:
                fail(f"new register {key[1]} is constant")
            added.append(key)
            continue
        if new_sim.net(new.sinks[key]) != old_sim.net(old.sinks[old_key]):
            changed.append(old_key)
    # An old register without a partner stays in the database: it is
    # constant, or what reads it agrees with the new netlist for random
    # values of it (release 1.0's synthesis kept the low half of a compare
    # whose result the copy's found constant).
    removed = []
    for key in sorted(old.sinks):
        if key[0] == "reg":
            if key[1] not in old_to_new:
                removed.append(key)
        elif key not in new.sinks:
            fail(f"point {key} of the old netlist is missing from the new one")

    for old_register, new_register in pairs:
        old_source = old.driver.get(old.clock_of[old_register])
        new_source = new.driver.get(new.clock_of[new_register])
        if old_source != new_source:
            fail(f"register {old_register} changes its clock: {old_source} to {new_source}")

    if args.skip:
        skipped = [key for key in changed if key == ("reg", args.skip)]
        if not skipped:
            fail(f"--skip {args.skip}: not a changed register")
        changed = [key for key in changed if key != ("reg", args.skip)]

    # Nets of the old netlist that the database still has, by their values.
    # A cone net with the same values over all patterns is taken from the
    # database instead of copied. Nets whose values are almost all equal
    # (fewer than 64 patterns of the other value) are always copied, since
    # random patterns cannot tell such functions apart.
    with open(args.db_nets, encoding="utf-8") as handle:
        database_nets = {line.strip() for line in handle if line.strip()}
    rare = 64
    reusable = {}
    for net, value in old_sim.values.items():
        source = old.driver.get(net)
        if source is None or source[0] != "cell":
            continue
        ones = bin(value).count("1")
        if ones < rare or ones > args.patterns - rare:
            continue
        for name in (net, net.replace("[", "\\[").replace("]", "\\]")):
            if name in database_nets:
                reusable.setdefault(value, name)
                break

    # Fan-in cones in NEW of the changed and new points
    def new_key(old_key):
        return ("reg", old_to_new[old_key[1]]) if old_key[0] == "reg" else old_key

    roots = [new_key(key) for key in changed] + added
    cone_cells = []
    seen_cells = set()
    cuts = {}
    reused = {}
    inverted = {}
    taken = set()
    stack = [new.sinks[key] for key in roots]
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        source = new.driver.get(net)
        if source is None:
            fail(f"new: net {net} has no driver")
        if source[0] == "cut":
            cuts[net] = source[1]
            continue
        # Each net of the database serves one cone net at most: the copies
        # of a fan-out tree all carry one value, and taking them all from
        # one net would hang the whole fan-out on it.
        value = new_sim.net(net)
        if value in reusable and reusable[value] not in taken:
            reused[net] = reusable[value]
            taken.add(reusable[value])
            continue
        if value ^ mask in reusable and reusable[value ^ mask] not in taken:
            inverted[net] = reusable[value ^ mask]
            taken.add(reusable[value ^ mask])
            continue
        name = source[1]
        if name in seen_cells:
            continue
        seen_cells.add(name)
        cone_cells.append(name)
        if source[0] == "tie":
            continue
        cell = new.cells[name]
        for pin in functions[cell["master"]]["inputs"]:
            stack.append(single(cell["pins"], pin, name))

    # Cut nets are named by what drives them; cone nets get new names.
    net_names = {}
    references = {}
    for net, key in sorted(cuts.items()):
        if key[0] == "reg" and key[1] in new_to_old:
            references[net] = {"kind": "register", "register": new_to_old[key[1]]}
        elif key[0] == "reg" and ("new", key[1]) in constants:
            fail(f"a cone reads register {key[1]}, which the pairing found constant")
        elif key[0] == "reg":
            references[net] = {"kind": "new_register", "register": key[1]}
        elif key[0] == "port":
            references[net] = {"kind": "port", "name": key[1]}
        elif key[0] == "macro":
            references[net] = {"kind": "macro", "inst": key[1], "pin": key[2]}
        else:
            references[net] = {"kind": "gate", "inst": key[1]}
    for net, name in sorted(reused.items()):
        references[net] = {"kind": "existing", "name": name}
    counter = 0

    def reference(net):
        nonlocal counter
        if net in references:
            return references[net]
        if net not in net_names:
            net_names[net] = f"env_floor_net_{counter}"
            counter += 1
        return {"kind": "net", "name": net_names[net]}

    cells_out = []
    for index, name in enumerate(cone_cells):
        cell = new.cells[name]
        pins = {pin: reference(single(cell["pins"], pin, name)) for pin in cell["pins"]}
        cells_out.append({"name": f"env_floor_cell_{index}", "source": name, "master": cell["master"], "pins": pins})
    # A cone net whose complement the database has is an inverter of it
    for net, existing in sorted(inverted.items()):
        pins = {"A": {"kind": "existing", "name": existing}, "Y": reference(net)}
        cells_out.append({"name": f"env_floor_cell_{len(cells_out)}", "source": "inverter of a reused net",
                          "master": "INVx1_ASAP7_75t_R", "pins": pins})

    flops_out = []
    for key in added:
        register = key[1]
        instance = new.flops[register]
        cell = new.cells[instance]
        clock_source = new.driver.get(new.clock_of[register])
        if clock_source is None or clock_source[0] != "cut" or clock_source[1][0] not in ("gate", "port"):
            fail(f"new register {register} has a clock that is not a gate or a port: {clock_source}")
        flops_out.append({
            "register": register,
            "instance": instance,
            "master": cell["master"],
            "D": reference(new.sinks[key]),
            "clock": {"kind": clock_source[1][0], "name": clock_source[1][1]},
        })

    sinks_out = []
    for key in changed:
        entry = {"kind": key[0], "net": reference(new.sinks[new_key(key)])}
        if key[0] == "reg":
            entry["register"] = key[1]
        elif key[0] == "port":
            entry["name"] = key[1]
        elif key[0] == "macro":
            entry["inst"], entry["pin"] = key[1], key[2]
        else:
            entry["inst"] = key[1]
        sinks_out.append(entry)

    plan = {
        "old": args.old,
        "new": args.new,
        "patterns": args.patterns,
        "skipped": args.skip or None,
        "changed": [list(k) for k in changed],
        "added_registers": [k[1] for k in added],
        "renamed": [list(p) for p in renamed],
        "old_without_partner": [k[1] for k in removed],
        "cells": cells_out,
        "flops": flops_out,
        "sinks": sinks_out,
        "cuts": sorted({json.dumps(v, sort_keys=True) for v in references.values()}),
    }
    with open(args.plan, "w", encoding="utf-8") as handle:
        json.dump(plan, handle, indent=1)

    write_tcl(args.tcl, plan)

    by_master = {}
    for cell in cells_out:
        by_master[cell["master"]] = by_master.get(cell["master"], 0) + 1
    print(f"env_floor_plan: {len(old.sinks)} points in the old netlist, {len(new.sinks)} in the new, "
          f"{args.patterns} patterns")
    print(f"env_floor_plan: {len(changed)} changed points, {len(added)} new registers, "
          f"{len(renamed)} registers paired by function, {len(removed)} old registers without a partner")
    for key in changed:
        print(f"env_floor_plan:   changed {':'.join(key)}")
    for key in added:
        print(f"env_floor_plan:   new     {key[1]}  clock {new.clock_of[key[1]]}")
    for key in removed:
        kind = "constant" if ("old", key[1]) in constants else "read only by logic that agrees without it"
        print(f"env_floor_plan:   old register without a partner, left in place ({kind}): {key[1]}")
    for old_register, new_register in renamed:
        print(f"env_floor_plan:   paired by function: {old_register} (old) with {new_register} (new)")
    if args.skip:
        print(f"env_floor_plan: the cone of {args.skip} is left out (--skip)")
    print(f"env_floor_plan: {len(cells_out)} cells to copy, {len(cuts)} cut nets at registers, ports and "
          f"macros, {len(reused)} nets of release 1.0 reused and {len(inverted)} inverted, {len(net_names)} new nets")
    for master, count in sorted(by_master.items()):
        print(f"env_floor_plan:   {count:5d} {master}")


if __name__ == "__main__":
    main()
