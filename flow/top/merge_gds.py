# GDS of the top: the routed DEF with the kit's cells, the hardened slice's GDS and black boxes by their LEF

import argparse
import importlib.util
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

FLOW_DIR = Path(__file__).resolve().parents[1]

# layers that carry metal, by GDS layer number (M1 to M9)
METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]
DRAWN = 0
PIN = 251

# KLayout's rotation and mirror codes by their DEF names
ORIENTATIONS = {"r0": "N", "r90": "W", "r180": "S", "r270": "E", "m0": "FS", "m45": "FW", "m90": "FN", "m135": "FE"}


def fail(message):
    sys.exit(f"merge_gds: {message}")


def platform_views():
    """The kit's views as the partition's GDS stage reads them from platform.tcl."""
    spec = importlib.util.spec_from_file_location("common_merge_gds", FLOW_DIR / "common" / "merge_gds.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.platform_views()


def drawn_shapes(cell, layer):
    """Polygons, boxes and paths of a cell and its children on one layer, without texts."""
    shapes = cell.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    return shapes


def shapes_differ(cell_a, cell_b):
    """Layers on which two cells of different layouts hold different shapes."""
    layout_a, layout_b = cell_a.layout(), cell_b.layout()
    scale = db.ICplxTrans(layout_b.dbu / layout_a.dbu)
    layers = {(info.layer, info.datatype) for layout in (layout_a, layout_b) for info in layout.layer_infos()}
    differ = []
    for number, datatype in sorted(layers):
        region_a, region_b = db.Region(), db.Region()
        index_a = layout_a.find_layer(number, datatype)
        index_b = layout_b.find_layer(number, datatype)
        if index_a is not None:
            region_a = db.Region(drawn_shapes(cell_a, index_a))
        if index_b is not None:
            region_b = db.Region(drawn_shapes(cell_b, index_b)).transformed(scale)
        if not (region_a ^ region_b).is_empty():
            differ.append(f"{number}/{datatype}")
    return differ


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block or black box")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS", help="hardened block and its GDS")
    parser.add_argument("--black-box", action="append", default=[], metavar="NAME", help="master that stays empty")
    args = parser.parse_args()

    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not name or not path:
            fail(f"--block {entry} is not NAME=GDS")
        blocks[name] = path

    tech_file, tech_lef, lefs, cell_gds, allow_empty = platform_views()
    lefs = [tech_lef] + lefs.split() + [str(Path(path).resolve()) for path in args.lef]
    for path in lefs + cell_gds.split() + list(blocks.values()) + [tech_file, args.def_file]:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    # DEF with the kit's layer map
    # LEFs go in with full paths, or the reader would look for them beside
    # the DEF and lose the vias and the blocks' pins. Placement blockages and
    # regions are no layout and stay out.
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
        fail(f"{args.def_file} holds no cell {args.design}")
    top = layout.cell(args.design)

    # copies of each block and black box, with their orientations
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in blocks or name in args.black_box:
            code = str(instance.trans).split()[0]
            placed.setdefault(name, Counter())[ORIENTATIONS.get(code, code)] += 1
    for name in list(blocks) + args.black_box:
        if name not in placed:
            fail(f"{args.def_file} places no {name}")
        orientations = ", ".join(f"{count} {trans}" for trans, count in sorted(placed[name].items()))
        print(f"merge_gds: {name}: {sum(placed[name].values())} placed ({orientations})")

    # hardened blocks
    # Each GDS must have the master's name as its top cell. Its vias are
    # cells named by their geometry, so one that the DEF also holds must be
    # the same, since the first one read is kept for both.
    for name, path in blocks.items():
        block = db.Layout()
        block.read(path)
        if [cell.name for cell in block.top_cells()] != [name]:
            fail(f"{path}: top cell {[cell.name for cell in block.top_cells()]}, not the master {name}")
        for cell in block.each_cell():
            if not cell.name.startswith("VIA") or not layout.has_cell(cell.name):
                continue
            differ = shapes_differ(layout.cell(cell.name), cell)
            if differ:
                fail(f"{path}: via {cell.name} differs from the DEF's on layers {', '.join(differ)}")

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
    for path in list(blocks.values()) + cell_gds.split():
        layout.read(path, stream_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.design)
    merged_top.copy_tree(top)

    # Black boxes and the kit's SRAMs stay empty, for sign-off to take by
    # their LEF pins; any other empty cell is a fault.
    empty_allowed = re.compile("|".join([allow_empty] + [re.escape(name) for name in args.black_box]))
    empty, faults = [], []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if cell.name in blocks:
            fail(f"the hardened block {cell.name} came out empty")
        (empty if empty_allowed.fullmatch(cell.name) else faults).append(cell.name)
    for name in sorted(empty):
        print(f"merge_gds: {name} has no layout and stays empty")
    if faults:
        fail(f"no layout for {', '.join(sorted(faults))}")

    # pins as metal
    # The DEF reader puts the top's pins on the pin purpose alone, which the
    # kit's deck doesn't read as metal.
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
    options.gds2_write_timestamps = False
    merged.write(args.out, options)
    print(f"merge_gds: {args.out}: {merged.cells()} cells, {copied} pin shapes copied to metal")


if __name__ == "__main__":
    main()
