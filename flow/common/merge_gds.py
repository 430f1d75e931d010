# GDS of a routed level: the DEF streamed by KLayout with the cell layouts of the kit and of hardened blocks

import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

FLOW_DIR = Path(__file__).resolve().parents[1]

# layers that carry metal, by GDS layer number (M1 to M9)
METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]
DRAWN = 0
PIN = 251


def platform_views():
    """The technology file, LEFs, cell GDS and the masters that may stay empty, as platform.tcl sets them."""
    script = (f"source {FLOW_DIR / 'common/platform.tcl'}\n"
              "puts [list $klayout_tech $tech_lef [concat $cell_lefs $macro_lefs] $cell_gds $gds_allow_empty]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"merge_gds: platform.tcl could not be read: {result.stderr.strip()}")
    return tcl_list(result.stdout.strip())


def tcl_list(text):
    """Split a Tcl list of plain words and braced lists, as platform.tcl writes them."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gds", action="append", default=[], help="layout of a hardened block")
    args = parser.parse_args()

    tech_file, tech_lef, lefs, cell_gds, allow_empty = platform_views()
    lefs = [tech_lef] + lefs.split()
    for path in lefs + cell_gds.split() + args.gds + [tech_file, args.def_file]:
        if not Path(path).is_file():
            sys.exit(f"merge_gds: {path} is missing")

    # DEF with the kit's layer map
    # The technology file names its LEF by a relative path, so the LEFs are
    # given here with full paths, or the vias would be lost. Placement
    # blockages and regions are no layout and stay out.
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.design):
        sys.exit(f"merge_gds: {args.def_file} holds no cell {args.design}")
    top = layout.cell(args.design)

    # cell layouts
    # The DEF reader draws each cell from its LEF. Those cells are emptied
    # and marked as ghosts, so that the first GDS that holds a cell fills it
    # and later ones leave it alone.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True
    stream_options = db.LoadLayoutOptions()
    stream_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds + cell_gds.split():
        layout.read(path, stream_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.design)
    merged_top.copy_tree(top)

    # Masters without a layout stay as empty cells, for sign-off to take as
    # black boxes by their LEF pins; any other empty cell is a fault.
    empty_allowed = re.compile(allow_empty)
    empty, faults = [], []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        (empty if empty_allowed.fullmatch(cell.name) else faults).append(cell.name)
    for name in sorted(empty):
        print(f"merge_gds: {name} has no layout in the kit and stays empty")
    if faults:
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(faults))}")

    # pins as metal
    # The DEF reader puts the block's pins on the pin purpose alone, which
    # the kit's deck doesn't read as metal; a wire of the level above that
    # ends on a pin would then end short of it.
    copied = 0
    for number in METAL_LAYERS:
        pins = merged_top.shapes(merged.layer(number, PIN))
        if pins.is_empty():
            continue
        merged_top.shapes(merged.layer(number, DRAWN)).insert(db.Region(pins))
        copied += pins.size()

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    merged.write(args.out, options)
    print(f"merge_gds: {args.out}: {merged.cells()} cells, {copied} pin shapes copied to metal")


if __name__ == "__main__":
    main()
