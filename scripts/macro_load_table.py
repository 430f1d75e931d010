"""The memory and PLL load table of the specification's Power section, from both levels' sign-off runs."""

import argparse
import difflib
import fnmatch
import math
import re
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
START = ".. macro-load-table"
END = ".. macro-load-table-end"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = "*_ASAP7_75t_*"
SLICE_BLOCK = "apg_slice"
LEVELS = [("apg_slice", ["VDD"]), ("evora_apg", ["VDD", "VDDPLL"])]
WATTS_PREFIX = "set ::so::watts [list"
WATTS_ITEM = re.compile(r'\s+"((?:[^"\\]|\\.)*)"')
# Sign-off writes its sum at full precision, so anything past rounding is another load.
TOLERANCE_W = 1e-9


def fail(message):
    sys.exit(f"macro_load_table: {message}")


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


# instance -> (cell, total watts) for every instance that is not a standard cell
def read_instances(run):
    path = run / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}:1: the header is not {' '.join(COLUMNS)}")
    macros, seen = {}, set()
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise ValueError(line)
            total = [number(field) for field in fields[2:]][-1]
        except ValueError:
            fail(f"{path}:{line_number}: unparsed line {line!r}")
        if fields[0] in seen:
            fail(f"{path}:{line_number}: instance {fields[0]} is listed twice")
        seen.add(fields[0])
        if not fnmatch.fnmatchcase(fields[1], STANDARD_CELL):
            macros[fields[0]] = (fields[1], total)
    return macros


# The watts line is data: a flat list of quoted names and figures, read without Tcl.
def read_watts(path):
    lines = [line.rstrip() for line in read_text(path).splitlines() if line.startswith(WATTS_PREFIX)]
    if len(lines) != 1:
        fail(f"{path}: {len(lines)} lines begin with '{WATTS_PREFIX}', not one")
    body = lines[0][len(WATTS_PREFIX):]
    if not body.endswith("]"):
        fail(f"{path}: unparsed watts line, it does not end with ']'")
    body = body[:-1].rstrip()
    tokens, position = [], 0
    for match in WATTS_ITEM.finditer(body):
        if match.start() != position:
            break
        tokens.append(match.group(1))
        position = match.end()
    if position != len(body) or len(tokens) % 2:
        fail(f"{path}: unparsed watts line near {body[position:position + 60]!r}")
    watts = {}
    for name, value in zip(tokens[::2], tokens[1::2]):
        # Only escaped punctuation is expected in a name; \n, \x and the like are Tcl's own escapes.
        if re.search(r"\\[0-9A-Za-z]", name):
            fail(f"{path}: unparsed instance name {name!r}")
        name = re.sub(r"\\(.)", r"\1", name)
        try:
            watts[name] = number(value)
        except ValueError:
            fail(f"{path}: instance {name}: unparsed figure {value!r}")
    return watts


def read_estimates(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    estimates = limits.get("power", {}).get("macro_mw", {})
    for cell, value in estimates.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"{path}: [power.macro_mw] {cell} = {value!r} is not a figure in mW")
    return estimates


def gather(runs, limits_files):
    rows = []
    slices = None
    for (level, supplies), run, limits_file in zip(LEVELS, runs, limits_files):
        macros = read_instances(run)
        estimates = read_estimates(limits_file)
        loads = {supply: read_watts(run / "ir" / f"{supply}.tcl") for supply in supplies}
        if level == "evora_apg":
            slices = sum(1 for cell, _ in macros.values() if cell == SLICE_BLOCK)
            if slices == 0:
                fail(f"{run / 'power' / 'instances.tsv'} holds no {SLICE_BLOCK} instance")

        by_cell = {}
        for instance, (cell, view_w) in sorted(macros.items()):
            if cell == SLICE_BLOCK:
                continue
            if cell not in estimates:
                fail(f"{level} instance {instance} ({cell}) has no estimate in {limits_file} [power.macro_mw]")
            estimate_w = estimates[cell] / 1000
            found = [(supply, watts[instance]) for supply, watts in loads.items() if instance in watts]
            if len(found) != 1:
                where = " and ".join(supply for supply, _ in found) or "none"
                fail(f"{level} instance {instance} ({cell}) must take a load on one of "
                     f"{', '.join(str(run / 'ir' / f'{supply}.tcl') for supply in supplies)}, found on {where}")
            supply, load_w = found[0]
            if abs(load_w - (view_w + estimate_w)) > TOLERANCE_W:
                fail(f"{level} instance {instance} ({cell}): sign-off's IR puts {load_w * 1000:.6f} mW on it, "
                     f"not its view's {view_w * 1000:.6f} mW plus the estimate {estimates[cell]:g} mW")
            entry = by_cell.setdefault(cell, {"supplies": set(), "views": [], "loads": []})
            entry["supplies"].add(supply)
            entry["views"].append(view_w)
            entry["loads"].append(load_w)

        for cell, estimate in estimates.items():
            if cell in by_cell:
                rows.append((level, cell, estimate, by_cell[cell]))
    return rows, slices


def milliwatts(watts):
    value = watts * 1000
    return f"{value:.3f}" if value >= 0.1 else f"{value:.2g}"


def spread(figures):
    low, high = milliwatts(min(figures)), milliwatts(max(figures))
    return f"{low} mW" if low == high else f"{low} to {high} mW"


def table(rows, slices):
    header = ["type", "a slice", "in all", "supply", "view's own figure", "estimate sign-off adds",
              "sum in sign-off's IR", "specification's load for IR analysis"]
    lines = [".. list-table::", "   :header-rows: 1", "", f"   * - {header[0]}"]
    lines += [f"     - {name}" for name in header[1:]]
    for level, cell, estimate, entry in rows:
        count = len(entry["views"])
        per_slice, in_all = (count, count * slices) if level == "apg_slice" else (0, count)
        lines += [f"   * - ``{cell}``", f"     - {per_slice}", f"     - {in_all}",
                  f"     - {', '.join(sorted(entry['supplies']))}", f"     - {spread(entry['views'])}",
                  f"     - {estimate:g} mW", f"     - {spread(entry['loads'])}", f"     - {estimate:g} mW"]
    return lines


def markers(lines, doc):
    starts = [index for index, line in enumerate(lines) if line.rstrip() == START]
    ends = [index for index, line in enumerate(lines) if line.rstrip() == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{doc} needs one line '{START}' and after it one line '{END}'")
    return starts[0], ends[0]


def document_table(block):
    try:
        start = block.index(".. list-table::")
    except ValueError:
        return []
    end = len(block)
    while end > start and not block[end - 1].strip():
        end -= 1
    return block[start:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slice_run", nargs="?", help="the slice's sign-off run (build/signoff/apg_slice)")
    parser.add_argument("top_run", nargs="?", help="the top's sign-off run (build/signoff/evora_apg)")
    parser.add_argument("--limits", nargs=2, metavar=("SLICE", "TOP"), type=Path,
                        default=[ROOT / "signoff" / f"{level}.limits.toml" for level, _ in LEVELS])
    parser.add_argument("--doc", type=Path, default=ROOT / "doc" / "specification.rst")
    parser.add_argument("--check", action="store_true", help="fail if the document's table differs from the runs'")
    arguments = parser.parse_args()

    given = [arguments.slice_run, arguments.top_run]
    names = [run or f"build/signoff/{level}" for run, (level, _) in zip(given, LEVELS)]
    runs = [Path(run) if run else ROOT / name for run, name in zip(given, names)]
    rows, slices = gather(runs, arguments.limits)
    generated = table(rows, slices)

    doc = arguments.doc
    lines = read_text(doc).splitlines()
    start, end = markers(lines, doc)
    if arguments.check:
        written = document_table(lines[start + 1:end])
        if written != generated:
            difference = "\n".join(difflib.unified_diff(written, generated, f"{doc}", f"{names[0]} and {names[1]}",
                                                        lineterm=""))
            fail(f"{doc}: the load table differs from the runs' (make load-table writes it)\n{difference}")
        print(f"macro_load_table: {doc} agrees with {names[0]} and {names[1]}")
        return

    note = textwrap.wrap(f"This table is written by ``scripts/macro_load_table.py`` (``make load-table``) from the "
                         f"sign-off runs {names[0]} and {names[1]} and both levels' limits.", 118)
    lines[start:end + 1] = [START, "", *note, "", *generated, "", END]
    doc.write_text("\n".join(lines) + "\n")
    instances = sum(len(entry["views"]) * (slices if level == "apg_slice" else 1) for level, _, _, entry in rows)
    print(f"macro_load_table: {doc}: {len(rows)} types, {instances} instances, from {names[0]} and {names[1]}")


if __name__ == "__main__":
    main()
