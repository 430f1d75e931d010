#!/usr/bin/env python3
"""Shapes that an ECO changed, per layer: compares the signal wiring of two DEFs (base and ECO) net by net.

Each wire segment, patch and via of a net's routing is one shape; a via counts on its cut layer and on both its
metal layers (from the DEF's VIAS and the technology LEF), as sign-off's frozen check reads the layers. A shape that is in one DEF and not at the same place of the same net in the other is
changed. The special nets (supplies) are compared whole, and so are the components (every cell's master, place and
orientation, fill included). Writes a table, the layers that stayed untouched, and fails when the DEFs can't be
read, or with --expect-untouched when a listed layer changed, or when a component or a special net changed.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class ReadError(Exception):
    pass


def section(text, name, path):
    match = re.search(r"\n" + name + r"\s+\d+\s*;(.*?)\nEND " + name, text, re.S)
    if match is None:
        if name in ("NETS", "COMPONENTS"):
            raise ReadError(f"{path} has no {name} section")
        return ""
    return match.group(1)


def via_layers(text, lef_paths):
    """Layers of each via (its metals and its cut), from the DEF's VIAS and the LEFs' VIA definitions."""
    layers = {}
    for name, body in re.findall(r"-\s+(\S+)(.*?);", section(text, "VIAS", "")):
        named = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if named:
            layers[name] = list(named.groups())
        else:
            rects = list(dict.fromkeys(re.findall(r"RECT\s+(\S+)", body)))
            if rects:
                layers[name] = rects
    for path in lef_paths:
        lef = Path(path).read_text()
        for name, body in re.findall(r"\nVIA\s+(\S+).*?\n(.*?)\nEND\s+\1", lef, re.S):
            found = list(dict.fromkeys(re.findall(r"LAYER\s+(\S+)\s*;", body)))
            if found:
                layers.setdefault(name, found)
    return layers


def net_shapes(text, cuts, path):
    """{net: Counter of (layer, shape text)} of the NETS section's routing."""
    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement[1:].split(None, 1)[0].replace("\\", "")
        shapes = Counter()
        for element in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            element = element.split("+", 1)[0].strip()
            if not element:
                continue
            words = element.split()
            layer = words[0]
            body = " ".join(words[1:])
            # points: a star repeats the coordinate before it
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body)
            resolved = []
            last = (None, None)
            for x, y in points:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
                resolved.append((x, y))
                last = (x, y)
            tail = re.sub(r"\([^)]*\)", " ", body)
            tail = re.sub(r"\b(TAPERRULE|STYLE|SHAPE|MASK)\s+\S+", " ", tail).split()
            via = [w for w in tail if w not in ("RECT", "VIRTUAL", "TAPER") and not re.fullmatch(r"-?\d+", w)]
            if "RECT" in tail:
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", body)
                shapes[(layer, f"patch {resolved[0]} {rect.groups() if rect else body}")] += 1
            elif via:
                layers = cuts.get(via[0])
                if layers is None:
                    raise ReadError(f"{path}: via {via[0]} of net {name} is defined nowhere")
                if len(resolved) > 1:
                    shapes[(layer, f"wire {resolved[:-1]}")] += 1
                # a via is a shape on its cut and on both its metals, as the frozen check reads it
                for via_layer in layers:
                    shapes[(via_layer, f"via {via[0]} {resolved[-1]}")] += 1
            elif len(resolved) >= 2:
                shapes[(layer, f"wire {resolved}")] += 1
            elif len(resolved) == 1:
                shapes[(layer, f"point {resolved}")] += 1
            else:
                raise ReadError(f"{path}: unread routing of net {name}: {element[:60]}")
        nets[name] = shapes
    return nets


def compare(base_path, eco_path, lef_paths):
    base_text = Path(base_path).read_text()
    eco_text = Path(eco_path).read_text()
    cuts = via_layers(base_text, lef_paths)
    cuts.update(via_layers(eco_text, lef_paths))
    base = net_shapes(base_text, cuts, base_path)
    eco = net_shapes(eco_text, cuts, eco_path)
    per_layer = {}
    for net in sorted(set(base) | set(eco)):
        old = base.get(net, Counter())
        new = eco.get(net, Counter())
        for (layer, _), count in (old - new).items():
            entry = per_layer.setdefault(layer, {"base": 0, "eco": 0, "removed": 0, "added": 0, "nets": set()})
            entry["removed"] += count
            entry["nets"].add(net)
        for (layer, _), count in (new - old).items():
            entry = per_layer.setdefault(layer, {"base": 0, "eco": 0, "removed": 0, "added": 0, "nets": set()})
            entry["added"] += count
            entry["nets"].add(net)
        for (layer, _), count in old.items():
            per_layer.setdefault(layer, {"base": 0, "eco": 0, "removed": 0, "added": 0, "nets": set()})["base"] += count
        for (layer, _), count in new.items():
            per_layer.setdefault(layer, {"base": 0, "eco": 0, "removed": 0, "added": 0, "nets": set()})["eco"] += count
    components = section(base_text, "COMPONENTS", base_path) == section(eco_text, "COMPONENTS", eco_path)
    specials = section(base_text, "SPECIALNETS", base_path) == section(eco_text, "SPECIALNETS", eco_path)
    return per_layer, components, specials


def layer_key(name):
    match = re.fullmatch(r"([A-Z]+)(\d+)", name)
    return (int(match.group(2)), match.group(1) != "M") if match else (99, name)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with via definitions")
    parser.add_argument("--layers", default="M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9,V9",
                        help="the layers reported, in order")
    parser.add_argument("--expect-untouched", default="", help="comma-separated layers that must not change")
    parser.add_argument("--out", help="file for the table (also printed)")
    args = parser.parse_args(argv)
    try:
        per_layer, components, specials = compare(args.base, args.eco, args.lef)
    except (ReadError, OSError) as error:
        print(f"FAIL eco_layers: {error}")
        return 1
    layers = args.layers.split(",")
    unknown = sorted(set(per_layer) - set(layers), key=layer_key)
    lines = [f"# generated-by: scripts/eco_layers.py --base {args.base} --eco {args.eco}",
             f"{'layer':8} {'base shapes':>12} {'ECO shapes':>11} {'removed':>8} {'added':>6} {'nets':>5}"]
    untouched = []
    for layer in layers + unknown:
        entry = per_layer.get(layer, {"base": 0, "eco": 0, "removed": 0, "added": 0, "nets": set()})
        lines.append(f"{layer:8} {entry['base']:12d} {entry['eco']:11d} {entry['removed']:8d} {entry['added']:6d} "
                     f"{len(entry['nets']):5d}")
        if entry["removed"] == 0 and entry["added"] == 0:
            untouched.append(layer)
    changed_nets = set()
    for entry in per_layer.values():
        changed_nets |= entry["nets"]
    lines.append(f"nets with changed wiring: {len(changed_nets)}")
    lines.append(f"untouched layers: {' '.join(untouched)}")
    lines.append(f"components (cells, places, fill): {'unchanged' if components else 'CHANGED'}")
    lines.append(f"special nets (supplies): {'unchanged' if specials else 'CHANGED'}")
    faults = []
    if not components:
        faults.append("the components differ")
    if not specials:
        faults.append("the special nets differ")
    for layer in [x for x in args.expect_untouched.split(",") if x]:
        if layer not in untouched:
            faults.append(f"layer {layer} changed")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    if faults:
        print(f"FAIL eco_layers: {'; '.join(faults)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
