#!/usr/bin/env python3
"""Functional patch of a routed netlist on its spare cells, for a metal-only ECO.

Reads the base's final netlist (with its spares), the netlist that synthesis made of the changed RTL, the spare
table and the base DEF (places), and finds the logic that changed by register name: a register only in the new
netlist is new; a register in both whose next state differs is changed. Next states are compared by random
simulation over the common inputs (ports, register outputs and macro outputs, matched by name); every net of both
netlists gets a signature, so that new logic can be built on base nets of the same function.

A new register takes a spare register, and its next state is built from spare gates on base nets. A changed
register is first rewired (one input pin of its base cone moved to another net), then patched as D_new = D_old OP h
with one spare gate, and only then given a copy of its cone. Every gate goes onto the nearest free spare of a kind
that gives its function (an AND2 from an AND2 spare, or a NAND2 and an inverter when no AND2 is left). Each decision
is checked by simulating the whole patched base netlist against the new netlist at every register, output port and
macro input, and the result again on patterns of another seed. It fails when a point can't be mended or when the
spares can't take the patch.

Writes, in --out: edits.tcl (the edits, as calls to eco_new_net and eco_connect, which the layout stage defines),
gates.tsv (each new gate, the spare that took it and its distance to its loads), spares_used.txt (one spare a
line, for the spare and scan checks' SPARES_USED), points.tcl (the changed and spare registers, for the stage's
timing), cones.txt (what was found at each
changed point and how it was mended) and patch.json (the same for scripts).
"""

import argparse
import fnmatch
import hashlib
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402


class PatchError(Exception):
    pass


# Liberty functions as Python expressions over ints, M being the mask of all patterns

def function_source(text):
    tokens = re.findall(r"\w+|[!*&+|^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        if position[0] >= len(tokens):
            raise PatchError(f"unread Liberty function {text!r}")
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "(M ^ " + parse_unary() + ")"
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise PatchError(f"unbalanced Liberty function {text!r}")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.fullmatch(r"\w+", token):
            result = "v_" + token
        else:
            raise PatchError(f"unread Liberty function {text!r}")
        if peek() == "'":
            take()
            result = "(M ^ " + result + ")"
        return result

    source = parse_or()
    if position[0] != len(tokens):
        raise PatchError(f"unread Liberty function {text!r}")
    return source


def compile_function(text, pins):
    source = function_source(text)
    arguments = ", ".join("v_" + pin for pin in pins)
    return eval(f"lambda {arguments}{', ' if pins else ''}M: {source}")  # noqa: S307


class Cell:
    """A library cell as the simulation sees it."""

    def __init__(self, name, liberty):
        self.name = name
        self.inputs = [pin for pin, way in liberty["pins"].items() if way == "input"]
        self.outputs = [pin for pin, way in liberty["pins"].items() if way == "output"]
        self.kind = "comb"
        self.functions = {}
        self.ff = None
        if liberty["clock_gate"]:
            self.kind = "icg"
        elif liberty["ff"]:
            self.kind = "ff"
            state, inverse, clock, next_state = liberty["ff"]
            self.state = state
            self.clock = clock
            self.ff_pins = self.inputs
            self.next_fn = compile_function(next_state.replace(state, "STATE_"), self.inputs + ["STATE_"]) \
                if state in next_state else compile_function(next_state, self.inputs)
            self.next_uses_state = state in next_state
            names = [state, inverse]
            self.output_fns = {}
            for pin in self.outputs:
                text = liberty["functions"].get(pin)
                if text is None:
                    raise PatchError(f"{name}: output {pin} has no function")
                self.output_fns[pin] = compile_function(text.replace(inverse, f"!{state}").replace(state, "STATE_"),
                                                        ["STATE_"])
            self.async_fns = None
            if liberty.get("ff_async"):
                clear, preset, _ = liberty["ff_async"]
                self.async_fns = (compile_function(clear, self.inputs) if clear else None,
                                  compile_function(preset, self.inputs) if preset else None)
            del names
        elif liberty.get("latch"):
            self.kind = "latch"
        else:
            for pin in self.outputs:
                text = liberty["functions"].get(pin)
                if text is None:
                    self.kind = "other"
                    break
                self.functions[pin] = compile_function(text, self.inputs)
            if not self.outputs:
                self.kind = "phys"


# netlists

def read_ports(path, top):
    """Output and input port bits, by name, from the module header's declarations."""
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if match is None:
        raise PatchError(f"{path} has no module {top}")
    bits = {"input": [], "output": []}
    for way, msb, lsb, names in re.findall(r"\b(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1)):
        for name in names.split(","):
            name = nl.plain(name)
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                bits[way] += [f"{name}[{i}]" for i in range(int(lsb), int(msb) + step, step)]
            else:
                bits[way].append(name)
    return bits


class Netlist:
    def __init__(self, path, top, cells, holds):
        self.path = path
        _, instances = nl.read_netlist(path, top)
        ports = read_ports(path, top)
        self.inputs = ports["input"]
        self.outputs = ports["output"]
        self.cells = cells
        self.holds = holds
        self.insts = {}
        for master, name, pins in instances:
            flat = {}
            for pin, net in pins.items():
                if net is None:
                    continue
                if net.startswith("{"):
                    bits = [nl.plain(b) for b in net.strip("{} ").split(",")]
                    for position, bit in enumerate(bits):
                        if bit:
                            flat[f"{pin}[{len(bits) - 1 - position}]"] = bit
                else:
                    flat[pin] = net
            self.insts[name] = {"master": master, "pins": flat}
        self.index()

    def cell(self, name):
        return self.cells.get(self.insts[name]["master"])

    def is_macro(self, name):
        return self.cell(name) is None

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, inst in self.insts.items():
            cell = self.cell(name)
            for pin, net in inst["pins"].items():
                if cell is None:
                    # a macro: pins named like outputs drive
                    continue
                if pin in cell.outputs:
                    if net in self.driver:
                        raise PatchError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.macro_outputs = {}
        for name, inst in self.insts.items():
            if self.cell(name) is not None:
                continue
            for pin, net in inst["pins"].items():
                if net in self.driver or net in self.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.macro_outputs[net] = (name, pin)
        self.registers = sorted(n for n in self.insts if self.cell(n) is not None and self.cell(n).kind == "ff")
        self.order = None

    def connect(self, inst, pin, net):
        """One pin onto a net, the indexes kept (a macro's pin counts as an input)."""
        cell = self.cell(inst)
        output = cell is not None and pin in cell.outputs
        old = self.insts[inst]["pins"].get(pin)
        if old is not None:
            if output:
                self.driver.pop(old, None)
            elif (inst, pin) in self.loads.get(old, []):
                self.loads[old].remove((inst, pin))
        self.insts[inst]["pins"][pin] = net
        if output:
            if net in self.driver:
                raise PatchError(f"{self.path}: net {net} would have two drivers")
            self.driver[net] = (inst, pin)
        else:
            self.loads.setdefault(net, []).append((inst, pin))
        self.order = None

    def topo_order(self):
        """Combinational instances in an order where each comes after the drivers of its inputs."""
        if self.order is not None:
            return self.order
        comb = [n for n in self.insts if self.cell(n) is not None and self.cell(n).kind in ("comb", "icg")]
        waiting = {}
        users = {}
        for name in comb:
            count = 0
            for pin, net in self.insts[name]["pins"].items():
                if pin in self.cell(name).outputs:
                    continue
                source = self.driver.get(net)
                if source and self.cell(source[0]).kind in ("comb", "icg"):
                    count += 1
                    users.setdefault(source[0], []).append(name)
            waiting[name] = count
        ready = sorted(n for n, c in waiting.items() if c == 0)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(comb):
            raise PatchError(f"{self.path}: a combinational loop")
        self.order = order
        return order


class Patterns:
    """Random values by name, the same for a name in both netlists. The patterns come in eight blocks: three
    uniform, five where every source is 1 with one weight (1/16, 1/8, 1/4, 3/4, 15/16), so that wide ORs and ANDs
    also take their rare values."""

    BLOCK_WEIGHTS = (None, None, None, (1, 16), (1, 8), (1, 4), (3, 4), (15, 16))

    def __init__(self, width, seed, directed=()):
        if width % len(self.BLOCK_WEIGHTS):
            raise PatchError(f"the pattern count {width} is not a multiple of {len(self.BLOCK_WEIGHTS)}")
        self.random_width = width
        self.directed = list(directed)
        self.width = width + len(self.directed)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.cache = {}

    def value(self, name):
        if name not in self.cache:
            digest = hashlib.blake2b(f"{self.seed}/{name}".encode(), digest_size=8).digest()
            rng = random.Random(int.from_bytes(digest, "big"))
            block = self.random_width // len(self.BLOCK_WEIGHTS)
            value = 0
            for index, weight in enumerate(self.BLOCK_WEIGHTS):
                if weight is None:
                    bits = rng.getrandbits(block)
                else:
                    ones, total = weight
                    low = ones if ones * 2 < total else total - ones
                    # a weight of low/total from ANDs of uniform words, then inverted above one half
                    depth = {1: 1, 2: 1, 4: 2, 8: 3, 16: 4}[total // low]
                    bits = (1 << block) - 1
                    for _ in range(depth):
                        bits &= rng.getrandbits(block)
                    if ones * 2 > total:
                        bits ^= (1 << block) - 1
                value |= bits << (index * block)
            # directed patterns: the source's value where a justification set it, random elsewhere
            if self.directed:
                fill = rng.getrandbits(len(self.directed))
                for position, assignment in enumerate(self.directed):
                    bit = assignment.get(name, (fill >> position) & 1)
                    value |= bit << (self.random_width + position)
            self.cache[name] = value
        return self.cache[name]


class Model:
    """Values of every net of a netlist under the patterns; alias renames a register's state (a spare that took
    a new register)."""

    def __init__(self, netlist, patterns, alias=None):
        self.n = netlist
        self.p = patterns
        self.alias = alias or {}
        self.run()

    def state(self, register):
        """The register's value as its D pin takes it."""
        return self.p.value("reg:" + self.alias.get(register, register))

    def source(self, net):
        n, M = self.n, self.p.mask
        if net in n.holds:
            return M if n.holds[net] else 0
        if re.fullmatch(r"1'b[01]", net):
            return M if net.endswith("1") else 0
        driver = n.driver.get(net)
        if driver is None:
            if net in n.macro_outputs:
                inst, pin = n.macro_outputs[net]
                return self.p.value(f"macro:{inst}/{pin}")
            return self.p.value("net:" + net)
        inst, pin = driver
        cell = n.cell(inst)
        if cell.kind == "ff":
            value = self.state(inst)
            state = value if self.d_positive(inst) else value ^ M
            return cell.output_fns[pin](state, M)
        return None

    def d_positive(self, inst):
        """Whether the flop's state holds its D value (with the scan enable held off), as a truth check."""
        cell = self.n.cell(inst)
        args = []
        for pin in cell.inputs:
            if pin == cell.clock:
                args.append(0)
            elif pin == "D":
                args.append(1)
            else:
                args.append(0)
        if cell.next_uses_state:
            args.append(0)
        return bool(cell.next_fn(*args, 1) & 1)

    def run(self):
        n, M = self.n, self.p.mask
        values = {}
        for net in set(n.driver) | set(n.loads) | set(n.macro_outputs):
            value = self.source(net)
            if value is not None:
                values[net] = value
        for inst in n.topo_order():
            cell = n.cell(inst)
            pins = n.insts[inst]["pins"]
            if cell.kind == "icg":
                clock = values.get(pins.get("CLK"), 0)
                enable = values.get(pins.get("ENA"), 0) | values.get(pins.get("SE"), 0)
                if "GCLK" in pins:
                    values[pins["GCLK"]] = clock & enable
                continue
            args = [self.pin_value(values, pins, pin) for pin in cell.inputs]
            for pin, fn in cell.functions.items():
                if pin in pins:
                    values[pins[pin]] = fn(*args, M)
        self.values = values

    def pin_value(self, values, pins, pin):
        net = pins.get(pin)
        if net is None:
            return 0
        if net not in values:
            values[net] = self.source(net) if self.source(net) is not None else self.p.value("net:" + net)
        return values[net]

    def gate_enable(self, net, seen=None):
        """The enable of the clock gates between a clock pin and its source, through buffers and inverters."""
        n, M = self.n, self.p.mask
        seen = seen or set()
        enable = M
        while net is not None and net not in seen:
            seen.add(net)
            driver = n.driver.get(net)
            if driver is None:
                break
            inst, _ = driver
            cell = n.cell(inst)
            pins = n.insts[inst]["pins"]
            if cell.kind == "icg":
                enable &= self.values.get(pins.get("ENA"), 0) | self.values.get(pins.get("SE"), 0)
                net = pins.get("CLK")
            elif cell.kind == "comb" and len(cell.inputs) == 1:
                net = pins.get(cell.inputs[0])
            else:
                break
        return enable

    def next_state(self, inst, values=None, enable=True):
        """A register's next value (as its D pin takes it), its clock gates and asynchronous pins included."""
        values = values or self.values
        n, M = self.n, self.p.mask
        cell = n.cell(inst)
        pins = n.insts[inst]["pins"]
        args = [self.pin_value(values, pins, pin) for pin in cell.inputs]
        value = self.state(inst)
        positive = self.d_positive(inst)
        state = value if positive else value ^ M
        raw = cell.next_fn(*(args + [state] if cell.next_uses_state else args), M)
        if cell.async_fns:
            clear, preset = cell.async_fns
            if clear:
                raw &= clear(*args, M) ^ M
            if preset:
                raw |= preset(*args, M)
        nxt = raw if positive else raw ^ M
        if enable:
            gate = self.gate_enable(pins.get(cell.clock))
            nxt = (nxt & gate) | (value & (gate ^ M))
        return nxt


class Justifier:
    """Directed patterns for values that random ones never give (an address decode, say): from a net and a value,
    a search back through the gates to an assignment of sources, as a test generator justifies a fault's
    condition. Sources are named as Patterns names them."""

    def __init__(self, netlist, model, seed, budget=4000):
        self.n = netlist
        self.model = model
        self.rng = random.Random(seed)
        self.budget = budget

    def run(self, net, value):
        self.steps = 0
        assign = {}
        try:
            if self.justify(net, value, assign, set()):
                return assign
        except TimeoutError:
            pass
        return None

    def justify(self, net, value, assign, stack):
        self.steps += 1
        if self.steps > self.budget:
            raise TimeoutError
        n = self.n
        if net is None:
            return value == 0
        if net in n.holds:
            return n.holds[net] == value
        if re.fullmatch(r"1'b[01]", net):
            return int(net[-1]) == value
        driver = n.driver.get(net)
        if driver is None:
            key = f"macro:{n.macro_outputs[net][0]}/{n.macro_outputs[net][1]}" if net in n.macro_outputs \
                else "net:" + net
            return self.take(key, value, assign)
        inst, pin = driver
        cell = n.cell(inst)
        if cell.kind == "ff":
            positive = self.model.d_positive(inst)
            for bit in (0, 1):
                state = bit if positive else 1 - bit
                if cell.output_fns[pin](state, 1) & 1 == value:
                    return self.take("reg:" + self.model.alias.get(inst, inst), bit, assign)
            return False
        if cell.kind != "comb" or net in stack:
            return False
        pins = n.insts[inst]["pins"]
        fn = cell.functions[pin]
        k = len(cell.inputs)
        combos = [c for c in range(1 << k) if fn(*[(c >> i) & 1 for i in range(k)], 1) & 1 == value]
        self.rng.shuffle(combos)
        for combo in combos:
            saved = dict(assign)
            if all(self.justify(pins.get(p), (combo >> i) & 1, assign, stack | {net})
                   for i, p in enumerate(cell.inputs)):
                return True
            assign.clear()
            assign.update(saved)
        return False

    @staticmethod
    def take(key, value, assign):
        if key in assign:
            return assign[key] == value
        assign[key] = value
        return True


def directed_patterns(netlists_models, seed, limit, log):
    """Assignments that give each net its value that the patterns never showed, in each netlist."""
    found = []
    seen = set()
    for netlist, model in netlists_models:
        M = model.p.mask
        justifier = Justifier(netlist, model, seed)
        rare = []
        for inst in netlist.topo_order():
            cell = netlist.cell(inst)
            if cell.kind != "comb" or not cell.inputs:
                continue
            for pin in cell.outputs:
                net = netlist.insts[inst]["pins"].get(pin)
                value = model.values.get(net)
                if net is not None and value in (0, M):
                    rare.append((net, 0 if value == M else 1))
        tried = 0
        for net, wanted in rare:
            if len(found) >= limit:
                break
            tried += 1
            assign = justifier.run(net, wanted)
            if assign is None:
                continue
            key = tuple(sorted(assign.items()))
            if key not in seen:
                seen.add(key)
                found.append(assign)
        log(f"eco_patch: {len(rare)} nets of {Path(netlist.path).name} never toggled; {tried} tried, "
            f"{len(found)} directed patterns so far")
    return found


# comparison points: registers by name, output ports, macro inputs

def points(model):
    n = model.n
    result = {}
    for reg in n.registers:
        result["reg:" + reg] = model.next_state(reg)
    for port in n.outputs:
        if port in model.values:
            result["out:" + port] = model.values[port]
    for inst in n.insts:
        if not n.is_macro(inst):
            continue
        for pin, net in n.insts[inst]["pins"].items():
            if net in n.macro_outputs:
                continue
            result[f"macro:{inst}/{pin}"] = model.values.get(net, 0)
    return result


# spares and places

def read_spares(path):
    """Rows of the spare table, by its header's column names (group, instance, master, x_um, y_um; kind where
    given, else from the name spare_<group>_<kind>_<n>)."""
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t") if lines else []
    if not {"group", "instance", "master", "x_um", "y_um"} <= set(header):
        raise PatchError(f"{path}: not a spare table (group, instance, master, x_um, y_um)")
    rows = []
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        match = re.fullmatch(r"spare_(\w+?)_([a-z]+\d*)_(\d+)", fields["instance"])
        if match is None:
            raise PatchError(f"{path}: unread spare name {fields['instance']}")
        kind = fields.get("kind") or match.group(2)
        try:
            x, y = float(fields["x_um"]), float(fields["y_um"])
        except ValueError as error:
            raise PatchError(f"{path}: unread place of {fields['instance']}") from error
        rows.append({"group": fields["group"], "instance": fields["instance"], "master": fields["master"],
                     "kind": kind, "x": x, "y": y})
    if not rows:
        raise PatchError(f"{path} lists no spare")
    return rows


def read_places(path):
    """Instance origins in um from a DEF's COMPONENTS."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if section is None:
        raise PatchError(f"{path} has no COMPONENTS")
    places = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1)):
        places[name.replace("\\", "")] = (int(x) / scale, int(y) / scale)
    return places


# the patch

class Patcher:
    def __init__(self, base, new, spares, places, width, seed, max_cone, log, ignore=()):
        self.ignore = list(ignore)
        self.radius = 25.0
        self.slacks = {}
        self.base = base
        self.new = new
        self.places = places
        self.width = width
        self.seed = seed
        self.max_cone = max_cone
        self.log = log
        self.patterns = Patterns(width, seed)
        self.alias = {}
        self.edits = []          # ("net", name) | ("connect", inst, pin, net)
        self.gates = []          # rows of gates.tsv
        self.cones = []          # records of cones.txt
        self.net_count = 0
        self.spares = {}
        for row in spares:
            if row["instance"] not in base.insts:
                raise PatchError(f"spare {row['instance']} is not in the base netlist")
            cell = base.cell(row["instance"])
            if cell is None:
                raise PatchError(f"spare {row['instance']} has no library cell")
            row["cell"] = cell
            if row["instance"] in places:
                row["x"], row["y"] = places[row["instance"]]
            self.spares[row["instance"]] = row
        self.used = set()
        self.undo = []
        self.patterns2 = Patterns(width, seed + 500)
        self.gate_kinds_all = {}
        for row in self.spares.values():
            self.gate_kinds_all.setdefault(row["kind"], row["cell"])
        spare_regs = {s for s, r in self.spares.items() if r["cell"].kind == "ff"}
        self.base_regs = set(base.registers) - spare_regs
        self.new_regs = set(new.registers)
        missing = sorted(self.base_regs - self.new_regs)
        self.removed = missing

    # simulation of both

    def simulate(self, patterns=None):
        patterns = patterns or self.patterns
        base_model = Model(self.base, patterns, self.alias)
        new_model = Model(self.new, patterns)
        return base_model, new_model

    def differences(self, base_model, new_model):
        """Points of the new netlist whose value in the base differs; new registers count through their spares."""
        base_points = points(base_model)
        new_points = points(new_model)
        owner = {v: k for k, v in self.alias.items()}
        differ = []
        for key, value in new_points.items():
            if any(fnmatch.fnmatchcase(key, pattern) for pattern in self.ignore):
                continue
            base_key = key
            if key.startswith("reg:") and key[4:] in owner:
                base_key = "reg:" + owner[key[4:]]
            if key.startswith("reg:") and key[4:] not in self.base.insts and base_key == key:
                differ.append(key)  # new register, not yet on a spare
                continue
            if base_key not in base_points:
                if key.startswith("out:") or key.startswith("macro:"):
                    raise PatchError(f"{key} of the new netlist is not in the base")
                differ.append(key)
                continue
            if base_points[base_key] != value:
                differ.append(key)
        return sorted(differ)

    # signatures

    def signature_index(self, base_model):
        M = self.patterns.mask
        index = {}
        for net, value in base_model.values.items():
            if net in self.base.driver or net in self.base.macro_outputs or net in self.base.loads:
                index.setdefault(value, []).append(net)
        self.sig_index = index
        self.sig_mask = M

    def base_net_for(self, value, care=None):
        nets = self.sig_index.get(value)
        if nets:
            return sorted(nets, key=self.net_rank)[0]
        return None

    def net_rank(self, net):
        # plain nets before supply, tie and spare nets; then by name
        driver = self.base.driver.get(net)
        tie = driver is not None and self.base.cell(driver[0]).kind == "comb" and not self.base.cell(driver[0]).inputs
        spare = driver is not None and driver[0] in self.spares
        return (tie, spare, net)

    # places

    def place_of(self, inst):
        if inst in self.places:
            return self.places[inst]
        raise PatchError(f"no place for {inst} in the DEF")

    def net_loads_place(self, pins):
        points_ = [self.place_of(inst) for inst, _ in pins]
        if not points_:
            return None
        return (sum(p[0] for p in points_) / len(points_), sum(p[1] for p in points_) / len(points_))

    def take_spare(self, kinds, near):
        """The nearest free spare whose kind is in kinds."""
        best = None
        for name, row in self.spares.items():
            if name in self.used or row["kind"] not in kinds:
                continue
            distance = abs(row["x"] - near[0]) + abs(row["y"] - near[1])
            key = (distance, name)
            if best is None or key < best[0]:
                best = (key, name)
        if best is None:
            return None
        self.used.add(best[1])
        return best[1]

    def nearest(self, kind, near):
        distances = [abs(r["x"] - near[0]) + abs(r["y"] - near[1]) for n, r in self.spares.items()
                     if n not in self.used and r["kind"] == kind]
        return min(distances) if distances else float("inf")

    def free_kinds(self):
        kinds = {}
        for name, row in self.spares.items():
            if name not in self.used:
                kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
        return kinds

    def new_net(self):
        self.net_count += 1
        name = f"eco_net_{self.net_count}"
        while name in self.base.driver or name in self.base.loads:
            self.net_count += 1
            name = f"eco_net_{self.net_count}"
        self.edits.append(("net", name))
        return name

    def connect(self, inst, pin, net):
        self.edits.append(("connect", inst, pin, net))
        self.undo.append((inst, pin, self.base.insts[inst]["pins"].get(pin)))
        self.base.connect(inst, pin, net)

    def save(self):
        return (len(self.edits), len(self.gates), set(self.used), self.net_count, len(self.undo), len(self.cones))

    def restore(self, state):
        edits, gates, used, net_count, undo, cones = state
        while len(self.undo) > undo:
            inst, pin, old = self.undo.pop()
            if old is None:
                self.base.insts[inst]["pins"].pop(pin, None)
            else:
                self.base.insts[inst]["pins"][pin] = old
        self.base.order = None
        self.base.index()
        del self.edits[edits:]
        del self.gates[gates:]
        del self.cones[cones:]
        self.used = used
        self.net_count = net_count

    def eval_expr(self, expr, values):
        if expr[0] == "net":
            return values[expr[1]]
        kind, inputs = expr[1], expr[2]
        cell = self.gate_kinds_all[kind]
        return cell.functions[cell.outputs[0]](*[self.eval_expr(sub, values) for sub in inputs],
                                               self.patterns2.mask)

    def validation(self):
        """Both netlists on the second pattern set, which no search has seen."""
        return self.simulate(self.patterns2)

    # gate networks on spares: exact search over signatures

    def gate_kinds(self):
        """Spare kinds with one or two inputs and their functions (from a free instance of each)."""
        kinds = {}
        free = self.free_kinds()
        for name in sorted(self.spares):
            row = self.spares[name]
            if name in self.used or row["kind"] in kinds or row["cell"].kind != "comb":
                continue
            cell = row["cell"]
            if len(cell.outputs) != 1 or not cell.inputs or len(cell.inputs) > 4:
                continue
            if row["kind"].startswith("buf"):
                continue
            kinds[row["kind"]] = (cell, free[row["kind"]])
        return kinds

    def search(self, target, care, literals, budget=3, banned=(), accept=None):
        """The cheapest tree of spare gates over literals {value: net} that gives target where care is set:
        ('net', name) or ('gate', kind, [inputs]) with its gate count, or None."""
        M = self.patterns.mask
        kinds = {k: v for k, v in self.gate_kinds().items() if k not in banned}
        known = {}
        levels = [[]]
        for value, net in sorted(literals.items(), key=lambda item: item[1]):
            if value not in known:
                known[value] = (0, ("net", net))
                levels[0].append(value)

        def hit(value):
            return (value ^ target) & care == 0

        accept = accept or (lambda expr: True)
        for value in levels[0]:
            if hit(value) and accept(known[value][1]):
                return known[value][1], 0
        two = sorted(k for k, (cell, _) in kinds.items() if len(cell.inputs) == 2)
        one = sorted(k for k, (cell, _) in kinds.items() if len(cell.inputs) == 1)
        four = sorted(k for k, (cell, _) in kinds.items() if len(cell.inputs) == 4)
        limit = 60000
        for cost in range(1, budget + 1):
            found = []
            level = []
            for kind in one:
                fn = kinds[kind][0].functions[kinds[kind][0].outputs[0]]
                for a in levels[cost - 1]:
                    value = fn(a, M)
                    if value not in known:
                        known[value] = (cost, ("gate", kind, [known[a][1]]))
                        level.append(value)
                        if hit(value):
                            found.append(value)
            for kind in two:
                fn = kinds[kind][0].functions[kinds[kind][0].outputs[0]]
                for ca in range(cost):
                    cb = cost - 1 - ca
                    if cb < ca:
                        continue
                    for ia, a in enumerate(levels[ca]):
                        group = levels[cb][ia:] if ca == cb else levels[cb]
                        for b in group:
                            value = fn(a, b, M)
                            if value not in known:
                                known[value] = (cost, ("gate", kind, [known[a][1], known[b][1]]))
                                level.append(value)
                                if hit(value):
                                    found.append(value)
                            if len(known) > limit:
                                break
            if cost == 1 and four:
                found += self.search_four(target, care, levels[0], known, kinds, four)
            found = [v for v in found if accept(known[v][1])]
            if found:
                best = sorted(found, key=lambda v: self.expr_key(known[v][1]))[0]
                return known[best][1], known[best][0]
            levels.append(level)
            if len(known) > limit:
                break
        return None

    def expr_key(self, expr):
        return json.dumps(expr)

    def search_four(self, target, care, literals, known, kinds, four):
        """One AOI22 or OAI22 of four literals."""
        M = self.patterns.mask
        found = []
        for kind in four:
            cell = kinds[kind][0]
            fn = cell.functions[cell.outputs[0]]
            # the function's two-pin terms, from the cell itself: AOI22 = !(A1 A2 + B1 B2), OAI22 = !((A1+A2)(B1+B2))
            probe = fn(M, M, 0, 0, M)
            if probe == 0:  # A1 A2 alone pulls low: an AOI
                pairs = [(a, b, a & b) for i, a in enumerate(literals) for b in literals[i + 1:]]
                want = target ^ M
                useful = [p for p in pairs if p[2] & ~want & care & M == 0]
                for i, (a, b, x) in enumerate(useful):
                    for c, d, y in useful[i:]:
                        if ((x | y) ^ want) & care == 0:
                            value = fn(a, b, c, d, M)
                            known[value] = (1, ("gate", kind, [known[a][1], known[b][1], known[c][1],
                                                                known[d][1]]))
                            found.append(value)
                            break
                    if found:
                        break
            else:
                pairs = [(a, b, a | b) for i, a in enumerate(literals) for b in literals[i + 1:]]
                want = target ^ M
                useful = [p for p in pairs if want & ~p[2] & care & M == 0]
                for i, (a, b, x) in enumerate(useful):
                    for c, d, y in useful[i:]:
                        if ((x & y) ^ want) & care == 0:
                            value = fn(a, b, c, d, M)
                            known[value] = (1, ("gate", kind, [known[a][1], known[b][1], known[c][1],
                                                                known[d][1]]))
                            found.append(value)
                            break
                    if found:
                        break
        return found

    def count_gates(self, expr):
        if expr[0] == "net":
            return {}
        counts = {expr[1]: 1}
        for sub in expr[2]:
            for kind, count in self.count_gates(sub).items():
                counts[kind] = counts.get(kind, 0) + count
        return counts

    def fits(self, expr):
        free = self.free_kinds()
        return all(free.get(kind, 0) >= count for kind, count in self.count_gates(expr).items())

    def realize(self, expr, near, purpose):
        """Puts a gate tree onto spares, the root nearest to near; returns the net that carries its output."""
        if expr[0] == "net":
            return expr[1]
        kind, inputs = expr[1], expr[2]
        spare = self.take_spare({kind}, near)
        if spare is None:
            raise PatchError(f"no free {kind} spare for {purpose}")
        row = self.spares[spare]
        cell = row["cell"]
        place = (row["x"], row["y"])
        nets = [self.realize(sub, place, purpose) for sub in inputs]
        out = self.new_net()
        for pin, net in zip(cell.inputs, nets):
            self.connect(spare, pin, net)
        self.connect(spare, cell.outputs[0], out)
        distance = abs(place[0] - near[0]) + abs(place[1] - near[1])
        self.gates.append({"gate": len(self.gates) + 1, "kind": kind, "spare": spare, "master": row["master"],
                           "group": row["group"], "inputs": ",".join(nets), "output": out,
                           "distance_um": round(distance, 3), "purpose": purpose})
        return out

    # literals for a target of the new netlist: base nets of the same value as the nets of its cone

    def cone_nets(self, netlist, net, depth):
        nets = []
        seen = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                if item in seen:
                    continue
                seen.add(item)
                nets.append(item)
                driver = netlist.driver.get(item)
                if driver is None:
                    continue
                inst = driver[0]
                cell = netlist.cell(inst)
                if cell.kind not in ("comb",):
                    continue
                for pin in cell.inputs:
                    following.append(netlist.insts[inst]["pins"].get(pin))
            frontier = [f for f in following if f is not None]
        return nets

    def source_key(self, netlist, net, alias):
        """What a source net is, as both netlists name it, or None for a net that a gate drives."""
        if re.fullmatch(r"1'b[01]", net) or net in netlist.holds:
            return "const"
        driver = netlist.driver.get(net)
        if driver is None:
            if net in netlist.macro_outputs:
                inst, pin = netlist.macro_outputs[net]
                return f"macro:{inst}/{pin}"
            return "net:" + net
        cell = netlist.cell(driver[0])
        if cell.kind == "ff":
            return "reg:" + alias.get(driver[0], driver[0])
        if cell.kind == "comb" and not cell.inputs:
            return "const"
        return None

    def support(self, netlist, net, alias):
        """The sources of a net's cone."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            item = stack.pop()
            if item in seen or item is None:
                continue
            seen.add(item)
            key = self.source_key(netlist, item, alias)
            if key is not None:
                found.add(key)
                continue
            inst = netlist.driver[item][0]
            cell = netlist.cell(inst)
            if cell.kind != "comb":
                found.add("other:" + inst)
                continue
            stack += [netlist.insts[inst]["pins"].get(p) for p in cell.inputs]
        return found

    def literals(self, new_model, base_model, target_net, care, limit=40, target=None):
        """Base nets to build a target on: those of the value of a net of its cone in the new netlist, and the
        base nets whose sources are all among the target's, the nearest in value first. target, where given,
        is the value wanted (else target_net's)."""
        M = self.patterns.mask
        if target is None:
            target = new_model.values[target_net]
        found = {}
        for net in self.cone_nets(self.new, target_net, 8):
            value = new_model.values.get(net)
            if value is None:
                continue
            for wanted in (value, value ^ M):
                base_net = self.base_net_for(wanted)
                if base_net is not None and wanted not in found:
                    found[wanted] = base_net
            if len(found) >= limit:
                break
        sources = self.support(self.new, target_net, {})
        inside = set()
        for net in set(self.base.driver) | set(self.base.loads) | set(self.base.macro_outputs):
            key = self.source_key(self.base, net, self.alias)
            if key is not None and key in sources | {"const"}:
                inside.add(net)
        near = []
        for inst in self.base.topo_order():
            cell = self.base.cell(inst)
            if cell.kind != "comb" or inst in self.spares:
                continue
            pins = self.base.insts[inst]["pins"]
            if all(pins.get(p) in inside for p in cell.inputs):
                for out in cell.outputs:
                    if out in pins:
                        inside.add(pins[out])
                        near.append(pins[out])
        ranked = []
        for net in inside:
            value = base_model.values.get(net)
            if value is None or value in (0, M):
                continue
            distance = min(bin((value ^ target) & care).count("1"), bin((value ^ target ^ M) & care).count("1"))
            ranked.append((distance, self.net_rank(net), net, value))
        ranked.sort()
        for _, _, net, value in ranked:
            if len(found) >= 2 * limit:
                break
            if value not in found:
                found[value] = net
        return found

    def build(self, new_model, base_model, target_net, care, near, purpose):
        """A net of the base (existing or built on spares) that carries the value of target_net where care is
        set: by a search over the cone's literals, or gate by gate along the new netlist's cone."""
        target = new_model.values[target_net]
        base_net = None
        for net in sorted(self.sig_index.get(target, []), key=self.net_rank):
            base_net = net
            break
        if base_net is not None:
            return base_net, 0
        literals = self.literals(new_model, base_model, target_net, care)
        base2, new2 = self.validation()
        target2 = new2.values[target_net]
        care2 = self.patterns2.mask if care == self.patterns.mask else None

        def accept(expr):
            return care2 is None or (self.eval_expr(expr, base2.values) ^ target2) & care2 == 0

        # kinds with a free spare within the radius first; an equivalent mapping on near spares (a NAND2 and an
        # inverter) is taken before a far spare of the gate's own kind
        far = {kind for kind in self.free_kinds() if self.nearest(kind, near) > self.radius}
        for banned in (far, set()):
            result = self.search(target, care, literals, 3, banned, accept)
            if result is not None and self.fits(result[0]):
                return self.realize(result[0], near, purpose), result[1]
        banned = set()
        for _ in range(4):
            result = self.search(target, care, literals, 3, banned, accept)
            if result is None:
                break
            expr, cost = result
            if self.fits(expr):
                return self.realize(expr, near, purpose), cost
            free = self.free_kinds()
            banned |= {k for k, c in self.count_gates(expr).items() if free.get(k, 0) < c}
        # gate by gate along the new cone
        return self.build_gates(new_model, base_model, target_net, near, purpose, set())

    def build_gates(self, new_model, base_model, net, near, purpose, stack):
        M = self.patterns.mask
        value = new_model.values[net]
        if self.base_net_for(value) is not None:
            return self.base_net_for(value), 0
        driver = self.new.driver.get(net)
        if driver is None or self.new.cell(driver[0]).kind != "comb" or net in stack:
            raise PatchError(f"{purpose}: {net} of the new netlist has no base net of its value and no gate to "
                             "copy")
        if len(stack) > self.max_cone:
            raise PatchError(f"{purpose}: the cone is over {self.max_cone} gates")
        inst = driver[0]
        cell = self.new.cell(inst)
        inputs = {}
        total = 0
        for pin in cell.inputs:
            sub = self.new.insts[inst]["pins"].get(pin)
            base_net, cost = self.build_gates(new_model, base_model, sub, near, purpose, stack | {net})
            inputs[pin] = base_net
            total += cost
        # the gate's own function over those inputs
        base_model.run()
        self.signature_index(base_model)
        literals = {}
        for pin, base_net in inputs.items():
            literals[base_model.values[base_net]] = base_net
            inverse = self.base_net_for(base_model.values[base_net] ^ M)
            if inverse is not None:
                literals[base_model.values[base_net] ^ M] = inverse
        banned = set()
        for _ in range(4):
            result = self.search(value, M, literals, 4, banned)
            if result is None:
                break
            expr, cost = result
            if self.fits(expr):
                out = self.realize(expr, near, purpose)
                base_model.run()
                self.signature_index(base_model)
                return out, total + cost
            free = self.free_kinds()
            banned |= {k for k, c in self.count_gates(expr).items() if free.get(k, 0) < c}
        raise PatchError(f"{purpose}: the spares can't give the function of {cell.name} {inst} "
                         f"(free spares: {self.free_kinds()})")

    # the steps

    def check(self, before, what):
        """Simulates the whole patched base; no point that matched may differ now. Returns the differences."""
        base_model, new_model = self.simulate()
        after = self.differences(base_model, new_model)
        broken = sorted(set(after) - set(before))
        if broken:
            raise PatchError(f"{what} breaks {len(broken)} points, first {broken[:3]}")
        # the second pattern set may show no difference that the first doesn't
        unseen = sorted(set(self.differences(*self.validation())) - set(after))
        if unseen:
            raise PatchError(f"{what} holds only on the search's patterns: {len(unseen)} points differ on others, "
                             f"first {unseen[:3]}")
        return after, base_model, new_model

    repeat = 32

    def direct(self, rounds=2, limit=256):
        """Adds directed patterns for the nets that the random ones leave constant, in both netlists."""
        directed = []
        for round_ in range(rounds):
            base_model, new_model = self.simulate()
            found = directed_patterns([(self.new, new_model), (self.base, base_model)], self.seed + round_,
                                      limit - len(directed) // self.repeat, self.log)
            if not found:
                break
            # each assignment with several random fills, so that what the net feeds is seen too
            directed += [assignment for assignment in found for _ in range(self.repeat)]
            self.patterns = Patterns(self.width, self.seed, directed)
            self.patterns2 = Patterns(self.width, self.seed + 500, directed)
        self.directed = directed

    def run(self):
        self.direct()
        M = self.patterns.mask
        base_model, new_model = self.simulate()
        differ = self.differences(base_model, new_model)
        self.log(f"eco_patch: {len(differ)} points differ at first")
        self.first_differences = list(differ)
        added = sorted(r for r in self.new_regs if r not in self.base.insts)
        changed = sorted(k[4:] for k in differ if k.startswith("reg:") and k[4:] in self.base_regs)
        others = sorted(k for k in differ if not k.startswith("reg:"))
        self.found = {"new_registers": added, "changed_registers": changed, "other_points": others,
                      "removed_registers": self.removed}
        self.cone_sizes = {reg: (self.cone_size(self.base, reg) if reg in self.base.insts else None,
                                 self.cone_size(self.new, reg)) for reg in added + changed}

        # new registers onto spare registers, then their next state from spare gates
        for reg in added:
            near = self.register_near(reg, new_model)
            spare = self.take_spare({k for k, r in ((r["kind"], r) for r in self.spares.values())
                                     if r["cell"].kind == "ff"}, near)
            if spare is None:
                raise PatchError(f"no free spare register for the new register {reg}")
            self.alias[spare] = reg
            self.log(f"eco_patch: new register {reg} on {spare}")
            row = self.spares[spare]
            self.gates.append({"gate": len(self.gates) + 1, "kind": row["kind"], "spare": spare,
                               "master": row["master"], "group": row["group"], "inputs": "", "output": reg,
                               "distance_um": round(abs(row["x"] - near[0]) + abs(row["y"] - near[1]), 3),
                               "purpose": f"register {reg}"})
            self.cones.append({"point": reg, "kind": "new register", "spare": spare})
        if added:
            base_model, new_model = self.simulate()
            for spare, reg in sorted(self.alias.items()):
                cell = self.base.cell(spare)
                # its output: a new net on the spare's output pin
                for pin in cell.outputs:
                    out = self.new_net()
                    self.connect(spare, pin, out)
            base_model, new_model = self.simulate()
            self.signature_index(base_model)
            for spare, reg in sorted(self.alias.items()):
                d_net = self.new.insts[reg]["pins"].get("D")
                target = new_model.next_state(reg)
                # the D function wanted at the spare's pin, over the new netlist's nets
                if d_net is None or new_model.values.get(d_net) != target:
                    raise PatchError(f"new register {reg}: behind a clock gate or without D; not handled")
                size_before = len(self.gates)
                net, cost = self.build(new_model, base_model, d_net, M, self.place_of(spare), f"register {reg} D")
                self.connect(spare, "D", net)
                base_model, new_model = self.simulate()
                self.signature_index(base_model)
                if base_model.next_state(spare) != new_model.next_state(reg):
                    raise PatchError(f"new register {reg}: the built D differs")
                self.cones[[c["point"] for c in self.cones].index(reg)].update(
                    {"d_net": net, "gates": len(self.gates) - size_before})
            differ, base_model, new_model = self.check(differ, "the new registers")

        # changed points: rewire, then OP, then a copy
        while True:
            base_model, new_model = self.simulate()
            self.signature_index(base_model)
            differ = self.differences(base_model, new_model)
            regs = [k[4:] for k in differ if k.startswith("reg:") and k[4:] in self.base.insts]
            outs = [k for k in differ if not k.startswith("reg:")]
            if not regs and not outs:
                break
            if regs:
                reg = regs[0]
                done = self.rewire(reg, differ, base_model, new_model) or \
                    self.op_patch(reg, differ, base_model, new_model) or \
                    self.copy_cone(reg, differ, base_model, new_model)
            else:
                done = self.patch_point(outs[0], differ, base_model, new_model)
            if not done:
                raise PatchError(f"{regs[0] if regs else outs[0]}: no patch found")
            after = self.differences(*self.simulate())
            if len(after) >= len(differ):
                raise PatchError("a patch step mended nothing")
        remaining = [k for k in self.differences(*self.simulate())]
        if remaining:
            raise PatchError(f"points still differ: {remaining[:5]}")

    def cone_size(self, netlist, reg):
        """Combinational cells in a register's next-state cone, its clock gates' enables included, up to
        registers, macros and ports."""
        cell = netlist.cell(reg)
        pins = netlist.insts[reg]["pins"]
        nets = [pins.get(p) for p in cell.inputs if p != cell.clock]
        net = pins.get(cell.clock)
        for _ in range(64):
            driver = netlist.driver.get(net)
            if driver is None:
                break
            c = netlist.cell(driver[0])
            ipins = netlist.insts[driver[0]]["pins"]
            if c.kind == "icg":
                nets += [ipins.get("ENA"), ipins.get("SE")]
                net = ipins.get("CLK")
            elif c.kind == "comb" and len(c.inputs) == 1:
                net = ipins.get(c.inputs[0])
            else:
                break
        seen = set()
        while nets:
            net = nets.pop()
            driver = netlist.driver.get(net)
            if net is None or driver is None or driver[0] in seen:
                continue
            c = netlist.cell(driver[0])
            if c.kind != "comb" or not c.inputs:
                continue
            seen.add(driver[0])
            nets += [netlist.insts[driver[0]]["pins"].get(p) for p in c.inputs]
        return len(seen)

    def register_near(self, reg, new_model):
        """Where a new register belongs: among the base registers whose next state reads it and those that
        feed it."""
        places = []
        out_nets = [n for p, n in self.new.insts[reg]["pins"].items() if p in self.new.cell(reg).outputs]
        seen = set()
        frontier = list(out_nets)
        steps = 0
        while frontier and steps < 2000:
            net = frontier.pop()
            steps += 1
            for inst, pin in self.new.loads.get(net, []):
                if inst in seen:
                    continue
                seen.add(inst)
                if inst in self.places and inst in self.base.insts:
                    places.append(self.places[inst])
                    continue
                cell = self.new.cell(inst)
                if cell is not None and cell.kind in ("comb", "icg"):
                    frontier += [n for p, n in self.new.insts[inst]["pins"].items() if p in cell.outputs or
                                 (cell.kind == "icg" and p == "GCLK")]
        for net in self.cone_nets(self.new, self.new.insts[reg]["pins"].get("D"), 8):
            driver = self.new.driver.get(net)
            if driver and driver[0] in self.places and driver[0] in self.base.insts:
                places.append(self.places[driver[0]])
        if not places:
            raise PatchError(f"no base place near the new register {reg}")
        return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    def base_cone(self, reg):
        """Input pins of the combinational cone of a base register's next state, its clock gates' enables
        included, nearest first: [(inst, pin, net, depth)]."""
        pins = []
        seen = set()
        cell = self.base.cell(reg)
        start = [(reg, p, 0) for p in cell.inputs if p != cell.clock]
        # clock gates on the clock path
        net = self.base.insts[reg]["pins"].get(cell.clock)
        hops = 0
        while net is not None and hops < 64:
            hops += 1
            driver = self.base.driver.get(net)
            if driver is None:
                break
            inst = driver[0]
            c = self.base.cell(inst)
            if c.kind == "icg":
                start += [(inst, p, 0) for p in ("ENA", "SE") if p in self.base.insts[inst]["pins"]]
                net = self.base.insts[inst]["pins"].get("CLK")
            elif c.kind == "comb" and len(c.inputs) == 1:
                net = self.base.insts[inst]["pins"].get(c.inputs[0])
            else:
                break
        frontier = start
        while frontier:
            following = []
            for inst, pin, depth in frontier:
                if (inst, pin) in seen:
                    continue
                seen.add((inst, pin))
                net = self.base.insts[inst]["pins"].get(pin)
                if net is None:
                    continue
                pins.append((inst, pin, net, depth))
                driver = self.base.driver.get(net)
                if driver is None or len(pins) > 4000:
                    continue
                d = self.base.cell(driver[0])
                if d.kind != "comb" or driver[0] in self.spares:
                    continue
                following += [(driver[0], p, depth + 1) for p in d.inputs]
            frontier = following
        return pins

    def rewire(self, reg, differ, base_model, new_model):
        """One input pin of the register's base cone moved to a net of the new cone's value."""
        M = self.patterns.mask
        target = new_model.next_state(reg)
        cone = self.base_cone(reg)
        cone_values = {base_model.values.get(net) for _, _, net, _ in cone}
        # candidate nets: base nets of the value of a net in the new cone that the base cone lacks
        new_cone = []
        cell = self.new.cell(reg)
        for pin in cell.inputs:
            if pin != cell.clock:
                new_cone += self.cone_nets(self.new, self.new.insts[reg]["pins"].get(pin), 12)
        net = self.new.insts[reg]["pins"].get(cell.clock)
        hops = 0
        while net is not None and hops < 64:
            hops += 1
            driver = self.new.driver.get(net)
            if driver is None:
                break
            c = self.new.cell(driver[0])
            if c.kind == "icg":
                for p in ("ENA", "SE"):
                    if p in self.new.insts[driver[0]]["pins"]:
                        new_cone += self.cone_nets(self.new, self.new.insts[driver[0]]["pins"][p], 12)
                net = self.new.insts[driver[0]]["pins"].get("CLK")
            elif c.kind == "comb" and len(c.inputs) == 1:
                net = self.new.insts[driver[0]]["pins"].get(c.inputs[0])
            else:
                break
        candidates = []
        for n in new_cone:
            value = new_model.values.get(n)
            if value is None or value in cone_values:
                continue
            base_net = self.base_net_for(value)
            if base_net is not None and base_net not in candidates:
                candidates.append(base_net)
        self.log(f"eco_patch: rewire {reg}: {len(cone)} cone pins, {len(candidates)} candidate nets")
        if not candidates:
            return False
        # pins whose net the new cone doesn't hold first, then the deepest (nearest the sources)
        new_values = {new_model.values.get(n) for n in new_cone}
        order = sorted(cone, key=lambda c: (base_model.values.get(c[2]) in new_values, -c[3], c[0], c[1]))
        cone_insts = {c[0] for c in cone}
        cone_order = [i for i in self.base.topo_order() if i in cone_insts]
        for inst, pin, old, depth in order:
            if inst in self.spares:
                continue
            for cand in candidates:
                if cand == old:
                    continue
                if self.trial(base_model, reg, cone_order, inst, pin, base_model.values[cand]) != target:
                    continue
                # the whole netlist
                state = self.save()
                self.connect(inst, pin, cand)
                try:
                    self.check(differ, f"rewire of {inst}/{pin}")
                except PatchError as error:
                    self.restore(state)
                    self.log(f"eco_patch: rewire {inst}/{pin} to {cand} refused: {error}")
                    continue
                mended = [k for k in differ if k not in self.differences(*self.simulate())]
                self.cones.append({"point": reg, "kind": "rewire", "pin": f"{inst}/{pin}", "from": old,
                                   "to": cand, "depth": depth, "mended": len(mended),
                                   "mended_points": mended})
                self.log(f"eco_patch: rewire {inst}/{pin} from {old} to {cand} mends {len(mended)} points")
                return True
        return False

    def trial(self, base_model, reg, cone_order, inst, pin, value):
        """The register's next state with one pin of its cone given another value."""
        M = self.patterns.mask
        values = dict(base_model.values)
        dirty = {inst}
        for name in cone_order:
            if name not in dirty:
                continue
            cell = self.base.cell(name)
            pins = self.base.insts[name]["pins"]
            if cell.kind != "comb":
                continue
            args = [value if (name == inst and p == pin) else values.get(pins.get(p), 0) for p in cell.inputs]
            for out, fn in cell.functions.items():
                net = pins.get(out)
                if net is None:
                    continue
                values[net] = fn(*args, M)
                for load, _ in self.base.loads.get(net, []):
                    dirty.add(load)
        if inst == reg or self.base.cell(inst).kind == "icg":
            values = dict(values)
            # a pin of the register or of a clock gate itself
            saved = self.base.insts[inst]["pins"][pin]
            probe = f"__trial_{id(values)}"
            values[probe] = value
            self.base.insts[inst]["pins"][pin] = probe
            try:
                kept, base_model.values = base_model.values, values
                return base_model.next_state(reg, values)
            finally:
                base_model.values = kept
                self.base.insts[inst]["pins"][pin] = saved
        kept, base_model.values = base_model.values, values
        try:
            return base_model.next_state(reg, values)
        finally:
            base_model.values = kept

    def op_patch(self, reg, differ, base_model, new_model):
        """x_new = x OP h at one input pin of the register's cone (its D pin among them), with one spare gate and h
        an existing net or a small new cone of spare gates. Where the base's slacks are given, the pin with the
        most setup slack among the cheapest patches is taken, so that the new gate stays off the critical paths."""
        M = self.patterns.mask
        if "D" not in self.new.insts[reg]["pins"]:
            return False
        target = new_model.next_state(reg)
        base2, new2 = self.validation()
        target2 = new2.next_state(reg)
        cone = self.base_cone(reg)
        cone_insts = {c[0] for c in cone}
        cone_order = [i for i in self.base.topo_order() if i in cone_insts]
        kinds = self.gate_kinds()
        options = []
        for inst, pin, net, depth in cone:
            if inst in self.spares or net not in base_model.values:
                continue
            # the value wanted at the pin, from the register's next state with the pin at 0 and at 1
            wanted = []
            for model, goal in ((base_model, target), (base2, target2)):
                f0 = self.trial(model, reg, cone_order, inst, pin, 0)
                f1 = self.trial(model, reg, cone_order, inst, pin, M)
                e0, e1 = (f0 ^ goal) ^ M, (f1 ^ goal) ^ M
                wanted.append(None if (e0 | e1) != M else (e1 & ~e0 & M, (e0 ^ e1) & M))
            if None in wanted:
                continue
            (must, care), (must2, care2) = wanted
            if care == 0:
                continue
            x, x2 = base_model.values[net], base2.values[net]
            if (x ^ must) & care == 0:
                continue  # this pin already has what the register wants
            near = self.place_of(inst)
            far = {kind for kind in self.free_kinds() if self.nearest(kind, near) > self.radius}
            slack = self.slacks.get(f"{inst}/{pin}", float("inf"))
            for kind in sorted(kinds, key=lambda k: (self.nearest(k, near), k)):
                c, _ = kinds[kind]
                if len(c.inputs) != 2:
                    continue
                fn = c.functions[c.outputs[0]]
                with_one = (fn(x, M, M) ^ must ^ M) & care
                with_zero = (fn(x, 0, M) ^ must ^ M) & care
                if (with_one | with_zero) & care != care:
                    continue
                h_must, h_care = with_one & ~with_zero & care, (with_one ^ with_zero) & care
                one2 = (fn(x2, M, M) ^ must2 ^ M) & care2
                zero2 = (fn(x2, 0, M) ^ must2 ^ M) & care2
                if (one2 | zero2) & care2 != care2:
                    continue
                h_must2, h_care2 = one2 & ~zero2 & care2, (one2 ^ zero2) & care2

                def accept(expr, h_must2=h_must2, h_care2=h_care2):
                    return (self.eval_expr(expr, base2.values) ^ h_must2) & h_care2 == 0

                existing = sorted((n for value, nets in self.sig_index.items() if (value ^ h_must) & h_care == 0
                                   for n in nets if accept(("net", n))), key=self.net_rank)
                if existing:
                    options.append((1, -slack, self.nearest(kind, near), inst, pin, kind, ("net", existing[0])))
                    continue
                literals = self.literals(new_model, base_model, self.new.insts[reg]["pins"]["D"], h_care,
                                         target=h_must)
                for banned in (far, set()):
                    result = self.search(h_must, h_care, literals, 2, banned, accept)
                    if result is not None:
                        options.append((1 + result[1], -slack, self.nearest(kind, near), inst, pin, kind,
                                        result[0]))
                        break
            if len(options) > 200:
                break
        # the cheapest; among them the pin with the most slack, then the nearest spare
        options.sort(key=lambda o: (o[0], o[1], o[2], o[3], o[4], o[5]))
        self.log(f"eco_patch: {reg}: {len(options)} OP patches found")
        for cost, negative_slack, distance, inst, pin, kind, h_expr in options[:12]:
            self.log(f"eco_patch:   {inst}/{pin} {kind}, {cost} gates, base slack {-negative_slack:.1f} ps, "
                     f"spare {distance:.1f} um away")
        for cost, negative_slack, _, inst, pin, kind, h_expr in options[:40]:
            old = self.base.insts[inst]["pins"][pin]
            expr = ("gate", kind, [("net", old), h_expr])
            if not self.fits(expr):
                continue
            size_before = len(self.gates)
            state = self.save()
            try:
                out = self.realize(expr, self.place_of(inst), f"{reg} {inst}/{pin} OP h")
                self.connect(inst, pin, out)
                self.check(differ, f"OP patch of {reg} at {inst}/{pin}")
            except PatchError as error:
                self.restore(state)
                self.log(f"eco_patch: {reg}: {inst}/{pin} = x {kind} h refused: {error}")
                continue
            h_text = h_expr[1] if h_expr[0] == "net" else f"{cost - 1} new gates"
            slack_text = "unknown" if negative_slack == float("-inf") else f"{-negative_slack:.1f} ps"
            self.cones.append({"point": reg, "kind": f"{inst}/{pin} = x {kind} h", "x": old, "h": h_text,
                               "gates": len(self.gates) - size_before, "base slack at the pin": slack_text})
            self.log(f"eco_patch: {reg}: {inst}/{pin} = x {kind} h, h {h_text}, base slack {slack_text}")
            return True
        return False

    def copy_cone(self, reg, differ, base_model, new_model):
        """The last resort: the new netlist's cone of the register's D, on spares."""
        M = self.patterns.mask
        cell = self.base.cell(reg)
        pins = self.base.insts[reg]["pins"]
        gate = base_model.gate_enable(pins.get(cell.clock))
        target = new_model.next_state(reg)
        if (target ^ base_model.state(reg)) & (gate ^ M):
            raise PatchError(f"{reg}: changes where its clock gate holds it, which no copy of the D cone mends")
        d_new = self.new.insts[reg]["pins"].get("D")
        if d_new is None:
            return False
        size_before = len(self.gates)
        net, _ = self.build(new_model, base_model, d_new, gate, self.place_of(reg), f"{reg} copy")
        self.connect(reg, "D", net)
        self.check(differ, f"copy of {reg}")
        size = len(self.gates) - size_before
        self.cones.append({"point": reg, "kind": "copy of the cone", "gates": size})
        self.log(f"eco_patch: {reg}: cone copied, {size} gates")
        return True

    def patch_point(self, key, differ, base_model, new_model):
        """An output port or a macro input: its driver's net replaced by a built one."""
        M = self.patterns.mask
        kind, name = key.split(":", 1)
        if kind == "out":
            raise PatchError(f"{key}: an output port whose driver changed; not handled")
        inst, pin = name.rsplit("/", 1)
        net_new = self.new.insts[inst]["pins"][pin]
        net, _ = self.build(new_model, base_model, net_new, M, self.place_of(inst), key)
        self.connect(inst, pin, net)
        self.check(differ, f"patch of {key}")
        self.cones.append({"point": key, "kind": "macro input rebuilt"})
        return True

    def verify(self, seed, width):
        patterns = Patterns(width, seed, self.directed)
        base_model, new_model = self.simulate(patterns)
        return self.differences(base_model, new_model)


def write_outputs(patcher, out, args):
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"# generated-by: scripts/eco_patch.py (base {args.base}, new {args.new}, spares {args.spares}); "
             "do not edit",
             "# eco_new_net NAME and eco_connect INSTANCE PIN NET are defined by the layout stage"]
    for edit in patcher.edits:
        if edit[0] == "net":
            lines.append(f"eco_new_net {{{edit[1]}}}")
        else:
            lines.append(f"eco_connect {{{edit[1]}}} {edit[2]} {{{edit[3]}}}")
    (out / "edits.tcl").write_text("\n".join(lines) + "\n")
    columns = ["gate", "kind", "spare", "master", "group", "inputs", "output", "distance_um", "purpose"]
    rows = ["\t".join(columns)] + ["\t".join(str(g[c]) for c in columns) for g in patcher.gates]
    (out / "gates.tsv").write_text("# generated-by: scripts/eco_patch.py\n" + "\n".join(rows) + "\n")
    text = ["# generated-by: scripts/eco_patch.py", f"points that differed at first: {len(patcher.first_differences)}"]
    for key in ("new_registers", "changed_registers", "other_points", "removed_registers"):
        text.append(f"{key.replace('_', ' ')}: {len(patcher.found[key])}")
        for name in patcher.found[key]:
            sizes = patcher.cone_sizes.get(name)
            if sizes is None:
                text.append(f"  {name}")
            elif sizes[0] is None:
                text.append(f"  {name} (cone of {sizes[1]} cells in the new netlist)")
            else:
                text.append(f"  {name} (cone of {sizes[0]} cells in the base, {sizes[1]} in the new netlist)")
    text.append("patch:")
    for cone in patcher.cones:
        details = ", ".join(f"{k} {v}" for k, v in cone.items() if k not in ("point", "kind", "mended_points"))
        text.append(f"  {cone['point']}: {cone['kind']}{'; ' + details if details else ''}")
    (out / "cones.txt").write_text("\n".join(text) + "\n")
    summary = {"found": patcher.found, "cone_sizes": patcher.cone_sizes, "cones": patcher.cones, "gates": patcher.gates,
               "edits": len(patcher.edits), "verified": patcher.verified}
    (out / "spares_used.txt").write_text("# generated-by: scripts/eco_patch.py; spares that the ECO has taken\n" +
                                         "".join(f"{name}\n" for name in sorted(patcher.used)))
    spare_regs = [c["spare"] for c in patcher.cones if c["kind"] == "new register"]
    (out / "points.tcl").write_text(
        "# generated-by: scripts/eco_patch.py; the changed registers and the spare registers that took new ones\n"
        f"set eco_changed_registers {{{' '.join('{' + r + '}' for r in patcher.found['changed_registers'])}}}\n"
        f"set eco_spare_registers {{{' '.join('{' + r + '}' for r in spare_regs)}}}\n")
    (out / "patch.json").write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            slacks[nl.plain(fields[0])] = float(fields[1])
        except (IndexError, ValueError) as error:
            raise PatchError(f"{path}:{number}: unread slack line") from error
    if not slacks:
        raise PatchError(f"{path} holds no slack")
    return slacks


def library(paths, masters):
    liberty = nl.read_liberty_cells(paths, masters)
    return {name: Cell(name, data) for name, data in liberty.items()}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--base", required=True, help="the base's final netlist, spares included")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesis netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--spares", required=True, help="the spare table (group, instance, master, x_um, y_um)")
    parser.add_argument("--def", dest="def_file", required=True, help="the base DEF, for places")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the platform's slow ones)")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in both netlists (scan_en=0: functional mode)")
    parser.add_argument("--ignore", action="append", default=[],
                        help="points left uncompared, as out:PORT, reg:NAME or macro:INST/PIN patterns "
                             "(scan outputs, which synthesis ties)")
    parser.add_argument("--width", type=int, default=2048, help="random patterns of the search")
    parser.add_argument("--verify-width", type=int, default=16384, help="patterns of the final check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--radius", type=float, default=25.0,
                        help="um within which a spare of an equivalent mapping beats a farther one of the kind")
    parser.add_argument("--slacks", help="the base's setup slack at each pin (pin, slack in ps), so that a "
                        "patch keeps off the critical paths")
    parser.add_argument("--max-cone", type=int, default=40, help="gates a copied cone may take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        paths = args.liberty or nl.platform(["[cell_libs slow]"])[0]
        masters = set()
        for path in (args.base, args.new):
            masters |= set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(path).read_text(), re.M))
        cells = library(paths, masters)
        holds = {}
        for item in args.hold:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise PatchError(f"--hold {item}: give PORT=0 or PORT=1")
            holds[port] = int(value)
        base = Netlist(args.base, args.top, cells, holds)
        new = Netlist(args.new, args.top, cells, holds)
        spares = read_spares(args.spares)
        places = read_places(args.def_file)
        patcher = Patcher(base, new, spares, places, args.width, args.seed, args.max_cone, print,
                          args.ignore)
        patcher.radius = args.radius
        if args.slacks:
            patcher.slacks = read_slacks(args.slacks)
        patcher.run()
        remaining = patcher.verify(args.seed + 1000, args.verify_width)
        if remaining:
            raise PatchError(f"the check on fresh patterns finds {len(remaining)} points that differ, first "
                             f"{remaining[:3]}")
        patcher.verified = {"seed": args.seed + 1000, "patterns": args.verify_width, "points_differ": 0}
        write_outputs(patcher, Path(args.out), args)
    except (PatchError, nl.ReadError, OSError) as error:
        print(f"FAIL eco_patch: {error}")
        return 1
    print(f"eco_patch: {len(patcher.found['new_registers'])} new registers, "
          f"{len(patcher.found['changed_registers'])} changed registers, {len(patcher.gates)} spares used, "
          f"{len(patcher.edits)} edits; the patched base equals the new netlist on {args.verify_width} fresh patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
