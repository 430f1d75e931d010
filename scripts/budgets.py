#!/usr/bin/env python3
"""Partition budgets of apg_slice: the slice's SDC against the budget table, and the table for the documents."""

import argparse
import csv
import fnmatch
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODES = ("func", "shift", "capture")
MODE_TITLES = {"func": "Functional", "shift": "Shift", "capture": "Capture"}
CORNERS = ("ss", "ff")
CHECKS = ("input_max", "input_min", "output_max", "output_min")
COLUMNS = ("group", "mode", "direction", "ports", "max_ps", "min_ps", "load_ff", "driver", "held", "derivation")


def read_budgets(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise SystemExit(f"FAIL {path}: no column {', '.join(missing)}")
        for number, row in enumerate(reader, start=2):
            if row["mode"] not in MODES or row["direction"] not in ("clock", "input", "output", "mean"):
                raise SystemExit(f"FAIL {path}:{number}: mode {row['mode']!r} or direction {row['direction']!r}")
            row["line"] = number
            rows.append(row)
    if not rows:
        raise SystemExit(f"FAIL {path}: no budgets")
    return rows


def netlist_ports(path, module):
    """[(bit, direction)] of the module's ports, from a structural netlist."""
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL {path}: no module {module}")
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 match.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                ports += [(f"{name}[{bit}]", direction) for bit in range(int(lsb), int(msb) + step, step)]
            else:
                ports.append((name, direction))
    if not ports:
        raise SystemExit(f"FAIL {path}: module {module} has no ports")
    return ports


def sdc_ports(sdc, ports):
    """{port: {key: value}} of what the SDC sets on each port bit."""
    with tempfile.NamedTemporaryFile("w", suffix=".ports") as handle:
        handle.write("".join(f"{name} {direction}\n" for name, direction in ports))
        handle.flush()
        result = subprocess.run(["tclsh", str(ROOT / "scripts" / "sdc_ports.tcl"), str(sdc), handle.name],
                                capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"FAIL can't read {sdc}: {result.stderr.strip()}")
    found = {}
    for line in result.stdout.splitlines():
        words = line.split(" ", 2)
        if len(words) != 3:
            raise SystemExit(f"FAIL unparsed line from the SDC reader: {line!r}")
        found.setdefault(words[0].strip("{}"), {})[words[1]] = words[2].strip("{}")
    return found


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def budget_row(rows, mode, port, direction):
    """The first row of the mode that names the port, as a clock or with its direction."""
    for row in rows:
        if row["mode"] != mode or row["direction"] not in ("clock", direction):
            continue
        if fnmatch.fnmatchcase(port, row["ports"]) or fnmatch.fnmatchcase(base_name(port), row["ports"]):
            return row
    return None


def same(value, figure):
    if value is None or figure in (None, ""):
        return value is None and figure in (None, "")
    try:
        return abs(float(value) - float(figure)) < 1e-6
    except ValueError:
        return value == figure


def compare(rows, ports, sdc, mode):
    """FAIL lines where the SDC of the mode and the table disagree on a port."""
    found = sdc_ports(sdc, ports)
    failures = []
    used = set()
    for port, direction in ports:
        row = budget_row(rows, mode, port, direction)
        got = found.get(port, {})
        if row is None:
            failures.append(f"FAIL {mode}: {port} ({direction}) has no budget row")
            continue
        used.add(row["line"])
        where = f"{mode}: {port} (row {row['line']}, {row['group']})"
        if row["direction"] == "clock":
            if "clock" not in got:
                failures.append(f"FAIL {where}: the table has a clock here, the SDC none")
            for key in ("input_max", "input_min", "output_max", "output_min"):
                if key in got:
                    failures.append(f"FAIL {where}: a clock with {key} {got[key]} in the SDC")
        else:
            for side in ("max", "min"):
                key = f"{direction}_{side}"
                if not same(got.get(key), row[f"{side}_ps"]):
                    failures.append(f"FAIL {where}: {key} {got.get(key, '(none)')} in the SDC, "
                                    f"{row[side + '_ps'] or '(none)'} in the table")
        if direction == "output" and not same(got.get("load"), row["load_ff"]):
            failures.append(f"FAIL {where}: load {got.get('load', '(none)')} in the SDC, {row['load_ff'] or '(none)'} in the table")
        if direction == "input" and not same(got.get("driver"), row["driver"]):
            failures.append(f"FAIL {where}: driver {got.get('driver', '(none)')} in the SDC, {row['driver'] or '(none)'} in the table")
        # The test controls' constants are what tells the modes apart: a shift SDC copied as the capture one has
        # every figure of the capture rows.
        if not same(got.get("case"), row["held"]):
            failures.append(f"FAIL {where}: held at {got.get('case', '(none)')} in the SDC, {row['held'] or '(none)'} in the table")
    for row in rows:
        if row["mode"] == mode and row["direction"] != "mean" and row["line"] not in used:
            print(f"NOTE {mode}: row {row['line']} ({row['group']}, {row['ports']}) names no port of the netlist")
    return failures


def check_sdc(arguments):
    rows = read_budgets(arguments.budgets)
    ports = netlist_ports(arguments.netlist, arguments.module)
    failures = []
    for mode in MODES:
        sdc = Path(arguments.sdc.replace("MODE", mode))
        if not sdc.is_file():
            failures.append(f"FAIL {mode}: no SDC {sdc}")
            continue
        failures += compare(rows, ports, sdc, mode)
    for line in failures:
        print(line)
    print(f"budgets: {len(ports)} port bits of {arguments.module}, {len(rows)} rows, modes {', '.join(MODES)}: "
          f"{'the SDC follows the table' if not failures else f'{len(failures)} difference(s)'}")
    return 1 if failures else 0


# results of the flat check: "mode corner copy row check margin outside pin" lines
def read_results(folder):
    results = []
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"budgets_{mode}_{corner}.txt"
            if not path.is_file():
                raise SystemExit(f"FAIL no results {path}: run make budgets")
            for line in path.read_text().splitlines():
                words = line.split("\t")
                if len(words) != 8:
                    raise SystemExit(f"FAIL {path}: unparsed line {line!r}")
                results.append(dict(zip(("mode", "corner", "copy", "row", "check", "margin", "outside", "pin"), words)))
    return results


def cell(value):
    return value if value not in (None, "") else "-"


def write_table(arguments):
    rows = read_budgets(arguments.budgets)
    results = read_results(arguments.results)
    commit_file = Path(arguments.results) / "commit.txt"
    if not commit_file.is_file():
        raise SystemExit(f"FAIL {commit_file} is missing: run make budgets")
    commit, changed = (commit_file.read_text().split() + ["?", "?"])[:2]
    worst = {}
    for result in results:
        key = (result["mode"], int(result["row"]), result["check"])
        if key not in worst or float(result["margin"]) < float(worst[key]["margin"]):
            worst[key] = result

    def margin(mode, row, checks):
        found = [worst[(mode, row["line"], check)] for check in checks if (mode, row["line"], check) in worst]
        if not found:
            return "-"
        least = min(found, key=lambda result: float(result["margin"]))
        copy = least["copy"].replace("gen_slice_", "").replace("_u_slice", "")
        return f"{float(least['margin']):.1f} ({least['corner'].upper()}, copy {copy})"

    state = "" if changed == "0" else f" with {changed} changed file(s)"
    lines = [".. Generated by scripts/budgets.py (make budgets-table) from constraints/apg_slice.budgets.csv and the",
             f"   results of make budgets in build/checks/budgets, commit {commit}{state}; do not edit.", ""]
    for mode in MODES:
        lines += [f".. list-table:: {MODE_TITLES[mode]} mode (ps from the slice's mean "
                  "clock arrival, loads in fF; margins are the least over the eight copies at SS and FF)",
                  "   :header-rows: 1", "",
                  "   * - group", "     - ports", "     - direction", "     - max", "     - min", "     - load",
                  "     - driver", "     - held", "     - margin, max", "     - margin, min", "     - margin, load (fF) or input slew (ps)",
                  "     - derived from"]
        for row in rows:
            if row["mode"] != mode:
                continue
            kind = row["direction"] if row["direction"] != "clock" else ""
            lines += [f"   * - {row['group']}", f"     - ``{row['ports']}``", f"     - {row['direction']}",
                      f"     - {cell(row['max_ps'])}", f"     - {cell(row['min_ps'])}", f"     - {cell(row['load_ff'])}",
                      f"     - {cell(row['driver'])}", f"     - {cell(row['held'])}",
                      f"     - {margin(mode, row, [kind + '_max'])}", f"     - {margin(mode, row, [kind + '_min'])}",
                      f"     - {margin(mode, row, ['load', 'slew'])}", f"     - {row['derivation']}"]
        lines.append("")
    text = "\n".join(lines)
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", default=str(ROOT / "constraints" / "apg_slice.budgets.csv"))
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="hold the slice's SDC of each mode to the table")
    sdc.add_argument("--sdc", default=str(ROOT / "constraints" / "apg_slice.MODE.sdc"), help="MODE stands for the mode")
    sdc.add_argument("--netlist", default=str(ROOT / "build" / "slice" / "final.v"))
    sdc.add_argument("--module", default="apg_slice")
    table = commands.add_parser("table", help="the table as reStructuredText")
    table.add_argument("--results", default=str(ROOT / "build" / "checks" / "budgets"), help="folder of make budgets")
    table.add_argument("--out")
    arguments = parser.parse_args()
    return check_sdc(arguments) if arguments.command == "sdc" else write_table(arguments)


if __name__ == "__main__":
    sys.exit(main())
