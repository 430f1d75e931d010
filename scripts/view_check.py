#!/usr/bin/env python3
"""Hand-off views read back: a LEF's pins against the netlist's ports, a Liberty's arcs against the SDC's clocks."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from budgets import netlist_ports, sdc_ports  # noqa: E402

CLOCKED = re.compile(r"setup|hold|recovery|removal|rising_edge|falling_edge|pulse_width|minimum_period|clock_tree_path")


def lef_pins(path, macro):
    """{pin: (direction, use)} of a macro in a LEF."""
    text = Path(path).read_text()
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no MACRO {macro}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = len(re.findall(r"^\s*(RECT|POLYGON)\b", body, re.M))
        pins[name.replace("\\", "")] = (direction.group(1).lower() if direction else "", use.group(1).upper() if use else "SIGNAL",
                                       shapes)
    return pins


def check_lef(lef, macro, netlist):
    failures = []
    ports = dict(netlist_ports(netlist, macro))
    pins = lef_pins(lef, macro)
    signals = {name: value for name, value in pins.items() if value[1] not in ("POWER", "GROUND")}
    for port, direction in ports.items():
        if port not in signals:
            failures.append(f"FAIL {Path(lef).name}: port {port} of the netlist has no pin")
        elif signals[port][0] != direction:
            failures.append(f"FAIL {Path(lef).name}: pin {port} is {signals[port][0]}, the netlist's port {direction}")
        elif signals[port][2] == 0:
            failures.append(f"FAIL {Path(lef).name}: pin {port} has no shape")
    for pin in signals:
        if pin not in ports:
            failures.append(f"FAIL {Path(lef).name}: pin {pin} is no port of the netlist")
    supplies = sorted(name for name, value in pins.items() if value[1] in ("POWER", "GROUND"))
    summary = f"{Path(lef).name}: {len(signals)} signal pins against {len(ports)} ports of {Path(netlist).name}, supplies {' '.join(supplies)}"
    return failures, summary


def liberty_arcs(path):
    """{pin: {'direction', 'clock', 'arcs': [(related_pin, timing_type)]}} of the one cell in a Liberty file."""
    text = Path(path).read_text()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins = {}
    current = None
    for line in text.splitlines():
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            current = pins.setdefault(match.group(1).replace("\\", ""), {"direction": "", "clock": False, "arcs": []})
            continue
        if current is None:
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if match:
            current["direction"] = match.group(1)
        if re.match(r"\s*clock\s*:\s*true", line):
            current["clock"] = True
        match = re.match(r"\s*related_pin\s*:\s*\"([^\"]+)\"", line)
        if match:
            current["arcs"].append([match.group(1).replace("\\", ""), "combinational"])
        match = re.match(r"\s*timing_type\s*:\s*\"?(\w+)", line)
        if match and current["arcs"]:
            current["arcs"][-1][1] = match.group(1)
    return cells[0], pins


def check_liberty(lib, sdc, netlist, module):
    """Each clocked arc's related pin a clock of the SDC (or of the Liberty itself without an SDC)."""
    failures = []
    cell, pins = liberty_arcs(lib)
    arcs = [(pin, related, kind) for pin, values in pins.items() for related, kind in values["arcs"]]
    if not arcs:
        failures.append(f"FAIL {Path(lib).name}: no timing arc")
    if sdc:
        settings = sdc_ports(sdc, netlist_ports(netlist, module))
        clocks = {port for port, keys in settings.items() if "clock" in keys}
        unclocked = {port: keys["input_clock"] for port, keys in settings.items()
                     if "input_clock" in keys and keys["input_clock"] not in
                     {settings[clock]["clock"] for clock in clocks}}
        unclocked.update({port: keys["output_clock"] for port, keys in settings.items()
                          if "output_clock" in keys and keys["output_clock"] not in
                          {settings[clock]["clock"] for clock in clocks}})
    else:
        clocks = {pin for pin, values in pins.items() if values["clock"]}
        unclocked = {}
    for pin, related, kind in arcs:
        if related not in pins:
            failures.append(f"FAIL {Path(lib).name}: arc {kind} of {pin} is related to {related}, no pin of {cell}")
        elif CLOCKED.search(kind) and related not in clocks:
            failures.append(f"FAIL {Path(lib).name}: arc {kind} of {pin} is related to {related}, no clock of "
                            f"{Path(sdc).name if sdc else 'the Liberty'}")
        elif kind == "combinational" and pins[related]["direction"] != "input":
            failures.append(f"FAIL {Path(lib).name}: combinational arc of {pin} from {related}, not an input")
    related_clocks = sorted({related for pin, related, kind in arcs if CLOCKED.search(kind)})
    missing = sorted(clocks - set(related_clocks) - {pin for pin in clocks if pins.get(pin, {}).get("direction") == "output"})
    for clock in missing:
        failures.append(f"FAIL {Path(lib).name}: clock {clock} of the SDC has no arc")
    counts = {}
    for pin, related, kind in arcs:
        counts[related] = counts.get(related, 0) + 1
    summary = (f"{Path(lib).name}: cell {cell}, {len(arcs)} arcs, by related pin: "
               + ", ".join(f"{related} {count}" for related, count in sorted(counts.items())))
    if unclocked:
        by_clock = {}
        for port, clock in unclocked.items():
            by_clock.setdefault(clock, []).append(port)
        summary += "; left out, timed against a clock with no port: " + "; ".join(
            f"{clock}: {len(ports)} port bits" for clock, ports in sorted(by_clock.items()))
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=3, action="append", default=[], metavar=("LEF", "MACRO", "NETLIST"))
    parser.add_argument("--lib", nargs=4, action="append", default=[], metavar=("LIB", "SDC", "NETLIST", "MODULE"),
                        help="SDC, NETLIST and MODULE may be '-' to hold the arcs to the Liberty's own clock pins")
    arguments = parser.parse_args()
    if not arguments.lef and not arguments.lib:
        parser.error("name a view")
    failures = []
    for lef, macro, netlist in arguments.lef:
        try:
            found, summary = check_lef(lef, macro, netlist)
        except (OSError, ValueError, SystemExit) as error:
            found, summary = [f"FAIL {lef}: {error}"], f"{lef}: not read"
        failures += found
        print(summary)
    for lib, sdc, netlist, module in arguments.lib:
        try:
            found, summary = check_liberty(lib, None if sdc == "-" else sdc, netlist, module)
        except (OSError, ValueError, SystemExit) as error:
            found, summary = [f"FAIL {lib}: {error}"], f"{lib}: not read"
        failures += found
        print(summary)
    for line in failures:
        print(line)
    print(f"view_check: {len(arguments.lef)} LEF and {len(arguments.lib)} Liberty views, "
          + ("all agree" if not failures else f"{len(failures)} failure(s)"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
