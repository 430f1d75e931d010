"""The PLL's LEF, its three Liberty files and its simulation model agree on pins, directions, widths and size."""

import os
import re
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
VIEWS = {
    "lef": "views/apg_pll.lef",
    "ss": "views/apg_pll_ss.lib",
    "tt": "views/apg_pll_tt.lib",
    "ff": "views/apg_pll_ff.lib",
    "model": "tb/models/apg_pll.sv",
}
CASES = ROOT / "tests" / "cases" / "pll_views"

# the requirements' figures for the black box
CELL = "apg_pll"
SIZE_UM = (40.0, 30.0)
SIGNALS = {"REFCLK": "input", "CLKOUT": "output", "EN": "input", "LOCK": "output",
           **{f"CFG[{bit}]": "input" for bit in range(16)}}
SUPPLIES = {"VDDPLL": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}
BLOCKED_LAYERS = [f"M{n}" for n in range(1, 8)]
SETUP_NS = 0.120
HOLD_NS = 0.040
CLKOUT_MAX_CAP_PF = 0.015
PIN_CAP_PF = (0.0005, 0.010)


def tech_lef():
    if "FLOW_HOME" not in os.environ:
        pytest.fail("FLOW_HOME is not set, so the ASAP7 technology LEF can't be read")
    path = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
    if not path.is_file():
        pytest.fail(f"{path} is missing")
    return path


# LEF

def routing_layers(path):
    """{layer: {type, direction, pitch, width, area}} of the routing layers; each key from its first statement."""
    layers = {}
    for match in re.finditer(r"^LAYER\s+(\w+)\s*$(.*?)^END\s+\1\b", path.read_text(), re.M | re.S):
        values = {}
        for line in match.group(2).splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if len(words) >= 2 and words[0] in ("TYPE", "DIRECTION"):
                values.setdefault(words[0].lower(), words[1])
            elif len(words) >= 2 and words[0] in ("PITCH", "WIDTH", "AREA"):
                values.setdefault(words[0].lower(), float(words[1]))
        if values.get("type") == "ROUTING":
            layers[match.group(1)] = values
    return layers


def read_macro(path):
    """The macro's class, size, pins {name: {direction, use, shapes}} and obstructions {layer: [rects]}."""
    macro = {"pins": {}, "obs": {}}
    pin = layer = None
    in_obs = False
    for line in path.read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], {"shapes": []})
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and pin is not None and words[1:] and words[1] in macro["pins"]:
            pin = None
    return macro


def near(a, b, tolerance=1e-6):
    return abs(a - b) <= tolerance


def lef_faults(path, layers):
    faults = []
    macro = read_macro(path)
    if macro.get("name") != CELL:
        faults.append(f"the LEF's macro is {macro.get('name')}, not {CELL}")
    if macro.get("class") != "BLOCK":
        faults.append(f"the LEF's class is {macro.get('class')}, not BLOCK")
    width, height = macro.get("size", (0.0, 0.0))
    if not (near(width, SIZE_UM[0]) and near(height, SIZE_UM[1])):
        faults.append(f"the macro is {width} x {height} um, not {SIZE_UM[0]} x {SIZE_UM[1]}")
    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if pin.get("use") not in ("POWER", "GROUND")}
    faults += [f"the LEF lacks pin {name}" for name in SIGNALS if name not in signals]
    faults += [f"the LEF has an extra signal pin {name}" for name in signals if name not in SIGNALS]
    residues = set()
    for name, pin in signals.items():
        if name in SIGNALS and pin.get("direction") != SIGNALS[name]:
            faults.append(f"LEF pin {name} is {pin.get('direction')}, not {SIGNALS[name]}")
        if not pin["shapes"]:
            faults.append(f"LEF pin {name} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            rule = layers.get(layer)
            if rule is None or layer in SUPPLY_LAYERS:
                faults.append(f"LEF pin {name} is on {layer}, which is not a signal routing layer")
                continue
            if rule.get("direction") != "HORIZONTAL":
                faults.append(f"LEF pin {name} is on {layer}, whose tracks are {rule.get('direction', '').lower()}: "
                              "a west-edge pin needs a horizontal layer")
            if not near(x0, 0.0):
                faults.append(f"LEF pin {name} does not touch the west edge (x = {x0})")
            if not near(y1 - y0, rule["width"]):
                faults.append(f"LEF pin {name} is {y1 - y0:.3f} um wide, and {layer} wires are {rule['width']}")
            if (x1 - x0) * (y1 - y0) < rule.get("area", 0.0) - 1e-9:
                faults.append(f"LEF pin {name} is smaller than the minimum area of {layer}")
            if not (0.0 <= y0 and y1 <= height and x1 <= width):
                faults.append(f"LEF pin {name} lies outside the macro")
            residues.add((layer, round(((y0 + y1) / 2) % rule["pitch"], 6)))
    if len(residues) > 1:
        faults.append(f"the signal pins are not on one track grid: {sorted(residues)}")
    centres = sorted((y0 + y1) / 2 for pin in signals.values() for _, (_, y0, _, y1) in pin["shapes"])
    pitch = min((layers[layer]["pitch"] for layer, _ in residues), default=0.0)
    if any(b - a < pitch - 1e-6 for a, b in zip(centres, centres[1:])):
        faults.append("two signal pins are closer than one track")
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"the LEF lacks supply pin {name}")
            continue
        if pin.get("use") != use:
            faults.append(f"LEF pin {name} has USE {pin.get('use')}, not {use}")
        if not pin["shapes"] or any(layer not in SUPPLY_LAYERS for layer, _ in pin["shapes"]):
            faults.append(f"LEF pin {name} is not on {'/'.join(sorted(SUPPLY_LAYERS))} alone")
    for layer in BLOCKED_LAYERS:
        if not any(near(x0, 0) and near(y0, 0) and x1 >= width - 1e-6 and y1 >= height - 1e-6
                   for x0, y0, x1, y1 in macro["obs"].get(layer, [])):
            faults.append(f"the obstruction on {layer} does not cover the whole macro")
    return faults


# Liberty

def liberty_tree(text):
    """Groups as (kind, [names], [attributes as (key, value)], [groups]); enough for a hand-written view."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]:!]+|[(){};,:]', text)
    position = 0

    def group(kind, names):
        nonlocal position
        attributes, groups = [], []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, names, attributes, groups)
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes.append((key, value))
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [word.strip('"') for word in tokens[position + 1:close] if word != ","]
                position = close + 1
                if tokens[position] == "{":
                    position += 1
                    groups.append(group(key, arguments))
                else:
                    if tokens[position] == ";":
                        position += 1
                    attributes.append((key, arguments))
            else:
                raise ValueError(f"unexpected Liberty token {tokens[position]!r} after {key!r}")
        raise ValueError("unterminated Liberty group")

    while tokens[position] != "library":
        position += 1
    close = tokens.index(")", position)
    names = [word.strip('"') for word in tokens[position + 2:close]]
    position = close + 2
    return group("library", names)


def attribute(node, key, default=None):
    return next((value for name, value in node[2] if name == key), default)


def children(node, *kinds):
    return [child for child in node[3] if child[0] in kinds]


def liberty_faults(path):
    label = path.name
    try:
        library = liberty_tree(path.read_text())
    except (ValueError, IndexError) as error:
        return [f"{label} can't be read: {error}"]
    faults = []
    if attribute(library, "time_unit") != "1ns":
        faults.append(f"{label}: the time unit is {attribute(library, 'time_unit')}, not 1ns")
    load = attribute(library, "capacitive_load_unit")
    if not load or [word.lower() for word in load] != ["1", "pf"]:
        faults.append(f"{label}: the load unit is {load}, not (1, pf)")
    types = {node[1][0]: node for node in children(library, "type")}
    cells = [node for node in children(library, "cell") if node[1] == [CELL]]
    if not cells:
        return faults + [f"{label} has no cell {CELL}"]
    cell = cells[0]
    powered = children(cell, "pg_pin", "leakage_power") + [attribute(cell, "cell_leakage_power")]
    pins = {}
    for node in children(cell, "pin", "bus"):
        names = node[1]
        if node[0] == "bus":
            kind = types.get(attribute(node, "bus_type"))
            if kind is None:
                faults.append(f"{label}: bus {names[0]} has no type")
                continue
            low, high = sorted((int(attribute(kind, "bit_from")), int(attribute(kind, "bit_to"))))
            names = [f"{names[0]}[{bit}]" for bit in range(low, high + 1)]
        for name in names:
            pins[name] = node
        powered += children(node, "internal_power")
    if any(powered):
        faults.append(f"{label} describes power")
    faults += [f"{label} lacks pin {name}" for name in SIGNALS if name not in pins]
    faults += [f"{label} has an extra pin {name}" for name in pins if name not in SIGNALS]
    for name, node in pins.items():
        direction = attribute(node, "direction")
        if name in SIGNALS and direction != SIGNALS[name]:
            faults.append(f"{label}: pin {name} is {direction}, not {SIGNALS[name]}")
        arcs = children(node, "timing")
        if direction == "input":
            capacitance = float(attribute(node, "capacitance", "0"))
            if not PIN_CAP_PF[0] <= capacitance <= PIN_CAP_PF[1]:
                faults.append(f"{label}: pin {name} has {capacitance} pF, not a few fF")
        if name == "REFCLK" and attribute(node, "clock") != "true":
            faults.append(f"{label}: REFCLK is not a clock pin")
        if name in ("CLKOUT", "LOCK") and arcs:
            faults.append(f"{label}: {name} has a timing arc; the clock is created in the constraints and LOCK is asynchronous")
        if name == "CLKOUT" and not near(float(attribute(node, "max_capacitance", "0")), CLKOUT_MAX_CAP_PF):
            faults.append(f"{label}: CLKOUT's max_capacitance is not {CLKOUT_MAX_CAP_PF} pF")
        if name == "EN" or name.startswith("CFG["):
            for kind, figure in (("setup_rising", SETUP_NS), ("hold_rising", HOLD_NS)):
                found = [arc for arc in arcs if attribute(arc, "timing_type") == kind and attribute(arc, "related_pin") == "REFCLK"]
                values = [float(value) for arc in found for table in children(arc, "rise_constraint", "fall_constraint")
                          for row in attribute(table, "values", []) for value in row.split(",")]
                if len(found) != 1 or len(values) < 2 or any(not near(value, figure) for value in values):
                    faults.append(f"{label}: {name} has no {kind} of {figure} ns to REFCLK")
    return faults


# model

def model_ports(path):
    """{port bit: direction} and {name: value} of the realtime parameters, from the model's ANSI header."""
    code = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    header = re.search(rf"\bmodule\s+{CELL}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", code, re.S)
    if header is None:
        return None, {}
    ports = {}
    for declaration in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)\s*",
                             declaration)
        if match is None:
            ports[declaration.strip()] = "unread"
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    times = {name: float(value) for name, value in re.findall(r"localparam\s+realtime\s+(\w+)\s*=\s*([0-9.]+)", code)}
    return ports, times


def model_faults(path):
    ports, times = model_ports(path)
    if ports is None:
        return [f"{path.name} has no module {CELL}"]
    faults = [f"the model lacks port {name}" for name in SIGNALS if name not in ports]
    faults += [f"the model has an extra port {name}" for name in ports if name not in SIGNALS]
    faults += [f"model port {name} is {way}, not {SIGNALS[name]}" for name, way in ports.items()
               if name in SIGNALS and way != SIGNALS[name]]
    if not (near(times.get("Setup", -1), SETUP_NS) and near(times.get("Hold", -1), HOLD_NS)):
        faults.append(f"the model checks a window of {times}, not setup {SETUP_NS} and hold {HOLD_NS} ns")
    return faults


def view_faults(paths):
    layers = routing_layers(tech_lef())
    faults = lef_faults(paths["lef"], layers)
    for corner in ("ss", "tt", "ff"):
        faults += liberty_faults(paths[corner])
    return faults + model_faults(paths["model"])


def test_views_agree():
    assert view_faults({key: ROOT / path for key, path in VIEWS.items()}) == []


def test_layers_read():
    layers = routing_layers(tech_lef())
    assert layers["M4"] == {"type": "ROUTING", "direction": "HORIZONTAL", "pitch": 0.048, "width": 0.024, "area": 0.002}
    assert layers["M5"]["direction"] == "VERTICAL"


@pytest.mark.parametrize("case", sorted(path.name for path in CASES.iterdir() if path.is_dir()))
def test_bad_views_are_caught(case):
    """Each case replaces some views with faulty ones; expected.txt lists the faults that must be reported."""
    folder = CASES / case
    paths = {key: ROOT / path for key, path in VIEWS.items()}
    for key, path in VIEWS.items():
        if (folder / Path(path).name).is_file():
            paths[key] = folder / Path(path).name
    expected = [line for line in (folder / "expected.txt").read_text().splitlines() if line.strip()]
    found = view_faults(paths)
    for fault in expected:
        assert any(fault in line for line in found), f"{case}: '{fault}' not reported; found {found}"
