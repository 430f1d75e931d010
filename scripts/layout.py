# DEF and LEF readers for the layout checks: outline, rows, cells, pins and routed layers

import re
from pathlib import Path

# DEF orientations by the names the plan uses
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class ReadError(Exception):
    pass


def read_lef_masters(paths):
    """{master: {"class": text, "size": (w, h)}} from LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def read_def(path):
    """The outline, rows, components, pins and the layers of routed wires, in microns."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if design is None or die is None:
        raise ReadError(f"{path} has no DESIGN or no rectangular DIEAREA")
    layout = {"design": design.group(1), "die": tuple(int(value) / scale for value in die.groups()),
              "rows": [], "components": {}, "pins": {}, "wire_layers": {}, "special_layers": {}}

    # rows: name site x y orient DO nx BY ny STEP sx sy
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        layout["rows"].append({"site": site, "x": int(x) / scale, "y": int(y) / scale,
                               "count": int(count_x) * int(count_y), "step": int(step_x) / scale})

    components = section(text, "COMPONENTS", path)
    for record in records(components):
        words = record.split()
        placement = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
        entry = {"master": words[1], "status": None}
        if placement:
            entry.update(status=placement.group(1), x=int(placement.group(2)) / scale,
                         y=int(placement.group(3)) / scale, orient=placement.group(4))
        layout["components"][unescape(words[0])] = entry

    pins = section(text, "PINS", path)
    for record in records(pins):
        name = unescape(record.split()[0])
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", record)
        use = re.search(r"\+\s+USE\s+(\w+)", record)
        entry = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
                 "ports": []}
        # A pin may have several ports, each a placement followed by its shapes.
        for port in re.split(r"\+\s+PORT\b", record):
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if placed is None:
                continue
            x, y = int(placed.group(2)), int(placed.group(3))
            for layer, x1, y1, x2, y2 in shapes:
                box = pin_box(placed.group(4), int(x1), int(y1), int(x2), int(y2))
                entry["ports"].append((layer, tuple((x + dx) / scale if index % 2 == 0 else (y + dx) / scale
                                                        for index, dx in enumerate(box))))
        layout["pins"][name] = entry

    for key, name in (("wire_layers", "NETS"), ("special_layers", "SPECIALNETS")):
        body = section(text, name, path, required=False)
        for record in records(body):
            net = unescape(record.split()[0])
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\w+)", record))
            if layers:
                layout[key][net] = layers
    return layout


def pin_box(orient, x1, y1, x2, y2):
    """A pin shape's corners after the pin's orientation, relative to its placement."""
    corners = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
               "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1), "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1)}
    if orient not in corners:
        raise ReadError(f"unknown pin orientation {orient}")
    return corners[orient]


def section(text, name, path, required=True):
    match = re.search(r"^\s*" + name + r"\s+(\d+)\s*;(.*?)^\s*END\s+" + name + r"\b", text, re.M | re.S)
    if match is None:
        if required:
            raise ReadError(f"{path} has no {name} section")
        return ""
    return match.group(2)


def records(body):
    """The records of a DEF section: each begins with '-' and ends with ';'."""
    return [record.strip()[1:].strip() for record in re.split(r";\s*(?=-|\Z)", body) if record.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def utilization(layout, masters):
    """The plan's utilization: standard cells (taps, ties, clock and repair buffers included, fill and decap not)
    and macros, over the core area (the rows' bounding box). Returns (percent, figures)."""
    rows = layout["rows"]
    if not rows:
        raise ReadError("the DEF has no rows, so the core is unknown")
    left = min(row["x"] for row in rows)
    right = max(row["x"] + row["count"] * row["step"] for row in rows)
    bottom = min(row["y"] for row in rows)
    pitch = sorted({row["y"] for row in rows})
    if len(pitch) < 2:
        raise ReadError("the DEF has fewer than two rows, so the row height is unknown")
    row_height = min(b - a for a, b in zip(pitch, pitch[1:]))
    top = max(row["y"] for row in rows) + row_height
    core = (right - left) * (top - bottom)
    cells = macros = excluded = 0.0
    count = 0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise ReadError(f"no LEF size for {component['master']} ({name})")
        area = master["size"][0] * master["size"][1]
        kind = master["class"]
        if kind.startswith("BLOCK"):
            macros += area
        elif kind == "CORE SPACER":
            excluded += area
        else:
            cells += area
            count += 1
    figures = {"core_um2": core, "cells_um2": cells, "cell_count": count, "macros_um2": macros,
               "fill_um2": excluded, "core_box": (left, bottom, right, top)}
    return 100.0 * (cells + macros) / core, figures
