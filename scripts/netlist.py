# Readers shared by the scan scripts: flat gate netlists, Liberty cells and scan chain files

import gzip
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


class ReadError(Exception):
    pass


def platform(words):
    """Values from flow/common/platform.tcl, one Tcl expression each, as lists of words."""
    script = f"source {ROOT / 'flow/common/platform.tcl'}\n" + "".join(f"puts [join {word}]\n" for word in words)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise ReadError(f"platform.tcl could not be read: {result.stderr.strip()}")
    return [line.split() for line in result.stdout.splitlines()]


# netlist

def plain(name):
    """A name as the layout tools and the netlist both mean it: no escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path, top):
    """(ports {name: (direction, width)}, instances [(master, name, {pin: net})]) of a flat module."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if match is None:
        raise ReadError(f"{path} has no module {top}")
    body = match.group(1)
    header_end = body.index(";")
    ports = {}
    instances = []
    for statement in split_statements(body[header_end + 1:]):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.fullmatch(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
            if declaration is None:
                raise ReadError(f"unread declaration in {path}: {statement[:80]}")
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
            for name in declaration.group(5).split(","):
                ports[plain(name)] = (keyword, width)
        elif keyword in ("wire", "assign", "supply0", "supply1"):
            if keyword == "assign":
                raise ReadError(f"{path} has an assign statement, which these checks don't trace: {statement[:80]}")
            continue
        else:
            instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
            if instance is None:
                raise ReadError(f"unread statement in {path}: {statement[:80]}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", instance.group(3)):
                pins[pin] = plain(net) if net.strip() else None
            instances.append((instance.group(1), plain(instance.group(2)), pins))
    return ports, instances


def split_statements(body):
    """Statements up to each ';', with escaped names (which may hold ';') kept whole."""
    statements, current, index = [], [], 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end + 1])
            index = end + 1
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return statements


# Liberty

def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return path.open()


def read_liberty_cells(paths, wanted):
    """{cell: {"pins": {pin: direction}, "functions": {pin: text}, "ff": (state, inverse, clock, next),
    "clock_gate": bool}} for the cells named in wanted; the first file that holds a cell wins."""
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        starts = [(match.start(), match.end(), match.group(1))
                  for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, (_, end, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            stop = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(text[end:stop])
    return cells


def read_cell(body):
    """A cell's pins and behaviour; each group is read up to the next one, since its attributes come first."""
    cell = {"pins": {}, "functions": {}, "ff": None, "clock_gate": False}
    if re.search(r"clock_gating_integrated_cell\s*:", body):
        cell["clock_gate"] = True
    groups = list(re.finditer(r"\b(pin|ff|latch|statetable|bus|bundle)\s*\(([^)]*)\)\s*\{", body))
    for index, match in enumerate(groups):
        stop = groups[index + 1].start() if index + 1 < len(groups) else len(body)
        group = body[match.end():stop]
        kind = match.group(1)
        names = [name.strip().strip('"') for name in match.group(2).split(",")]
        if kind == "pin":
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
            if direction is None or direction.group(1) == "internal":
                continue
            cell["pins"][names[0]] = direction.group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
            if function:
                cell["functions"][names[0]] = function.group(1)
        elif kind == "ff":
            clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", group)
            state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", group)
            if clock is None or state is None:
                raise ReadError("a flip-flop with no clock or no next state")
            cell["ff"] = (names[0], names[1], clock.group(1), state.group(1))
            # asynchronous clear and preset (the top's reset synchronizers); where both act, the state
            # takes clear_preset_var1
            clear = re.search(r"\bclear\s*:\s*\"([^\"]*)\"", group)
            preset = re.search(r"\bpreset\s*:\s*\"([^\"]*)\"", group)
            both = re.search(r"\bclear_preset_var1\s*:\s*\"?(\w+)", group)
            if clear or preset:
                cell["ff_async"] = (clear.group(1) if clear else None, preset.group(1) if preset else None,
                                    both.group(1) if both else None)
        elif kind in ("bus", "bundle"):
            raise ReadError("a cell with a bus or bundle")
        elif kind == "latch" or not cell["clock_gate"]:
            cell["latch"] = True
    return cell


def verilog_expression(function):
    """A Liberty function as a Verilog expression: ! inverts, * & and a space join by AND, + | by OR."""
    if "'" in function:
        raise ReadError(f"postfix inversion in the Liberty function {function!r}")
    tokens = re.findall(r"\w+|[!*&+|^()]", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.fullmatch(r"\w+", token) or token in ("(", "!")
        previous_end = previous is not None and (re.fullmatch(r"\w+", previous) or previous == ")")
        if operand_start and previous_end:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("0", "1"):
            out.append("1'b" + token)
        else:
            out.append(token)
        previous = token
    return " ".join(out)


# chain file

def read_chains(path):
    """[{"index", "clock", "stages", "in", "out", "registers": [names]}] from the stitch stage's chain file."""
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) clock (\S+) stages (\d+) in (\S+) out (\S+)", line.strip())
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2), "stages": int(header.group(3)),
                           "in": plain(header.group(4)), "out": plain(header.group(5)), "registers": []})
        elif line.startswith(" ") and chains:
            chains[-1]["registers"].append(plain(line))
        else:
            raise ReadError(f"{path}:{number}: unread line: {line[:80]}")
    if not chains:
        raise ReadError(f"{path} holds no chain")
    for chain in chains:
        if chain["stages"] != len(chain["registers"]):
            raise ReadError(f"{path}: chain {chain['index']} claims {chain['stages']} stages and lists "
                            f"{len(chain['registers'])}")
    return chains


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
