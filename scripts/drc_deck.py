"""The flow's KLayout DRC deck for ASAP7 over a whole GDS, with each marker of the checked rules traced to its shape.

Sign-off checks a large die in sampled windows; this runs the same deck over the whole layout, so a rule broken
only outside the sampled windows shows. The deck is read from the platform at run time (nothing of it is kept in
the repository) and written, with the thread count set, beside the report in the output folder.

Each marker of a checked rule (--rule, default M4.W.3) is traced to the shapes of the rule's metal or via layer that
touch it: the cell they are drawn in (the top cell for wires and pin shapes, a VIA_* cell for a via, a macro or a
standard cell) and the macro footprint it lies in (from the LEFs given with --lef, for macros placed in the top
cell). A window is flat, so its markers trace to the top cell alone. The check fails on any
marker of a checked rule, and on anything that keeps it from running to the end: a missing deck, tool, GDS or
report, a deck that did not finish, or a rule the deck does not have.

  python3 scripts/drc_deck.py --gds build/slice/final.gds --out build/drc_deck/slice [--rule M4.W.3]
      [--only-checked] [--lef MACRO.lef ...] [--window X0,Y0,X1,Y1] [--threads 4] [--timeout 3600]

--window checks one window (um) of the layout, as sign-off's windows do: the layout inside it and a 1 um border is
flattened into window.gds in the output folder, the deck runs on that, and markers in the border, where shapes
are cut, are counted apart and not judged.

--only-checked leaves the other rules out of the deck, with the layers that only they derive, which makes a run over
a whole block take minutes instead of hours. Exit 0: no marker of a checked rule; 1: markers;
2: the check could not run.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DEFAULT_DECK = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/drc/asap7.lydrc"
OUTPUT_LINE = re.compile(r'\.output\(\s*"([^"]+)"')
# metal or via layer of a rule, by the name's first part, as the deck reads it (GDS layer, datatype 0)
METAL = {f"M{n}": layer for n, layer in zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
METAL.update({f"V{n}": layer for n, layer in zip(range(0, 10), (18, 21, 25, 35, 45, 55, 65, 75, 85, 95))})
PIN_DATATYPE = 251
FINISHED = "DRC deck finished"


def fail(message):
    print(f"FAIL drc_deck: {message}")
    sys.exit(2)


def deck_text(path, threads, checked, only_checked):
    """The deck's DSL text from the platform's .lydrc, flat, with the thread count set and a line that marks its end.

    The deck as the platform has it runs hierarchically (deep) and in tiles; its report then holds each marker once
    in the cell that draws it, however often that cell is placed. Flat, as sign-off runs it on its windows, each
    placement gives its own marker, in the top cell's coordinates.
    """
    if not path.is_file():
        fail(f"deck {path} is missing")
    try:
        text = ElementTree.parse(path).getroot().findtext("text")
    except ElementTree.ParseError as error:
        fail(f"deck {path} can't be read: {error}")
    if not text or "source($in_gds)" not in text or "$report_file" not in text:
        fail(f"deck {path} has no DSL text that reads $in_gds and writes $report_file")
    rules = set(OUTPUT_LINE.findall(text))
    unknown = sorted(set(checked) - rules)
    if unknown:
        fail(f"the deck has no rule {', '.join(unknown)}")
    lines = []
    for line in text.splitlines():
        if re.match(r"\s*threads\(\d+\)", line):
            line = f"threads({threads})"
        if re.match(r"\s*(deep|tiles\(|tile_borders\()", line):
            continue
        lines.append(line)
    if only_checked:
        lines = prune(lines, checked)
    lines.append(f'puts "{FINISHED}"')
    return "\n".join(lines) + "\n", rules


ASSIGNMENT = re.compile(r"^(\(?\s*[A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*\s*\)?)\s*=(?![=~])")
FORGET = re.compile(r"^\s*([A-Za-z_]\w*)\.forget\s*$")
WORD = re.compile(r"[A-Za-z_]\w*")


def prune(lines, checked):
    """The deck with only the checked rules' output lines and the top-level layer assignments that they need.

    Indented lines (blocks, methods) and every other statement stay; an assignment stays if a kept line names
    what it assigns, and a layer's forget stays with its assignment.
    """
    kinds = []
    for line in lines:
        output, forget, assignment = OUTPUT_LINE.search(line), FORGET.match(line), ASSIGNMENT.match(line)
        if not line.strip() or line[0] in " \t#":
            kinds.append(("keep", None))
        elif output:
            kinds.append(("output", output.group(1)))
        elif forget:
            kinds.append(("forget", forget.group(1)))
        elif assignment:
            kinds.append(("assignment", set(WORD.findall(assignment.group(1)))))
        else:
            kinds.append(("keep", None))
    keep = [kind == "keep" or (kind == "output" and value in checked) for kind, value in kinds]
    while True:
        needed = set()
        for line, (kind, value), kept in zip(lines, kinds, keep):
            if kept and kind != "forget":
                needed.update(WORD.findall(line.split("=", 1)[1] if kind == "assignment" else line))
        grown = [kept or (kind == "assignment" and bool(value & needed)) for (kind, value), kept in zip(kinds, keep)]
        if grown == keep:
            break
        keep = grown
    return [line for line, (kind, value), kept in zip(lines, kinds, keep)
            if kept or (kind == "forget" and value in needed)]


def macro_sizes(lefs):
    """MACRO name -> (width, height) in um from the LEFs given."""
    sizes = {}
    for lef in lefs:
        if not Path(lef).is_file():
            fail(f"LEF {lef} is missing")
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def value_of(attribute):
    """An attribute of the report's objects, which some versions of the module give as a method."""
    return attribute() if callable(attribute) else attribute


def marker_boxes(item):
    """The markers of one report item as boxes in um (the report keeps its shapes in um)."""
    boxes = []
    for value in item.each_value():
        if value.is_edge():
            boxes.append(value.edge().bbox())
        elif value.is_edge_pair():
            boxes.append(value.edge_pair().bbox())
        elif value.is_polygon():
            boxes.append(value.polygon().bbox())
        elif value.is_box():
            boxes.append(value.box())
    return boxes


def trace(gds, top_name, markers, sizes):
    """For each marker (rule, box in um): the cells whose shapes on the rule's layer touch it, and the macro."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    macros = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name in sizes:
            width, height = sizes[name]
            box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            macros.append((box, f"{name} at ({box.left:.3f}, {box.bottom:.3f})"))
    rows = []
    for rule, box in markers:
        layer_name = rule.split(".")[0]
        origins = set()
        if layer_name in METAL:
            search = box.enlarged(0.001, 0.001)
            for datatype in (0, PIN_DATATYPE):
                index = layout.find_layer(METAL[layer_name], datatype)
                if index is None:
                    continue
                shapes = top.begin_shapes_rec_touching(index, search.to_itype(layout.dbu))
                while not shapes.at_end():
                    cell = layout.cell(shapes.cell_index()).name
                    if cell == top.name:
                        origins.add("pin shape" if datatype == PIN_DATATYPE else "top-level shape (wire, patch, grid)")
                    elif datatype == 0:
                        origins.add(f"cell {cell}")
                    shapes.next()
        macro = next((label for mbox, label in macros if mbox.contains(box.center())), "outside macros")
        rows.append((rule, box, "; ".join(sorted(origins)) or "no shape found", macro))
    return rows


BORDER_UM = 1.0


def crop(gds, top_name, window, path):
    """The layout within the window and its border, flat, one merged region a layer, written to path."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    box = window.enlarged(BORDER_UM, BORDER_UM).to_itype(layout.dbu)
    flat = db.Layout()
    flat.dbu = layout.dbu
    cell = flat.create_cell(top.name)
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
        if not region.is_empty():
            cell.shapes(flat.layer(layout.get_info(index))).insert(region)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    flat.write(str(path), options)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--rule", action="append", help="a rule whose markers fail the check (default M4.W.3)")
    parser.add_argument("--only-checked", action="store_true", help="run only the checked rules' output lines")
    parser.add_argument("--deck", type=Path, default=DEFAULT_DECK)
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros, to name the footprint of a marker")
    parser.add_argument("--window", help="X0,Y0,X1,Y1 in um: check this window alone")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()
    checked = args.rule or ["M4.W.3"]

    if not args.gds.is_file():
        fail(f"GDS {args.gds} is missing")
    try:
        import klayout.db  # noqa: F401 (the report's shapes are of its types)
        import klayout.rdb as rdb
    except ImportError:
        fail("the Python module klayout is missing")
    args.out.mkdir(parents=True, exist_ok=True)
    window = None
    if args.window:
        import klayout.db as db
        try:
            x0, y0, x1, y1 = map(float, args.window.split(","))
        except ValueError:
            fail(f"--window {args.window} is not X0,Y0,X1,Y1")
        window = db.DBox(x0, y0, x1, y1)
        args.gds = crop(args.gds, args.top, window, args.out / "window.gds")
    text, rules = deck_text(args.deck, args.threads, checked, args.only_checked)
    deck = args.out / "deck.drc"
    deck.write_text(text)
    report = args.out / "report.lyrdb"
    log = args.out / "deck.log"
    report.unlink(missing_ok=True)
    command = [args.klayout, "-b", "-r", str(deck), "-rd", f"in_gds={args.gds.resolve()}",
               "-rd", f"report_file={report.resolve()}"]
    print("drc_deck: " + " ".join(command))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail(f"{args.klayout} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the deck did not finish in {args.timeout} s (log {log})")
    output = log.read_text(errors="replace")
    if result.returncode != 0 or FINISHED not in output:
        tail = "\n".join(output.splitlines()[-5:])
        fail(f"the deck ended with {result.returncode} before its end (log {log}):\n{tail}")
    if not report.is_file():
        fail(f"the deck wrote no report {report}")

    database = rdb.ReportDatabase("")
    database.load(str(report))
    counts = collections.Counter()
    border = collections.Counter()
    markers = []
    for item in database.each_item():
        category = value_of(database.category_by_id(item.category_id()).name)
        cell = value_of(database.cell_by_id(item.cell_id()).name)
        if cell != value_of(database.top_cell_name):
            fail(f"a marker of {category} lies in cell {cell}, not in the top cell: the deck did not run flat")
        boxes = marker_boxes(item)
        if not boxes:
            fail(f"a marker of {category} in {report} has no shape that this script reads")
        if window is not None:
            inside = [box for box in boxes if window.contains(box.center())]
            border[category] += len(boxes) - len(inside)
            boxes = inside
            if not boxes:
                continue
        counts[category] += len(boxes)
        if category in checked:
            markers.extend((category, box) for box in boxes)
    print(f"drc_deck: {args.gds}: {sum(counts.values())} markers of {len(counts)} rules"
          f" ({'checked rules only' if args.only_checked else 'the whole deck'}, {len(rules)} rules in the deck)")
    for category, count in sorted(counts.items()):
        print(f"  {category:24s} {count:8d}{'  checked' if category in checked else ''}")
    if window is not None:
        print(f"drc_deck: window {args.window}; in its {BORDER_UM} um border, where shapes are cut, and not judged: "
              + (", ".join(f"{category} {count}" for category, count in sorted(border.items()) if count) or "none"))

    sizes = macro_sizes(args.lef)
    rows = trace(args.gds, args.top, markers, sizes) if markers else []
    with open(args.out / "markers.txt", "w") as handle:
        for rule, box, origin, macro in rows:
            handle.write(f"{rule} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\t{origin}\t{macro}\n")
    by_origin = collections.Counter((rule, origin) for rule, _, origin, _ in rows)
    by_macro = collections.Counter((rule, macro.split(" at ")[0] if " at " in macro else macro)
                                   for rule, _, _, macro in rows)
    for (rule, origin), count in sorted(by_origin.items()):
        print(f"  {rule}: {count} from {origin}")
    for (rule, macro), count in sorted(by_macro.items()):
        print(f"  {rule}: {count} in {macro}")
    for rule in checked:
        found = sum(1 for row in rows if row[0] == rule)
        print(f"{'FAIL' if found else 'PASS'} drc_deck: {rule}: {found} markers in {args.gds}"
              + (f" (listed in {args.out / 'markers.txt'})" if found else ""))
    sys.exit(1 if rows else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a crash is no pass
        fail(f"{type(error).__name__}: {error}")
